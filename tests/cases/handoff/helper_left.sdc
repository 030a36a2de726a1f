# smmu_write functional mode with a bound that asks the sign-off helper for a number
create_clock -name clk_core -period 1250 [get_ports clk_core]
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 500 [get_ports ing_awvalid]
set_max_delay [expr {1250 + [mean_clock_arrival clk_core]}] -to [get_ports ing_awready]
