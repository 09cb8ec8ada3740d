# ============================================================================
# global_place.tcl : timing-driven global placement
# ============================================================================

source flow/settings.tcl

read_stage scan_swap
read_timing
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement \
    -timing_driven \
    -routability_driven \
    -density     $place_density \
    -random_seed $place_seed

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_stage global_place
