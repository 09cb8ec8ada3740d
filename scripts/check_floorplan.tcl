# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

source flow/settings.tcl

set layout $::env(CHECK_LAYOUT)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
if {[file extension $layout] eq ".def"} {
    read_def $layout
} else {
    read_db $layout
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x1 [expr {double([$core xMin]) / $dbu}]
set core_y1 [expr {double([$core yMin]) / $dbu}]
set core_x2 [expr {double([$core xMax]) / $dbu}]
set core_y2 [expr {double([$core yMax]) / $dbu}]
set core_width  [expr {$core_x2 - $core_x1}]
set core_height [expr {$core_y2 - $core_y1}]

set passed 0
set failed 0
proc result {name value limit ok} {
    if {$ok} {
        incr ::passed
        set verdict PASS
    } else {
        incr ::failed
        set verdict FAIL
    }
    puts [format "%-44s %-28s %-26s %s" $name $value $limit $verdict]
}

proc near {a b {tolerance 0.1}} { expr {abs($a - $b) <= $tolerance} }

proc box_um {box} {
    list [expr {double([$box xMin]) / $::dbu - $::core_x1}] \
         [expr {double([$box yMin]) / $::dbu - $::core_y1}] \
         [expr {double([$box xMax]) / $::dbu - $::core_x1}] \
         [expr {double([$box yMax]) / $::dbu - $::core_y1}]
}

puts [format "%-44s %-28s %-26s %s" check value target verdict]

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
set aspect [expr {$core_height / $core_width}]
result "core aspect (height / width)" [format %.3f $aspect] "$core_aspect +- 0.01" \
    [near $aspect $core_aspect 0.01]

# The starting utilization counts the cells of the synthesized netlist.
set synth_area 0.0
set netlist [open $build_dir/synth.v]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s+(\w+)\s+\S+\s*\($} $line -> cell]} {
        set master [[ord::get_db] findMaster $cell]
        if {$master ne "NULL"} {
            set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
}
close $netlist
set start [expr {100.0 * $synth_area / ($core_width * $core_height)}]

# Once the core is frozen, the frozen netlist's area sets the start, and the
# current netlist's share is shown beside it.
if {[llength $frozen_core]} {
    if {[info exists ::env(CHECK_FROZEN_AREA)]} {
        set frozen_area $::env(CHECK_FROZEN_AREA)
    }
    set frozen_start [expr {100.0 * $frozen_area / ($core_width * $core_height)}]
    result "starting utilization (frozen netlist)" [format %.2f%% $frozen_start] \
        "[format %.0f [expr {100 * $core_utilization}]]% +- 0.5" [near $frozen_start [expr {100 * $core_utilization}] 0.5]
    result "utilization of this netlist" [format %.2f%% $start] "shown only" 1
} else {
    result "starting utilization (synthesis)" [format %.2f%% $start] \
        "[format %.0f [expr {100 * $core_utilization}]]% +- 0.5" [near $start [expr {100 * $core_utilization}] 0.5]
}

set placed_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set placed_area [expr {$placed_area + $area}]
    if {[$master isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}
# Above 70% after placement the clock tree and the hold buffers of the
# macro inputs no longer find room.
set placed [expr {100.0 * $placed_area / ($core_width * $core_height)}]
result "utilization now (cells, taps, macros)" [format %.2f%% $placed] "at most 70%" [expr {$placed <= 70.0}]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set tracker {}
set replicas {}
set index {}
set fifo {}
foreach inst $macros {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x128" && [regexp {tracker\D*(\d+)} $name -> bank]} {
        dict set tracker $bank $inst
    } elseif {$master eq "fakeram_256x128" && [regexp {index} $name]} {
        lappend index $inst
    } elseif {$master eq "fakeregfile_128x64" && [regexp {fifo} $name]} {
        lappend fifo $inst
    } elseif {$master eq "fakeregfile_128x64" && [regexp {mirror\D*(\d+)} $name -> replica]} {
        if {[regexp {mirror\D*\d+\D+(\d+)} $name -> number]} {
            set half [lindex {a b} $number]
        } elseif {![regexp {(?:half|_)([ab])(?:\d|\W|$)} $name -> half]} {
            set half ?
        }
        dict set replicas $replica$half $inst
    }
}
result "macros found" "[dict size $tracker] banks, [dict size $replicas] halves, [llength $index] index, [llength $fifo] FIFO" \
    "4, 8, 1, 1" [expr {[dict size $tracker] == 4 && [dict size $replicas] == 8 \
                        && [llength $index] == 1 && [llength $fifo] == 1}]

proc macro_place {label inst orientation x1 y1 {x_tolerance 0.1} {y_tolerance 0.1}} {
    if {$inst eq ""} {
        result $label missing "$orientation at [format %.2f $x1], [format %.2f $y1]" 0
        return
    }
    lassign [box_um [$inst getBBox]] bx1 by1 bx2 by2
    set ok [expr {[$inst getOrient] eq $orientation && [near $bx1 $x1 $x_tolerance] && [near $by1 $y1 $y_tolerance]}]
    result $label "[$inst getOrient] at [format %.2f $bx1], [format %.2f $by1]" \
        "$orientation at [format %.2f $x1], [format %.2f $y1]" $ok
}

proc macro_of {dict key} {
    expr {[dict exists $dict $key] ? [dict get $dict $key] : ""}
}

set band [expr {$core_height / 6.0}]
set file_width 8.36
set file_height 33.6
set ram_width 16.72
set ram_height 84.0
for {set replica 0} {$replica < 4} {incr replica} {
    set y [expr {($replica + 0.5) * $band - $file_height / 2.0}]
    macro_place "replica $replica half a" [macro_of $replicas ${replica}a] MY $replica_x $y 0.1 0.5
    macro_place "replica $replica half b" [macro_of $replicas ${replica}b] R0 \
        [expr {$replica_x + $file_width + $replica_channel}] $y 0.1 0.5
}

set tracker_x [expr {$core_width - 4 * $ram_width - 2 * $tracker_channel}]
set tracker_y [expr {$core_height - $ram_height}]
foreach bank {0 1 2 3} orientation {MY R0 MY R0} \
        offset [list 0 [expr {$ram_width + $tracker_channel}] [expr {2 * $ram_width + $tracker_channel}] \
                    [expr {3 * $ram_width + 2 * $tracker_channel}]] {
    macro_place "tracker bank $bank" [macro_of $tracker $bank] $orientation \
        [expr {$tracker_x + $offset}] $tracker_y 0.1 0.1
}
macro_place "untranslated index" [lindex $index 0] R0 \
    [expr {$core_width - $index_from_east - $ram_width / 2.0}] 0.0 0.1 0.1
set fifo_y [expr {$tracker_y - $fifo_gap - $file_height}]
macro_place "event FIFO" [lindex $fifo 0] R0 [expr {$core_width - $file_width}] $fifo_y 0.1 0.1

# Inside the core, apart from each other
set bad {}
foreach inst $macros {
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    if {$x1 < -0.001 || $y1 < -0.001 || $x2 > $core_width + 0.001 || $y2 > $core_height + 0.001} {
        lappend bad [$inst getName]
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        lassign [box_um [$other getBBox]] ox1 oy1 ox2 oy2
        if {$x1 < $ox2 - 0.001 && $ox1 < $x2 - 0.001 && $y1 < $oy2 - 0.001 && $oy1 < $y2 - 0.001} {
            lappend bad [$inst getName]
        }
    }
}
result "macros inside the core, no overlap" "[llength [lsort -unique $bad]] faults" 0 [expr {[llength $bad] == 0}]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# No row and no standard cell may come within the halo of a macro.
set intrusions 0
foreach inst $macros {
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    set x1 [expr {$x1 - $macro_halo + 0.01}]
    set y1 [expr {$y1 - $macro_halo + 0.01}]
    set x2 [expr {$x2 + $macro_halo - 0.01}]
    set y2 [expr {$y2 + $macro_halo - 0.01}]
    foreach row [$block getRows] {
        lassign [box_um [$row getBBox]] rx1 ry1 rx2 ry2
        if {$rx1 < $x2 && $x1 < $rx2 && $ry1 < $y2 && $y1 < $ry2} {
            incr intrusions
        }
    }
}
foreach inst $cells {
    if {![$inst isPlaced]} {
        continue
    }
    lassign [box_um [$inst getBBox]] cx1 cy1 cx2 cy2
    foreach macro $macros {
        lassign [box_um [$macro getBBox]] x1 y1 x2 y2
        if {$cx1 < $x2 + $macro_halo - 0.01 && $x1 - $macro_halo + 0.01 < $cx2 \
                && $cy1 < $y2 + $macro_halo - 0.01 && $y1 - $macro_halo + 0.01 < $cy2} {
            incr intrusions
        }
    }
}
result "rows and cells inside macro halos" $intrusions 0 [expr {$intrusions == 0}]

# Every pin side has a soft band, and so has each tracker channel.
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend soft [box_um [$blockage getBBox]]
    }
}
set missing 0
foreach inst $macros {
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    if {[$inst getOrient] eq "MY"} {
        set edge [expr {$x2 + $macro_halo}]
    } else {
        set edge [expr {$x1 - $macro_halo - $pin_band}]
    }
    set found 0
    foreach box $soft {
        lassign $box sx1 sy1 sx2 sy2
        if {[near $sx1 $edge 0.05] && [near $sx2 [expr {$edge + $pin_band}] 0.05] \
                && $sy1 <= $y1 + 0.05 && $sy2 >= $y2 - 0.05} {
            set found 1
        }
    }
    if {!$found} {
        incr missing
    }
}
result "pin-side bands of macros" "[expr {[llength $macros] - $missing}] of [llength $macros]" \
    "all, [format %.2f $pin_band] um wide" [expr {$missing == 0}]

