# ============================================================================
# top.mk: top synthesis, floorplan and placement
# ============================================================================

TOP          := sge_top
TOP_DIR      := $(BUILD)/$(TOP)
TOP_SDC      ?= constraints/sge_top.func.sdc
TOP_FLOW     := flow/kit.tcl flow/top/config.tcl $(PNR_SETTINGS)
SLICE_LEF    ?= $(SLICE_DIR)/$(SLICE).lef
SLICE_LIB_SS ?= $(SLICE_DIR)/$(SLICE)_SS.lib
SLICE_LIB_FF ?= $(SLICE_DIR)/$(SLICE)_FF.lib
SLICE_GDS    ?= $(SLICE_DIR)/6_final.gds
TOP_ENV       = BUILD_DIR=$(abspath $(TOP_DIR)) TOP_SDC=$(abspath $(TOP_SDC)) \
                TOP_NETLIST=$(abspath $(TOP_DIR)/synth/$(TOP).v) \
                SLICE_LEF=$(abspath $(SLICE_LEF)) SLICE_LIB_SS=$(abspath $(SLICE_LIB_SS)) \
                SLICE_LIB_FF=$(abspath $(SLICE_LIB_FF))

.PHONY: synth-top floorplan-top place-top cts-top route-top gds-top check-floorplan-top check-floorplan-slice \
        check-floorplan-selftest

synth-top:     $(TOP_DIR)/synth/$(TOP).v
floorplan-top: $(TOP_DIR)/pdn.odb
place-top:     $(TOP_DIR)/placed.odb
cts-top:       $(TOP_DIR)/cts.odb
route-top:     $(TOP_DIR)/6_final.odb
gds-top:       $(TOP_DIR)/6_final.gds

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The slice is a black box here. Its timing comes from its own views.
$(TOP_DIR)/synth.md5: FORCE
	$(call stamp,$(RTL) $(TOP_SDC) tools/synth.tcl flow/kit.tcl,$(SYNTH_EFFORT))

$(TOP_DIR)/synth/$(TOP).v: $(TOP_DIR)/synth.md5
	@mkdir -p $(TOP_DIR)/logs
	SYNTH_TOP=$(TOP) SYNTH_SOURCES="$(RTL)" SYNTH_SDC=$(TOP_SDC) SYNTH_BLACKBOX=$(SLICE) \
	SYNTH_OUT=$(TOP_DIR)/synth SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	    $(SYNTH) 2>&1 | tee $(TOP_DIR)/logs/1_synth.log

# ----------------------------------------------------------------------------
# Floorplan, scan swap and power grid
# ----------------------------------------------------------------------------
# The slice's views are built first, one corner at a time, whenever the
# slice has changed. They are order-only here because the stamps below
# already hold their content.
$(TOP_DIR)/floorplan.md5: $(TOP_DIR)/synth/$(TOP).v FORCE | views-slice
	$(call stamp,$< $(TOP_SDC) $(SLICE_LEF) $(SLICE_LIB_SS) $(TOP_FLOW) flow/top/floorplan.tcl)

$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.md5
	$(TOP_ENV) $(PNR) flow/top/floorplan.tcl 2>&1 | tee $(TOP_DIR)/logs/2_1_floorplan.log

$(TOP_DIR)/scan.md5: $(TOP_DIR)/floorplan.odb FORCE
	$(call stamp,$< $(TOP_FLOW) flow/top/scan_swap.tcl)

$(TOP_DIR)/scan.odb: $(TOP_DIR)/scan.md5
	$(TOP_ENV) $(PNR) flow/top/scan_swap.tcl 2>&1 | tee $(TOP_DIR)/logs/2_2_scan.log

$(TOP_DIR)/pdn.md5: $(TOP_DIR)/scan.odb FORCE
	$(call stamp,$< $(TOP_FLOW) flow/top/pdn.tcl)

$(TOP_DIR)/pdn.odb: $(TOP_DIR)/pdn.md5
	$(TOP_ENV) $(PNR) flow/top/pdn.tcl 2>&1 | tee $(TOP_DIR)/logs/2_3_pdn.log

# ----------------------------------------------------------------------------
# Placement with scan stitching
# ----------------------------------------------------------------------------
$(TOP_DIR)/place.md5: $(TOP_DIR)/pdn.odb FORCE | views-slice
	$(call stamp,$< $(TOP_SDC) $(SLICE_LIB_SS) $(TOP_FLOW) flow/top/place.tcl)

$(TOP_DIR)/placed.odb: $(TOP_DIR)/place.md5
	$(TOP_ENV) $(PNR) flow/top/place.tcl 2>&1 | tee $(TOP_DIR)/logs/3_place.log

