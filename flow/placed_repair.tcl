# Setup repair of the placed design with ideal clocks, at SS: what sizing and
# the Vt mix recover before the tree (a measurement; the flow repairs after it)

set results $::env(PNR_RESULTS)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $results/6_detail_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(THREADS)
estimate_parasitics -placement

# Vectorless power: every input toggles in one cycle in ten, as an estimate
# to set one placement beside another, not a figure of the workload
set_power_activity -input -activity 0.1

proc report_state {label} {
  set slvt 0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match "TAPCELL*" $master] || [[$inst getMaster] isBlock]} {
      continue
    }
    incr cells
    if {[string match "*_SL" $master]} {
      incr slvt
    }
  }
  puts [format "%s: setup wns %.1f ps, tns %.1f ps, %d failing endpoints, SLVT %d of %d cells (%.1f%%)" $label \
    [worst_slack -max] [total_negative_slack -max] [sta::endpoint_violation_count max] \
    $slvt $cells [expr {100.0 * $slvt / $cells}]]
  report_design_area
  report_power
}

report_state "placed"
repair_timing -setup -setup_margin 0
report_state "repaired"
write_db $results/6_placed_repair.odb