set channels 0
foreach left {0 2} {
    set inst [macro_of $tracker $left]
    if {$inst eq ""} {
        continue
    }
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    foreach box $soft {
        lassign $box sx1 sy1 sx2 sy2
        if {[near $sx1 $x2 0.05] && [near $sx2 [expr {$x2 + $tracker_channel}] 0.05]} {
            incr channels
        }
    }
}
result "soft blockages in tracker channels" $channels 2 [expr {$channels == 2}]

# Every macro reaches the grid through vias from its M4 supply bars to M5.
set off_grid {}
foreach inst $macros {
    set box [$inst getBBox]
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set vias 0
        if {$net ne "NULL"} {
            foreach wire [$net getSWires] {
                foreach shape [$wire getWires] {
                    if {![$shape isVia] || [$shape xMin] < [$box xMin] || [$shape xMax] > [$box xMax] \
                            || [$shape yMin] < [$box yMin] || [$shape yMax] > [$box yMax]} {
                        continue
                    }
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getBlockVia]
                    }
                    if {[[$via getBottomLayer] getName] eq "M4"} {
                        incr vias
                    }
                }
            }
        }
        if {$vias == 0} {
            lappend off_grid "[$inst getName] $net_name"
        }
    }
}
result "macros joined to VDD and VSS" "[llength $off_grid] missing" 0 [expr {[llength $off_grid] == 0}]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc pin_side {bterm} {
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        return [list none 0 0 ""]
    }
    set box [[lindex $pins 0] getBBox]
    set die [$::block getDieArea]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
    if {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } elseif {[$box yMax] >= [$die yMax]} {
        set side north
    } else {
        set side south
    }
    list $side [expr {$x - $::core_x1}] [expr {$y - $::core_y1}] $layer
}

