# ============================================================================
# scan_stitch.tcl : scan chains by location and scan_en tree
# ============================================================================

source flow/settings.tcl

read_stage global_place

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc port_net {name} {
    set port [$::block findBTerm $name]
    set net  [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $port connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net   [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------
# A flop's domain is the cell or port that drives its clock, found through
# buffers, inverters and clock gates, together with the active edge.
proc clock_domain {flop} {
    set net  [[$flop findITerm CLK] getNet]
    set flip [string match SDFL* [[$flop getMaster] getName]]
    while {1} {
        foreach bterm [$net getBTerms] {
            return "[$bterm getName] $flip"
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return "[$net getName] $flip"
        }
        set inst [$driver getInst]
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
}

set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
        lappend flops $inst
    }
}

set domains [dict create]
foreach flop $flops {
    set domain [clock_domain $flop]
    dict lappend domains $domain $flop
    set domain_of($flop) $domain
}

# A first synchronizer stage takes its D straight from a flop of another
# domain, buffers aside. A chain must not end on one, because its last flop then drives
# the scan output from a crossing.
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

foreach flop $flops {
    set source [source_cell [[$flop findITerm D] getNet]]
    set first_stage($flop) [expr {[info exists domain_of($source)] \
                                  && $domain_of($source) ne $domain_of($flop)}]
}

# ----------------------------------------------------------------------------
# Chains per domain
# ----------------------------------------------------------------------------
# Every domain gets at least one chain and the rest are shared by flop count.
set total     [llength $flops]
set share     {}
set remainder {}
set given     0
dict for {domain members} $domains {
    set exact [expr {double($scan_chains) * [llength $members] / $total}]
    set count [expr {max(1, int($exact))}]
    dict set share $domain $count
    dict set remainder $domain [expr {$exact - $count}]
    incr given $count
}
foreach {domain fraction} [lsort -real -decreasing -stride 2 -index 1 $remainder] {
    if {$given >= $scan_chains} {
        break
    }
    dict incr share $domain
    incr given
}
if {$given != $scan_chains} {
    error "[dict size $domains] clock domains do not fit in $scan_chains chains"
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# Each domain is cut into upright strips of equal flop count, one a chain.
# A chain runs south along the west half of its strip and back north along
# the east half, so both ends lie near the scan pins on the north edge.
proc by_x {a b} { expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]} }
proc by_y {a b} { expr {[lindex [centre $a] 1] - [lindex [centre $b] 1]} }

set chains {}
dict for {domain members} $domains {
    set count  [dict get $share $domain]
    set sorted [lsort -command by_x $members]
    set size   [llength $sorted]
    for {set strip 0} {$strip < $count} {incr strip} {
        set from   [expr {$strip * $size / $count}]
        set to     [expr {($strip + 1) * $size / $count - 1}]
        set column [lrange $sorted $from $to]
        set half   [expr {[llength $column] / 2}]
        set west   [lsort -command by_y -decreasing [lrange $column 0 [expr {$half - 1}]]]
        set east   [lsort -command by_y [lrange $column $half end]]
        set chain  [concat $west $east]

        set last [expr {[llength $chain] - 1}]
        set other $last
        while {$other >= 0 && $first_stage([lindex $chain $other])} {
            incr other -1
        }
        if {$other < 0} {
            error "a chain of domain $domain holds only synchronizer stages"
        }
        set moved [lindex $chain $other]
        set chain [lreplace $chain $other $other [lindex $chain $last]]
        set chain [lreplace $chain $last $last $moved]
        lappend chains [list $domain $chain]
    }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# Chains are numbered from the west so that scan pins and strips line up.
proc chain_x {entry} { lindex [centre [lindex [lindex $entry 1] 0]] 0 }
set chains [lsort -command {apply {{a b} {expr {[chain_x $a] - [chain_x $b]}}}} $chains]

proc drop_unloaded {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
    }
    set inputs {}
    set driver [driver_of $net]
    if {$driver ne ""} {
        set inst [$driver getInst]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        drop_unloaded $input
    }
}

set scan_mode_net [port_net scan_mode]
set and_master    [$db findMaster $scan_out_gate]

set index 0
foreach entry $chains {
    lassign $entry domain chain

    set previous [port_net "scan_in\[$index\]"]
    foreach flop $chain {
        [$flop findITerm SI] connect $previous
        set previous [output_net $flop QN]
    }

    # scan_out is tied low in the RTL. The tie and its buffer give way to a
    # gate that holds the output low outside scan mode.
    set port [$block findBTerm "scan_out\[$index\]"]
    set tie_net [$port getNet]
    if {$tie_net ne "NULL"} {
        $port disconnect
        drop_unloaded $tie_net
    }
    set out_net [odb::dbNet_create $block "scan_out_$index"]
    $port connect $out_net
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_mode_net
    [$gate findITerm Y] connect $out_net
    set pin_box [[lindex [$port getBPins] 0] getBBox]
    $gate setLocation [$pin_box xMin] [expr {[$pin_box yMin] - 4 * $dbu}]
    $gate setPlacementStatus PLACED

    puts [format "Chain %2d: %5d flops, domain %s" $index [llength $chain] $domain]
    incr index
}

# ----------------------------------------------------------------------------
# scan_en tree
# ----------------------------------------------------------------------------
# Sinks are cut along the longer side, in proportion to the buffers that
# each part needs, until a group fits one buffer. The buffers of one level
# are the sinks of the next.
set buffer_master [$db findMaster $scan_en_buffer]
set tree_count    0

proc split_sinks {sinks fanout} {
    if {[llength $sinks] <= $fanout} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex [centre [$sink getInst]] 0}]
    set ys [lmap sink $sinks {lindex [centre [$sink getInst]] 1}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$span_x >= $span_y ? 0 : 1}]
    set keyed [lmap sink $sinks {list [lindex [centre [$sink getInst]] $axis] $sink}]
    set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
    set groups [expr {([llength $sorted] + $fanout - 1) / $fanout}]
    set half   [expr {[llength $sorted] * ($groups / 2) / $groups}]
    concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
           [split_sinks [lrange $sorted $half end] $fanout]
}

proc buffer_level {sinks fanout} {
    set inputs {}
    foreach group [split_sinks $sinks $fanout] {
        set name "scan_en_buffer_$::tree_count"
        incr ::tree_count
        set buffer [odb::dbInst_create $::block $::buffer_master $name]
        set net [odb::dbNet_create $::block "${name}_out"]
        [$buffer findITerm Y] connect $net
        set x 0
        set y 0
        foreach sink $group {
            $sink connect $net
            lassign [centre [$sink getInst]] sink_x sink_y
            incr x $sink_x
            incr y $sink_y
        }
        $buffer setLocation [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend inputs [$buffer findITerm A]
    }
    return $inputs
}

set scan_en_net [port_net scan_en]
set sinks [lmap flop $flops {$flop findITerm SE}]
set sinks [buffer_level $sinks $scan_en_leaf_fanout]
while {[llength $sinks] > $scan_en_branch_fanout} {
    set sinks [buffer_level $sinks $scan_en_branch_fanout]
}
foreach sink $sinks {
    $sink connect $scan_en_net
}
puts "scan_en tree: $tree_count buffers"

global_connect

# New gates and buffers are legalized here so that the stitched design can
# be checked as placed.
detailed_placement

write_stage scan_stitch
