# Unit testbenches of the update crossbar, bank units and block sequencer

UNIT_BANKS_DIR := $(BUILD)/unit-banks
UNIT_BANKS_RTL := rtl/update_crossbar.sv rtl/bank_unit.sv rtl/block_sequencer.sv
UNIT_BANKS_LIBS := rtl/clock_gate.sv rtl/reset_pipe.sv rtl/sram_256x64.sv models/fakeram_256x64.sv \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
UNIT_BANKS_WAIVER := $(UNIT_BANKS_DIR)/kit_cells.vlt
UNIT_BANKS_VERILATOR := verilator -Wno-SPECIFYIGN -Wno-TIMESCALEMOD $(UNIT_BANKS_WAIVER)
UNIT_BANKS_BUILD := $(UNIT_BANKS_VERILATOR) --binary --timing --assert -j 2 -Wno-fatal

# The bank bench starts from random flops and memory, and the X read data of
# the memory model takes a random value in place of zero, so that a stale read
# shows in the result.
UNIT_BANKS_GATE_FLAGS := --x-assign unique --x-initial unique

# Runs as name:bench:plusargs, the bench being lanes8, lanes4 or gate
UNIT_BANKS_RUNS := \
  gate1:gate:+verilator+rand+reset+2+seed=1 \
  gate2:gate:+verilator+rand+reset+2+verilator+seed+7+seed=7+repeats=64 \
  gaps8:lanes8:+tiles=3 \
  wrap8:lanes8:+tiles=2+shape=1+refill_hold=300 \
  full8:lanes8:+tiles=1+shape=1+lane_gap=0+refill_gap=0+drain_stall=0 \
  race4:lanes4:+tiles=1+lane_gap=0+refill_gap=60+drain_stall=0+seed=4 \
  gaps4:lanes4:+tiles=1+seed=2 \
  wrap4:lanes4:+tiles=2+shape=1+refill_hold=300+seed=3

.PHONY: unit-banks unit-banks-bad lint-banks

