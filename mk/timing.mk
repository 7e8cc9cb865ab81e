# ============================================================================
# timing.mk: flat timing, clock reports and the scan lockup hop
# ============================================================================

TIMING_DIR           := $(BUILD)/timing
TIMING_MODES         := func shift
TIMING_CORNERS       := SS FF TT
TIMING_JOBS          ?= 4
TIMING_THREADS       ?= 4
TIMING_PATHS         ?= 5
TIMING_SLICE_COPIES  ?= 8
TIMING_SUMMARY       := python3 scripts/timing_summary.py
TIMING_CASES         := tests/cases/timing

# ============================================================================
# Inputs by stage
# ============================================================================
# The routed levels are the default. While the levels are only placed,
# TIMING_STAGE=placed takes the placed netlists and databases, with wires
# estimated from the placement, and TIMING_CLOCKS=ideal leaves out the
# unbuilt trees. TIMING_STAGE=signoff takes the netlists and parasitics
# that the levels' last sign-off runs wrote, whose one set of rules serves
# every corner, and TIMING_STAGE=eco those of the ECO configurations'
# runs, at the new capacitance. Every input can also be named on its own.
TIMING_STAGE         ?= final
TIMING_CLOCKS        ?= propagated

ifeq ($(TIMING_STAGE),final)
TIMING_SLICE_NETLIST ?= $(SLICE_DIR)/6_final.v
TIMING_TOP_NETLIST   ?= $(TOP_DIR)/6_final.v
TIMING_SLICE_DB      ?= $(SLICE_DIR)/6_final.odb
TIMING_TOP_DB        ?= $(TOP_DIR)/6_final.odb
TIMING_SLICE_SPEF    ?= $(SLICE_DIR)/6_final.spef
TIMING_TOP_SPEF      ?= $(TOP_DIR)/6_final.spef
else ifeq ($(TIMING_STAGE),signoff)
TIMING_SLICE_NETLIST ?= $(BUILD)/signoff/$(SLICE)/layout/final.v
TIMING_TOP_NETLIST   ?= $(BUILD)/signoff/$(TOP)/layout/final.v
TIMING_SLICE_DB      ?= $(BUILD)/signoff/$(SLICE)/layout/final.odb
TIMING_TOP_DB        ?= $(BUILD)/signoff/$(TOP)/layout/final.odb
TIMING_SLICE_SPEF    ?= $(BUILD)/signoff/$(SLICE)/parasitics/SS.spef
TIMING_TOP_SPEF      ?= $(BUILD)/signoff/$(TOP)/parasitics/SS.spef
else ifeq ($(TIMING_STAGE),eco)
TIMING_SLICE_NETLIST ?= $(BUILD)/signoff/$(SLICE)_eco/layout/final.v
TIMING_TOP_NETLIST   ?= $(BUILD)/signoff/$(TOP)_eco/layout/final.v
TIMING_SLICE_DB      ?= $(BUILD)/eco/$(SLICE)/6_final.odb
TIMING_TOP_DB        ?= $(BUILD)/eco/$(TOP)/6_final.odb
TIMING_SLICE_LIB_DIR ?= $(BUILD)/eco/$(SLICE)
TIMING_SLICE_SPEF    ?= $(BUILD)/signoff/$(SLICE)_eco/parasitics/SS.spef
TIMING_TOP_SPEF      ?= $(BUILD)/signoff/$(TOP)_eco/parasitics/SS.spef
else ifeq ($(TIMING_STAGE),placed)
TIMING_SLICE_NETLIST ?= $(SLICE_DIR)/3_place.v
TIMING_TOP_NETLIST   ?= $(TOP_DIR)/placed.v
TIMING_SLICE_DB      ?= $(SLICE_DIR)/3_place.odb
TIMING_TOP_DB        ?= $(TOP_DIR)/placed.odb
TIMING_SLICE_SPEF    ?= $(TIMING_DIR)/estimate/$(SLICE).spef
TIMING_TOP_SPEF      ?= $(TIMING_DIR)/estimate/$(TOP).spef
else
$(error TIMING_STAGE is '$(TIMING_STAGE)', not final, signoff, eco or placed)
endif

