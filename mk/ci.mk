# ============================================================================
# ci.mk: continuous integration steps and their summary
# ============================================================================

CI_DIR        := $(BUILD)/ci
CI_JOBS       ?= 4
CI_CHECKS     ?= lock,design,bench,coverage,mutants
SIGNOFF       ?= signoff
SIGNOFF_RUN    = $(SIGNOFF) run -j 4

CI_SLICE_DEF  ?= $(BUILD)/sge_slice/3_place.def
CI_TOP_DEF    ?= $(BUILD)/sge_top/placed.def

CI_STEPS      := tools lint selftests reset-x bench-mutants \
                 signoff-slice signoff-top \
                 place-slice place-top \
                 route-slice route-top \
                 slack-slice slack-top \
                 route-drc-slice route-drc-top \
                 early-slice early-top \
                 floorplan-slice floorplan-top \
                 scan-slice scan-top scan-hop-top \
                 equivalence

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

$(addprefix ci-,$(CI_STEPS)): | $(CI_DIR)

$(CI_DIR):
	mkdir -p $@

# ============================================================================
# Summary
# ============================================================================
# Each step leaves STEP.log and, only when it passes, STEP.pass. A step
# that make skips because its prerequisite failed has no pass file, so it
# counts as failed. Nothing runs when a tool is missing.
ci:
	@rm -rf $(CI_DIR)
	@mkdir -p $(CI_DIR)
	-@$(MAKE) --no-print-directory ci-tools
	-@if [ -e $(CI_DIR)/tools.pass ]; then \
	    $(MAKE) --no-print-directory -k -j $(CI_JOBS) $(addprefix ci-,$(filter-out tools,$(CI_STEPS))); \
	fi
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    log=$(CI_DIR)/$$step.log; \
	    if [ -e $(CI_DIR)/$$step.pass ]; then \
	        passed=$$((passed + 1)); echo "pass  $$step"; \
	    elif [ -e $$log ]; then \
	        failed=$$((failed + 1)); printf 'FAIL  %-16s see %s\n' $$step $$log; \
	    else \
	        failed=$$((failed + 1)); printf 'FAIL  %-16s not run, a step before it failed\n' $$step; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed" | tee $(CI_DIR)/summary.txt; \
	[ $$failed -eq 0 ]

# ============================================================================
# Tools
# ============================================================================
# An empty name means that the tool settings are missing, which fails too.
ci-tools:
	@for tool in "$(SIGNOFF)" "$(firstword $(SYNTH))" "$(PNR_TOOL)" \
	             "$(firstword $(SIM))" "$(firstword $(EQUIV))" python3; do \
	    if [ -n "$$tool" ] && command -v "$$tool"; then continue; fi; \
	    echo "missing tool: '$$tool'"; exit 1; \
	done > $(CI_DIR)/tools.log 2>&1
	@touch $(CI_DIR)/tools.pass

# ============================================================================
# Sign-off of sources and bench
# ============================================================================
ci-signoff-slice:
	$(SIGNOFF_RUN) signoff/sge_slice.toml --only $(CI_CHECKS) --out $(CI_DIR)/signoff_slice \
	    > $(CI_DIR)/signoff-slice.log 2>&1
	@touch $(CI_DIR)/signoff-slice.pass

ci-signoff-top:
	$(SIGNOFF_RUN) signoff/sge_top.toml --only $(CI_CHECKS) --out $(CI_DIR)/signoff_top \
	    > $(CI_DIR)/signoff-top.log 2>&1
	@touch $(CI_DIR)/signoff-top.pass

# ============================================================================
# Project checks on their own cases, and the four-state reset check
# ============================================================================
ci-selftests:
	$(MAKE) --no-print-directory check-slack-selftest check-route-selftest check-floorplan-selftest \
	    cell-mix-selftest timing-selftest eco-selftest eco-kit-selftest handoff-selftest pin-spacing-selftest \
	    scan-hop-selftest \
	    > $(CI_DIR)/selftests.log 2>&1
	@touch $(CI_DIR)/selftests.pass

ci-lint:
	$(MAKE) --no-print-directory lint lint-selftest > $(CI_DIR)/lint.log 2>&1
	@touch $(CI_DIR)/lint.pass

ci-reset-x:
	$(MAKE) --no-print-directory reset-x-selftest > $(CI_DIR)/reset-x.log 2>&1
	@touch $(CI_DIR)/reset-x.pass

# The one-line faults that the bench must catch. The step follows reset-x,
# which builds the clock gate model that both read.
ci-bench-mutants: ci-reset-x
	$(MAKE) --no-print-directory bench-mutants bench-mutants-selftest > $(CI_DIR)/bench-mutants.log 2>&1
	@touch $(CI_DIR)/bench-mutants.pass

