# ============================================================================
# handoff.mk: views for chip integration from the ECO databases
# ============================================================================

.PHONY: handoff handoff-slice handoff-top handoff-selftest

HANDOFF_DIR          := $(BUILD)/handoff
HANDOFF_WORK         := $(HANDOFF_DIR)/work
HANDOFF_CORNERS      := SS TT FF
HANDOFF_MODES        := func shift
HANDOFF_SDC_CORNERS  := SS FF
HANDOFF_RULES        := $(ECO_KIT_DIR)/rcx_patterns.rules
HANDOFF_LAYER_RC     := $(ECO_KIT_DIR)/set_layer_rc.tcl
HANDOFF_THREADS      ?= 4
HANDOFF_MANIFEST     := python3 scripts/handoff_manifest.py
HANDOFF_LIST         := $(HANDOFF_DIR)/manifest.json
HANDOFF_CHECK         = --levels $(SLICE) $(TOP) --corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES)

# Views of one level, in the order in which they are built
handoff_spefs = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).spef)
handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .v) $(call handoff_spefs,$(1)) \
                $(HANDOFF_DIR)/$(1)/$(1).lef \
                $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(corner).lib) \
                $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(1).$(mode).sdc)

# ============================================================================
# Targets
# ============================================================================
# Sessions run one at a time, because each of the top's holds its whole
# layout.
.NOTPARALLEL: handoff handoff-slice handoff-top

handoff: handoff-slice handoff-top $(HANDOFF_LIST)
	$(HANDOFF_MANIFEST) $(HANDOFF_LIST) --check $(HANDOFF_CHECK)

handoff-slice: $(call handoff_views,$(SLICE))
handoff-top:   $(call handoff_views,$(TOP))

# ============================================================================
# Layout copy
# ============================================================================
# level, ECO folder
define handoff_copy
$(HANDOFF_WORK)/$(1)/copy.md5: $(2)/6_final.gds $(2)/6_final.v FORCE
	$$(call stamp,$(2)/6_final.gds $(2)/6_final.v)

$(HANDOFF_DIR)/$(1)/$(1).gds $(HANDOFF_DIR)/$(1)/$(1).v &: $(HANDOFF_WORK)/$(1)/copy.md5
	@mkdir -p $(HANDOFF_DIR)/$(1)
	cp $(2)/6_final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $(2)/6_final.v $(HANDOFF_DIR)/$(1)/$(1).v
endef

# ============================================================================
# Extraction
# ============================================================================
# The kit has one rules file, with one model, for every corner. Each level
# is extracted once with the updated rules, into the first corner's file,
# and that file is copied for the other corners.
# level, ECO folder
define handoff_extraction
$(HANDOFF_WORK)/$(1)/spef.md5: $(2)/6_final.odb $(HANDOFF_RULES) FORCE
	$$(call stamp,$(2)/6_final.odb $(HANDOFF_RULES) flow/extract.tcl)

$(call handoff_spefs,$(1)) &: $(HANDOFF_WORK)/$(1)/spef.md5
	@mkdir -p $(HANDOFF_DIR)/$(1)
	EXTRACT_DB=$(abspath $(2)/6_final.odb) EXTRACT_RULES=$(abspath $(HANDOFF_RULES)) \
	EXTRACT_SPEF=$(abspath $(firstword $(call handoff_spefs,$(1)))) EXTRACT_THREADS=$(HANDOFF_THREADS) \
	    $$(PNR) flow/extract.tcl 2>&1 | tee $(HANDOFF_WORK)/$(1)/extract.log
	for spef in $(wordlist 2,$(words $(HANDOFF_CORNERS)),$(call handoff_spefs,$(1))); do \
	    cp $(firstword $(call handoff_spefs,$(1))) $$$$spef || exit 1; \
	done
endef

