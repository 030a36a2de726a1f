# Area by class and density of the routed layout, and the origin of its hold buffers

# Each hold case redoes stage 8 on the tree's database with one setting
# changed and writes its database to build/hold/, never over a stage.

AREA_DIR := $(BUILD)/area
HOLD_DIR := $(BUILD)/hold
AREA_THREADS := 4
AREA_LAYOUT := final
AREA_STAGES := 3_scan_swap 4_global_place 5_repair_design 7_cts 8_repair 9_global_route 12_eco
HOLD_STAGES := 8_repair 9_global_route 12_eco
HOLD_CASES := flow margin_0 margin_in_uncertainty no_reserve no_uncertainty sram_derate_off shift_out scan_inputs_out spares_kept \
	buffer_x2_only
HOLD_CASE_FILES := $(foreach case,$(HOLD_CASES),$(HOLD_DIR)/whatif_$(case).txt)

.PHONY: area-report hold-origin

# area
$(AREA_DIR)/cells.txt: $(ROUTED_DEF) flow/area_classes.tcl constraints/func.sdc
	@mkdir -p $(@D)
	$(call pnr_run_with,area_classes,AREA_LAYOUT=$(AREA_LAYOUT) AREA_CELLS=$@ AREA_THREADS=$(AREA_THREADS),$(AREA_DIR)/area_classes.log)

$(AREA_DIR)/area.rpt $(AREA_DIR)/density.rpt $(AREA_DIR)/classes.txt &: $(AREA_DIR)/cells.txt flow/area_tables.py \
		$(foreach stage,$(AREA_STAGES),$(PNR_DIR)/$(stage).odb) $(ROUTED_DEF)
	python3 flow/area_tables.py $< --stages $(foreach stage,$(AREA_STAGES),$(PNR_DIR)/$(stage).def) $(ROUTED_DEF) \
		--out $(AREA_DIR)/area.rpt --density $(AREA_DIR)/density.rpt --classes $(AREA_DIR)/classes.txt

area-report: $(AREA_DIR)/area.rpt

# hold buffers
$(HOLD_DIR)/whatif_%.txt: $(PNR_DIR)/7_cts.odb flow/hold_origin.tcl flow/scenes.tcl constraints/func.sdc \
		constraints/shift.sdc
	@mkdir -p $(@D)
	$(call pnr_run_with,hold_origin,HOLD_CASE=$* HOLD_DIR=$(HOLD_DIR) HOLD_THREADS=$(AREA_THREADS) \
		HOLD_OPTIONS="$(if $(filter no_reserve,$*),$(PNR_HOLD_NO_RESERVE))",$(HOLD_DIR)/whatif_$*.log)

$(HOLD_DIR)/tree_flow.txt $(HOLD_DIR)/before_hold_flow.txt $(HOLD_DIR)/tree_worst_fast.rpt: $(HOLD_DIR)/whatif_flow.txt

$(HOLD_DIR)/tree_typical.txt: $(PNR_DIR)/7_cts.odb flow/hold_origin.tcl constraints/func.sdc constraints/shift.sdc
	@mkdir -p $(@D)
	$(call pnr_run_with,hold_origin,HOLD_CASE=typical HOLD_DIR=$(HOLD_DIR) HOLD_THREADS=$(AREA_THREADS) HOLD_OPTIONS=,$(HOLD_DIR)/typical.log)

$(HOLD_DIR)/trace_$(AREA_LAYOUT).txt: $(ROUTED_DEF) flow/hold_trace.tcl
	@mkdir -p $(@D)
	$(call pnr_run_with,hold_trace,HOLD_LAYOUT=$(AREA_LAYOUT) HOLD_TRACE=$@,$(HOLD_DIR)/trace.log)

$(HOLD_DIR)/hold_origin.rpt: $(HOLD_DIR)/trace_$(AREA_LAYOUT).txt $(HOLD_DIR)/tree_flow.txt $(HOLD_DIR)/tree_typical.txt \
		$(HOLD_CASE_FILES) flow/hold_tables.py flow/area_tables.py $(foreach stage,$(HOLD_STAGES),$(PNR_DIR)/$(stage).odb)
	python3 flow/hold_tables.py --tree $(HOLD_DIR)/tree_flow.txt $(HOLD_DIR)/tree_typical.txt \
		--before-hold $(HOLD_DIR)/before_hold_flow.txt --trace $< \
		--stages $(foreach stage,$(HOLD_STAGES),$(PNR_DIR)/$(stage).def) --cases $(HOLD_CASE_FILES) --out $@

hold-origin: $(HOLD_DIR)/hold_origin.rpt
