# The package's netlist, constraints and parasitics of one mode and corner, read as the top level reads them

set package $::env(HANDOFF_DIR)
foreach lib $::env(READ_LIB_FILES) {
  read_liberty $lib
}
read_verilog $package/netlist/smmu_write.v
link_design smmu_write

# The markers bound what the constraints alone report.
puts "sdc: reading $::env(READ_SDC)"
read_sdc $package/sdc/$::env(READ_SDC)
puts "sdc: read"
read_spef $package/spef/smmu_write.spef

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 1 -format end -digits 1
report_checks -path_delay min -group_path_count 1 -format end -digits 1
