# Synthesis step

SYNTH_THREADS ?= 4
SYNTH_VT ?= R L
SYNTH_EFFORT ?= high
SYNTH_SDC ?= constraints/func.sdc
SYNTH_LANES_DIR = $(BUILD)/synth/lanes$(LANES)

# Build the netlist for one LANES value from a copy of the RTL, which the equivalence check reads
# A constraint that fails is only a warning to the tool, so the run fails on any such warning.
$(SYNTH_LANES_DIR)/tigress_ste.v: $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl $(LONGLIFE_DIR)/longlife.tcl
	@mkdir -p $(SYNTH_LANES_DIR)
	rm -rf $(SYNTH_LANES_DIR)/src
	mkdir -p $(SYNTH_LANES_DIR)/src
	cp --parents $(RTL_FILES) $(SYNTH_LANES_DIR)/src/
	@echo "synthesis: LANES=$(LANES), log in $(SYNTH_LANES_DIR)/synth.log"
	LONGLIFE_DIR=$(abspath $(LONGLIFE_DIR)) $(SYNTH_CMD) --run-record $(SYNTH_LANES_DIR)/run.json \
	  tools/synth.tcl top=tigress_ste "files=$(addprefix $(SYNTH_LANES_DIR)/src/,$(RTL_FILES))" \
	  lanes=$(LANES) out=$(SYNTH_LANES_DIR) \
	  kit=$(LONGLIFE_DIR) sdc=$(SYNTH_SDC) threads=$(SYNTH_THREADS) "vt=$(SYNTH_VT)" \
	  effort=$(SYNTH_EFFORT) > $(SYNTH_LANES_DIR)/synth.log 2>&1 \
	  || { tail -20 $(SYNTH_LANES_DIR)/synth.log; exit 1; }
	@if grep -q "SDC-002" $(SYNTH_LANES_DIR)/synth.log; then \
	  grep "SDC-002" $(SYNTH_LANES_DIR)/synth.log; rm -f $@; \
	  echo "synthesis: FAIL, the constraints were not read whole"; exit 1; fi
	@grep -E "FLOW-04[0-2]|PROOF-001" $(SYNTH_LANES_DIR)/synth.log
