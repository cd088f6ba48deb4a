# Layout flow: floorplan, place, cts, route, gds
include flow/config.mk
export LAYOUT_DIR NETLIST LONGLIFE_DIR FLOW_SDC

LAYOUT_LEFS = $(LONGLIFE_DIR)/lefs
LAYOUT_COMMON = flow/config.mk flow/settings.tcl tools/pnr_hooks.tcl mk/flow.mk tools/tools.mk $(LONGLIFE_DIR)/kit.tcl \
  $(LONGLIFE_DIR)/longlife.tcl $(LAYOUT_LEFS) $(FLOW_SDC)

# Inputs of each stage; a stage restarts from the previous stage's database
inputs_floorplan = $(NETLIST) scripts/floorplan.py flow/floorplan.tcl flow/pdn.tcl scripts/scan_swap.tcl $(LAYOUT_COMMON)
inputs_place = $(LAYOUT_DIR)/floorplan.odb flow/place.tcl scripts/scan_stitch.tcl $(LAYOUT_COMMON)
inputs_cts = $(LAYOUT_DIR)/place.odb flow/cts.tcl scripts/clock_trunk.tcl scripts/scan_stitch.tcl $(LAYOUT_COMMON)
inputs_route = $(LAYOUT_DIR)/cts.odb flow/route.tcl scripts/clock_trunk.tcl $(LAYOUT_COMMON)
inputs_eco = $(LAYOUT_DIR)/route.odb flow/eco.tcl $(LAYOUT_COMMON)
inputs_final = $(LAYOUT_DIR)/eco.odb flow/finish.tcl scripts/extract_spef.tcl scripts/cut_resistance.tcl scripts/lumped_slew.tcl scripts/hold_trade.tcl scripts/register_ends.tcl scripts/lump_spef.py $(LAYOUT_COMMON)
inputs_gds = $(LAYOUT_DIR)/final.def scripts/merge_gds.py $(CELL_GDS) $(KLAYOUT_TECH) $(LAYOUT_COMMON)

.PHONY: floorplan place cts route eco gds layout check-floorplan check-floorplan-bad check-layout check-layout-bad \
  layout-picture FORCE
floorplan: $(LAYOUT_DIR)/floorplan.odb
place: $(LAYOUT_DIR)/place.odb
cts: $(LAYOUT_DIR)/cts.odb
route: $(LAYOUT_DIR)/route.odb
eco: $(LAYOUT_DIR)/eco.odb
gds: $(LAYOUT_DIR)/final.gds
layout: gds check-floorplan layout-picture