# ============================================================================
# Constraints
# ============================================================================
# Each mode's constraints are written as the timer reads them on the final
# layout, with SS and FF loaded, so that every port delay names the
# register nearest the mean clock arrival at both corners. The files hold
# plain commands and need none of the project's scripts.
#
# The extraction stamp stands for the database and the rules, which saves
# hashing the database again. The stamps are kept after the run, so that a
# mode is written again only when its inputs change.
# level, ECO folder, slice views that the level reads, their variables
define handoff_constraints
.NOTINTERMEDIATE: $(HANDOFF_WORK)/$(1)/sdc_%.md5

$(HANDOFF_WORK)/$(1)/sdc_%.md5: $(call handoff_spefs,$(1)) $(3) FORCE
	$$(call stamp,$(HANDOFF_WORK)/$(1)/spef.md5 $(3) $(HANDOFF_LAYER_RC) constraints/$(1).$$*.sdc \
	    flow/kit.tcl flow/sdc_view.tcl,$(HANDOFF_SDC_CORNERS))

$(HANDOFF_DIR)/$(1)/$(1).%.sdc: $(HANDOFF_WORK)/$(1)/sdc_%.md5
	SDC_VIEW_DB=$(abspath $(2)/6_final.odb) SDC_VIEW_SPEF=$(abspath $(firstword $(call handoff_spefs,$(1)))) \
	SDC_VIEW_IN=$(abspath constraints/$(1).$$*.sdc) SDC_VIEW_OUT=$$(abspath $$@) \
	SDC_VIEW_LAYER_RC=$(abspath $(HANDOFF_LAYER_RC)) SDC_VIEW_CORNERS="$(HANDOFF_SDC_CORNERS)" \
	SDC_VIEW_THREADS=$(HANDOFF_THREADS) $(4) \
	    $$(PNR) flow/sdc_view.tcl 2>&1 | tee $(HANDOFF_WORK)/$(1)/sdc_$$*.log
endef

# ============================================================================
# Slice
# ============================================================================
HANDOFF_SLICE       := $(HANDOFF_DIR)/$(SLICE)
HANDOFF_SLICE_WORK  := $(HANDOFF_WORK)/$(SLICE)

$(eval $(call handoff_copy,$(SLICE),$(ECO_SLICE_DIR)))
$(eval $(call handoff_extraction,$(SLICE),$(ECO_SLICE_DIR)))
$(eval $(call handoff_constraints,$(SLICE),$(ECO_SLICE_DIR),,))

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The slice's own view script, one session per corner on that corner's
# SPEF. The abstract comes from the SS session.
HANDOFF_SLICE_ENV    = BUILD_DIR=$(abspath $(HANDOFF_SLICE)) SLICE_SDC=$(abspath $(SLICE_SDC)) \
                       VIEW_DB=$(abspath $(ECO_SLICE_DIR)/6_final.odb)

$(HANDOFF_SLICE_WORK)/views.md5: $(call handoff_spefs,$(SLICE)) FORCE
	$(call stamp,$(HANDOFF_SLICE_WORK)/spef.md5 $(SLICE_SDC) $(SLICE_FLOW) flow/slice/views.tcl)

$(HANDOFF_SLICE)/$(SLICE).lef $(HANDOFF_SLICE)/$(SLICE)_SS.lib &: $(HANDOFF_SLICE_WORK)/views.md5
	$(HANDOFF_SLICE_ENV) VIEW_CORNER=SS VIEW_SPEF=$(abspath $(HANDOFF_SLICE)/$(SLICE)_SS.spef) \
	VIEW_LEF=$(abspath $(HANDOFF_SLICE)/$(SLICE).lef) \
	    $(PNR) flow/slice/views.tcl 2>&1 | tee $(HANDOFF_SLICE_WORK)/views_SS.log

$(HANDOFF_SLICE)/$(SLICE)_%.lib: $(HANDOFF_SLICE_WORK)/views.md5
	$(HANDOFF_SLICE_ENV) VIEW_CORNER=$* VIEW_SPEF=$(abspath $(HANDOFF_SLICE)/$(SLICE)_$*.spef) \
	    $(PNR) flow/slice/views.tcl 2>&1 | tee $(HANDOFF_SLICE_WORK)/views_$*.log