# ----------------------------------------------------------------------------
# Clock tree, routing and GDS
# ----------------------------------------------------------------------------
# The columns are balanced against the slice's mean register latency, which
# its clock report gives at each corner. The report is made again whenever
# the routed slice or its views change.
SLICE_CLOCK_DIR     := $(BUILD)/timing/clock/$(SLICE)
SLICE_CLOCK_REPORTS := $(foreach corner,SS FF,$(SLICE_CLOCK_DIR)/$(corner)/clock.txt)

ifneq ($(TIMING_STAGE),placed)
$(SLICE_CLOCK_DIR)/%/clock.md5: $(SLICE_DIR)/6_final.odb $(SLICE_DIR)/$(SLICE)_%.lib FORCE
	$(call stamp,$< $(SLICE_DIR)/6_final.spef $(SLICE_DIR)/$(SLICE)_$*.lib flow/clock_report.tcl)

$(SLICE_CLOCK_DIR)/%/clock.txt: $(SLICE_CLOCK_DIR)/%/clock.md5
	@rm -f $@
	$(call clock_session,$(SLICE),$*,$(SLICE_DIR)/6_final.spef,,$(@D))
endif

$(TOP_DIR)/cts.md5: $(TOP_DIR)/placed.odb $(SLICE_CLOCK_REPORTS) FORCE | views-slice
	$(call stamp,$< $(TOP_SDC) $(SLICE_LIB_SS) $(SLICE_LIB_FF) $(SLICE_CLOCK_REPORTS) $(TOP_FLOW) flow/top/cts.tcl \
	    flow/top/clock_trunk.tcl flow/top/clock_census.tcl)

$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.md5
	$(TOP_ENV) $(PNR) flow/top/cts.tcl 2>&1 | tee $(TOP_DIR)/logs/4_cts.log

$(TOP_DIR)/route.md5: $(TOP_DIR)/cts.odb FORCE
	$(call stamp,$< $(TOP_SDC) $(SLICE_LIB_SS) $(SLICE_LIB_FF) $(TOP_FLOW) flow/top/route.tcl)

$(TOP_DIR)/5_route.odb $(TOP_DIR)/5_route.def $(TOP_DIR)/5_route.v $(TOP_DIR)/5_route.spef &: $(TOP_DIR)/route.md5
	$(TOP_ENV) $(PNR) flow/top/route.tcl 2>&1 | tee $(TOP_DIR)/logs/5_route.log

# The last violations are repaired on the routed database with its
# extracted wires, and routed again where cells changed.
TOP_CLOSE_DIR := $(BUILD)/$(TOP)_close

$(TOP_DIR)/close.md5: $(TOP_DIR)/5_route.odb FORCE
	$(call stamp,$< $(TOP_DIR)/5_route.spef $(TOP_SDC) $(SLICE_LIB_SS) $(SLICE_LIB_FF) $(TOP_FLOW) flow/top/close.tcl flow/top/gate_enables.tcl)

$(TOP_CLOSE_DIR)/6_final.odb $(TOP_CLOSE_DIR)/6_final.def $(TOP_CLOSE_DIR)/6_final.v \
$(TOP_CLOSE_DIR)/6_final.spef &: $(TOP_DIR)/close.md5
	$(TOP_ENV) CLOSE_DIR=$(abspath $(TOP_CLOSE_DIR)) $(PNR) flow/top/close.tcl 2>&1 | tee $(TOP_DIR)/logs/6_close.log

# The ends that still miss on the sign-off's extraction of the closed top
# are mended one by one, as at the ECO top, and their nets routed again.
TOP_CLOSE_RC := $(TOP_CLOSE_DIR)/signoff/parasitics/SS.spef

$(TOP_CLOSE_DIR)/rc.md5: $(TOP_CLOSE_DIR)/6_final.def FORCE
	$(call stamp,$< signoff/sge_top.toml)

$(TOP_CLOSE_RC): $(TOP_CLOSE_DIR)/rc.md5
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) signoff/sge_top.toml -D build=$(TOP_CLOSE_DIR) --only parasitics \
	    --out $(TOP_CLOSE_DIR)/signoff > $(TOP_DIR)/logs/6_signoff_rc.log 2>&1 \
	    || { tail -n 20 $(TOP_DIR)/logs/6_signoff_rc.log; exit 1; }
	test -s $@

