# ============================================================================
# pnr_options.tcl : router options beyond OpenROAD's, by command
# ============================================================================

# Clock tree
# laypnr's tree builder spends skew on timing unless -max_skew bounds it.
# The bound covers the tree and a reserve for routing (CTS-0911).
dict set tool_options clock_tree_synthesis [list -max_skew $clock_skew_limit]

# Repair in the ECO
# laypnr's repair_timing resizes cells all over the design before detailed
# routing. -few_cells keeps an ECO's repair to the cells of failing paths.
dict set tool_options eco_repair_timing [list -few_cells]
