# Hand-off views of the block for chip integration

HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_SOURCE = $(LAYOUT_DIR)
HANDOFF_LAYOUT = $(HANDOFF_DIR)/layout
HANDOFF_MODES = func shift
HANDOFF_VIEW_MODE = func
HANDOFF_VIEW_CORNERS = ss ff
HANDOFF_CORNERS = ss tt ff
HANDOFF_THREADS ?= 4
# Collect the sign-off's reports too; make signoff builds the views before its run
HANDOFF_REPORTS ?= 1
HANDOFF_SIGNOFF = $(BUILD)/signoff/tigress_ste
HANDOFF_CHECKS = $(BUILD)/checks
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_ENV = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_THREADS=$(HANDOFF_THREADS) LAYOUT_DIR=$(HANDOFF_LAYOUT) \
  LONGLIFE_DIR=$(abspath $(LONGLIFE_DIR))
# The sign-off's own extraction and timer, which read the layout from its DEF, and the
# stand-alone timer for the Liberty read-back
HANDOFF_SIGNOFF_TOOL = openroad -no_splash -no_init -exit
HANDOFF_STA = sta -no_splash -exit
VIEWS_DIR = views
CHECK_VIEWS_DIR = $(BUILD)/check-views
CHECK_VIEWS_BAD_DIR = $(BUILD)/check-views-bad
CHECK_VIEWS_EDGES = --edge 'tile_.*' west --edge '(refill|drain)_.*' south --edge '.*' 'notch west,notch south'

# Stop when the timer dropped parasitics of pins that it could not find: $(call handoff_spef_read,LOG)
handoff_spef_read = { test -f $(1) || { echo "handoff: no log $(1)"; exit 1; }; } && ! grep -m 3 "STA-1652" $(1) \
  || { echo "handoff: $(1): the parasitics name pins that the netlist lacks"; exit 1; }

.PHONY: handoff handoff-reports handoff-views check-views check-views-bad

