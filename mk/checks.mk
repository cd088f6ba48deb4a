# Own checks of the targets that sign-off does not measure

CHECK_DIR = $(BUILD)/checks
CHECK_DEF ?= $(BUILD)/layout/final.def
CHECK_DEF_NETLIST = $(CHECK_DIR)/$(basename $(notdir $(CHECK_DEF))).v
CHECK_NETLIST ?= $(CHECK_DEF_NETLIST)
# The layout's parasitics as sign-off extracts them, which the final stage writes beside its
# DEF; the skew check reads them and fails without them
CHECK_SPEF ?= $(CHECK_DEF:.def=_signoff.spef)
CHECK_CORNERS ?= ss tt ff
SLVT_SOURCE ?= $(CHECK_DEF)
CHECK_LONGLIFE_DIR = $(abspath $(BUILD)/longlife)
CHECK_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHECK_MEMORY_MODELS = models/fakeram_256x64.sv models/fakeram_256x128.sv models/fakeram7_128x64.sv
CHECK_GATE_MODEL = tb/unit/ICGx2_ASAP7_75t_R.sv
SELFTEST_DIR = $(CHECK_DIR)/selftest

include tools/xcheck.mk
include tools/scan.mk

.PHONY: checks check-netlist check-skew check-slvt check-trunk check-longlife check-xcheck check-scan check-selftest equiv \
  lump-spef-selftest

checks: check-longlife check-xcheck check-slvt check-trunk check-skew check-scan

# Write the netlist of the final layout when the layout is newer
# The layout is not a prerequisite, so that no check starts the layout flow.
check-netlist:
	@test -f $(CHECK_DEF) || { echo "check-netlist: no layout $(CHECK_DEF)"; exit 1; }
	@mkdir -p $(CHECK_DIR)
	@if [ "$(CHECK_NETLIST)" != "$(CHECK_DEF_NETLIST)" ]; then \
	  test -f $(CHECK_NETLIST) || { echo "check-netlist: no netlist $(CHECK_NETLIST)"; exit 1; }; \
	elif [ ! -f $(CHECK_NETLIST) ] || [ $(CHECK_DEF) -nt $(CHECK_NETLIST) ]; then \
	  echo "check-netlist: writing $(CHECK_NETLIST) from $(CHECK_DEF)"; \
	  NETLIST_DEF=$(CHECK_DEF) NETLIST_OUT=$(CHECK_NETLIST) LONGLIFE_DIR=$(CHECK_LONGLIFE_DIR) \
	    $(call pnr_run,scripts/def_to_verilog.tcl,$(CHECK_DEF_NETLIST:.v=.log)) \
	    || { tail -5 $(CHECK_DEF_NETLIST:.v=.log); rm -f $(CHECK_NETLIST); exit 1; }; \
	fi

# Equivalence of the last netlist of the layout with the RTL
equiv: equiv-layout

# Skew over all core_clk sinks, one run a corner
check-skew: longlife
	@mkdir -p $(CHECK_DIR)
	@test -f $(CHECK_SPEF) || { echo "check-skew: FAIL: no parasitics $(CHECK_SPEF)"; exit 1; }
	@status=0; for corner in $(CHECK_CORNERS); do \
	  echo "check-skew: $(CHECK_DEF) at $$corner"; \
	  SKEW_DEF=$(CHECK_DEF) SKEW_SPEF=$(CHECK_SPEF) SKEW_CORNER=$$corner LONGLIFE_DIR=$(CHECK_LONGLIFE_DIR) \
	    $(call pnr_run,scripts/check_skew.tcl,$(CHECK_DIR)/skew_$$corner.log) || status=1; \
	  grep "^check_skew: \($$corner\|PASS\|FAIL\)" $(CHECK_DIR)/skew_$$corner.log \
	    || { echo "check-skew: $$corner gave no result, see $(CHECK_DIR)/skew_$$corner.log"; status=1; }; \
	done; exit $$status

