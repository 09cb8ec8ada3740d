# ============================================================================
# floorplan.tcl : outline, macros, keep-outs, pins and taps
# ============================================================================

source flow/settings.tcl

read_kit
read_verilog $build_dir/synth.v
link_design $design

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline from the netlist
# ----------------------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

if {[llength $frozen_core] == 2} {
    lassign $frozen_core core_width core_height
} else {
    set core_area   [expr {($cell_area + $macro_area) / $core_utilization}]
    set core_width  [expr {sqrt($core_area / $core_aspect)}]
    set core_height [expr {$core_width * $core_aspect}]
}

# The macro plan needs about 146 um by 202 um. A netlist too small for it
# gets the smallest core that holds the macros, and the utilization check
# then fails on it.
set ram_width   16.72
set ram_height  84.0
set file_width  8.36
set file_height 33.6
set least_width  [expr {$replica_x + 2 * $file_width + $replica_channel + 2.0 \
                        + 4 * $ram_width + 2 * $tracker_channel}]
set least_height [expr {6 * ($file_height + 0.4)}]
if {$core_width < $least_width || $core_height < $least_height} {
    puts "WARNING: core of [format %.1f $core_width] x [format %.1f $core_height] um is too small for the macros"
    set core_width  [expr {max($core_width, $least_width, $least_height / $core_aspect)}]
    set core_height [expr {$core_width * $core_aspect}]
}

set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
          $cell_area $macro_area $core_width $core_height \
          [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site $site

source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
proc core_x {x} { expr {$::core_margin + $x} }
proc core_y {y} { expr {$::core_margin + $y} }

proc place_in_core {inst x y orientation} {
    place_macro -macro_name [$inst getName] \
        -location [list [core_x $x] [core_y $y]] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# Each macro is classified by the wrapper instance that holds it.
set tracker_banks {}
set replica_halves {}
set index_macros {}
set fifo_macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set name        [$inst getName]
    set master_name [$master getName]
    if {$master_name eq "fakeram_256x128" && [regexp {tracker\D*(\d+)} $name -> bank]} {
        dict set tracker_banks $bank $inst
    } elseif {$master_name eq "fakeram_256x128" && [regexp {index} $name]} {
        lappend index_macros $inst
    } elseif {$master_name eq "fakeregfile_128x64" && [regexp {fifo} $name]} {
        lappend fifo_macros $inst
    } elseif {$master_name eq "fakeregfile_128x64" && [regexp {mirror\D*(\d+)} $name -> replica]} {
        if {[regexp {mirror\D*\d+\D+(\d+)} $name -> number]} {
            set half [lindex {a b} $number]
        } elseif {![regexp {(?:half|_)([ab])(?:\d|\W|$)} $name -> half]} {
            error "cannot tell the half of mirror macro $name"
        }
        dict set replica_halves $replica$half $inst
    } else {
        error "macro $name of $master_name fits no place of the floorplan"
    }
}
if {[dict size $tracker_banks] != 4 || [dict size $replica_halves] != 8 \
        || [llength $index_macros] != 1 || [llength $fifo_macros] != 1} {
    error "expected 4 tracker banks, 8 replica halves, 1 index and 1 FIFO macro"
}

# Mirror replicas, each centred in its slot band. Half a is flipped so that
# both halves face the lookup logic in the channel between them.
set band_height [expr {$core_height / 6.0}]
set half_b_x    [expr {$replica_x + $file_width + $replica_channel}]

# The router reaches the M4 pins from the tracks of the layer above. Where
# the flipped half's pin edge met those tracks at another offset than half
# b's, every pin of half a was left with spacing violations to its own
# supply bars. Half a therefore moves east, by less than one pitch, until
# its pin edge lies as far past a track as half b's lies short of one.
set access_grid [$block findTrackGrid [[ord::get_db_tech] findLayer $macro_access_layer]]
lassign [lrange [$access_grid getGridX] 0 1] track_first track_second
set track_pitch [expr {$track_second - $track_first}]
proc past_track {x} {
    expr {(round($x * $::dbu) - $::track_first) % $::track_pitch}
}
set short_of_b  [expr {$track_pitch - [past_track [core_x $half_b_x]]}]
set half_a_edge [core_x [expr {$replica_x + $file_width}]]
set half_a_move [expr {($short_of_b - [past_track $half_a_edge]) % $track_pitch}]
set half_a_x    [expr {$replica_x + double($half_a_move) / $dbu}]
puts [format "Replica half a moved %.3f um east, to die x %.3f" \
          [expr {double($half_a_move) / $dbu}] [core_x $half_a_x]]

for {set replica 0} {$replica < 4} {incr replica} {
    set y [expr {($replica + 0.5) * $band_height - $file_height / 2.0}]
    place_in_core [dict get $replica_halves ${replica}a] $half_a_x $y MY
    place_in_core [dict get $replica_halves ${replica}b] $half_b_x $y R0
}

# Request tracker banks 0 and 1 face one channel, banks 2 and 3 another,
# and banks 1 and 2 stand back to back.
set tracker_x [expr {$core_width - 4 * $ram_width - 2 * $tracker_channel}]
# Macros snap to the routing grid when placed, which may lift them by up to
# one M4 pitch, so the north row is set one pitch lower to stay in the core.
set tracker_y [expr {$core_height - $ram_height - 0.048}]
set bank_x [dict create \
    0 $tracker_x \
    1 [expr {$tracker_x + $ram_width + $tracker_channel}] \
    2 [expr {$tracker_x + 2 * $ram_width + $tracker_channel}] \
    3 [expr {$tracker_x + 3 * $ram_width + 2 * $tracker_channel}]]
foreach bank {0 1 2 3} orientation {MY R0 MY R0} {
    place_in_core [dict get $tracker_banks $bank] [dict get $bank_x $bank] $tracker_y $orientation
}

# Untranslated index on the south edge, pins west towards the engine
set index_x [expr {$core_width - $index_from_east - $ram_width / 2.0}]
place_in_core [lindex $index_macros 0] $index_x 0.0 R0

# Event FIFO on the east edge, pins west. Its pin edge meets the access
# tracks where half b's does, since at the frozen outline's offset every
# FIFO pin was left with spacing violations. It moves west, by less than one
# pitch, to stay in the core.
set fifo_y    [expr {$tracker_y - $fifo_gap - $file_height}]
set fifo_x    [expr {$core_width - $file_width}]
set fifo_move [expr {([past_track [core_x $fifo_x]] - [past_track [core_x $half_b_x]]) % $track_pitch}]
set fifo_x    [expr {$fifo_x - double($fifo_move) / $dbu}]
puts [format "Event FIFO moved %.3f um west, to die x %.3f" \
          [expr {double($fifo_move) / $dbu}] [core_x $fifo_x]]
place_in_core [lindex $fifo_macros 0] $fifo_x $fifo_y R0

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
proc soft_blockage {x1 y1 x2 y2} {
    set blockage [odb::dbBlockage_create $::block \
        [expr {round([core_x $x1] * $::dbu)}] [expr {round([core_y $y1] * $::dbu)}] \
        [expr {round([core_x $x2] * $::dbu)}] [expr {round([core_y $y2] * $::dbu)}]]
    $blockage setSoft
}

# Pin-side bands: the pins are on the west edge of an unflipped macro.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x1 [expr {double([$box xMin]) / $dbu - $core_margin}]
    set y1 [expr {double([$box yMin]) / $dbu - $core_margin}]
    set x2 [expr {double([$box xMax]) / $dbu - $core_margin}]
    set y2 [expr {double([$box yMax]) / $dbu - $core_margin}]
    if {[$inst getOrient] eq "MY"} {
        soft_blockage [expr {$x2 + $macro_halo}] $y1 [expr {$x2 + $macro_halo + $pin_band}] $y2
    } else {
        soft_blockage [expr {$x1 - $macro_halo - $pin_band}] $y1 [expr {$x1 - $macro_halo}] $y2
    }
}

