# ============================================================================
# eco.tcl
# Hold buffers ahead of listed pins on the routed database
# ============================================================================

source flow/common.tcl

# With nothing listed the routed layout stands as it is
proc listed_lines {file} {
  set handle [open $file]
  set lines [lsearch -all -inline -not -regexp [split [read $handle] "\n"] {^\s*(#|$)}]
  close $handle
  return $lines
}
if {![llength [listed_lines $::env(ECO_PINS)]] && ![llength [listed_lines $::env(ECO_NETS)]] &&
    ![llength [listed_lines $::env(ECO_REMOVE)]]} {
  # The copy keeps the source's time in whole seconds, which would leave it
  # older than 9_fill for make, so it is given the current time
  foreach suffix {odb def v} {
    file copy -force $build_dir/9_fill.$suffix $build_dir/10_eco.$suffix
    exec touch $build_dir/10_eco.$suffix
  }
  puts "eco: nothing listed, 10_eco is 9_fill"
  exit
}

open_stage 9_fill {SS FF}
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The routes of the listed nets are drawn anew with a seed of their own
set eco_route_seed 7
set seed_args [expr {[llength [listed_lines $::env(ECO_NETS)]] ? [list -or_seed $eco_route_seed] : {}}]

remove_fillers
global_route -start_incremental
set touched {}

# ----------------------------------------------------------------------------
# Buffers taken out
# ----------------------------------------------------------------------------

# Each line of the removal list names a buffer whose delay a path no longer
# needs. An empty or unmatched argument would strip every buffer, the clock
# tree's too, so each name must exist and the count must fall by the list.
set removed {}
foreach line [listed_lines $::env(ECO_REMOVE)] {
  set name [lindex $line 0]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name to remove" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend touched [$net getName] }
  }
  lappend removed $name
}
if {[llength $removed]} {
  set before [llength [$block getInsts]]
  remove_buffers {*}$removed
  set after [llength [$block getInsts]]
  if {$before - $after != [llength $removed]} {
    error "eco: [expr {$before - $after}] instances removed for [llength $removed] listed"
  }
  puts "eco: removed $removed"
}

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------

# Each line of the pin list names a load pin, a buffer cell and how many of
# them go in a chain ahead of the pin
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

# The nets whose pins changed lose their wires and are routed again, and so
# do the nets of the net list, on which the sign-off's rule check found
# markers that the router's own check had passed
set handle [open $::env(ECO_NETS)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} continue
  if {[$block findNet [lindex $line 0]] eq "NULL"} { error "eco: no net [lindex $line 0]" }
  lappend touched [lindex $line 0]
}
close $handle
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/eco_drc.rpt {*}$seed_args \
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
