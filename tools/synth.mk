# Synthesis step

SYNTH_THREADS ?= 4
SYNTH_VT ?= R L
SYNTH_EFFORT ?= high
SYNTH_SDC ?= constraints/func.sdc
SYNTH_LANES_DIR = $(BUILD)/synth/lanes$(LANES)

# Synthesize a copy of the RTL into a folder
# A constraint that fails is only a warning to the tool, so the run fails on any such warning.
# $(call synth_recipe,DIR)
define synth_recipe
	@mkdir -p $(1)
	rm -rf $(1)/src
	mkdir -p $(1)/src
	cp --parents $(RTL_FILES) $(1)/src/
	@echo "synthesis: LANES=$(LANES), log in $(1)/synth.log"
	LONGLIFE_DIR=$(abspath $(LONGLIFE_DIR)) $(SYNTH_CMD) --run-record $(1)/run.json \
	  tools/synth.tcl top=tigress_ste "files=$(addprefix $(1)/src/,$(RTL_FILES))" \
	  lanes=$(LANES) out=$(1) \
	  kit=$(LONGLIFE_DIR) sdc=$(SYNTH_SDC) threads=$(SYNTH_THREADS) "vt=$(SYNTH_VT)" \
	  effort=$(SYNTH_EFFORT) > $(1)/synth.log 2>&1 \
	  || { tail -20 $(1)/synth.log; exit 1; }
	@if grep -q "SDC-002" $(1)/synth.log; then \
	  grep "SDC-002" $(1)/synth.log; rm -f $(1)/tigress_ste.v; \
	  echo "synthesis: FAIL, the constraints were not read whole"; exit 1; fi
	@grep -E "FLOW-04[0-2]|PROOF-001" $(1)/synth.log
endef

# The netlist of the RTL for one LANES value, which sign-off and the equivalence check read
$(SYNTH_LANES_DIR)/tigress_ste.v: $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl $(LONGLIFE_DIR)/longlife.tcl
	$(call synth_recipe,$(SYNTH_LANES_DIR))

