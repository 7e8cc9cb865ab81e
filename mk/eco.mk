# ============================================================================
# eco.mk: kit update and own checks of the ECO levels
# ============================================================================

.PHONY: eco-kit eco-kit-selftest banned-check count-changes eco-selftest

KIT_UPDATE        := python3 eco/kit_update.py
CHECK_KIT_UPDATE  := python3 eco/check_kit_update.py
CHECK_BANNED      := python3 scripts/check_banned.py
COUNT_CHANGES     := python3 scripts/count_changes.py
ECO_JOBS          ?= 4
ECO_CASES         := tests/cases/eco

# ECO databases of the two levels
ECO_SLICE_DIR     ?= $(BUILD)/eco/$(SLICE)
ECO_TOP_DIR       ?= $(BUILD)/eco/$(TOP)

# ============================================================================
# Updated kit files
# ============================================================================
# Every Vt flavour of the kit is read, RVT too, although the flow uses LVT
# and SLVT alone.
ECO_KIT_DIR       := $(BUILD)/eco/kit
ECO_KIT_FAMILIES  := AO INVBUF OA SEQ SIMPLE
ECO_KIT_VTS       := LVT SLVT
ECO_KIT_EXTRA_VTS := RVT
ECO_KIT_CORNERS   := SS TT FF
ECO_KIT_OPTIONS   := --families $(ECO_KIT_FAMILIES) --vts $(ECO_KIT_VTS) \
                     --extra-vts $(ECO_KIT_EXTRA_VTS) --corners $(ECO_KIT_CORNERS)
ECO_KIT_LIBERTY    = $(wildcard $(foreach family,$(ECO_KIT_FAMILIES), \
                         $(foreach vt,$(ECO_KIT_VTS) $(ECO_KIT_EXTRA_VTS), \
                             $(foreach corner,$(ECO_KIT_CORNERS), \
                                 $(KIT_DIR)/lib/NLDM/asap7sc7p5t_$(family)_$(vt)_$(corner)_nldm_*.lib*))))
ECO_KIT_INPUTS     = $(KIT_DIR)/rcx_patterns.rules $(KIT_DIR)/setRC.tcl $(ECO_KIT_LIBERTY)
ECO_KIT_FILES     := $(addprefix $(ECO_KIT_DIR)/,banned_cells.txt dont_use.tcl rcx_patterns.rules \
                         set_layer_rc.tcl)
ECO_BANNED        := $(ECO_KIT_DIR)/banned_cells.txt

eco-kit: $(ECO_KIT_FILES)

$(ECO_KIT_DIR)/kit.md5: FORCE
	$(call stamp,$(ECO_KIT_INPUTS) eco/kit_update.py,$(ECO_KIT_OPTIONS))

$(ECO_KIT_FILES) &: $(ECO_KIT_DIR)/kit.md5
	$(KIT_UPDATE) --kit $(KIT_DIR) --out $(ECO_KIT_DIR) $(ECO_KIT_OPTIONS) --jobs $(ECO_JOBS) 2>&1 \
	    | tee $(ECO_KIT_DIR)/kit_update.log

eco-kit-selftest: $(ECO_KIT_FILES)
	$(CHECK_KIT_UPDATE) --kit $(KIT_DIR) --update $(ECO_KIT_DIR) $(ECO_KIT_OPTIONS) --jobs $(ECO_JOBS)

# ============================================================================
# Banned cells in the netlists
# ============================================================================
# Every netlist is checked, and the target fails if any holds a banned cell.
BANNED_NETLISTS   ?= $(ECO_SLICE_DIR)/6_final.v $(ECO_TOP_DIR)/6_final.v

banned-check: $(ECO_BANNED)
	@status=0; \
	for netlist in $(BANNED_NETLISTS); do \
	    $(CHECK_BANNED) $$netlist --banned $(ECO_BANNED) || status=1; \
	done; \
	exit $$status

