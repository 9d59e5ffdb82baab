# ============================================================================
# spare_cells.tcl
# Spare cell sets and the metal revision ties
# ============================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]

# ----------------------------------------------------------------------------
# Metal revision ties
# ----------------------------------------------------------------------------

# Each bit's high tie goes beside its low tie, so that the bit can be set
# either way by metal and vias alone. Both keep their nets untouched by the
# repairs.
set revision_ties {}
foreach inst [$block getInsts] {
  if {![string match $revision_tie_pattern [$inst getName]]} continue
  set high [$block findInst [regsub {u_tie_low$} [$inst getName] u_tie_high]]
  if {$high eq "NULL"} { error "spare_cells: no high tie beside [$inst getName]" }
  lassign [$inst getLocation] x y
  $high setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
  $high setPlacementStatus PLACED
  lappend revision_ties [$inst getName] [$high getName]
}
if {[llength $revision_ties]} {
  set_dont_touch [get_cells $revision_ties]
  puts "spare_cells: [expr {[llength $revision_ties] / 2}] metal revision bits"
}

# ----------------------------------------------------------------------------
# Spare sets
# ----------------------------------------------------------------------------

# One set in each bin of spare_pitch that holds logic, at the centre of the
# bin's logic cells and macro pins. Taps, fill and the macros themselves are
# not logic. The pins count because hold buffers gather there later, in
# bins that hold no logic at placement. A centre that falls on a macro or a
# partition moves to the bin's logic cell nearest it, since legalization
# would else scatter the set round the block.
set columns [expr {int(ceil(double([$core dx]) / $dbu / $spare_pitch))}]
set rows    [expr {int(ceil(double([$core dy]) / $dbu / $spare_pitch))}]
set bin_x   [expr {double([$core dx]) / $columns}]
set bin_y   [expr {double([$core dy]) / $rows}]
set logic {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]] || [$master isFiller]} continue
  set points {}
  if {[$master isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
        lassign [$iterm getAvgXY] found x y
        if {$found} { lappend points [list $x $y] }
      }
    }
  } else {
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  foreach point $points {
    lassign $point x y
    set column [expr {min($columns - 1, max(0, int(($x - [$core xMin]) / $bin_x)))}]
    set row    [expr {min($rows - 1, max(0, int(($y - [$core yMin]) / $bin_y)))}]
    dict lappend logic "$column,$row" $point
    if {![$master isBlock]} { dict lappend cells "$column,$row" $point }
  }
}
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend blocks [$inst getBBox] }
}
set targets {}
dict for {bin points} $logic {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  set x [expr {$sum_x / [llength $points]}]
  set y [expr {$sum_y / [llength $points]}]
  foreach box $blocks {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax] && [dict exists $cells $bin]} {
      set nearest ""
      foreach point [dict get $cells $bin] {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
          lassign $point snap_x snap_y
        }
      }
      set x $snap_x
      set y $snap_y
      break
    }
  }
  dict set targets $bin [list $x $y]
}

# Inputs go to the set's own low tie and outputs stay open. The flop is
# clocked by the level's clock, so that the tree takes it as a sink.
set clock_net [[$block findBTerm $spare_clock] getNet]
set db [ord::get_db]
set index 0
set spares {}
foreach bin [lsort -dictionary [dict keys $targets]] {
  lassign [dict get $targets $bin] x y
  set prefix spare_$index
  set low [odb::dbNet_create $block ${prefix}_low]
  set cells {}
  foreach {master_name count} [concat {TIELOx1_ASAP7_75t_R 1} $spare_set] {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { error "spare_cells: no master $master_name" }
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master ${prefix}_[llength $cells]]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $low
        }
      }
      if {[string match TIELO* $master_name]} { [$inst findITerm L] connect $low }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      set x [expr {$x + [$master getWidth]}]
      lappend cells $inst
      if {![string match DFF* $master_name]} { lappend spares [$inst getName] }
    }
  }
  incr index
}
set_dont_touch [get_cells $spares]
set_dont_touch [get_nets spare_*_low]
puts "spare_cells: $index sets on a pitch of $spare_pitch um ($columns by $rows bins)"
