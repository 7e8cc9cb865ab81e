# ============================================================================
# signoff.mk: whole sign-off of both levels and the project's own checks
# ============================================================================

# Runs outside CI: it builds every level to GDS from a clean checkout, the
# frozen databases and then the kit update's ECO databases, and runs the
# sign-off on each. The slice is signed off before the top, whose levels
# check reads the slice's run. The top's timing audit alone took about 53
# ports a minute in each mode (r15), some 6 hours for its 10,023 ports, at
# each of the two top configurations. It ends with the verdict of each run.
SIGNOFF_JOBS ?= 4
SIGNOFF_OUT  := $(BUILD)/signoff
SIGNOFF_LOGS  = $(SLICE_DIR)/logs/signoff.log $(TOP_DIR)/logs/signoff.log \
                $(ECO_SLICE_DIR)/logs/signoff.log $(ECO_TOP_DIR)/logs/signoff.log

.PHONY: signoff signoff-slice signoff-top signoff-slice-eco signoff-top-eco signoff-own signoff-summary \
        bump-sources

signoff: signoff-slice signoff-top signoff-slice-eco signoff-top-eco signoff-own
	$(MAKE) --no-print-directory signoff-summary

signoff-slice: gds-slice views-slice
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) signoff/sge_slice.toml 2>&1 | tee $(SLICE_DIR)/logs/signoff.log

signoff-top: signoff-slice gds-top
	python3 scripts/bump_sources.py --def $(TOP_DIR)/6_final.def --config signoff/sge_top.toml --check
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) signoff/sge_top.toml 2>&1 | tee $(TOP_DIR)/logs/signoff.log

# The ECO configurations, each after its frozen level
signoff-slice-eco: signoff-slice eco-gds-slice eco-views-slice
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) signoff/sge_slice_eco.toml 2>&1 | tee $(ECO_SLICE_DIR)/logs/signoff.log

signoff-top-eco: signoff-top signoff-slice-eco eco-gds-top
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) signoff/sge_top_eco.toml 2>&1 | tee $(ECO_TOP_DIR)/logs/signoff.log

# The last line of each run, and a failure if a run is missing or did not
# end in PASS or OPEN
signoff-summary:
	@status=0; \
	for log in $(SIGNOFF_LOGS); do \
	    verdict=$$(tail -n 1 $$log 2>/dev/null); \
	    echo "$$log: $${verdict:-no run}"; \
	    case "$$verdict" in "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;; *) status=1 ;; esac; \
	done; \
	exit $$status

# The feed points follow the top's M9 straps, so they are written again
# whenever the top's grid moves. The routed top is read as it stands.
bump-sources:
	python3 scripts/bump_sources.py --def $(TOP_DIR)/6_final.def --config signoff/sge_top.toml

# Own checks of what the sign-off does not measure
signoff-own: signoff-slice signoff-top signoff-slice-eco signoff-top-eco
	$(MAKE) --no-print-directory slack-routed-slice slack-routed-top route-drc-slice route-drc-top \
	    reset-x equiv banned-check count-changes
