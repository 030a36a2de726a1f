# Global route, repair on its wires, antennas

set results $::env(PNR_RESULTS)
file mkdir $results/reports
define_corners slow fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $results/8_repair.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(THREADS)

# Signals and the tree stay on M2 to M7, under the M8 and M9 supply straps.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.15

global_route -congestion_report_file $results/reports/congestion_9.rpt -verbose
estimate_parasitics -global_routing

# port budgets against the routed estimate
read_sdc $::env(SDC_FILE)
report_checks -path_delay max -corner slow -group_path_count 1 -format end
report_checks -path_delay min -corner fast -group_path_count 1 -format end

# repair on the routed estimate
repair_design
repair_timing -setup -setup_margin 5
# A margin just under zero repairs the ends that miss and pads no others.
# The ECO stage keeps a few picoseconds on extracted wires.
repair_timing -hold -hold_margin -0.1 -max_buffer_percent 10
detailed_placement
global_connect
check_placement -verbose

# The cells moved, so every net is routed again.
global_route -congestion_report_file $results/reports/congestion_9.rpt -verbose
estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 1 -format end
report_checks -path_delay min -corner fast -group_path_count 1 -format end
report_tns -max
report_design_area

# The kit's technology LEF has no antenna rules, so this finds nothing
# today. It stays in case a later LEF has them.
check_antennas

write_db $results/9_global_route.odb
write_def $results/9_global_route.def
write_guides $results/9_global_route.guide
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $results/9_global_route.v
