# ============================================================================
# eco1.tcl : release 1.1 logic change on the routed release 1.0 layout
# ============================================================================

source flow/settings.tcl
source flow/settings_backend.tcl

set start_db    $::env(ECO_START)
set start_spef  $::env(ECO_START_SPEF)
set change_list $::env(ECO_CHANGES)

read_kit
read_db $start_db
read_timing
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

set report_dir $build_dir/reports/eco1
file mkdir $report_dir

set block    [ord::get_db_block]
set units    [$block getDbUnitsPerMicron]
set existing [dict create]
foreach inst [$block getInsts] {
    dict set existing [$inst getName] [[$inst getMaster] getName]
}
set existing_nets [dict create]
foreach net [$block getNets] {
    dict set existing_nets [$net getName] 1
}

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------
read_main_mode   [list read_spef $start_spef]
read_other_modes [list read_spef $start_spef]
timing_report $report_dir/start

# Fill comes back in the finish stage, so the new cells find free sites.
remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Netlist changes
# ----------------------------------------------------------------------------
set added_cells  {}
set touched_nets [dict create]

proc touch {net} {
    if {$net ne "NULL" && $net ne ""} {
        dict set ::touched_nets [$net getName] 1
    }
}

proc eco_add_net {name} {
    odb::dbNet_create $::block $name
}

proc eco_add_cell {name master_name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL" || $master eq ""} {
        error "no cell $master_name for $name"
    }
    lappend ::added_cells [odb::dbInst_create $::block $master $name]
}

proc find_iterm {inst_name pin} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL" || $inst eq ""} {
        error "no instance $inst_name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
        error "no pin $pin on $inst_name"
    }
    return $iterm
}

proc eco_connect {inst_name pin net_name} {
    set net [$::block findNet $net_name]
    if {$net eq "NULL" || $net eq ""} {
        error "no net $net_name"
    }
    set iterm [find_iterm $inst_name $pin]
    $iterm connect $net
    touch $net
}

proc eco_disconnect {inst_name pin} {
    set iterm [find_iterm $inst_name $pin]
    touch [$iterm getNet]
    $iterm disconnect
}

proc eco_remove_cell {inst_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL" || $inst eq ""} {
        error "no instance $inst_name"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            touch [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
}

source $change_list
global_connect
puts "ECO cells added: [llength $added_cells]"

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Each new cell starts at the weighted mean of its nets' placed pins, each
# net weighing the inverse of its other pins, so that a cell lands beside
# the register that it feeds rather than amid the loads of a wide select.
# Cells that only meet other new cells take their places in later rounds.
proc placed_spot {inst} {
    set sum_x 0.0
    set sum_y 0.0
    set sum_weight 0.0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq "" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set points {}
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell ne $inst && [$cell getPlacementStatus] ni {NONE UNPLACED}} {
                lappend points [$cell getLocation]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [$box xMin] [$box yMin]]
        }
        if {[llength $points] == 0} {
            continue
        }
        set weight [expr {1.0 / [llength $points]}]
        foreach point $points {
            set sum_x [expr {$sum_x + $weight * [lindex $point 0] / [llength $points]}]
            set sum_y [expr {$sum_y + $weight * [lindex $point 1] / [llength $points]}]
        }
        set sum_weight [expr {$sum_weight + $weight}]
    }
    if {$sum_weight == 0.0} {
        return {}
    }
    return [list [expr {int($sum_x / $sum_weight)}] [expr {int($sum_y / $sum_weight)}]]
}

