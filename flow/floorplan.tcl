# ============================================================================
# floorplan.tcl
# Outline, rows, macros, taps and pins
# ============================================================================

source flow/common.tcl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs [block_lefs]] { read_lef $lef }
read_timing_views
read_verilog $::env(NETLIST)
link_design $level
read_constraints
set_dont_use $dont_use
source_repair_settings

# ----------------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------------

set core_urx [expr {$die_width - $core_inset_x}]
set core_ury [expr {$die_height - $core_inset_y}]
initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset_x $core_inset_y $core_urx $core_ury]
source $platform/openRoad/make_tracks.tcl

# M6 tracks start at 0.012 um like M4 and M5, so that a partition mirrored
# about the x axis keeps its M4 and M6 pins on the top's tracks too.
set m6_grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M6]]
odb::dbTrackGrid_destroy $m6_grid
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.064

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [$inst getName] $inst]
  }
}

switch $macro_style {
  bank {
    # Side by side from the east, flush with the north core edge
    set x [expr {$core_urx - $macro_east_space}]
    foreach entry [lreverse [lsort -index 0 $macros]] {
      set master [[lindex $entry 1] getMaster]
      set width  [expr {double([$master getWidth]) / $dbu}]
      set height [expr {double([$master getHeight]) / $dbu}]

      # The register file's M4 supply stripes start 0.024 um from its M4
      # pins, so a via onto a pin breaks spacing. An origin 0.216 um past a
      # multiple of 0.432 um (sites of 0.054, M5 pitch 0.048 from 0.012) is
      # on the site grid and keeps every M5 track off the pins, so the
      # router reaches them from the side.
      set x [expr {$x - $width}]
      set x [expr {floor(($x - 0.216) / 0.432) * 0.432 + 0.216}]
      set y [expr {$core_inset_y + floor(($core_ury - $height - $core_inset_y) / $row_height) * $row_height}]
      place_macro -macro_name [lindex $entry 0] -location [list $x $y] -orientation $macro_orient
      [lindex $entry 1] setPlacementStatus FIRM

      # Keep-out around the macro, and a soft one over the pin halo for hold buffers
      set box [[lindex $entry 1] getBBox]
      odb::dbBlockage_create $block \
        [expr {[$box xMin] - round($macro_halo * $dbu)}] [expr {[$box yMin] - round($macro_halo * $dbu)}] \
        [expr {[$box xMax] + round($macro_halo * $dbu)}] [expr {[$box yMax] + round($macro_halo * $dbu)}]
      set pin_blockage [odb::dbBlockage_create $block \
        [expr {[$box xMin] - round($macro_pin_halo * $dbu)}] [$box yMin] [$box xMin] [$box yMax]]
      $pin_blockage setSoft
      set x [expr {$x - $macro_pin_halo}]
    }
  }
  partitions {
    # Instances take their master's slots from north to south in name order
    set slots {}
    foreach {master_name orient} $partition_stack {
      dict lappend slots $master_name $orient
    }
    set placed {}
    foreach master_name [dict keys $slots] {
      set instances [lsort -index 0 [lmap entry $macros {
        expr {[[[lindex $entry 1] getMaster] getName] eq $master_name ? $entry : [continue]}
      }]]
      if {[llength $instances] != [llength [dict get $slots $master_name]]} {
        error "floorplan: [llength $instances] instances of $master_name for [llength [dict get $slots $master_name]] slots"
      }
      dict set placed $master_name $instances
    }

    # Stack the strips from the south margin upwards, channels between them
    set order {}
    set taken {}
    foreach {master_name orient} $partition_stack {
      set index [expr {[dict exists $taken $master_name] ? [dict get $taken $master_name] : 0}]
      dict set taken $master_name [expr {$index + 1}]
      lappend order [list {*}[lindex [dict get $placed $master_name] $index] $orient]
    }
    set y $margin_south
    foreach entry [lreverse $order] {
      lassign $entry name inst orient
      place_macro -macro_name $name -location [list $margin_west $y] -orientation $orient
      $inst setPlacementStatus FIRM
      set y [expr {$y + double([[$inst getMaster] getHeight]) / $dbu + $channel}]
    }

    # Each unit of the top keeps to its margin: a region per unit, found by
    # its instance name. A cell joins the unit with the longest matching
    # name, so that part of a unit can stand in a margin of its own.
    set strips_box [list 1e9 1e9 0 0]
    foreach entry $order {
      set box [[lindex $entry 1] getBBox]
      lassign $strips_box llx lly urx ury
      set strips_box [list [expr {min($llx, [$box xMin])}] [expr {min($lly, [$box yMin])}] \
                           [expr {max($urx, [$box xMax])}] [expr {max($ury, [$box yMax])}]]
    }
    lassign $strips_box llx lly urx ury
    set halo [expr {round($macro_halo * $dbu)}]
    set core [$block getCoreArea]
    set groups {}
    foreach {unit margin} $unit_regions {
      lassign [split $margin :] side stretch
      switch $side {
        north { set box [list [$core xMin] [expr {$ury + $halo}] [$core xMax] [$core yMax]] }
        south { set box [list [$core xMin] [$core yMin] [$core xMax] [expr {$lly - $halo}]] }
        west  { set box [list [$core xMin] [$core yMin] [expr {$llx - $halo}] [$core yMax]] }
        east  { set box [list [expr {$urx + $halo}] [$core yMin] [$core xMax] [$core yMax]] }
      }
      # A stretch runs along the margin: in y at the sides, in x north and south
      if {$stretch ne ""} {
        lassign [split $stretch -] low high
        set along [expr {$side in {east west} ? {1 3} : {0 2}}]
        lset box [lindex $along 0] [expr {round($low * $dbu)}]
        lset box [lindex $along 1] [expr {round($high * $dbu)}]
      }
      set region [odb::dbRegion_create $block $unit]
      $region setRegionType INCLUSIVE
      odb::dbBox_create $region {*}$box
      dict set groups $unit [odb::dbGroup_create $region $unit]
    }

    foreach inst [$block getInsts] {
      set best ""
      foreach unit [dict keys $groups] {
        if {[string match "$unit.*" [$inst getName]] && [string length $unit] > [string length $best]} {
          set best $unit
        }
      }
      if {$best ne ""} {
        [dict get $groups $best] addInst $inst
      }
    }

    # Synthesis names only registers and clock gates after their unit. A
    # gate whose every grouped neighbour lies in one unit joins that unit,
    # in rounds, so that a unit's multiplexers and decoders stand beside its
    # registers. Nets of more than max_group_fanout pins (clock, resets,
    # scan enable) are passed over.
    for {set round 0} {$round < $group_rounds} {incr round} {
      set joined {}
      foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
        set near {}
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
          if {[llength [$net getITerms]] > $max_group_fanout} continue
          foreach other [$net getITerms] {
            set group [[$other getInst] getGroup]
            if {$group ne "NULL"} { dict set near [$group getName] $group }
          }
        }
        if {[dict size $near] == 1} {
          lappend joined [list $inst [lindex [dict values $near] 0]]
        }
      }
      foreach entry $joined {
        [lindex $entry 1] addInst [lindex $entry 0]
      }
    }

    foreach {unit margin} $unit_regions {
      set members [llength [[dict get $groups $unit] getInsts]]
      puts "floorplan: $unit, $members cells, in the $margin margin"
    }
  }
  none {
    if {[llength $macros]} {
      error "floorplan: $level has macros but no macro placement"
    }
  }
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

set row_halo [expr {[info exists macro_halo] ? $macro_halo : 0.0}]
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $row_halo -halo_width_y $row_halo

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Every port takes its side by interface, and each side is one constraint
set sides {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side [pin_side $block [$bterm getName]]
  if {$side eq ""} {
    error "floorplan: port [$bterm getName] has no side"
  }
  dict lappend sides $side [$bterm getName]
}
dict for {side names} $sides {
  set region [expr {[string match *:* $side] ? $side : "$side:*"}]
  set_io_pin_constraint -region $region -pin_names $names
}
set_routing_layers -signal $signal_layers -clock $clock_layers
if {[info exists ::env(FROZEN_PINS_DEF)]} {
  source flow/frozen_pins.tcl
} else {
  place_pins -hor_layers {M4 M6} -ver_layers M5 -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks
}

save_stage 1_floorplan
