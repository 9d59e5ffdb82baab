# ============================================================================
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
# ============================================================================

source flow/config.tcl
source flow/levels/$level.tcl

set stage  $::env(STAGE)
set faults {}
read_db $build_dir/$stage.odb

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc fault {text} { lappend ::faults $text }
proc microns {value} { expr {double($value) / $::dbu} }

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# Cells, taps and macros over the core, as sign-off counts it
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER} || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set util [expr {100.0 * $used / $core_area}]
if {$macro_style eq "partitions"} {
  puts [format "utilization  %.1f %% (partitions included)" $util]
} else {
  puts [format "utilization  %.1f %% (target %.1f %%)" $util $target_util]
}
if {$macro_style ne "partitions" && $util > $target_util} {
  fault [format "utilization %.1f %% is over the target %.1f %%" $util $target_util]
}
if {$macro_style ne "partitions" && $util < $target_util - 15.0} {
  fault [format "utilization %.1f %% is far under the target %.1f %%: the outline is too large" $util $target_util]
}

# ----------------------------------------------------------------------------
# Top outline, margins and channels
# ----------------------------------------------------------------------------

if {$macro_style eq "partitions"} {
  set ratio [expr {double([$die dy]) / [$die dx]}]
  if {abs($ratio - 2.0) > 0.01} {
    fault [format "die is %.3f times as high as wide, not 2" $ratio]
  }

  # Strips from north to south, with their orientations and the gaps between
  set strips [lsort -real -decreasing -index 0 [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [list [[$inst getBBox] yMax] $inst] : [continue]}
  }]]
  set expected [lmap {master_name orient} $partition_stack { list $master_name $orient }]
  set edge [$die yMax]
  foreach strip $strips want $expected {
    set inst [lindex $strip 1]
    set box [$inst getBBox]
    lassign $want master_name orient
    if {[[$inst getMaster] getName] ne $master_name || [$inst getOrient] ne $orient} {
      fault "strip [$inst getName] is [[$inst getMaster] getName] [$inst getOrient], not $master_name $orient"
    }
    set gap [microns [expr {$edge - [$box yMax]}]]
    if {$gap > 12.0} { fault [format "%.2f um margin or channel north of [$inst getName], over 12 um" $gap] }
    set west [microns [expr {[$box xMin] - [$die xMin]}]]
    set east [microns [expr {[$die xMax] - [$box xMax]}]]
    if {$west > 12.0 || $east > 12.0} { fault [format "[$inst getName] leaves %.2f and %.2f um at west and east, over 12 um" $west $east] }
    set edge [$box yMin]
  }
  if {[microns [expr {$edge - [$die yMin]}]] > 12.0} { fault "south margin over 12 um" }
}

# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------

set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set hard_blockages [lmap blockage [$block getBlockages] { expr {[$blockage isSoft] ? [continue] : [$blockage getBBox]} }]
set soft_blockages [lmap blockage [$block getBlockages] { expr {[$blockage isSoft] ? [$blockage getBBox] : [continue]} }]

proc covers {box xmin ymin xmax ymax} {
  expr {[$box xMin] <= $xmin && [$box yMin] <= $ymin && [$box xMax] >= $xmax && [$box yMax] >= $ymax}
}

if {$macro_style eq "bank"} {
  set halo [expr {round($macro_halo * $dbu)}]
  set pin_halo [expr {round($macro_pin_halo * $dbu)}]
  set east_edge [expr {[$core xMax] - round($macro_east_space * $dbu)}]
  set east_most 0
  set tops {}
  foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getOrient] ne $macro_orient} {
      fault "macro $name is [$inst getOrient], not $macro_orient (pins facing the logic)"
    }
    lappend tops [$box yMax]
    set east_most [expr {max($east_most, [$box xMax])}]
    if {![llength [lmap b $hard_blockages { expr {[covers $b [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]] ? $b : [continue]} }]]} {
      fault "macro $name has no keep-out of $macro_halo um"
    }
    if {![llength [lmap b $soft_blockages { expr {[covers $b [expr {[$box xMin] - $pin_halo}] [$box yMin] [$box xMin] [$box yMax]] ? $b : [continue]} }]]} {
      fault "macro $name has no pin halo of $macro_pin_halo um"
    }
  }
  if {[llength $macros] != 2} {
    fault "the bank holds [llength $macros] macros, not 2"
  }
  if {[llength [lsort -unique $tops]] != 1 || [lindex $tops 0] > [$core yMax] || [$core yMax] - [lindex $tops 0] > round($row_height * $dbu)} {
    fault "macros do not stand side by side against the north core edge"
  }
  if {$east_most > $east_edge || $east_edge - $east_most > round(0.432 * $dbu)} {
    fault [format "east macro edge at %.3f um, not %.3f um from the core edge" [microns $east_most] $macro_east_space]
  }
}

