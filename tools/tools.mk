# Tool commands of the flow

# Synthesis, place and route, simulation, equivalence
SYNTH_CMD ?= gatesyn
PNR_CMD ?= laypnr
SIM_CMD ?= poppy
EQUIV_CMD ?= eqcheck

# Run a place-and-route Tcl script: $(call pnr_run,SCRIPT,LOG)
pnr_run = $(PNR_CMD) -exit -no_init $(1) > $(2) 2>&1

# Stop at once when a tool of the flow is missing
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH_CMD) $(PNR_CMD) $(SIM_CMD) $(EQUIV_CMD); do \
	  command -v $$tool >/dev/null || { echo "tools: $$tool is not installed"; exit 1; }; done
