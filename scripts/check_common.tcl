# ============================================================================
# check_common.tcl : layout reading and verdicts of the own checks
# ============================================================================

source flow/settings.tcl

# A check that cannot run fails under its own name.
proc cannot_run {name reason} {
    puts "FAIL $name $reason"
    exit 1
}

proc verdict {name ok figure} {
    puts ""
    if {$ok} {
        puts "PASS $name $figure"
        exit 0
    }
    puts "FAIL $name $figure"
    exit 1
}

proc read_layout {name} {
    if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
        cannot_run $name "no layout database ([expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "CHECK_DB unset"}])"
    }
    set layout $::env(CHECK_DB)
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
    if {[file extension $layout] eq ".def"} {
        read_def $layout
    } else {
        read_db $layout
    }
    puts "layout: $layout"
    return [ord::get_db_block]
}

proc area_um2 {master dbu} {
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Standard cells that carry logic: no fill, decap, tap or macro
proc is_logic_cell {master} {
    expr {![$master isBlock] && ![$master isFiller] && [$master getType] ne "CORE_WELLTAP"
          && ![string match DECAP* [$master getName]] && ![string match TAPCELL* [$master getName]]}
}
