# Floorplan, power grid and placement
#
# Each stage reads the database of the one before and writes its own, with a
# DEF beside it, to build/pnr/. A stage's stamp holds the hash of its script,
# its settings and the stamp of the stage before, so a stage is redone only
# when something upstream has changed.

PNR_DIR := $(BUILD)/pnr
PNR_NETLIST ?= $(SYNTH_NETLIST)
PNR_SDC := constraints/func.sdc
PNR_SHIFT_SDC := constraints/shift.sdc
PLACED_NETLIST := $(PNR_DIR)/6_detail_place.v
PLACED_DEF := $(PNR_DIR)/6_detail_place.def

PNR_MACROS := fakeram7_64x256 fakeram_256x128 fakeram7_256x256 fakeram_256x64 fakeregfile_64x64
PNR_LEF_FILES = $(foreach vt,RVT LVT SLVT,$(LIB_DIR)/asap7_restricted_$(vt).lef) \
	$(foreach macro,$(PNR_MACROS),$(KIT)/lef/$(macro).lef)
PNR_LIB_FILES = $(foreach vt,RVT LVT SLVT,$(LIB_DIR)/asap7_restricted_$(vt)_SS.lib) \
	$(foreach macro,$(PNR_MACROS),$(KIT)/lib/NLDM/$(macro).lib)
PNR_FAST_LIB_FILES = $(foreach vt,RVT LVT SLVT,$(LIB_DIR)/asap7_restricted_$(vt)_FF.lib) \
	$(foreach macro,$(PNR_MACROS),$(KIT)/lib/NLDM/$(macro).lib)
PNR_TYPICAL_LIB_FILES = $(foreach vt,RVT LVT SLVT,$(LIB_DIR)/asap7_restricted_$(vt)_TT.lib) \
	$(foreach macro,$(PNR_MACROS),$(KIT)/lib/NLDM/$(macro).lib)

TECH_LEF = $(KIT)/lef/asap7_tech_1x_201209.lef

# settings that the stage scripts read
PNR_ENV = PLATFORM_DIR=$(KIT) FLOW_DIR=flow TECH_LEF=$(TECH_LEF) LEF_FILES="$(PNR_LEF_FILES)" \
	LIB_FILES="$(PNR_LIB_FILES)" FAST_LIB_FILES="$(PNR_FAST_LIB_FILES)" \
	TYPICAL_LIB_FILES="$(PNR_TYPICAL_LIB_FILES)" NETLIST=$(PNR_NETLIST) \
	SDC_FILE=$(PNR_SDC) SHIFT_SDC_FILE=$(PNR_SHIFT_SDC) PNR_RESULTS=$(PNR_DIR) THREADS=$(THREADS) \
	HANDOFF_LAYOUT=$(HANDOFF_LAYOUT) HOLD_REPAIR_OPTIONS="$(PNR_HOLD_REPAIR)" PORT_LEAD_LIMIT_PS=$(PORT_LEAD_LIMIT_PS)

# The hand-off package is built from the routed layout. With a metal-only
# change named (ECO_NAME), it is built from the change's layout instead.
HANDOFF_LAYOUT ?= $(if $(ECO_NAME),$(ECO_LAYOUT),final)
HANDOFF_DEF = $(PNR_DIR)/$(HANDOFF_LAYOUT).def
HANDOFF_NETLIST = $(PNR_DIR)/$(HANDOFF_LAYOUT).v
HANDOFF_GDS = $(if $(filter final,$(HANDOFF_LAYOUT)),$(ROUTED_GDS),$(PNR_DIR)/$(HANDOFF_LAYOUT).gds)
HANDOFF_RTL = $(if $(filter final,$(HANDOFF_LAYOUT)),$(RTL_FILES),$(ECO_RTL_FILES))

.PHONY: place-report picture picture-routed check-floorplan

# stamps
$(PNR_DIR)/1_floorplan.sha: $(LIB_DIR)/removed.txt $(PNR_NETLIST) FORCE
	$(call content_stamp,flow/floorplan.tcl flow/floorplan.py $(PNR_NETLIST) $(PNR_SDC) $(PNR_SHIFT_SDC) $(TECH_LEF) \
		$(PNR_LEF_FILES) $(PNR_LIB_FILES),$(PNR) $(CORE_PERIOD_PS))

