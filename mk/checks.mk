# ============================================================================
# checks.mk: equivalence and slack of the placed levels
# ============================================================================

.PHONY: equiv equiv-slice equiv-top slack-slice slack-top check-slack-selftest

# ============================================================================
# Equivalence with the RTL
# ============================================================================
equiv-slice: $(SLICE_DIR)/3_place.odb
	$(EQUIV_SLICE)

equiv-top: $(TOP_DIR)/placed.odb
	$(EQUIV_TOP)

# The top is tried even when the slice fails, and the target fails unless
# both prove.
equiv:
	@rm -f $(EQUIV_ROOT)/$(SLICE)/result.txt $(EQUIV_ROOT)/$(TOP)/result.txt
	@status=0; \
	for level in slice top; do $(MAKE) --no-print-directory equiv-$$level || status=1; done; \
	cat $(EQUIV_ROOT)/$(SLICE)/result.txt $(EQUIV_ROOT)/$(TOP)/result.txt 2>/dev/null; \
	exit $$status

# ============================================================================
# Setup slack after placement
# ============================================================================
CHECK_SLACK  := python3 scripts/check_slack.py
SLACK_CASES  := tests/cases/check_slack

slack-slice:
	$(CHECK_SLACK) --level $(SLICE) --report $(SLICE_DIR)/reports/3_place_timing.rpt

slack-top:
	$(CHECK_SLACK) --level $(TOP) --report $(TOP_DIR)/place_timing.rpt

# Each case is a report, a pending list and the exit that it must give.
check-slack-selftest:
	@for case in "met.rpt pending_other 0" "missed.rpt pending_listed 0" \
	             "missed.rpt pending_other 1" "unconstrained.rpt pending_listed 1" \
	             "truncated.rpt pending_listed 1" "absent.rpt pending_listed 1"; do \
	    set -- $$case; \
	    $(CHECK_SLACK) --level $(SLICE) --report $(SLACK_CASES)/$$1 --pending $(SLACK_CASES)/$$2; \
	    status=$$?; \
	    if [ $$status -ne $$3 ]; then echo "$$1 with $$2: exit $$status, but must be $$3"; exit 1; fi; \
	    echo "$$1 with $$2: exit $$status as it must"; \
	done
