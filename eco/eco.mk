# Metal-only changes of the released layout
#
# A change lives in eco/$(ECO_NAME)/: its RTL, bench and model patches
# (patch -p1, in name order), the design.json that reads the patched copy,
# plan.py, which writes the edit list and the register map, and the crossed
# register map that its equivalence step must refuse. Its sign-off
# configuration is signoff/$(TOP)_$(ECO_LAYOUT).toml, with a [frozen] table.
# The released RTL, bench and model stay as they are: make applies the
# patches to a copy under the build folder. With no change named, none of
# this is built.

ECO_NAME ?=
ECO_LAYOUT ?= eco1

ifneq ($(ECO_NAME),)

ECO_COPY := $(BUILD)/eco/$(ECO_NAME)
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_DESIGN := eco/$(ECO_NAME)/design.json
ECO_SOURCES := $(RTL_FILES) tb/smmu_write_tb.sv $(wildcard model/*.py)
ECO_RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['files']))")

.PHONY: eco-copy eco-model

$(ECO_COPY)/inputs.sha: FORCE
	$(call content_stamp,$(ECO_PATCHES) $(ECO_SOURCES) $(ECO_DESIGN))

$(ECO_COPY)/applied.txt: $(ECO_COPY)/inputs.sha
	rm -rf $(ECO_COPY)/rtl $(ECO_COPY)/tb $(ECO_COPY)/model
	mkdir -p $(ECO_COPY)/rtl $(ECO_COPY)/tb $(ECO_COPY)/model
	cp $(RTL_FILES) $(ECO_COPY)/rtl/
	cp tb/smmu_write_tb.sv $(ECO_COPY)/tb/
	cp model/*.py $(ECO_COPY)/model/
	for patch in $(ECO_PATCHES); do \
		patch -p1 -d $(ECO_COPY) --no-backup-if-mismatch < $$patch || exit 1; \
	done > $(ECO_COPY)/applied.new
	mv $(ECO_COPY)/applied.new $@

eco-copy: $(ECO_COPY)/applied.txt

# the reference model's own tests, on the patched copy
eco-model: $(ECO_COPY)/applied.txt
	cd $(ECO_COPY) && python3 -m unittest discover -s model -p 'test_*.py'

# The change on the routed layout of the release: the edits that the
# change's plan writes, applied by flow/metal_eco.tcl. Its database, DEF,
# netlist, parasitics and GDS go beside the release's, named after the
# change's sign-off configuration.
ECO_PLAN := eco/$(ECO_NAME)/plan.py
ECO_EDITS := $(BUILD)/pnr/$(ECO_LAYOUT).edits
ECO_REGISTERS := $(BUILD)/pnr/$(ECO_LAYOUT).registers
ECO_DEF := $(BUILD)/pnr/$(ECO_LAYOUT).def
ECO_NETLIST := $(BUILD)/pnr/$(ECO_LAYOUT).v
ECO_GDS := $(BUILD)/pnr/$(ECO_LAYOUT).gds

.PHONY: eco eco-plan

$(BUILD)/pnr/$(ECO_LAYOUT).plan.sha: $(BUILD)/pnr/final.def $(BUILD)/pnr/final.v FORCE
	$(call content_stamp,$(ECO_PLAN) flow/netlist_sim.py $(BUILD)/pnr/final.def $(BUILD)/pnr/final.v $(BUILD)/pnr/spare_cells.txt)

$(ECO_EDITS) $(ECO_REGISTERS) &: $(BUILD)/pnr/$(ECO_LAYOUT).plan.sha
	python3 $(ECO_PLAN) --netlist $(BUILD)/pnr/final.v --def $(BUILD)/pnr/final.def \
		--liberty $(foreach vt,RVT LVT SLVT,$(BUILD)/lib/asap7_restricted_$(vt)_SS.lib) \
		--spares $(BUILD)/pnr/spare_cells.txt --edits $(ECO_EDITS) --registers $(ECO_REGISTERS) \
		--report $(BUILD)/pnr/$(ECO_LAYOUT).plan.txt

eco-plan: $(ECO_EDITS)

endif
