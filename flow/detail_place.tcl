# ============================================================================
# detail_place.tcl
# Port buffers, electrical repair and legal placement
# ============================================================================

source flow/common.tcl
open_stage 5_scan_stitch

set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# The units' regions have steered global placement. They go before the
# repair, which would else move every new buffer out of a margin that a
# region holds, and legalize registers far from their paths.
foreach group [[ord::get_db_block] getGroups] {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
}

# Spares and the metal revision ties go in ahead of the repairs, which leave
# them as they are
source flow/spare_cells.tcl

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs
foreach vt {R L} {
  repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_$vt/H
  repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_$vt/L
}
repair_design
repair_timing -setup -setup_margin $setup_margin

# Reset inputs get a chain of buffers of their own that no repair takes
# out: their hold is timed only in shift mode, where the synchronizers are
# bypassed, so the flow's hold repair never sees them.
if {[info exists reset_port_buffers]} {
  foreach {port count} $reset_port_buffers {
    for {set stage 0} {$stage < $count} {incr stage} {
      set net [[[ord::get_db_block] findBTerm $port] getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
      insert_buffer -buffer_cell $reset_buffer -net [$net getName] -load_pins $loads \
        -buffer_name ${port}_buffer_$stage -net_name ${port}_buffered_$stage
    }
  }
  set_dont_touch [get_cells [lmap {port count} $reset_port_buffers { string cat $port _buffer_* }]]
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

detailed_placement

# A set that legalization split, as in a crowded channel, goes whole beside
# its flop, the largest cell, and is legalized again
set sets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(spare_[0-9]+)_[0-9]+$} [$inst getName] -> set_name]} { dict lappend sets $set_name $inst }
}
set split 0
dict for {set_name members} $sets {
  set xs {}
  set ys {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
    if {[string match DFF* [[$inst getMaster] getName]]} { set flop $inst }
  }
  set spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$spread <= $spare_spread * [[ord::get_db_block] getDbUnitsPerMicron]} continue
  lassign [$flop getLocation] x y
  foreach inst $members {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  incr split
}
if {$split} {
  puts "detail_place: $split split spare sets placed again"
  detailed_placement
}
optimize_mirroring
check_placement -verbose

# Spares and revision ties keep these places through the later repairs,
# which would else drift a set apart or a tie from its partner
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]] || [$inst getName] in $revision_ties} {
    $inst setPlacementStatus FIRM
  }
}

estimate_parasitics -placement
report_stage 6_detail_place
save_stage 6_detail_place
write_def $build_dir/6_detail_place.def
