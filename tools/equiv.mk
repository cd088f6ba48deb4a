# Equivalence of the synthesized netlist with the RTL

EQUIV_DIR = $(realpath $(BUILD))/equiv/lanes$(LANES)
EQUIV_LIBS = $(foreach tag,$(SYNTH_VT),$(KIT_SLOW_LIBS_$(tag)VT)) $(KIT_MACRO_LIBS)
EQUIV_WALL_S ?= 3600

.PHONY: equiv-synth

# Prove the synthesized netlist of one LANES value against the RTL
# The checker refuses links and inputs in its own folder, so it runs in the real build folder
# with its inputs one folder below.
equiv-synth: $(SYNTH_LANES_DIR)/tigress_ste.v
	@for file in $(RTL_FILES); do cmp -s $$file $(SYNTH_LANES_DIR)/src/$$file \
	  || { echo "equivalence: FAIL, $$file changed after synthesis"; exit 1; }; done
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	cp -r $< $(SYNTH_LANES_DIR)/stages $(EQUIV_DIR)/in/
	$(SYNTH_CMD) ref --top tigress_ste -G LANES=$(LANES) $(addprefix --lib ,$(EQUIV_LIBS)) \
	  -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/ref.findings \
	  $(addprefix $(SYNTH_LANES_DIR)/src/,$(RTL_FILES)) > $(EQUIV_DIR)/ref.log 2>&1
	@echo "equivalence: reference findings other than names:"; grep -v -E "^(wire|module|file|memory) " $(EQUIV_DIR)/in/ref.findings || true
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/tigress_ste.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'tigress_ste'"; \
	  echo "verilog_design2_top: 'tigress_ste'"; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk', 'cfg_clk']"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	  echo "threads: $(SYNTH_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL_S)"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_CMD) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -E "Verdict" eqcheck.out || tail -5 eqcheck.out; exit $$status

# Equivalence of the last netlist of the layout with the RTL
# Scan is compared in functional mode: scan_en is held low, and scan_out, which only the chains
# drive, is taken off the reference and off a copy of the netlist. Repair may use every flavor.
LAYOUT_NETLIST = $(CHECK_NETLIST)
EQUIV_LAYOUT_DIR = $(realpath $(BUILD))/equiv/layout_lanes$(LANES)
EQUIV_LAYOUT_LIBS = $(foreach tag,R L SL,$(KIT_SLOW_LIBS_$(tag)VT)) $(KIT_MACRO_LIBS)
EQUIV_SELFTEST_DIR = $(realpath $(BUILD))/equiv/selftest
EQUIV_SELFTEST_RTL = rtl/clock_gate.sv rtl/sram_128x64.sv rtl/position_solver.sv

.PHONY: equiv-layout equiv-layout-selftest equiv-selftest

# Prove a netlist against its RTL with scan_en held low and one output taken off both sides:
# $(call equiv_scan_off,NETLIST,DIR,TOP,RTL FILES,REFERENCE OPTIONS,CLOCKS,OUTPUT,STAGES)
equiv_scan_off = rm -rf $(2) && mkdir -p $(2)/in && \
  { cp -r $(8) $(2)/in/stages || echo "equivalence: no synthesis stages, so no hints"; } && \
  python3 scripts/netlist_strip.py $(1) --remove-port $(7) -o $(2)/in/netlist.v && \
  $(SYNTH_CMD) ref --top $(3) $(5) $(addprefix --lib ,$(EQUIV_LAYOUT_LIBS)) \
    --remove-port $(7) -o $(2)/in/ref.v --findings $(2)/in/ref.findings $(4) > $(2)/ref.log 2>&1 \
    || { tail -5 $(2)/ref.log; false; } && \
  { echo "input_paths:"; \
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
    echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
    echo "verilog_design1_top: '$(3)'"; \
    echo "verilog_design2_top: '$(3)'"; \
    echo "liberty_files: [$(subst $() ,$(comma) ,$(foreach lib,$(EQUIV_LAYOUT_LIBS),'$(lib)'))]"; \
    echo "mode: replace"; \
    echo "golden_x: free"; \
    echo "coarse_cells: true"; \
    echo "clock: [$(6)]"; \
    echo "control_rule: off"; \
    echo "constants: {scan_en: 0}"; \
    test ! -d $(2)/in/stages || echo "hints: ['in/stages']"; \
    echo "report_json: 'report.json'"; \
    echo "log_file: 'eqcheck.log'"; \
    echo "threads: $(SYNTH_THREADS)"; \
    echo "budget_wall_s: $(EQUIV_WALL_S)"; } > $(2)/job.yaml && \
  echo "equivalence: reference findings other than names:" && \
  { grep -v -E "^(wire|module|file|memory) " $(2)/in/ref.findings || true; } && \
  cd $(2) && { $(EQUIV_CMD) --config job.yaml > eqcheck.out 2>&1; status=$$?; \
    grep -E "Verdict" eqcheck.out || tail -5 eqcheck.out; exit $$status; }

