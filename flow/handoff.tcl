# ============================================================================
# handoff.tcl : hand-off views of the finished block
# ============================================================================

source flow/settings.tcl

set handoff_dir $::env(HANDOFF_DIR)
set view        $::env(HANDOFF_VIEW)
file mkdir $handoff_dir

proc um {value} {
    format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_um {box} {
    return "[um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

# Edge of the die that a pin box touches, and its centre along that edge
proc pin_edge {box die} {
    if {[$box xMin] == [$die xMin]} {
        return [list west [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[$box xMax] == [$die xMax]} {
        return [list east [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[$box yMax] == [$die yMax]} {
        return [list north [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    if {[$box yMin] == [$die yMin]} {
        return [list south [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    error "pin box [box_um $box] touches no edge of the die"
}

# Piece of an edge strip as x1 y1 x2 y2
proc strip_rect {edge along_from along_to across_from across_to} {
    if {$edge in {west east}} {
        return [list $across_from $along_from $across_to $along_to]
    }
    return [list $along_from $across_from $along_to $across_to]
}

# ----------------------------------------------------------------------------
# Abstract and header pin order
# ----------------------------------------------------------------------------
if {$view eq "lef"} {
    read_stage finish
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set die   [$block getDieArea]

    # Signal pins, one box each
    set signal_pins {}
    set terms [lsort -dictionary -index 0 [lmap term [$block getBTerms] {list [$term getName] $term}]]
    foreach term [lmap entry $terms {lindex $entry 1}] {
        if {[$term getSigType] in {POWER GROUND}} {
            continue
        }
        set boxes [concat {*}[lmap pin [$term getBPins] {$pin getBoxes}]]
        if {[llength $boxes] != 1} {
            error "pin [$term getName] has [llength $boxes] shapes, the abstract takes one"
        }
        set box [lindex $boxes 0]
        lassign [pin_edge $box $die] edge offset
        lappend signal_pins [list [$term getName] [$term getIoType] [[$box getTechLayer] getName] $box $edge $offset]
    }

    # The supply pins are the M8 and M9 straps that the chip grid continues.
    set supply_layers {M8 M9}
    set supply_shapes {}
    foreach net {VDD VSS} {
        foreach wire [[$block findNet $net] getSWires] {
            foreach shape [$wire getWires] {
                if {![$shape isVia] && [[$shape getTechLayer] getName] in $supply_layers} {
                    dict lappend supply_shapes $net [list [[$shape getTechLayer] getName] [box_um $shape]]
                }
            }
        }
        foreach layer $supply_layers {
            if {![llength [lsearch -all -index 0 [dict get $supply_shapes $net] $layer]]} {
                error "supply $net has no strap on $layer"
            }
        }
    }

    set lef [open $handoff_dir/$design.lef w]
    puts $lef "VERSION 5.8 ;"
    puts $lef "BUSBITCHARS \"\[\]\" ;"
    puts $lef "DIVIDERCHAR \"/\" ;"
    puts $lef "UNITS\n  DATABASE MICRONS [$block getDbUnitsPerMicron] ;\nEND UNITS\n"
    puts $lef "MACRO $design"
    puts $lef "  CLASS BLOCK ;"
    puts $lef "  ORIGIN 0 0 ;"
    puts $lef "  FOREIGN $design 0 0 ;"
    puts $lef "  SIZE [um [$die dx]] BY [um [$die dy]] ;"
    foreach pin $signal_pins {
        lassign $pin name direction layer box
        puts $lef "  PIN $name"
        puts $lef "    DIRECTION $direction ;"
        puts $lef "    USE SIGNAL ;"
        puts $lef "    PORT\n      LAYER $layer ;\n        RECT [box_um $box] ;\n    END"
        puts $lef "  END $name"
    }
    foreach {net use} {VDD POWER VSS GROUND} {
        puts $lef "  PIN $net"
        puts $lef "    DIRECTION INOUT ;"
        puts $lef "    USE $use ;"
        puts $lef "    PORT"
        foreach layer $supply_layers {
            puts $lef "      LAYER $layer ;"
            foreach shape [lsort -index 1 -dictionary [lsearch -all -inline -index 0 [dict get $supply_shapes $net] $layer]] {
                puts $lef "        RECT [lindex $shape 1] ;"
            }
        }
        puts $lef "    END"
        puts $lef "  END $net"
    }

    # Every signal layer is blocked over the die, except a notch at each
    # pin, as deep as the pin plus one spacing and one spacing wider on
    # each side, so that the chip's router reaches the pin from outside.
    puts $lef "  OBS"
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        set spacing [[$tech findLayer $layer] getSpacing]
        set notches {west {} east {} north {} south {}}
        set depth   {west 0 east 0 north 0 south 0}
        foreach pin [lsearch -all -inline -index 2 $signal_pins $layer] {
            lassign $pin name direction layer box edge
            if {$edge in {west east}} {
                dict lappend notches $edge [list [expr {[$box yMin] - $spacing}] [expr {[$box yMax] + $spacing}]]
                set reach [expr {[$box dx] + $spacing}]
            } else {
                dict lappend notches $edge [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}]]
                set reach [expr {[$box dy] + $spacing}]
            }
            dict set depth $edge [expr {max([dict get $depth $edge], $reach)}]
        }
        set x1 [expr {[$die xMin] + [dict get $depth west]}]
        set x2 [expr {[$die xMax] - [dict get $depth east]}]
        set y1 [expr {[$die yMin] + [dict get $depth south]}]
        set y2 [expr {[$die yMax] - [dict get $depth north]}]
        set rects [list [list $x1 $y1 $x2 $y2]]
        # Edge strips, cut at the notches: west and east run the full
        # height, north and south between them.
        foreach {edge along_from along_to across_from across_to} [list \
                west  [$die yMin] [$die yMax] [$die xMin] $x1 \
                east  [$die yMin] [$die yMax] $x2 [$die xMax] \
                south $x1 $x2 [$die yMin] $y1 \
                north $x1 $x2 $y2 [$die yMax]] {
            if {$across_from == $across_to} {
                continue
            }
            set start $along_from
            foreach notch [lsort -integer -index 0 [dict get $notches $edge]] {
                lassign $notch low high
                if {$low > $start} {
                    lappend rects [strip_rect $edge $start $low $across_from $across_to]
                }
                set start [expr {max($start, $high)}]
            }
            if {$start < $along_to} {
                lappend rects [strip_rect $edge $start $along_to $across_from $across_to]
            }
        }
        puts $lef "    LAYER $layer ;"
        foreach rect $rects {
            puts $lef "      RECT [join [lmap value $rect {um $value}]] ;"
        }
    }
    puts $lef "  END"
    puts $lef "END $design\n\nEND LIBRARY"
    close $lef

    # Header pin order, slot by slot from the south
    set header {}
    foreach pin $signal_pins {
        lassign $pin name direction layer box edge offset
        if {![regexp {^hdr_(valid|meta|tlp)\[([0-9]+)\]$} $name -> field bit]} {
            continue
        }
        set slot [expr {$bit / [dict get {valid 1 meta 16 tlp 128} $field]}]
        lappend header [list $slot $offset $name $edge $layer]
    }
    set header [lsort -integer -index 1 $header]
    set header [lsort -integer -index 0 $header]
    set file [open $handoff_dir/header_pins.csv w]
    puts $file "order,slot,pin,edge,offset_um,layer"
    set order 0
    set previous -1
    foreach pin $header {
        lassign $pin slot offset name edge layer
        if {$edge ne "west" || $offset <= $previous} {
            error "header pin $name of slot $slot at $edge [um $offset] is out of slot order"
        }
        set previous $offset
        puts $file "$order,$slot,$name,$edge,[um $offset],$layer"
        incr order
    }
    close $file
    puts "Abstract: [llength $signal_pins] signal pins, header pins $order in slot order on the west edge"
}

# ----------------------------------------------------------------------------
# Constraints of one mode, standing alone
# ----------------------------------------------------------------------------
# The mode's own file with what it sources written in. Each port budget's
# reference is resolved on the routed layout to the register that
# at_mean_arrival picks, so that the file needs no procedure of its own.
proc inline_constraints {path arrivals} {
    set file [open $path]
    set lines [split [string trimright [read $file] \n] \n]
    close $file
    set text {}
    foreach line $lines {
        if {[regexp {^source\s+(constraints/\S+)\s*$} $line -> included]} {
            set body [inline_constraints $included $arrivals]
            # The included file's banner goes, its sections stay.
            set banner [lsearch -all -regexp $body {^# =+$}]
            if {[llength $banner] >= 2} {
                set body [lrange $body [expr {[lindex $banner 1] + 1}] end]
            }
            lappend text {*}[lrange $body [expr {[lindex $body 0] eq "" ? 1 : 0}] end]
        } elseif {[regexp {^source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
            continue
        } elseif {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
            if {![dict exists $arrivals $clock]} {
                error "no port register resolved for $clock"
            }
            lappend text "# $clock port register nearest its mean clock arrival on this layout"
            lappend text "set $variable \[list -clock $clock -reference_pin \[get_pins {[dict get $arrivals $clock]}\]\]"
        } elseif {[regexp {^\s*source\s|at_mean_arrival|mean_clock_arrival} $line]} {
            error "$path: cannot write in '$line'"
        } else {
            lappend text $line
        }
    }
    return $text
}

if {$view eq "sdc"} {
    set mode $::env(HANDOFF_MODE)
    read_stage finish
    read_spef $build_dir/finish.spef
    set ::clock_tree_built 1
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]

    set arrivals {}
    foreach clock [lmap clock [all_clocks] {get_name $clock}] {
        set words [at_mean_arrival $clock]
        set at [lsearch $words -reference_pin]
        if {$at >= 0} {
            dict set arrivals $clock [get_full_name [lindex $words $at+1]]
        }
    }

    # Clock mux arcs that pass none of their clocks under the case analysis
    set mux_cells [get_cells -quiet u_clk_mux.u_*]
    if {![llength $mux_cells]} {
        error "the netlist has no cell of the clock mux u_clk_mux"
    }
    set closed {}
    foreach cell $mux_cells {
        set outputs [get_pins -of_objects $cell -filter "direction == output"]
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            set passing [lmap clock [get_property $input clocks] {get_name $clock}]
            if {![llength $passing]} {
                continue
            }
            foreach output $outputs {
                set passed [lmap clock [get_property $output clocks] {get_name $clock}]
                set open 0
                foreach clock $passing {
                    if {$clock in $passed} {
                        set open 1
                    }
                }
                if {!$open} {
                    lappend closed [list [get_full_name $cell] \
                        [lindex [split [get_full_name $input] /] end] [lindex [split [get_full_name $output] /] end]]
                }
            }
        }
    }

    set text [inline_constraints constraints/$mode.sdc $arrivals]
    set banner [lsearch -all -regexp $text {^# =+$}]
    set text [linsert $text [expr {[lindex $banner 1] + 1}] \
        "" "# Written from constraints/$mode.sdc of the routed layout, with the" \
        "# environment written in, the port registers resolved and the clock" \
        "# mux arcs that the case analysis closes disabled."]

    # The timer's check of clocks per register pin reads the clock network
    # without the case analysis, so each closed arc is also cut by name.
    set case_end [lindex [lsearch -all -regexp $text {^set_case_analysis}] end]
    if {$case_end eq ""} {
        error "constraints/$mode.sdc holds no case analysis to follow"
    }
    set cuts [lmap arc [lsort -index 0 $closed] {
        lassign $arc cell from to
        format "set_disable_timing -from %s -to %s \[get_cells {%s}\]" $from $to $cell
    }]
    if {[llength $cuts]} {
        set text [linsert $text [expr {$case_end + 1}] \
            "# the clock mux arcs closed by the case analysis above pass no clock" {*}$cuts]
    }
    set clocks_end [lindex [lsearch -all -regexp $text {^set_clock_uncertainty}] end]
    if {$clocks_end eq ""} {
        error "constraints/$mode.sdc sets no clock uncertainty to follow"
    }
    set text [linsert $text [expr {$clocks_end + 1}] \
        "" "# The trees are built, so every clock is propagated" "set_propagated_clock \[all_clocks\]"]
    set file [open $handoff_dir/$mode.sdc w]
    puts $file [join $text \n]
    close $file
    puts "Constraints of $mode: [llength $text] lines, port registers [dict values $arrivals],\
        closed mux arcs [lmap arc $closed {join $arc /}]"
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

    # Ports whose arcs pass through a macro
    set macro_masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isBlock]} {
                lappend macro_masters [$master getName]
            }
        }
    }
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set through_macros {}
    foreach port [get_ports *] {
        if {[get_full_name $port] in $clock_ports} {
            continue
        }
        if {[get_property $port direction] eq "input"} {
            set cells [get_fanout -from $port -only_cells]
        } else {
            set cells [get_fanin -to $port -only_cells]
        }
        foreach cell $cells {
            if {[get_property $cell ref_name] in $macro_masters} {
                lappend through_macros [get_full_name $port]
                break
            }
        }
    }

    set raw $build_dir/timing_model_$corner.lib
    write_timing_model -library_name ${design}_$corner -cell_name $design $raw

    # Arcs that pass through a macro rest on its typical view, and the
    # library comment says so.
    if {[llength $through_macros]} {
        set note "Estimate for the arcs of [join [lsort -dictionary $through_macros] {, }], which pass through\
            a macro with a typical view only, derated by 10% at every corner."
    } else {
        set note "No arc passes through a macro, so none rests on the macros' typical-only views."
    }
    set file [open $raw]
    set text [read $file]
    close $file
    file delete $raw
    if {[regsub {comment : "[^"]*";} $text "comment : \"$note\";" text] != 1} {
        error "the timing model has no library comment to mark"
    }
    set file [open $handoff_dir/${design}_$corner.lib w]
    puts -nonewline $file $text
    close $file
    puts "Timing view $corner: [llength $through_macros] pins through macros"
}
