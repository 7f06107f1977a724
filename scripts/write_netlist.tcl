# =============================================================================
# write_netlist.tcl
# Verilog netlist of a saved stage database
# =============================================================================

read_db $::env(RESULTS_DIR)/$::env(NETLIST_STAGE).odb
write_verilog $::env(RESULTS_DIR)/$::env(NETLIST_STAGE).v