# Build every hand-off file from the final layout
# The layout is not a prerequisite, so that the hand-off never starts the layout flow.
handoff: longlife
	@for file in final.odb final.def final.gds; do \
	  test -f $(HANDOFF_SOURCE)/$$file || { echo "handoff: no layout file $(HANDOFF_SOURCE)/$$file"; exit 1; }; done
	@test $(HANDOFF_SOURCE)/final.gds -nt $(HANDOFF_SOURCE)/final.def \
	  || { echo "handoff: $(HANDOFF_SOURCE)/final.gds is older than final.def, so it is of another layout"; exit 1; }
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_LOGS) $(HANDOFF_LAYOUT) $(HANDOFF_DIR)/sdc $(HANDOFF_DIR)/lib
	@echo "handoff: copying the layout, database and DEF of $(HANDOFF_SOURCE)"
	@# Every session reads these copies, so that a layout rebuilt meanwhile cannot mix in
	@before=$$(stat -c %Y $(addprefix $(HANDOFF_SOURCE)/,final.odb final.def final.gds)); \
	  cp -p $(addprefix $(HANDOFF_SOURCE)/,final.odb final.def final.gds) $(HANDOFF_LAYOUT)/ && \
	  test "$$before" = "$$(stat -c %Y $(addprefix $(HANDOFF_SOURCE)/,final.odb final.def final.gds))" \
	  || { echo "handoff: the layout in $(HANDOFF_SOURCE) changed while it was copied"; exit 1; }
	@echo "handoff: extracting parasitics for $(HANDOFF_CORNERS), log in $(HANDOFF_LOGS)/spef.log"
	@$(HANDOFF_ENV) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" $(HANDOFF_SIGNOFF_TOOL) scripts/handoff_spef.tcl > $(HANDOFF_LOGS)/spef.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/spef.log; exit 1; }
	@echo "handoff: writing the netlists and the abstract, log in $(HANDOFF_LOGS)/abstract.log"
	@$(HANDOFF_ENV) $(call pnr_run,scripts/handoff_abstract.tcl,$(HANDOFF_LOGS)/abstract.log) \
	  || { tail -20 $(HANDOFF_LOGS)/abstract.log; exit 1; }
	python3 scripts/handoff_lef.py --abstract $(HANDOFF_DIR)/lef/tigress_ste_abstract.lef --def $(HANDOFF_LAYOUT)/final.def \
	  --tech-lef $(KIT_TECH_LEF) --out $(HANDOFF_DIR)/lef/tigress_ste.lef
	python3 scripts/handoff_view_sdc.py constraints/$(HANDOFF_VIEW_MODE).sdc --out $(HANDOFF_DIR)/sdc/$(HANDOFF_VIEW_MODE)_view.sdc
	@for corner in $(HANDOFF_VIEW_CORNERS); do \
	  echo "handoff: writing the $$corner timing view, log in $(HANDOFF_LOGS)/model_$$corner.log"; \
	  $(HANDOFF_ENV) HANDOFF_CORNER=$$corner HANDOFF_SDC=$(HANDOFF_DIR)/sdc/$(HANDOFF_VIEW_MODE)_view.sdc \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/spef/tigress_ste_$$corner.spef \
	    $(call pnr_run,scripts/handoff_model.tcl,$(HANDOFF_LOGS)/model_$$corner.log) \
	    || { tail -20 $(HANDOFF_LOGS)/model_$$corner.log; exit 1; }; \
	  $(call handoff_spef_read,$(HANDOFF_LOGS)/model_$$corner.log); \
	  python3 scripts/handoff_lib.py $(HANDOFF_DIR)/lib/model/tigress_ste_$$corner.lib --corner $$corner \
	    --mode $(HANDOFF_VIEW_MODE) --out $(HANDOFF_DIR)/lib/tigress_ste_$$corner.lib || exit 1; \
	done
	@for mode in $(HANDOFF_MODES); do \
	  pids=""; for corner in $(HANDOFF_CORNERS); do \
	    echo "handoff: resolving the $$mode budgets at $$corner, log in $(HANDOFF_LOGS)/sdc_$${mode}_$$corner.log"; \
	    $(HANDOFF_ENV) HANDOFF_THREADS=1 HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_SDC=constraints/$$mode.sdc \
	      HANDOFF_SPEF=$(HANDOFF_DIR)/spef/tigress_ste_$$corner.spef \
	      $(HANDOFF_SIGNOFF_TOOL) scripts/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	  done; \
	  status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	  for corner in $(HANDOFF_CORNERS); do \
	    test -f $(HANDOFF_DIR)/work/$${mode}_$$corner.budgets.tsv -a -f $(HANDOFF_DIR)/timing/ports_$${mode}_$$corner.tsv \
	      || { tail -20 $(HANDOFF_LOGS)/sdc_$${mode}_$$corner.log; exit 1; }; \
	    $(call handoff_spef_read,$(HANDOFF_LOGS)/sdc_$${mode}_$$corner.log); \
	    python3 scripts/handoff_sdc.py constraints/$$mode.sdc --budgets $(HANDOFF_DIR)/work/$${mode}_$$corner.budgets.tsv \
	      --longlife $(LONGLIFE_DIR)/longlife.tcl --mode $$mode --corner $$corner \
	      --out $(HANDOFF_DIR)/sdc/tigress_ste_$${mode}_$$corner.sdc || exit 1; \
	  done; \
	  test $$status -eq 0 || { echo "handoff: a $$mode budget session failed"; exit 1; }; \
	done
	@python3 scripts/handoff_manifest.py $(HANDOFF_DIR) | tee $(HANDOFF_DIR)/handoff.log
	@if [ "$(HANDOFF_REPORTS)" = 1 ]; then $(MAKE) --no-print-directory handoff-reports; \
	  else echo "handoff: the reports are left for make handoff-reports, after the sign-off run"; fi

