# ============================================================================
# metal_eco.tcl
# Metal-only change from spare cells on a routed database
# ============================================================================

source flow/common.tcl

# The change list names spare cells, tie cells and existing pins only. No
# cell is added, removed, resized or moved, so every base layer stays as it
# is, and only the nets whose pins change are routed again.
#
#   connect    INSTANCE PIN NET    pin onto a net, which is made if it is new
#   disconnect INSTANCE PIN        pin off its net
#   buffer     INSTANCE PIN SPARE  spare buffer or delay cell ahead of a load
#   revision   BIT VALUE           metal revision bit onto its high or low tie

open_stage $::env(START_STAGE) {SS FF}
file mkdir $build_dir/reports
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

proc instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} { error "metal_eco: no instance $name" }
  return $inst
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} { error "metal_eco: no pin $name on [$inst getName]" }
  return $iterm
}

# A spare keeps its place and master; only its pins may move between nets
proc spare {name} {
  if {![regexp {^spare_[0-9]+_[0-9]+$} $name]} { error "metal_eco: $name is not a spare cell" }
  return [instance $name]
}

# Every net that loses or gains a pin is routed again
set touched {}
proc touch {iterm} {
  set net [$iterm getNet]
  if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

# Spares, revision ties and their nets are kept from the repairs. A listed
# change lifts that for the pin it moves and puts it back afterwards.
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set kept [list $inst [$inst isDoNotTouch]]
  foreach other [list [$iterm getNet] $net] {
    if {$other ne "NULL" && $other ne ""} { lappend kept $other [$other isDoNotTouch] }
  }
  foreach {object flag} $kept { $object setDoNotTouch 0 }
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  if {$net ne ""} { $iterm connect $net }
  foreach {object flag} $kept { $object setDoNotTouch $flag }
}

proc move {iterm net_name} {
  touch $iterm
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $::block $net_name] }
  rewire $iterm $net
  touch $iterm
}

# ----------------------------------------------------------------------------
# Changes
# ----------------------------------------------------------------------------

set cells_before [llength [$block getInsts]]
global_route -start_incremental
set handle [open $::env(ECO_CHANGES)]
set count 0
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} continue
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    connect {
      lassign $words command name pin_name net_name
      move [pin [instance $name] $pin_name] $net_name
    }
    disconnect {
      lassign $words command name pin_name
      set iterm [pin [instance $name] $pin_name]
      touch $iterm
      rewire $iterm ""
    }
    buffer {
      lassign $words command name pin_name spare_name
      set load [pin [instance $name] $pin_name]
      set buffer [spare $spare_name]
      set net [[$load getNet] getName]
      foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} { set input $iterm }
        if {[$iterm isOutputSignal]} { set output $iterm }
      }
      move $input $net
      move $output ${spare_name}_out
      move $load ${spare_name}_out
    }
    revision {
      lassign $words command bit value
      set low  [instance [string map [list * $bit] $revision_bit_low]]
      set high [instance [string map [list * $bit] $revision_bit_high]]
      set from [expr {$value ? [pin $low L] : [pin $high H]}]
      set to   [expr {$value ? [pin $high H] : [pin $low L]}]
      set net [$from getNet]
      if {$net eq "NULL"} { error "metal_eco: revision bit $bit already reads $value" }
      touch $from
      touch $to
      rewire $from ""
      rewire $to $net
    }
    default {
      error "metal_eco: cannot read '$line'"
    }
  }
  incr count
}
close $handle
if {[llength [$block getInsts]] != $cells_before} { error "metal_eco: the cell count changed" }
puts "metal_eco: $count changes, [dict size $touched] nets routed again"

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/metal_eco_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]
# No cell moved, so fill finds no gap; a cell it adds would change a base
# layer, and stops the stage
filler_placement $fill_cells
global_connect
if {[llength [$block getInsts]] != $cells_before} { error "metal_eco: fill added cells" }

define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_stage 11_metal_eco
save_stage 11_metal_eco
write_def $build_dir/11_metal_eco.def
write_verilog $build_dir/11_metal_eco.v