$(PNR_DIR)/2_power_grid.sha: $(PNR_DIR)/1_floorplan.sha FORCE
	$(call content_stamp,flow/power_grid.tcl $<)

$(PNR_DIR)/3_scan_swap.sha: $(PNR_DIR)/2_power_grid.sha FORCE
	$(call content_stamp,flow/scan_swap.tcl $<)

$(PNR_DIR)/4_global_place.sha: $(PNR_DIR)/3_scan_swap.sha FORCE
	$(call content_stamp,flow/global_place.tcl flow/spare_cells.tcl flow/spare_cells.py flow/scan_stitch.tcl $<,THREADS=$(THREADS))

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

# and of the routed layout
picture-routed: $(PNR_DIR)/layout_routed.png

$(PNR_DIR)/layout_routed.png: $(ROUTED_DEF) flow/picture.tcl
	$(PNR_ENV) QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ROUTED_DEF) PICTURE_FILE=$@ \
		openroad -no_init -exit flow/picture.tcl > $(PNR_DIR)/picture_routed.log 2>&1 || { tail $(PNR_DIR)/picture_routed.log; exit 1; }

# the routed layout, a small copy for the README, and the cells' density per
# bin; the 1 GHz grade's names end in _1ghz
IMAGE_SUFFIX := $(if $(GRADE),_$(GRADE))

doc/images/layout$(IMAGE_SUFFIX).png: $(PNR_DIR)/layout_routed.png
	convert $< -resize x1300 -colors 128 -strip $@

doc/images/layout_small$(IMAGE_SUFFIX).png: $(PNR_DIR)/layout_routed.png
	convert $< -resize 360x -colors 64 -strip $@

doc/images/density$(IMAGE_SUFFIX).png: $(ROUTED_DEF) flow/density_picture.py
	python3 flow/density_picture.py $(ROUTED_DEF) $@ --lef $(PNR_LEF_FILES)

# floorplan and scan targets held against the placed design, and the spare
# cells against their plan, which global placement writes
SPARE_PLAN := $(PNR_DIR)/spare_cells.txt

check-floorplan: place
	python3 checks/floorplan_check.py $(PLACED_DEF) --floorplan-def $(PNR_DIR)/1_floorplan.def \
		--lef $(PNR_LEF_FILES) --spares $(SPARE_PLAN)

# Clock tree, timing repair, routing, fill and the final database
#
# From the clock tree on, every stage times the slow and the fast corner,
# and writes its netlist for the banned-cell check.

ROUTED_DEF := $(PNR_DIR)/final.def
ROUTED_NETLIST := $(PNR_DIR)/final.v
ROUTED_GDS := $(PNR_DIR)/$(TOP).gds
ROUTE_STAGES := 7_cts 8_repair 9_global_route 10_detail_route 11_fill 12_eco

.PHONY: cts repair global-route detail-route fill route-eco route gds clock-report check-floorplan-routed check-floorplan-eco spare-reach spare-eco eco-slack

$(PNR_DIR)/7_cts.sha: $(PNR_DIR)/6_detail_place.sha FORCE
	$(call content_stamp,flow/clock_tree.tcl $< $(PNR_FAST_LIB_FILES),PORT_LEAD_LIMIT_PS=$(PORT_LEAD_LIMIT_PS))

$(PNR_DIR)/8_repair.sha: $(PNR_DIR)/7_cts.sha FORCE
	$(call content_stamp,flow/repair_timing.tcl flow/scenes.tcl $<,$(PNR_HOLD_REPAIR))

$(PNR_DIR)/9_global_route.sha: $(PNR_DIR)/8_repair.sha FORCE
	$(call content_stamp,flow/global_route.tcl flow/scenes.tcl $<)

$(PNR_DIR)/10_detail_route.sha: $(PNR_DIR)/9_global_route.sha FORCE
	$(call content_stamp,flow/detail_route.tcl $<)

$(PNR_DIR)/11_fill.sha: $(PNR_DIR)/10_detail_route.sha FORCE
	$(call content_stamp,flow/fill.tcl $<)

$(PNR_DIR)/12_eco.sha: $(PNR_DIR)/11_fill.sha FORCE
	$(call content_stamp,flow/eco.tcl flow/extract.tcl flow/scenes.tcl $<)

