# ============================================================================
# picture.tcl : layout picture of the placed design
# ============================================================================

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Display controls need the GUI, which cannot draw offscreen. The supply
# wires would hide the placement, so this session drops them before the
# picture is taken. No file is written back.
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
}

# Micrometres a pixel; the README's picture is drawn coarser
set resolution 0.12
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution $::env(PICTURE_PNG)
