# ============================================================================
# power_grid.tcl
# Supply nets, rails, straps and macro connections
# ============================================================================

source flow/common.tcl
open_stage 1_floorplan

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M1 and M2 rails along the rows, M5 and M6 straps
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch $strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The top adds M7 stubs and an M8 and M9 mesh, fed from its M9 pins. The
# cut pitches keep the V6 and V8 arrays at the deck's spacing.
if {$level eq "iocb_top"} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch $mesh_pitch(M7) -offset 1.000
  add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.600 -pitch $mesh_pitch(M8) -offset 2.000
  add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch $mesh_pitch(M9) -offset 2.000
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
}

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------

switch $macro_style {
  bank {
    # The register files have their supply on M4 stripes under the M5 straps
    define_pdn_grid -name macros -voltage_domains CORE -macro -default \
      -orient {R0 R180 MX MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
    add_pdn_connect -grid macros -layers {M4 M5}
  }
  partitions {
    # Partitions bring their supply pins up on M6 under the top's M7 stubs
    define_pdn_grid -name partitions -voltage_domains CORE -macro -default \
      -orient {R0 MX} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
    add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
  }
}

# The partitions' abstracts leave free tracks over the strips to the top's
# signals. Their own grid stands there, so the top's straps are kept off
# the strips while the grid is built.
set keep_off {}
if {$macro_style eq "partitions"} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach layer {M5 M6} {
      lappend keep_off [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
pdngen
foreach obstruction $keep_off {
  odb::dbObstruction_destroy $obstruction
}

# The register file's LEF brings its M4 supply stripes to 24 nm of its
# signal pins, and its layout is an empty cell. A grid via on a stripe there
# put its M4 37 nm from the end of a wire that lands on a pin, where the
# deck wants 40. Supply vias within pin_via_keepout um of a macro's signal
# pin are left out; the straps further in feed each stripe.
proc drop_vias_beside_pins {keepout} {
  set block [ord::get_db_block]
  set margin [expr {round($keepout * [$block getDbUnitsPerMicron])}]
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
      set box [$iterm getBBox]
      lappend pins [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                         [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set dropped 0
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        foreach pin $pins {
          lassign $pin x1 y1 x2 y2
          if {[$sbox xMax] > $x1 && [$sbox xMin] < $x2 && [$sbox yMax] > $y1 && [$sbox yMin] < $y2} {
            odb::dbSBox_destroy $sbox
            incr dropped
            break
          }
        }
      }
    }
  }
  puts "power_grid: $dropped supply vias left out beside macro signal pins"
}
if {$macro_style eq "bank"} {
  drop_vias_beside_pins $pin_via_keepout
}

# The M3 of each supply via stack is 28 to 34 nm tall, so its sides are
# short edges, which the design rule manual keeps 25 nm from a wire's side
# (M3.S.2) where the technology LEF gives the router 18 nm. Each such M3
# gets a 7 nm obstruction beside either side, over its height.
proc keep_wires_off_via_sides {layer_name reach_um} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} continue
        foreach shape [$sbox getViaBoxes] {
          if {[[$shape getTechLayer] getName] ne $layer_name} continue
          dict set boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] 1
        }
      }
    }
  }
  foreach box [dict keys $boxes] {
    lassign $box x1 y1 x2 y2
    odb::dbObstruction_create $block $layer [expr {$x1 - $reach}] $y1 $x1 $y2
    odb::dbObstruction_create $block $layer $x2 $y1 [expr {$x2 + $reach}] $y2
  }
  puts "power_grid: [dict size $boxes] supply via $layer_name shapes, kept off on either side"
}
keep_wires_off_via_sides M3 $via_side_reach

# The partitions' abstracts draw their M1 to M3 as solid shapes, so the
# router cannot see the gaps between a partition's wire ends. The top keeps
# M1 to M3 off each partition and partition_keepout beyond it, the design
# rule manual's longest M1 to M3 spacing (tip to tip).
if {$macro_style eq "partitions"} {
  set block [ord::get_db_block]
  set grow [expr {round($partition_keepout * [$block getDbUnitsPerMicron])}]
  set kept 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach layer {M1 M2 M3} {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
    }
    incr kept
  }
  puts "power_grid: M1 to M3 obstructed over $kept partitions"
}
check_power_grid -net VDD
check_power_grid -net VSS
save_stage 2_power_grid