set waiting $added_cells
for {set round 0} {[llength $waiting] > 0 && $round < 20} {incr round} {
    set next {}
    set spots {}
    foreach inst $waiting {
        set spot [placed_spot $inst]
        if {$spot eq ""} {
            lappend next $inst
        } else {
            lappend spots $inst {*}$spot
        }
    }
    foreach {inst x y} $spots {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
    set waiting $next
}
if {[llength $waiting] > 0} {
    error "[llength $waiting] new cells meet no placed cell"
}

# Cells from before the change stay where they are. They are locked from
# the start, since repair also shifted 35 of them by a site while it placed
# its buffers, and are released just before the database is written.
set locked {}
foreach name [dict keys $existing] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && $inst ne "" && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

proc legalize_new_cells {} {
    # A site of room beside each new cell keeps the pin density of the
    # crowded checker rows within reach of the router.
    set fresh [lmap inst [$::block getInsts] {
        expr {[dict exists $::existing [$inst getName]] ? [continue] : [$inst getName]}
    }]
    if {[llength $fresh] > 0} {
        set_placement_padding -instances [get_cells $fresh] -left 1 -right 1
    }
    detailed_placement
    check_placement
}

legalize_new_cells

# ----------------------------------------------------------------------------
# Timing repair of the touched paths
# ----------------------------------------------------------------------------
# Repair may size, buffer and rebuild only the new logic. Left free, it
# resized 13,026 routed cells, removed 550 of their buffers and rebuilt 17
# cones, which left 29,835 nets to route again and the router 7,094
# violations short of a clean route.
proc hold_routed_cells {held} {
    foreach name [dict keys $::existing] {
        set inst [$::block findInst $name]
        if {$inst ne "NULL" && $inst ne ""} {
            $inst setDoNotTouch $held
        }
    }
}

# The change list joins new gates to the root of a buffered net, where the
# function is found, so slew and load are repaired first. Every mode is
# loaded, so setup and hold are then repaired in all of them. Slack reads
# in ps.
# Nets that the change list did not touch are held as well, or hold repair
# buffered 1,310 paths of release 1.0 that lay just inside its margin.
proc hold_untouched_nets {held} {
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {$held && [dict exists $::touched_nets [$net getName]]} {
            continue
        }
        if {[dict exists $::existing_nets [$net getName]]} {
            $net setDoNotTouch $held
        }
    }
}

hold_routed_cells 1
hold_untouched_nets 1
estimate_parasitics -global_routing
timing_report $report_dir/placed
repair_design
legalize_new_cells
estimate_parasitics -global_routing
timing_report $report_dir/buffered

if {[sta::worst_slack -max] < $repair_setup_margin} {
    repair_timing -setup -setup_margin $repair_setup_margin {*}[tool_options eco_repair_timing]
}
if {[sta::worst_slack -min] < $repair_hold_margin} {
    repair_timing -hold -hold_margin $repair_hold_margin {*}[tool_options eco_repair_timing]
}
timing_report $report_dir/repaired
hold_routed_cells 0
hold_untouched_nets 0
clock_cells_to_slvt
legalize_new_cells
global_connect

# ----------------------------------------------------------------------------
# Routing of the touched nets
# ----------------------------------------------------------------------------
# New and resized cells' nets lose their wires, so that the router connects
# them again from fresh guides.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $existing $name] || [dict get $existing $name] ne [[$inst getMaster] getName]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} {
                touch [$iterm getNet]
            }
        }
    }
}
set rerouted 0
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || $net eq ""} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "ECO nets to route again: $rerouted"

global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt

# New cells stand in sites that routed wires of untouched nets crossed while
# fill stood there. Nets that the router reports in a violation lose their
# wires too, and routing runs again, at most three times.
proc route_round {round} {
    set drc $::report_dir/drc_$round.rpt
    detailed_route \
        -bottom_routing_layer $::route_bottom_layer \
        -top_routing_layer    $::route_top_layer \
        -droute_end_iter      $::route_iterations_dr \
        -or_seed              $::route_seed \
        -output_drc           $drc \
        -verbose              1
    set report [open $drc]
    set text [read $report]
    close $report
    set nets [dict create]
    foreach {match name} [regexp -all -inline -line {net:(\S+)} $text] {
        dict set nets $name 1
    }
    return [list [regexp -all -line {^violation type:} $text] [dict keys $nets]]
}

for {set round 1} {1} {incr round} {
    lassign [route_round $round] violations nets
    puts "ECO route round $round: $violations violations on [llength $nets] nets"
    if {$violations == 0 || $round == 3} {
        break
    }
    global_route -start_incremental
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL" || $net eq "" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL" && $wire ne ""} {
            odb::dbWire_destroy $wire
        }
        touch $net
    }
    global_route -end_incremental
}
puts "ECO nets routed again: [dict size $touched_nets]"
file copy -force $report_dir/drc_$round.rpt $report_dir/drc.rpt

check_antennas -report_file $report_dir/antenna.rpt

if {$violations > 0} {
    write_def $build_dir/eco_failed.def
    error "detailed routing after the change left $violations violations, see $report_dir/drc.rpt"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
timing_report $report_dir
slvt_report   $report_dir
report_design_area > $report_dir/area.txt

foreach inst $locked {
    $inst setPlacementStatus PLACED
}
write_stage eco
