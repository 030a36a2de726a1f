# Testbench runs in the four-state simulator (Poppy)
#
# Same runs and sources as the Verilator bench (tb/bench.mk). Poppy compiles
# and runs in one call and exits 1 on an error or a failed assertion.

POPPY_DIR := $(BUILD)/bench_four_state

.PHONY: bench-four-state

bench-four-state-%:
	@mkdir -p $(POPPY_DIR)
	poppy sim --timescale 1ns/1ps --top $(BENCH_TOP) --seed 1 $(BENCH_SOURCES) $(call bench_plusargs,$*) \
		> $(POPPY_DIR)/$*.log 2>&1; \
		grep -h "^FIGURE\|^ERROR" $(POPPY_DIR)/$*.log | head -20; \
		tail -5 $(POPPY_DIR)/$*.log | grep -q "^BENCH PASS" && echo "$*: pass" || { echo "$*: FAIL"; exit 1; }

bench-four-state:
	@status=0; for run in $(BENCH_RUNS); do \
		$(MAKE) --no-print-directory bench-four-state-$$run || status=1; \
	done; exit $$status
