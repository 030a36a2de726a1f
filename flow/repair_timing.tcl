# Timing repair behind the clock tree, in both modes at the slow and fast corners

set results $::env(PNR_RESULTS)
source $::env(FLOW_DIR)/scenes.tcl
read_db $results/7_cts.odb

mark_spare_flops 1

# Port budgets follow the built tree, so the constraints are read with it.
set ::clock_tree_built 1
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_thread_count $::env(THREADS)
estimate_parasitics -placement

# The port budgets count from a register chosen by its clock arrival, so
# the constraints are read again once the wires are estimated, as sign-off
# reads them after its parasitics.
read_constraints
report_scenes

# setup, then hold
# Every SRAM input wants 55 ps of hold at each corner, and the
# smallest buffer left is BUFx2, so hold repair adds a few thousand cells.
# The margin covers the estimate's gap to extracted wires.
# Extracted wires read slews up to 10% above the estimate.
free_test_mode
repair_design -slew_margin 10
read_constraints
repair_timing -setup -setup_margin 10
# The repair would also buffer ends that meet the margin, to keep slack in
# hand for the wires to come: 750 of release 1.3's 4,667 hold buffers. The
# make include passes the router's option that ends it, and the repair
# after global routing mends what the wires then break.
mark_spare_flops 0
repair_timing -hold -hold_margin 4 -max_buffer_percent 25 {*}$::env(HOLD_REPAIR_OPTIONS)
mark_spare_flops 1

detailed_placement
global_connect
check_placement -verbose

report_scenes
report_design_area

write_db $results/8_repair.odb
write_def $results/8_repair.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $results/8_repair.v
