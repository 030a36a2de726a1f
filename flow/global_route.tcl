# Global route, repair on its wires, antennas

set results $::env(PNR_RESULTS)
file mkdir $results/reports
source $::env(FLOW_DIR)/scenes.tcl
read_db $results/8_repair.odb
set ::clock_tree_built 1
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(THREADS)

# Signals and the tree stay on M2 to M7, under the M8 and M9 supply straps.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.15
# M4 carries every west and east pin and every macro pin. On the 145.728 um
# outline, with the spare groups, the second route below ended with one M4
# edge over by one track, inside the pin face of the counter SRAM CNT1
# (76.38 to 76.95 um, 30.21 to 30.78 um), where only the gaps between its pins
# count; with 10% kept in hand on M4 it ended with none (run 21).
set_global_routing_layer_adjustment M4 0.10
# M7 carries a fifth of its tracks. With the egress change and the port
# gates' driver copies, the 800 MHz layout's second route ended with one M7
# edge over by one track (101.46, 209.76 um), where the router still had
# free tracks, so M7 keeps 10% in hand.
set_global_routing_layer_adjustment M7 0.10

# M6 is the only horizontal layer over the SRAMs, which block M1 to M4, so
# every net that crosses the SRAM column east to west takes it there, between
# the macro grid's straps. Its wires run straight and reach no pins, so M6
# keeps nothing in hand (at 5% the counter SRAMs' corner overflowed).
set_global_routing_layer_adjustment M6 0.0

global_route -congestion_report_file $results/reports/congestion_9.rpt -verbose
estimate_parasitics -global_routing

# port budgets against the routed estimate
read_constraints
report_scenes

# repair on the routed estimate
# Extracted wires read slews up to 10% above the estimate.
free_test_mode
repair_design -slew_margin 10
read_constraints
repair_timing -setup -setup_margin 5
# A margin just under zero repairs the ends that miss and pads no others.
repair_timing -hold -hold_margin -0.1 -max_buffer_percent 10
detailed_placement
global_connect
check_placement -verbose

# The cells moved, so every net is routed again. Detailed routing starts
# only from a global route without overflow.
file delete $results/reports/congestion_9.rpt
global_route -congestion_report_file $results/reports/congestion_9.rpt -verbose
if {[file exists $results/reports/congestion_9.rpt] && [file size $results/reports/congestion_9.rpt] > 0} {
  error "global route: overflow left, see $results/reports/congestion_9.rpt"
}
estimate_parasitics -global_routing
report_scenes
report_design_area

# The kit's technology LEF has no antenna rules, so this finds nothing
# today. It stays in case a later LEF has them.
check_antennas

write_db $results/9_global_route.odb
write_def $results/9_global_route.def
write_guides $results/9_global_route.guide
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $results/9_global_route.v
