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

# ----------------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------------

set core_urx [expr {$die_width - $core_inset_x}]
set core_ury [expr {$die_height - $core_inset_y}]
initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset_x $core_inset_y $core_urx $core_ury]
source $platform/openRoad/make_tracks.tcl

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
      set x [expr {$x - $width}]
      set x [expr {$core_inset_x + floor(($x - $core_inset_x) / $site_width) * $site_width}]
      set y [expr {$core_inset_y + floor(($core_ury - $height - $core_inset_y) / $row_height) * $row_height}]
      place_macro -macro_name [lindex $entry 0] -location [list $x $y] -orientation $macro_orient
      [lindex $entry 1] setPlacementStatus FIRM

      # Keep-out around the macro, and a soft one over the pin halo for hold buffers
      set box [[lindex $entry 1] getBBox]
      set blockage [odb::dbBlockage_create $block \
        [expr {[$box xMin] - round($macro_halo * $dbu)}] [expr {[$box yMin] - round($macro_halo * $dbu)}] \
        [expr {[$box xMax] + round($macro_halo * $dbu)}] [expr {[$box yMax] + round($macro_halo * $dbu)}]]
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

# Every port takes the side of the first interface pattern that it matches
set placed_ports {}
foreach {side patterns} $pin_sides {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name in $placed_ports} continue
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        lappend placed_ports $name
        break
      }
    }
  }
  if {![llength $names]} {
    error "floorplan: no port matches the $side side patterns $patterns"
  }
  set_io_pin_constraint -region $side:* -pin_names $names
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $placed_ports} {
    error "floorplan: port [$bterm getName] has no side"
  }
}
set_routing_layers -signal $signal_layers -clock $clock_layers
place_pins -hor_layers {M4 M6} -ver_layers M5 -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks

save_stage 1_floorplan
