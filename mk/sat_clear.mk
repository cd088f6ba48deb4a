# Saturation flags against the W1C of their IRQ_STATUS bits, on the whole block
# The bench forces the block sequencer's saturation inputs by hierarchical
# name, so it needs the RTL hierarchy and runs on no netlist.

SAT_CLEAR_DIR := $(BUILD)/sat_clear
SAT_CLEAR_TOP := sat_clear_tb
SAT_CLEAR_ARGS ?=

.PHONY: sat-clear sat-clear-sim

sat-clear:
	@mkdir -p $(SAT_CLEAR_DIR)
	@echo "sat-clear: building $(SAT_CLEAR_TOP)"
	@$(BENCH_VERILATOR) --top-module $(SAT_CLEAR_TOP) -Mdir $(SAT_CLEAR_DIR)/obj -o $(SAT_CLEAR_TOP) \
	  $(BENCH_MODELS) $(BENCH_RTL) tb/sat_clear_tb.sv > $(SAT_CLEAR_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(SAT_CLEAR_DIR)/build.log; echo "sat-clear: FAILED to build"; exit 1; }
	@echo "sat-clear: running, log in $(SAT_CLEAR_DIR)/run.log"
	@set -o pipefail; $(SAT_CLEAR_DIR)/obj/$(SAT_CLEAR_TOP) +verilator+rand+reset+2 +verilator+seed+1 $(SAT_CLEAR_ARGS) \
	  < /dev/null 2>&1 | tee $(SAT_CLEAR_DIR)/run.log
	@test "$$(grep -E '^(PASS|FAIL)' $(SAT_CLEAR_DIR)/run.log | tail -n 1 | cut -c1-4)" = "PASS"

# Run the same bench in the simulator
sat-clear-sim:
	@mkdir -p $(SAT_CLEAR_DIR)
	@printf '%s\n' $(BENCH_MODELS) $(BENCH_RTL) tb/sat_clear_tb.sv > $(SAT_CLEAR_DIR)/files.f
	@echo "sat-clear-sim: running, log in $(SAT_CLEAR_DIR)/sim.log"
	@$(call sim_bench,$(SAT_CLEAR_DIR)/files.f,$(SAT_CLEAR_TOP),1,$(SAT_CLEAR_ARGS),$(SAT_CLEAR_DIR)/sim.log) < /dev/null; \
	  status=$$?; grep '^sat_clear\|^PASS\|^FAIL' $(SAT_CLEAR_DIR)/sim.log; \
	  test $$status -eq 0 && test "$$(grep -E '^(PASS|FAIL)' $(SAT_CLEAR_DIR)/sim.log | tail -n 1 | cut -c1-4)" = "PASS"
