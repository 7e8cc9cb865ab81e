# ============================================================================
# Makefile: Tamarack-SGE build from RTL to layout
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

BUILD       := build

# ============================================================================
# Kit views for streaming
# ============================================================================
KIT_DIR      ?= /opt/orfs/flow/platforms/asap7
KIT_LEFS     := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef \
                $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                $(KIT_DIR)/lef/fakeregfile_128x64.lef
KIT_GDS      := $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
                $(KIT_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
# The register file has no layout in the kit and stays a black box.
KIT_GDS_ARGS  = $(addprefix --lef ,$(KIT_LEFS)) $(addprefix --gds ,$(KIT_GDS)) \
                --allow-empty 'fakeregfile_*'
GDS_MERGE     = python3 flow/gds_merge.py --tech $(KIT_DIR)/KLayout/asap7.lyt

# ============================================================================
# Sources
# ============================================================================
RTL_PKG     := rtl/sge_pkg.sv
RTL         := $(RTL_PKG) $(filter-out $(RTL_PKG),$(sort $(wildcard rtl/*.sv)))

# ============================================================================
# Content stamps
# ============================================================================
# A stage runs again only when the content of its inputs changes. Each stamp
# holds the digest of the input files and settings, and is rewritten only
# when that digest changes, so its date moves only then.
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(1) | cut -d' ' -f1 && echo '$(2)'; } | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $@ changed"; fi
endef

.PHONY: FORCE
FORCE:

# ============================================================================
# Slice
# ============================================================================
SLICE       := sge_slice
SLICE_DIR   := $(BUILD)/$(SLICE)
SLICE_SDC   ?= constraints/sge_slice.func.sdc
SLICE_FLOW  := flow/kit.tcl flow/slice/config.tcl
SLICE_ENV    = BUILD_DIR=$(abspath $(SLICE_DIR)) SLICE_SDC=$(abspath $(SLICE_SDC))
SLICE_CORNERS := SS TT FF

.PHONY: synth-slice floorplan-slice place-slice cts-slice route-slice gds-slice views-slice

synth-slice:     $(SLICE_DIR)/synth/$(SLICE).v
floorplan-slice: $(SLICE_DIR)/2_3_pdn.odb
place-slice:     $(SLICE_DIR)/3_place.odb
cts-slice:       $(SLICE_DIR)/4_cts.odb
route-slice:     $(SLICE_DIR)/6_final.odb
gds-slice:       $(SLICE_DIR)/6_final.gds
views-slice:     $(SLICE_DIR)/$(SLICE).lef $(foreach corner,$(SLICE_CORNERS),$(SLICE_DIR)/$(SLICE)_$(corner).lib)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(SLICE_DIR)/synth.md5: FORCE
	$(call stamp,$(RTL) $(SLICE_SDC) tools/synth.tcl flow/kit.tcl,$(SYNTH_EFFORT))

$(SLICE_DIR)/synth/$(SLICE).v: $(SLICE_DIR)/synth.md5
	@mkdir -p $(SLICE_DIR)/logs
	SYNTH_TOP=$(SLICE) SYNTH_SOURCES="$(RTL)" SYNTH_SDC=$(SLICE_SDC) \
	SYNTH_OUT=$(SLICE_DIR)/synth SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	    $(SYNTH) 2>&1 | tee $(SLICE_DIR)/logs/1_synth.log

# ----------------------------------------------------------------------------
# Floorplan, scan swap and power grid
# ----------------------------------------------------------------------------
$(SLICE_DIR)/floorplan.md5: $(SLICE_DIR)/synth/$(SLICE).v FORCE
	$(call stamp,$< $(SLICE_SDC) $(SLICE_FLOW) flow/slice/floorplan.tcl)

$(SLICE_DIR)/2_1_floorplan.odb: $(SLICE_DIR)/floorplan.md5
	$(SLICE_ENV) $(PNR) flow/slice/floorplan.tcl 2>&1 | tee $(SLICE_DIR)/logs/2_1_floorplan.log

$(SLICE_DIR)/scan.md5: $(SLICE_DIR)/2_1_floorplan.odb FORCE
	$(call stamp,$< $(SLICE_FLOW) flow/slice/scan_swap.tcl)

$(SLICE_DIR)/2_2_scan.odb: $(SLICE_DIR)/scan.md5
	$(SLICE_ENV) $(PNR) flow/slice/scan_swap.tcl 2>&1 | tee $(SLICE_DIR)/logs/2_2_scan.log

$(SLICE_DIR)/pdn.md5: $(SLICE_DIR)/2_2_scan.odb FORCE
	$(call stamp,$< $(SLICE_FLOW) flow/slice/pdn.tcl)

$(SLICE_DIR)/2_3_pdn.odb: $(SLICE_DIR)/pdn.md5
	$(SLICE_ENV) $(PNR) flow/slice/pdn.tcl 2>&1 | tee $(SLICE_DIR)/logs/2_3_pdn.log

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
$(SLICE_DIR)/place.md5: $(SLICE_DIR)/2_3_pdn.odb FORCE
	$(call stamp,$< $(SLICE_SDC) $(SLICE_FLOW) flow/slice/place.tcl flow/slice/scan_stitch.tcl)

$(SLICE_DIR)/3_place.odb: $(SLICE_DIR)/place.md5
	$(SLICE_ENV) $(PNR) flow/slice/place.tcl 2>&1 | tee $(SLICE_DIR)/logs/3_place.log

# ----------------------------------------------------------------------------
# Clock tree, routing and GDS
# ----------------------------------------------------------------------------
$(SLICE_DIR)/cts.md5: $(SLICE_DIR)/3_place.odb FORCE
	$(call stamp,$< $(SLICE_SDC) $(SLICE_FLOW) flow/slice/cts.tcl)

$(SLICE_DIR)/4_cts.odb: $(SLICE_DIR)/cts.md5
	$(SLICE_ENV) $(PNR) flow/slice/cts.tcl 2>&1 | tee $(SLICE_DIR)/logs/4_cts.log

$(SLICE_DIR)/route.md5: $(SLICE_DIR)/4_cts.odb FORCE
	$(call stamp,$< $(SLICE_SDC) $(SLICE_FLOW) flow/slice/route.tcl)

$(SLICE_DIR)/6_final.odb $(SLICE_DIR)/6_final.def $(SLICE_DIR)/6_final.v $(SLICE_DIR)/6_final.spef &: $(SLICE_DIR)/route.md5
	$(SLICE_ENV) $(PNR) flow/slice/route.tcl 2>&1 | tee $(SLICE_DIR)/logs/5_route.log

$(SLICE_DIR)/gds.md5: $(SLICE_DIR)/6_final.def FORCE
	$(call stamp,$< flow/gds_merge.py)

$(SLICE_DIR)/6_final.gds: $(SLICE_DIR)/gds.md5
	$(GDS_MERGE) --def $(SLICE_DIR)/6_final.def --top $(SLICE) --out $@ $(KIT_GDS_ARGS) 2>&1 \
	    | tee $(SLICE_DIR)/logs/6_gds.log

# ----------------------------------------------------------------------------
# Abstract and timing views
# ----------------------------------------------------------------------------
# One session per corner, one after the other. The abstract comes from the
# SS session. The views are taken from the routed slice with its extracted
# parasitics; SLICE_VIEW_DB=build/sge_slice/3_place.odb takes them from the
# placement instead, with estimated wires and ideal clocks.
SLICE_VIEW_DB   ?= $(SLICE_DIR)/6_final.odb
SLICE_VIEW_SPEF  = $(if $(findstring 6_final,$(SLICE_VIEW_DB)),$(SLICE_DIR)/6_final.spef)
SLICE_VIEW_ENV   = VIEW_DB=$(abspath $(SLICE_VIEW_DB)) $(if $(SLICE_VIEW_SPEF),VIEW_SPEF=$(abspath $(SLICE_VIEW_SPEF)))

.NOTPARALLEL: views-slice

$(SLICE_DIR)/views.md5: $(SLICE_VIEW_DB) FORCE
	$(call stamp,$< $(SLICE_VIEW_SPEF) $(SLICE_SDC) $(SLICE_FLOW) flow/slice/views.tcl)

$(SLICE_DIR)/$(SLICE).lef $(SLICE_DIR)/$(SLICE)_SS.lib &: $(SLICE_DIR)/views.md5
	@mkdir -p $(SLICE_DIR)/logs
	$(SLICE_ENV) VIEW_CORNER=SS $(SLICE_VIEW_ENV) VIEW_LEF=$(abspath $(SLICE_DIR)/$(SLICE).lef) \
	    $(PNR) flow/slice/views.tcl 2>&1 | tee $(SLICE_DIR)/logs/4_views_SS.log

$(SLICE_DIR)/$(SLICE)_%.lib: $(SLICE_DIR)/views.md5
	@mkdir -p $(SLICE_DIR)/logs
	$(SLICE_ENV) VIEW_CORNER=$* $(SLICE_VIEW_ENV) \
	    $(PNR) flow/slice/views.tcl 2>&1 | tee $(SLICE_DIR)/logs/4_views_$*.log

# ============================================================================
# Top
# ============================================================================
-include flow/top.mk

# ============================================================================
# Cell mix
# ============================================================================
# Cells by unit, the SLVT share and the cells that the kit update bans. Any
# flat netlist can be given, the placed one for instance.
CELL_MIX          := python3 scripts/cell_mix.py
SLICE_MIX_NETLIST ?= $(SLICE_DIR)/synth/$(SLICE).v
TOP_MIX_NETLIST   ?= $(TOP_DIR)/synth/$(TOP).v
MIX_CASES         := tests/cases/cell_mix

.PHONY: cell-mix-slice cell-mix-top cell-mix-selftest

cell-mix-slice: $(SLICE_MIX_NETLIST)
	$(CELL_MIX) $<

cell-mix-top: $(TOP_MIX_NETLIST)
	$(CELL_MIX) $<

# The good case must pass and every bad case must fail.
cell-mix-selftest:
	$(CELL_MIX) $(MIX_CASES)/good.v
	@for case in $(MIX_CASES)/bad_*.v; do \
	    if $(CELL_MIX) $$case; then echo "$$case: passed, but must fail"; exit 1; \
	    else echo "$$case: fails as it must"; fi; \
	done

# ============================================================================
# Lint and simulation
# ============================================================================
LINT_TOPS   ?= sge_top sge_slice
LINT_MODELS ?= macros/fakeregfile_128x64.sv $(BUILD)/lint/icg_ports.v
LINT_CASES  := tests/cases/lint
# The clock gate cell, whose inputs lint holds connected
LINT_GATE   ?= ICGx2_ASAP7_75t_L
SIM_LIST    ?= tb/sge_tb.f
SIM_TOP     ?= sge_tb

.PHONY: lint lint-selftest sim

lint: $(BUILD)/lint/icg_ports.v
	$(LINT) $(foreach top,$(LINT_TOPS),--top $(top)) $(LINT_OURS) $(RTL)

# Each bad case, named MODULE--FAULT.sv, stands in for rtl/MODULE.sv and
# must be refused.
lint-selftest: $(BUILD)/lint/icg_ports.v
	@for case in $(LINT_CASES)/*--*.sv; do \
	    module=$$(basename $$case .sv); module=$${module%%--*}; \
	    [ -f rtl/$$module.sv ] || { echo "$$case: no rtl/$$module.sv to stand in for"; exit 1; }; \
	    rtl=$$(echo " $(RTL) " | sed "s# rtl/$$module.sv # $$case #"); \
	    if $(LINT) $(foreach top,$(LINT_TOPS),--top $(top)) $(LINT_OURS) $$rtl > $(BUILD)/lint/selftest.log 2>&1; \
	    then echo "$$case: passed, but must fail"; exit 1; \
	    else echo "$$case: fails as it must ($$(grep -m1 ERROR $(BUILD)/lint/selftest.log))"; fi; \
	done

# The twelve runs of the sign-off's bench, several tests to a run
SIM_TESTS   ?= workload line_rate,sparse_tail latency,word_edge,due_arrival,bss_recovery,bss_short_delay bss,lane_clash \
               header_stall,held_results,held_tlast grant_rule,slow_lines \
               window_edge,job_chain,last_block,last_block_sweep \
               core_reset,reset_access apb_reset backpressure,spill errors \
               registers,register_writes,job_handover
SIM_PERIOD  ?= 0.714
KIT_SEQ_V   ?= /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The kit ships a simulation model of its clock gate only in the RVT
# flavour. The LVT cell that the RTL names is the same logic, so a renamed
# run-time copy of that model stands in for it.
$(BUILD)/sim/icg_lvt.v: $(KIT_SEQ_V)
	@mkdir -p $(@D)
	{ echo '`timescale 1ns/10ps'; \
	  awk '/^primitive altos_latch \(/{if(!d)p=1} p{print} /^endprimitive/{if(p){p=0;d=1}}' $<; \
	  sed -n '/^module ICGx2_ASAP7_75t_R /,/^endmodule/p' $<; } \
	    | sed 's/ICGx2_ASAP7_75t_R/ICGx2_ASAP7_75t_L/' > $@

# Lint needs only the clock gate's ports: a run-time copy of the kit
# model's declarations, renamed like the simulation model above.
$(BUILD)/lint/icg_ports.v: $(KIT_SEQ_V)
	@mkdir -p $(@D)
	sed -n '/^module ICGx2_ASAP7_75t_R /,/^endmodule/p' $< \
	    | awk 'NR == 1 || /^[ \t]*(input|output)[ \t]/ { print } END { print "endmodule" }' \
	    | sed 's/ICGx2_ASAP7_75t_R/ICGx2_ASAP7_75t_L/' > $@
	@grep -q 'input' $@ && grep -q 'output' $@ || { echo "$@: no ports read from $<"; rm -f $@; exit 1; }

sim: $(BUILD)/sim/icg_lvt.v
	@for test in $(SIM_TESTS); do \
	    $(SIM) -f $(SIM_LIST) $(BUILD)/sim/icg_lvt.v --top $(SIM_TOP) $(SIM_FLAGS) \
	        +test=$$test +period_ns=$(SIM_PERIOD) > $(BUILD)/sim/$$test.log 2>&1; \
	    printf '%-14s %s\n' $$test "$$(tail -n 1 $(BUILD)/sim/$$test.log)"; \
	done | tee $(BUILD)/sim/summary.txt
	@! grep -qv 'BENCH PASS' $(BUILD)/sim/summary.txt

# ============================================================================
# Layout pictures
# ============================================================================
# The pictures show the layouts that are handed off, the ECO databases,
# unless another DEF is named.
PICTURE_SLICE_DEF ?= $(ECO_SLICE_DIR)/6_final.def
PICTURE_TOP_DEF   ?= $(ECO_TOP_DIR)/6_final.def
PICTURE_TOP_LEF   ?= $(ECO_SLICE_DIR)/sge_slice.lef

.PHONY: pictures
pictures:
	@mkdir -p doc/images
	PICTURE_DEF=$(PICTURE_SLICE_DEF) PICTURE_PNG=doc/images/sge_slice_layout.png PICTURE_RESOLUTION=0.15 \
	    PICTURE_LAYERS="M4 M5" QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl
	PICTURE_DEF=$(PICTURE_TOP_DEF) PICTURE_PNG=doc/images/sge_top_layout.png PICTURE_RESOLUTION=0.4 \
	    PICTURE_LAYERS="M6 M7" PICTURE_LEFS=$(PICTURE_TOP_LEF) QT_QPA_PLATFORM=offscreen \
	    openroad -exit flow/picture.tcl

.PHONY: clean-slice
clean-slice:
	rm -rf $(SLICE_DIR)

include mk/checks.mk
include mk/timing.mk
include mk/reset_x.mk
include mk/bench_mutants.mk
include mk/signoff.mk
include mk/scan.mk
include mk/eco.mk
include mk/eco_flow.mk
include mk/handoff.mk

# ============================================================================
# Continuous integration
# ============================================================================
include mk/ci.mk
