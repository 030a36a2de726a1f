# Insertion delay, skew and slew of every clock at every register and SRAM

set results $::env(PNR_RESULTS)
file mkdir $results/reports
set stage $::env(CLOCK_STAGE)
define_corners slow fast typical
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
foreach lib $::env(TYPICAL_LIB_FILES) {
  read_liberty -corner typical $lib
}
read_db $results/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5

# Extracted wires where the stage has them, else the placement's estimate
if {[file exists $results/$stage.spef]} {
  read_spef $results/$stage.spef
  set wires extracted
} else {
  estimate_parasitics -placement
  set wires "placement estimate"
}

# The arrival at a clock pin is taken midway between its early and late
# arrival of the rising edge, as sign-off takes it.
proc arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [list [expr {($early + $late) / 2}] $early $late]
  }
  return ""
}

# greatest rising or falling slew at a pin
proc slew {pin corner} {
  with_output_to_variable text {report_slews -corner $corner -digits 3 $pin}
  set slews [regexp -all -inline {[0-9]+\.[0-9]+} $text]
  return [tcl::mathfunc::max 0.0 {*}$slews]
}

# Registers on port paths must sit within 5% of their clock's period of the
# mean at every corner (62.5 ps on clk_core), as the port budgets count from
# the mean. The flow stops 5 ps short of that, for the gap between its
# extraction and sign-off's.
set port_reserve 5.0

# Before routing, the core clock's port registers are held to the climb's
# own limit (PORT_LEAD_LIMIT_PS), since routing moves them by up to 15 ps.
set before_routing [expr {$stage ne "final"}]
set port_clock_pins {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only] {
  foreach clock_pin [get_pins -of_objects [get_property $pin instance] -filter "direction == input"] {
    if {[sta::is_clock $clock_pin]} {
      dict set port_clock_pins [get_full_name $clock_pin] 1
    }
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
    dict set port_clock_pins [get_full_name $pin] 1
  }
}
set port_misses {}

set report [open $results/reports/clock_$stage.rpt w]
puts $report "clock tree of $stage, $wires; times in ps"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set port_limit [expr {0.05 * [get_property $clock period]}]
  set reserve $port_reserve
  if {$before_routing && $name eq "clk_core"} {
    set port_limit $::env(PORT_LEAD_LIMIT_PS)
    set reserve 0.0
  }
  foreach corner {slow fast typical} {
    set registers {}
    set macros {}
    set slew 0.0
    set slew_pin ""
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
      set times [arrival $pin $corner]
      if {$times eq ""} {
        continue
      }
      set inst [[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]]
      if {[[$inst getMaster] isBlock]} {
        lappend macros [list [get_full_name $pin] {*}$times]
      } else {
        lappend registers [list [get_full_name $pin] {*}$times]
      }
      set pin_slew [slew $pin $corner]
      if {$pin_slew > $slew} {
        set slew $pin_slew
        set slew_pin [get_full_name $pin]
      }
    }
    if {[llength $registers] == 0} {
      continue
    }
    set middles [lmap item $registers {lindex $item 1}]
    set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    set first [tcl::mathfunc::min {*}$middles]
    set last [tcl::mathfunc::max {*}$middles]
    set earliest [tcl::mathfunc::min {*}[lmap item $registers {lindex $item 2}]]
    set latest [tcl::mathfunc::max {*}[lmap item $registers {lindex $item 3}]]
    puts $report [format "%s %s: %d registers, insertion mean %.1f, from %.1f to %.1f, skew %.1f; early %.1f to late %.1f; worst slew %.1f at %s" \
      $name $corner [llength $registers] $mean $first $last [expr {$last - $first}] $earliest $latest $slew $slew_pin]
    set port_items [lmap item $registers {
      if {![dict exists $port_clock_pins [lindex $item 0]]} continue
      list [expr {abs([lindex $item 1] - $mean)}] [lindex $item 0]
    }]
    if {[llength $port_items] > 0} {
      lassign [lindex [lsort -real -decreasing -index 0 $port_items] 0] offset pin
      puts $report [format "%s %s: %d port registers, furthest %.1f from the mean at %s, %.1f inside the limit of %.1f" \
        $name $corner [llength $port_items] $offset $pin [expr {$port_limit - $offset}] $port_limit]
      if {$offset > $port_limit - $reserve} {
        lappend port_misses "$corner $pin [format %.1f $offset]"
      }
    }
    foreach item $macros {
      lassign $item pin middle
      puts $report [format "%s %s:   SRAM %s at %.1f, %+.1f from the mean" $name $corner $pin $middle [expr {$middle - $mean}]]
    }
  }
}
close $report
puts [exec cat $results/reports/clock_$stage.rpt]
if {[llength $port_misses] > 0} {
  error "clock report: port registers too far from the mean: [join $port_misses {, }]"
}
