# Protocol model checks

MODEL_DIR = $(BUILD)/model
MODEL_SOURCE = model/murphi
MODEL_TIMEOUT = 300

# Check one model configuration: $(call model_check,NAME,MODEL,DEADLOCK,OVERRIDES,EXPECTED)
# An empty EXPECTED means no error may be found, otherwise the run must stop
# on the assertion or invariant with that text.
define model_check
	@name=$(1); work=$(MODEL_DIR)/$$name; expected='$(5)'; \
	cp $(MODEL_SOURCE)/$(2).m $$work.m; \
	for setting in $(4); do \
	  key=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^  $$key : .*;/  $$key : $$value;/" $$work.m; \
	  grep -q "^  $$key : $$value;" $$work.m || { echo "model: $$name FAILED, no constant $$key"; exit 1; }; \
	done; \
	echo "model: $$name ($(2) $(4))"; \
	rumur --quiet --threads 2 --deadlock-detection $(3) --output $$work.c $$work.m || { echo "model: $$name FAILED, rumur error"; exit 1; }; \
	cc -O2 -mcx16 -o $$work $$work.c -lpthread || { echo "model: $$name FAILED, compile error"; exit 1; }; \
	start=$$(date +%s.%N); \
	timeout $(MODEL_TIMEOUT) $$work > $$work.log 2>&1; status=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $$work.log); \
	if [ $$status -eq 124 ]; then echo "model: $$name FAILED, time-out after $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ -z "$$states" ]; then echo "model: $$name FAILED, no state count in $$work.log"; exit 1; fi; \
	if [ -z "$$expected" ]; then \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $$work.log; then \
	    echo "model: $$name passed, $$states, $$seconds s"; \
	  else \
	    echo "model: $$name FAILED, $$(grep -m1 -E 'failed|deadlock|liveness' $$work.log), see $$work.log"; exit 1; \
	  fi; \
	else \
	  if [ $$status -ne 0 ] && grep -q -E "(: $$expected\$$|\"$$expected\" failed)" $$work.log; then \
	    echo "model: $$name counterexample as expected ($$expected), $$states, $$seconds s"; \
	  else \
	    echo "model: $$name FAILED, expected a counterexample ($$expected), see $$work.log"; exit 1; \
	  fi; \
	fi
endef

.PHONY: model
model:
	@mkdir -p $(MODEL_DIR)
	$(call model_check,slot_ring,slot_protocol,stuttering,,)
	$(call model_check,slot_ring_no_pointer_reset,slot_protocol,stuttering,RESET_POINTER=false,lane update to a slot not in refill or active)
	$(call model_check,bank_lanes8,bank_pipeline,off,,)
	$(call model_check,bank_lanes8_drain_wait3,bank_pipeline,off,DRAIN_WAIT_MAX=3,drain read waits too long)
	$(call model_check,bank_lanes8_no_forwarding,bank_pipeline,off,FORWARDING=false,drain read sees a stale refill)
	$(call model_check,bank_lanes4,bank_pipeline,off,LANES4=true QUAD_XBAR1=false LANE_SPACING=16,)
	$(call model_check,bank_lanes4_quad_check,bank_pipeline,off,LANES4=true LANE_SPACING=16,refill word waits too long)
	$(call model_check,bank_lanes4_quad_check_data,bank_pipeline,off,LANES4=true LANE_SPACING=16 REFILL_WAIT_MAX=7,drain read does not see exactly one update)
	@echo "model: all configurations gave their expected result"
	python3 model/tigress_model.py --selftest
	python3 model/gen_cases.py --out $(MODEL_DIR)/cases
	@for file in corner_blocks.hex overlap_block.hex solver_cases.hex; do \
	  cmp -s $(MODEL_DIR)/cases/$$file tests/cases/$$file || { echo "model: tests/cases/$$file is out of date, run python3 model/gen_cases.py"; exit 1; }; \
	done; echo "model: generated cases match tests/cases"
