# ============================================================================
# tools.mk : team tools and their options
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTH         := gatesyn
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_THREADS := 4
# High effort also builds at medium and keeps the better netlist. On the
# repaired RTL it gave 147,252 cells against 152,946 and a better estimate.
SYNTH_EFFORT  := high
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
