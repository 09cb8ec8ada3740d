# ============================================================================
# cts.tcl : clock trees, macro clocks and repair after the tree
# ============================================================================

source flow/settings.tcl
source flow/settings_backend.tcl

read_stage place
read_timing
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_wire_rc -clock -layer $clock_wire_layer

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# SLVT clock cells
# ----------------------------------------------------------------------------
clock_cells_to_slvt

# ----------------------------------------------------------------------------
# Mux and root gates at the register centre
# ----------------------------------------------------------------------------
proc centre_of {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    list [expr {round($x / [llength $insts])}] [expr {round($y / [llength $insts])}]
}

proc move_to {inst location} {
    $inst setPlacementStatus PLACED
    $inst setLocation {*}$location
}

set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential]} {
        lappend registers $inst
    }
}
set register_centre [centre_of $registers]

# The ports reach the enable flops through inverters, and placement put
# buffers between the flops and the gates. These move with the mux, so that
# the half-cycle gating checks of shift mode keep their margin. The search
# stops at the tree roots and at every port other than a clock.
proc is_repeater {inst} {
    set cell [lindex [get_lib_cells -of_objects $inst] 0]
    expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}
}

set stops {}
foreach pin [dict values $clock_roots] {
    lappend stops [get_full_name [get_nets -of_objects [get_pins $pin]]]
}
set moving  [lmap inst [get_cells $clock_mux] {get_full_name $inst}]
set waiting $moving
while {[llength $waiting]} {
    set waiting [lassign $waiting name]
    foreach pin [get_pins -of_objects [get_cells $name]] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [get_full_name $net] in $stops} {
            continue
        }
        set other_port 0
        foreach port [get_ports -quiet -of_objects $net] {
            if {[get_full_name $port] ni $clock_ports} {
                set other_port 1
            }
        }
        if {$other_port} {
            continue
        }
        foreach other [get_pins -of_objects $net] {
            set inst [$other instance]
            set other_name [get_full_name $inst]
            if {$other_name ni $moving && [is_repeater $inst]} {
                lappend moving $other_name
                lappend waiting $other_name
            }
        }
    }
}

set moving [lsearch -all -inline -not -exact $moving $memory_test_mux]
foreach name [concat $moving [lmap inst [get_cells $root_gates] {get_full_name $inst}]] {
    move_to [$block findInst $name] $register_centre
}
puts "Moved [llength $moving] clock mux cells and the root gates to the register centre"

# ----------------------------------------------------------------------------
# Memory branch at the clk_mem pin
# ----------------------------------------------------------------------------
# The memory tree starts at the pin: a buffer there splits the memory branch
# off the port net, and the test mux sits beside it. The tree builder would
# delay the memory tree to the core tree's latency behind the memory-side
# gate, so the branch stays off the port net until the other trees stand.
set pin_box [[lindex [[$block findBTerm $memory_port] getBPins] 0] getBBox]
set core_box [$block getCoreArea]
set pin_x [expr {max([$core_box xMin], min([$core_box xMax], ([$pin_box xMin] + [$pin_box xMax]) / 2))}]
set pin_y [expr {max([$core_box yMin], min([$core_box yMax], ([$pin_box yMin] + [$pin_box yMax]) / 2))}]

set memory_mux   [$block findInst $memory_test_mux]
set memory_input [$memory_mux findITerm A1]
set port_net     [$memory_input getNet]
$memory_input disconnect

set branch_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $memory_branch_buffer] clkbuf_memory_branch]
set branch_net    [odb::dbNet_create $block clknet_memory_branch]
$branch_net setSigType CLOCK
[$branch_buffer findITerm Y] connect $branch_net
$memory_input connect $branch_net
move_to $branch_buffer [list $pin_x $pin_y]
move_to $memory_mux [list $pin_x [expr {$pin_y - round(2 * $row_height * $dbu)}]]

detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Macro clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder would put the macros on a tree of their own and clock
# them well ahead of their registers, so their pins wait until the register
# tree stands.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"] {
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        lappend macro_clocks $iterm [[$iterm getNet] getName]
        $iterm disconnect
    }
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# No -clk_nets: the trees start at the clock ports and pass the mux cells
# as gates, so that the branches behind every clock gate are balanced
# against each other.
clock_tree_synthesis \
    -root_buf                     $clock_root_buffer \
    -buf_list                     $clock_buffers \
    -sink_clustering_size         $clock_sink_cluster \
    -sink_clustering_max_diameter $clock_sink_diameter \
    -apply_ndr                    $clock_ndr \
    {*}[tool_options clock_tree_synthesis]

