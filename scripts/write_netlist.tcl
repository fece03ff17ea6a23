# ==============================================================================
# write_netlist.tcl  --  Verilog netlist of a placed or routed database
# ==============================================================================

# Run as: NETLIST_DB=DATABASE NETLIST_FILE=FILE openroad -exit -no_init scripts/write_netlist.tcl

read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_FILE)