# SLVT share of the standard cells
check-slvt:
	python3 scripts/check_slvt.py $(SLVT_SOURCE)

# Clock trunk wirelength on the trunk layers
check-trunk: longlife
	python3 scripts/check_trunk.py $(CHECK_DEF) --longlife-dir $(CHECK_LONGLIFE_DIR)

# Long-life derates and limits in both constraint files
check-longlife: longlife
	python3 scripts/check_longlife.py --longlife-dir $(CHECK_LONGLIFE_DIR)

# Control outputs known after the minimum resets
check-xcheck:
	@mkdir -p $(CHECK_DIR)/xcheck
	@printf "%s\n" $(CHECK_RTL_FILES) $(CHECK_MEMORY_MODELS) $(CHECK_GATE_MODEL) tb/reset_xcheck_tb.sv \
	  > $(CHECK_DIR)/xcheck/files.f
	@echo "check-xcheck: simulating the RTL top, log in $(CHECK_DIR)/xcheck/sim.log"
	@$(call xcheck_sim,$(CHECK_DIR)/xcheck/files.f,$(CHECK_DIR)/xcheck/sim.log); status=$$?; \
	  grep "^reset_xcheck" $(CHECK_DIR)/xcheck/sim.log; \
	  if [ $$status -ne 0 ] || ! grep -q "^reset_xcheck: PASS" $(CHECK_DIR)/xcheck/sim.log; then \
	    tail -n 12 $(CHECK_DIR)/xcheck/sim.log; echo "check-xcheck: FAIL (simulator exit $$status)"; exit 1; fi

# Shift a pattern through every scan chain of the netlist: $(call scan_flush,NETLIST,DIR)
scan_flush = python3 scripts/scan_flush.py prepare --netlist $(1) --cells $(CHECK_DIR)/scan_cells \
    $(addprefix --model ,$(CHECK_MEMORY_MODELS)) --longlife-dir $(CHECK_LONGLIFE_DIR) --out $(2) && \
  { $(call scan_sim,$(2)); } && \
  python3 scripts/scan_flush.py judge --out $(2)

$(CHECK_DIR)/scan_cells/primitives.v: scripts/scan_flush.py
	python3 scripts/scan_flush.py cells --kit-models $(FLOW_HOME)/platforms/asap7/verilog/stdcell \
	  --out $(CHECK_DIR)/scan_cells

check-scan: check-netlist $(CHECK_DIR)/scan_cells/primitives.v longlife
	$(call scan_flush,$(CHECK_NETLIST),$(CHECK_DIR)/scan)

# Each check on its bad input must fail, and on its good small input pass
expect_fail = if { $(2); } > $(SELFTEST_DIR)/$(1).log 2>&1; then \
    echo "selftest: $(1): FAIL: a bad input passed, see $(SELFTEST_DIR)/$(1).log"; exit 1; \
  elif cat $(SELFTEST_DIR)/$(1)*.log | grep -q -F -e "$(3)"; then \
    echo "selftest: $(1): fails as expected ($(3))"; \
  else echo "selftest: $(1): FAIL: failed without '$(3)', see $(SELFTEST_DIR)/$(1).log"; exit 1; fi
expect_pass = if { $(2); } > $(SELFTEST_DIR)/$(1).log 2>&1; then echo "selftest: $(1): passes as expected"; \
  else echo "selftest: $(1): FAIL: a good input failed, see $(SELFTEST_DIR)/$(1).log"; exit 1; fi