set wrong {}
set bands_ok 1
set north_ok 1
set top_layer_number [[[ord::get_db_tech] findLayer M7] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    lassign [pin_side $bterm] side x y layer
    if {$layer ne "" && [[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $top_layer_number} {
        incr high_pins
    }
    if {[string match hdr_* $name]} {
        set want west
        regexp {\[(\d+)\]} $name -> bit
        if {[string match hdr_tlp* $name]} {
            set slot [expr {$bit / 128}]
        } elseif {[string match hdr_meta* $name]} {
            set slot [expr {$bit / 16}]
        } else {
            set slot $bit
        }
        if {$y < $slot * $band - 0.01 || $y > ($slot + 1) * $band + 0.01} {
            set bands_ok 0
        }
    } elseif {[string match vd_* $name] || [string match ev_* $name]} {
        set want east
    } else {
        set want north
        if {$x < $north_pins_from - 0.01 || $x > $north_pins_to + 0.01} {
            set north_ok 0
        }
    }
    if {$side ne $want} {
        lappend wrong $name
    }
}
result "ports on their edges" "[llength $wrong] misplaced" "hdr west, vd ev east, rest north" \
    [expr {[llength $wrong] == 0}]
result "header slot k in band k, slot 0 south" [expr {$bands_ok ? "yes" : "no"}] \
    "[format %.1f $band] um bands" $bands_ok
result "north pins within x" [expr {$north_ok ? "yes" : "no"}] "$north_pins_from to $north_pins_to um" $north_ok

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
lassign [split $signal_layers -] low_layer high_layer
set low  [[[ord::get_db_tech] findLayer $low_layer] getRoutingLevel]
set high [[[ord::get_db_tech] findLayer $high_layer] getRoutingLevel]
result "signal layers in the flow" $signal_layers "within M1-M7" \
    [expr {$low >= 1 && $high <= $top_layer_number}]
result "signal pins above M7" $high_pins 0 [expr {$high_pins == 0}]

set high_wires 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    foreach shape [[$net getWire] getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_layer_number} {
            incr high_wires
        }
    }
}
result "signal wires above M7" $high_wires 0 [expr {$high_wires == 0}]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc source_cell {net} {
    while {[set driver [driver_of $net]] ne ""} {
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

proc clock_root {flop} {
    set net  [[$flop findITerm CLK] getNet]
    set flip [string match SDFL* [[$flop getMaster] getName]]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return "[$bterm getName] $flip"
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return "[$net getName] $flip"
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match INV* $master]} {
            set flip [expr {!$flip}]
            set net [[$inst findITerm A] getNet]
        } else {
            return "[$inst getName] $flip"
        }
    }
    return "open $flip"
}

