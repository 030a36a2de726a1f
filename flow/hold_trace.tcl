# Endpoints that each hold buffer of a layout delays

set results $::env(PNR_RESULTS)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $results/$::env(HOLD_LAYOUT).odb
set block [ord::get_db_block]

set out [open $::env(HOLD_TRACE) w]
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match hold* $name]} {
    continue
  }
  set ends [get_fanout -from [get_pins $name/Y] -endpoints_only -flat]
  if {[llength $ends] == 0} {
    error "hold trace: $name delays no endpoint"
  }
  set pairs {}
  foreach end $ends {
    lappend pairs [get_full_name $end]
    lappend pairs [expr {[$end is_top_level_port] ? "port" : [get_property [$end instance] ref_name]}]
  }
  puts $out "$name [[$inst getMaster] getName] [llength $ends] [join $pairs]"
  incr count
}
close $out
puts "hold trace: $count hold buffers"
