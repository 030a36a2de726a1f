# smmu_write build
#
# Every result is rebuilt from committed files into build/. A stage is redone
# when the content of its inputs changes (stamps hold a hash of the inputs).

TOP := smmu_write
TRACKER_DEPTH ?= 48
THREADS ?= 8

# Speed grades
# The 800 MHz part builds in build/ and is signed off under
# signoff/smmu_write.toml. GRADE=1ghz builds the 1 GHz grade from the same
# RTL in build/1ghz/, at a 1000 ps core period, under
# signoff/smmu_write_1ghz.toml, on CPUs of its own so that both can build at
# once. The constraints read the period from CORE_PERIOD_PS, 1250 when unset.
GRADE ?=
ifeq ($(GRADE),)
BUILD := build
CONFIG := $(TOP)
override CORE_PERIOD_PS :=
unexport CORE_PERIOD_PS
PORT_LEAD_LIMIT_PS := 40
else ifeq ($(GRADE),1ghz)
BUILD := build/1ghz
CONFIG := $(TOP)_1ghz
override CORE_PERIOD_PS := 1000
export CORE_PERIOD_PS
PORT_LEAD_LIMIT_PS := 30
PNR_CPUS ?= 7-14
override BENCH_PERIOD_NS := 1.0
else
$(error GRADE=$(GRADE): the grades are 1ghz and the 800 MHz part, which takes no GRADE)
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

# The Liberty and LEF files come with the list of removed cells.
$(LIB_DIR)/asap7_restricted_%: $(LIB_DIR)/removed.txt
	@test -f $@ || { echo "$@: the library step wrote no such file"; exit 1; }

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
# the grade's placed design. The bench runs again in the project's own build,
# which adds the unit-level macro enable checks that sign-off's bench may not
# hold. The flow stops on an unconstrained endpoint, an illegal macro or an
# unjoined supply.
#
# The tests, the sign-off checks of the RTL, the project's bench and the two
# grades' flows through placement share no files, so they run side by side,
# and -k lets each finish and report whatever another does. Most of the time
# goes to compiling the benches, one large file each on a single core, and
# the grades' flows run on CPUs of their own.
CI_JOBS := 6
CI_SIGNOFF_DIR := build/signoff/ci

.PHONY: ci-function ci-grade ci-bench ci-layout ci-layout-grade

ci:
	$(MAKE) -k -j $(CI_JOBS) --output-sync=target --no-print-directory test lint ci-function ci-grade ci-bench ci-layout \
		ci-layout-grade

ci-function:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out $(CI_SIGNOFF_DIR)

ci-grade:
	signoff run signoff/$(TOP)_1ghz.toml --only lock,design,bench --out $(CI_SIGNOFF_DIR)_1ghz

ci-bench: $(addprefix bench-,$(BENCH_RUNS) $(BENCH_SEED_RUNS))

# The checks of the placed design read its files, so they wait for placement.
ci-layout: place
	$(MAKE) --no-print-directory check-floorplan check-banned-placed equiv-place
	signoff run signoff/$(CONFIG).toml --early $(PLACED_DEF) --out build/signoff/early_$(CONFIG)

ci-layout-grade:
	$(MAKE) --no-print-directory GRADE=1ghz ci-layout

clean:
	rm -rf $(BUILD)/*
