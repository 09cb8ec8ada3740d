# ============================================================================
# checks.mk : simulator of the own checks
# ============================================================================

# Netlist simulations run through a hook, so that the checks name no
# simulator and none of its options.
CHECK_SIM         := tools/sim_run.sh
CHECK_SIM_THREADS := 4
export CHECK_SIM_THREADS
