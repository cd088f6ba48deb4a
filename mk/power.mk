# Power table of a sign-off run

POWER_RUN ?= $(BUILD)/signoff/tigress_ste
POWER_DEF ?= $(POWER_RUN)/layout/final.def
POWER_TABLE ?= $(POWER_RUN)/power_table.rst
POWER_LIMITS = signoff/tigress_ste.limits.toml
POWER_CASE = tests/cases/power_table/run
POWER_SELFTEST = $(BUILD)/power-selftest

.PHONY: power-table power-table-selftest

# Tables by kind, memory, unit and enable, printed and kept in the run folder
power-table: longlife
	$(LAYOUT_PYTHON) scripts/power_table.py --run $(POWER_RUN) --def $(POWER_DEF) --lefs $(LAYOUT_LEFS) \
	  --limits $(POWER_LIMITS) --out $(POWER_TABLE)

# Run the table on a copy of the small case: $(call power_case,NAME,EDIT,MESSAGE)
power_case = rm -rf $(POWER_SELFTEST)/$(1) && cp -r $(POWER_CASE) $(POWER_SELFTEST)/$(1) && \
  (cd $(POWER_SELFTEST)/$(1) && $(2)) && \
  if $(LAYOUT_PYTHON) scripts/power_table.py --run $(POWER_SELFTEST)/$(1) --def $(POWER_SELFTEST)/$(1)/layout/final.def \
    --lefs $(LAYOUT_LEFS) --limits $(POWER_LIMITS) > $(POWER_SELFTEST)/$(1).log 2>&1; then \
    if [ -z "$(3)" ]; then echo "power-table-selftest: $(1): passes as expected"; \
    else echo "power-table-selftest: $(1): FAIL: a bad input passed, see $(POWER_SELFTEST)/$(1).log"; exit 1; fi; \
  elif [ -z "$(3)" ]; then echo "power-table-selftest: $(1): FAIL: a good input failed, see $(POWER_SELFTEST)/$(1).log"; exit 1; \
  elif grep -q -F -e "$(3)" $(POWER_SELFTEST)/$(1).log; then echo "power-table-selftest: $(1): fails as expected ($(3))"; \
  else echo "power-table-selftest: $(1): FAIL: failed without '$(3)', see $(POWER_SELFTEST)/$(1).log"; exit 1; fi

power-table-selftest: longlife
	@rm -rf $(POWER_SELFTEST) && mkdir -p $(POWER_SELFTEST)
	@$(call power_case,good,true,)
	@$(LAYOUT_PYTHON) scripts/power_table.py --run $(POWER_SELFTEST)/good --lefs $(LAYOUT_LEFS) --limits $(POWER_LIMITS) \
	  --csv $(POWER_SELFTEST)/good.csv > /dev/null 2>&1
	@if grep -v -x -F -f $(POWER_SELFTEST)/good.csv tests/cases/power_table/expected.csv; then \
	  echo "power-table-selftest: good: FAIL: the rows above differ from the expected ones"; exit 1; fi
	@echo "power-table-selftest: good: every expected row is in the CSV"
	@$(call power_case,truncated_rows,head -n 8 power/instances.tsv > cut && mv cut power/instances.tsv,have no row in instances.tsv)
	@$(call power_case,cut_line,head -c 400 power/instances.tsv > cut && mv cut power/instances.tsv,fields$(comma) the header has 6)
	@$(call power_case,no_leakage,cut -f 1-4$(comma)6 power/instances.tsv > cut && mv cut power/instances.tsv,no column leakage_w)
	@$(call power_case,bad_number,sed -i 's/\t0.0037\t/\t0.0O37\t/' power/instances.tsv,'0.0O37' is not a number)
	@$(call power_case,no_tsv,rm power/instances.tsv,instances.tsv does not exist)
	@$(call power_case,no_macro_figure,sed -i '/"macro_power_mw"/d' report.json,no figure macro_power_mw)
	@$(call power_case,no_gate_activity,sed -i '/u_icg.GCLK/d' activity/activity.tcl,no activity of 1 pins)
	@$(call power_case,odd_activity,sed -i '3s/.*/set ::so::activity broken/' activity/activity.tcl,line not understood)
	@$(call power_case,no_clock_nets,sed -i 's/ + USE CLOCK//' layout/final.def,no net has USE CLOCK)
	@echo "power-table-selftest: the table failed on every bad input and passed the good one"