$(PNR_DIR)/final.sha: $(PNR_DIR)/12_eco.sha FORCE
	$(call content_stamp,flow/final.tcl flow/cell_counts.tcl flow/extract.tcl flow/scenes.tcl $<)

$(PNR_DIR)/7_cts.odb: $(PNR_DIR)/7_cts.sha | $(PNR_DIR)/6_detail_place.odb
	$(call pnr_run,clock_tree)

$(PNR_DIR)/8_repair.odb: $(PNR_DIR)/8_repair.sha | $(PNR_DIR)/7_cts.odb
	$(call pnr_run,repair_timing)

$(PNR_DIR)/9_global_route.odb: $(PNR_DIR)/9_global_route.sha | $(PNR_DIR)/8_repair.odb
	$(call pnr_run,global_route)

$(PNR_DIR)/10_detail_route.odb: $(PNR_DIR)/10_detail_route.sha | $(PNR_DIR)/9_global_route.odb
	$(call pnr_run,detail_route)

$(PNR_DIR)/11_fill.odb: $(PNR_DIR)/11_fill.sha | $(PNR_DIR)/10_detail_route.odb
	$(call pnr_run,fill)

$(PNR_DIR)/12_eco.odb: $(PNR_DIR)/12_eco.sha | $(PNR_DIR)/11_fill.odb
	$(call pnr_run,eco)

$(PNR_DIR)/final.odb $(ROUTED_DEF) $(ROUTED_NETLIST) &: $(PNR_DIR)/final.sha | $(PNR_DIR)/12_eco.odb
	$(call pnr_run,final)

$(foreach stage,$(ROUTE_STAGES),$(PNR_DIR)/$(stage).v): $(PNR_DIR)/%.v: $(PNR_DIR)/%.odb
	@test -f $@ || { echo "$@: the stage wrote no netlist"; exit 1; }

cts: $(PNR_DIR)/7_cts.odb
repair: $(PNR_DIR)/8_repair.odb
global-route: $(PNR_DIR)/9_global_route.odb
detail-route: $(PNR_DIR)/10_detail_route.odb
fill: $(PNR_DIR)/11_fill.odb
route-eco: $(PNR_DIR)/12_eco.odb
route: $(ROUTED_DEF)

BANNED_CHECKED += $(foreach stage,$(ROUTE_STAGES),$(PNR_DIR)/$(stage).v) $(ROUTED_NETLIST) $(ROUTED_GDS)

# the same against the routed layout, so that no later stage has moved,
# resized, removed or wired a spare
check-floorplan-routed: $(ROUTED_DEF)
	python3 checks/floorplan_check.py $(ROUTED_DEF) --floorplan-def $(PNR_DIR)/1_floorplan.def \
		--lef $(PNR_LEF_FILES) --spares $(SPARE_PLAN)

# the same against a metal-only change's layout, whose rewired spare pins
# must be on the nets of its edit list
ifneq ($(ECO_NAME),)
check-floorplan-eco: $(ECO_DEF)
	python3 checks/floorplan_check.py $(ECO_DEF) --floorplan-def $(PNR_DIR)/1_floorplan.def \
		--lef $(PNR_LEF_FILES) --spares $(SPARE_PLAN) --rewired $(ECO_EDITS)
endif

# Trial of a metal-only change, outside CI: every spare pin of the routed
# layout wired into a small circuit of its group and routed on the signal
# layers, in a database of its own, then held to the layout it started from
spare-reach: $(ROUTED_DEF)
	$(call pnr_run,spare_reach)
	python3 checks/spare_reach.py $(PNR_DIR)/spare_reach.def --before $(ROUTED_DEF) --plan $(SPARE_PLAN) \
		--drc $(PNR_DIR)/reports/route_drc_spare_reach.rpt $(PNR_DIR)/reports/spare_reach.drc.rpt \
		--lef $(TECH_LEF) $(PNR_LEF_FILES)

# Trial of a metal-only change, outside CI: one logic inverter handed over to
# a spare inverter of a control group in a copy of the routed database, its
# GDS, and sign-off of the result with the base layers of the routed layout
# held frozen (a configuration of its own in $(SPARE_ECO_DIR))
SPARE_ECO_DIR := $(BUILD)/spare_eco
SPARE_ECO_DEF := $(PNR_DIR)/spare_eco.def
SPARE_ECO_GDS := $(PNR_DIR)/spare_eco.gds

