# ============================================================================
# route.tcl : global route, repair and detailed route
# ============================================================================

source flow/settings.tcl
source flow/settings_backend.tcl

read_stage cts
read_timing
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
read_main_mode {estimate_parasitics -placement}
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

set report_dir $build_dir/reports/route
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_route \
    -congestion_iterations   $route_iterations \
    -congestion_report_file  $report_dir/congestion.rpt \
    -verbose

estimate_parasitics -global_routing
clock_report  $report_dir/global
timing_report $report_dir/global

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $repair_setup_margin
read_other_modes {estimate_parasitics -global_routing}
repair_timing -hold  -hold_margin  $repair_hold_margin
clock_cells_to_slvt
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt

estimate_parasitics -global_routing
clock_report  $report_dir/repaired
timing_report $report_dir/repaired
slvt_report   $report_dir
write_stage global_route

# Detailed routing takes most of the run, so it starts only from a global
# route that is close to closing.
set setup_slack [sta::worst_slack -max]
set hold_slack  [sta::worst_slack -min]
if {$setup_slack < $route_gate_setup || $hold_slack < $route_gate_hold} {
    error [format "global route leaves setup %.1f ps and hold %.1f ps, beyond %.1f and %.1f" \
               $setup_slack $hold_slack $route_gate_setup $route_gate_hold]
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route \
    -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer    $route_top_layer \
    -droute_end_iter      $route_iterations_dr \
    -or_seed              $route_seed \
    -output_drc           $report_dir/drc.rpt \
    -verbose              1

# The kit's LEF has no antenna rules, so this check records that none apply.
check_antennas -report_file $report_dir/antenna.rpt
check_placement

# Violations left by the router are repaired on the nets that they name
set violations [source flow/route_repair.tcl]

# A route that ends with violations is kept for a look, not passed on.
if {$violations > 0} {
    write_def $build_dir/route_failed.def
    error "detailed routing left $violations violations, see $report_dir/drc.rpt"
}

write_stage route
