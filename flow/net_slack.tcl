# Worst setup and hold slack through the driver of each listed net, and its
# routed length, in one mode at one corner, on a routed database with its
# extracted parasitics.
# One corner a session, so that no corner's delays leak into another's.

set corner $::env(SLACK_CORNER)
set libs [dict get [dict create slow $::env(LIB_FILES) typical $::env(TYPICAL_LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner]
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(SLACK_DB)
set ::clock_tree_built 1
read_spef $::env(SLACK_SPEF)
read_sdc [dict get [dict create func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)] $::env(SLACK_MODE)]
set_thread_count $::env(THREADS)
set block [ord::get_db_block]

set out [open $::env(SLACK_OUT) w]
puts $out "# net driver setup_ps hold_ps wire_um ($::env(SLACK_MODE), $corner)"
foreach name [split [string trim [read [open $::env(SLACK_NETS)]]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts $out "$name - absent"
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$driver eq ""} {
    puts $out "$name - undriven"
    continue
  }
  set length 0
  if {[$net getWire] ne "NULL"} {
    set length [expr {[[$net getWire] getLength] / double([$block getDbUnitsPerMicron])}]
  }
  set pin [get_pins $driver]
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  puts $out [format "%s %s %s %s %.1f" $name $driver \
    [expr {[string is double -strict $setup] ? [format %.1f $setup] : $setup}] \
    [expr {[string is double -strict $hold] ? [format %.1f $hold] : $hold}] $length]
}
close $out