TIMING_SLICE_LIB_DIR ?= $(SLICE_DIR)

# ============================================================================
# Clock report sessions
# ============================================================================
# One session per level and corner. A placed level estimates its wires in
# the session, and the SS session of each level writes that estimate out
# for flat timing.
timing_db.$(SLICE)   = $(TIMING_SLICE_DB)
timing_db.$(TOP)     = $(TIMING_TOP_DB)
timing_spef.$(SLICE) = $(TIMING_SLICE_SPEF)
timing_spef.$(TOP)   = $(TIMING_TOP_SPEF)

# level, corner, parasitics (a SPEF or 'estimate'), estimate to write, output folder
define clock_session
	@mkdir -p $(5)
	CLOCK_LEVEL=$(1) CLOCK_CORNER=$(2) CLOCK_PARASITICS=$(3) CLOCK_SPEF_OUT=$(4) CLOCK_OUT=$(5) \
	CLOCK_DB=$(timing_db.$(1)) CLOCK_SDC=constraints/$(1).func.sdc \
	CLOCK_SLICE_LIB=$(TIMING_SLICE_LIB_DIR)/$(SLICE)_$(2).lib TIMING_THREADS=$(TIMING_THREADS) \
	    $(PNR) flow/clock_report.tcl > $(5)/clock_report.log 2>&1 \
	    || { tail -n 20 $(5)/clock_report.log; exit 1; }
endef

ifeq ($(TIMING_STAGE),placed)
clock_parasitics = estimate
$(TIMING_DIR)/estimate/%.spef: FORCE
	@rm -f $@
	$(call clock_session,$*,SS,estimate,$@,$(TIMING_DIR)/estimate/$*_SS)
else
clock_parasitics = $(timing_spef.$(1))
endif

$(TIMING_DIR)/clock/%/clock.txt: FORCE
	@rm -f $@
	$(call clock_session,$(word 1,$(subst /, ,$*)),$(word 2,$(subst /, ,$*)),$(call clock_parasitics,$(word 1,$(subst /, ,$*))),,$(@D))

# ============================================================================
# Clock reports
# ============================================================================
.PHONY: clock-report-slice clock-report-top

clock_reports = $(foreach corner,$(TIMING_CORNERS),$(TIMING_DIR)/clock/$(1)/$(corner)/clock.txt)

clock-report-slice: clock_level = $(SLICE)
clock-report-top:   clock_level = $(TOP)

clock-report-slice clock-report-top:
	@status=0; \
	$(MAKE) --no-print-directory -k -j $(TIMING_JOBS) $(call clock_reports,$(clock_level)) || status=1; \
	$(TIMING_SUMMARY) clock --out $(TIMING_DIR)/clock_$(clock_level).txt \
	    $(call clock_reports,$(clock_level)) || status=1; \
	exit $$status

# ============================================================================
# Flat timing
# ============================================================================
# One session per mode and corner, at most TIMING_JOBS side by side, in a
# folder of each stage. The summary fails on a missing or unreadable run
# and on negative slack that signoff/pending does not list.
FLAT_DIR       := $(TIMING_DIR)/flat/$(TIMING_STAGE)
FLAT_RUNS      := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(mode)_$(corner)))
FLAT_SUMMARIES := $(foreach run,$(FLAT_RUNS),$(FLAT_DIR)/$(run)/summary.txt)

.PHONY: flat-timing flat-timing-summary

flat-timing:
	@status=0; \
	$(MAKE) --no-print-directory -k -j $(TIMING_JOBS) $(FLAT_SUMMARIES) || status=1; \
	$(MAKE) --no-print-directory flat-timing-summary || status=1; \
	exit $$status