set scan_flops 0
foreach inst $cells {
    if {[$inst findITerm SI] ne "NULL"} {
        incr scan_flops
        set domain_of($inst) [clock_root $inst]
    }
}

set chained 0
set chain_faults {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net  [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set domains {}
    set last ""
    set ends_at ""
    while {$net ne "NULL"} {
        set next ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                set next $inst
            } elseif {[$iterm isInputSignal] && [$inst findITerm SI] eq "NULL"} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        foreach bterm [[$output getNet] getBTerms] {
                            set ends_at [$bterm getName]
                        }
                    }
                }
            }
        }
        if {$next eq "" || $length > $scan_flops} {
            break
        }
        incr length
        lappend domains $domain_of($next)
        set last $next
        set net [[$next findITerm QN] getNet]
    }
    set domains [lsort -unique $domains]
    incr chained $length

    # A synchronizer's first stage takes D from another domain, buffers aside.
    set last_first_stage 0
    if {$last ne ""} {
        set source [source_cell [[$last findITerm D] getNet]]
        set last_first_stage [expr {[info exists domain_of($source)] \
                                    && $domain_of($source) ne $domain_of($last)}]
    }
    set ok [expr {$length > 0 && [llength $domains] == 1 && $ends_at eq "scan_out\[$chain\]" \
                  && !$last_first_stage}]
    result "chain $chain" "$length flops, [llength $domains] domain" \
        "one domain, ends scan_out\[$chain\]" $ok
}
result "scan flops on chains" "$chained of $scan_flops" "all" [expr {$chained == $scan_flops && $scan_flops > 0}]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts ""
puts "floorplan: $passed passed, $failed failed"
if {$failed > 0} {
    exit 1
}