# The memory tree alone, from the test mux beside the pin
[$branch_buffer findITerm A] connect $port_net
set memory_root [[$memory_mux findITerm Y] getNet]
clock_tree_synthesis \
    -clk_nets                     [$memory_root getName] \
    -root_buf                     $clock_root_buffer \
    -buf_list                     $clock_buffers \
    -sink_clustering_size         $clock_sink_cluster \
    -sink_clustering_max_diameter $clock_sink_diameter \
    -apply_ndr                    $clock_ndr \
    {*}[tool_options clock_tree_synthesis]

# ----------------------------------------------------------------------------
# Memory tree latency
# ----------------------------------------------------------------------------
# In replay the event port's registers must lie near the mean arrival of
# clk_mem's port registers, most of which are on the core tree, so the
# memory tree is delayed towards its latency target. A chain of buffers
# between the pin-side buffer and the test mux adds the delay. The count is
# rounded to the nearest, since routing takes some 8 ps off the estimate and
# a chain that stops a buffer short leaves the event port registers outside
# the port window.
proc memory_latency {} {
    estimate_parasitics -placement
    set latest 0.0
    foreach pin [all_registers -clock clk_mem -rise_clock clk_mem -clock_pins] {
        set arrival [clock_arrival clk_mem slow $pin]
        if {[llength $arrival]} {
            set latest [expr {max($latest, [lindex $arrival 1])}]
        }
    }
    return $latest
}

proc delay_memory_branch {} {
    set input  [$::memory_mux findITerm A1]
    set net    [$input getNet]
    set name   clkbuf_memory_delay_[incr ::memory_delays]
    set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $::memory_delay_buffer] $name]
    set output [odb::dbNet_create $::block ${name}_net]
    $output setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $input connect $output
    set box [$::memory_mux getBBox]
    move_to $buffer [list [$box xMin] [$box yMin]]
}

set memory_delays 0
set start_latency [memory_latency]
set latency $start_latency
if {$latency < $memory_tree_latency} {
    delay_memory_branch
    set step [expr {[memory_latency] - $latency}]
    set count [expr {int(round(($memory_tree_latency - $latency) / max($step, 1.0)))}]
    while {$memory_delays < min($count, $memory_delay_most)} {
        delay_memory_branch
    }
    set latency [memory_latency]
}
puts [format "Memory tree latency %.1f ps, %d delay buffers, %.1f ps at the start, target %.1f ps" \
          $latency $memory_delays $start_latency $memory_tree_latency]

# The ports reach the mux over a long way, so those nets get buffers too.
repair_clock_nets
clock_cells_to_slvt

# ----------------------------------------------------------------------------
# Macro clock pins onto the register tree
# ----------------------------------------------------------------------------
proc is_buffer {inst} {
    set cell [get_lib_cells -of_objects $inst]
    expr {[get_property [lindex $cell 0] is_buffer]}
}

# Nets of the tree under a root: leaves reach register clock pins, and
# branches drive the buffers of leaves.
proc tree_nets {root} {
    set leaves {}
    set branches {}
    set parent {}
    set waiting [list $root]
    while {[llength $waiting]} {
        set waiting [lassign $waiting net]
        foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
            set inst [$pin instance]
            if {[is_buffer $inst]} {
                set below [get_full_name [get_nets -of_objects \
                    [get_pins -of_objects $inst -filter "direction == output"]]]
                lappend waiting $below
                dict set parent $below $net
            } elseif {[get_property $pin is_register_clock] && $net ni $leaves} {
                lappend leaves $net
                if {[dict exists $parent $net]} {
                    lappend branches [dict get $parent $net]
                }
            }
        }
    }
    list $leaves [lsort -unique $branches] $parent
}

