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

# ----------------------------------------------------------------------------
# Spare sets and metal revision ties
# ----------------------------------------------------------------------------

# The set, its pitch and the tie names are the flow's. A set counts only if
# it is whole, its inputs are on its own low tie (the flop's clock on the
# tree) and its outputs are open. Every logic cell must have a whole set
# within spare_reach um, measured between the centres of the cell and the
# set. A bin's set stands at the centre of its logic, so the farthest cells
# are those in the core's corners, about one and a half pitches away.
if {![info exists ::env(BUILD_DIR)]} { set ::env(BUILD_DIR) build/$level }
source flow/config.tcl
set spare_reach [expr {1.5 * $spare_pitch}]
set expected [dict create TIELOx1_ASAP7_75t_R 1]
foreach {master_name count} $spare_set { dict incr expected $master_name $count }

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set sets {}
set spare_area 0.0
set spare_cells 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_[0-9]+$} [$inst getName] -> index]} continue
  dict lappend sets $index $inst
  incr spare_cells
  set spare_area [expr {$spare_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
}
set whole {}
foreach index [dict keys $sets] {
  set found [dict create]
  set sum_x 0
  set sum_y 0
  set low_net spare_${index}_low
  set fault ""
  foreach inst [dict get $sets $index] {
    set name [[$inst getMaster] getName]
    dict incr found $name
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          if {$net eq "NULL" || [string match spare_* [$net getName]]} { set fault "clock pin of [$inst getName] not on the tree" }
        } elseif {$net eq "NULL" || [$net getName] ne $low_net} {
          set fault "input [$inst getName]/[[$iterm getMTerm] getName] not on $low_net"
        }
      } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        if {!([string match TIELO* $name] && [[$iterm getNet] getName] eq $low_net)} {
          set fault "output [$inst getName]/[[$iterm getMTerm] getName] is connected"
        }
      }
    }
  }
  if {$found ne $expected && [lsort -stride 2 $found] ne [lsort -stride 2 $expected]} {
    set fault "set $index holds [lsort -stride 2 $found]"
  }
  if {$fault ne ""} {
    lappend faults "spare set $index: $fault"
    continue
  }
  set count [llength [dict get $sets $index]]
  lappend whole [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set reach 0
set farthest ""
if {[llength $whole]} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    lassign [centre $inst] x y
    set nearest ""
    foreach spare_set_centre $whole {
      lassign $spare_set_centre set_x set_y
      set distance [expr {abs($x - $set_x) + abs($y - $set_y)}]
      if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $reach} {
      set reach $nearest
      set farthest [$inst getName]
    }
  }
}
set reach_um [expr {double($reach) / $units}]
set figures [format "%s, spares %d sets of %d, %d cells, %.1f um2 (%.2f %% of the core, %.2f %% of the cells' area), reach %.1f um at %s (limit %.0f um)"   $figures [llength $whole] [dict size $sets] $spare_cells [expr {$spare_area / $units / $units}]   [expr {100.0 * $spare_area / $core_area}] [expr {100.0 * $spare_area / $used}] $reach_um $farthest $spare_reach]
if {![llength $whole]} { lappend faults "no whole spare set" }
if {$reach_um > $spare_reach} { lappend faults "spare reach" }

# Each revision bit: both ties side by side, one of them driving the bit
proc loads {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 0 }
  foreach other [$net getITerms] {
    if {[$other isInputSignal]} { return 1 }
  }
  return [expr {[llength [$net getBTerms]] > 0}]
}
set bits {}
foreach inst [$block getInsts] {
  if {![string match $revision_tie_pattern [$inst getName]]} continue
  set high [$block findInst [regsub {u_tie_low$} [$inst getName] u_tie_high]]
  if {$high eq "NULL"} {
    lappend faults "no high tie beside [$inst getName]"
    continue
  }
  lassign [centre $inst] low_x low_y
  lassign [centre $high] high_x high_y
  if {abs($low_x - $high_x) + abs($low_y - $high_y) > 2 * $units} {
    lappend faults "ties of [$inst getName] apart"
  }
  set low_used  [loads [$inst findITerm L]]
  set high_used [loads [$high findITerm H]]
  if {$low_used == $high_used} {
    lappend faults "revision bit [$inst getName] driven by [expr {$low_used ? "both ties" : "no tie"}]"
  }
  if {![regexp {\[([0-9]+)\\?\]} [$inst getName] -> bit]} { fail "no bit index in [$inst getName]" }
  lappend bits $bit $high_used
}
if {[llength $bits]} {
  set value 0
  foreach {bit high} $bits { set value [expr {$value | ($high << $bit)}] }
  set figures [format "%s, metal revision %d from %d bits" $figures $value [expr {[llength $bits] / 2}]]
}

if {[llength $faults]} {
  puts "utilization $level: FAIL $figures, over: [join $faults {, }]"
  exit 1
}
puts "utilization $level: PASS $figures"
