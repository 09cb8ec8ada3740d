# ============================================================================
# handoff.tcl : hand-off views of the finished block
# ============================================================================

source flow/settings.tcl

set handoff_dir $::env(HANDOFF_DIR)
set view        $::env(HANDOFF_VIEW)
file mkdir $handoff_dir

# ----------------------------------------------------------------------------
# Abstract and header pin order
# ----------------------------------------------------------------------------
if {$view eq "lef"} {
    read_stage finish
    write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef

    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set pins {}
    foreach term [$block getBTerms] {
        if {[regexp {^hdr_} [$term getName]]} {
            set box [$term getBBox]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set layer [[[lindex [[lindex [$term getBPins] 0] getBoxes] 0] getTechLayer] getName]
            lappend pins [list $y [$term getName] $layer]
        }
    }
    set file [open $handoff_dir/header_pins.txt w]
    puts $file [format "%-6s %-16s %10s  %s" order pin y_um layer]
    set order 0
    foreach pin [lsort -real -index 0 $pins] {
        lassign $pin y name layer
        puts $file [format "%-6d %-16s %10.3f  %s" $order $name $y $layer]
        incr order
    }
    close $file
    puts "Header pins: $order on the west edge"
}

# ----------------------------------------------------------------------------
# Constraints of one mode, as timed on the block
# ----------------------------------------------------------------------------
if {$view eq "sdc"} {
    set mode $::env(HANDOFF_MODE)
    read_stage finish
    read_spef $build_dir/finish.spef
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -map_hpins $handoff_dir/$mode.sdc
}

# ----------------------------------------------------------------------------
# Timing view of one corner
# ----------------------------------------------------------------------------
# One corner alone is loaded, so that no delay of another corner leaks in.
if {$view eq "liberty"} {
    set corner $::env(HANDOFF_CORNER)
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach lib [concat [corner_libraries $corner] $macro_libs] {
        read_liberty $lib
    }
    read_db $build_dir/finish.odb
    read_spef $build_dir/finish.spef
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]
    read_spef $build_dir/finish.spef
    write_timing_model -library_name ${design}_$corner -cell_name $design \
        $handoff_dir/${design}_$corner.lib
}