# Collect the sign-off and own-check reports of the copied layout
handoff-reports:
	@test -f $(HANDOFF_LAYOUT)/final.def || { echo "handoff-reports: no layout copy in $(HANDOFF_LAYOUT), run make handoff"; exit 1; }
	@rm -rf $(HANDOFF_DIR)/reports && mkdir -p $(HANDOFF_DIR)/reports $(HANDOFF_DIR)/work
	@echo "handoff: checking the clock trunk layers"
	@python3 scripts/check_trunk.py $(HANDOFF_LAYOUT)/final.def --longlife-dir $(LONGLIFE_DIR) > $(HANDOFF_DIR)/work/trunk_check.txt 2>&1; \
	  echo "handoff: trunk check exit $$? ($$(grep '^check_trunk: \(PASS\|FAIL\)' $(HANDOFF_DIR)/work/trunk_check.txt))"
	python3 scripts/handoff_reports.py --signoff $(HANDOFF_SIGNOFF) --config signoff/tigress_ste.toml \
	  --checks $(HANDOFF_CHECKS) --def $(HANDOFF_LAYOUT)/final.def --signed-def $(HANDOFF_SOURCE)/final.def \
	  --trunk $(HANDOFF_DIR)/work/trunk_check.txt --out $(HANDOFF_DIR)/reports
	@python3 scripts/handoff_manifest.py $(HANDOFF_DIR) | tee $(HANDOFF_DIR)/handoff.log
	@echo "handoff: reports collected into $(HANDOFF_DIR)/reports"

# Copy the built abstract and timing views to the committed folder
handoff-views:
	@for file in lef/tigress_ste.lef $(foreach corner,$(HANDOFF_VIEW_CORNERS),lib/tigress_ste_$(corner).lib); do \
	  test -f $(HANDOFF_DIR)/$$file || { echo "handoff-views: no $(HANDOFF_DIR)/$$file, run make handoff"; exit 1; }; done
	@mkdir -p $(VIEWS_DIR)
	cp $(HANDOFF_DIR)/lef/tigress_ste.lef $(foreach corner,$(HANDOFF_VIEW_CORNERS),$(HANDOFF_DIR)/lib/tigress_ste_$(corner).lib) $(VIEWS_DIR)/

# Time the final layout flat under each corner's stand-alone SDC, both corners at once
check_views_flat = pids=""; for corner in $(HANDOFF_VIEW_CORNERS); do \
    if [ ! -f $(1)/flat_$$corner.tsv ]; then \
      echo "check-views: timing the final layout flat at $$corner, log in $(1)/flat_$$corner.log"; \
      VIEWS_STEP=flat VIEWS_OUT=$(1)/flat_$$corner.tsv VIEWS_CORNER=$$corner \
        VIEWS_SDC=$(HANDOFF_DIR)/sdc/tigress_ste_$(HANDOFF_VIEW_MODE)_$$corner.sdc \
        VIEWS_SPEF=$(HANDOFF_DIR)/spef/tigress_ste_$$corner.spef VIEWS_THREADS=2 LAYOUT_DIR=$(HANDOFF_LAYOUT) \
        LONGLIFE_DIR=$(abspath $(LONGLIFE_DIR)) $(HANDOFF_SIGNOFF_TOOL) scripts/check_views.tcl > $(1)/flat_$$corner.log 2>&1 & \
      pids="$$pids $$!"; \
    fi; \
  done; for pid in $$pids; do wait $$pid; done

