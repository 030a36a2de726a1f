# Simulator of the project's own checks (Poppy)
#
# Each command compiles and runs at once and exits 1 on an error or a failed
# assertion. The checks append the bench's top and a file list. Netlists run
# from X with their specify blocks off.

CHECK_SIMULATOR = poppy sim --timescale 1ns/1ps --seed 1
CHECK_NETLIST_SIMULATOR = poppy sim --timescale 1ns/1ps --seed 1 -nospecify
