# Metal-only revisions of the released layout
#
# The released RTL, bench and model stay as they are. Each revision's patches
# (patch -p1, in name order) are applied to a copy under the build folder, and
# its sign-off configuration reads that copy.

ECO_NAME := walk_cache_off
ECO_COPY := $(BUILD)/eco/$(ECO_NAME)
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_DESIGN := eco/$(ECO_NAME)/design.json
ECO_SOURCES := $(RTL_FILES) tb/smmu_write_tb.sv $(wildcard model/*.py)
ECO_RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['files']))")

.PHONY: eco-copy eco-model eco-bench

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
ECO_LAYOUT := eco1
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
