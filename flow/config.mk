# Layout settings of the make flow
# Tcl settings by stage are in flow/settings.tcl.

LAYOUT_DIR ?= $(BUILD)/layout
NETLIST ?= $(BUILD)/synth/lanes$(LANES)/tigress_ste.v
LONGLIFE_DIR ?= $(BUILD)/longlife
FLOW_SDC ?= constraints/func.sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LAYOUT_PYTHON ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)

# Standard cell layouts merged into the GDS
CELL_GDS ?= $(addprefix $(PLATFORM_DIR)/gds/asap7sc7p5t_28_,R_220121a.gds L_220121a.gds SL_220121a.gds)
KLAYOUT_TECH ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
