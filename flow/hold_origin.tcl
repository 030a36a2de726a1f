# Hold repair behind the clock tree, redone on the tree's database with one setting changed

set results $::env(PNR_RESULTS)
set case $::env(HOLD_CASE)
set out_dir $::env(HOLD_DIR)

# endpoints within 20 ps of a hold miss, worst path of each, by scene
proc pin_master {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  return [get_property [$pin instance] ref_name]
}

proc write_hold_slacks {file scenes} {
  set out [open $file w]
  foreach scene $scenes {
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max 20 -group_path_count 1000000 \
                    -endpoint_path_count 1] {
      set end [get_property $path endpoint]
      set start [get_property $path startpoint]
      puts $out [format "%s %s %s %s %s %.3f" $scene [get_full_name $end] [pin_master $end] \
        [get_full_name $start] [pin_master $start] [get_property $path slack]]
    }
  }
  close $out
}

proc hold_buffers {} {
  set count 0
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr count
      set master [$inst getMaster]
      incr area [expr {[$master getWidth] * [$master getHeight]}]
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list $count [format %.1f [expr {double($area) / $dbu / $dbu}]]]
}

# The typical case times the tree at TT, in both modes, and repairs nothing.
if {$case eq "typical"} {
  define_corners typical
  foreach lib $::env(TYPICAL_LIB_FILES) {
    read_liberty -corner typical $lib
  }
  read_db $results/7_cts.odb
  set ::clock_tree_built 1
  read_sdc -mode func $::env(SDC_FILE)
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  define_scene shift_typical -mode shift -liberty $::env(TYPICAL_LIB_FILES)
  set_mode func
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set_thread_count $::env(HOLD_THREADS)
  estimate_parasitics -placement
  read_sdc -mode func $::env(SDC_FILE)
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
  write_hold_slacks $out_dir/tree_typical.txt {typical shift_typical}
  exit
}

# as flow/repair_timing.tcl, up to hold repair
source $::env(FLOW_DIR)/scenes.tcl
read_db $results/7_cts.odb
mark_spare_flops 1
set ::clock_tree_built 1
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_thread_count $::env(HOLD_THREADS)
estimate_parasitics -placement
read_constraints
set scenes {slow fast shift_slow shift_fast}
if {$case eq "flow"} {
  write_hold_slacks $out_dir/tree_flow.txt $scenes
  report_checks -path_delay min -scenes fast -group_path_count 1 > $out_dir/tree_worst_fast.rpt
}

free_test_mode
repair_design -slew_margin 10
read_constraints
repair_timing -setup -setup_margin 10
lassign [hold_buffers] setup_count setup_area

# the change of each case
set margin 4
# the repair stage's own options, then the case's
set options $::env(HOLD_REPAIR_OPTIONS)
set spare_state 0
set typical_only [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeram7_256x256 */fakeram_256x64 */fakeregfile_64x64}]
switch -- $case {
  flow {
  }
  margin_0 {
    set margin 0
  }
  margin_in_uncertainty {
    # as the ECO stage repairs: the margin in the hold uncertainty, and a
    # margin just under 0 so that no end meeting it is padded
    set margin -0.1
    foreach mode {func shift} {
      set_mode $mode
      set_clock_uncertainty -hold 12 [all_clocks]
    }
    set_mode func
  }
  no_reserve {
    # The router's own option, given by the make include of the tools, ends
    # the reserve that hold repair keeps at ends meeting the margin.
    if {$::env(HOLD_OPTIONS) eq ""} {
      error "hold origin: no_reserve needs the router's option in HOLD_OPTIONS"
    }
    set options [lsort -unique [concat $options $::env(HOLD_OPTIONS)]]
  }
  no_uncertainty {
    foreach mode {func shift} {
      set_mode $mode
      set_clock_uncertainty -hold 0 [all_clocks]
    }
    set_mode func
  }
  sram_derate_off {
    # The SRAMs take the 5% of every other cell, and their hold needs as the view gives them.
    foreach mode {func shift} {
      set_mode $mode
      set_timing_derate -early -cell_delay 0.95 $typical_only
      set_timing_derate -early -cell_check 1.0 $typical_only
    }
    set_mode func
  }
  shift_out {
    set_mode shift
    set_false_path -hold -from [all_clocks]
    set_mode func
  }
  scan_inputs_out {
    foreach mode {func shift} {
      set_mode $mode
      set_false_path -hold -to [get_pins -hierarchical */SI]
    }
    set_mode func
  }
  spares_kept {
    set spare_state 1
  }
  buffer_x2_only {
    # Hold repair may take only the smallest RVT buffer.
    set_dont_use [get_lib_cells */BUF*]
    unset_dont_use [get_lib_cells */BUFx2_ASAP7_75t_R]
  }
  default {
    error "hold origin: no case $case"
  }
}
write_hold_slacks $out_dir/before_hold_$case.txt $scenes

mark_spare_flops $spare_state
repair_timing -hold -hold_margin $margin -max_buffer_percent 25 {*}$options
mark_spare_flops 1
lassign [hold_buffers] count area

# what the change leaves failing
set left {}
foreach scene $scenes {
  lappend left $scene [llength [find_timing_paths -path_delay min -scenes $scene -slack_max 0 \
                                  -group_path_count 1000000 -endpoint_path_count 1]]
}

set out [open $out_dir/whatif_$case.txt w]
puts $out "case $case"
puts $out "hold_buffers_setup_repair $setup_count $setup_area"
puts $out "hold_buffers $count $area"
puts $out "hold_margin $margin"
puts $out "failing_after $left"
close $out
write_db $out_dir/whatif_$case.odb
