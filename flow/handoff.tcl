# ============================================================================
# handoff.tcl
# Hand-off views of the routed bridge, one corner and mode a session
# ============================================================================

source flow/common.tcl

# One corner a session, as for the partitions' views
set corner   $::env(VIEW_CORNER)
set mode     $::env(SIGNOFF_MODE)
set view     [dict get {SS slow FF fast TT typical} $corner]
set out_dir  $::env(HANDOFF_DIR)
file mkdir $out_dir

set ::sdc_views 1
open_stage $::env(STAGE) $corner

# ----------------------------------------------------------------------------
# Constraints of the mode
# ----------------------------------------------------------------------------

if {$corner eq "SS"} {
  write_sdc $out_dir/$level.$mode.sdc
}
if {$mode ne "func"} {
  exit
}

# ----------------------------------------------------------------------------
# Timing view on extracted parasitics
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_timing_model -library_name ${level}_$view -cell_name $level $out_dir/$level.$view.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The chip's router gets every layer that the bridge uses blocked whole
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
}
