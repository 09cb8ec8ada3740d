# ============================================================================
# clock_trees.tcl : skew and insertion of both trees in one mode
# ============================================================================

source scripts/check_common.tcl

set mode $::env(CHECK_MODE)
set name clock_trees_$mode

# The targets can be tightened from the environment, never eased.
set skew_target      80.0
set insertion_target 350.0
set skew_limit       [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : $skew_target}]
set insertion_limit  [expr {[info exists ::env(CLOCK_INSERTION_LIMIT)] ? $::env(CLOCK_INSERTION_LIMIT) : $insertion_target}]
if {![string is double -strict $skew_limit] || ![string is double -strict $insertion_limit]
        || $skew_limit > $skew_target || $insertion_limit > $insertion_target} {
    cannot_run $name "limits skew $skew_limit ps, insertion $insertion_limit ps exceed the targets"
}

# ----------------------------------------------------------------------------
# Layout, mode and parasitics
# ----------------------------------------------------------------------------
if {![file exists constraints/$mode.sdc]} {
    cannot_run $name "no constraints for mode $mode"
}
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    cannot_run $name "no layout database"
}
read_kit
if {[file extension $::env(CHECK_DB)] eq ".def"} {
    read_def $::env(CHECK_DB)
} else {
    read_db $::env(CHECK_DB)
}
puts "layout: $::env(CHECK_DB), mode $mode"
read_sdc constraints/$mode.sdc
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
# Sinks of each tree
# ----------------------------------------------------------------------------
# The trees are found by walking the clock network down, so that clones of
# the test muxes that repair may add are followed too. A sink is a register
# clock pin outside the mux, or any macro pin that the clock reaches. The
# memory tree is walked from the clk_mem port and is not entered through the
# gate that feeds the core tree.
proc walk_tree {start_net blocked} {
    set sinks {}
    set test_mux_inputs {}
    set seen {}
    set waiting [list $start_net]
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        set net_name [get_full_name $net]
        if {[dict exists $seen $net_name]} {
            continue
        }
        dict set seen $net_name 1
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set inst [$pin instance]
            set inst_name [get_full_name $inst]
            set master [get_property $inst ref_name]
            if {$inst_name in $blocked} {
                continue
            }
            if {[regexp {^fake} $master]} {
                dict set sinks [get_full_name $pin] macro
                continue
            }
            if {[get_property $pin is_register_clock] && ![string match ICG* $master]} {
                if {![string match u_clk_mux.* $inst_name]} {
                    dict set sinks [get_full_name $pin] register
                }
                continue
            }
            if {[string match AO22* $master]} {
                lappend test_mux_inputs [get_full_name $pin]
            }
            foreach output [get_pins -of_objects $inst -filter "direction == output"] {
                set below [get_nets -quiet -of_objects $output]
                if {$below ne "" && [llength [get_property $output clocks]]} {
                    lappend waiting $below
                }
            }
        }
    }
    list $sinks $test_mux_inputs
}

# Late and early arrival of the rising edge of a clock at a pin or port
proc rising_arrival {clock scene pin} {
    set object [get_pins -quiet $pin]
    if {$object eq ""} {
        set object [get_ports -quiet $pin]
    }
    if {$object eq ""} {
        return {}
    }
    with_output_to_variable text {report_arrival -scene $scene $object}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [list $early $late]
    }
    return {}
}

if {$mode eq "replay"} {
    set core_clock clk_mem
    set core_entry {u_clk_mux.u_mem_gate/A}
} else {
    set core_clock clk_link
    set core_entry {u_clk_mux.u_link_gate/A}
}
# Every gate in front of the combine gate leads into the core tree.
set core_gates {}
foreach pin [get_pins -of_objects [get_cells u_clk_mux.u_func_or] -filter "direction == input"] {
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        lappend core_gates [get_full_name [$driver instance]]
    }
}
lassign [walk_tree [get_nets -of_objects [get_pins u_clk_mux.u_func_or/Y]] {}] core_sinks
lassign [walk_tree [get_nets -of_objects [get_ports clk_mem]] $core_gates] memory_sinks memory_muxes
if {![llength $memory_muxes]} {
    cannot_run $name "no memory test mux behind the clk_mem port"
}

# Each register clock pin of a tree's clock must lie in exactly one tree.
set lost {}
foreach pin [all_registers -clock_pins] {
    set pin_name [get_full_name $pin]
    if {[string match u_clk_mux.* $pin_name] || [string match ICG* [get_property [$pin instance] ref_name]]} {
        continue
    }
    set trees_found [expr {[dict exists $core_sinks $pin_name] + [dict exists $memory_sinks $pin_name]}]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {$trees_found > 1 || ($trees_found == 0 && ($core_clock in $clocks || "clk_mem" in $clocks))} {
        lappend lost $pin_name
    }
}
if {[llength $lost]} {
    cannot_run $name "[llength $lost] register clock pins in no tree or in both ([lindex $lost 0])"
}

