# ============================================================================
# tools.mk : team tools and their options
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH         := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_THREADS := 4
# High effort for area: the repaired RTL gave 152,606 cells at the balanced
# goal, over the size limit of 150,000, and 144,775 with the area goal, for
# 5 ps less slack after placement.
SYNTH_EFFORT  := high
SYNTH_GOAL    := area
SYNTH_RUN      = $(SYNTH) $(SYNTH_SCRIPT)

# ----------------------------------------------------------------------------
# Place and route
# ----------------------------------------------------------------------------
# The thread count is pinned so that every run places with the same setting.
PNR           := laypnr
PNR_THREADS   := 8
PNR_RUN        = $(PNR) -threads $(PNR_THREADS) -no_init -no_splash -exit

# Options that only laypnr takes, read by the layout settings by command
PNR_OPTIONS   := tools/pnr_options.tcl
export PNR_OPTIONS

# ----------------------------------------------------------------------------
# Simulation and equivalence
# ----------------------------------------------------------------------------
SIM           := poppy
EQUIV         := eqcheck
