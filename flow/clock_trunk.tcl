# ============================================================================
# clock_trunk.tcl
# Clock trunk to the partitions' clock pins
# ============================================================================

# Sourced by clock_tree.tcl once the top's own tree is built, with the
# partitions' clock pins in partition_pins.

# ----------------------------------------------------------------------------
# Partition branch
# ----------------------------------------------------------------------------

# One buffer at the root drives the five pins, which all lie on the west
# edge of the strips
set dbu      [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm clk] getNet]
set pin_xs {}
set pin_ys {}
foreach iterm $partition_pins {
  set box [$iterm getBBox]
  lappend pin_xs [$box xMin]
  lappend pin_ys [expr {([$box yMin] + [$box yMax]) / 2}]
}
set trunk_x [expr {[tcl::mathfunc::min {*}$pin_xs] - round(3.0 * $dbu)}]
set trunk_y [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2}]

set trunk [odb::dbInst_create $block [[ord::get_db] findMaster $partition_clock_buffer] clk_partitions_buffer]
$trunk setLocation $trunk_x $trunk_y
$trunk setPlacementStatus PLACED
set trunk_net [odb::dbNet_create $block clk_partitions]
$trunk_net setSigType CLOCK
[$trunk findITerm A] connect $port_net
[$trunk findITerm Y] connect $trunk_net
foreach iterm $partition_pins {
  $iterm connect $trunk_net
}
global_connect
puts "clock_trunk: [llength $partition_pins] partition clock pins on clk_partitions"

# ----------------------------------------------------------------------------
# Balance between the branches
# ----------------------------------------------------------------------------

# The partitions' registers see their clock about partition_clock_latency
# after their pin, so the top's own registers should see it that much after
# the partitions' pins. Delay buffers go ahead of whichever branch is early,
# one at a time, until the gap is within half a buffer of the aim.
proc insert_trunk_delay {net loads name} {
  global block trunk_delay_buffer
  set dbu [$block getDbUnitsPerMicron]
  set first [lindex $loads 0]
  set load_inst [$block findInst [string range $first 0 [expr {[string last / $first] - 1}]]]
  set load_pin  [string range $first [expr {[string last / $first] + 1}] end]
  lassign [$load_inst getLocation] x y
  insert_buffer -buffer_cell $trunk_delay_buffer -net [$net getName] -load_pins $loads \
    -buffer_name $name -net_name $name -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  [[$load_inst findITerm $load_pin] getNet] setSigType CLOCK
}

proc balance_trunk {pins corner} {
  global block partition_clock_latency
  set step 25.0
  set last_side 0
  for {set stage 0} {$stage < 24} {incr stage} {
    estimate_parasitics -placement
    set pin_arrival 0.0
    foreach iterm $pins {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set pin_arrival [expr {max($pin_arrival, [get_property [get_pins $name] arrival_max_rise])}]
    }
    set mean [mean_clock_arrival clk $corner]
    set gap  [expr {$mean - $pin_arrival}]
    puts [format "clock_trunk: partition pins %.1f ps, mean register arrival %.1f ps" $pin_arrival $mean]
    if {abs($gap - $partition_clock_latency) <= $step / 2} break

    # A buffer moves the gap by more than the step, so once the gap has
    # crossed the aim the next buffer would only cross it back. Without this
    # stop both branches took four buffers in turn (230 ps) and the top's
    # registers lost that much against the early root clock gates.
    set side [expr {$gap > $partition_clock_latency ? 1 : -1}]
    if {$last_side != 0 && $side != $last_side} break
    set last_side $side

    # The late branch keeps its driver; the early one gets a buffer
    set port_net [[$block findBTerm clk] getNet]
    set top_loads {}
    foreach iterm [$port_net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[string match clk_partitions_* [[$iterm getInst] getName]]} {
        set partition_load "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      } else {
        lappend top_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {$gap > $partition_clock_latency} {
      insert_trunk_delay $port_net [list $partition_load] clk_partitions_delay_$stage
    } else {
      insert_trunk_delay $port_net $top_loads clk_core_delay_$stage
    }
  }
}
