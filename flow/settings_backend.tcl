# ============================================================================
# settings_backend.tcl : clock tree, routing and finishing settings
# ============================================================================

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set clock_ports         {clk_link clk_mem scan_clk}
set clock_roots         {core u_clk_mux.u_core_test_mux/Y memory u_clk_mux.u_mem_test_mux/Y}

# Mux cells, with the gates and test muxes among them, and the clock gates
set clock_mux           {u_clk_mux.*}
set clock_mux_cells     {u_clk_mux.u_*}
set root_gates          {u_gate_*.u_icg}
set clock_gates         {*u_icg}

set clock_flavour       SL
set clock_root_buffer   BUFx24_ASAP7_75t_SL
set clock_buffers       {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
                         BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_sink_cluster  30
set clock_sink_diameter 50
set clock_ndr           half

set macro_clock_buffer  BUFx8_ASAP7_75t_SL

# The memory tree starts at the clk_mem pin.
set memory_port          clk_mem
set memory_test_mux      u_clk_mux.u_mem_test_mux
set memory_branch_buffer BUFx12f_ASAP7_75t_SL

# Latest arrival at the memory tree's registers from the clk_mem port, slow
# corner (ps). With a target of 330 ps (eight buffers), sign-off read the
# event port registers in replay 63.6 ps before the mean of clk_mem's port
# registers at 363.0 ps (window 62.5 ps), so the target is one BUFx2 step
# later, which gives nine. The FIFO macro hangs a level higher in the tree
# (cts.tcl), so that it stays below the 350 ps limit.
set memory_tree_latency  346.5
set memory_delay_buffer  BUFx2_ASAP7_75t_SL
set memory_delay_most    12

# scan_clk reaches the core test mux at the register centre through a root
# buffer at its pin and a buffer beside the mux.
set scan_port            scan_clk
set core_test_mux        u_clk_mux.u_core_test_mux
set scan_clock_buffers   {BUFx24_ASAP7_75t_SL BUFx8_ASAP7_75t_SL}

# Skew limit of both trees in both functional modes (ps)
set clock_skew_limit    80.0

# The platform's clock wire estimate is about 2.5 times the resistance of
# M5, which the trunk is routed on.
set clock_wire_layer    M5
set clock_trunk_layers  M5-M7

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Setup is repaired in the main mode of the flow, and hold in every mode.
set other_modes         {replay shift}

# Margins in ps. Hold keeps 15 ps. Sign-off, which derates every clock
# cell by 5%, reads the input paths of shift at FF about 7 ps below the
# router's timer, whose budgets count from a register behind a leaf gate,
# and flat timing at the top reads a few ps worse again.
set repair_setup_margin 10.0
set repair_hold_margin  15.0

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Capacity taken off each layer: M2 carries the cell pin access
set route_adjustments {
    M2  0.50
    M3  0.30
    M4  0.25
    M5  0.25
    M6  0.20
    M7  0.20
}
set route_iterations    50

# Detailed routing starts only when global routing left setup within this
# many ps and hold clean to within the second figure.
set route_gate_setup    -30.0
set route_gate_hold     -5.0

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set route_bottom_layer  M2
set route_top_layer     M7
set route_iterations_dr 64
set route_seed          1

# ----------------------------------------------------------------------------
# ECO on the routed design
# ----------------------------------------------------------------------------
# Ports that every mode holds by case analysis
set eco_static_controls {mode_replay scan_mode scan_en}
set eco_slew_margin     40
set eco_port_buffer     BUFx4f_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
# Filler cells alone, since decap cells placed after routing can break M1
# spacing. Each threshold flavour needs its own, for the implant beside it.
set fill_cells          {}
foreach flavour {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
set extraction_rules    $platform/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Options of the team's router
# ----------------------------------------------------------------------------
# A file of the tools adds options that only the team's router takes, by
# command, and plain OpenROAD runs without them.
set tool_options {}
if {[info exists ::env(PNR_OPTIONS)] && [file exists $::env(PNR_OPTIONS)]} {
    source $::env(PNR_OPTIONS)
}

proc tool_options {command} {
    if {[dict exists $::tool_options $command]} {
        set options [dict get $::tool_options $command]
        puts "Router options of $command: $options"
        return $options
    }
    return {}
}

# ----------------------------------------------------------------------------
# Steps shared by the stages
# ----------------------------------------------------------------------------
# The insertion limit holds only with SLVT in the mux and the gates. The
# tree builder and the repairs size these cells in any flavour, so the swap
# is made again after each of them.
proc clock_cells_to_slvt {} {
    foreach inst [get_cells [concat $::clock_mux_cells $::clock_gates]] {
        set master [get_property $inst ref_name]
        if {[regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master -> stem flavour]
                && $flavour ne $::clock_flavour} {
            replace_cell $inst $stem$::clock_flavour
        }
    }
}

# The main mode after the tree. The first set_mode drops what was read
# before, so the port delays move onto the tree without being unset.
proc read_main_mode {parasitics} {
    set ::clock_tree_built 1
    set main [file rootname [file tail $::sdc_file]]
    set_mode $main
    read_sdc $::sdc_file
    set_propagated_clock [all_clocks]
    set ::mode_scenes [dict create $main {slow fast}]
    {*}$parasitics
}

# The other modes join in scenes of their own. Each SDC sets its port
# budgets against the scenes that exist when it is read, so these come after
# the main mode, whose own budgets were set while its scenes stood alone.
proc read_other_modes {parasitics} {
    set main [lindex [dict keys $::mode_scenes] 0]
    foreach mode $::other_modes {
        set_mode $mode
        define_scene ${mode}_slow -mode $mode -liberty [concat [corner_libraries SS] $::macro_libs]
        define_scene ${mode}_fast -mode $mode -liberty [concat [corner_libraries FF] $::macro_libs]
        read_sdc [file join [file dirname $::sdc_file] $mode.sdc]
        set_propagated_clock [all_clocks]
        dict set ::mode_scenes $mode [list ${mode}_slow ${mode}_fast]
    }
    set_mode $main
    {*}$parasitics
}

# The first read gives the timer the clock nets to estimate.
proc read_timing_after_tree {parasitics} {
    read_timing
    set_propagated_clock [all_clocks]
    set_wire_rc -clock -layer $::clock_wire_layer
    {*}$parasitics
    read_main_mode $parasitics
    read_other_modes $parasitics
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Pins in front of the mux cells, from which insertion counts
set clock_mux_inputs {
    clk_link {u_clk_mux.u_link_gate/A}
    clk_mem  {u_clk_mux.u_mem_gate/A u_clk_mux.u_mem_test_mux/A1}
    scan_clk {u_clk_mux.u_core_test_mux/B1 u_clk_mux.u_mem_test_mux/B1}
}

# Early and late arrival of a rising clock edge at a pin
proc clock_arrival {clock scene pin} {
    with_output_to_variable text {report_arrival -scene $scene $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [list $early $late]
    }
    return {}
}

# Tree of each register and macro clock pin, found from the tree roots
# through buffers, inverters and clock gates
proc tree_of_sinks {} {
    set trees {}
    dict for {tree root} $::clock_roots {
        set waiting [list [get_nets -of_objects [get_pins $root]]]
        while {[llength $waiting]} {
            set waiting [lassign $waiting net]
            foreach pin [get_pins -of_objects $net -filter "direction == input"] {
                if {[get_property $pin is_register_clock]} {
                    dict set trees [get_full_name $pin] $tree
                    continue
                }
                foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
                    set below [get_nets -quiet -of_objects $output]
                    if {$below ne "" && [sta::is_clock $output]} {
                        lappend waiting $below
                    }
                }
            }
        }
    }
    return $trees
}

# Sinks of one clock in one scene, by tree and kind: count, early, late and
# the spread of their mean arrivals
proc sink_figures {clock scene pins trees macro_masters} {
    set found {}
    foreach pin $pins {
        set arrival [clock_arrival $clock $scene $pin]
        set name [get_full_name $pin]
        if {[llength $arrival] && [dict exists $trees $name]} {
            set kind [expr {[get_property [$pin instance] ref_name] in $macro_masters ? "macros" : "registers"}]
            dict lappend found "[dict get $trees $name] $kind" $arrival
        }
    }
    set figures {}
    foreach group [lsort [dict keys $found]] {
        set arrivals [dict get $found $group]
        set means [lmap arrival $arrivals {expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}}]
        dict set figures $group [list [llength $arrivals] \
            [tcl::mathfunc::min {*}[lmap arrival $arrivals {lindex $arrival 0}]] \
            [tcl::mathfunc::max {*}[lmap arrival $arrivals {lindex $arrival 1}]] \
            [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
    }
    return $figures
}

# Insertion counts from the earliest mux input to the latest sink.
proc clock_report {report_dir} {
    file mkdir $report_dir
    file delete $report_dir/clock_skew.txt $report_dir/clock_latency.txt
    set macro_masters {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master isBlock]} {
                lappend macro_masters [$master getName]
            }
        }
    }
    set trees [tree_of_sinks]
    set summary [open $report_dir/clocks.txt w]
    puts $summary [format "%-7s %-9s %-12s %-17s %6s %8s %8s %10s %6s" \
        mode clock scene sinks count early late insertion skew]
    dict for {mode scenes} $::mode_scenes {
        set_mode $mode
        foreach clock [lmap clock [get_clocks *] {get_name $clock}] {
            set pins [all_registers -clock $clock -rise_clock $clock -clock_pins]
            foreach scene $scenes {
                set entries {}
                if {[dict exists $::clock_mux_inputs $clock]} {
                    foreach pin [dict get $::clock_mux_inputs $clock] {
                        lappend entries {*}[lrange [clock_arrival $clock $scene [get_pins $pin]] 1 1]
                    }
                }
                set entry [expr {[llength $entries] ? [tcl::mathfunc::min {*}$entries] : ""}]
                dict for {group figures} [sink_figures $clock $scene $pins $trees $macro_masters] {
                    lassign $figures count early late skew
                    set insertion [expr {$entry eq "" ? "-" : [format %.1f [expr {$late - $entry}]]}]
                    puts $summary [format "%-7s %-9s %-12s %-17s %6d %8.1f %8.1f %10s %6.1f" \
                        $mode $clock $scene $group $count $early $late $insertion $skew]
                }
                report_clock_skew -clock $clock -corner $scene >> $report_dir/clock_skew.txt
                report_clock_latency -clock $clock -corner $scene >> $report_dir/clock_latency.txt
            }
        }
    }
    set_mode [lindex [dict keys $::mode_scenes] 0]
    close $summary
    puts [read [set file [open $report_dir/clocks.txt]]][close $file]
}

