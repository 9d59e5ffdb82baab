# ============================================================================
# routed_repair.tcl
# Repair on extracted parasitics after detailed routing
# ============================================================================

# laypnr's own step extracts, repairs hold and setup, routes the changes and
# extracts again; repair_timing alone would time on its own estimates.
define_process_corner -ext_model_index 0 X
repair_routed_timing -setup_margin $::setup_margin -hold_margin $::routed_hold_margin \
  -extract_args "-ext_model_file $::platform/rcx_patterns.rules"
