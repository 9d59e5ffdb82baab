# ============================================================================
# detail_place.tcl
# Port buffers, electrical repair and legal placement
# ============================================================================

source flow/common.tcl
open_stage 5_scan_stitch

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs
foreach vt {R L} {
  repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_$vt/H
  repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_$vt/L
}
repair_design
repair_timing -setup -setup_margin 0

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 6_detail_place
save_stage 6_detail_place
write_def $build_dir/6_detail_place.def
