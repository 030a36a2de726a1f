# Floorplan, power grid and placement
#
# Each stage reads the database of the one before and writes its own, with a
# DEF beside it, to build/pnr/. A stage's stamp holds the hash of its script,
# its settings and the stamp of the stage before, so a stage is redone only
# when something upstream has changed.

PNR_DIR := $(BUILD)/pnr
PNR_NETLIST ?= $(SYNTH_NETLIST)
PNR_SDC := constraints/func.sdc
PLACED_NETLIST := $(PNR_DIR)/6_detail_place.v
PLACED_DEF := $(PNR_DIR)/6_detail_place.def

PNR_MACROS := fakeram7_64x256 fakeram_256x128 fakeram7_256x256 fakeram_256x64 fakeregfile_64x64
PNR_LEF_FILES = $(foreach vt,RVT LVT SLVT,$(LIB_DIR)/asap7_restricted_$(vt).lef) \
	$(foreach macro,$(PNR_MACROS),$(KIT)/lef/$(macro).lef)
PNR_LIB_FILES = $(foreach vt,RVT LVT SLVT,$(LIB_DIR)/asap7_restricted_$(vt)_SS.lib) \
	$(foreach macro,$(PNR_MACROS),$(KIT)/lib/NLDM/$(macro).lib)

TECH_LEF = $(KIT)/lef/asap7_tech_1x_201209.lef

# settings that the stage scripts read
PNR_ENV = PLATFORM_DIR=$(KIT) FLOW_DIR=flow TECH_LEF=$(TECH_LEF) LEF_FILES="$(PNR_LEF_FILES)" \
	LIB_FILES="$(PNR_LIB_FILES)" NETLIST=$(PNR_NETLIST) SDC_FILE=$(PNR_SDC) PNR_RESULTS=$(PNR_DIR) \
	THREADS=$(THREADS)

.PHONY: place-report picture check-floorplan

# stamps
$(PNR_DIR)/1_floorplan.sha: $(LIB_DIR)/removed.txt FORCE
	$(call content_stamp,flow/floorplan.tcl flow/floorplan.py $(PNR_NETLIST) $(PNR_SDC) $(TECH_LEF) \
		$(PNR_LEF_FILES) $(PNR_LIB_FILES),$(PNR))

$(PNR_DIR)/2_power_grid.sha: $(PNR_DIR)/1_floorplan.sha FORCE
	$(call content_stamp,flow/power_grid.tcl $<)

$(PNR_DIR)/3_scan_swap.sha: $(PNR_DIR)/2_power_grid.sha FORCE
	$(call content_stamp,flow/scan_swap.tcl $<)

$(PNR_DIR)/4_global_place.sha: $(PNR_DIR)/3_scan_swap.sha FORCE
	$(call content_stamp,flow/global_place.tcl flow/scan_stitch.tcl $<,THREADS=$(THREADS))

$(PNR_DIR)/5_repair_design.sha: $(PNR_DIR)/4_global_place.sha FORCE
	$(call content_stamp,flow/repair_design.tcl $<)

$(PNR_DIR)/6_detail_place.sha: $(PNR_DIR)/5_repair_design.sha FORCE
	$(call content_stamp,flow/detail_place.tcl $<)

# stages
$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/1_floorplan.sha | $(PNR_NETLIST)
	$(call pnr_run,floorplan)

$(PNR_DIR)/2_power_grid.odb: $(PNR_DIR)/2_power_grid.sha | $(PNR_DIR)/1_floorplan.odb
	$(call pnr_run,power_grid)

$(PNR_DIR)/3_scan_swap.odb: $(PNR_DIR)/3_scan_swap.sha | $(PNR_DIR)/2_power_grid.odb
	$(call pnr_run,scan_swap)

$(PNR_DIR)/4_global_place.odb: $(PNR_DIR)/4_global_place.sha | $(PNR_DIR)/3_scan_swap.odb
	$(call pnr_run,global_place)

$(PNR_DIR)/5_repair_design.odb: $(PNR_DIR)/5_repair_design.sha | $(PNR_DIR)/4_global_place.odb
	$(call pnr_run,repair_design)

$(PNR_DIR)/6_detail_place.odb $(PLACED_NETLIST) $(PLACED_DEF) &: $(PNR_DIR)/6_detail_place.sha | $(PNR_DIR)/5_repair_design.odb
	$(call pnr_run,detail_place)

floorplan: $(PNR_DIR)/2_power_grid.odb

place: $(PNR_DIR)/6_detail_place.odb

BANNED_CHECKED += $(PLACED_NETLIST)

# placed timing in both modes, with a trial global route for congestion
place-report: place
	$(call pnr_report,func)
	$(call pnr_report,shift)

# picture of the placed layout, drawn from the DEF
picture: $(PNR_DIR)/layout.png

$(PNR_DIR)/layout.png: $(PLACED_DEF) flow/picture.tcl
	$(PNR_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PLACED_DEF) PICTURE_FILE=$@ \
		openroad -no_init -exit flow/picture.tcl > $(PNR_DIR)/picture.log 2>&1 || { tail $(PNR_DIR)/picture.log; exit 1; }

# floorplan and scan targets held against the placed design
check-floorplan: place
	python3 checks/floorplan_check.py $(PLACED_DEF) --floorplan-def $(PNR_DIR)/1_floorplan.def \
		--lef $(PNR_LEF_FILES)