flat-timing-summary:
	$(TIMING_SUMMARY) flat --pending signoff/pending --out $(FLAT_DIR)/summary.txt \
	    $(foreach run,$(FLAT_RUNS),--run $(run)=$(FLAT_DIR)/$(run))

# mode_corner, output folder
define flat_session
	@mkdir -p $(2)
	TIMING_MODE=$(word 1,$(subst _, ,$(1))) TIMING_CORNER=$(word 2,$(subst _, ,$(1))) \
	TIMING_CLOCKS=$(TIMING_CLOCKS) TIMING_OUT=$(2) TIMING_THREADS=$(TIMING_THREADS) \
	TIMING_PATHS=$(TIMING_PATHS) TIMING_SLICE_COPIES=$(TIMING_SLICE_COPIES) \
	TIMING_SDC=constraints/$(TOP).$(word 1,$(subst _, ,$(1))).sdc \
	TIMING_TOP_NETLIST=$(TIMING_TOP_NETLIST) TIMING_SLICE_NETLIST=$(TIMING_SLICE_NETLIST) \
	TIMING_TOP_SPEF=$(TIMING_TOP_SPEF) TIMING_SLICE_SPEF=$(TIMING_SLICE_SPEF) \
	    $(PNR) flow/flat_timing.tcl > $(2)/flat_timing.log 2>&1 \
	    || { tail -n 20 $(2)/flat_timing.log; exit 1; }
endef

ifeq ($(TIMING_STAGE),placed)
$(FLAT_SUMMARIES): $(TIMING_SLICE_SPEF) $(TIMING_TOP_SPEF)
endif

$(FLAT_DIR)/%/summary.txt: FORCE
	@rm -f $@
	$(call flat_session,$*,$(@D))

# ============================================================================
# Self-test
# ============================================================================
# The flat script runs on a stand-in of two flops per slice copy, and the
# summary then judges those runs and broken copies of them. Each case must
# give the exit that it names.
SELFTEST_DIR := $(TIMING_DIR)/selftest
TINY_DIR     := $(SELFTEST_DIR)/design

# mode_corner, output folder, constraints, slice SPEF
define tiny_session
	env TIMING_MODE=$(word 1,$(subst _, ,$(1))) TIMING_CORNER=$(word 2,$(subst _, ,$(1))) \
	    TIMING_CLOCKS=propagated TIMING_OUT=$(2) TIMING_THREADS=1 TIMING_PATHS=2 \
	    TIMING_SLICE_COPIES=8 TIMING_SDC=$(TIMING_CASES)/$(3) \
	    TIMING_TOP_NETLIST=$(TINY_DIR)/tiny_top.v TIMING_SLICE_NETLIST=$(TINY_DIR)/tiny_slice.v \
	    TIMING_TOP_SPEF=$(TINY_DIR)/tiny_top.spef TIMING_SLICE_SPEF=$(4) \
	    $(PNR) flow/flat_timing.tcl
endef

.PHONY: timing-selftest

