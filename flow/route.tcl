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
write_guides $build_dir/reports/global_route.guide
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
add_macro_hold_margin $macro_hold_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental
report_stage 8_global_route

# ----------------------------------------------------------------------------
# Nets left with violations
# ----------------------------------------------------------------------------

# A few pins of the register files sit close to their own M4 supply and can
# leave a knot that the router does not open. The nets named in the report
# lose their wires and are routed again with another seed.
proc reroute_violations {report} {
  for {set seed 1} {$seed <= 3} {incr seed} {
    set nets {}
    set handle [open $report]
    foreach line [split [read $handle] "\n"] {
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        if {$name ni {VDD VSS}} { dict set nets $name 1 }
      }
    }
    close $handle
    if {![dict size $nets]} return
    puts "route: [dict size $nets] nets with violations, routed again with seed $seed"
    foreach name [dict keys $nets] {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    detailed_route -output_drc $report -or_seed $seed \
      -bottom_routing_layer [lindex [split $::signal_layers -] 0] \
      -top_routing_layer [lindex [split $::signal_layers -] 1]
  }
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $build_dir/reports/route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -droute_end_iter 64
reroute_violations $build_dir/reports/route_drc.rpt

# ----------------------------------------------------------------------------
# Repair on extracted parasitics
# ----------------------------------------------------------------------------

# Extraction moves hold by some ps from the global-route estimate. The
# router's hook repairs on extracted parasitics and routes its changes.
if {[info exists ::env(ROUTED_REPAIR)] && $::env(ROUTED_REPAIR) ne ""} {
  source $::env(ROUTED_REPAIR)
  detailed_route -output_drc $build_dir/reports/route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]
  reroute_violations $build_dir/reports/route_drc.rpt
}
save_stage 8_route