# Read one set of views back into the place-and-route tool and the timer, and compare
# them with flat timing of the final layout: $(call check_views,LEF,LIB_DIR,OUT_DIR)
check_views = ( mkdir -p $(3) && \
  python3 scripts/check_views.py wrapper --netlist $(HANDOFF_DIR)/netlist/tigress_ste.v --top tigress_ste_wrapper \
    --out $(3)/wrapper.v || exit 1; \
  status=0; \
  echo "check-views: reading $(1) back, logs in $(3)/lef*.log"; \
  VIEWS_STEP=lef VIEWS_OUT=$(3)/lef.tsv VIEWS_LEF=$(1) VIEWS_CELL=tigress_ste $(call pnr_run,scripts/check_views.tcl,$(3)/lef.log) \
    || { tail -5 $(3)/lef.log; status=1; }; \
  VIEWS_STEP=lef VIEWS_OUT=$(3)/lef_signoff_tool.tsv VIEWS_LEF=$(1) VIEWS_CELL=tigress_ste \
    $(HANDOFF_SIGNOFF_TOOL) scripts/check_views.tcl > $(3)/lef_signoff_tool.log 2>&1 || { tail -5 $(3)/lef_signoff_tool.log; status=1; }; \
  cmp -s <(tail -n +2 $(3)/lef.tsv) <(tail -n +2 $(3)/lef_signoff_tool.tsv) \
    && echo "check_views: lef: both layout tools read the same abstract" \
    || { echo "check_views: FAIL: lef: the two layout tools read the abstract differently"; status=1; }; \
  python3 scripts/check_views.py lef --dump $(3)/lef.tsv --def $(HANDOFF_LAYOUT)/final.def \
    --netlist $(HANDOFF_DIR)/netlist/tigress_ste.v $(CHECK_VIEWS_EDGES) || status=1; \
  $(call check_views_flat,$(3)); \
  for corner in $(HANDOFF_VIEW_CORNERS); do \
    sdc=$(HANDOFF_DIR)/sdc/tigress_ste_$(HANDOFF_VIEW_MODE)_$$corner.sdc; \
    echo "check-views: timing $(2)/tigress_ste_$$corner.lib in a wrapper, logs in $(3)/lib_$$corner.log and lib_timer_$$corner.log"; \
    VIEWS_STEP=lib VIEWS_OUT=$(3)/lib_$$corner.tsv VIEWS_LIB=$(2)/tigress_ste_$$corner.lib VIEWS_CORNER=$$corner \
      VIEWS_WRAPPER=$(3)/wrapper.v VIEWS_TOP=tigress_ste_wrapper VIEWS_SDC=$$sdc VIEWS_THREADS=$(HANDOFF_THREADS) \
      $(call pnr_run,scripts/check_views.tcl,$(3)/lib_$$corner.log) || { tail -5 $(3)/lib_$$corner.log; status=1; }; \
    VIEWS_STEP=lib VIEWS_OUT=$(3)/lib_timer_$$corner.tsv VIEWS_LIB=$(2)/tigress_ste_$$corner.lib VIEWS_CORNER=$$corner \
      VIEWS_WRAPPER=$(3)/wrapper.v VIEWS_TOP=tigress_ste_wrapper VIEWS_SDC=$$sdc \
      $(HANDOFF_STA) scripts/check_views.tcl > $(3)/lib_timer_$$corner.log 2>&1 || { tail -5 $(3)/lib_timer_$$corner.log; status=1; }; \
    python3 scripts/check_views.py slacks --view $(3)/lib_$$corner.tsv --flat $(3)/flat_$$corner.tsv \
      --netlist $(HANDOFF_DIR)/netlist/tigress_ste.v --label "$(HANDOFF_VIEW_MODE) $$corner, place-and-route tool" || status=1; \
    python3 scripts/check_views.py slacks --view $(3)/lib_timer_$$corner.tsv --flat $(3)/flat_$$corner.tsv \
      --netlist $(HANDOFF_DIR)/netlist/tigress_ste.v --label "$(HANDOFF_VIEW_MODE) $$corner, timer" || status=1; \
    python3 scripts/check_views.py resolved --resolved $(3)/flat_$$corner.tsv \
      --mode $(HANDOFF_DIR)/timing/ports_$(HANDOFF_VIEW_MODE)_$$corner.tsv \
      --netlist $(HANDOFF_DIR)/netlist/tigress_ste.v --label "$(HANDOFF_VIEW_MODE) $$corner" || status=1; \
  done; exit $$status )

