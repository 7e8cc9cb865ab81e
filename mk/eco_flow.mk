# ============================================================================
# eco_flow.mk: ECO stages of both levels, slice views and GDS
# ============================================================================

.PHONY: eco-slice eco-views-slice eco-gds-slice eco-top eco-gds-top

ECO_SLICE_FROZEN := $(SLICE_DIR)/6_final.odb
ECO_SLICE_ENV     = $(SLICE_ENV) ECO_FROZEN_DB=$(abspath $(ECO_SLICE_FROZEN)) \
                    ECO_KIT_DIR=$(abspath $(ECO_KIT_DIR)) ECO_OUT_DIR=$(abspath $(ECO_SLICE_DIR))

eco-slice:       $(ECO_SLICE_DIR)/6_final.odb
eco-views-slice: $(ECO_SLICE_DIR)/$(SLICE).lef $(foreach corner,$(SLICE_CORNERS),$(ECO_SLICE_DIR)/$(SLICE)_$(corner).lib)
eco-gds-slice:   $(ECO_SLICE_DIR)/6_final.gds

# ============================================================================
# ECO stage
# ============================================================================
# The frozen database is read and never written. The ECO runs again when
# the frozen slice, the updated kit files or the stage's scripts change.
$(ECO_SLICE_DIR)/eco.md5: $(ECO_SLICE_FROZEN) $(ECO_KIT_FILES) FORCE
	$(call stamp,$(ECO_SLICE_FROZEN) $(ECO_KIT_FILES) $(SLICE_SDC) $(SLICE_FLOW) $(PNR_SETTINGS) eco/slice_eco.tcl)

$(ECO_SLICE_DIR)/6_final.odb $(ECO_SLICE_DIR)/6_final.def $(ECO_SLICE_DIR)/6_final.v \
$(ECO_SLICE_DIR)/6_final.spef &: $(ECO_SLICE_DIR)/eco.md5
	@mkdir -p $(ECO_SLICE_DIR)/logs
	$(ECO_SLICE_ENV) $(PNR) eco/slice_eco.tcl 2>&1 | tee $(ECO_SLICE_DIR)/logs/6_eco.log

# ============================================================================
# Abstract and timing views
# ============================================================================
# The slice's own view script, one session per corner, on the ECO database.
# Every net is read from the ECO's SPEF, which was extracted with the
# updated rules, so the views carry the new capacitance.
ECO_VIEW_ENV = BUILD_DIR=$(abspath $(ECO_SLICE_DIR)) SLICE_SDC=$(abspath $(SLICE_SDC)) \
               VIEW_DB=$(abspath $(ECO_SLICE_DIR)/6_final.odb) VIEW_SPEF=$(abspath $(ECO_SLICE_DIR)/6_final.spef)

.NOTPARALLEL: eco-views-slice

$(ECO_SLICE_DIR)/views.md5: $(ECO_SLICE_DIR)/6_final.odb FORCE
	$(call stamp,$< $(ECO_SLICE_DIR)/6_final.spef $(SLICE_SDC) $(SLICE_FLOW) flow/slice/views.tcl)

$(ECO_SLICE_DIR)/$(SLICE).lef $(ECO_SLICE_DIR)/$(SLICE)_SS.lib &: $(ECO_SLICE_DIR)/views.md5
	@mkdir -p $(ECO_SLICE_DIR)/logs
	$(ECO_VIEW_ENV) VIEW_CORNER=SS VIEW_LEF=$(abspath $(ECO_SLICE_DIR)/$(SLICE).lef) \
	    $(PNR) flow/slice/views.tcl 2>&1 | tee $(ECO_SLICE_DIR)/logs/7_views_SS.log

$(ECO_SLICE_DIR)/$(SLICE)_%.lib: $(ECO_SLICE_DIR)/views.md5
	@mkdir -p $(ECO_SLICE_DIR)/logs
	$(ECO_VIEW_ENV) VIEW_CORNER=$* $(PNR) flow/slice/views.tcl 2>&1 | tee $(ECO_SLICE_DIR)/logs/7_views_$*.log

