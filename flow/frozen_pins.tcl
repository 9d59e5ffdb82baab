# ============================================================================
# frozen_pins.tcl
# Signal pins copied from a frozen layout
# ============================================================================

# A later revision keeps the pins of the frozen one, so each signal pin takes
# the layer, shape and place that the frozen DEF gives it.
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
  if {$name ne "" && [regexp {\+ PLACED \( (-?\d+) (-?\d+) \)} $line -> px py]} {
    lassign $shape layer x1 y1 x2 y2
    set width  [expr {double($x2 - $x1) / $dbu}]
    set height [expr {double($y2 - $y1) / $dbu}]
    set x [expr {double($px + ($x1 + $x2) / 2) / $dbu}]
    set y [expr {double($py + ($y1 + $y2) / 2) / $dbu}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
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
