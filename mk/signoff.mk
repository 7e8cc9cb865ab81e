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
	python3 scripts/bump_sources.py --def $(ECO_TOP_DIR)/6_final.def --config signoff/sge_top_eco.toml --check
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
	python3 scripts/bump_sources.py --def $(ECO_TOP_DIR)/6_final.def --config signoff/sge_top_eco.toml

# ============================================================================
# Own checks of what the sign-off does not measure
# ============================================================================
# Each check runs on the frozen and the ECO level of both slice and top,
# where it applies, and every check runs even when one before it fails.
# The frozen levels' Vt mix is taken on their routed netlists. Flat timing
# reads the netlists and parasitics of the sign-off runs, the frozen ones
# and then the ECO ones.
SIGNOFF_OWN_CHECKS := slack-routed-slice slack-routed-top route-drc-slice route-drc-top \
                      reset-x equiv banned-check count-changes drop-top \
                      scan-shift-slice scan-shift-top scan-shift-slice-eco scan-shift-top-eco \
                      cell-mix-slice cell-mix-top cell-mix-slice-eco cell-mix-top-eco \
                      check-floorplan-slice check-floorplan-top check-floorplan-slice-eco \
                      check-floorplan-top-eco pin-spacing-slice pin-spacing-top pin-spacing-slice-eco \
                      pin-spacing-top-eco
SIGNOFF_MIX         = SLICE_MIX_NETLIST=$(SLICE_DIR)/6_final.v TOP_MIX_NETLIST=$(TOP_DIR)/6_final.v
SIGNOFF_FLAT_STAGES := signoff eco

signoff-own: signoff-slice signoff-top signoff-slice-eco signoff-top-eco
	@status=0; \
	$(MAKE) --no-print-directory -k $(SIGNOFF_OWN_CHECKS) $(SIGNOFF_MIX) || status=1; \
	for stage in $(SIGNOFF_FLAT_STAGES); do \
	    $(MAKE) --no-print-directory flat-timing TIMING_STAGE=$$stage || status=1; \
	done; \
	exit $$status

# ============================================================================
# Top drop with the slices' pin currents
# ============================================================================
# The sign-off gives each slice's current to its pins at the one point of
# each pin nearest the slice's centre. This analysis draws it where the
# slice's own drop analysis draws it from its pins, with the top's cells at
# a sign-off power run of the top. DROP_STAGE=frozen takes the frozen top.
DROP_STAGE     ?= eco
DROP_LIMIT_PCT ?= 2.0
ifeq ($(DROP_STAGE),eco)
DROP_DB        ?= $(ECO_TOP_DIR)/6_final.odb
DROP_POWER     ?= $(SIGNOFF_OUT)/sge_top_eco/power/instances.tsv
DROP_SLICE_IR  ?= $(SIGNOFF_OUT)/sge_slice_eco/ir
DROP_CONFIG    ?= signoff/sge_top_eco.toml
else ifeq ($(DROP_STAGE),frozen)
DROP_DB        ?= $(TOP_DIR)/6_final.odb
DROP_POWER     ?= $(SIGNOFF_OUT)/sge_top/power/instances.tsv
DROP_SLICE_IR  ?= $(SIGNOFF_OUT)/sge_slice/ir
DROP_CONFIG    ?= signoff/sge_top.toml
else
$(error DROP_STAGE is '$(DROP_STAGE)', not eco or frozen)
endif
DROP_DIR       ?= $(BUILD)/drop/$(DROP_STAGE)

.PHONY: drop-top
drop-top:
	@mkdir -p $(DROP_DIR)
	python3 scripts/drop_inputs.py --power $(DROP_POWER) --slice-ir $(DROP_SLICE_IR) \
	    --config $(DROP_CONFIG) --out $(DROP_DIR)/inputs.tcl
	DROP_DB=$(abspath $(DROP_DB)) DROP_DIR=$(abspath $(DROP_DIR)) DROP_INPUTS=$(abspath $(DROP_DIR))/inputs.tcl \
	    DROP_LIMIT_PCT=$(DROP_LIMIT_PCT) $(PNR) flow/top/drop.tcl 2>&1 | tee $(DROP_DIR)/drop.log
