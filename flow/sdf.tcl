# ============================================================================
# sdf.tcl : routed delays of one corner for netlist simulation
# ============================================================================

source flow/settings.tcl

set corner   $::env(SDF_CORNER)
set layout   $::env(SDF_LAYOUT)
set spef     $::env(SDF_SPEF)
set sdf_file $::env(SDF_FILE)

# ----------------------------------------------------------------------------
# Kit of the one corner
# ----------------------------------------------------------------------------
# Each corner has a session of its own, so that no delay of the other leaks in.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat [corner_libraries $corner] $macro_libs] {
    read_liberty $lib
}

# ----------------------------------------------------------------------------
# Layout and parasitics
# ----------------------------------------------------------------------------
read_db $layout
read_spef $spef

# Drivers, loads and derates only. A mode's case analysis would leave out the
# arcs of the mux side that the mode holds closed, and the simulation needs
# both sides.
read_sdc constraints/environment.sdc

# The mux's enable flops are cleared in reset, so the simulation needs the
# delays of their clear arcs, which timing leaves out by default.
set sta_preset_clear_arcs_enabled 1

# ----------------------------------------------------------------------------
# Delays
# ----------------------------------------------------------------------------
file mkdir [file dirname $sdf_file]
write_sdf -no_timestamp -digits 2 $sdf_file
puts "SDF of corner $corner: $sdf_file"