timing-selftest:
	@rm -rf $(SELFTEST_DIR)
	@mkdir -p $(SELFTEST_DIR)
	@python3 $(TIMING_CASES)/tiny_design.py $(TINY_DIR)
	@run() { expected=$$1; label=$$2; shift 2; \
	    "$$@" > $(SELFTEST_DIR)/$$label.log 2>&1; status=$$?; \
	    if [ $$status -ne $$expected ]; then \
	        cat $(SELFTEST_DIR)/$$label.log; echo "$$label: exit $$status, but must be $$expected"; return 1; \
	    fi; \
	    echo "$$label: exit $$status as it must"; }; \
	slice_spef=$(TINY_DIR)/tiny_slice.spef; \
	run 0 flat_met_SS       $(call tiny_session,func_SS,$(SELFTEST_DIR)/met_SS,tiny.sdc,$$slice_spef) && \
	run 0 flat_met_FF       $(call tiny_session,func_FF,$(SELFTEST_DIR)/met_FF,tiny.sdc,$$slice_spef) && \
	run 0 flat_missed_FF    $(call tiny_session,func_FF,$(SELFTEST_DIR)/missed_FF,tiny_hold.sdc,$$slice_spef) && \
	run 1 flat_cut_spef     $(call tiny_session,func_SS,$(SELFTEST_DIR)/cut_spef,tiny.sdc,$(TINY_DIR)/tiny_slice_truncated.spef) && \
	run 1 flat_absent_spef  $(call tiny_session,func_SS,$(SELFTEST_DIR)/absent_spef,tiny.sdc,$(TIMING_CASES)/absent.spef) && \
	run 1 clock_absent_db   env CLOCK_LEVEL=$(SLICE) CLOCK_CORNER=SS CLOCK_PARASITICS=estimate \
	    CLOCK_OUT=$(SELFTEST_DIR)/clock CLOCK_DB=$(TIMING_CASES)/absent.odb \
	    CLOCK_SDC=constraints/$(SLICE).func.sdc TIMING_THREADS=1 $(PNR) flow/clock_report.tcl && \
	cp -r $(SELFTEST_DIR)/met_SS $(SELFTEST_DIR)/cut_SS && \
	head -n -1 $(SELFTEST_DIR)/met_SS/summary.txt > $(SELFTEST_DIR)/cut_SS/summary.txt && \
	cp -r $(SELFTEST_DIR)/met_SS $(SELFTEST_DIR)/no_report_SS && \
	rm $(SELFTEST_DIR)/no_report_SS/top_to_slice_hold.rpt && \
	head -n -1 $(TIMING_CASES)/clock.txt > $(SELFTEST_DIR)/clock_cut.txt && \
	summary="$(TIMING_SUMMARY) flat --run func_SS=$(SELFTEST_DIR)/met_SS" && \
	run 0 summary_met       $$summary --run func_FF=$(SELFTEST_DIR)/met_FF --pending $(TIMING_CASES)/pending_other && \
	run 1 summary_missed    $$summary --run func_FF=$(SELFTEST_DIR)/missed_FF --pending $(TIMING_CASES)/pending_other && \
	run 0 summary_listed    $$summary --run func_FF=$(SELFTEST_DIR)/missed_FF --pending $(TIMING_CASES)/pending_listed && \
	run 1 summary_short     $$summary --run func_FF=$(SELFTEST_DIR)/missed_FF --pending $(TIMING_CASES)/pending_short && \
	run 1 summary_bare      $$summary --run func_FF=$(SELFTEST_DIR)/missed_FF --pending $(TIMING_CASES)/pending_bare && \
	run 1 summary_absent    $$summary --run func_FF=$(SELFTEST_DIR)/absent_FF --pending $(TIMING_CASES)/pending_listed && \
	run 1 summary_cut       $(TIMING_SUMMARY) flat --run func_SS=$(SELFTEST_DIR)/cut_SS \
	    --run func_FF=$(SELFTEST_DIR)/met_FF --pending $(TIMING_CASES)/pending_listed && \
	run 1 summary_no_report $(TIMING_SUMMARY) flat --run func_SS=$(SELFTEST_DIR)/no_report_SS \
	    --run func_FF=$(SELFTEST_DIR)/met_FF --pending $(TIMING_CASES)/pending_listed && \
	run 0 clock_met         $(TIMING_SUMMARY) clock $(TIMING_CASES)/clock.txt && \
	run 1 clock_cut         $(TIMING_SUMMARY) clock $(TIMING_CASES)/clock.txt $(SELFTEST_DIR)/clock_cut.txt

