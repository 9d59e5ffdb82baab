# ============================================================================
# eco.tcl
# Hold buffers ahead of listed pins on the routed database
# ============================================================================

source flow/common.tcl
open_stage 9_fill {SS FF}
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------

# Each line of the list names a load pin, a buffer cell and how many of them
# go in a chain ahead of the pin
remove_fillers
global_route -start_incremental
set touched {}
set added 0
set handle [open $::env(ECO_PINS)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} continue
  lassign $line pin cell count
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} { error "eco: no instance for $pin" }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  lassign [$inst getLocation] x y
  for {set index 1} {$index <= $count} {incr index} {
    set net [$iterm getNet]
    lappend touched [$net getName]
    set name "eco_hold_[incr added]"
    insert_buffer -buffer_cell $cell -net [$net getName] -load_pins [list $pin] \
      -buffer_name $name -net_name $name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    lappend touched [[$iterm getNet] getName]
  }
  puts "eco: $count x $cell ahead of $pin"
}
close $handle
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The nets whose pins changed lose their wires and are routed again
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/eco_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]

filler_placement $fill_cells
global_connect
check_placement -verbose

define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage 10_eco
save_stage 10_eco
write_def $build_dir/10_eco.def
write_verilog $build_dir/10_eco.v
