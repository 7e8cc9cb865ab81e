# ============================================================================
# checks.mk: equivalence, slack and router checks of the levels
# ============================================================================

.PHONY: equiv equiv-slice equiv-top slack-slice slack-top slack-routed-slice slack-routed-top \
        check-slack-selftest

# ============================================================================
# Equivalence with the RTL
# ============================================================================
# The routed netlists by default; EQUIV_SLICE_NETLIST and EQUIV_TOP_NETLIST
# name another.
equiv-slice: $(EQUIV_SLICE_NETLIST)
	$(EQUIV_SLICE)

equiv-top: $(EQUIV_TOP_NETLIST)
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

# Routed levels: setup at SS and hold at SS and FF, on extracted wires
slack-routed-slice:
	$(CHECK_SLACK) --level $(SLICE) --report $(SLICE_DIR)/reports/6_final_timing.rpt --checks setup,hold

slack-routed-top:
	$(CHECK_SLACK) --level $(TOP) --report $(TOP_DIR)/reports/6_fix_worst.rpt --checks setup,hold

# Each case is a level, a report, a pending list, the checks and the exit
# that it must give.
check-slack-selftest:
	@for case in "slice met.rpt pending_other setup 0" "slice missed.rpt pending_listed setup 1" \
	             "slice missed.rpt pending_other setup 1" "slice unconstrained.rpt pending_listed setup 1" \
	             "slice truncated.rpt pending_listed setup 1" "slice absent.rpt pending_listed setup 1" \
	             "slice routed_met.rpt pending_other setup,hold 0" "slice hold_missed.rpt pending_other setup,hold 1" \
	             "slice hold_missed.rpt pending_listed setup,hold 1" "slice no_hold.rpt pending_listed setup,hold 1" \
	             "slice garbled_line.rpt pending_listed setup,hold 1" \
	             "slice missed.rpt pending_flow setup 0" "slice hold_missed.rpt pending_flow setup,hold 1" \
	             "slice missed.rpt pending_flow_unparsed setup 1" \
	             "slice routed_met.rpt pending_flow_unparsed setup,hold 1" \
	             "top top_setup_within.rpt pending_project setup,hold 0" \
	             "top top_setup_beyond.rpt pending_project setup,hold 1" \
	             "top top_missed.rpt pending_project setup,hold 1"; do \
	    set -- $$case; \
	    level=$(SLICE); [ $$1 = top ] && level=$(TOP); \
	    $(CHECK_SLACK) --level $$level --report $(SLACK_CASES)/$$2 --pending $(SLACK_CASES)/$$3 --checks $$4; \
	    status=$$?; \
	    if [ $$status -ne $$5 ]; then echo "$$2 at $$level with $$3 ($$4): exit $$status, but must be $$5"; exit 1; fi; \
	    echo "$$2 at $$level with $$3 ($$4): exit $$status as it must"; \
	done

# ============================================================================
# Router violations of the routed levels
# ============================================================================
CHECK_ROUTE  := python3 scripts/check_route_drc.py
ROUTE_CASES  := tests/cases/check_route

.PHONY: route-drc-slice route-drc-top check-route-selftest

route-drc-slice:
	$(CHECK_ROUTE) --level $(SLICE) --report $(SLICE_DIR)/reports/5_route_drc.rpt

route-drc-top:
	$(CHECK_ROUTE) --level $(TOP) --report $(TOP_DIR)/reports/6_fix_route_drc.rpt

# Each case is a report, a pending list and the exit that it must give.
check-route-selftest:
	@for case in "clean.rpt pending_other 0" "violations.rpt pending_other 1" \
	             "violations.rpt pending_listed 0" "garbled.rpt pending_listed 1" \
	             "absent.rpt pending_listed 1"; do \
	    set -- $$case; \
	    $(CHECK_ROUTE) --level $(SLICE) --report $(ROUTE_CASES)/$$1 --pending $(ROUTE_CASES)/$$2; \
	    status=$$?; \
	    if [ $$status -ne $$3 ]; then echo "$$1 with $$2: exit $$status, but must be $$3"; exit 1; fi; \
	    echo "$$1 with $$2: exit $$status as it must"; \
	done

# ============================================================================
# M4 spacing at the register files' pin edges
# ============================================================================
# The register file's abstract keeps its signal pins 24 nm from its own M4
# supply strips. The check fails on any spacing under 40 nm there that a
# wire or cell outside the bank takes part in.
CHECK_PIN_SPACING := python3 scripts/check_macro_pin_spacing.py
PIN_SPACING_CASES := tests/cases/drc
PIN_SPACING_DIR   := $(BUILD)/pin_spacing_selftest

.PHONY: pin-spacing-slice pin-spacing-top pin-spacing-selftest

pin-spacing-slice: $(SLICE_DIR)/6_final.gds
	$(CHECK_PIN_SPACING) $< --top $(SLICE)

pin-spacing-top: $(TOP_DIR)/6_final.gds
	$(CHECK_PIN_SPACING) $< --top $(TOP)

pin-spacing-selftest:
	@mkdir -p $(PIN_SPACING_DIR)
	python3 $(PIN_SPACING_CASES)/make_pin_spacing_cases.py $(PIN_SPACING_DIR)/good.gds $(PIN_SPACING_DIR)/bad.gds
	$(CHECK_PIN_SPACING) $(PIN_SPACING_DIR)/good.gds --top $(SLICE)
	@if $(CHECK_PIN_SPACING) $(PIN_SPACING_DIR)/bad.gds --top $(SLICE); then \
	    echo "pin spacing: the bad case passed"; exit 1; \
	fi
	@echo "pin spacing: the bad case fails as it must"