# ============================================================================
# Top
# ============================================================================
# The top reads the slice's hand-off views, so that its own views and the
# slice's agree.
HANDOFF_TOP         := $(HANDOFF_DIR)/$(TOP)
HANDOFF_TOP_WORK    := $(HANDOFF_WORK)/$(TOP)
HANDOFF_SLICE_LIBS  := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SLICE)/$(SLICE)_$(corner).lib)
HANDOFF_SDC_LIBS    := $(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF_SLICE)/$(SLICE)_$(corner).lib)
HANDOFF_SDC_LIB_ENV := $(foreach corner,$(HANDOFF_SDC_CORNERS),SLICE_LIB_$(corner)=$(abspath $(HANDOFF_SLICE)/$(SLICE)_$(corner).lib))

$(eval $(call handoff_copy,$(TOP),$(ECO_TOP_DIR)))
$(eval $(call handoff_extraction,$(TOP),$(ECO_TOP_DIR)))
$(eval $(call handoff_constraints,$(TOP),$(ECO_TOP_DIR),$(HANDOFF_SDC_LIBS),$(HANDOFF_SDC_LIB_ENV)))

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The chip times its paths to the engine's ports against the top's own
# timing view, since the port budgets count from the top's port registers,
# whose clock latency only the top's view carries. The top's view script
# works as the slice's, one session per corner.
HANDOFF_TOP_ENV      = BUILD_DIR=$(abspath $(HANDOFF_TOP)) TOP_SDC=$(abspath $(TOP_SDC)) \
                       TOP_NETLIST=$(abspath $(ECO_TOP_DIR)/6_final.v) \
                       SLICE_LEF=$(abspath $(HANDOFF_SLICE)/$(SLICE).lef) \
                       VIEW_DB=$(abspath $(ECO_TOP_DIR)/6_final.odb) VIEW_LAYER_RC=$(abspath $(HANDOFF_LAYER_RC))

$(HANDOFF_TOP_WORK)/views.md5: $(call handoff_spefs,$(TOP)) $(HANDOFF_SLICE_LIBS) FORCE
	$(call stamp,$(HANDOFF_TOP_WORK)/spef.md5 $(HANDOFF_SLICE_LIBS) $(HANDOFF_LAYER_RC) $(TOP_SDC) \
	    flow/kit.tcl flow/top/config.tcl flow/top/views.tcl)

$(HANDOFF_TOP)/$(TOP).lef $(HANDOFF_TOP)/$(TOP)_SS.lib &: $(HANDOFF_TOP_WORK)/views.md5
	$(HANDOFF_TOP_ENV) VIEW_CORNER=SS SLICE_LIB_SS=$(abspath $(HANDOFF_SLICE)/$(SLICE)_SS.lib) \
	VIEW_SPEF=$(abspath $(HANDOFF_TOP)/$(TOP)_SS.spef) VIEW_LEF=$(abspath $(HANDOFF_TOP)/$(TOP).lef) \
	    $(PNR) flow/top/views.tcl 2>&1 | tee $(HANDOFF_TOP_WORK)/views_SS.log

$(HANDOFF_TOP)/$(TOP)_%.lib: $(HANDOFF_TOP_WORK)/views.md5
	$(HANDOFF_TOP_ENV) VIEW_CORNER=$* SLICE_LIB_$*=$(abspath $(HANDOFF_SLICE)/$(SLICE)_$*.lib) \
	VIEW_SPEF=$(abspath $(HANDOFF_TOP)/$(TOP)_$*.spef) \
	    $(PNR) flow/top/views.tcl 2>&1 | tee $(HANDOFF_TOP_WORK)/views_$*.log

# ============================================================================
# Manifest
# ============================================================================
# One row for each view: level, view, corner, mode, file and the rule above
# that made it. Files count from the hand-off folder.
handoff_row  = --view $(1) $(2) $(3) $(4) $(1)/$(5) '$(strip $(6))'

