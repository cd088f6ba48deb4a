# Layout reports: cell account, clock trees, hold buffer causes, unit picture

REPORT_DIR ?= $(BUILD)/reports
CLOCK_STAGE ?= cts
CLOCK_SPEF ?= $(wildcard $(LAYOUT_DIR)/$(CLOCK_STAGE).spef)
CLOCK_CORNERS ?= ss ff tt
HOLD_STAGE ?= final
PICTURE_STAGE ?= final
REPORT_CASES = tests/cases
REPORT_SELFTEST = $(REPORT_DIR)/selftest

.PHONY: reports cell-account clock-report hold-causes report-picture reports-selftest

reports: cell-account clock-report hold-causes report-picture

# Cells of every stage by kind, of the final layout and the netlist by unit
cell-account: longlife
	@mkdir -p $(REPORT_DIR)
	$(LAYOUT_PYTHON) scripts/cell_account.py --layout-dir $(LAYOUT_DIR) --units --lefs $(LAYOUT_LEFS) \
	  --netlist $(NETLIST) > $(REPORT_DIR)/cell_account.txt
	@cat $(REPORT_DIR)/cell_account.txt

# Clock trees of one stage, with its SPEF where the stage has one
clock-report: longlife
	@mkdir -p $(REPORT_DIR)
	@echo "clock-report: $(LAYOUT_DIR)/$(CLOCK_STAGE).odb, log in $(REPORT_DIR)/clock_$(CLOCK_STAGE).log"
	@CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_CORNERS="$(CLOCK_CORNERS)" \
	  CLOCK_REPORT=$(abspath $(REPORT_DIR))/clock_$(CLOCK_STAGE).rpt \
	  $(call pnr_run,scripts/clock_report.tcl,$(REPORT_DIR)/clock_$(CLOCK_STAGE).log) \
	  || { grep "^clock_report\|^Error" $(REPORT_DIR)/clock_$(CLOCK_STAGE).log | tail -5; exit 1; }
	@cat $(REPORT_DIR)/clock_$(CLOCK_STAGE).rpt

# What each hold buffer of a routed stage serves
hold-causes: longlife
	@mkdir -p $(REPORT_DIR)
	@echo "hold-causes: $(LAYOUT_DIR)/$(HOLD_STAGE).odb, log in $(REPORT_DIR)/hold_causes_$(HOLD_STAGE).log"
	@HOLD_STAGE=$(HOLD_STAGE) HOLD_REPORT=$(abspath $(REPORT_DIR))/hold_causes_$(HOLD_STAGE).rpt \
	  $(call pnr_run,scripts/hold_causes.tcl,$(REPORT_DIR)/hold_causes_$(HOLD_STAGE).log) \
	  || { grep "^hold_causes\|^Error" $(REPORT_DIR)/hold_causes_$(HOLD_STAGE).log | tail -5; exit 1; }
	@cat $(REPORT_DIR)/hold_causes_$(HOLD_STAGE).rpt

# Units in colour, large and README size
report-picture: longlife
	$(LAYOUT_PYTHON) scripts/render_layout.py --def $(LAYOUT_DIR)/$(PICTURE_STAGE).def --lefs $(LAYOUT_LEFS) \
	  --out $(REPORT_DIR)/$(PICTURE_STAGE).png --small $(REPORT_DIR)/$(PICTURE_STAGE)_small.png

# Each report must fail on its bad input and pass its good one: $(call report_case,NAME,COMMAND,MESSAGE)
report_case = if { $(2); } > $(REPORT_SELFTEST)/$(1).log 2>&1; then \
    if [ -z "$(3)" ]; then echo "reports-selftest: $(1): passes as expected"; \
    else echo "reports-selftest: $(1): FAIL: a bad input passed, see $(REPORT_SELFTEST)/$(1).log"; exit 1; fi; \
  elif [ -z "$(3)" ]; then echo "reports-selftest: $(1): FAIL: a good input failed, see $(REPORT_SELFTEST)/$(1).log"; exit 1; \
  elif grep -q -F -e "$(3)" $(REPORT_SELFTEST)/$(1).log; then echo "reports-selftest: $(1): fails as expected ($(3))"; \
  else echo "reports-selftest: $(1): FAIL: failed without '$(3)', see $(REPORT_SELFTEST)/$(1).log"; exit 1; fi

