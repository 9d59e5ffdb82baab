# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by placed location
# ============================================================================

source flow/common.tcl
open_stage 4_global_place

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Chain members
# ----------------------------------------------------------------------------

# Flops on other clocks than clk form chains of their own at the top
proc scan_flops {clock_name} {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock_name] -cells] {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Snake through bands of rows, west to east, then east to west
proc order_by_location {flops band} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int($y / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

# At the top the flops stand in the margins around the partitions. There a
# chain runs round the ring of margins (west side north, north side east,
# east side south, south side west), because bands of rows would cross the
# partitions at every height where both side margins hold flops.
proc order_by_ring {flops} {
  set die [[ord::get_db_block] getDieArea]
  set width  [$die dx]
  set height [$die dy]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set distances [list [list west $x] [list north [expr {$height - $y}]] \
                        [list east [expr {$width - $x}]] [list south $y]]
    switch [lindex [lsort -integer -index 1 $distances] 0 0] {
      west  { set position $y }
      north { set position [expr {$height + $x}] }
      east  { set position [expr {2 * $height + $width - $y}] }
      south { set position [expr {2 * $height + 2 * $width - $x}] }
    }
    lappend keyed [list $position $inst]
  }
  return [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
}

# A synchronizer's first stage goes right before its second, so that it
# feeds nothing but that flop in shift mode too
proc keep_synchronizers_whole {ordered} {
  set firsts {}
  foreach inst $ordered {
    if {[regexp {^(.*)stage1(.*)$} [$inst getName] -> head tail]} {
      dict set firsts "${head}stage2$tail" $inst
    }
  }
  set result {}
  foreach inst $ordered {
    set name [$inst getName]
    if {[regexp {^(.*)stage1(.*)$} $name -> head tail] && [dict exists $firsts "${head}stage2$tail"]} continue
    if {[dict exists $firsts $name]} {
      lappend result [dict get $firsts $name]
    }
    lappend result $inst
  }
  return $result
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

proc stitch_chain {index flops} {
  set block [ord::get_db_block]
  set scan_in  [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]

  # Scan input port to the first flop
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_$index"]
    $scan_in connect $in_net
  }
  set previous $in_net
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # The RTL ties the scan output low: drop that driver and move the port
  set old_net [$scan_out getNet]
  $scan_out disconnect
  if {$old_net ne "NULL"} {
    remove_dead_drivers $old_net
  }
  $scan_out connect $previous
}

# Tie cells and buffers left driving nothing after the port moved
proc remove_dead_drivers {net} {
  if {[llength [$net getBTerms]]} return
  set loads {}
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { lappend loads $iterm }
  }
  if {[llength $loads]} return
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs [lmap iterm [$inst getITerms] {
      expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
    }]
    odb::dbInst_destroy $inst
    foreach input $inputs { remove_dead_drivers $input }
  }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set band [expr {round(4 * $row_height * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set chain $scan_first_chain
foreach {clock_name chains} $scan_groups {
  if {$macro_style eq "partitions"} {
    set ordered [order_by_ring [scan_flops $clock_name]]
  } else {
    set ordered [order_by_location [scan_flops $clock_name] $band]
  }
  set ordered [keep_synchronizers_whole $ordered]
  set count [llength $ordered]
  for {set part 0} {$part < $chains} {incr part} {
    set first [expr {$count * $part / $chains}]
    set last  [expr {$count * ($part + 1) / $chains - 1}]
    set members [lrange $ordered $first $last]
    stitch_chain $chain $members
    puts "scan_stitch: chain $chain on $clock_name, [llength $members] flops"
    incr chain
  }
}

# Every scan flop must sit in a chain
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    error "scan_stitch: [$inst getName] is in no chain"
  }
}
save_stage 5_scan_stitch
