# ============================================================================
# write_netlist.tcl : netlist of one stage's database
# ============================================================================

read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
