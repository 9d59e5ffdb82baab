# ============================================================================
# cell_flavors.tcl
# Simulation wrappers for LVT and SLVT cells
# ============================================================================

# tclsh scripts/cell_flavors.tcl OUT.v NETLIST..
# The kit models only its RVT cells: each other flavor that a netlist uses
# becomes a wrapper around the RVT model of the same cell.
lassign $argv out
set platform $::env(FLOW_HOME)/platforms/asap7

# Output pins from the kit's LEF
set outputs [dict create]
foreach flavor {L SL} {
  set handle [open $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} continue
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
    if {[regexp {^\s*DIRECTION\s+OUTPUT} $line]} { dict set outputs $macro $pin 1 }
  }
  close $handle
}

# Masters and their connected pins, from the instances
set masters [dict create]
foreach netlist [lrange $argv 1 end] {
  set handle [open $netlist]
  set text [read $handle]
  close $handle
  foreach {- master pins} [regexp -all -inline {\n\s*(\w+_ASAP7_75t_S?L)\s+\S+\s*\(([^;]*)\);} $text] {
    foreach {- pin} [regexp -all -inline {\.(\w+)\s*\(} $pins] { dict set masters $master $pin 1 }
    if {![dict exists $masters $master]} { dict set masters $master {} }
  }
}

set handle [open $out w]
dict for {master pins} $masters {
  set pins [dict keys $pins]
  if {![llength $pins]} {
    puts $handle "module $master;\nendmodule"
    continue
  }
  regsub {_S?L$} $master {_R} base
  puts $handle "module $master ([join $pins {, }]);"
  foreach pin $pins {
    puts $handle "  [expr {[dict exists $outputs $master $pin] ? "output" : "input"}] $pin;"
  }
  puts $handle "  $base kit_cell ([join [lmap pin $pins { string cat .$pin ($pin) }] {, }]);\nendmodule"
}
close $handle