# ============================================================================
# GDS
# ============================================================================
$(ECO_SLICE_DIR)/gds.md5: $(ECO_SLICE_DIR)/6_final.def FORCE
	$(call stamp,$< flow/gds_merge.py)

$(ECO_SLICE_DIR)/6_final.gds: $(ECO_SLICE_DIR)/gds.md5
	@mkdir -p $(ECO_SLICE_DIR)/logs
	$(GDS_MERGE) --def $(ECO_SLICE_DIR)/6_final.def --top $(SLICE) --out $@ $(KIT_GDS_ARGS) 2>&1 \
	    | tee $(ECO_SLICE_DIR)/logs/8_gds.log

# ============================================================================
# Top ECO stage
# ============================================================================
# The top's ECO runs in three steps. The rounds replace banned cells, pad
# the far link stages' clocks and repair at the new capacitance on the
# flow's extraction, into ECO_TOP_ROUNDS_DIR. The sign-off then extracts
# that layout in a folder of its own, and the mending pass mends the ends
# that miss on that extraction and routes them again into ECO_TOP_DIR,
# which is the ECO database.
#
# The frozen top's DEF is read and never written. The ECO slice's abstract
# and its SS and FF views come first, one corner at a time. They are
# order-only here because the stamp holds their content. The frozen
# slice's abstract is read too, to prove that pins and outline are kept.
.PHONY: eco-top-rounds

ECO_TOP_ROUNDS_DIR ?= $(BUILD)/eco/$(TOP)_rounds
ECO_TOP_FROZEN     := $(TOP_DIR)/6_final.def
ECO_SLICE_LEF      := $(ECO_SLICE_DIR)/$(SLICE).lef
ECO_SLICE_LIBS     := $(foreach corner,SS FF,$(ECO_SLICE_DIR)/$(SLICE)_$(corner).lib)
ECO_TOP_ENV         = BUILD_DIR=$(abspath $(TOP_DIR)) TOP_SDC=$(abspath $(TOP_SDC)) \
                      TOP_NETLIST=$(abspath $(TOP_DIR)/synth/$(TOP).v) SLICE_LEF=$(abspath $(ECO_SLICE_LEF)) \
                      SLICE_LIB_SS=$(abspath $(ECO_SLICE_DIR)/$(SLICE)_SS.lib) \
                      SLICE_LIB_FF=$(abspath $(ECO_SLICE_DIR)/$(SLICE)_FF.lib) \
                      ECO_FROZEN_DEF=$(abspath $(ECO_TOP_FROZEN)) ECO_FROZEN_SLICE_LEF=$(abspath $(SLICE_LEF)) \
                      ECO_KIT_DIR=$(abspath $(ECO_KIT_DIR)) ECO_OUT_DIR=$(abspath $(ECO_TOP_ROUNDS_DIR))

eco-top-rounds: $(ECO_TOP_ROUNDS_DIR)/6_final.odb
eco-top:        $(ECO_TOP_DIR)/6_final.odb
eco-gds-top:    $(ECO_TOP_DIR)/6_final.gds

$(ECO_TOP_ROUNDS_DIR)/eco.md5: $(ECO_TOP_FROZEN) $(ECO_KIT_FILES) FORCE | eco-views-slice
	@mkdir -p $(ECO_TOP_ROUNDS_DIR)/logs
	$(call stamp,$(ECO_TOP_FROZEN) $(ECO_KIT_FILES) $(ECO_SLICE_LEF) $(ECO_SLICE_LIBS) $(SLICE_LEF) $(TOP_SDC) \
	    $(TOP_FLOW) eco/top_eco.tcl)