# ============================================================================
# Lockup latch hop of scan chain 0
# ============================================================================
# The session traces chain 0 from scan_in[0] to its lockup latch and the
# first core flop after it, and reports that hop in shift. The check fails
# unless the hop is timed for setup and hold from apb_pclk to clk by the
# clocks themselves, half a period apart, and not by an exception. Any
# stitched netlist of the top serves, the routed one by default.
SCAN_HOP_DIR   := $(TIMING_DIR)/scan_hop
SCAN_HOP_SDC   ?= constraints/$(TOP).shift.sdc
SCAN_HOP_CHECK := python3 scripts/check_scan_hop.py
SCAN_HOP_CASES := tests/cases/scan_hop

.PHONY: scan-hop-top scan-hop-selftest

scan-hop-top:
	@rm -rf $(SCAN_HOP_DIR)/top
	@mkdir -p $(SCAN_HOP_DIR)/top
	HOP_NETLIST=$(TIMING_TOP_NETLIST) HOP_SDC=$(SCAN_HOP_SDC) HOP_SLICE_LIB=$(TIMING_SLICE_LIB_DIR)/$(SLICE)_SS.lib \
	HOP_OUT=$(SCAN_HOP_DIR)/top TIMING_THREADS=$(TIMING_THREADS) \
	    $(PNR) flow/scan_hop.tcl > $(SCAN_HOP_DIR)/top/session.log 2>&1 \
	    || { tail -n 20 $(SCAN_HOP_DIR)/top/session.log; exit 1; }
	$(SCAN_HOP_CHECK) $(SCAN_HOP_DIR)/top

# The shift constraints are timed on a stand-in top whose chain 0 has the
# hop, and must pass. Unrelated, grouped and shifted clocks, an unstitched
# netlist and broken reports must each fail.
scan-hop-selftest:
	@rm -rf $(SCAN_HOP_DIR)/selftest
	@mkdir -p $(SCAN_HOP_DIR)/selftest
	@python3 $(SCAN_HOP_CASES)/stand_in.py --rtl rtl/$(TOP).sv $(SCAN_HOP_DIR)/selftest/design
	@out=$(SCAN_HOP_DIR)/selftest; \
	hop() { mkdir -p $$out/$$3 && \
	    HOP_NETLIST=$$out/design/$$1.v HOP_SDC=$$2 HOP_OUT=$$out/$$3 TIMING_THREADS=1 $(PNR) flow/scan_hop.tcl && \
	    $(SCAN_HOP_CHECK) $$out/$$3; }; \
	run() { expected=$$1; label=$$2; shift 2; \
	    "$$@" > $$out/$$label.log 2>&1; status=$$?; \
	    if [ $$status -ne $$expected ]; then \
	        cat $$out/$$label.log; echo "$$label: exit $$status, but must be $$expected"; return 1; \
	    fi; \
	    echo "$$label: exit $$status as it must"; }; \
	run 0 shift_constraints hop stitched   $(SCAN_HOP_SDC) shift && \
	run 1 unstitched        hop unstitched $(SCAN_HOP_SDC) unstitched && \
	run 1 asynchronous      hop stitched   $(SCAN_HOP_CASES)/asynchronous.sdc asynchronous && \
	run 1 clock_groups      hop stitched   $(SCAN_HOP_CASES)/clock_groups.sdc clock_groups && \
	run 1 shifted           hop stitched   $(SCAN_HOP_CASES)/shifted.sdc shifted && \
	cp -r $$out/shift $$out/cut && head -n 12 $$out/shift/hold.rpt > $$out/cut/hold.rpt && \
	cp -r $$out/shift $$out/garbled && sed -i '9a\   4.000 5004.000   latch skew' $$out/garbled/setup.rpt && \
	cp -r $$out/shift $$out/absent && rm $$out/absent/hold.rpt && \
	run 0 report_met        $(SCAN_HOP_CHECK) $$out/shift && \
	run 1 report_cut        $(SCAN_HOP_CHECK) $$out/cut && \
	run 1 report_garbled    $(SCAN_HOP_CHECK) $$out/garbled && \
	run 1 report_absent     $(SCAN_HOP_CHECK) $$out/absent
