# Unit testbench of the update crossbar, bank units and block sequencer

UNIT_BANKS_DIR := $(BUILD)/unit-banks
UNIT_BANKS_RTL := rtl/update_crossbar.sv rtl/bank_unit.sv rtl/block_sequencer.sv
UNIT_BANKS_LIBS := rtl/clock_gate.sv rtl/reset_pipe.sv rtl/sram_256x64.sv models/fakeram_256x64.sv \
  $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
UNIT_BANKS_WAIVER := $(UNIT_BANKS_DIR)/kit_cells.vlt
UNIT_BANKS_VERILATOR := verilator -Wno-SPECIFYIGN -Wno-TIMESCALEMOD $(UNIT_BANKS_WAIVER)

# Runs as name:LANES:plusargs
UNIT_BANKS_RUNS := \
  gaps8:8:+tiles=3 \
  wrap8:8:+tiles=2+shape=1+refill_hold=300 \
  full8:8:+tiles=1+shape=1+lane_gap=0+refill_gap=0+drain_stall=0 \
  race4:4:+tiles=1+lane_gap=0+refill_gap=60+drain_stall=0+seed=4 \
  gaps4:4:+tiles=1+seed=2 \
  wrap4:4:+tiles=2+shape=1+refill_hold=300+seed=3

.PHONY: unit-banks lint-banks

unit-banks: lint-banks
	@for lanes in 8 4; do \
	  echo "unit-banks: building the bench with $$lanes lanes"; \
	  $(UNIT_BANKS_VERILATOR) --binary --timing --assert -j 2 -Wno-fatal -GLANES=$$lanes --top-module bank_tb \
	    -Mdir $(UNIT_BANKS_DIR)/lanes$$lanes -o bank_tb $(UNIT_BANKS_LIBS) $(UNIT_BANKS_RTL) tb/unit/bank_tb.sv \
	    > $(UNIT_BANKS_DIR)/build$$lanes.log 2>&1 || { tail -20 $(UNIT_BANKS_DIR)/build$$lanes.log; exit 1; }; \
	done
	@for run in $(UNIT_BANKS_RUNS); do \
	  name=$${run%%:*}; rest=$${run#*:}; lanes=$${rest%%:*}; args=$$(echo $${rest#*:} | sed 's/+/ +/g'); \
	  echo "unit-banks: run $$name"; \
	  $(UNIT_BANKS_DIR)/lanes$$lanes/bank_tb $$args > $(UNIT_BANKS_DIR)/$$name.log 2>&1; status=$$?; \
	  grep "^bank_tb" $(UNIT_BANKS_DIR)/$$name.log; \
	  if [ $$status -ne 0 ] || ! grep -q "bank_tb: PASS" $(UNIT_BANKS_DIR)/$$name.log; then \
	    echo "unit-banks: run $$name FAILED"; tail -5 $(UNIT_BANKS_DIR)/$$name.log; exit 1; fi; \
	done
	@echo "unit-banks: PASS"

# Lint the units at both lane counts
lint-banks:
	@mkdir -p $(UNIT_BANKS_DIR)
	@printf '`verilator_config\nlint_off -file "*/asap7sc7p5t_*"\n' > $(UNIT_BANKS_WAIVER)
	$(UNIT_BANKS_VERILATOR) --lint-only -Wall --top-module bank_unit rtl/bank_unit.sv rtl/sram_256x64.sv \
	  models/fakeram_256x64.sv
	$(UNIT_BANKS_VERILATOR) --lint-only -Wall --top-module block_sequencer rtl/block_sequencer.sv $(UNIT_BANKS_LIBS)
	@for lanes in 8 4; do \
	  $(UNIT_BANKS_VERILATOR) --lint-only -Wall -GLANES=$$lanes --top-module update_crossbar \
	    rtl/update_crossbar.sv $(UNIT_BANKS_LIBS) || exit 1; \
	done
	@echo "lint-banks: clean"