# The synthesis stages only guide the search, so a newer RTL does not start a synthesis here.
equiv-layout: check-netlist
	$(call equiv_scan_off,$(abspath $(LAYOUT_NETLIST)),$(EQUIV_LAYOUT_DIR),tigress_ste,$(RTL_FILES),-G LANES=$(LANES),'core_clk'$(comma) 'cfg_clk',scan_out,$(SYNTH_LANES_DIR)/stages)

# Exit 1 and no other code on a netlist copy with one inverter made a buffer: $(call equiv_expect_difference,STATUS)
equiv_expect_difference = if [ $(1) -eq 1 ]; then echo "equivalence selftest: the wrong gate is found (exit 1), as expected"; \
  else echo "equivalence selftest: FAIL: exit $(1) on a netlist with a wrong gate"; exit 1; fi

equiv-layout-selftest: check-netlist
	@mkdir -p $(realpath $(BUILD))/equiv
	python3 tests/cases/check_equiv/mutate.py $(LAYOUT_NETLIST) -o $(realpath $(BUILD))/equiv/mutant.v
	@( $(call equiv_scan_off,$(realpath $(BUILD))/equiv/mutant.v,$(EQUIV_LAYOUT_DIR)_mutant,tigress_ste,$(RTL_FILES),-G LANES=$(LANES),'core_clk'$(comma) 'cfg_clk',scan_out,$(SYNTH_LANES_DIR)/stages) ); \
	  status=$$?; $(call equiv_expect_difference,$$status)

# The same job on the position solver alone: its netlist passes and a copy with a wrong gate fails
equiv-selftest: longlife
	@rm -rf $(EQUIV_SELFTEST_DIR) && mkdir -p $(EQUIV_SELFTEST_DIR)/synth
	@echo "equivalence selftest: synthesizing the position solver"
	@LONGLIFE_DIR=$(abspath $(LONGLIFE_DIR)) $(SYNTH_CMD) tools/synth.tcl top=position_solver \
	  "files=$(EQUIV_SELFTEST_RTL)" out=$(EQUIV_SELFTEST_DIR)/synth kit=$(LONGLIFE_DIR) \
	  sdc=tests/cases/check_equiv/unit.sdc threads=$(SYNTH_THREADS) > $(EQUIV_SELFTEST_DIR)/synth.log 2>&1 \
	  || { tail -5 $(EQUIV_SELFTEST_DIR)/synth.log; exit 1; }
	python3 tests/cases/check_equiv/mutate.py $(EQUIV_SELFTEST_DIR)/synth/position_solver.v -o $(EQUIV_SELFTEST_DIR)/mutant.v
	@$(call equiv_scan_off,$(EQUIV_SELFTEST_DIR)/synth/position_solver.v,$(EQUIV_SELFTEST_DIR)/good,position_solver,$(EQUIV_SELFTEST_RTL),,'clk',place_count,$(EQUIV_SELFTEST_DIR)/synth/stages)
	@( $(call equiv_scan_off,$(EQUIV_SELFTEST_DIR)/mutant.v,$(EQUIV_SELFTEST_DIR)/mutant,position_solver,$(EQUIV_SELFTEST_RTL),,'clk',place_count,$(EQUIV_SELFTEST_DIR)/synth/stages) ); \
	  status=$$?; $(call equiv_expect_difference,$$status)
