# smmu_write build
#
# Every result is rebuilt from committed files into build/. A stage is redone
# when the content of its inputs changes (stamps hold a hash of the inputs).

TOP := smmu_write
BUILD := build
TRACKER_DEPTH ?= 48
THREADS ?= 8

# Core period of the speed grade in ps, which the constraints read. Unset, they
# take the 800 MHz grade's 1250; CORE_PERIOD_PS=1000 builds at 1 GHz.
CORE_PERIOD_PS ?=
ifneq ($(CORE_PERIOD_PS),)
export CORE_PERIOD_PS
endif

RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: all rtl lint bench lib check-banned check-banned-placed test ci synth floorplan place route signoff model clean help FORCE

all: place

# A stamp file is rewritten only when the hash of its inputs (files, then the
# settings given) changes, so make's dates follow content, not checkouts.
define content_stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' $(2); sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

FORCE:

# Restricted cell library
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
KIT := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(BUILD)/lib
LIB_SOURCES := flow/restrict_lib.py \
	$(sort $(wildcard $(KIT)/lib/NLDM/asap7sc7p5t_*VT_*_nldm_2*.lib*)) \
	$(sort $(wildcard $(KIT)/lef/asap7sc7p5t_28_*_1x_220121a.lef))

$(LIB_DIR)/inputs.sha: FORCE
	$(call content_stamp,$(LIB_SOURCES))

$(LIB_DIR)/removed.txt: $(LIB_DIR)/inputs.sha
	python3 flow/restrict_lib.py --platform $(KIT) --out $(LIB_DIR)

lib: $(LIB_DIR)/removed.txt

# No stage's netlist or layout may hold a removed cell; stages add theirs to
# BANNED_CHECKED.
BANNED_CHECKED = $(SYNTH_NETLIST)

check-banned: lib
	python3 checks/banned_cells.py --lib-dir $(LIB_DIR) $(BANNED_CHECKED)

check-banned-placed: lib
	python3 checks/banned_cells.py --lib-dir $(LIB_DIR) $(SYNTH_NETLIST) $(PLACED_NETLIST)

# Every signal of the RTL is declared and every port connected: an implicit
# net or an open port is an error.
LINT_MODELS := $(sort $(wildcard tb/cells/*.sv)) $(sort $(wildcard tb/macros/*.sv))

lint:
	verilator --lint-only -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wwarn-IMPLICIT -Wwarn-PINMISSING --top-module $(TOP) \
		$(RTL_FILES) $(LINT_MODELS)

# The project's own tests
test: lib
	python3 -m unittest discover -s tests -p 'test_*.py'
	python3 -m unittest discover -s model -p 'test_*.py'

include eco/eco.mk
include tools/tools.mk
-include flow/flow.mk
-include flow/area.mk
-include flow/power.mk
-include model/model.mk
-include tb/bench.mk
-include checks/checks.mk
-include formal/formal.mk

# Continuous integration: the README's test command. The sign-off command
# judges the bench, its coverage and mutants, and the placed design's
# constraints, and under the 1 GHz grade's settings the bench at 1.0 ns and
# both locked limits files. The bench runs again in the project's own build, which adds the
# unit-level macro enable checks that sign-off's bench may not hold. The flow
# stops on an unconstrained endpoint, an illegal macro
# or an unjoined supply.
#
# The tests, the sign-off checks of the RTL, the project's bench and the flow
# through placement share no files, so they run side by side, and -k lets each
# finish and report whatever another does. Most of the time goes to
# compiling the benches, one large file each on a single core, so five jobs
# keep the cores busy without crowding the threads of the flow.
CI_JOBS := 5
CI_SIGNOFF_DIR := $(BUILD)/signoff/ci

.PHONY: ci-function ci-grade ci-bench ci-layout

ci:
	$(MAKE) -k -j $(CI_JOBS) --output-sync=target --no-print-directory test lint ci-function ci-grade ci-bench ci-layout

ci-function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(CI_SIGNOFF_DIR)

ci-grade:
	signoff run signoff/$(TOP)_1ghz.toml --only lock,design,bench --out $(CI_SIGNOFF_DIR)_1ghz

ci-bench: $(addprefix bench-,$(BENCH_RUNS) $(BENCH_SEED_RUNS))

# The checks of the placed design read its files, so they wait for placement.
ci-layout: place
	$(MAKE) --no-print-directory check-floorplan check-banned-placed equiv-place
	signoff run signoff/$(TOP).toml --early $(PLACED_DEF)

clean:
	rm -rf $(BUILD)/*
