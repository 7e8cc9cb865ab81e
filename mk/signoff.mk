# ============================================================================
# signoff.mk: whole sign-off of both levels and the project's own checks
# ============================================================================

# Runs outside CI: it builds every level to GDS from a clean checkout and
# takes about an hour and a half on 15 cores. The slice is signed off before
# the top, whose levels check reads the slice's run.
SIGNOFF_JOBS ?= 4
SIGNOFF_OUT  := $(BUILD)/signoff

.PHONY: signoff signoff-slice signoff-top signoff-own bump-sources

signoff: signoff-slice signoff-top signoff-own

signoff-slice: gds-slice views-slice
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) signoff/sge_slice.toml 2>&1 | tee $(SLICE_DIR)/logs/signoff.log

signoff-top: signoff-slice gds-top
	python3 scripts/bump_sources.py --def $(TOP_DIR)/6_final.def --config signoff/sge_top.toml --check
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) signoff/sge_top.toml 2>&1 | tee $(TOP_DIR)/logs/signoff.log

# The feed points follow the top's M9 straps, so they are written again
# whenever the top's grid moves. The routed top is read as it stands.
bump-sources:
	python3 scripts/bump_sources.py --def $(TOP_DIR)/6_final.def --config signoff/sge_top.toml

# Own checks of what the sign-off does not measure
signoff-own: signoff-slice signoff-top
	$(MAKE) --no-print-directory slack-routed-slice slack-routed-top route-drc-slice route-drc-top \
	    reset-x equiv
