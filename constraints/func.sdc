# smmu_write functional mode (times in ps, loads in fF)

# Clocks
# The core period is the mode's variable CORE_PERIOD_PS: 1000 for the 1 GHz
# grade, and 1250 for the 800 MHz grade, which leaves it unset. The port
# budgets, the slew limit and the crossing bound are shares of it.
set core_period 1250
if {[info exists ::env(CORE_PERIOD_PS)]} {
    set core_period $::env(CORE_PERIOD_PS)
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_ring -period 5000 [get_ports clk_ring]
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
# Functional mode runs with scan and test off: scan flops take D, clock
# gates follow their enables, and the SRAM enables are live.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Design rules
# Data slews are held to a fifth of the core period at every corner, under
# the library's 320 ps, and loads to the library's pin capacitance limits.
# No fanout limit is set: slew and load bind first, and a limit reshapes the
# tree builder's leaf clusters (64 sinks gave 50% more clock buffers).
set_max_transition [expr {$core_period / 5}] [current_design]

# Port budgets count from the mean clock arrival at the registers.
set egress_budget [expr {$core_period * 65 / 100}]
set east_budget [expr {$core_period * 448 / 1000}]
set ingress_budget [expr {$core_period * 40 / 100}]
set south_budget [expr {$core_period * 50 / 100}]
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

# Egress write master and B responses, east edge
set inputs [get_ports -filter "direction == input" egr_*]
set outputs [get_ports -filter "direction == output" egr_*]
set_input_delay {*}$core -max $egress_budget $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $egress_budget $outputs
set_output_delay {*}$core -min 0 $outputs

# Read master, east edge
set inputs [get_ports -filter "direction == input" rdm_*]
set outputs [get_ports -filter "direction == output" rdm_*]
set_input_delay {*}$core -max $east_budget $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $east_budget $outputs
set_output_delay {*}$core -min 0 $outputs

# Invalidation message port, east edge
set inputs [get_ports -filter "direction == input" inv_*]
set outputs [get_ports -filter "direction == output" inv_*]
set_input_delay {*}$core -max $east_budget $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $east_budget $outputs
set_output_delay {*}$core -min 0 $outputs

# Ingress write slave, west edge
set inputs [get_ports -filter "direction == input" ing_*]
set outputs [get_ports -filter "direction == output" ing_*]
set_input_delay {*}$core -max $ingress_budget $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $ingress_budget $outputs
set_output_delay {*}$core -min 0 $outputs

# Core reset, test controls and core scan chains, south edge, half a core period
set inputs [get_ports {rst_core_n test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core -max $south_budget $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $south_budget $outputs
set_output_delay {*}$core -min 0 $outputs

# Register ring, its reset and the ring scan chain, south edge
set inputs [get_ports {ring_in_valid ring_in_data[*] ring_node_id[*] rst_ring_n scan_in[16]}]
set outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[16]}]
set_input_delay {*}$ring -max 2500 $inputs
set_input_delay {*}$ring -min 0 $inputs
set_output_delay {*}$ring -max 2500 $outputs
set_output_delay {*}$ring -min 0 $outputs

# Clock-domain crossings
# clk_ring and clk_core are asynchronous. Registers are reached by a
# four-phase request and acknowledge through two-flop synchronizers, with the
# payload held stable while the request is high. Each payload path must settle
# within one core period so that it is stable before the synchronized request
# can sample it, so the crossings are bounded at one core period, without latency.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]

# The two clocks have no phase relation, so a hold check between them has no
# meaning. The synchronizers and the held payload take its place.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