unit-banks: lint-banks
	@for lanes in 8 4; do \
	  echo "unit-banks: building the bench with $$lanes lanes"; \
	  $(UNIT_BANKS_BUILD) -GLANES=$$lanes --top-module bank_tb -Mdir $(UNIT_BANKS_DIR)/lanes$$lanes -o bench \
	    $(UNIT_BANKS_LIBS) $(UNIT_BANKS_RTL) tb/unit/bank_tb.sv \
	    > $(UNIT_BANKS_DIR)/build$$lanes.log 2>&1 || { tail -20 $(UNIT_BANKS_DIR)/build$$lanes.log; exit 1; }; \
	done
	@echo "unit-banks: building the bank unit bench"
	@$(UNIT_BANKS_BUILD) $(UNIT_BANKS_GATE_FLAGS) --top-module bank_gate_tb -Mdir $(UNIT_BANKS_DIR)/gate -o bench \
	  $(UNIT_BANKS_LIBS) rtl/bank_unit.sv tb/unit/bank_gate_tb.sv \
	  > $(UNIT_BANKS_DIR)/build_gate.log 2>&1 || { tail -20 $(UNIT_BANKS_DIR)/build_gate.log; exit 1; }
	@# Split the plusargs before each +name= and +verilator+, which keeps the simulator's own options whole
	@for run in $(UNIT_BANKS_RUNS); do \
	  name=$${run%%:*}; rest=$${run#*:}; bench=$${rest%%:*}; args=$$(echo $${rest#*:} | sed 's/+\([a-z_]*=\|verilator+\)/ +\1/g'); \
	  echo "unit-banks: run $$name"; \
	  start=$$SECONDS; \
	  $(UNIT_BANKS_DIR)/$$bench/bench $$args > $(UNIT_BANKS_DIR)/$$name.log 2>&1; status=$$?; \
	  grep -E "^bank_(gate_)?tb: " $(UNIT_BANKS_DIR)/$$name.log; \
	  if [ $$status -ne 0 ] || ! grep -qE "^bank_(gate_)?tb: PASS$$" $(UNIT_BANKS_DIR)/$$name.log; then \
	    echo "unit-banks: run $$name FAILED"; tail -5 $(UNIT_BANKS_DIR)/$$name.log; exit 1; fi; \
	  echo "unit-banks: run $$name passed in $$((SECONDS - start)) s"; \
	done
	@$(MAKE) --no-print-directory unit-banks-bad
	@echo "unit-banks: PASS"

# Lint the units at both lane counts
lint-banks: $(UNIT_BANKS_WAIVER)
	$(UNIT_BANKS_VERILATOR) --lint-only -Wall --top-module bank_unit rtl/bank_unit.sv $(UNIT_BANKS_LIBS)
	$(UNIT_BANKS_VERILATOR) --lint-only -Wall --top-module block_sequencer rtl/block_sequencer.sv $(UNIT_BANKS_LIBS)
	@for lanes in 8 4; do \
	  $(UNIT_BANKS_VERILATOR) --lint-only -Wall -GLANES=$$lanes --top-module update_crossbar \
	    rtl/update_crossbar.sv $(UNIT_BANKS_LIBS) || exit 1; \
	done
	@echo "lint-banks: clean"

# Waive the kit's cell models, and the reset watch flops of the assertions
# The watch flops start from their declared value on purpose, because they must
# judge a start before any reset, and synthesis drops them.
$(UNIT_BANKS_WAIVER): mk/unit_banks.mk
	@mkdir -p $(UNIT_BANKS_DIR)
	@printf '`verilator_config\nlint_off -file "*/asap7sc7p5t_*"\n' > $@
	@printf 'lint_off -rule PROCASSINIT -file "*rtl/*.sv" -match "*%s"\n' "'reset_history'" "'reset_seen'" >> $@

# Broken copies of the units, each with the unit file, the bench, its plusargs,
# the text that its failing log must hold and the text that it must not hold
# The first three must trip a gate assertion. The others leave every assertion
# quiet, and only the checks of the benches themselves can catch them.
UNIT_BANKS_MUTANTS := memory accumulate stage2 stale_read drain_hold force scan group crossbar_force

UNIT_BANKS_BAD_memory := bank_unit.sv bank_gate_tb
UNIT_BANKS_BAD_memory_SED := /mem_gate_enable <=/s/ | acc_valid//
UNIT_BANKS_BAD_memory_ARGS := +verilator+rand+reset+2
UNIT_BANKS_BAD_memory_HOLDS := Assertion failed in bank_gate_tb\.u_dut\.memory_gate_open
UNIT_BANKS_BAD_memory_SAYS := the broken enable failed memory_gate_open, as it must

UNIT_BANKS_BAD_accumulate := bank_unit.sv bank_gate_tb
UNIT_BANKS_BAD_accumulate_SED := /acc_gate_enable <=/s/ | refill_valid//
UNIT_BANKS_BAD_accumulate_ARGS := +verilator+rand+reset+2
UNIT_BANKS_BAD_accumulate_HOLDS := Assertion failed in bank_gate_tb\.u_dut\.acc_gate_open
UNIT_BANKS_BAD_accumulate_SAYS := the broken enable failed acc_gate_open, as it must

UNIT_BANKS_BAD_stage2 := update_crossbar.sv bank_tb
UNIT_BANKS_BAD_stage2_SED := s/| (dr_valid & (dr_quad == 3.(q)))//
UNIT_BANKS_BAD_stage2_ARGS := +tiles=1
UNIT_BANKS_BAD_stage2_HOLDS := Assertion failed in bank_tb\.u_crossbar\.g_quad\[[0-7]\]\.s2_gate_covers_words
UNIT_BANKS_BAD_stage2_SAYS := the broken stage 2 enable failed s2_gate_covers_words, as it must

UNIT_BANKS_BAD_stale_read := bank_unit.sv bank_gate_tb
UNIT_BANKS_BAD_stale_read_SED := s/^    acc_read <= /    if (arb_valid) acc_read <= /
UNIT_BANKS_BAD_stale_read_ARGS := +verilator+rand+reset+2
UNIT_BANKS_BAD_stale_read_HOLDS := FAIL [0-9]+ errors, [1-9][0-9]* in drain data
UNIT_BANKS_BAD_stale_read_LACKS := Assertion failed in bank_gate_tb\.u_dut\.
UNIT_BANKS_BAD_stale_read_SAYS := refill words written with a stale acc_read failed the drain check, as they must

UNIT_BANKS_BAD_drain_hold := bank_unit.sv bank_gate_tb
UNIT_BANKS_BAD_drain_hold_SED := /drain_gate_enable <=/s/drain_go;/drain_go | drain_full;/
UNIT_BANKS_BAD_drain_hold_ARGS := +verilator+rand+reset+2
UNIT_BANKS_BAD_drain_hold_HOLDS := FAIL [0-9]+ errors, [1-9][0-9]* in drain data
UNIT_BANKS_BAD_drain_hold_LACKS := Assertion failed in bank_gate_tb\.u_dut\.
UNIT_BANKS_BAD_drain_hold_SAYS := a drain gate that opens while data waits failed the drain check, as it must

UNIT_BANKS_BAD_force := bank_unit.sv bank_gate_tb
UNIT_BANKS_BAD_force_SED := /_gate_enable <=/s/cg_force | //
UNIT_BANKS_BAD_force_ARGS := +verilator+rand+reset+2
UNIT_BANKS_BAD_force_HOLDS := ERROR [a-z-]+ gate closed while cg_force was high
UNIT_BANKS_BAD_force_LACKS := Assertion failed in bank_gate_tb\.u_dut\.
UNIT_BANKS_BAD_force_SAYS := gates that cg_force leaves closed failed the gate watch, as they must

UNIT_BANKS_BAD_scan := bank_unit.sv bank_gate_tb
UNIT_BANKS_BAD_scan_SED := s/\.test_enable (scan_en)/.test_enable (cg_force)/
UNIT_BANKS_BAD_scan_ARGS := +verilator+rand+reset+2
UNIT_BANKS_BAD_scan_HOLDS := ERROR [a-z-]+ gate passed no edge while enabled
UNIT_BANKS_BAD_scan_LACKS := Assertion failed in bank_gate_tb\.u_dut\.
UNIT_BANKS_BAD_scan_SAYS := gates whose test enable misses scan_en failed the gate watch, as they must

UNIT_BANKS_BAD_group := bank_unit.sv bank_gate_tb
UNIT_BANKS_BAD_group_SED := s/_gate_enable & group_enable;/_gate_enable;/
UNIT_BANKS_BAD_group_ARGS := +verilator+rand+reset+2
UNIT_BANKS_BAD_group_HOLDS := ERROR [a-z-]+ gate open while the group gate is closed
UNIT_BANKS_BAD_group_LACKS := Assertion failed in bank_gate_tb\.u_dut\.
UNIT_BANKS_BAD_group_SAYS := gates that ignore the group enable failed the gate watch, as they must

UNIT_BANKS_BAD_crossbar_force := update_crossbar.sv bank_tb
UNIT_BANKS_BAD_crossbar_force_SED := s/lr_valid | cg_force;/lr_valid;/; s/= refill_take | cg_force;/= refill_take;/; \
  s/s1_lane_gate_enable <= cg_force | /s1_lane_gate_enable <= /; s/s2_gate_enable <= cg_force$$/s2_gate_enable <= scan_en/
UNIT_BANKS_BAD_crossbar_force_ARGS := +tiles=1 +shape=1 +lane_gap=0 +refill_gap=0 +drain_stall=0
UNIT_BANKS_BAD_crossbar_force_HOLDS := ERROR a gate is closed while cg_force is high
UNIT_BANKS_BAD_crossbar_force_LACKS := Assertion failed in bank_tb\.
UNIT_BANKS_BAD_crossbar_force_SAYS := crossbar gates that cg_force leaves closed failed the bench's reset check, as they must

.NOTPARALLEL: unit-banks-bad

unit-banks-bad: $(addprefix unit-banks-bad-,$(UNIT_BANKS_MUTANTS))
	@echo "unit-banks-bad: PASS"

# Build a bench against a broken copy of one unit and require its run to fail
unit-banks-bad-%: $(UNIT_BANKS_WAIVER)
	@echo "unit-banks-bad: $*, $(word 1,$(UNIT_BANKS_BAD_$*)) edited with sed '$(UNIT_BANKS_BAD_$*_SED)'"
	@mkdir -p $(UNIT_BANKS_DIR)/bad/$*
	@sed '$(UNIT_BANKS_BAD_$*_SED)' rtl/$(word 1,$(UNIT_BANKS_BAD_$*)) > $(UNIT_BANKS_DIR)/bad/$*/$(word 1,$(UNIT_BANKS_BAD_$*))
	@if cmp -s rtl/$(word 1,$(UNIT_BANKS_BAD_$*)) $(UNIT_BANKS_DIR)/bad/$*/$(word 1,$(UNIT_BANKS_BAD_$*)); then \
	  echo "unit-banks-bad: FAIL, the sed script left the copy unchanged"; exit 1; fi
	@diff rtl/$(word 1,$(UNIT_BANKS_BAD_$*)) $(UNIT_BANKS_DIR)/bad/$*/$(word 1,$(UNIT_BANKS_BAD_$*)) | grep '^[<>]'
	@$(UNIT_BANKS_BUILD) $(if $(filter bank_gate_tb,$(UNIT_BANKS_BAD_$*)),$(UNIT_BANKS_GATE_FLAGS)) \
	  --top-module $(word 2,$(UNIT_BANKS_BAD_$*)) -Mdir $(UNIT_BANKS_DIR)/bad/$* -o bench $(UNIT_BANKS_LIBS) \
	  $(filter-out rtl/$(word 1,$(UNIT_BANKS_BAD_$*)),$(UNIT_BANKS_RTL)) $(UNIT_BANKS_DIR)/bad/$*/$(word 1,$(UNIT_BANKS_BAD_$*)) \
	  tb/unit/$(word 2,$(UNIT_BANKS_BAD_$*)).sv > $(UNIT_BANKS_DIR)/bad/$*.build.log 2>&1 \
	  || { tail -20 $(UNIT_BANKS_DIR)/bad/$*.build.log; echo "unit-banks-bad: FAIL, the broken copy did not build"; exit 1; }
	@if $(UNIT_BANKS_DIR)/bad/$*/bench $(UNIT_BANKS_BAD_$*_ARGS) > $(UNIT_BANKS_DIR)/bad/$*.log 2>&1; then \
	  echo "unit-banks-bad: FAIL, the run passed with $*"; exit 1; fi
	@grep -E "^bank_(gate_)?tb: (ERROR|FAIL)|Assertion failed in .*\.u_" $(UNIT_BANKS_DIR)/bad/$*.log | head -4
	@grep -qE '$(UNIT_BANKS_BAD_$*_HOLDS)' $(UNIT_BANKS_DIR)/bad/$*.log || { \
	  echo "unit-banks-bad: FAIL, the run with $* failed without '$(UNIT_BANKS_BAD_$*_HOLDS)'"; exit 1; }
	@if [ -n '$(UNIT_BANKS_BAD_$*_LACKS)' ] && grep -qE '$(UNIT_BANKS_BAD_$*_LACKS)' $(UNIT_BANKS_DIR)/bad/$*.log; then \
	  echo "unit-banks-bad: FAIL, the run with $* also printed '$(UNIT_BANKS_BAD_$*_LACKS)'"; exit 1; fi
	@echo "unit-banks-bad: $(UNIT_BANKS_BAD_$*_SAYS)"
