# Unit testbenches of the position solver and the register block
UNIT_TOP_DIR := $(BUILD)/unit_top
UNIT_TOP_SOLVER := tb/unit/ICGx2_ASAP7_75t_R.sv rtl/clock_gate.sv rtl/sram_128x64.sv \
  models/fakeram7_128x64.sv rtl/position_solver.sv tb/unit/position_solver_tb.sv

.PHONY: unit-top unit-cfg-regs unit-position-solver
unit-top: unit-cfg-regs unit-position-solver

# Run a bench and pass only on a clean exit with its PASS line: $(call unit_top_run,TOP,FILES)
unit_top_run = mkdir -p $(UNIT_TOP_DIR) && \
  echo "running $(1)" && \
  { $(SIM_CMD) sim --threads 2 --top $(1) $(2) > $(UNIT_TOP_DIR)/$(1).log 2>&1; status=$$?; } ; \
  tail -n 4 $(UNIT_TOP_DIR)/$(1).log ; \
  test $$status -eq 0 && grep -q '^PASS' $(UNIT_TOP_DIR)/$(1).log

unit-cfg-regs:
	@$(call unit_top_run,cfg_regs_tb,rtl/cfg_regs.sv tb/unit/cfg_regs_tb.sv)

unit-position-solver:
	@$(call unit_top_run,position_solver_tb,$(UNIT_TOP_SOLVER))
