# Port register check on the synthesized netlist

PORTS_NETLIST ?= $(BUILD)/synth/lanes$(LANES)/tigress_ste.v

.PHONY: check-ports

# Trace every port of the netlist to its first or last cell
check-ports: $(PORTS_NETLIST) $(LONGLIFE_DIR)/kit.mk
	python3 scripts/check_ports.py $(PORTS_NETLIST) \
	  --lib $(KIT_SLOW_LIBS_RVT) $(KIT_SLOW_LIBS_LVT) $(KIT_SLOW_LIBS_SLVT) $(KIT_MACRO_LIBS)
