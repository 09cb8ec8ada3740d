# ============================================================================
# settings.tcl : layout settings of ats_tracer by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and folders
# ----------------------------------------------------------------------------
set design    [expr {[info exists ::env(TOP)] ? $::env(TOP) : "ats_tracer"}]
set build_dir [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/$design"}]
set sdc_file  [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/live.sdc"}]
set platform  $::env(PLATFORM_DIR)

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
set tech_lef   $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs  [list \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
    $platform/lef/fakeram_256x128.lef \
    $platform/lef/fakeregfile_128x64.lef]

proc corner_libraries {corner} {
    set lib_dir $::platform/lib/NLDM
    set libraries {}
    foreach flavour {RVT LVT SLVT} {
        lappend libraries \
            $lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    }
    return $libraries
}
# The macros have a typical view only, so both corners read the same file.
set macro_libs [list \
    $platform/lib/NLDM/fakeram_256x128.lib \
    $platform/lib/NLDM/fakeregfile_128x64.lib]

set site       asap7sc7p5t
set site_width 0.054
set row_height 0.270
set tap_cell   TAPCELL_ASAP7_75t_R
set dont_use   {*x1p*_ASAP7* *xp*_ASAP7* DFFHQN* DFFLQN* DFFHQx4* DFFLQx4* DFFASRHQNx1*}

proc read_kit {} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs] {
        read_lef $lef
    }
    define_corners slow fast
    foreach lib [concat [corner_libraries SS] $::macro_libs] {
        read_liberty -corner slow $lib
    }
    foreach lib [concat [corner_libraries FF] $::macro_libs] {
        read_liberty -corner fast $lib
    }
}

proc read_stage {stage} {
    read_kit
    read_db $::build_dir/$stage.odb
}

proc write_stage {stage} {
    write_db      $::build_dir/$stage.odb
    write_def     $::build_dir/$stage.def
    write_verilog $::build_dir/$stage.v
}

proc read_timing {} {
    read_sdc $::sdc_file
    source $::platform/setRC.tcl
    set_dont_use $::dont_use
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Utilization counts synthesized cells and macros over the core. Until
# RTL freeze the core followed the netlist. frozen_core holds the width and
# height in um that the frozen netlist (73dc3da) gave at 54% and 1.4 to 1, and
# the netlist no longer moves it.
set core_utilization 0.54
set core_aspect      1.4
set core_margin      2.16
set frozen_core      {187.218 262.170}

# Replica columns east of the 34 um ingest strip on the west edge
set replica_x        34.0
set replica_channel  11.0

# Layer whose tracks reach the macros' M4 pins
set macro_access_layer M5

# Request tracker, flush with the north and east core edges
set tracker_channel  7.5

# Untranslated index centre, measured from the east core edge
set index_from_east  36.0

# Event FIFO, flush with the east edge, below the tracker
set fifo_gap         10.0

# Rows are cut this far round every macro, and pin sides keep a soft
# band beyond it for the hold buffers of the macro inputs.
set macro_halo       1.08
set pin_band         2.16

set pin_layer_horizontal M4
set pin_layer_vertical   M5
set north_pins_from      34.0
set north_pins_to        62.0
set memory_clock_span    1.0

set signal_layers    M2-M7
set clock_layers     M4-M7

set tap_distance     25.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# Each strap layer:      width   spacing  pitch   offset
# M7 carries the current of 40 um of core between two M8 straps, so its
# straps are as dense as those of M6. At twice the pitch the workload's
# power dropped 3.6% of the supply.
set grid_m5         {    0.120   0.072    5.40    0.300 }
set grid_m6         {    0.288   0.096    5.40    0.513 }
set grid_m7         {    0.544   0.160    5.40    1.000 }
set grid_m8         {    1.600   1.000   40.00    5.000 }
set grid_m9         {    1.600   1.000   40.00    5.000 }
set grid_macro_m5   {    0.120   0.072    2.16    0.600 }

# The deck wants wider cut spacing above M6 than the default via arrays have.
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains           16
set scan_out_gate         AND2x2_ASAP7_75t_R
set scan_en_buffer        BUFx4f_ASAP7_75t_R
set scan_en_leaf_fanout   32
set scan_en_branch_fanout 12

# Each flop and its scan twin
set scan_swap {
    DFFHQNx1  SDFHx1
    DFFHQNx2  SDFHx2
    DFFHQNx3  SDFHx3
    DFFLQNx1  SDFLx1
    DFFLQNx2  SDFLx2
    DFFLQNx3  SDFLx3
}

# The clock mux control flops stay out of the chains, because scan would
# switch the clock that shifts them. Reset synchronizers have an
# asynchronous clear and no scan twin, so they stay out as well.
set scan_exclude          {u_clk_mux.*}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density    0.62
set place_seed       1
set setup_margin     0.0
set hold_margin      0.0
# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Synthesized cell and macro area of the frozen netlist (73dc3da) in um2. The
# starting utilization is held to it once the core is frozen, because later
# RTL changes only fill the fixed core further.
set frozen_area 26494.4
