# ============================================================================
# tools.mk: commands and options of the installed tools
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis (gatesyn)
# ----------------------------------------------------------------------------
SYNTH_THREADS  ?= 4
SYNTH_EFFORT   ?= medium
SYNTH           = gatesyn tools/synth.tcl

# ----------------------------------------------------------------------------
# Layout (laypnr, which runs OpenROAD Tcl)
# ----------------------------------------------------------------------------
# The stage scripts source PNR_SETTINGS, when it is set, once the design is
# loaded.
PNR_SETTINGS    = $(CURDIR)/tools/pnr_settings.tcl
PNR_TOOL        = laypnr
PNR             = PNR_SETTINGS=$(PNR_SETTINGS) $(PNR_TOOL) -exit

# ----------------------------------------------------------------------------
# Lint and simulation (gatesyn lint, Poppy)
# ----------------------------------------------------------------------------
LINT            = gatesyn lint --rules chip --empty-blackboxes --gate $(LINT_GATE)
LINT_OURS       = $(foreach file,$(LINT_MODELS),--ours $(file))
SIM             = poppy sim
SIM_SEED       ?= 1
SIM_THREADS    ?= 4
SIM_FLAGS       = --seed $(SIM_SEED) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)
# Netlists run at zero delay, without their timing checks
SIM_NETLIST_FLAGS = -nospecify

# ----------------------------------------------------------------------------
# Equivalence (eqcheck)
# ----------------------------------------------------------------------------
EQUIV           = eqcheck --config
include tools/equiv.mk