proc timing_report {report_dir} {
    file mkdir $report_dir
    set summary [open $report_dir/timing.txt w]
    puts $summary [format "%-12s %12s %12s %12s %12s" scene setup_wns setup_tns hold_wns hold_tns]
    foreach scene [concat {*}[dict values $::mode_scenes]] {
        set figures {}
        foreach side {max min} {
            with_output_to_variable text {report_checks -path_delay $side -corner $scene -format end}
            set slacks [regexp -all -inline -line {[-0-9.]+(?=\s*\((?:MET|VIOLATED)\)$)} $text]
            with_output_to_variable text {report_checks -path_delay $side -corner $scene \
                -group_path_count 1000000 -slack_max 0 -format end}
            set total 0.0
            foreach slack [regexp -all -inline -line {[-0-9.]+(?=\s*\(VIOLATED\)$)} $text] {
                set total [expr {$total + $slack}]
            }
            lappend figures [tcl::mathfunc::min {*}$slacks] [format %.1f $total]
        }
        puts $summary [format "%-12s %12s %12s %12s %12s" $scene {*}$figures]
        report_checks -path_delay max -corner $scene -group_path_count 10 \
            -fields {slew capacitance fanout} > $report_dir/setup_$scene.txt
        report_checks -path_delay min -corner $scene -group_path_count 10 \
            -fields {slew capacitance fanout} > $report_dir/hold_$scene.txt
    }
    close $summary
    puts [read [set file [open $report_dir/timing.txt]]][close $file]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.txt
}

proc slvt_report {report_dir} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
            continue
        }
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    set share [format %.1f [expr {100.0 * $slvt / $cells}]]
    set file [open $report_dir/slvt.txt w]
    puts $file "cells $cells slvt $slvt share $share %"
    close $file
    puts "SLVT cells: $slvt of $cells ($share %)"
}
