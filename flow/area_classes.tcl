# Cells, rows and macros of one layout, with leakage and power at TT, for the area tables

set results $::env(PNR_RESULTS)
set layout $::env(AREA_LAYOUT)
foreach lib $::env(TYPICAL_LIB_FILES) {
  read_liberty $lib
}
read_db $results/$layout.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $results/$layout.spef
set_thread_count $::env(AREA_THREADS)
set block [ord::get_db_block]

set out [open $::env(AREA_CELLS) w]
puts $out "dbu [$block getDbUnitsPerMicron]"
set core [$block getCoreArea]
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"

# masters of every library, so that a resized cell can be priced against its old size
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    puts $out "master [$master getName] [$master getType] [$master getWidth] [$master getHeight]"
  }
}

foreach row [$block getRows] {
  set box [$row getBBox]
  puts $out "row [$row getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Power comes from the timer's default activity on the layout's own
# parasitics, with no workload, so only its leakage and the shares between
# classes mean much.
set scene [lindex [sta::scenes] 0]

# A spare is in use when an output drives a pin or port, or a data input is
# on a net that no tie cell drives. A spare flop always drives its scan
# chain, so only its data input counts.
proc spare_use {inst} {
  set flop [[$inst getMaster] isSequential]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    if {[$iterm isOutputSignal] && !$flop} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return used
      }
    } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {SI SE}} {
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
          return used
        }
      }
    }
  }
  return unused
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set name [$inst getName]
  set use -
  if {[string match spare_* $name]} {
    set use [spare_use $inst]
  }
  set leakage 0
  set total 0
  if {[$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP}} {
    set instance [sta::find_instance $name]
    if {$instance eq "NULL"} {
      error "area classes: the timer has no instance $name"
    }
    lassign [sta::instance_power $instance $scene] internal switching leakage total
  }
  puts $out [format "cell %s %s %d %d %d %d %s %.6g %.6g" $name [$master getName] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax] $use $leakage $total]
}
close $out
