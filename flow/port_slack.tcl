# Worst setup and hold slack of every port's paths, in the routed block or in its timing model

set design $::env(SLACK_DESIGN)
set corner $::env(SLACK_CORNER)
set output_file $::env(SLACK_OUT)

# The routed block with its parasitics, or the model in a wrapper with the
# same ports. The model's instance takes the constraints' derates like any
# cell, as the top level will derate it.
foreach lib $::env(SLACK_LIB_FILES) {
  read_liberty $lib
}
if {$design eq "flat"} {
  read_db $::env(PNR_RESULTS)/$::env(HANDOFF_LAYOUT).odb
} else {
  read_verilog $::env(SLACK_WRAPPER)
  link_design smmu_write_context
}

# Parasitics before and after the constraints, as in the clock arrival
# session, so that the committed constraints choose their reference register
# on wired arrivals
set ::clock_tree_built 1
if {$design eq "flat"} {
  read_spef $::env(PNR_RESULTS)/$::env(HANDOFF_LAYOUT).spef
  read_sdc $::env(SLACK_SDC)
  read_spef $::env(PNR_RESULTS)/$::env(HANDOFF_LAYOUT).spef
} else {
  read_sdc $::env(SLACK_SDC)
}

# SRAM instances, for paths that pass one
set macros {}
if {$design eq "flat"} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set macros [$inst getName] 1
    }
  }
}

proc worst {paths} {
  set best ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$best eq "" || $slack < [get_property $best slack]} {
      set best $path
    }
  }
  return $best
}

proc through_macro {path macros} {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    if {[dict exists $macros [get_full_name [get_property $pin instance]]]} {
      return 1
    }
  }
  return 0
}

set out [open $output_file w]
puts $out "# port direction check slack far_end sram"
foreach direction {input output} {
  set ports [expr {$direction eq "input" ? [all_inputs -no_clocks] : [all_outputs]}]
  foreach port $ports {
    set name [get_full_name $port]
    foreach check {max min} {
      if {$direction eq "input"} {
        set path [worst [find_timing_paths -from $port -path_delay $check -group_path_count 1]]
      } else {
        set path [worst [find_timing_paths -to $port -path_delay $check -group_path_count 1]]
      }
      if {$path eq ""} {
        continue
      }
      set slack [get_property $path slack]
      if {$slack eq "INF" || $slack > 1e20} {
        continue
      }
      set far [get_property $path [expr {$direction eq "input" ? "endpoint" : "startpoint"}]]
      set sram [expr {$design eq "flat" ? [through_macro $path $macros] : 0}]
      puts $out [format "%s %s %s %.2f %s %d" $name $direction [expr {$check eq "max" ? "setup" : "hold"}] \
        $slack [get_full_name $far] $sram]
    }
  }
}
close $out