$(ECO_TOP_ROUNDS_DIR)/6_final.odb $(ECO_TOP_ROUNDS_DIR)/6_final.def $(ECO_TOP_ROUNDS_DIR)/6_final.v \
$(ECO_TOP_ROUNDS_DIR)/6_final.spef &: $(ECO_TOP_ROUNDS_DIR)/eco.md5
	$(ECO_TOP_ENV) $(PNR) eco/top_eco.tcl 2>&1 | tee $(ECO_TOP_ROUNDS_DIR)/logs/6_eco.log

# The sign-off's extraction of the rounds' layout, with its own --out
ECO_TOP_SIGNOFF_RC := $(ECO_TOP_ROUNDS_DIR)/signoff/parasitics/SS.spef

$(ECO_TOP_ROUNDS_DIR)/rc.md5: $(ECO_TOP_ROUNDS_DIR)/6_final.def FORCE
	$(call stamp,$< signoff/sge_top_eco.toml $(ECO_KIT_DIR)/rcx_patterns.rules)

$(ECO_TOP_SIGNOFF_RC): $(ECO_TOP_ROUNDS_DIR)/rc.md5
	$(SIGNOFF) run -j $(SIGNOFF_JOBS) signoff/sge_top_eco.toml -D build=$(ECO_TOP_ROUNDS_DIR) --only parasitics \
	    --out $(ECO_TOP_ROUNDS_DIR)/signoff > $(ECO_TOP_ROUNDS_DIR)/logs/7_signoff_rc.log 2>&1 \
	    || { tail -n 20 $(ECO_TOP_ROUNDS_DIR)/logs/7_signoff_rc.log; exit 1; }
	test -s $@

# The mending pass, into the ECO database
ECO_FIX_ENV = $(ECO_TOP_ENV) ECO_FIX_DB=$(abspath $(ECO_TOP_ROUNDS_DIR)/6_final.odb) \
              ECO_FIX_SPEF=$(abspath $(ECO_TOP_SIGNOFF_RC)) ECO_OUT_DIR=$(abspath $(ECO_TOP_DIR))

$(ECO_TOP_DIR)/fix.md5: $(ECO_TOP_ROUNDS_DIR)/6_final.odb $(ECO_TOP_SIGNOFF_RC) FORCE
	@mkdir -p $(ECO_TOP_DIR)/logs
	$(call stamp,$(ECO_TOP_ROUNDS_DIR)/6_final.odb $(ECO_TOP_SIGNOFF_RC) $(ECO_KIT_FILES) $(TOP_SDC) $(TOP_FLOW) \
	    eco/top_eco_fix.tcl)

$(ECO_TOP_DIR)/6_final.odb $(ECO_TOP_DIR)/6_final.def $(ECO_TOP_DIR)/6_final.v \
$(ECO_TOP_DIR)/6_final.spef &: $(ECO_TOP_DIR)/fix.md5
	$(ECO_FIX_ENV) $(PNR) eco/top_eco_fix.tcl 2>&1 | tee $(ECO_TOP_DIR)/logs/8_eco_fix.log

# ============================================================================
# Top GDS
# ============================================================================
# The ECO slice's own layout takes the place of its abstract.
$(ECO_TOP_DIR)/gds.md5: $(ECO_TOP_DIR)/6_final.def $(ECO_SLICE_DIR)/6_final.gds FORCE
	$(call stamp,$< $(ECO_SLICE_DIR)/6_final.gds $(ECO_SLICE_LEF) flow/gds_merge.py)

$(ECO_TOP_DIR)/6_final.gds: $(ECO_TOP_DIR)/gds.md5
	@mkdir -p $(ECO_TOP_DIR)/logs
	$(GDS_MERGE) --def $(ECO_TOP_DIR)/6_final.def --top $(TOP) --out $@ $(KIT_GDS_ARGS) --lef $(ECO_SLICE_LEF) \
	    --gds $(ECO_SLICE_DIR)/6_final.gds 2>&1 | tee $(ECO_TOP_DIR)/logs/8_gds.log
