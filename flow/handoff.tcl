# ============================================================================
# handoff.tcl
# Hand-off views of a routed level, one corner and mode a session
# ============================================================================

source flow/common.tcl

# One corner a session, as for the partitions' views
set corner   $::env(VIEW_CORNER)
set mode     $::env(SIGNOFF_MODE)
set view     [dict get {SS slow FF fast TT typical} $corner]
set out_dir  $::env(HANDOFF_DIR)
file mkdir $out_dir

open_stage $::env(STAGE) $corner

# ----------------------------------------------------------------------------
# Constraints and netlist
# ----------------------------------------------------------------------------

# The written constraints hold plain numbers and reference pins, so they
# need neither the sign-off helper nor the repository's own files.
if {$corner eq "SS"} {
  write_sdc $out_dir/$level.$mode.sdc
  if {$mode eq "func"} {
    write_verilog $out_dir/$level.v
  }
}

# The partitions' abstracts and timing views are those the top was laid
# out with, and are copied by make
if {$mode ne "func" || $level ne "iocb_top"} {
  exit
}

# ----------------------------------------------------------------------------
# Timing view on the handed-off parasitics
# ----------------------------------------------------------------------------

read_spef $out_dir/$level.spef
write_timing_model -library_name ${level}_$view -cell_name $level $out_dir/$level.$view.lib

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# The chip's router gets every layer that the bridge uses blocked whole
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
}
