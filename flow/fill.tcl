# ============================================================================
# fill.tcl
# Filler cells, supply connection and routed timing
# ============================================================================

source flow/common.tcl
open_stage 8_route {SS FF}

filler_placement $fill_cells
global_connect
check_placement -verbose

# Routed timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage 9_fill
save_stage 9_fill
write_def $build_dir/9_fill.def
write_verilog $build_dir/9_fill.v
