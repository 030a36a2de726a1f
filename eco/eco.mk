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
