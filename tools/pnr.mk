# Floorplan, power grid and placement in the router (laypnr)

PNR := laypnr
PNR_CPUS ?= 0-$(shell expr $(THREADS) - 1)

# $(call pnr_run,STAGE): runs flow/STAGE.tcl with the flow's settings (PNR_ENV)
# on its own CPUs, log beside the results
define pnr_run
	$(PNR_ENV) taskset -c $(PNR_CPUS) $(PNR) -exit flow/$(1).tcl > $(PNR_DIR)/$(1).log 2>&1 \
		|| { tail -20 $(PNR_DIR)/$(1).log; exit 1; }
	@grep -h "^\[INFO LPN-0001\]" $(PNR_DIR)/$(1).log | sed 's/^\[INFO LPN-0001\] /$(1): /' || true
endef

# $(call pnr_report,MODE): placed timing of one mode
define pnr_report
	$(PNR_ENV) PNR_MODE=$(1) taskset -c $(PNR_CPUS) $(PNR) -exit flow/report_placed.tcl > $(PNR_DIR)/report_$(1).log 2>&1 \
		|| { tail -20 $(PNR_DIR)/report_$(1).log; exit 1; }
endef

# $(call pnr_clock_report,STAGE): the clock trees of one stage's database
define pnr_clock_report
	$(PNR_ENV) CLOCK_STAGE=$(1) taskset -c $(PNR_CPUS) $(PNR) -exit flow/clock_report.tcl > $(PNR_DIR)/clock_report_$(1).log 2>&1 \
		|| { tail -20 $(PNR_DIR)/clock_report_$(1).log; exit 1; }
	@cat $(PNR_DIR)/reports/clock_$(1).rpt
endef

# $(call pnr_view,CORNER): hand-off views of one corner, in a session of its own
define pnr_view
	@mkdir -p $(VIEWS_DIR)
	$(PNR_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$(1) taskset -c $(PNR_CPUS) $(PNR) -exit flow/views.tcl \
		> $(VIEWS_DIR)/views_$(1).log 2>&1 || { tail -20 $(VIEWS_DIR)/views_$(1).log; exit 1; }
endef

# $(call pnr_arrival,MODE,CORNER): mean clock arrivals of one mode and corner
define pnr_arrival
	@mkdir -p $(VIEWS_DIR)
	$(PNR_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEW_MODE=$(1) VIEW_CORNER=$(2) taskset -c $(PNR_CPUS) $(PNR) -exit flow/clock_arrival.tcl \
		> $(VIEWS_DIR)/arrival_$(1)_$(2).log 2>&1 || { tail -20 $(VIEWS_DIR)/arrival_$(1)_$(2).log; exit 1; }
endef

# $(call pnr_handoff_top): the package's abstract read back into a small top
define pnr_handoff_top
	@mkdir -p $(HANDOFF_CHECK_DIR)
	PLATFORM_DIR=$(KIT) TECH_LEF=$(TECH_LEF) SITE_LEF=$(HANDOFF_SITE_LEF) HANDOFF_DIR=$(HANDOFF_DIR) \
		HANDOFF_CHECK_DIR=$(HANDOFF_CHECK_DIR) taskset -c $(PNR_CPUS) $(PNR) -threads $(THREADS) -exit flow/handoff_top.tcl \
		> $(HANDOFF_CHECK_DIR)/top.log 2>&1 || { tail -20 $(HANDOFF_CHECK_DIR)/top.log; exit 1; }
	@cat $(HANDOFF_CHECK_DIR)/abstract_top.rpt
endef

# $(call pnr_port_slack,DESIGN,CORNER,CONSTRAINTS,LIBERTY,OUT): every port's
# worst slacks, in the routed block (flat) or its timing model (model)
define pnr_port_slack
	@mkdir -p $(HANDOFF_CHECK_DIR)
	PNR_RESULTS=$(PNR_DIR) HANDOFF_LAYOUT=$(HANDOFF_LAYOUT) SLACK_DESIGN=$(1) SLACK_CORNER=$(2) SLACK_SDC=$(3) SLACK_LIB_FILES="$(4)" SLACK_OUT=$(5) \
		SLACK_WRAPPER=$(HANDOFF_CHECK_DIR)/wrapper.v taskset -c $(PNR_CPUS) $(PNR) -exit flow/port_slack.tcl \
		> $(5).log 2>&1 || { tail -20 $(5).log; exit 1; }
endef

# $(call pnr_run_with,STAGE,SETTINGS[,LOG]): as pnr_run, with settings of its own
define pnr_run_with
	$(PNR_ENV) $(2) taskset -c $(PNR_CPUS) $(PNR) -exit flow/$(1).tcl > $(if $(3),$(3),$(PNR_DIR)/$(1).log) 2>&1 \
		|| { tail -20 $(if $(3),$(3),$(PNR_DIR)/$(1).log); exit 1; }
endef

# Hold repair that keeps nothing in hand at ends meeting its margin, for the
# hold trials of flow/area.mk and, from release 1.4, for the repair stage
PNR_HOLD_NO_RESERVE := -hold_missed_only
PNR_HOLD_REPAIR := $(PNR_HOLD_NO_RESERVE)
