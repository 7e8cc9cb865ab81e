# ============================================================================
# bench_mutants.mk: one-line faults that the testbench must catch
# ============================================================================
# Each case of tests/cases/bench_mutants/mutants.tsv is a copy of the RTL
# with one line changed, built at run time in its own folder. The bench test
# that the case names must pass on the project's RTL, and fail on the copy
# (a last line of BENCH FAIL; the bench reports by its own lines, so the
# exit status is not read) with the text that the case gives, so that a copy that does not compile,
# or fails for another reason, counts as a miss.

BENCH_MUTANT_CASES ?= tests/cases/bench_mutants/mutants.tsv
BENCH_MUTANT_DIR   ?= $(BUILD)/bench_mutants
BENCH_MUTANT        = python3 scripts/bench_mutant.py --cases $(BENCH_MUTANT_CASES) --out $(BENCH_MUTANT_DIR)

.PHONY: bench-mutants bench-mutants-selftest

bench-mutants: $(BUILD)/sim/icg_lvt.v
	@mkdir -p $(BENCH_MUTANT_DIR)
	@names="$$($(BENCH_MUTANT) --names)" && [ -n "$$names" ] || exit 1; \
	for mutant in $$names; do \
	    $(BENCH_MUTANT) $$mutant || exit 1; \
	    case=$(BENCH_MUTANT_DIR)/$$mutant/case.txt; \
	    test="$$(sed -n 1p $$case)"; expect="$$(sed -n 2p $$case)"; \
	    log=$(BENCH_MUTANT_DIR)/$$mutant/rtl.log; \
	    $(SIM) -f $(SIM_LIST) $(BUILD)/sim/icg_lvt.v --top $(SIM_TOP) $(SIM_FLAGS) \
	        +test=$$test +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	    status=$$?; verdict="$$(tail -n 1 $$log)"; \
	    if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ]; then \
	        echo "$$mutant: test $$test fails on the project's RTL (exit $$status, $$verdict), see $$log"; \
	        exit 1; \
	    fi; \
	    log=$(BENCH_MUTANT_DIR)/$$mutant/mutant.log; \
	    $(SIM) -f $(BENCH_MUTANT_DIR)/$$mutant/files.f $(BUILD)/sim/icg_lvt.v --top $(SIM_TOP) $(SIM_FLAGS) \
	        +test=$$test +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	    status=$$?; verdict="$$(tail -n 1 $$log)"; \
	    if [ "$${verdict%% *}" = "BENCH" ] && [ "$$(echo "$$verdict" | cut -d' ' -f2)" = "FAIL" ] && \
	       grep -qF "$$expect" $$log; then \
	        echo "$$mutant: test $$test fails on it as it must ($$(grep -m1 -F "$$expect" $$log))"; \
	    else \
	        echo "$$mutant: exit $$status, $$verdict, but test $$test must fail with '$$expect', see $$log"; \
	        exit 1; \
	    fi; \
	done

# ============================================================================
# Self-test
# ============================================================================
# A case whose change the bench cannot see must make the target fail.
bench-mutants-selftest:
	@if $(MAKE) --no-print-directory bench-mutants BENCH_MUTANT_CASES=tests/cases/bench_mutants/selftest.tsv \
	        BENCH_MUTANT_DIR=$(BUILD)/bench_mutants_selftest > $(BUILD)/bench_mutants_selftest.log 2>&1; then \
	    echo "bench-mutants passed a case that changes nothing; see $(BUILD)/bench_mutants_selftest.log"; exit 1; \
	elif grep -q "but test held_tlast must fail" $(BUILD)/bench_mutants_selftest.log; then \
	    echo "selftest.tsv: reported as a miss as it must ($$(grep -m1 'but test' $(BUILD)/bench_mutants_selftest.log))"; \
	else \
	    echo "bench-mutants failed on selftest.tsv for another reason; see $(BUILD)/bench_mutants_selftest.log"; exit 1; \
	fi
