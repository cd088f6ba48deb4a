# Testbench of the whole block
# Every run starts from the project root, so the bench finds tests/cases. A run
# passes when its last line is BENCH PASS and no failure was printed.

include tools/sim.mk

BENCH_DIR := $(BUILD)/tb
BENCH_TOP := tigress_ste_tb
BENCH_PERIOD := +period_ns=0.6896
BENCH_SEED ?= 1
# Start state of the registers: 2 draws them at random, 0 clears them
BENCH_START ?= +verilator+rand+reset+2
# Runs separated by semicolons, in place of the plusargs of design.json
BENCH_RUNS ?=
BENCH_JSON = python3 -c 'import json, sys; print(sys.argv[2].encode().decode("unicode_escape").join(eval("json.load(open(\"design.json\"))" + sys.argv[1])))'
BENCH_RTL = $(shell $(BENCH_JSON) '["files"]' ' ')
BENCH_TB = $(shell $(BENCH_JSON) '["bench"]["files"]' ' ')
BENCH_MODELS := models/fakeram_256x64.sv models/fakeram_256x128.sv models/fakeram7_128x64.sv tb/unit/ICGx2_ASAP7_75t_R.sv
BENCH_VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique

# Judge one log: $(call bench_judge,LOG), past the simulator's closing report
bench_judge = test "$$(grep -v -E '$(SIM_TRAILER)' $(1) | tail -n 1)" = "BENCH PASS" && \
  ! grep -q -E 'BENCH FAIL|%Error|Assertion failed|$(SIM_FAILURE)' $(1)

# Write the list of runs
bench_list = if [ -n "$(BENCH_RUNS)" ]; then echo "$(BENCH_RUNS)" | tr ';' '\n'; \
  else $(BENCH_JSON) '["bench"]["plusargs"]' '\n'; fi > $(BENCH_DIR)/runs.txt

.PHONY: bench-verilator bench-sim bench-own

# Runs kept out of the sign-off's list, which holds at most 12 runs of 40 s in
# all because gate-level simulation and the mutants repeat each many times; the
# tile crossing takes a whole tile at each of its five offsets (about 60 s)
BENCH_OWN_RUNS = +test=reset_sweep +crossing=tile

bench-own:
	$(MAKE) bench-verilator BENCH_RUNS='$(BENCH_OWN_RUNS)'

# Build once, then run every plusargs entry of design.json from a random start state
bench-verilator:
	@mkdir -p $(BENCH_DIR)
	@echo "bench: building $(BENCH_TOP)"
	@$(BENCH_VERILATOR) --top-module $(BENCH_TOP) -Mdir $(BENCH_DIR)/obj -o $(BENCH_TOP) \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) > $(BENCH_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(BENCH_DIR)/build.log; echo "bench: FAILED to build"; exit 1; }
	@$(bench_list)
	@failed=0; total=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  log=$(BENCH_DIR)/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/$(BENCH_TOP) $$args $(BENCH_START) +verilator+seed+$(BENCH_SEED) $(BENCH_PERIOD) \
	    > $$log 2>&1 < /dev/null; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  total=$$(echo "$$total + $$seconds" | bc); \
	  if $(call bench_judge,$$log); then \
	    echo "bench: $$name passed in $$seconds s"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "bench: $$name FAILED in $$seconds s, see $$log"; grep -m 5 -E 'ERROR|FAIL|%Error' $$log; \
	  fi; \
	done < $(BENCH_DIR)/runs.txt; \
	echo "bench: all runs took $$total s"; \
	test $$failed -eq 0

# Run every plusargs entry in the simulator
bench-sim:
	@mkdir -p $(BENCH_DIR)
	@printf '%s\n' $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_TB) > $(BENCH_DIR)/files.f
	@$(bench_list)
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  log=$(BENCH_DIR)/sim_$$name.log; \
	  $(call sim_bench,$(BENCH_DIR)/files.f,$(BENCH_TOP),$(BENCH_SEED),$$args $(BENCH_PERIOD),$$log) < /dev/null; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && $(call bench_judge,$$log); then \
	    echo "bench-sim: $$name passed"; \
	  else \
	    failed=$$((failed + 1)); \
	    echo "bench-sim: $$name FAILED, see $$log"; grep -m 5 -E 'ERROR|FAIL|rror' $$log; \
	  fi; \
	done < $(BENCH_DIR)/runs.txt; \
	test $$failed -eq 0
