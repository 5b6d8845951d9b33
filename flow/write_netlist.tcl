# =============================================================================
# write_netlist.tcl
# Writes a checkpoint's netlist for the equivalence check
# =============================================================================

read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