set trees [dict create \
    core   [list $core_clock $core_entry $core_sinks] \
    memory [list clk_mem clk_mem $memory_sinks]]

# ----------------------------------------------------------------------------
# Port to mux
# ----------------------------------------------------------------------------
# The way from each port to its mux input counts only for clk_mem, whose
# memory tree is measured from the port. The rest is shown as information.
set port_ways [list \
    clk_link core   clk_link {u_clk_mux.u_link_gate/A} \
    clk_mem  core   clk_mem  {u_clk_mux.u_mem_gate/A} \
    clk_mem  memory clk_mem  $memory_muxes]
puts ""
foreach {clock tree port pins} $port_ways {
    foreach scene {slow fast} {
        set port_arrival [rising_arrival $clock $scene $port]
        if {![llength $port_arrival]} {
            cannot_run $name "no arrival of $clock at port $port"
        }
        set arrivals {}
        foreach pin $pins {
            set arrival [rising_arrival $clock $scene $pin]
            if {![llength $arrival]} {
                cannot_run $name "no arrival of $clock at $pin"
            }
            lappend arrivals [lindex $arrival 1]
        }
        set mux_arrival [tcl::mathfunc::min {*}$arrivals]
        set delay [expr {$mux_arrival - [lindex $port_arrival 1]}]
        puts [format "info: %-8s port to %-6s mux %6.1f ps at %s" $clock $tree $delay $scene]
    }
}

# ----------------------------------------------------------------------------
# Skew and insertion at both corners
# ----------------------------------------------------------------------------
# Skew is the spread of the late arrivals over all sinks of a tree.
# Insertion runs to the latest sink from the core mux input, and from the
# clk_mem port for the memory tree.
set faults {}
set worst [dict create core {0 0} memory {0 0}]
puts ""
puts [format "%-7s %-9s %-6s %-9s %6s %9s %9s %9s %7s" tree clock corner sinks count entry first last skew]
dict for {tree setup} $trees {
    lassign $setup clock entry_pins sinks
    if {![llength $entry_pins] || [dict size $sinks] == 0} {
        cannot_run $name "$tree tree not found: [llength $entry_pins] mux inputs, [dict size $sinks] sinks"
    }
    foreach scene {slow fast} {
        set entries {}
        foreach pin $entry_pins {
            set arrival [rising_arrival $clock $scene $pin]
            if {![llength $arrival]} {
                cannot_run $name "no arrival of $clock at $pin"
            }
            lappend entries [lindex $arrival 1]
        }
        set entry [tcl::mathfunc::min {*}$entries]

        set late [dict create register {} macro {}]
        set unread {}
        dict for {pin kind} $sinks {
            set arrival [rising_arrival $clock $scene $pin]
            if {![llength $arrival]} {
                lappend unread $pin
                continue
            }
            dict lappend late $kind [lindex $arrival 1]
        }
        if {[llength $unread]} {
            cannot_run $name "$tree tree: no arrival of $clock at [llength $unread] sinks ([lindex $unread 0])"
        }
        set all [concat [dict get $late register] [dict get $late macro]]
        foreach kind {register macro all} {
            set values [expr {$kind eq "all" ? $all : [dict get $late $kind]}]
            if {![llength $values]} {
                continue
            }
            set first [tcl::mathfunc::min {*}$values]
            set last  [tcl::mathfunc::max {*}$values]
            puts [format "%-7s %-9s %-6s %-9s %6d %9.1f %9.1f %9.1f %7.1f" \
                $tree $clock $scene $kind [llength $values] $entry $first $last [expr {$last - $first}]]
        }
        set skew      [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
        set insertion [expr {[tcl::mathfunc::max {*}$all] - $entry}]
        lassign [dict get $worst $tree] worst_skew worst_insertion
        dict set worst $tree [list [expr {max($worst_skew, $skew)}] [expr {max($worst_insertion, $insertion)}]]
        if {$skew > $skew_limit} {
            lappend faults [format "%s skew %.1f ps at %s" $tree $skew $scene]
        }
        if {$insertion > $insertion_limit} {
            lappend faults [format "%s insertion %.1f ps at %s" $tree $insertion $scene]
        }
    }
}

puts ""
puts [format "limits: skew %.1f ps, insertion %.1f ps, core from the mux input, memory from the clk_mem port" \
    $skew_limit $insertion_limit]
foreach fault $faults {
    puts "fault: $fault"
}
lassign [dict get $worst core] core_skew core_insertion
lassign [dict get $worst memory] memory_skew memory_insertion
verdict $name [expr {[llength $faults] == 0}] \
    [format "core skew %.1f ps insertion %.1f ps, memory skew %.1f ps insertion from the port %.1f ps" \
        $core_skew $core_insertion $memory_skew $memory_insertion]