# No standard cell inside a hard keep-out, once cells are legalized
regexp {^([0-9]+)_} $stage -> stage_number
foreach inst [expr {$stage_number >= 6 ? [$block getInsts] : {}}] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach b $hard_blockages {
    if {[$box xMin] < [$b xMax] && [$b xMin] < [$box xMax] && [$box yMin] < [$b yMax] && [$b yMin] < [$box yMax]} {
      fault "cell [$inst getName] lies in a keep-out"
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Pin sides and layers
# ----------------------------------------------------------------------------

set edge_layers {left {M4 M6} right {M4 M6} bottom {M5} top {M5}}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side [pin_side $block $name]
  set pins [$bterm getBPins]
  if {$side eq "" || ![llength $pins]} {
    fault "port $name has no pin or no side"
    continue
  }

  # A side may name a stretch of its edge in um, as right:0-30
  set span {}
  if {[regexp {^(\w+):([0-9.]+)-([0-9.]+)$} $side -> side low high]} {
    set span [list [expr {round($low * $dbu)}] [expr {round($high * $dbu)}]]
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set on_edge [switch $side {
        left   { expr {[$box xMin] == [$die xMin]} }
        right  { expr {[$box xMax] == [$die xMax]} }
        bottom { expr {[$box yMin] == [$die yMin]} }
        top    { expr {[$box yMax] == [$die yMax]} }
      }]
      if {!$on_edge} { fault "port $name is not on the $side edge" }
      if {[llength $span]} {
        set along [expr {$side in {left right} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]
        if {$along < [lindex $span 0] || $along > [lindex $span 1]} {
          fault "port $name lies outside its stretch of the $side edge"
        }
      }
      if {$layer ni [dict get $edge_layers $side]} { fault "port $name is on $layer, not [dict get $edge_layers $side]" }
    }
  }
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Follows a net through buffers and inverters to the scan inputs and ports it feeds
proc scan_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      if {[[$iterm getMTerm] getName] eq "SI"} { lappend found [list flop $inst] }
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$out getNet]]
        }
      }
    }
  }
  return $found
}

set expected_chains 0
foreach {clock_name chains} $scan_groups { incr expected_chains $chains }
set scan_flops [lmap inst [$block getInsts] { expr {[string match SDFH* [[$inst getMaster] getName]] ? [$inst getName] : [continue]} }]
set visited [dict create]
set lengths {}
for {set index $scan_first_chain} {$index < $scan_first_chain + $expected_chains} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fault "scan_in\[$index\] drives no chain"
    continue
  }
  set net [$port getNet]
  set length 0
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fault "chain $index breaks after $length flops ([llength $loads] scan loads)"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$index\]"} { fault "chain $index ends on $object" }
      break
    }
    set name [$object getName]
    if {[dict exists $visited $name]} {
      fault "flop $name is in two chains or a loop"
      break
    }
    dict set visited $name $index
    incr length
    set net [[$object findITerm QN] getNet]
  }
  lappend lengths $length
}
puts "scan chains  $lengths"
foreach name $scan_flops {
  if {![dict exists $visited $name]} {
    fault "flop $name is in no chain"
    break
  }
}
if {[dict size $visited] != [llength $scan_flops]} {
  fault "[expr {[llength $scan_flops] - [dict size $visited]}] scan flops are in no chain"
}
# Chains of one clock differ by a flop at most
set first 0
foreach {clock_name chains} $scan_groups {
  set group [lrange $lengths $first [expr {$first + $chains - 1}]]
  if {[llength $group] && [tcl::mathfunc::max {*}$group] - [tcl::mathfunc::min {*}$group] > 1} {
    fault "chain lengths $group on $clock_name are not balanced"
  }
  incr first $chains
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# The flow's layers must be the specification's
set limits [read [open signoff/$level.limits.toml]]
regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer
if {[lindex [split $signal_layers -] end] ne $top_layer} {
  fault "signal layers $signal_layers end below or above $top_layer"
}
if {[lindex [split $clock_layers -] end] ne $top_layer} {
  fault "clock layers $clock_layers end below or above $top_layer"
}
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level && [$bterm getSigType] ni {POWER GROUND}} {
        fault "port [$bterm getName] is on [$layer getName], above $top_layer"
      }
    }
  }
}
set supply_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} { dict set supply_layers [[$box getTechLayer] getName] 1 }
    }
  }
}
set supply_top [[[ord::get_db_tech] findLayer $top_supply_layer] getRoutingLevel]
foreach layer [dict keys $supply_layers] {
  if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $supply_top} {
    fault "supply wires on $layer, above $top_supply_layer"
  }
}
if {$supply_pin_layer ne $top_supply_layer} {
  fault "supply pins on $supply_pin_layer, not $top_supply_layer"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $faults]} {
  foreach text [lrange $faults 0 19] { puts "FAIL: $text" }
  puts "check_floorplan: $level $stage: [llength $faults] faults"
  exit 1
}
puts "check_floorplan: $level $stage: floorplan and scan targets met"