proc driver_location {net} {
    set pin [get_pins -of_objects [get_nets $net] -filter "direction == output"]
    set box [[$::block findInst [get_full_name [$pin instance]]] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc nearest {nets x y} {
    set best ""
    set best_distance 0
    foreach net $nets {
        lassign [driver_location $net] net_x net_y
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    list $best [expr {double($best_distance) / $::dbu}]
}

# Each macro gets a buffer of its own beside its clock pins, at the level of
# the leaf buffers and driven from the nearest branch of the gated tree that
# it came from. Hung on a leaf, the macro slowed that leaf's registers and
# came late itself.
set macro_buffers {}
foreach {iterm root} $macro_clocks {
    set inst [$iterm getInst]
    set key  [$inst getName]/$root
    if {![dict exists $macro_buffers $key]} {
        set box   [$iterm getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        lassign [tree_nets $root] leaves branches parent
        if {![llength $branches]} {
            set branches [list $root]
        }
        # The memory tree's delay chain sets its registers late in the port
        # window, so its macro hangs a level higher to stay within the
        # insertion limit.
        if {$root eq [$memory_root getName]} {
            set branches [lsort -unique [lmap net $branches {
                expr {[dict exists $parent $net] ? [dict get $parent $net] : $net}
            }]]
        }
        lassign [nearest $branches $pin_x $pin_y] branch distance
        set name   clkbuf_macro_[dict size $macro_buffers]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] $name]
        set net    [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        $buffer setLocation $pin_x $pin_y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect [$block findNet $branch]
        [$buffer findITerm Y] connect $net
        dict set macro_buffers $key $net
        puts [format "%-44s from %-28s %5.1f um" [$inst getName] $branch $distance]
    }
    $iterm connect [dict get $macro_buffers $key]
}
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Scan clock to the core test mux
# ----------------------------------------------------------------------------
# scan_clk is a clock of shift only, so repair in the main mode treated its
# long way to the core test mux as data and strung two small inverters on
# it. The core tree of shift then came 50 ps late and left the event port
# outside the shift port window. A root buffer at the pin and a buffer beside
# the mux carry it instead, and repair leaves these nets alone.
set pin_box [[lindex [[$block findBTerm $scan_port] getBPins] 0] getBBox]
set scan_x  [expr {max([$core_box xMin], min([$core_box xMax], ([$pin_box xMin] + [$pin_box xMax]) / 2))}]
set scan_y  [expr {max([$core_box yMin], min([$core_box yMax], ([$pin_box yMin] + [$pin_box yMax]) / 2))}]
set core_mux_box [[$block findInst $core_test_mux] getBBox]

set scan_input [[$block findInst $core_test_mux] findITerm B1]
set scan_net   [$scan_input getNet]
set scan_nets  [list [$scan_net getName]]
$scan_input disconnect
foreach master $scan_clock_buffers location [list [list $scan_x $scan_y] \
        [list [$core_mux_box xMin] [$core_mux_box yMin]]] {
    set name   clkbuf_scan_[llength $scan_nets]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $scan_net
    [$buffer findITerm Y] connect $output
    move_to $buffer $location
    set scan_net $output
    lappend scan_nets [$output getName]
}
$scan_input connect $scan_net
global_connect
detailed_placement
check_placement
set_dont_touch [get_nets $scan_nets]
puts "Scan clock nets kept: $scan_nets"

# ----------------------------------------------------------------------------
# Repair against the built tree
# ----------------------------------------------------------------------------
estimate_parasitics -placement
read_main_mode {estimate_parasitics -placement}

set report_dir $build_dir/reports/cts
clock_report  $report_dir/before_repair
timing_report $report_dir/before_repair

# The clock switch's enable flops drive the clock gates, whose enable pins
# carry case analysis, and the other side's synchronizer. Repair once moved
# a synchronizer's input onto a gate's enable net, where the constant hid the
# crossing from sign-off, so the gates' enable nets take no new load. The
# flops' own nets stay free, because their slew needs buffers.
set switch_nets [get_nets -of_objects [get_pins {u_clk_mux.u_link_gate/B u_clk_mux.u_mem_gate/B}]]
set_dont_touch $switch_nets
puts "Clock switch nets kept: [llength $switch_nets]"

repair_design
repair_timing -setup -setup_margin $repair_setup_margin

# The scan clock is no clock of the main mode, so its long way from the
# port is buffered once the shift mode is loaded.
read_other_modes {estimate_parasitics -placement}
repair_clock_nets
repair_timing -hold -hold_margin $repair_hold_margin
clock_cells_to_slvt
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_cts -out_file $report_dir/cts.txt
clock_report $report_dir
timing_report $report_dir
slvt_report $report_dir
report_design_area > $report_dir/area.txt

write_stage cts
