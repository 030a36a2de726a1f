# Synthesis

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_MACROS := fakeram7_64x256 fakeram_256x128 fakeram7_256x256 fakeram_256x64 fakeregfile_64x64
SYNTH_INPUTS := tools/synth.tcl constraints/func.sdc design.json $(RTL_FILES) /opt/signoff/sdc.tcl \
	$(foreach vt,RVT LVT SLVT,$(LIB_DIR)/asap7_restricted_$(vt)_SS.lib $(LIB_DIR)/asap7_restricted_$(vt).lef) \
	$(foreach macro,$(SYNTH_MACROS),$(KIT)/lib/NLDM/$(macro).lib $(KIT)/lef/$(macro).lef) \
	$(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/setRC.tcl

$(SYNTH_DIR)/inputs.sha: $(LIB_DIR)/removed.txt FORCE
	$(call content_stamp,$(SYNTH_INPUTS),TRACKER_DEPTH=$(TRACKER_DEPTH) $(CORE_PERIOD_PS) $(shell gatesyn --version))

# The stages guide the equivalence check, so they are written afresh with
# each netlist.
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_LIB_DIR=$(LIB_DIR) gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) $(TRACKER_DEPTH) $(THREADS) $(RTL_FILES) \
		> $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log
	python3 checks/banned_cells.py --lib-dir $(LIB_DIR) $@ || { rm -f $@; exit 1; }

synth: $(SYNTH_NETLIST)

# A metal-only change's RTL (see eco/eco.mk), synthesized the same way. Its
# netlist is the change's reference for the equivalence checks; the layout
# keeps the release's cells.
ifneq ($(ECO_NAME),)
ECO_SYNTH_DIR := $(BUILD)/eco/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v

$(ECO_SYNTH_DIR)/inputs.sha: $(LIB_DIR)/removed.txt $(ECO_COPY)/applied.txt FORCE
	$(call content_stamp,$(filter-out $(RTL_FILES),$(SYNTH_INPUTS)) $(ECO_RTL_FILES),TRACKER_DEPTH=$(TRACKER_DEPTH) $(CORE_PERIOD_PS) $(shell gatesyn --version))

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha
	rm -rf $(ECO_SYNTH_DIR)/stages
	SYNTH_LIB_DIR=$(LIB_DIR) gatesyn --run-record $(ECO_SYNTH_DIR)/run.json tools/synth.tcl $(ECO_SYNTH_DIR) $(TRACKER_DEPTH) $(THREADS) $(ECO_RTL_FILES) \
		> $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-040|PROOF-001" $(ECO_SYNTH_DIR)/synth.log
	python3 checks/banned_cells.py --lib-dir $(LIB_DIR) $@ || { rm -f $@; exit 1; }

eco-synth: $(ECO_SYNTH_NETLIST)
endif