$(SPARE_ECO_DEF): $(ROUTED_DEF) flow/spare_eco.tcl flow/scenes.tcl
	$(call pnr_run,spare_eco)
	@grep -h "^spare eco:" $(PNR_DIR)/spare_eco.log

$(SPARE_ECO_GDS): $(SPARE_ECO_DEF) $(KLAYOUT_TECH)
	$(call gds_merge,$(SPARE_ECO_DEF),$@,$(PNR_DIR)/spare_eco_gds.log)

spare-eco: $(SPARE_ECO_GDS)
	mkdir -p $(SPARE_ECO_DIR)
	python3 flow/spare_eco_config.py signoff/$(TOP).toml --def $(SPARE_ECO_DEF) --gds $(SPARE_ECO_GDS) \
		--start $(ROUTED_DEF) --out $(SPARE_ECO_DIR)/$(TOP).toml
	signoff run $(SPARE_ECO_DIR)/$(TOP).toml --only frozen,equiv,routing,drc,lvs,parasitics,slack,clocks,electrical \
		--out $(SPARE_ECO_DIR)/signoff

# Setup of a routed layout as a sign-off run found it (SIGNOFF_RUN, the run's
# folder): every endpoint by class of path at SS, and the worst paths with
# their clock latencies and logic, timed again with that run's parasitics.
# PATHS_PERIOD_PS times the layout at another grade's core period, and
# PATHS_FROM and PATHS_TO keep the paths from the instances and to the pins
# that they name.
SIGNOFF_RUN ?= build/signoff/$(CONFIG)
PATHS_PERIOD_PS ?=
PATHS_FROM ?=
PATHS_TO ?=
PATHS_NAME := $(if $(PATHS_FROM)$(PATHS_TO),worst_paths_chosen_SS,worst_paths_SS)

.PHONY: slack-classes worst-paths placed-repair

slack-classes:
	python3 flow/slack_classes.py $(SIGNOFF_RUN)/timing

worst-paths: $(ROUTED_DEF)
	@mkdir -p $(PNR_DIR)/reports
	$(call pnr_run_with,worst_paths,$(if $(PATHS_PERIOD_PS),CORE_PERIOD_PS=$(PATHS_PERIOD_PS)) PATHS_CORNER=SS PATHS_COUNT=40 PATHS_SPEF=$(SIGNOFF_RUN)/parasitics/SS.spef \
		PATHS_FROM="$(PATHS_FROM)" PATHS_TO="$(PATHS_TO)" PATHS_OUT=$(PNR_DIR)/reports/$(PATHS_NAME).rpt,$(PNR_DIR)/worst_paths.log)
	python3 flow/path_stages.py $(PNR_DIR)/reports/$(PATHS_NAME).rpt --count 20

# Setup at the SRAMs' inputs in a sign-off run: the worst slack at each
# corner, and the worst path there timed again with the run's parasitics
MACRO_SETUP_CORNERS := SS TT FF
MACRO_SETUP_REPORTS := $(foreach corner,$(MACRO_SETUP_CORNERS),$(PNR_DIR)/reports/macro_setup_$(corner).rpt)

.PHONY: macro-setup

$(PNR_DIR)/reports/macro_setup_%.rpt: $(ROUTED_DEF) FORCE
	@mkdir -p $(@D)
	$(call pnr_run_with,worst_paths,PATHS_CORNER=$* PATHS_COUNT=1 PATHS_SPEF=$(SIGNOFF_RUN)/parasitics/$*.spef \
		PATHS_TO="*.u_macro/*" PATHS_OUT=$@,$(PNR_DIR)/macro_setup_$*.log)

macro-setup: $(MACRO_SETUP_REPORTS)
	python3 flow/macro_setup.py $(SIGNOFF_RUN)/timing
	@grep -H "library setup time" $(MACRO_SETUP_REPORTS)

# setup repair of the placed design with ideal clocks, as a measurement of
# what sizing and the Vt mix recover before the tree
placed-repair: place
	$(call pnr_run,placed_repair)

# insertion delay, skew and slew of the trees after repair and after routing
clock-report: $(PNR_DIR)/8_repair.odb $(ROUTED_DEF)
	$(call pnr_clock_report,8_repair)
	$(call pnr_clock_report,final)

