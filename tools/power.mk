# Bench runs for power in the simulator (poppy verilate)

POWER_SIMULATOR := poppy verilate
POWER_SIM_OPTIONS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	--x-assign unique --x-initial unique
# --trace-saif makes $dumpfile write a SAIF, and --trace-underscore keeps
# the netlist's _NNN_ nets in it.
POWER_TRACE_OPTIONS := --trace-saif --trace-underscore

# $(call power_sim,FILE_LIST,DIR,OPTIONS,PLUSARGS): the bench built in
# DIR/obj and run once, logs DIR/build.log and DIR/run.log. The build folder
# is removed after the run, since the netlist's binary takes about 600 MB.
define power_sim
	rm -rf $(2)/obj
	taskset -c $(PNR_CPUS) $(POWER_SIMULATOR) $(POWER_SIM_OPTIONS) $(3) -j $(POWER_THREADS) \
		--top-module $(BENCH_TOP) -Mdir $(2)/obj -f $(1) > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }
	taskset -c $(PNR_CPUS) $(2)/obj/V$(BENCH_TOP) $(4) > $(2)/run.log 2>&1 || { tail -20 $(2)/run.log; exit 1; }
	rm -rf $(2)/obj
endef
