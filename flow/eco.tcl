# ============================================================================
# eco.tcl : electrical and port repairs on the routed design
# ============================================================================

source flow/settings.tcl
source flow/settings_backend.tcl

read_stage route
read_timing
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

set report_dir $build_dir/reports/eco
file mkdir $report_dir

set block    [ord::get_db_block]
set existing [lmap inst [$block getInsts] {$inst getName}]

# ----------------------------------------------------------------------------
# Extracted start
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $extraction_rules {*}[tool_options extract_parasitics]
write_spef $build_dir/eco_start.spef
read_main_mode [list read_spef $build_dir/eco_start.spef]
timing_report $report_dir/start

global_route -start_incremental

# ----------------------------------------------------------------------------
# Nets behind the static test controls
# ----------------------------------------------------------------------------
# Every mode holds these ports by case analysis, so their nets count as
# constant and repair leaves them alone, slew and all. They are freed for
# one round of repair with a wide margin, because sign-off read twice the
# slew on the test enables of the clock gates that this session reads.
foreach port $eco_static_controls {
    unset_case_analysis [get_ports $port]
}
repair_design -slew_margin $eco_slew_margin
read_main_mode [list read_spef $build_dir/eco_start.spef]

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Each input reaches its logic, and each output leaves its logic, through a
# buffer or inverter of its own beside the pin, so that the chip sees one
# cell at every port.
proc is_repeater_pin {pin} {
    set cell [lindex [get_lib_cells -of_objects [$pin instance]] 0]
    expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}
}

set port_buffers {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set net  [get_nets -quiet -of_objects $port]
    if {$name in $clock_ports || $net eq ""} {
        continue
    }
    if {[get_property $port direction] eq "input"} {
        set cells [get_pins -quiet -of_objects $net -filter "direction == input"]
        set single [expr {[llength $cells] == 1}]
    } else {
        set cells [get_pins -quiet -of_objects $net -filter "direction == output"]
        set single 1
    }
    if {[llength $cells] == 0 || ($single && [is_repeater_pin [lindex $cells 0]])} {
        continue
    }
    set box [[$block findBTerm $name] getBBox]
    set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}] \
                       [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]]
    if {[get_property $port direction] eq "input"} {
        insert_buffer -net $net -buffer_cell $eco_port_buffer -location $location \
            -buffer_name eco_port_buf -net_name eco_port_net
    } else {
        insert_buffer -load_pins [list $port] -buffer_cell $eco_port_buffer -location $location \
            -buffer_name eco_port_buf -net_name eco_port_net
    }
    lappend port_buffers $name
}
puts "Port buffers added: [llength $port_buffers] ([join $port_buffers {, }])"

# ----------------------------------------------------------------------------
# Timing repair and legalization
# ----------------------------------------------------------------------------
# Repair runs only where the edits broke timing, so that the routed cells
# elsewhere keep their sizes.
estimate_parasitics -global_routing
if {[sta::worst_slack -max] < 0} {
    repair_timing -setup -setup_margin $repair_setup_margin {*}[tool_options eco_repair_timing]
}
# Hold is repaired up to its margin, not just to zero, because sign-off read
# a shift-mode hold path at FF 3.7 ps worse than this estimate.
read_other_modes {estimate_parasitics -global_routing}
if {[sta::worst_slack -min] < $repair_hold_margin} {
    repair_timing -hold -hold_margin $repair_hold_margin {*}[tool_options eco_repair_timing]
}
clock_cells_to_slvt

# Cells from before the ECO stay where they are, and only new or resized
# cells are moved into legal places.
set locked {}
foreach name $existing {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && $inst ne "" && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
global_connect

global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt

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

check_antennas -report_file $report_dir/antenna.rpt

set report [open $report_dir/drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
if {$violations > 0} {
    write_def $build_dir/eco_failed.def
    error "detailed routing after the ECO left $violations violations, see $report_dir/drc.rpt"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
timing_report $report_dir
slvt_report   $report_dir
report_design_area > $report_dir/area.txt

write_stage eco
