# ============================================================================
# scan.mk: scan shift simulation of the final netlists
# ============================================================================

.PHONY: scan-shift-slice scan-shift-top scan-shift-selftest

SCAN_DIR            := $(BUILD)/scan
SCAN_SHIFT          := python3 scripts/scan_shift.py
SCAN_SLICE_NETLIST  ?= $(SLICE_DIR)/6_final.v
SCAN_TOP_NETLIST    ?= $(TOP_DIR)/6_final.v

# Cell models come from the kit's folder of Verilog models, and the register
# file from its own model.
SCAN_KIT_DIR        ?= $(dir $(KIT_SEQ_V))
SCAN_KIT_MODELS      = $(wildcard $(SCAN_KIT_DIR)asap7sc7p5t_*.v) $(SCAN_KIT_DIR)empty.v
SCAN_MACRO_MODELS   ?= macros/fakeregfile_128x64.sv
SCAN_MODELS          = $(addprefix --kit-model ,$(SCAN_KIT_MODELS)) \
                       $(addprefix --macro-model ,$(SCAN_MACRO_MODELS))

# Both clocks shift in phase. Resets are held released.
SCAN_SLICE_PORTS    := --clock clk --hold scan_en=1 --hold rst_n=1
SCAN_TOP_PORTS      := --clock clk --clock apb_pclk --hold scan_en=1 --hold test_mode=1 \
                       --hold rst_n=1 --hold apb_presetn=1

scan_timer           = /usr/bin/time -o $(1)/time.txt -f 'scan shift: simulation took %e s and %M kB at most'

# ============================================================================
# One run
# ============================================================================
# Arguments: folder, netlist, netlists of the blocks that it instantiates,
# options of the testbench. A missing netlist fails the run, and so does a
# testbench that ends without its pass line.
define scan_run
( \
    for netlist in $(2) $(3); do \
        [ -f $$netlist ] || { echo "scan shift: FAIL: no netlist $$netlist"; exit 1; }; \
    done; \
    [ -n "$(SIM_NETLIST_FLAGS)" ] || { echo "scan shift: FAIL: SIM_NETLIST_FLAGS is not set"; exit 1; }; \
    rm -rf $(1) && mkdir -p $(1) || exit 1; \
    $(SCAN_SHIFT) testbench --netlist $(2) $(addprefix --block ,$(3)) $(SCAN_MODELS) $(4) --out $(1) \
        | tee $(1)/trace.log || exit 1; \
    $(call scan_timer,$(1)) $(SIM) -f $(1)/files.f --top scan_shift_tb $(SIM_FLAGS) $(SIM_NETLIST_FLAGS) \
        > $(1)/sim.log 2>&1; \
    status=$$?; \
    grep -E '^(scan shift|SCAN SHIFT)' $(1)/sim.log || tail -n 20 $(1)/sim.log; \
    cat $(1)/time.txt; \
    [ $$status -eq 0 ] && grep -qx 'SCAN SHIFT PASS' $(1)/sim.log \
)
endef

# ============================================================================
# Levels
# ============================================================================
# The top is simulated with every slice at gate level, from its own netlist.
scan-shift-slice:
	@$(call scan_run,$(SCAN_DIR)/$(SLICE),$(SCAN_SLICE_NETLIST),,$(SCAN_SLICE_PORTS))

scan-shift-top:
	@$(call scan_run,$(SCAN_DIR)/$(TOP),$(SCAN_TOP_NETLIST),$(SCAN_SLICE_NETLIST),$(SCAN_TOP_PORTS))

# ============================================================================
# Self-test
# ============================================================================
# The slice netlist must pass. Two copies of it, each with chain 0 broken at
# its middle flop, must fail on that chain alone. One takes its scan input
# from chain 1, which the trace finds. The other has its scan enable tied
# low, which only the simulation finds.
SCAN_SELFTEST       := $(SCAN_DIR)/selftest

scan-shift-selftest:
	@$(call scan_run,$(SCAN_SELFTEST)/good,$(SCAN_SLICE_NETLIST),,$(SCAN_SLICE_PORTS))
	@for kind in si se; do \
	    broken=$(SCAN_SELFTEST)/broken_$$kind.v; \
	    $(SCAN_SHIFT) break --kind $$kind --chain 0 --netlist $(SCAN_SLICE_NETLIST) $(SCAN_MODELS) \
	        --out $$broken || exit 1; \
	    if $(call scan_run,$(SCAN_SELFTEST)/$$kind,$$broken,,$(SCAN_SLICE_PORTS)); then \
	        echo "scan shift selftest: chain 0 broken at $$kind passed, but must fail"; exit 1; \
	    fi; \
	    found=$$(cat $(SCAN_SELFTEST)/$$kind/*.log | grep -oE '$(SLICE) chain [0-9]+ is broken' | sort -u); \
	    if [ "$$found" != "$(SLICE) chain 0 is broken" ]; then \
	        echo "scan shift selftest: chain 0 broken at $$kind gave '$$found'"; exit 1; \
	    fi; \
	    echo "scan shift selftest: chain 0 broken at $$kind fails as it must"; \
	done
