# Unit testbenches of the tile ingress, row buffer and blend lanes

UNIT_FRONT_DIR := $(BUILD)/front
UNIT_FRONT_RTL := rtl/tile_ingress.sv rtl/tile_row_buffer.sv rtl/blend_lane.sv
UNIT_FRONT_CELLS := rtl/clock_gate.sv tb/unit/ICGx2_ASAP7_75t_R.sv
UNIT_FRONT_SIM := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style

.PHONY: unit-front lint-front

unit-front: lint-front
	@echo "unit-front: blend lane"
	$(UNIT_FRONT_SIM) --top-module blend_lane_tb -Mdir $(UNIT_FRONT_DIR)/lane -o lane_tb \
	  $(UNIT_FRONT_CELLS) rtl/blend_lane.sv tb/unit/blend_lane_tb.sv > $(UNIT_FRONT_DIR)/lane.build.log 2>&1
	$(UNIT_FRONT_DIR)/lane/lane_tb | tee $(UNIT_FRONT_DIR)/lane.log
	grep -q "blend_lane_tb: PASS" $(UNIT_FRONT_DIR)/lane.log
	@for lanes in 8 4; do \
	  echo "unit-front: row buffer with $$lanes lanes"; \
	  $(UNIT_FRONT_SIM) -GLANES=$$lanes --top-module tile_row_buffer_tb -Mdir $(UNIT_FRONT_DIR)/rb$$lanes -o rb_tb \
	    rtl/reset_pipe.sv $(UNIT_FRONT_CELLS) rtl/sram_256x128.sv models/fakeram_256x128.sv $(UNIT_FRONT_RTL) \
	    tb/unit/tile_row_buffer_tb.sv > $(UNIT_FRONT_DIR)/rb$$lanes.build.log 2>&1 || exit 1; \
	  $(UNIT_FRONT_DIR)/rb$$lanes/rb_tb | tee $(UNIT_FRONT_DIR)/rb$$lanes.log; \
	  grep -q "tile_row_buffer_tb: PASS" $(UNIT_FRONT_DIR)/rb$$lanes.log || exit 1; \
	done
	@echo "unit-front: PASS"

# Lint the units with the clock-gate cell model
# The assertion flops start from an initial value on purpose, so that a random
# start state cannot hide the first reset from the checks.
LINT_FRONT := verilator --lint-only -Wall -Wno-PROCASSINIT

lint-front:
	mkdir -p $(UNIT_FRONT_DIR)
	$(LINT_FRONT) --top-module tile_ingress rtl/tile_ingress.sv
	@for lanes in 8 4; do \
	  $(LINT_FRONT) -GLANES=$$lanes --top-module tile_row_buffer rtl/tile_row_buffer.sv \
	    rtl/sram_256x128.sv models/fakeram_256x128.sv $(UNIT_FRONT_CELLS) || exit 1; \
	done
	@for index in 0 1; do \
	  $(LINT_FRONT) -GINDEX=$$index --top-module blend_lane rtl/blend_lane.sv $(UNIT_FRONT_CELLS) || exit 1; \
	done
	@echo "lint-front: clean"