# ============================================================================
# Flow at full size
# ============================================================================
# The top reads the slice's views, which come from the routed slice, so the
# two levels are built one after the other. The placed stages are steps of
# their own so that their checks start early.
ci-place-slice:
	$(MAKE) --no-print-directory place-slice > $(CI_DIR)/place-slice.log 2>&1
	@touch $(CI_DIR)/place-slice.pass

ci-route-slice: ci-place-slice
	$(MAKE) --no-print-directory route-slice views-slice > $(CI_DIR)/route-slice.log 2>&1
	@touch $(CI_DIR)/route-slice.pass

ci-place-top: ci-route-slice
	$(MAKE) --no-print-directory place-top > $(CI_DIR)/place-top.log 2>&1
	@touch $(CI_DIR)/place-top.pass

ci-route-top: ci-place-top
	$(MAKE) --no-print-directory route-top > $(CI_DIR)/route-top.log 2>&1
	@touch $(CI_DIR)/route-top.pass

# ============================================================================
# Slack and router violations on the routed levels
# ============================================================================
# Negative slack or a router violation fails unless signoff/pending lists
# the level's item.
ci-slack-slice: ci-route-slice
	$(MAKE) --no-print-directory slack-routed-slice > $(CI_DIR)/slack-slice.log 2>&1
	@touch $(CI_DIR)/slack-slice.pass

ci-slack-top: ci-route-top
	$(MAKE) --no-print-directory slack-routed-top > $(CI_DIR)/slack-top.log 2>&1
	@touch $(CI_DIR)/slack-top.pass

ci-route-drc-slice: ci-route-slice
	$(MAKE) --no-print-directory route-drc-slice > $(CI_DIR)/route-drc-slice.log 2>&1
	@touch $(CI_DIR)/route-drc-slice.pass

ci-route-drc-top: ci-route-top
	$(MAKE) --no-print-directory route-drc-top > $(CI_DIR)/route-drc-top.log 2>&1
	@touch $(CI_DIR)/route-drc-top.pass

# ============================================================================
# Constraints on the placed levels
# ============================================================================
ci-early-slice: ci-place-slice
	$(SIGNOFF_RUN) signoff/sge_slice.toml --early $(CI_SLICE_DEF) --out $(CI_DIR)/early_slice \
	    > $(CI_DIR)/early-slice.log 2>&1
	@touch $(CI_DIR)/early-slice.pass

ci-early-top: ci-place-top
	$(SIGNOFF_RUN) signoff/sge_top.toml --early $(CI_TOP_DEF) --out $(CI_DIR)/early_top \
	    > $(CI_DIR)/early-top.log 2>&1
	@touch $(CI_DIR)/early-top.pass

# ============================================================================
# Floorplan, layer and scan targets on the routed levels
# ============================================================================
ci-floorplan-slice: ci-route-slice
	$(MAKE) --no-print-directory check-floorplan-slice > $(CI_DIR)/floorplan-slice.log 2>&1
	@touch $(CI_DIR)/floorplan-slice.pass

ci-floorplan-top: ci-route-top
	$(MAKE) --no-print-directory check-floorplan-top > $(CI_DIR)/floorplan-top.log 2>&1
	@touch $(CI_DIR)/floorplan-top.pass

# ============================================================================
# Scan shift through the routed netlists
# ============================================================================
# The self-test breaks a chain in a copy of the routed slice netlist.
ci-scan-slice: ci-route-slice
	$(MAKE) --no-print-directory scan-shift-slice scan-shift-selftest > $(CI_DIR)/scan-slice.log 2>&1
	@touch $(CI_DIR)/scan-slice.pass

ci-scan-top: ci-route-top
	$(MAKE) --no-print-directory scan-shift-top > $(CI_DIR)/scan-top.log 2>&1
	@touch $(CI_DIR)/scan-top.pass

# Chain 0's hop from its lockup latch to the core flops, timed in shift on
# the routed top's netlist
ci-scan-hop-top: ci-route-top
	$(MAKE) --no-print-directory scan-hop-top > $(CI_DIR)/scan-hop-top.log 2>&1
	@touch $(CI_DIR)/scan-hop-top.pass

# ============================================================================
# Equivalence of the last netlist
# ============================================================================
# Both routed levels are proved, and the step fails unless both pass.
ci-equivalence: ci-route-slice ci-route-top
	$(MAKE) --no-print-directory equiv > $(CI_DIR)/equivalence.log 2>&1
	@touch $(CI_DIR)/equivalence.pass
