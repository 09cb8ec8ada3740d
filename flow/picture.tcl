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

save_image -resolution 0.12 $::env(PICTURE_PNG)