# GDS
# The cells' layouts are merged into the routed DEF by KLayout with the
# platform's layer table. The SRAMs have no layout in the kit, so their
# cells stay empty. The table's LEF paths count from the DEF's folder.
KLAYOUT_TECH := $(PNR_DIR)/klayout.lyt
CELL_GDS_FILES := $(foreach vt,R L SL,$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(KLAYOUT_TECH): $(KIT)/KLayout/asap7.lyt $(TECH_LEF) $(PNR_LEF_FILES)
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt --output $@ \
		--lef-files $(TECH_LEF) $(PNR_LEF_FILES) --reference-dir $(PNR_DIR)

# $(call gds_merge,DEF,GDS,LOG)
define gds_merge
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(1) \
		-rd in_files="$(CELL_GDS_FILES)" -rd seal_file="" -rd out_file=$(2) -rd tech_file=$(KLAYOUT_TECH) \
		-rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(3) 2>&1 \
		|| { tail -20 $(3); rm -f $(2); exit 1; }
endef

$(ROUTED_GDS): $(ROUTED_DEF) $(KLAYOUT_TECH)
	$(call gds_merge,$(ROUTED_DEF),$@,$(PNR_DIR)/gds.log)
	python3 checks/banned_cells.py --lib-dir $(LIB_DIR) $(foreach stage,$(ROUTE_STAGES),$(PNR_DIR)/$(stage).v) $(ROUTED_NETLIST) $@

gds: $(ROUTED_GDS)

# Hand-off package
# The router writes the abstract, a timing model of each corner and the clock
# arrivals of each mode and corner to build/views/. make handoff gathers the
# package in build/handoff/ with a manifest of checksums, and make
# handoff-check reads it back as the top level will.
VIEWS_DIR := $(BUILD)/views
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CHECK_DIR := $(BUILD)/handoff_check
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEW_MODELS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
VIEW_ARRIVALS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/arrival_$(mode)_$(corner).txt))
HANDOFF_SITE_LEF := $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef
# The SRAM models count their accesses in the bench's package, which is
# compiled ahead of them.
HANDOFF_SIM_MODELS = $(wildcard tb/macros/macro_bench.sv) $(foreach macro,$(PNR_MACROS),tb/macros/$(macro).sv) \
	$(sort $(wildcard tb/cells/*.sv))

.PHONY: views handoff handoff-check handoff-abstract handoff-top handoff-read handoff-timing

$(VIEWS_DIR)/$(TOP)_%.lib: $(HANDOFF_DEF) flow/views.tcl constraints/func.sdc
	$(call pnr_view,$*)

$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/m9_supply.txt: $(VIEWS_DIR)/$(TOP)_slow.lib

$(VIEWS_DIR)/arrival_func_%.txt: $(HANDOFF_DEF) flow/clock_arrival.tcl constraints/func.sdc
	$(call pnr_arrival,func,$*)

$(VIEWS_DIR)/arrival_shift_%.txt: $(HANDOFF_DEF) flow/clock_arrival.tcl constraints/shift.sdc
	$(call pnr_arrival,shift,$*)

views: $(VIEW_MODELS) $(VIEWS_DIR)/$(TOP).lef $(VIEW_ARRIVALS)

# A metal-only change must leave the abstract as it was: the release's
# abstract is written from its own layout and compared with the package's.
RELEASE_VIEWS_DIR := $(BUILD)/views_release

$(RELEASE_VIEWS_DIR)/$(TOP).lef: $(ROUTED_DEF) flow/views.tcl constraints/func.sdc
	@mkdir -p $(@D)
	$(call pnr_run_with,views,VIEWS_DIR=$(RELEASE_VIEWS_DIR) VIEW_CORNER=slow HANDOFF_LAYOUT=final,$(RELEASE_VIEWS_DIR)/views_slow.log)

$(RELEASE_VIEWS_DIR)/package.lef: $(RELEASE_VIEWS_DIR)/$(TOP).lef flow/abstract_lef.py
	python3 flow/abstract_lef.py $< --supply-shapes $(RELEASE_VIEWS_DIR)/m9_supply.txt --out $@

# The package is gathered afresh each time, so nothing stale stays in it.
handoff: views $(HANDOFF_GDS) $(HANDOFF_NETLIST) $(LIB_DIR)/removed.txt $(if $(filter final,$(HANDOFF_LAYOUT)),,$(RELEASE_VIEWS_DIR)/package.lef)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(addprefix $(HANDOFF_DIR)/,rtl sim_models sdc library netlist lef gds liberty spef scan doc)
	cp $(HANDOFF_RTL) $(HANDOFF_DIR)/rtl/
	printf 'rtl/%s\n' $(notdir $(HANDOFF_RTL)) > $(HANDOFF_DIR)/rtl/files.f
	cp $(HANDOFF_SIM_MODELS) $(HANDOFF_DIR)/sim_models/
	printf 'sim_models/%s\n' $(notdir $(HANDOFF_SIM_MODELS)) > $(HANDOFF_DIR)/sim_models/files.f
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
		python3 flow/handoff_sdc.py constraints/$$mode.sdc --arrivals $(VIEWS_DIR)/arrival_$${mode}_$$corner.txt \
			--corner $$corner --out $(HANDOFF_DIR)/sdc/$${mode}_$$corner.sdc || exit 1; \
	done; done
	cp flow/restrict_lib.py $(LIB_DIR)/removed.txt $(HANDOFF_DIR)/library/
	cp $(HANDOFF_NETLIST) $(HANDOFF_DIR)/netlist/$(TOP).v
	python3 flow/abstract_lef.py $(VIEWS_DIR)/$(TOP).lef --supply-shapes $(VIEWS_DIR)/m9_supply.txt \
		--out $(HANDOFF_DIR)/lef/$(TOP).lef
	$(if $(filter final,$(HANDOFF_LAYOUT)),,cmp $(RELEASE_VIEWS_DIR)/package.lef $(HANDOFF_DIR)/lef/$(TOP).lef \
		&& echo "abstract: equal to the release's")
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/gds/$(TOP).gds
	cp $(VIEW_MODELS) $(HANDOFF_DIR)/liberty/
	cp $(PNR_DIR)/$(HANDOFF_LAYOUT).spef $(HANDOFF_DIR)/spef/$(TOP).spef
	python3 flow/scan_chains.py $(HANDOFF_DIR)/netlist/$(TOP).v --liberty $(PNR_LIB_FILES) --chains $(SCAN_CHAINS) \
		--out $(HANDOFF_DIR)/scan/scan_chains.txt
	cp doc/integration.rst doc/interface.rst doc/plan.rst $(HANDOFF_DIR)/doc/
	cd $(HANDOFF_DIR) && find . -type f ! -name MANIFEST.sha256 | sort | xargs sha256sum > MANIFEST.sha256
	@echo "hand-off package: $(HANDOFF_DIR), $$(wc -l < $(HANDOFF_DIR)/MANIFEST.sha256) files in MANIFEST.sha256"

# Read-back of the package as the top level will read it. The targets below
# handoff-check take the package as it stands, so a test can point them at
# a package of its own.
handoff-check: handoff
	$(MAKE) --no-print-directory handoff-abstract handoff-top handoff-read handoff-timing

# The package's abstract keeps the outline, pins and blocked layers of
# release 1.1, which the top level has placed.
HANDOFF_ABSTRACT_KEPT := checks/abstract_release_1_1.txt

handoff-abstract:
	python3 checks/abstract_summary.py $(HANDOFF_DIR)/lef/$(TOP).lef --against $(HANDOFF_ABSTRACT_KEPT)

# the abstract in a small top: two copies in each orientation in abutting
# pairs, with pin access, a few routes and the supply grid. HANDOFF_TOP_SHIFT
# (um) moves one copy off the placement grid.
handoff-top:
	$(call pnr_handoff_top)

# netlist, constraints and parasitics with only the package and the kit
handoff-read:
	python3 flow/handoff_read.py --package $(HANDOFF_DIR) --kit $(KIT) --macros $(PNR_MACROS) \
		--timer "taskset -c $(PNR_CPUS) sta -no_init -exit" --out $(HANDOFF_CHECK_DIR)/read

# each model against flat timing of the routed block at SS and FF, and the
# package's constraints against the committed ones
handoff_libs = $(if $(filter slow,$(1)),$(PNR_LIB_FILES),$(PNR_FAST_LIB_FILES))
HANDOFF_SLACKS := $(foreach kind,package committed model,$(foreach corner,slow fast,$(HANDOFF_CHECK_DIR)/slack_$(kind)_$(corner).txt))

$(HANDOFF_CHECK_DIR)/wrapper.v: FORCE
	@mkdir -p $(@D)
	python3 flow/model_wrapper.py $(HANDOFF_DIR)/netlist/$(TOP).v --out $@

$(HANDOFF_CHECK_DIR)/slack_package_%.txt: FORCE
	$(call pnr_port_slack,flat,$*,$(HANDOFF_DIR)/sdc/func_$*.sdc,$(call handoff_libs,$*),$@)

$(HANDOFF_CHECK_DIR)/slack_committed_%.txt: FORCE
	$(call pnr_port_slack,flat,$*,constraints/func.sdc,$(call handoff_libs,$*),$@)

$(HANDOFF_CHECK_DIR)/slack_model_%.txt: $(HANDOFF_CHECK_DIR)/wrapper.v FORCE
	$(call pnr_port_slack,model,$*,$(HANDOFF_DIR)/sdc/func_$*.sdc,$(HANDOFF_DIR)/liberty/$(TOP)_$*.lib $(call handoff_libs,$*),$@)

handoff-timing: $(HANDOFF_SLACKS)
	python3 flow/slack_compare.py --mode model --out $(HANDOFF_CHECK_DIR)/models.rpt \
		$(foreach corner,slow fast,--corner $(corner) $(HANDOFF_CHECK_DIR)/slack_package_$(corner).txt \
		$(HANDOFF_CHECK_DIR)/slack_model_$(corner).txt)
	python3 flow/slack_compare.py --mode constraints --out $(HANDOFF_CHECK_DIR)/constraints.rpt \
		$(foreach corner,slow fast,--corner $(corner) $(HANDOFF_CHECK_DIR)/slack_committed_$(corner).txt \
		$(HANDOFF_CHECK_DIR)/slack_package_$(corner).txt)

# The bench's runs from random values in every register and memory, on the
# binary of make bench. Their logs go to a folder of their own, and -o keeps
# the sub-make from building the binary again for that folder.
BENCH_RANDOM_DIR := $(BUILD)/bench_random

.PHONY: bench-random
bench-random:
	$(MAKE) --no-print-directory bench-build
	@mkdir -p $(BENCH_RANDOM_DIR)
	$(MAKE) -k --no-print-directory -o $(BENCH_BINARY) BENCH_BINARY=$(BENCH_BINARY) BENCH_DIR=$(BENCH_RANDOM_DIR) \
		BENCH_RUN_FLAGS=+verilator+rand+reset+2 $(addprefix bench-,$(BENCH_RUNS))

# Sign-off of both grades: their layouts are built side by side, each on
# its own CPUs, and then each grade is signed off in turn, since a sign-off
# run compiles benches of its own. SIGNOFF_FLAGS=--record renews
# runs/signoff.csv.
.PHONY: signoff signoff-grade layouts layout-800 layout-1ghz

signoff: layouts
	@status=0; $(MAKE) --no-print-directory GRADE= signoff-grade || status=1; \
	$(MAKE) --no-print-directory GRADE=1ghz signoff-grade || status=1; exit $$status

layouts:
	$(MAKE) -j 2 --no-print-directory layout-800 layout-1ghz

layout-800:
	$(MAKE) --no-print-directory GRADE= $(TOP_LAYOUT_FILES)

layout-1ghz:
	$(MAKE) --no-print-directory GRADE=1ghz $(TOP_LAYOUT_FILES)

TOP_LAYOUT_FILES = route gds synth handoff

# Sign-off of one grade's routed block, then the project's own checks and
# proofs. Each runs whatever the others report, and any failing fails the
# target. The RTL's proofs and the bench at 1.25 ns run with the 800 MHz part,
# and the grade runs the bench from random values at 1.0 ns. A metal-only
# change, when one is named, is signed off after the release with its own
# checks.
GRADE_RTL_CHECKS := $(if $(GRADE),,bench ack-order-proof mutant-proofs)

signoff-grade: $(ROUTED_GDS) $(ROUTED_DEF) $(ROUTED_NETLIST) $(SYNTH_NETLIST) handoff \
		$(if $(ECO_NAME),$(ECO_GDS) $(ECO_NETLIST) $(ECO_SYNTH_NETLIST))
	@status=0; signoff run signoff/$(CONFIG).toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k --no-print-directory checks check-banned check-floorplan check-floorplan-routed clock-report || status=1; \
	$(MAKE) --no-print-directory equiv-final || status=1; \
	$(if $(GRADE_RTL_CHECKS),$(MAKE) --no-print-directory $(GRADE_RTL_CHECKS) || status=1;) \
	$(MAKE) --no-print-directory bench-random || status=1; \
	$(if $(ECO_NAME),$(MAKE) --no-print-directory signoff-eco || status=1;) exit $$status

# Metal-only change on the routed layout (see eco/eco.mk)
ifneq ($(ECO_NAME),)

.PHONY: signoff-eco
signoff-eco: $(ECO_GDS) $(ECO_NETLIST) $(ECO_SYNTH_NETLIST)
	@status=0; signoff run signoff/$(TOP)_$(ECO_LAYOUT).toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k --no-print-directory checks-eco check-banned-eco check-floorplan-eco || status=1; \
	$(MAKE) --no-print-directory equiv-eco || status=1; \
	$(MAKE) --no-print-directory equiv-eco-crossed || status=1; exit $$status

$(PNR_DIR)/$(ECO_LAYOUT).sha: $(ECO_EDITS) $(PNR_DIR)/final.sha FORCE
	$(call content_stamp,$(ECO_EDITS) $(PNR_DIR)/final.sha flow/metal_eco.tcl flow/scenes.tcl flow/extract.tcl,THREADS=$(THREADS))

$(ECO_DEF) $(ECO_NETLIST) &: $(PNR_DIR)/$(ECO_LAYOUT).sha | $(PNR_DIR)/final.odb
	$(call pnr_run_with,metal_eco,ECO_NAME=$(ECO_LAYOUT) ECO_EDITS=$(ECO_EDITS))
	@grep -h "^metal eco:" $(PNR_DIR)/metal_eco.log

$(ECO_GDS): $(ECO_DEF) $(KLAYOUT_TECH)
	$(call gds_merge,$(ECO_DEF),$@,$(PNR_DIR)/$(ECO_LAYOUT)_gds.log)
	python3 checks/banned_cells.py --lib-dir $(LIB_DIR) $(ECO_NETLIST) $@

eco: $(ECO_GDS) $(ECO_SYNTH_NETLIST)

# Slack through every net that the change rerouted, before (release) and
# after, in both modes at the three corners
ECO_SLACK_DIR := $(PNR_DIR)/$(ECO_LAYOUT)_slack
ECO_SLACK_CORNERS := slow typical fast
ECO_SLACKS := $(foreach stage,before after,$(foreach mode,func shift,$(foreach corner,$(ECO_SLACK_CORNERS),$(ECO_SLACK_DIR)/$(stage)_$(mode)_$(corner).txt)))

$(ECO_SLACK_DIR)/nets.txt: $(ECO_DEF)
	@mkdir -p $(@D)
	sed -n 's/^metal eco: [0-9]* nets routed again: //p' $(PNR_DIR)/metal_eco.log | tr ' ' '\n' > $@
	@test -s $@ || { echo "$@: no rerouted nets in $(PNR_DIR)/metal_eco.log"; exit 1; }

eco_slack_db = $(if $(filter before,$(1)),$(PNR_DIR)/final,$(PNR_DIR)/$(ECO_LAYOUT))
$(ECO_SLACKS): $(ECO_SLACK_DIR)/%.txt: $(ECO_SLACK_DIR)/nets.txt flow/net_slack.tcl
	$(call pnr_run_with,net_slack,SLACK_DB=$(call eco_slack_db,$(word 1,$(subst _, ,$*))).odb \
		SLACK_SPEF=$(call eco_slack_db,$(word 1,$(subst _, ,$*))).spef SLACK_MODE=$(word 2,$(subst _, ,$*)) \
		SLACK_CORNER=$(word 3,$(subst _, ,$*)) SLACK_NETS=$< SLACK_OUT=$@,$(ECO_SLACK_DIR)/$*.log)

eco-slack: $(ECO_SLACKS)
	python3 flow/slack_table.py $(ECO_SLACK_DIR) > $(ECO_SLACK_DIR)/table.txt
	cat $(ECO_SLACK_DIR)/table.txt

endif
