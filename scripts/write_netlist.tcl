# ============================================================================
# write_netlist.tcl
# Netlist of a stage checkpoint for simulation
# ============================================================================

read_db $::env(DATABASE)
file mkdir [file dirname $::env(NETLIST)]
write_verilog $::env(NETLIST)
