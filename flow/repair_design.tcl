# Port buffers and electrical repair on the global placement

set results $::env(PNR_RESULTS)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $results/4_global_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_thread_count $::env(THREADS)

estimate_parasitics -placement
buffer_ports
repair_design
global_connect

write_db $results/5_repair_design.odb
write_def $results/5_repair_design.def
