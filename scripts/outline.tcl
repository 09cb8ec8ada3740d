# ============================================================================
# outline.tcl : core outline and utilization against the floorplan
# ============================================================================

source scripts/check_common.tcl

set name  outline
set block [read_layout $name]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Core and die
# ----------------------------------------------------------------------------
set core        [$block getCoreArea]
set die         [$block getDieArea]
set core_width  [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set die_width   [expr {double([$die dx]) / $dbu}]
set die_height  [expr {double([$die dy]) / $dbu}]
if {$core_width <= 0 || $core_height <= 0} {
    cannot_run $name "no core area"
}
set core_area [expr {$core_width * $core_height}]
set aspect    [expr {$core_height / $core_width}]

# ----------------------------------------------------------------------------
# Starting utilization
# ----------------------------------------------------------------------------
# The starting utilization counts every cell and macro of the synthesized
# netlist over the core, as the floorplan computes it.
set netlist_file [expr {[info exists ::env(CHECK_SYNTH)] ? $::env(CHECK_SYNTH) : "$build_dir/synth.v"}]
if {![file exists $netlist_file]} {
    cannot_run $name "no synthesized netlist ($netlist_file)"
}
set synth_area 0.0
set synth_cells 0
set missing {}
set netlist [open $netlist_file]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s+(\w+)\s+\S+\s*\($} $line -> cell]} {
        set master [[ord::get_db] findMaster $cell]
        if {$master eq "NULL"} {
            lappend missing $cell
            continue
        }
        set synth_area [expr {$synth_area + [area_um2 $master $dbu]}]
        incr synth_cells
    }
}
close $netlist
if {[llength $missing] || $synth_cells == 0} {
    cannot_run $name "synthesized netlist unread: $synth_cells cells, [llength $missing] of unknown masters"
}
set start [expr {100.0 * $synth_area / $core_area}]

# ----------------------------------------------------------------------------
# Utilization now
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_um2 $master $dbu]}]
    } elseif {[is_logic_cell $master]} {
        set cell_area [expr {$cell_area + [area_um2 $master $dbu]}]
    }
}
set now [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# The core snaps to whole sites and rows, so the aspect and the starting
# utilization are held to the rounding that this leaves.
set target_start  [expr {100.0 * $core_utilization}]
set start_margin  0.5
set aspect_margin 0.01

# Once the core is frozen, the starting utilization is that of the frozen
# netlist (frozen_area in the settings).
if {[info exists ::env(CHECK_FROZEN_AREA)]} {
    set frozen_area $::env(CHECK_FROZEN_AREA)
}
set judged_start $start
if {[llength $frozen_core]} {
    set judged_start [expr {100.0 * $frozen_area / $core_area}]
}

set faults {}
if {abs($aspect - $core_aspect) > $aspect_margin} {
    lappend faults "aspect [format %.3f $aspect]"
}
if {abs($judged_start - $target_start) > $start_margin} {
    lappend faults "starting utilization [format %.2f $judged_start]%"
}
if {[llength $frozen_core]} {
    lassign $frozen_core frozen_width frozen_height
    if {abs($core_width - $frozen_width) > $site_width || abs($core_height - $frozen_height) > $row_height} {
        lappend faults "core differs from the frozen $frozen_width x $frozen_height um"
    }
}

puts [format "%-34s %10.3f x %.3f um" "die" $die_width $die_height]
puts [format "%-34s %10.3f x %.3f um" "core" $core_width $core_height]
puts [format "%-34s %10.1f um2" "core area" $core_area]
puts [format "%-34s %10.3f      (target %.2f +- %.2f)" "aspect, height over width" $aspect $core_aspect $aspect_margin]
puts [format "%-34s %10.2f %%    (target %.0f +- %.1f %%)" "starting utilization" $judged_start $target_start $start_margin]
puts [format "%-34s %10.1f um2 in %d cells" "synthesized area" $synth_area $synth_cells]
puts [format "%-34s %10.2f %%" "utilization of this netlist" $start]
puts [format "%-34s %10.2f %%" "utilization of the layout" $now]
puts [format "%-34s %10.1f um2, macros %.1f um2" "cell area of the layout" $cell_area $macro_area]
puts [format "%-34s %10s" "frozen core" [expr {[llength $frozen_core] ? [join $frozen_core " x "] : "not yet"}]]
foreach fault $faults {
    puts "fault: $fault"
}

verdict $name [expr {[llength $faults] == 0}] \
    [format "%.2f%% start (%.2f%% this netlist), aspect %.3f, core %.2f x %.2f um" $judged_start $start $aspect $core_width $core_height]