# The outputs under the stand-alone SDC of each corner, which count from the clock port as the
# integration times them: flat timing of the final layout, every output slack met
CHECK_OUTPUTS_DIR = $(CHECK_DIR)/outputs
.PHONY: check-outputs
check-outputs:
	@test -f $(HANDOFF_DIR)/handoff.log || { echo "check-outputs: no hand-off constraints in $(HANDOFF_DIR), run make handoff"; exit 1; }
	@rm -rf $(CHECK_OUTPUTS_DIR) && mkdir -p $(CHECK_OUTPUTS_DIR)
	@$(call check_views_flat,$(CHECK_OUTPUTS_DIR))
	python3 scripts/check_views.py standalone --flat $(foreach corner,$(HANDOFF_VIEW_CORNERS),$(CHECK_OUTPUTS_DIR)/flat_$(corner).tsv) \
	  --netlist $(HANDOFF_DIR)/netlist/tigress_ste.v --label "$(HANDOFF_VIEW_MODE) outputs"

check-views:
	@test -f $(HANDOFF_DIR)/handoff.log || { echo "check-views: no hand-off views in $(HANDOFF_DIR), run make handoff"; exit 1; }
	@rm -rf $(CHECK_VIEWS_DIR)
	@$(call check_views,$(VIEWS_DIR)/tigress_ste.lef,$(VIEWS_DIR),$(CHECK_VIEWS_DIR)) \
	  && echo "check-views: PASS: the views in $(VIEWS_DIR)/ read back as the final layout times" \
	  || { echo "check-views: FAIL"; exit 1; }

# The check must fail on deliberately broken views, each for its own reason
check-views-bad:
	@test -f $(HANDOFF_DIR)/handoff.log || { echo "check-views-bad: no hand-off views in $(HANDOFF_DIR), run make handoff"; exit 1; }
	@rm -rf $(CHECK_VIEWS_BAD_DIR) && mkdir -p $(CHECK_VIEWS_BAD_DIR)/views
	python3 tests/cases/check_views/break_views.py --views $(VIEWS_DIR) --out $(CHECK_VIEWS_BAD_DIR)/views
	@# Reuse the flat timing of check-views where it is of this hand-off's layout
	@for corner in $(HANDOFF_VIEW_CORNERS); do \
	  if [ $(CHECK_VIEWS_DIR)/flat_$$corner.tsv -nt $(HANDOFF_LAYOUT)/final.def ]; then cp $(CHECK_VIEWS_DIR)/flat_$$corner.tsv $(CHECK_VIEWS_BAD_DIR)/; fi; done
	@if $(call check_views,$(CHECK_VIEWS_BAD_DIR)/views/tigress_ste.lef,$(CHECK_VIEWS_BAD_DIR)/views,$(CHECK_VIEWS_BAD_DIR)) \
	  > $(CHECK_VIEWS_BAD_DIR)/check.log 2>&1; then \
	  echo "check-views-bad: FAIL: the broken views passed, see $(CHECK_VIEWS_BAD_DIR)/check.log"; exit 1; fi
	@status=0; while IFS= read -r expected; do \
	  if grep -q -F -e "$$expected" $(CHECK_VIEWS_BAD_DIR)/check.log; then echo "check-views-bad: caught: $$expected"; \
	  else echo "check-views-bad: FAIL: not caught: $$expected"; status=1; fi; \
	done < $(CHECK_VIEWS_BAD_DIR)/views/expected.txt; \
	if [ $$status -eq 0 ]; then echo "check-views-bad: PASS: the check failed on every broken view"; fi; exit $$status
