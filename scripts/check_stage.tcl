# ============================================================================
# check_stage.tcl
# Constraint, macro and supply checks on a layout stage
# ============================================================================

source flow/config.tcl
source flow/levels/$level.tcl

set stage   $::env(STAGE)
set mode    $::env(MODE)
set faults  {}

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

foreach lib [cell_libs SS] { read_liberty $lib }
if {$level eq "iocb_top"} {
  foreach block {merge_bank ingress} { read_liberty $::env(BLOCK_VIEWS)/$block.slow.lib }
}
foreach lib $macro_libs { read_liberty $lib }
read_db $build_dir/$stage.odb

# Every SDC warning (a name that matches nothing, an empty exception) fails
set ::sdc_mode $mode
with_output_to_variable sdc_messages { read_sdc constraints/$level.sdc }
foreach line [split $sdc_messages "\n"] {
  if {[regexp {WARNING|ERROR} $line]} { lappend faults "constraints ($mode): $line" }
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

# Inputs without a delay are left out: the asynchronous resets have a bound
# in its place.
with_output_to_variable setup_report {
  check_setup -verbose -no_output_delay -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
puts $setup_report
foreach line [split $setup_report "\n"] {
  if {[regexp {^Warning: There (is|are)} $line]} {
    lappend faults "check_setup ($mode): $line"
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend faults "macro $name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$grid > 0 && ($x % $grid || $y % $grid)} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro $name overlaps $other"
    }
  }
  lappend boxes $name $box
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
      if {[incr open_supplies] <= 5} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
# Cells are on the rails only once legalized; before that the grid alone is judged
regexp {^([0-9]+)_} $stage -> stage_number
set grid_scope [expr {$stage_number < 6 ? "-floorplanning" : ""}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$grid_scope} message]} {
    lappend faults "power grid $net: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[llength $faults]} {
  foreach fault $faults { puts "FAIL: $fault" }
  puts "check_stage: $level $stage ($mode): [llength $faults] faults"
  exit 1
}
puts "check_stage: $level $stage ($mode): clean"