check-selftest: $(CHECK_DIR)/scan_cells/primitives.v longlife equiv-selftest
	@rm -rf $(SELFTEST_DIR) && mkdir -p $(SELFTEST_DIR)
	@$(call expect_pass,skew_balanced,env SKEW_DEF=tests/cases/check_skew/balanced.def SKEW_CORNER=ss \
	  SKEW_SDC=tests/cases/check_skew/clock.sdc LONGLIFE_DIR=$(CHECK_LONGLIFE_DIR) \
	  $(call pnr_run,scripts/check_skew.tcl,$(SELFTEST_DIR)/skew_balanced.run.log))
	@$(call expect_fail,skew_late_sink,env SKEW_DEF=tests/cases/check_skew/late_sink.def SKEW_CORNER=ss \
	  SKEW_SDC=tests/cases/check_skew/clock.sdc LONGLIFE_DIR=$(CHECK_LONGLIFE_DIR) \
	  $(call pnr_run,scripts/check_skew.tcl,$(SELFTEST_DIR)/skew_late_sink.run.log),FAIL: ss skew)
	@$(call expect_fail,skew_weak_root,env SKEW_DEF=tests/cases/check_skew/weak_root.def SKEW_CORNER=ss \
	  SKEW_SDC=tests/cases/check_skew/clock.sdc LONGLIFE_DIR=$(CHECK_LONGLIFE_DIR) \
	  $(call pnr_run,scripts/check_skew.tcl,$(SELFTEST_DIR)/skew_weak_root.run.log),FAIL: ss clock-net slew)
	@$(call expect_pass,outputs_met,python3 scripts/check_views.py standalone --flat tests/cases/check_views/standalone_met.tsv \
	  --netlist tests/cases/check_views/ports.v --label outputs)
	@$(call expect_fail,outputs_hold_miss,python3 scripts/check_views.py standalone \
	  --flat tests/cases/check_views/standalone_hold_miss.tsv --netlist tests/cases/check_views/ports.v --label outputs,axil_rdata hold cfg_clk: -4.200 ps)
	@$(call expect_fail,slvt_heavy,python3 scripts/check_slvt.py tests/cases/check_slvt/slvt_heavy.v,FAIL: SLVT 4 of 8)
	@$(call expect_pass,trunk_on_layers,python3 scripts/check_trunk.py tests/cases/check_trunk/on_trunk_layers.def \
	  --longlife-dir $(CHECK_LONGLIFE_DIR))
	@$(call expect_fail,trunk_low_layers,python3 scripts/check_trunk.py tests/cases/check_trunk/low_layers.def \
	  --longlife-dir $(CHECK_LONGLIFE_DIR),FAIL: 35.1% of)
	@$(call expect_fail,longlife_no_source,python3 scripts/check_longlife.py --sdc tests/cases/check_longlife/no_source.sdc \
	  --longlife-dir $(CHECK_LONGLIFE_DIR) --kit-dir $(CHECK_LONGLIFE_DIR),sources the long-life file 0 times)
	@$(call expect_fail,longlife_weak_derates,python3 scripts/check_longlife.py \
	  --longlife-dir tests/cases/check_longlife/weak_derates --kit-dir $(CHECK_LONGLIFE_DIR),net_delay late (global) is 1)
	@printf "%s\n" tests/cases/check_xcheck/unreset_top.sv tb/reset_xcheck_tb.sv > $(SELFTEST_DIR)/xcheck_files.f
	@$(call expect_fail,xcheck_unreset,$(call xcheck_sim,$(SELFTEST_DIR)/xcheck_files.f,$(SELFTEST_DIR)/xcheck_unreset.sim.log),tile_tready is x)
	@python3 tests/cases/check_scan/make_cases.py tiny --out $(SELFTEST_DIR)/scan_tiny.v > /dev/null
	@python3 tests/cases/check_scan/make_cases.py cut-si --netlist $(SELFTEST_DIR)/scan_tiny.v \
	  --out $(SELFTEST_DIR)/scan_cut_si.v > /dev/null
	@python3 tests/cases/check_scan/make_cases.py cut-se --netlist $(SELFTEST_DIR)/scan_tiny.v \
	  --out $(SELFTEST_DIR)/scan_cut_se.v > /dev/null
	@$(call expect_pass,scan_tiny,$(call scan_flush,$(SELFTEST_DIR)/scan_tiny.v,$(SELFTEST_DIR)/scan_tiny))
	@$(call expect_fail,scan_cut_si,$(call scan_flush,$(SELFTEST_DIR)/scan_cut_si.v,$(SELFTEST_DIR)/scan_cut_si),chain 5: net)
	@$(call expect_fail,scan_cut_se,$(call scan_flush,$(SELFTEST_DIR)/scan_cut_se.v,$(SELFTEST_DIR)/scan_cut_se),chain 5: length 4)
	@if [ -f $(CHECK_DEF) ]; then \
	  $(MAKE) --no-print-directory check-netlist CHECK_DEF=$(CHECK_DEF) CHECK_NETLIST=$(CHECK_NETLIST) && \
	  python3 tests/cases/check_scan/make_cases.py cut-se --netlist $(CHECK_NETLIST) \
	    --out $(SELFTEST_DIR)/scan_cut_layout.v > /dev/null && \
	  { $(call expect_fail,scan_cut_layout,$(call scan_flush,$(SELFTEST_DIR)/scan_cut_layout.v,$(SELFTEST_DIR)/scan_cut_layout),chain 5: length); }; \
	else echo "selftest: scan_cut_layout: not run, no layout $(CHECK_DEF)"; fi
	@$(MAKE) --no-print-directory lump-spef-selftest
	@echo "selftest: every check failed on its bad input"

