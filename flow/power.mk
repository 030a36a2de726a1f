# Power of the routed layout on the bench's workload

POWER_DIR := $(BUILD)/power
POWER_LAYOUT := final
# The layout is measured as it stands. Its files are hashed into the stamps
# but are no prerequisites, so this never rebuilds it: make eco does.
POWER_LAYOUT_FILES := $(addprefix $(PNR_DIR)/$(POWER_LAYOUT).,v odb spef)
POWER_THREADS := 4
POWER_CORNERS := typical slow fast
POWER_PLUSARGS = +test=workload +period_ns=$(BENCH_PERIOD_NS)
POWER_SCOPE = $(BENCH_TOP)/dut
POWER_BENCH = tb/smmu_write_tb.sv tb/macro_pin_check.sv
POWER_MODELS := tb/macros/macro_bench.sv $(foreach macro,$(PNR_MACROS),tb/macros/$(macro).sv) \
	$(sort $(wildcard tb/cells/*.sv))
POWER_ACTIVITY := $(POWER_DIR)/netlist/workload.saif
POWER_REFERENCE ?= $(wildcard build/signoff/$(CONFIG)/power/instances.tsv)

.PHONY: power-report

# The bench's verdict is its last BENCH line. The counts of the bound
# monitors print after it.
power_passed = test "$$(sed -n 's/^BENCH //p' $(1) | tail -1)" = PASS || { echo "$(1): the bench did not pass"; false; }

# netlist run, with the activity and the SRAM accesses
POWER_NETLIST_SOURCES = rtl/smmu_pkg.sv $(PNR_DIR)/$(POWER_LAYOUT).v $(POWER_DIR)/netlist/cells.v \
	$(POWER_MODELS) tb/power_trace.sv tb/power_macros.sv $(POWER_BENCH)

POWER_NETLIST_INPUTS = $(PNR_DIR)/$(POWER_LAYOUT).v rtl/smmu_pkg.sv $(POWER_MODELS) tb/power_trace.sv \
	tb/power_macros.sv $(POWER_BENCH) checks/cell_models.py $(wildcard $(KIT_VERILOG)/*.v) tools/power.mk

$(POWER_DIR)/netlist/inputs.sha: FORCE
	$(call content_stamp,$(POWER_NETLIST_INPUTS),$(POWER_PLUSARGS) $(POWER_THREADS))

$(POWER_ACTIVITY): $(POWER_DIR)/netlist/inputs.sha
	rm -f $@ $(@D)/running.saif
	python3 checks/cell_models.py --kit-verilog $(KIT_VERILOG) --skip-defined-in $(POWER_MODELS) --out $(@D)/cells.v
	printf '%s\n' $(POWER_NETLIST_SOURCES) > $(@D)/files.f
	$(call power_sim,$(@D)/files.f,$(@D),$(POWER_TRACE_OPTIONS),$(POWER_PLUSARGS) +activity=$(@D)/running.saif)
	@$(call power_passed,$(@D)/run.log) || exit 1
	@test -s $(@D)/running.saif || { echo "$@: the run wrote no activity"; exit 1; }
	mv $(@D)/running.saif $@

# RTL run, with the SRAM reads that no register takes
$(POWER_DIR)/rtl/inputs.sha: FORCE
	$(call content_stamp,$(RTL_FILES) $(POWER_MODELS) tb/power_macros.sv tb/power_reads.sv $(POWER_BENCH) \
		tools/power.mk,$(POWER_PLUSARGS) $(POWER_THREADS))

$(POWER_DIR)/rtl/counts.log: $(POWER_DIR)/rtl/inputs.sha
	rm -f $@
	printf '%s\n' $(RTL_FILES) $(POWER_MODELS) tb/power_macros.sv tb/power_reads.sv $(POWER_BENCH) > $(@D)/files.f
	$(call power_sim,$(@D)/files.f,$(@D),,$(POWER_PLUSARGS))
	@$(call power_passed,$(@D)/run.log) || exit 1
	cp $(@D)/run.log $@

# router, one corner a session
$(POWER_DIR)/power_%.sha: $(POWER_ACTIVITY) FORCE
	$(call content_stamp,flow/power.tcl $(POWER_ACTIVITY) $(POWER_LAYOUT_FILES) $(PNR_SDC) \
		$(PNR_TYPICAL_LIB_FILES) $(PNR_LIB_FILES) $(PNR_FAST_LIB_FILES),$* $(POWER_THREADS) $(POWER_SCOPE))

# Without this make would delete the stamps as intermediate files.
.SECONDARY: $(foreach corner,$(POWER_CORNERS),$(POWER_DIR)/power_$(corner).sha)

$(POWER_DIR)/power_%.rpt: $(POWER_DIR)/power_%.sha
	rm -f $@
	$(call pnr_run_with,power,POWER_CORNER=$* POWER_DIR=$(POWER_DIR) POWER_LAYOUT=$(POWER_LAYOUT) \
		POWER_THREADS=$(POWER_THREADS) POWER_SCOPE=$(POWER_SCOPE) POWER_ACTIVITY=$(POWER_ACTIVITY),$(POWER_DIR)/power_$*.log)

# tables by class
POWER_TABLE_INPUTS = flow/power_table.py $(SPARE_PLAN) runs/signoff.csv signoff/$(CONFIG).limits.toml \
	$(POWER_REFERENCE)

$(POWER_DIR)/table.sha: FORCE
	$(call content_stamp,$(POWER_TABLE_INPUTS))

$(POWER_DIR)/power.rst: $(foreach corner,$(POWER_CORNERS),$(POWER_DIR)/power_$(corner).rpt) $(POWER_DIR)/rtl/counts.log \
		$(POWER_DIR)/table.sha
	python3 flow/power_table.py --dir $(POWER_DIR) --activity $(POWER_ACTIVITY) --netlist-log $(POWER_DIR)/netlist/run.log \
		--rtl-log $(POWER_DIR)/rtl/counts.log --spares $(SPARE_PLAN) --signoff-csv runs/signoff.csv \
		--signoff-name $(CONFIG) --limits signoff/$(CONFIG).limits.toml --period-ns $(BENCH_PERIOD_NS) \
		$(if $(POWER_REFERENCE),--reference $(POWER_REFERENCE)) --out $@ > $(POWER_DIR)/power_table.log \
		|| { tail -5 $(POWER_DIR)/power_table.log; rm -f $@; exit 1; }
	@tail -1 $(POWER_DIR)/power_table.log

power-report: $(POWER_DIR)/power.rst
