# Synthesis and its reports

LONGLIFE_DIR = $(BUILD)/longlife
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_NETLIST = $(BUILD)/synth/tigress_ste.v
SLVT_MAX_SHARE ?= 0.32
comma := ,

-include $(LONGLIFE_DIR)/kit.mk

include tools/synth.mk

.PHONY: synth synth-counts longlife

# Derive the long-life set-up and the kit lists
longlife: $(LONGLIFE_DIR)/longlife.tcl

$(LONGLIFE_DIR)/longlife.tcl $(LONGLIFE_DIR)/kit.mk &: scripts/derive_longlife.py design.json signoff/tigress_ste.limits.toml
	python3 scripts/derive_longlife.py --out $(LONGLIFE_DIR)

# Publish the netlist of the chosen LANES value where sign-off reads it
synth: $(SYNTH_LANES_DIR)/tigress_ste.v
	cp $< $(SYNTH_NETLIST)
	@echo "synthesis: $(SYNTH_NETLIST) holds LANES=$(LANES)"

# Count the cells of the netlist
synth-counts: $(SYNTH_LANES_DIR)/tigress_ste.v
	set -o pipefail; python3 scripts/cell_count.py --units --max-share SLVT=$(SLVT_MAX_SHARE) $< | tee $(SYNTH_LANES_DIR)/cell_counts.txt

include tools/equiv.mk
