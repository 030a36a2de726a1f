# Power of a routed layout at one corner, on a simulated run's activity

set results $::env(PNR_RESULTS)
set layout $::env(POWER_LAYOUT)
set out $::env(POWER_DIR)
set corner $::env(POWER_CORNER)

# One corner a session, so that no corner's tables mix. The SRAMs have a
# typical view only, and every corner reads that one.
set libraries [dict get [dict create slow $::env(LIB_FILES) typical $::env(TYPICAL_LIB_FILES) \
  fast $::env(FAST_LIB_FILES)] $corner]
foreach lib $libraries {
  read_liberty $lib
}
read_db $results/$layout.odb
set_thread_count $::env(POWER_THREADS)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $results/$layout.spef

# activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
report_activity_annotation > $out/annotation_$corner.txt

# power by group and by instance
# The group report gets its name only at the end, so that a session that
# stops early leaves none. Fillers and taps have no power and are left out.
report_power -digits 6 > $out/power_$corner.rpt.new
set cells [get_cells -filter "ref_name !~ FILLER* && ref_name !~ TAPCELL*" *]
report_power -instances $cells -digits 6 > $out/instances_$corner.txt

if {$corner ne "typical"} {
  file rename -force $out/power_$corner.rpt.new $out/power_$corner.rpt
  exit
}

# each cell's master, and the toggle rate of its first output
set table [open $out/cells_$corner.tsv w]
puts $table "instance\tmaster\tsequential\toutput_density"
foreach cell $cells {
  set density 0
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  if {[llength $outputs] > 0} {
    set density [lindex [get_property [lindex $outputs 0] activity] 0]
  }
  puts $table [join [list [get_full_name $cell] [get_property $cell ref_name] [get_property $cell is_sequential] $density] \t]
}
close $table

# Clock network
# Each clock is followed from its port through the tree's buffers and
# inverters and through the clock gates to the pins that it clocks.
proc trace_clock {net root gate} {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master] && [get_property $pin lib_pin_name] eq "CLK"} {
      puts $::clock_table [join [list gate $name $master $root $gate] \t]
      trace_clock [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] $root $name
    } elseif {[regexp {^(BUF|INV)} $master]} {
      puts $::clock_table [join [list tree $name $master $root $gate] \t]
      trace_clock [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]] $root $gate
    } else {
      puts $::clock_table [join [list sink [get_full_name $pin] $master $root $gate] \t]
      lappend ::clocked $cell
    }
  }
}

set clocked {}
set clock_table [open $out/clock_network.tsv w]
puts $clock_table "kind\tname\tmaster\tclock\tgate"
foreach clock [all_clocks] {
  set port [get_ports [get_property $clock sources]]
  trace_clock [get_nets -of_objects $port] [get_full_name $port] -
}
close $clock_table

# clock gates: activity of the enable, the clock and the gated clock
set table [open $out/clock_gates.tsv w]
puts $table "gate\tmaster\tenable_density\tenable_duty\tclock_density\tgated_density"
foreach gate [get_cells -filter "ref_name =~ ICG*" *] {
  set activity {}
  foreach name {ENA CLK GCLK} {
    lappend activity [get_property [get_pins -of_objects $gate -filter "lib_pin_name == $name"] activity]
  }
  lassign $activity enable clock gated
  puts $table [join [list [get_full_name $gate] [get_property $gate ref_name] [lindex $enable 0] [lindex $enable 1] \
    [lindex $clock 0] [lindex $gated 0]] \t]
}
close $table

# Clock pins of registers and SRAMs
# Every other pin of a clocked cell is held still, so that what remains of
# its internal power is what its clock pins cost on every edge.
set clocked [lsort -unique $clocked]
foreach cell $clocked {
  foreach pin [get_pins -of_objects $cell] {
    if {![get_property $pin is_clock]} {
      set_power_activity -pins $pin -density 0
    }
  }
}
report_power -instances $clocked -digits 6 > $out/clock_pins_$corner.txt

file rename -force $out/power_$corner.rpt.new $out/power_$corner.rpt
