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
