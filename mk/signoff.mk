# Sign-off: a clean rebuild to GDS, the sign-off command and the own checks

.PHONY: signoff signoff-run

# Rebuild the level from its sources and judge it
signoff: synth
	$(MAKE) gds
	$(MAKE) handoff HANDOFF_REPORTS=0
	$(MAKE) signoff-run checks equiv CHECK_DEF=$(BUILD)/layout/final.def
	$(MAKE) handoff-reports

# SIGNOFF_FLAGS=--release judges the release run; SIGNOFF_JOBS sets its parallel groups
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=

signoff-run:
	signoff run signoff/tigress_ste.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/tigress_ste
