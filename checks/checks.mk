# The project's own checks: four-state run, SLVT share, scan shift, hold buffers and IR drop

CHECKS_DIR := $(BUILD)/checks
CHECK_MODELS := $(sort $(wildcard tb/macros/*.sv)) $(sort $(wildcard tb/cells/*.sv))
KIT_VERILOG := $(KIT)/verilog/stdcell

.PHONY: check-four-state check-slvt check-scan check-hold-buffers checks checks-eco check-banned-eco

# RTL, then the routed netlist
FOUR_STATE_RTL ?= $(RTL_FILES)
FOUR_STATE_NETLIST ?= $(ROUTED_NETLIST)

check-four-state: $(FOUR_STATE_NETLIST)
	python3 checks/four_state_sim --simulator "$(CHECK_SIMULATOR)" \
		--netlist-simulator "$(CHECK_NETLIST_SIMULATOR)" --kit-verilog $(KIT_VERILOG) \
		--rtl $(FOUR_STATE_RTL) --models $(CHECK_MODELS) \
		$(if $(FOUR_STATE_NETLIST),--netlist $(FOUR_STATE_NETLIST)) --out $(CHECKS_DIR)/four_state

# share of SLVT cells in the routed layout
SLVT_DESIGN ?= $(ROUTED_DEF)

check-slvt: $(SLVT_DESIGN)
	python3 checks/slvt_share.py $(SLVT_DESIGN)

# 16 chains on clk_core and one on clk_ring, shifted at 100 MHz
SCAN_NETLIST ?= $(ROUTED_NETLIST)
SCAN_CHAINS ?= 17
SCAN_RING_CHAINS ?= 16

check-scan: $(SCAN_NETLIST)
	python3 checks/scan_shift_sim --simulator "$(CHECK_NETLIST_SIMULATOR)" --netlist $(SCAN_NETLIST) \
		--chains $(SCAN_CHAINS) --ring-chains $(SCAN_RING_CHAINS) --kit-verilog $(KIT_VERILOG) --models $(CHECK_MODELS) \
		--out $(CHECKS_DIR)/scan

# hold buffers of the routed layout against the release's ceiling
HOLD_BUFFER_DESIGN ?= $(ROUTED_DEF)
HOLD_BUFFER_MAX := 3000

check-hold-buffers: $(HOLD_BUFFER_DESIGN)
	python3 checks/hold_buffers.py $(HOLD_BUFFER_DESIGN) --max $(HOLD_BUFFER_MAX)

# static drop with the top's bumps at eighteen alignments, each rail held to
# the block's share of the limit
IR_SWEEP_CONFIG ?= signoff/$(CONFIG).toml
IR_SWEEP_DIR ?= $(BUILD)/ir_sweep
IR_SHARE_PCT := 2
IR_SWEEP_READ ?=

# A case peaks at about 6.7 GB while the bench of the final netlist compiles.
# Two at a time keep the sweeps of both grades within about 30 GB.
IR_SWEEP_JOBS ?= 2

.PHONY: ir-sweep

ir-sweep:
	python3 checks/ir_sweep.py --share-pct $(IR_SHARE_PCT) \
		$(if $(IR_SWEEP_READ),--read $(IR_SWEEP_READ),--config $(IR_SWEEP_CONFIG) --out $(IR_SWEEP_DIR) --jobs $(IR_SWEEP_JOBS))

# every own check, a failure passing only while tb/pending lists it
OWN_CHECKS := four_state_sim slvt_share scan_shift_sim hold_buffers ir_sweep

checks:
	@status=0; for key in $(OWN_CHECKS); do \
		GRADE=$(GRADE) sh checks/run_own_check.sh $$key || status=1; \
	done; exit $$status

# the same on a metal-only change's layout and its patched RTL
ifneq ($(ECO_NAME),)
ECO_CHECK_SETTINGS = FOUR_STATE_RTL="$(ECO_RTL_FILES)" FOUR_STATE_NETLIST=$(ECO_NETLIST) \
	SLVT_DESIGN=$(ECO_DEF) SCAN_NETLIST=$(ECO_NETLIST) HOLD_BUFFER_DESIGN=$(ECO_DEF) \
	IR_SWEEP_CONFIG=signoff/$(TOP)_$(ECO_LAYOUT).toml IR_SWEEP_DIR=$(BUILD)/ir_sweep_$(ECO_LAYOUT)

checks-eco: $(ECO_COPY)/applied.txt
	@status=0; for key in $(OWN_CHECKS); do \
		sh checks/run_own_check.sh $$key $(ECO_CHECK_SETTINGS) || status=1; \
	done; exit $$status

check-banned-eco: lib
	python3 checks/banned_cells.py --lib-dir $(LIB_DIR) $(ECO_SYNTH_NETLIST) $(ECO_NETLIST) $(ECO_GDS)
endif
