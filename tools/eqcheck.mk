# Equivalence of each netlist with the RTL
#
# eqcheck refuses paths through a symbolic link and inputs in its working
# folder, so each job runs in the real build folder with its inputs in
# inputs/ below it. The two clocks need control_rule off (crossings are left
# to signoff), and scan_en is held at 0 with the scan outputs taken off both
# sides, since the RTL has no chains. Where the reference holds an x (a read
# past the end of an array, say), golden_x is dont_care, so that x matches any
# value of the netlist.

EQ_ROOT := $(shell realpath -m $(BUILD))/eqcheck
EQ_LIBS = $(shell realpath $(LIB_DIR)/asap7_restricted_RVT_SS.lib $(LIB_DIR)/asap7_restricted_LVT_SS.lib \
	$(LIB_DIR)/asap7_restricted_SLVT_SS.lib $(foreach macro,$(SYNTH_MACROS),$(KIT)/lib/NLDM/$(macro).lib))

# $(call eqcheck_job,NAME,NETLIST,HINT_FOLDER[,RTL_FILES[,REGISTER_MAP,REGISTER_RECORD]])
define eqcheck_job
	rm -rf $(EQ_ROOT)/$(1)
	mkdir -p $(EQ_ROOT)/$(1)/inputs
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQ_LIBS)) -G TRACKER_DEPTH=$(TRACKER_DEPTH) \
		--remove-port scan_out --findings $(EQ_ROOT)/$(1)/inputs/ref.findings \
		-o $(EQ_ROOT)/$(1)/inputs/ref.v $(if $(4),$(4),$(RTL_FILES)) > $(EQ_ROOT)/$(1)/ref.log 2>&1
	python3 -c "import re, sys; text = open(sys.argv[1]).read(); \
		head, rest = text.split(');', 1); head = re.sub(r',\s*scan_out\b', '', head); \
		rest = re.sub(r'\boutput(\s*\[[^]]*\])?\s*scan_out;', r'wire\1 scan_out;', rest, count=1); \
		open(sys.argv[2], 'w').write(head + ');' + rest)" $(2) $(EQ_ROOT)/$(1)/inputs/netlist.v
	$(if $(5),python3 flow/rename_registers.py $(5) $(6) $(EQ_ROOT)/$(1)/inputs/netlist.v)
	$(if $(3),cp -r $(3) $(EQ_ROOT)/$(1)/inputs/hints)
	golden_x=free; grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_ROOT)/$(1)/inputs/ref.findings && golden_x=dont_care; \
	sed -e "s|@TOP@|$(TOP)|" -e "s|@THREADS@|$(THREADS)|" -e "s|@GOLDEN_X@|$$golden_x|" \
		-e "s|@LIBS@|$(foreach lib,$(EQ_LIBS),'$(lib)',)|" -e "s|,\]|]|" \
		-e "s|@HINTS@|$(if $(3),'inputs/hints')|" tools/eqcheck_job.yaml > $(EQ_ROOT)/$(1)/job.yaml
	cd $(EQ_ROOT)/$(1) && eqcheck --config job.yaml > run.log 2>&1; \
		status=$$?; echo $$status > exit_status; tail -5 run.log; echo "eqcheck $(1): exit $$status"; exit $$status
endef

.PHONY: equiv-synth equiv-place equiv-final

equiv-synth: $(SYNTH_NETLIST)
	$(call eqcheck_job,synth,$(SYNTH_NETLIST),$(SYNTH_DIR)/stages)

# The placed netlist (PLACED_NETLIST, set by the flow) adds scan flops and
# buffers to the synthesized one. The synthesis stages still guide the search:
# without them a placed netlist came out inconclusive after 17 minutes, and
# with them it was proved in 15 s.
equiv-place: $(PLACED_NETLIST) $(SYNTH_NETLIST)
	$(if $(PLACED_NETLIST),,$(error PLACED_NETLIST is not set))
	$(call eqcheck_job,place,$(PLACED_NETLIST),$(SYNTH_DIR)/stages)

# The routed netlist (ROUTED_NETLIST) adds the clock trees, the SRAM clock
# buffers, hold and ECO buffers and the reordered chains. test_mode stays
# free, since it only gates the SRAM enables, as in the RTL.
equiv-final: $(ROUTED_NETLIST) $(SYNTH_NETLIST)
	$(if $(ROUTED_NETLIST),,$(error ROUTED_NETLIST is not set))
	$(call eqcheck_job,final,$(ROUTED_NETLIST),$(SYNTH_DIR)/stages)

# A metal-only change's layout against its patched RTL, guided by the
# stages of the patched synthesis. A spare flop that now holds an RTL
# register never changes in the checker's random runs, so it cannot be
# paired by behaviour; in the checker's copy it carries that register's name
# from the patched synthesis, as the change's register map gives it.
# Registers stay free, so the name only guides the search.
ifneq ($(ECO_NAME),)
.PHONY: equiv-eco

equiv-eco: $(ECO_NETLIST) $(ECO_SYNTH_NETLIST) $(ECO_REGISTERS)
	$(call eqcheck_job,eco,$(ECO_NETLIST),$(ECO_SYNTH_DIR)/stages,$(ECO_RTL_FILES),$(ECO_REGISTERS),$(ECO_SYNTH_DIR)/registers.tsv)

# The same step with the change's crossed map must not pass: it pairs a
# spare flop with another register's name. It ends not equivalent (exit 1),
# or with no answer (exit 2) where the checker's runs saw the paired
# registers differ but no port showed it within its budget. A crash or a
# refused input counts as a failure of this test, not of the map.
EQ_CROSSED_MAP := eco/$(ECO_NAME)/crossed_register_map.txt

.PHONY: equiv-eco-crossed equiv-eco-crossed-run

equiv-eco-crossed-run: $(ECO_NETLIST) $(ECO_SYNTH_NETLIST)
	$(call eqcheck_job,eco_crossed,$(ECO_NETLIST),$(ECO_SYNTH_DIR)/stages,$(ECO_RTL_FILES),$(EQ_CROSSED_MAP),$(ECO_SYNTH_DIR)/registers.tsv)

equiv-eco-crossed:
	rm -f $(EQ_ROOT)/eco_crossed/exit_status
	-$(MAKE) --no-print-directory equiv-eco-crossed-run EQ_CROSSED_MAP=$(EQ_CROSSED_MAP)
	@log=$(EQ_ROOT)/eco_crossed/run.log; status=$$(cat $(EQ_ROOT)/eco_crossed/exit_status 2>/dev/null); \
	if [ "$$status" = 1 ] && grep -q "Verdict: NOT" $$log; then \
		echo "equiv-eco-crossed: the crossed map is found not equivalent"; \
	elif [ "$$status" = 2 ] && grep -q "Verdict: INCONCLUSIVE" $$log && grep -q "runs made paired registers differ" $$log; then \
		echo "equiv-eco-crossed: the crossed map is not proved, its paired registers differ"; \
	else \
		echo "equiv-eco-crossed: FAIL, the crossed map ended with exit '$$status'"; exit 1; \
	fi
endif
