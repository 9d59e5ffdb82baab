# ============================================================================
# utilization.tcl
# Routed utilization, SLVT share and top margins
# ============================================================================

set level    $::env(LEVEL)
set database $::env(DATABASE)
set revision [expr {[info exists ::env(REVISION)] ? $::env(REVISION) : "base"}]

proc fail {message} {
  puts "utilization $::level: FAIL $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

set utilization_limit [dict get {merge_bank 54.0 ingress,base 50.0 ingress,final 58.0 iocb_top {}} \
  [expr {$level eq "ingress" ? "ingress,$revision" : $level}]]
set slvt_limit   25.0
set margin_limit 12.0

if {![file exists $database]} { fail "database $database is missing" }
if {[catch { read_db $database } message]} { fail "cannot read $database: $message" }
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} { fail "$database holds no block $level" }
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cell areas
# ----------------------------------------------------------------------------

# Fill and decap are left out, taps and macros count, as sign-off counts them
set used 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {![$master isBlock] && ![string match TAPCELL* $name]} {
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
  }
}
if {$cells == 0} { fail "no standard cells in $database" }
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $used / $core_area}]
set slvt_share [expr {100.0 * $slvt / $cells}]

set figures [format "SLVT %.1f %% of %d cells (limit %.0f %%)" $slvt_share $cells $slvt_limit]
set faults {}
if {$slvt_share > $slvt_limit} { lappend faults "SLVT share" }

# ----------------------------------------------------------------------------
# Partition utilization
# ----------------------------------------------------------------------------

if {$utilization_limit ne ""} {
  set figures [format "utilization %.2f %% (limit %.0f %%, %s), %s" $utilization $utilization_limit $revision $figures]
  if {$utilization > $utilization_limit} { lappend faults "utilization" }
}

# ----------------------------------------------------------------------------
# Top margins and channels
# ----------------------------------------------------------------------------

# Partitions are full-width strips: a margin lies between a strip and the
# die edge, a channel between two strips that share an x range
if {$level eq "iocb_top"} {
  set die [$block getDieArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] in {merge_bank ingress}} {
      set box [$inst getBBox]
      lappend boxes [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$inst getName]]
    }
  }
  if {[llength $boxes] != 5} { fail "[llength $boxes] partition instances in $database, not 5" }
  set boxes [lsort -integer -index 0 $boxes]
  set widths {}
  foreach box $boxes {
    lassign $box y_min y_max x_min x_max name
    lappend widths [list "west of $name" [expr {$x_min - [$die xMin]}]]
    lappend widths [list "east of $name" [expr {[$die xMax] - $x_max}]]
  }
  lappend widths [list "south of [lindex $boxes 0 4]" [expr {[lindex $boxes 0 0] - [$die yMin]}]]
  lappend widths [list "north of [lindex $boxes end 4]" [expr {[$die yMax] - [lindex $boxes end 1]}]]
  foreach lower [lrange $boxes 0 end-1] upper [lrange $boxes 1 end] {
    lappend widths [list "between [lindex $lower 4] and [lindex $upper 4]" [expr {[lindex $upper 0] - [lindex $lower 1]}]]
  }
  set widest [lindex [lsort -integer -index 1 $widths] end]
  set widest_um [expr {double([lindex $widest 1]) / $units}]
  set figures [format "widest margin or channel %.2f um %s (limit %.0f um), %s" $widest_um [lindex $widest 0] $margin_limit $figures]
  if {$widest_um > $margin_limit} { lappend faults "margin" }
  foreach width $widths {
    if {[lindex $width 1] < 0} { fail "partitions overlap or leave the die ([lindex $width 0])" }
  }
}

if {[llength $faults]} {
  puts "utilization $level: FAIL $figures, over: [join $faults {, }]"
  exit 1
}
puts "utilization $level: PASS $figures"