# ============================================================================
# Instances changed by the ECO
# ============================================================================
# The limit binds each slice. COUNT_SIGNOFF_REPORT names the ECO's sign-off
# report, whose [frozen] figures are printed beside the count. COUNT_KEPT
# names masters that must keep their place, the slices at the top.
COUNT_FROZEN_DEF     ?= $(SLICE_DIR)/6_final.def
COUNT_ECO_DEF        ?= $(ECO_SLICE_DIR)/6_final.def
COUNT_LIMIT          ?= 8
COUNT_SIGNOFF_REPORT ?=
COUNT_LEFS           ?= $(KIT_LEFS)
COUNT_KEPT           ?=

count-changes:
	$(COUNT_CHANGES) $(COUNT_FROZEN_DEF) $(COUNT_ECO_DEF) --limit $(COUNT_LIMIT) --lef $(COUNT_LEFS) \
	    $(if $(COUNT_KEPT),--kept $(COUNT_KEPT)) \
	    $(if $(COUNT_SIGNOFF_REPORT),--signoff-report $(COUNT_SIGNOFF_REPORT))

# ============================================================================
# Scan shift, Vt mix and floorplan targets of the ECO levels
# ============================================================================
# The ECO databases are the ones handed off. The floorplan check reads the
# frozen floorplans, which the ECO keeps, and takes the ECO levels' own
# names in the pending list, so that no frozen level's row excuses them.
.PHONY: scan-shift-slice-eco scan-shift-top-eco cell-mix-slice-eco cell-mix-top-eco \
        check-floorplan-slice-eco check-floorplan-top-eco pin-spacing-slice-eco pin-spacing-top-eco

ECO_SLICE_NETLIST := $(ECO_SLICE_DIR)/6_final.v
ECO_TOP_NETLIST   := $(ECO_TOP_DIR)/6_final.v

scan-shift-slice-eco: $(ECO_SLICE_NETLIST)
	@$(call scan_run,$(SCAN_DIR)/$(SLICE)_eco,$(ECO_SLICE_NETLIST),,$(SCAN_SLICE_PORTS))

scan-shift-top-eco: $(ECO_TOP_NETLIST) $(ECO_SLICE_NETLIST)
	@$(call scan_run,$(SCAN_DIR)/$(TOP)_eco,$(ECO_TOP_NETLIST),$(ECO_SLICE_NETLIST),$(SCAN_TOP_PORTS))

cell-mix-slice-eco: $(ECO_SLICE_NETLIST)
	$(CELL_MIX) $<

cell-mix-top-eco: $(ECO_TOP_NETLIST)
	$(CELL_MIX) $<

check-floorplan-slice-eco: $(ECO_SLICE_DIR)/6_final.def
	$(CHECK) --def $< --floorplan $(SLICE_DIR)/2_1_floorplan.def --config flow/slice/config.tcl \
	    --limits signoff/sge_slice.limits.toml --pending signoff/pending --level $(SLICE)_eco

check-floorplan-top-eco: $(ECO_TOP_DIR)/6_final.def $(ECO_SLICE_DIR)/$(SLICE).lef
	$(CHECK) --lef $(ECO_SLICE_DIR)/$(SLICE).lef --def $< --floorplan $(TOP_DIR)/floorplan.def \
	    --config flow/top/config.tcl --limits signoff/sge_top.limits.toml --pending signoff/pending \
	    --level $(TOP)_eco

pin-spacing-slice-eco: $(ECO_SLICE_DIR)/6_final.gds
	$(CHECK_PIN_SPACING) $< --top $(SLICE)

pin-spacing-top-eco: $(ECO_TOP_DIR)/6_final.gds
	$(CHECK_PIN_SPACING) $< --top $(TOP)

# ============================================================================
# Checks on their own cases
# ============================================================================
# The good cases must pass and every bad case must fail. A bad kit file must
# also fail on its own account, so its name has to appear among the
# findings.
ECO_SELFTEST_KIT     := $(BUILD)/eco/selftest/kit
ECO_SELFTEST_OPTIONS := --families AO SEQ --vts LVT SLVT --extra-vts --corners SS