# The lumped reading of long wires that the final stage's slew check takes: the small case gives
# the expected nets, and a cut file, an unparsed resistor and a stray coupling line fail
LUMP_CASES = tests/cases/lump_spef
LUMP_SELFTEST = $(CHECK_DIR)/lump-selftest
lump-spef-selftest:
	@rm -rf $(LUMP_SELFTEST) && mkdir -p $(LUMP_SELFTEST)
	@python3 scripts/lump_spef.py $(LUMP_CASES)/good.spef $(LUMP_SELFTEST)/good.spef > $(LUMP_SELFTEST)/good.log 2>&1 && \
	  tail -n +2 $(LUMP_CASES)/expected.spef | diff - $(LUMP_SELFTEST)/good.spef > $(LUMP_SELFTEST)/good.diff || \
	  { echo "lump-spef-selftest: good: FAIL, see $(LUMP_SELFTEST)/good.log and good.diff"; exit 1; }
	@echo "lump-spef-selftest: good: the output equals the expected one"
	@head -n 30 $(LUMP_CASES)/good.spef > $(LUMP_SELFTEST)/cut.spef
	@sed 's/^4 \*1:3 \*5:D 20.0$$/4 *1:3 *5:D/' $(LUMP_CASES)/good.spef > $(LUMP_SELFTEST)/bad_res.spef
	@sed 's/^5 \*1:3 \*6:7 1.5$$/5 *9:3 *6:7 1.5/' $(LUMP_CASES)/good.spef > $(LUMP_SELFTEST)/stray.spef
	@for item in "cut:ends inside net" "bad_res:unparsed resistance line" "stray:coupling line with no node of the net"; do \
	  name=$${item%%:*}; message=$${item#*:}; \
	  if cmp -s $(LUMP_CASES)/good.spef $(LUMP_SELFTEST)/$$name.spef; then \
	    echo "lump-spef-selftest: $$name: FAIL: the bad case equals the good one"; exit 1; fi; \
	  if python3 scripts/lump_spef.py $(LUMP_SELFTEST)/$$name.spef $(LUMP_SELFTEST)/$$name.out > $(LUMP_SELFTEST)/$$name.log 2>&1; then \
	    echo "lump-spef-selftest: $$name: FAIL: a bad input passed"; exit 1; \
	  elif grep -q -F -e "$$message" $(LUMP_SELFTEST)/$$name.log; then \
	    echo "lump-spef-selftest: $$name: fails as expected ($$message)"; \
	  else echo "lump-spef-selftest: $$name: FAIL: failed without '$$message'"; exit 1; fi; \
	done
