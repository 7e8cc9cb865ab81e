# ============================================================================
# equiv.mk: eqcheck jobs for the layout netlists
# ============================================================================

# eqcheck refuses a path through a symbolic link, and build is one, so every
# job runs in the real folder, with its inputs in in/ one level below.
EQUIV_ROOT     = $(or $(shell mkdir -p $(BUILD)/equiv && cd -P $(BUILD)/equiv && pwd),$(error no folder for the equivalence jobs))
EQUIV_WALL    ?= 1800
EQUIV_THREADS ?= 4
EQUIV_LIBS    := $(shell echo 'source flow/kit.tcl; puts [kit_liberty SS]' | tclsh)
EQUIV_JOB     := tools/equiv_job.yaml
EQUIV_PREPARE := python3 tools/equiv_netlist.py
EQUIV_REF      = gatesyn ref $(addprefix --lib ,$(EQUIV_LIBS)) -I $(dir $(RTL_PKG))

# ----------------------------------------------------------------------------
# One level
# ----------------------------------------------------------------------------
# Arguments: module, layout netlist, synthesis stages, clocks, control rule,
# reference options, netlist options.
#
# Scan outputs are taken off both sides, because the RTL ties them to zero
# and the netlist drives them from the chains. scan_en is held at 0, so the
# chains are proved only in functional mode.
define equiv_level
	rm -rf $(EQUIV_ROOT)/$(1)
	mkdir -p $(EQUIV_ROOT)/$(1)/in
	$(EQUIV_REF) --top $(1) --remove-port scan_out $(6) --findings $(EQUIV_ROOT)/$(1)/in/ref.findings \
	    -o $(EQUIV_ROOT)/$(1)/in/ref.v $(RTL)
	@if grep -E '^(x|z|undriven|full_case|parallel_case|stop) ' $(EQUIV_ROOT)/$(1)/in/ref.findings; then \
	    echo "equiv: the reference of $(1) holds unknown values, which golden_x: free does not allow"; exit 1; fi
	$(EQUIV_PREPARE) $(2) $(EQUIV_ROOT)/$(1)/in/net.v --top $(1) --drop-port scan_out $(7)
	cp -r $(3) $(EQUIV_ROOT)/$(1)/in/stages
	sed -e "s|@TOP@|$(1)|" \
	    -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))|" \
	    -e "s|@CLOCKS@|$(subst $(space),$(comma) ,$(foreach clock,$(4),'$(clock)'))|" \
	    -e "s|@CONTROL_RULE@|$(5)|" -e "s|@WALL@|$(EQUIV_WALL)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	    $(EQUIV_JOB) > $(EQUIV_ROOT)/$(1)/job.yaml
	@cd $(EQUIV_ROOT)/$(1) && start=$$(date +%s) && \
	    { $(EQUIV) job.yaml > eqcheck.out 2>&1; status=$$?; } ; \
	    seconds=$$(( $$(date +%s) - start )); \
	    grep -h 'Verdict:' eqcheck.out | sed 's/^.*\] //' ; \
	    echo "$(1): eqcheck exit $$status after $$seconds s" | tee result.txt; \
	    [ $$status -eq 0 ] || { tail -n 20 eqcheck.out; exit 1; }
endef

comma := ,
empty :=
space := $(empty) $(empty)

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
EQUIV_SLICE_NETLIST ?= $(SLICE_DIR)/6_final.v
EQUIV_TOP_NETLIST   ?= $(TOP_DIR)/6_final.v

EQUIV_SLICE = $(call equiv_level,$(SLICE),$(EQUIV_SLICE_NETLIST),$(SLICE_DIR)/synth/stages,clk,on,,)

# The slices are boxes, compared at their pins. Their scan inputs carry the
# top's chains in the netlist and zero in the RTL, so the netlist copy holds
# them at zero. The slice's own proof, with scan_in free, shows that a slice
# ignores them while scan_en is 0.
EQUIV_TOP   = $(call equiv_level,$(TOP),$(EQUIV_TOP_NETLIST),$(TOP_DIR)/synth/stages,clk apb_pclk,off,\
                  --blackbox $(SLICE),--tie-cell $(SLICE) --tie-pin scan_in)
