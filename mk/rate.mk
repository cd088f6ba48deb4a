# Tile rate at full port rate, eight and four lanes

RATE_DIR ?= $(BUILD)/rate
RATE_TOP := tile_rate_tb
RATE_RTL ?= $(BENCH_RTL)
RATE_TILES ?= 3
# Plusargs of both runs, for example +left_at=100 +top_at=300 for the workload's pair positions
RATE_ARGS ?=
RATE_VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique

.PHONY: rate

# Build both lane counts side by side, then run eight lanes and four lanes
rate:
	@mkdir -p $(RATE_DIR)
	@echo "rate: building $(RATE_TOP) at LANES = 8 and 4"
	@pids=""; \
	for lanes in 8 4; do \
	  $(RATE_VERILATOR) -GLANES=$$lanes --top-module $(RATE_TOP) -Mdir $(RATE_DIR)/obj$$lanes -o $(RATE_TOP) \
	    $(BENCH_MODELS) $(RATE_RTL) tb/tile_rate_tb.sv > $(RATE_DIR)/build$$lanes.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	if [ $$failed -ne 0 ]; then tail -n 20 $(RATE_DIR)/build*.log; echo "rate: FAIL, build failed"; exit 1; fi
	@failed=0; \
	for lanes in 8 4; do \
	  log=$(RATE_DIR)/lanes$$lanes.log; \
	  start=$$(date +%s); \
	  $(RATE_DIR)/obj$$lanes/$(RATE_TOP) +tiles=$(RATE_TILES) $(RATE_ARGS) < /dev/null 2>&1 | tee $$log; \
	  echo "rate: LANES=$$lanes run took $$(( $$(date +%s) - start )) s"; \
	  if [ "$$(grep '^rate: ' $$log | tail -n 1)" != "rate: LANES=$$lanes PASS" ] \
	    || grep -q -E '%Error|Assertion failed' $$log; then failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "rate: FAIL"; exit 1; fi; \
	echo "rate: PASS"