$(TOP_DIR)/mend.md5: $(TOP_CLOSE_DIR)/6_final.odb $(TOP_CLOSE_RC) FORCE
	$(call stamp,$(TOP_CLOSE_DIR)/6_final.odb $(TOP_CLOSE_RC) $(TOP_SDC) $(TOP_FLOW) eco/top_eco_fix.tcl)

$(TOP_DIR)/6_final.odb $(TOP_DIR)/6_final.def $(TOP_DIR)/6_final.v $(TOP_DIR)/6_final.spef &: $(TOP_DIR)/mend.md5
	$(TOP_ENV) ECO_FIX_DB=$(abspath $(TOP_CLOSE_DIR)/6_final.odb) ECO_FIX_SPEF=$(abspath $(TOP_CLOSE_RC)) \
	    ECO_OUT_DIR=$(abspath $(TOP_DIR)) $(PNR) eco/top_eco_fix.tcl 2>&1 | tee $(TOP_DIR)/logs/6_mend.log

# The slice's own layout takes the place of its abstract.
$(TOP_DIR)/gds.md5: $(TOP_DIR)/6_final.def $(SLICE_GDS) FORCE
	$(call stamp,$< $(SLICE_GDS) $(SLICE_LEF) flow/gds_merge.py)

$(TOP_DIR)/6_final.gds: $(TOP_DIR)/gds.md5
	$(GDS_MERGE) --def $(TOP_DIR)/6_final.def --top $(TOP) --out $@ $(KIT_GDS_ARGS) --lef $(SLICE_LEF) \
	    --gds $(SLICE_GDS) 2>&1 | tee $(TOP_DIR)/logs/6_gds.log

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
# Kit views come from the flow's settings, so only the slice's is named.
# Each level is checked at the start of placement (the floorplan before the
# scan swap) and after placement.
CHECK        := python3 scripts/check_floorplan.py
CASES        := tests/cases/floorplan

# The routed levels by default, so that their wires are held to the layers
# and the keep-out too; CHECK_TOP_DEF and CHECK_SLICE_DEF name another.
CHECK_TOP_DEF   ?= $(TOP_DIR)/6_final.def
CHECK_SLICE_DEF ?= $(SLICE_DIR)/6_final.def

check-floorplan-top: $(CHECK_TOP_DEF)
	$(CHECK) --lef $(SLICE_LEF) --def $(CHECK_TOP_DEF) --floorplan $(TOP_DIR)/floorplan.def \
	    --config flow/top/config.tcl --limits signoff/sge_top.limits.toml --pending signoff/pending

check-floorplan-slice: $(CHECK_SLICE_DEF)
	$(CHECK) --def $(CHECK_SLICE_DEF) --floorplan $(SLICE_DIR)/2_1_floorplan.def \
	    --config flow/slice/config.tcl --limits signoff/sge_slice.limits.toml --pending signoff/pending

# Every level's good case must pass and every bad case must fail. A placed
# case is checked with its level's good floorplan, and a floorplan case with
# its level's good placement. A pending row excuses only its own target.
check-floorplan-selftest:
	@for level in top slice; do \
	    run="$(CHECK) --lef $(CASES)/blocks.lef --config $(CASES)/$${level}_config.tcl \
	         --limits signoff/sge_$$level.limits.toml"; \
	    good="--def $(CASES)/$${level}_good.def --floorplan $(CASES)/$${level}_floorplan_good.def"; \
	    $$run $$good || exit 1; \
	    for case in $(CASES)/$${level}_bad_*.def $(CASES)/$${level}_floorplan_bad_*.def; do \
	        [ -e $$case ] || continue; \
	        case $$case in \
	            *_floorplan_bad_*) arguments="--def $(CASES)/$${level}_good.def --floorplan $$case" ;; \
	            *) arguments="--def $$case --floorplan $(CASES)/$${level}_floorplan_good.def" ;; \
	        esac; \
	        if $$run $$arguments; then echo "$$case: passed, but must fail"; exit 1; \
	        else echo "$$case: fails as it must"; fi; \
	    done; \
	done
	@slice="$(CHECK) --lef $(CASES)/blocks.lef --config $(CASES)/slice_config.tcl \
	        --limits signoff/sge_slice.limits.toml --floorplan $(CASES)/slice_floorplan_good.def \
	        --pending $(CASES)/pending_crowded"; \
	$$slice --def $(CASES)/slice_bad_crowded.def || { echo "crowded case with its row: failed, but must pass"; exit 1; }; \
	echo "crowded case with its row: passes as it must"; \
	if $$slice --def $(CASES)/slice_bad_rotated_bank.def; then echo "rotated bank with the crowded row: passed, but must fail"; exit 1; \
	else echo "rotated bank with the crowded row: fails as it must"; fi