# Tracker channels carry the bank pins and their hold buffers, not logic.
foreach left {0 2} {
    set x1 [expr {[dict get $bank_x $left] + $ram_width}]
    soft_blockage $x1 $tracker_y [expr {$x1 + $tracker_channel}] $core_height
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master  $tap_cell \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc edge_span {from to} {
    format "%.3f-%.3f" [expr {$::core_margin + $from}] [expr {$::core_margin + $to}]
}

# Header slot k enters in band k of the west edge, slot 0 at the south,
# with its pins in a fixed order so that the chip can route to them.
for {set slot 0} {$slot < 6} {incr slot} {
    set names [list "hdr_valid\[$slot\]"]
    for {set bit 0} {$bit < 16} {incr bit} {
        lappend names "hdr_meta\[[expr {16 * $slot + $bit}]\]"
    }
    for {set bit 0} {$bit < 128} {incr bit} {
        lappend names "hdr_tlp\[[expr {128 * $slot + $bit}]\]"
    }
    set_io_pin_constraint -group -order -pin_names $names \
        -region left:[edge_span [expr {$slot * $band_height + 0.5}] [expr {($slot + 1) * $band_height - 0.5}]]
}

# Event pins beside the FIFO, verdict pins south of them
set event_pins {ev_valid ev_ready}
for {set bit 0} {$bit < 64} {incr bit} {
    lappend event_pins "ev_data\[$bit\]"
}
set_io_pin_constraint -pin_names $event_pins \
    -region right:[edge_span [expr {$fifo_y - 8.0}] [expr {$fifo_y + $file_height + 8.0}]]

set verdict_pins {}
for {set slot 0} {$slot < 6} {incr slot} {
    lappend verdict_pins "vd_valid\[$slot\]"
    for {set bit 0} {$bit < 4} {incr bit} {
        lappend verdict_pins "vd_code\[[expr {4 * $slot + $bit}]\]"
    }
}
set_io_pin_constraint -pin_names $verdict_pins \
    -region right:[edge_span [expr {$fifo_y - 40.0}] [expr {$fifo_y - 10.0}]]

set north_pins {clk_link scan_clk rst_core_n rst_mem_n mode_replay scan_mode scan_en}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend north_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set_io_pin_constraint -pin_names $north_pins \
    -region top:[edge_span $north_pins_from [expr {$north_pins_to - $memory_clock_span}]]

# clk_mem takes the east end, nearest the event FIFO, where its memory tree
# starts.
set_io_pin_constraint -pin_names clk_mem \
    -region top:[edge_span [expr {$north_pins_to - $memory_clock_span}] $north_pins_to]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# ----------------------------------------------------------------------------
# Routing layers and checkpoint
# ----------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers

write_stage floorplan