# level, ECO folder, view script
handoff_rows = \
    $(call handoff_row,$(1),gds,-,-,$(1).gds,mk/handoff.mk layout copy: $(2)/6_final.gds) \
    $(call handoff_row,$(1),netlist,-,-,$(1).v,mk/handoff.mk layout copy: $(2)/6_final.v) \
    $(call handoff_row,$(1),lef,-,-,$(1).lef,mk/handoff.mk views: $(3) at SS on $(2)/6_final.odb) \
    $(foreach corner,$(HANDOFF_CORNERS), \
        $(call handoff_row,$(1),liberty,$(corner),-,$(1)_$(corner).lib, \
            mk/handoff.mk views: $(3) at $(corner) on $(2)/6_final.odb) \
        $(call handoff_row,$(1),spef,$(corner),-,$(1)_$(corner).spef, \
            mk/handoff.mk extraction: flow/extract.tcl on $(2)/6_final.odb with $(HANDOFF_RULES))) \
    $(foreach mode,$(HANDOFF_MODES), \
        $(call handoff_row,$(1),sdc,-,$(mode),$(1).$(mode).sdc, \
            mk/handoff.mk constraints: flow/sdc_view.tcl of constraints/$(1).$(mode).sdc))

HANDOFF_VIEWS        = $(call handoff_views,$(SLICE)) $(call handoff_views,$(TOP))
HANDOFF_ROWS         = $(call handoff_rows,$(SLICE),$(ECO_SLICE_DIR),flow/slice/views.tcl) \
                       $(call handoff_rows,$(TOP),$(ECO_TOP_DIR),flow/top/views.tcl)

$(HANDOFF_WORK)/manifest.md5: $(HANDOFF_VIEWS) FORCE
	$(call stamp,$(HANDOFF_VIEWS) $(HANDOFF_RULES) scripts/handoff_manifest.py mk/handoff.mk)

$(HANDOFF_LIST): $(HANDOFF_WORK)/manifest.md5
	$(HANDOFF_MANIFEST) $@ --root $(HANDOFF_DIR) --rules $(HANDOFF_RULES) $(HANDOFF_ROWS)

# ============================================================================
# Self-test
# ============================================================================
# A manifest of stand-in views, written with the rows above in a folder of
# its own, must pass. Each bad case must fail with exactly one finding, and
# that finding must name its fault.
HANDOFF_SELFTEST     := $(BUILD)/handoff_selftest
HANDOFF_CASES        := tests/cases/handoff
HANDOFF_BAD_CASES    := bad_altered_view:checksum bad_missing_view:missing

handoff-selftest:
	@rm -rf $(HANDOFF_SELFTEST)
	python3 $(HANDOFF_CASES)/standin_views.py $(HANDOFF_SELFTEST) $(HANDOFF_CHECK)
	$(HANDOFF_MANIFEST) $(HANDOFF_SELFTEST)/manifest.json --rules $(HANDOFF_SELFTEST)/rcx_patterns.rules \
	    $(HANDOFF_ROWS)
	$(HANDOFF_MANIFEST) $(HANDOFF_SELFTEST)/manifest.json --check $(HANDOFF_CHECK)
	@for entry in $(HANDOFF_BAD_CASES); do \
	    case=$(HANDOFF_CASES)/$${entry%%:*}.json; fault=$${entry#*:}; \
	    if $(HANDOFF_MANIFEST) $$case --check --root $(HANDOFF_SELFTEST) $(HANDOFF_CHECK) \
	        > $(HANDOFF_SELFTEST)/case.log 2>&1; then \
	        cat $(HANDOFF_SELFTEST)/case.log; echo "$$case: passed, but must fail"; exit 1; \
	    fi; \
	    if [ "$$(grep -c '^FAIL ' $(HANDOFF_SELFTEST)/case.log)" != 1 ] || \
	       ! grep -q "^FAIL .*: .*$$fault" $(HANDOFF_SELFTEST)/case.log; then \
	        cat $(HANDOFF_SELFTEST)/case.log; echo "$$case: failed, but not on its own fault ($$fault)"; exit 1; \
	    fi; \
	    grep '^FAIL ' $(HANDOFF_SELFTEST)/case.log; echo "$$case: fails as it must"; \
	done
