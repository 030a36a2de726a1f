# Detailed route

set results $::env(PNR_RESULTS)
file mkdir $results/reports
define_corners slow fast
foreach lib $::env(LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $results/9_global_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(THREADS)

detailed_route \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -output_drc $results/reports/route_drc_10.rpt \
  -verbose 1

write_db $results/10_detail_route.odb
write_def $results/10_detail_route.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $results/10_detail_route.v
