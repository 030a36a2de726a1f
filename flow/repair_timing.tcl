# Timing repair behind the clock tree, at the slow and fast corners

set results $::env(PNR_RESULTS)
define_corners slow fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $results/7_cts.odb

# Port budgets follow the built tree, so the constraints are read with it.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_thread_count $::env(THREADS)
estimate_parasitics -placement

# The port budgets count from a register chosen by its clock arrival, so
# the constraints are read again once the wires are estimated, as sign-off
# reads them after its parasitics.
read_sdc $::env(SDC_FILE)

report_checks -path_delay max -corner slow -group_path_count 1 -format end
report_checks -path_delay min -corner fast -group_path_count 1 -format end
report_tns -max

# setup, then hold
# Every SRAM input wants about 50 ps of hold at each corner, and the
# smallest buffer left is BUFx2, so hold repair adds a few thousand cells.
# The margin covers the estimate's gap to extracted wires.
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 4 -max_buffer_percent 25

detailed_placement
global_connect
check_placement -verbose

report_checks -path_delay max -corner slow -group_path_count 1 -format end
report_checks -path_delay min -corner fast -group_path_count 1 -format end
report_tns -max
report_design_area

write_db $results/8_repair.odb
write_def $results/8_repair.def
write_sdc $results/8_repair.sdc
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $results/8_repair.v
