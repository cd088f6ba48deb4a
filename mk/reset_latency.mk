# Reset latency bench
# The bench passes when it exits cleanly and its last line is PASS. The
# expected figures can be overridden for one run, for example
# make reset-latency RESET_LATENCY_ARGS=+core_tile=4

RESET_LATENCY_DIR := $(BUILD)/reset_latency
RESET_LATENCY_TOP := reset_latency_tb
RESET_LATENCY_SEED ?= 1
RESET_LATENCY_ARGS ?=
RESET_LATENCY_FILES = $(sort $(wildcard models/*.sv)) tb/unit/ICGx2_ASAP7_75t_R.sv $(BENCH_RTL) tb/reset_latency_tb.sv
RESET_LATENCY_LOG = $(RESET_LATENCY_DIR)/run.log

.PHONY: reset-latency

reset-latency:
	@mkdir -p $(RESET_LATENCY_DIR)
	@echo "reset latency: building $(RESET_LATENCY_TOP) with LANES=$(LANES)"
	@$(BENCH_VERILATOR) -GLANES=$(LANES) --top-module $(RESET_LATENCY_TOP) -Mdir $(RESET_LATENCY_DIR)/obj \
	  -o $(RESET_LATENCY_TOP) $(RESET_LATENCY_FILES) > $(RESET_LATENCY_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(RESET_LATENCY_DIR)/build.log; echo "reset latency: FAILED to build"; exit 1; }
	@echo "reset latency: running, log in $(RESET_LATENCY_LOG)"
	@set -o pipefail; $(RESET_LATENCY_DIR)/obj/$(RESET_LATENCY_TOP) $(RESET_LATENCY_ARGS) +verilator+rand+reset+2 \
	  +verilator+seed+$(RESET_LATENCY_SEED) < /dev/null 2>&1 | tee $(RESET_LATENCY_LOG) \
	  || { echo "reset latency: FAILED, the bench exited with an error"; exit 1; }
	@test "$$(grep -v -E '^- ' $(RESET_LATENCY_LOG) | tail -n 1)" = "PASS" \
	  && ! grep -q -E 'ERROR|%Error|%Fatal' $(RESET_LATENCY_LOG) \
	  || { echo "reset latency: FAILED, see $(RESET_LATENCY_LOG)"; exit 1; }
