# ============================================================================
# slvt_share.tcl : SLVT share of the standard cells
# ============================================================================

source scripts/check_common.tcl

set name  slvt_share
set limit 28.0
set block [read_layout $name]

# ----------------------------------------------------------------------------
# Count by threshold flavour
# ----------------------------------------------------------------------------
proc drives_clock {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

set count [dict create R 0 L 0 SL 0]
set clock_slvt 0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_logic_cell $master]} {
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        lappend unknown [$master getName]
        continue
    }
    dict incr count $flavour
    if {$flavour eq "SL" && [drives_clock $inst]} {
        incr clock_slvt
    }
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
if {[llength $unknown]} {
    cannot_run $name "[llength $unknown] cells of no known flavour ([lindex [lsort -unique $unknown] 0])"
}
set cells [tcl::mathop::+ {*}[dict values $count]]
if {$cells == 0} {
    cannot_run $name "no standard cells"
}
foreach flavour {R L SL} {
    puts [format "%-26s %7d  %5.1f %%" "$flavour cells" [dict get $count $flavour] \
        [expr {100.0 * [dict get $count $flavour] / $cells}]]
}
puts [format "%-26s %7d" "SLVT cells on clock nets" $clock_slvt]
puts [format "%-26s %7d" "standard cells" $cells]

set share [expr {100.0 * [dict get $count SL] / $cells}]
puts [format "%-26s %7.2f %%  (limit %.0f %%)" "SLVT share" $share $limit]

verdict $name [expr {$share <= $limit}] [format %.2f%% $share]
