# ============================================================================
# idle_power.tcl : standard-cell power when idle against full load
# ============================================================================

source scripts/check_common.tcl

set name  idle_power
set limit 15.0

# ----------------------------------------------------------------------------
# Layout at the typical corner, main mode
# ----------------------------------------------------------------------------
foreach variable {CHECK_DB CHECK_SAIF_FULL CHECK_SAIF_IDLE} {
    if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
        cannot_run $name "no file in $variable"
    }
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat [corner_libraries TT] $macro_libs] {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
puts "layout: $::env(CHECK_DB)"
read_sdc constraints/live.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$spef ne ""} {
    if {![file exists $spef]} {
        cannot_run $name "no parasitics ($spef)"
    }
    read_spef $spef
    puts "parasitics: $spef"
} else {
    estimate_parasitics -placement
    puts "parasitics: estimated from placement"
}

# ----------------------------------------------------------------------------
# Power of each window
# ----------------------------------------------------------------------------
# Standard-cell power is the total less the macros. Each line of the
# report's table holds internal, switching, leakage and total power in W.
proc window_power {saif} {
    read_saif -scope ats_tracer_tb/dut $saif
    with_output_to_variable text {report_power}
    set groups {}
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]
                || ![string is double -strict $total]} {
            cannot_run idle_power "no $group line in the power report of $saif"
        }
        dict set groups $group [expr {1000.0 * $total}]
    }
    return $groups
}

set full [window_power $::env(CHECK_SAIF_FULL)]
set idle [window_power $::env(CHECK_SAIF_IDLE)]

puts ""
puts [format "%-16s %12s %12s" "power (mW)" "full load" "idle"]
foreach group {Sequential Combinational Clock Macro Total} {
    puts [format "%-16s %12.3f %12.3f" $group [dict get $full $group] [dict get $idle $group]]
}
set full_cells [expr {[dict get $full Total] - [dict get $full Macro]}]
set idle_cells [expr {[dict get $idle Total] - [dict get $idle Macro]}]
puts [format "%-16s %12.3f %12.3f" "standard cells" $full_cells $idle_cells]
if {$full_cells <= 0.0} {
    cannot_run $name "no standard-cell power at full load"
}
set share [expr {100.0 * $idle_cells / $full_cells}]
puts [format "idle share %.1f %% of full load (limit %.0f %%)" $share $limit]

verdict $name [expr {$share <= $limit}] \
    [format "%.1f%% (%.3f mW of %.3f mW)" $share $idle_cells $full_cells]