eco-selftest:
	@mkdir -p $(ECO_SELFTEST_KIT)
	$(KIT_UPDATE) --kit $(ECO_CASES)/kit --out $(ECO_SELFTEST_KIT) $(ECO_SELFTEST_OPTIONS)
	$(CHECK_KIT_UPDATE) --kit $(ECO_CASES)/kit --update $(ECO_SELFTEST_KIT) $(ECO_SELFTEST_OPTIONS)
	@for case in $(ECO_CASES)/kit_update/bad_*; do \
	    case $$(basename $$case) in \
	        bad_rules_*)    option=--rules ;; \
	        bad_layer_rc_*) option=--layer-rc ;; \
	        bad_banned_*)   option=--banned ;; \
	        bad_dont_use_*) option=--dont-use ;; \
	        *)              echo "$$case: no kind of kit file"; exit 1 ;; \
	    esac; \
	    $(CHECK_KIT_UPDATE) --kit $(ECO_CASES)/kit --update $(ECO_SELFTEST_KIT) $(ECO_SELFTEST_OPTIONS) \
	        $$option $$case > $(ECO_SELFTEST_KIT)/case.log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 0 ]; then echo "$$case: passed, but must fail"; exit 1; fi; \
	    if ! grep -q "^FAIL .*$$case" $(ECO_SELFTEST_KIT)/case.log; then \
	        cat $(ECO_SELFTEST_KIT)/case.log; echo "$$case: failed, but not on its own file"; exit 1; \
	    fi; \
	    echo "$$case: fails as it must"; \
	done
	$(CHECK_BANNED) $(ECO_CASES)/banned/good.v --banned $(ECO_CASES)/banned/banned_cells.txt
	@for case in $(ECO_CASES)/banned/bad_*.v; do \
	    if $(CHECK_BANNED) $$case --banned $(ECO_CASES)/banned/banned_cells.txt > /dev/null; then \
	        echo "$$case: passed, but must fail"; exit 1; \
	    fi; \
	    echo "$$case: fails as it must"; \
	done
	$(COUNT_CHANGES) $(ECO_CASES)/changes/frozen.def $(ECO_CASES)/changes/eco_good.def
	@for case in $(ECO_CASES)/changes/eco_bad_*.def; do \
	    if $(COUNT_CHANGES) $(ECO_CASES)/changes/frozen.def $$case > /dev/null; then \
	        echo "$$case: passed, but must fail"; exit 1; \
	    fi; \
	    echo "$$case: fails as it must"; \
	done
	$(COUNT_CHANGES) $(ECO_CASES)/changes/frozen.def $(ECO_CASES)/changes/kept_bad_moved.def
	@if $(COUNT_CHANGES) $(ECO_CASES)/changes/frozen.def $(ECO_CASES)/changes/kept_bad_moved.def \
	        --kept SDFHx1_ASAP7_75t_L > /dev/null; then \
	    echo "kept_bad_moved.def: passed with a kept flop moved, but must fail"; exit 1; \
	fi; \
	echo "kept_bad_moved.def: fails as it must with --kept"
	@if $(CHECK) --lef $(CASES)/blocks.lef --config $(CASES)/slice_config.tcl --limits signoff/sge_slice.limits.toml \
	        --floorplan $(CASES)/slice_floorplan_good.def --def $(CASES)/slice_bad_crowded.def \
	        --pending $(CASES)/pending_crowded --level $(SLICE)_eco > $(ECO_SELFTEST_KIT)/crowded.log 2>&1; then \
	    cat $(ECO_SELFTEST_KIT)/crowded.log; \
	    echo "crowded case as the ECO slice: passed with the frozen slice's row, but must fail"; exit 1; \
	fi; \
	if ! grep -qx 'floorplan check: FAIL $(SLICE)_eco *' $(ECO_SELFTEST_KIT)/crowded.log; then \
	    cat $(ECO_SELFTEST_KIT)/crowded.log; echo "crowded case as the ECO slice: failed, but not on its target"; exit 1; \
	fi; \
	grep '^FAIL ' $(ECO_SELFTEST_KIT)/crowded.log; \
	echo "crowded case as the ECO slice: fails as it must with the frozen slice's row"
