# Sign-off: a clean rebuild to GDS, the sign-off command and the own checks

.PHONY: signoff signoff-run

# Rebuild the level from its sources and judge it. Every check runs even after one fails, so that
# the run records each result; the target fails if any did.
signoff: synth
	$(MAKE) gds
	$(MAKE) handoff HANDOFF_REPORTS=0
	@status=0; \
	  $(MAKE) -k signoff-run checks equiv check-outputs CHECK_DEF=$(BUILD)/layout/final.def || status=1; \
	  $(MAKE) handoff-reports || status=1; \
	  if [ $$status -ne 0 ]; then echo "signoff: a check failed, see above"; exit 1; fi

# SIGNOFF_FLAGS=--release judges the release run; SIGNOFF_JOBS sets its parallel groups
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=

signoff-run:
	signoff run signoff/tigress_ste.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/tigress_ste
