# SYNTH_LIB_DIR=LIB_DIR gatesyn tools/synth.tcl OUT_DIR TRACKER_DEPTH THREADS RTL_FILES..

set files [lassign $argv out_dir tracker_depth threads]
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $env(SYNTH_LIB_DIR)
set_thread_count $threads

# Restricted cells at the slow corner, all three Vt (the first sets ps and fF)
read_liberty $lib_dir/asap7_restricted_RVT_SS.lib
read_liberty $lib_dir/asap7_restricted_LVT_SS.lib
read_liberty $lib_dir/asap7_restricted_SLVT_SS.lib

# SRAM macros, kept as instances with their timing views
set macros {fakeram7_64x256 fakeram_256x128 fakeram7_256x256 fakeram_256x64 fakeregfile_64x64}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Layout views for the wire estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $lib_dir/asap7_restricted_RVT.lef
read_lef $lib_dir/asap7_restricted_LVT.lef
read_lef $lib_dir/asap7_restricted_SLVT.lef
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# Flops must have a scan twin (SDFH) for the swap after the floorplan, which
# also brings the scan flops. Clock gates come only from the RTL.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# Registers stay as written, so the register-by-register checks can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_core_n rst_ring_n}

# Design
read_rtl -top smmu_write -parameter TRACKER_DEPTH=$tracker_depth $files
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Port budgets count from the mean clock arrival at the registers, but the
# estimate would shift ports by the depth of the tree (outputs lose it, inputs
# gain it). A zero latency makes ports count from the edge at the registers.
set_clock_latency 0 [all_clocks]

synthesize -effort high -tries 4 -stages $out_dir/stages

# Results
write_netlist $out_dir/smmu_write.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -group_path_count 20 -format end > $out_dir/endpoints.txt
report_checks -path_count 5 > $out_dir/paths.txt
report_self_check > $out_dir/self_check.txt
