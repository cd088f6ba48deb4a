# Unit testbench of the phase correlator

UNIT_CORR_DIR := $(BUILD)/corr
UNIT_CORR_RTL := rtl/clock_gate.sv rtl/sram_256x128.sv models/fakeram_256x128.sv \
  rtl/complex_multiplier.sv rtl/corr_sdf_stage.sv rtl/corr_twiddle_rom.sv rtl/fft_engine.sv \
  rtl/corr_prescale.sv rtl/corr_normalize.sv rtl/corr_intake.sv rtl/corr_convert.sv rtl/corr_peak_fit.sv \
  rtl/phase_correlator.sv
UNIT_CORR_SIM := verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style
UNIT_CORR_SETS := corr corr_edge

.PHONY: unit-corr corr-vectors

# Build the bench and run every vector set, passing only when each set ends on
# its PASS line with a clean exit
unit-corr:
	mkdir -p $(UNIT_CORR_DIR)
	@echo "unit-corr: building"
	$(UNIT_CORR_SIM) --top-module phase_correlator_tb -Mdir $(UNIT_CORR_DIR)/obj -o corr_tb \
	  tb/unit/ICGx2_ASAP7_75t_R.sv $(UNIT_CORR_RTL) tb/unit/phase_correlator_tb.sv \
	  > $(UNIT_CORR_DIR)/build.log 2>&1 || { tail -n 20 $(UNIT_CORR_DIR)/build.log; exit 1; }
	@status=0; for set in $(UNIT_CORR_SETS); do \
	  echo "unit-corr: running the $$set vectors, log in $(UNIT_CORR_DIR)/$$set.log"; \
	  $(UNIT_CORR_DIR)/obj/corr_tb +pairs=tests/cases/$${set}_pairs.hex +expect=tests/cases/$${set}_expect.hex \
	    +count=tests/cases/$${set}_count.hex 2>&1 | tee $(UNIT_CORR_DIR)/$$set.log; \
	  if [ $${PIPESTATUS[0]} -eq 0 ] && grep -q "phase_correlator_tb: PASS" $(UNIT_CORR_DIR)/$$set.log; then \
	    echo "unit-corr: $$set passed"; \
	  else \
	    echo "unit-corr: $$set FAILED"; status=1; \
	  fi; \
	done; exit $$status

# Regenerate the correlator vectors from the model
corr-vectors:
	python3 model/correlator.py --check
	python3 model/correlator.py tests/cases
