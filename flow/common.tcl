# ============================================================================
# common.tcl
# Opening and saving stage checkpoints
# ============================================================================

source flow/config.tcl
source flow/levels/$::level.tcl

# ----------------------------------------------------------------------------
# Libraries and constraints
# ----------------------------------------------------------------------------

proc read_timing_views {{corners {SS}}} {
  if {[llength $corners] > 1} {
    define_corners {*}[lmap corner $corners {string tolower $corner}]
    foreach corner $corners {
      set name [string tolower $corner]
      foreach lib [cell_libs $corner] { read_liberty -corner $name $lib }
      foreach lib [block_libs $corner] { read_liberty -corner $name $lib }
    }
  } else {
    foreach lib [cell_libs $corners] { read_liberty $lib }
    foreach lib [block_libs $corners] { read_liberty $lib }
  }
}

# Hardened partitions at the top, and the macros, which have one view only
proc block_libs {corner} {
  set libs {}
  if {$::level eq "iocb_top"} {
    set view [dict get {SS slow FF fast TT typical} $corner]
    foreach block {merge_bank ingress} {
      lappend libs $::env(BLOCK_VIEWS)/$block.$view.lib
    }
  }
  return [concat $libs $::macro_libs]
}

proc block_lefs {} {
  if {$::level ne "iocb_top"} { return {} }
  return [lmap block {merge_bank ingress} { file join $::env(BLOCK_VIEWS) $block.lef }]
}

# Behind the clock tree the port budgets count from the registers' mean
# clock arrival, which the constraints find once clock_tree_built is set.
proc read_constraints {{tree_built 0}} {
  set ::clock_tree_built $tree_built
  read_sdc constraints/$::level.sdc
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::platform/setRC.tcl
}

# ----------------------------------------------------------------------------
# Checkpoints
# ----------------------------------------------------------------------------

proc open_stage {name {corners {SS}}} {
  read_timing_views $corners
  read_db $::build_dir/$name.odb
  regexp {^([0-9]+)_} $name -> number
  read_constraints [expr {$number >= 7}]
  set_dont_use $::dont_use
  source_repair_settings
}

# Settings of the layout tool's own, kept with the tool
proc source_repair_settings {} {
  if {[info exists ::env(REPAIR_SETTINGS)] && $::env(REPAIR_SETTINGS) ne ""} {
    source $::env(REPAIR_SETTINGS)
  }
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
}

proc report_stage {name} {
  set report $::build_dir/reports/$name.txt
  file mkdir [file dirname $report]
  with_output_to_variable area { report_design_area }
  with_output_to_variable wns { report_worst_slack -max -digits 1 }
  with_output_to_variable tns { report_tns -digits 1 }
  with_output_to_variable paths { report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew} -digits 1 }
  with_output_to_variable holds { report_checks -path_delay min -group_path_count 5 -digits 1 }
  set handle [open $report w]
  puts $handle "$area\n$wns\n$tns\n\n$paths\n$holds"
  close $handle
  puts "$name: $area, $wns, $tns"
}

# ----------------------------------------------------------------------------
# Hold at the register files
# ----------------------------------------------------------------------------

# Extraction moves hold at the register files' inputs by up to 35 ps from
# the placement and global-route estimates, so their clock pins get more
# hold uncertainty in the repair steps. Sign-off keeps the specification's.
proc add_macro_hold_margin {margin} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || $::macro_style ne "bank"} continue
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[string match *clk $pin]} {
        set_clock_uncertainty -hold [expr {8 + $margin}] [get_pins [$inst getName]/$pin]
      }
    }
  }
}
