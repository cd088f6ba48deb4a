# Continuous integration: the test command of the README

CI_DIR = $(BUILD)/ci
CI_SIGNOFF = signoff run signoff/tigress_ste.toml

.PHONY: ci ci-bench ci-units ci-early ci-layout

# Run every check of a landing
ci: CHECK_DEF = $(BUILD)/layout/final.def
ci: tools-check lump-spef-selftest ci-bench bench-own ci-units ci-layout check-selftest check-layout check-layout-bad ci-early check-floorplan check-floorplan-bad check-longlife check-slvt check-trunk equiv-layout
	@echo "ci: PASS"

# Run the testbench and the mutants under the sign-off command
ci-bench:
	$(CI_SIGNOFF) --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(CI_DIR)/bench

# Run the unit benches and the block's own benches of the saturation clear, the tile rate and the reset latency
ci-units: unit-front unit-corr unit-top sat-clear rate reset-latency

# Lay out the full design through detailed routing, the ECO on it and the final stage
ci-layout: synth
	$(MAKE) $(BUILD)/layout/final.def

# Hold the placed design to its constraints in both modes
ci-early: ci-layout
	$(CI_SIGNOFF) --early $(BUILD)/layout/place.def -j $(THREADS) --out $(CI_DIR)/early
