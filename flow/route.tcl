# ============================================================================
# route.tcl
# Global and detailed routing
# ============================================================================

source flow/common.tcl
open_stage 7_clock_tree {SS FF}
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment [lindex [split $signal_layers -] 0]-[lindex [split $signal_layers -] 1] $route_adjustment
global_route -congestion_report_file $build_dir/reports/congestion.rpt -congestion_iterations 100
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 0
add_macro_hold_margin $macro_hold_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental
report_stage 8_global_route

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $build_dir/reports/route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -droute_end_iter 64

# ----------------------------------------------------------------------------
# Hold repair on extracted parasitics
# ----------------------------------------------------------------------------

# Extraction moves hold at the register files by some 30 ps from the
# global-route estimate, so the last hold repair works on extracted
# parasitics and the new buffers are routed incrementally.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
global_route -start_incremental
add_macro_hold_margin $macro_hold_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -droute_end_iter 64
save_stage 8_route