# Database of a small case: $(call report_odb,DEF,ODB)
report_odb = ODB_DEF=$(1) ODB_OUT=$(abspath $(2)) $(call pnr_run,$(REPORT_CASES)/hold_causes/make_odb.tcl,$(2).log)

# The small cases time against their own clocks and a folder of their own
report_pnr_env = LAYOUT_DIR=$(abspath $(REPORT_SELFTEST)) FLOW_SDC=$(REPORT_CASES)/clock_report/clocks.sdc

reports-selftest: longlife
	@rm -rf $(REPORT_SELFTEST) && mkdir -p $(REPORT_SELFTEST)
	@$(call report_case,account_good,$(LAYOUT_PYTHON) scripts/cell_account.py --def $(REPORT_CASES)/cell_account/good.def,)
	@$(call report_case,account_unknown_kind,$(LAYOUT_PYTHON) scripts/cell_account.py \
	  --def $(REPORT_CASES)/cell_account/unknown_kind.def,spare4 (BUFx2_ASAP7_75t_R) meets 0 kinds)
	@$(call report_case,account_short_count,$(LAYOUT_PYTHON) scripts/cell_account.py \
	  --def $(REPORT_CASES)/cell_account/short_count.def,the header says 14)
	@$(call report_case,picture_no_nets,$(LAYOUT_PYTHON) scripts/render_layout.py \
	  --def $(REPORT_CASES)/cell_account/good.def --lefs $(LAYOUT_LEFS) --out $(REPORT_SELFTEST)/no_nets.png,no NETS section)
	@for case in clock_report/two_clocks clock_report/idle_cfg_clk hold_causes/one_buffer hold_causes/dangling_buffer; do \
	  $(call report_odb,$(REPORT_CASES)/$$case.def,$(REPORT_SELFTEST)/$$(basename $$case).odb) \
	    || { echo "reports-selftest: no database of $$case"; exit 1; }; done
	@$(call report_case,clock_two_clocks,$(report_pnr_env) CLOCK_STAGE=$(abspath $(REPORT_SELFTEST))/two_clocks.odb \
	  $(call pnr_run,scripts/clock_report.tcl,$(REPORT_SELFTEST)/clock_two_clocks.run.log) && \
	  grep -q "^clock_report: done" $(REPORT_SELFTEST)/clock_two_clocks.run.log,)
	@$(call report_case,clock_idle_cfg_clk,$(report_pnr_env) CLOCK_STAGE=$(abspath $(REPORT_SELFTEST))/idle_cfg_clk.odb \
	  $(call pnr_run,scripts/clock_report.tcl,$(REPORT_SELFTEST)/clock_idle_cfg_clk.run.log) \
	  || { cat $(REPORT_SELFTEST)/clock_idle_cfg_clk.run.log; false; },cfg_clk reaches no register or memory)
	@$(call report_case,hold_one_buffer,$(report_pnr_env) HOLD_STAGE=one_buffer HOLD_SPEF=none \
	  $(call pnr_run,scripts/hold_causes.tcl,$(REPORT_SELFTEST)/hold_one_buffer.run.log) && \
	  grep -q "^functional  *1 " $(REPORT_SELFTEST)/hold_one_buffer.run.log,)
	@$(call report_case,hold_dangling_buffer,$(report_pnr_env) HOLD_STAGE=dangling_buffer HOLD_SPEF=none \
	  $(call pnr_run,scripts/hold_causes.tcl,$(REPORT_SELFTEST)/hold_dangling_buffer.run.log) \
	  || { cat $(REPORT_SELFTEST)/hold_dangling_buffer.run.log; false; },1 hold buffers are on no hold path: hold2)
	@echo "reports-selftest: every report failed on its bad input and passed its good one"
