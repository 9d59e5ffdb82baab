# ============================================================================
# frozen_pins.tcl
# Signal pins copied from a frozen layout
# ============================================================================

# A later revision keeps the pins of the frozen one, so each signal pin takes
# the layer, shape and place that the frozen DEF gives it, in database units
# so that no rounding moves it.
set dbu [$block getDbUnitsPerMicron]
set frozen [open $::env(FROZEN_PINS_DEF)]
set in_pins 0
set name ""
set copied 0
while {[gets $frozen line] >= 0} {
  if {[regexp {^PINS } $line]} { set in_pins 1; continue }
  if {[regexp {^END PINS} $line]} break
  if {!$in_pins} continue
  if {[regexp {^\s*- (\S+) .*USE SIGNAL} $line -> pin]} {
    set name $pin
    continue
  }
  if {$name ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x1 y1 x2 y2]} {
    set shape [list $layer $x1 $y1 $x2 $y2]
    continue
  }
  if {$name ne "" && [regexp {\+ PLACED \( (-?\d+) (-?\d+) \) (\S+)} $line -> px py orient]} {
    if {$orient ne "N"} {
      error "frozen_pins: $name is placed $orient, only N is read"
    }
    lassign $shape layer x1 y1 x2 y2
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "frozen_pins: $name is not a port of this design"
    }
    foreach old_pin [$bterm getBPins] { odb::dbBPin_destroy $old_pin }
    set bpin [odb::dbBPin_create $bterm]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    odb::dbBox_create $bpin $tech_layer [expr {$px + $x1}] [expr {$py + $y1}] [expr {$px + $x2}] [expr {$py + $y2}]
    $bpin setPlacementStatus PLACED
    incr copied
    set name ""
  }
}
close $frozen

set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} { incr signal_pins }
}
if {$copied != $signal_pins} {
  error "frozen_pins: $copied pins copied from $::env(FROZEN_PINS_DEF), the design has $signal_pins"
}
puts "frozen_pins: $copied pins copied"
