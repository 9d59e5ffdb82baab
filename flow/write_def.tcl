# ============================================================================
# write_def.tcl
# DEF and netlist of a stage checkpoint
# ============================================================================

source flow/config.tcl

read_db $build_dir/$::env(STAGE).odb
write_def $::env(DEF)
write_verilog [file rootname $::env(DEF)].v
