# ============================================================================
# global_place.tcl
# Timing-driven global placement
# ============================================================================

source flow/common.tcl
open_stage 3_scan_swap

set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_stage 4_global_place
save_stage 4_global_place