# Hash the content of a stage's inputs. The file is rewritten only when a hash
# changes, so a stage reruns on new content and never on a newer date alone.
$(LAYOUT_DIR)/%.inputs: FORCE
	@mkdir -p $(@D)
	@{ echo "netlist $(NETLIST) sdc $(FLOW_SDC)"; sha256sum $(inputs_$*); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "layout: inputs of $* changed"; fi

# The netlist is synthesized when missing; the floorplan reruns only if its content changed
$(LAYOUT_DIR)/floorplan.inputs: $(NETLIST)
$(LAYOUT_DIR)/place.inputs: $(LAYOUT_DIR)/floorplan.odb
$(LAYOUT_DIR)/cts.inputs: $(LAYOUT_DIR)/place.odb
$(LAYOUT_DIR)/route.inputs: $(LAYOUT_DIR)/cts.odb
$(LAYOUT_DIR)/eco.inputs: $(LAYOUT_DIR)/route.odb
$(LAYOUT_DIR)/final.inputs: $(LAYOUT_DIR)/eco.odb
$(LAYOUT_DIR)/gds.inputs: $(LAYOUT_DIR)/final.def

# The DEF comes with each stage's database
$(LAYOUT_DIR)/floorplan.def: $(LAYOUT_DIR)/floorplan.odb ;
$(LAYOUT_DIR)/place.def: $(LAYOUT_DIR)/place.odb ;
$(LAYOUT_DIR)/cts.def: $(LAYOUT_DIR)/cts.odb ;
$(LAYOUT_DIR)/route.def: $(LAYOUT_DIR)/route.odb ;
$(LAYOUT_DIR)/eco.def: $(LAYOUT_DIR)/eco.odb ;

# Run one stage script; on failure show the end of its log
layout_stage = $(call pnr_run,flow/$(1).tcl,$(LAYOUT_DIR)/$(1).log) || { tail -25 $(LAYOUT_DIR)/$(1).log; exit 1; }

$(LAYOUT_DIR)/floorplan.odb: $(LAYOUT_DIR)/floorplan.inputs
	$(LAYOUT_PYTHON) scripts/floorplan.py --netlist $(NETLIST) $(addprefix --lef ,$(shell cat $(LAYOUT_LEFS))) \
	  --out $(LAYOUT_DIR)/floorplan.tcl
	$(call layout_stage,floorplan)

$(LAYOUT_DIR)/place.odb: $(LAYOUT_DIR)/place.inputs
	$(call layout_stage,place)

$(LAYOUT_DIR)/cts.odb: $(LAYOUT_DIR)/cts.inputs
	$(call layout_stage,cts)

$(LAYOUT_DIR)/route.odb: $(LAYOUT_DIR)/route.inputs
	$(call layout_stage,route)

$(LAYOUT_DIR)/eco.odb: $(LAYOUT_DIR)/eco.inputs
	$(call layout_stage,eco)

$(LAYOUT_DIR)/final.def: $(LAYOUT_DIR)/final.inputs
	$(call layout_stage,finish)

$(LAYOUT_DIR)/final.gds: $(LAYOUT_DIR)/gds.inputs
	$(LAYOUT_PYTHON) scripts/merge_gds.py --def $(LAYOUT_DIR)/final.def --lefs $(LAYOUT_LEFS) \
	  --tech $(KLAYOUT_TECH) $(addprefix --gds ,$(CELL_GDS)) --out $@

# Floorplan rules on the placed and the final layout
check-floorplan: $(LAYOUT_DIR)/place.def
	$(LAYOUT_PYTHON) scripts/check_floorplan.py --def $(LAYOUT_DIR)/place.def --lefs $(LAYOUT_LEFS) --netlist $(NETLIST)
	@if [ -f $(LAYOUT_DIR)/final.def ]; then \
	  $(LAYOUT_PYTHON) scripts/check_floorplan.py --def $(LAYOUT_DIR)/final.def --lefs $(LAYOUT_LEFS); fi

# The check must fail on a placed layout with one memory turned by 90 degrees
check-floorplan-bad: $(LAYOUT_DIR)/place.def
	$(LAYOUT_PYTHON) tests/cases/rotated_macro.py --def $(LAYOUT_DIR)/place.def --out $(LAYOUT_DIR)/bad_rotated.def
	@if $(LAYOUT_PYTHON) scripts/check_floorplan.py --def $(LAYOUT_DIR)/bad_rotated.def --lefs $(LAYOUT_LEFS); then \
	  echo "check_floorplan passed a rotated memory"; exit 1; else echo "check_floorplan failed the rotated memory, as it must"; fi

# Gate of the routed layout on the final stage's report; the layout itself is not a prerequisite
check-layout:
	$(LAYOUT_PYTHON) scripts/check_layout.py --report $(LAYOUT_DIR)/final_checks.rpt --pending signoff/pending

# The gate must pass a clean report, fail a faulty one, and take a miss only where the pending list names it
LAYOUT_CASES = tests/cases/check_layout
check-layout-bad:
	$(LAYOUT_PYTHON) scripts/check_layout.py --report $(LAYOUT_CASES)/clean.rpt --pending $(LAYOUT_CASES)/pending
	$(LAYOUT_PYTHON) scripts/check_layout.py --report $(LAYOUT_CASES)/setup_miss.rpt --pending $(LAYOUT_CASES)/pending
	@if $(LAYOUT_PYTHON) scripts/check_layout.py --report $(LAYOUT_CASES)/bad.rpt --pending $(LAYOUT_CASES)/pending; then \
	  echo "check_layout passed a faulty report"; exit 1; else echo "check_layout failed the faulty report, as it must"; fi
	@if $(LAYOUT_PYTHON) scripts/check_layout.py --report $(LAYOUT_CASES)/setup_miss.rpt --pending /dev/null; then \
	  echo "check_layout passed a setup miss that no pending row names"; exit 1; \
	else echo "check_layout failed the setup miss without a pending row, as it must"; fi

layout-picture:
	for stage in floorplan place final; do \
	  if [ -f $(LAYOUT_DIR)/$$stage.def ]; then \
	    $(LAYOUT_PYTHON) scripts/render_layout.py --def $(LAYOUT_DIR)/$$stage.def --lefs $(LAYOUT_LEFS) \
	      --out $(LAYOUT_DIR)/$$stage.png || exit 1; fi; done

FORCE:
