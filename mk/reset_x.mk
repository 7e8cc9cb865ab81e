# ============================================================================
# reset_x.mk: four-state reset check and its self-test
# ============================================================================

RESET_X_DIR     := $(BUILD)/reset_x
RESET_X_LIST    := tb/sge_reset_x_tb.f
RESET_X_TOP     := sge_reset_x_tb
RESET_X_TESTS   ?= power_on core_alone apb_alone
RESET_X_MODELS  := $(BUILD)/sim/icg_lvt.v
RESET_X_MUTANT  := python3 scripts/reset_x_mutant.py

.PHONY: reset-x reset-x-selftest

# ============================================================================
# Real RTL
# ============================================================================
# A test passes when the simulator exits 0 and its last line is BENCH PASS,
# and the target passes only when every listed test does.
reset-x: $(RESET_X_MODELS)
	@mkdir -p $(RESET_X_DIR)
	@for test in $(RESET_X_TESTS); do \
	    log=$(RESET_X_DIR)/$$test.log; \
	    $(SIM) -f $(RESET_X_LIST) $(RESET_X_MODELS) --top $(RESET_X_TOP) $(SIM_FLAGS) \
	        +test=$$test +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	    status=$$?; \
	    verdict="$$(tail -n 1 $$log)"; \
	    [ $$status -eq 0 ] || verdict="exit $$status, $$verdict"; \
	    printf '%-12s %s\n' $$test "$$verdict"; \
	done | tee $(RESET_X_DIR)/summary.txt
	@test "$$(grep -c ' BENCH PASS$$' $(RESET_X_DIR)/summary.txt)" -eq $(words $(RESET_X_TESTS))
	@! grep -qv ' BENCH PASS$$' $(RESET_X_DIR)/summary.txt

# ============================================================================
# Self-test on lost resets
# ============================================================================
# Each mutant is a copy of the RTL with one reset line removed, built at run
# time in its own folder. The check must fail on it, and on the output that
# the case names, so that a mutant that does not compile counts as a miss.
reset-x-selftest: reset-x
	@names="$$($(RESET_X_MUTANT) --names)" && [ -n "$$names" ] || exit 1; \
	for mutant in $$names; do \
	    expect="$$($(RESET_X_MUTANT) --out $(RESET_X_DIR) $$mutant)" || exit 1; \
	    log=$(RESET_X_DIR)/$$mutant/power_on.log; \
	    $(SIM) -f $(RESET_X_DIR)/$$mutant/sge_reset_x_tb.f $(RESET_X_MODELS) --top $(RESET_X_TOP) \
	        $(SIM_FLAGS) +test=power_on +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	    status=$$?; \
	    verdict="$$(tail -n 1 $$log)"; \
	    if [ $$status -ne 0 ] && [ "$$verdict" = "BENCH FAIL" ] && \
	       grep -qF "RESET-X FAIL output=$$expect " $$log; then \
	        echo "$$mutant: fails on $$expect as it must"; \
	    else \
	        echo "$$mutant: exit $$status, $$verdict, but must fail on $$expect"; \
	        exit 1; \
	    fi; \
	done
