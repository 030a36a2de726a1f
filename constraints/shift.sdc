# smmu_write scan shift mode (times in ps, loads in fF)

# Clocks
# The tester shifts both chains' clocks at 100 MHz.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The flow sets clock_tree_built once the tree exists and reads this file again.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have only a typical view, so they get 10% instead of 5%.
set typical_only [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeram7_256x256 */fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# Their setup and hold needs are typical figures too, so both checks are
# raised by a tenth (55 ps for the 50 ps that every SRAM input wants).
set_timing_derate -early -cell_check 1.10 $typical_only
set_timing_derate -late -cell_check 1.10 $typical_only

# Test controls
# test_mode holds the SRAMs' chip enables off for the whole test, so their
# enable pins and the logic behind them are not timed here (they are in
# func). scan_en is timed as an input with half the shift period, like the
# other ports, so that the enable reaches every scan flop and clock gate
# within the period at SS.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Design rules
# Data slews are held to a fifth of the core period at every corner, under
# the library's 320 ps, and loads to the library's pin capacitance limits.
# No fanout limit is set: slew and load bind first, and a limit reshapes the
# tree builder's leaf clusters (64 sinks gave 50% more clock buffers).
set_max_transition 250 [current_design]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

# Every port has half the shift period outside. The ring interface and the
# ring chain are timed on clk_ring, all other ports on clk_core.
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_node_id[*] rst_ring_n scan_in[16]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[16]}]
set core_inputs [all_inputs -no_clocks]
set core_inputs [delete_from_list $core_inputs $ring_inputs]
set core_outputs [delete_from_list [all_outputs] $ring_outputs]

# Core ports
set_input_delay {*}$core -max 5000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Ring ports
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 5000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Clock-domain crossings
# No chain mixes the clocks, so a shift path never crosses. The functional
# crossings (synchronizers and held payload) remain in the netlist and stay
# bounded at one shift period, without latency.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]

# The clocks come from separate tester channels with no phase relation, so
# hold between them is not checked. No shift path depends on it.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
