# ============================================================================
# views.tcl
# Abstract LEF and one corner's timing view of a partition
# ============================================================================

source flow/common.tcl

# One corner a session: with several loaded, every view would take the
# slow corner's clock-to-output and hide hold misses at the top.
set corner   $::env(VIEW_CORNER)
set view     [dict get {SS slow FF fast TT typical} $corner]
set stage    $::env(STAGE)
set view_dir $::env(BLOCK_VIEWS)
file mkdir $view_dir

# Constraints without a driver on the clock port, which the view would
# count into every arc
set ::sdc_views 1
open_stage $stage $corner

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Routed stages are timed on extracted parasitics, others on estimates
if {[regexp {^[0-9]+_(route|fill)} $stage]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$view -cell_name $level $view_dir/$level.$view.lib

# Shapes grow by two spacings and merge, so the abstract leaves the top the
# tracks that the partition does not use: most of M4 to M6 over the strips.
# Blocked whole, the strips left the top's horizontal wires 40 um of the
# die's height.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_factor 2 $view_dir/$level.lef
}
