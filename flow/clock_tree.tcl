# ============================================================================
# clock_tree.tcl
# Clock tree, then setup and hold repair at both corners
# ============================================================================

source flow/common.tcl
open_stage 6_detail_place {SS FF}
set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------

# Clock wires are estimated on M5, not at the platform's average, which
# counts 51 ohm/um against M5's 19.
set_wire_rc -clock -layer M5

# Hardened partitions leave the tree builder's sinks. Their views hold their
# own tree inside the arcs, so their clock pins hang on a trunk buffer at the
# root once the top's tree is built.
set block [ord::get_db_block]
set partition_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] in {merge_bank ingress}} {
    set iterm [$inst findITerm clk]
    lappend partition_pins $iterm
    $iterm disconnect
  }
}

# A root clock gate opens on valids straight from the ports, while the
# budget of those ports counts from the registers' mean clock arrival. The
# tree clocks the gate ahead of its registers by the depth of its own
# subtree, and that depth comes off the enable's time. A root gate with over
# root_gate_max_loads loads is therefore copied, each copy taking one compact
# group of registers, or of at most root_gate_max_gate_loads of the gates
# inside the unit, whose own subtrees make a copy that drives them the
# earliest. The copies share the gate's clock, enable and test enable.

# Splits {x y item} entries into count groups of near equal size, each
# time across the longer side of the entries' box, so that every group is
# compact
proc split_loads {entries count} {
  if {$count < 2} { return [list $entries] }
  set xs [lmap entry $entries { lindex $entry 0 }]
  set ys [lmap entry $entries { lindex $entry 1 }]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $entries]
  set low [expr {$count / 2}]
  set cut [expr {int(round(double([llength $entries]) * $low / $count))}]
  return [concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $low] \
                 [split_loads [lrange $sorted $cut end] [expr {$count - $low}]]]
}

proc copy_clock_gate {inst max_loads max_gate_loads} {
  global block
  set gated_net [[$inst findITerm GCLK] getNet]
  set registers {}
  set gates {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates [list $x $y $iterm]
    } else {
      lappend registers [list $x $y $iterm]
    }
  }
  set count [expr {[llength $registers] + [llength $gates]}]
  if {$count <= $max_loads} { return 0 }

  # Registers and inner gates go to copies of their own: a copy that drives
  # both is clocked as early as the inner gates' subtrees need, and pads its
  # registers' branch below it. The gate keeps the first group, and each
  # group's gate stands at the group's centre.
  set groups {}
  foreach kind [list $registers $gates] most [list $max_loads $max_gate_loads] {
    if {![llength $kind]} continue
    set parts [expr {int(ceil(double([llength $kind]) / $most))}]
    lappend groups {*}[split_loads $kind $parts]
  }
  set copies [llength $groups]
  set copy 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      lassign $entry x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    if {$copy == 0} {
      $inst setLocation {*}$centre
    } else {
      set name "[$inst getName]_copy$copy"
      set clone [odb::dbInst_create $block [$inst getMaster] $name]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block ${name}_clock]
      [$clone findITerm GCLK] connect $net
      foreach entry $group {
        set iterm [lindex $entry 2]
        $iterm disconnect
        $iterm connect $net
      }
      $clone setLocation {*}$centre
      $clone setPlacementStatus PLACED
    }
    incr copy
  }
  return $copies
}

if {[info exists root_gate_max_loads]} {
  set root_gates {}
  foreach inst [$block getInsts] {
    if {[string match $root_gate_pattern [$inst getName]]} { lappend root_gates $inst }
  }
  foreach inst $root_gates {
    set copies [copy_clock_gate $inst $root_gate_max_loads $root_gate_max_gate_loads]
    if {$copies} { puts "clock_tree: [$inst getName] shared by $copies copies" }
  }
  detailed_placement
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size

if {[llength $partition_pins]} {
  source flow/clock_trunk.tcl
}

# Port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
if {[llength $partition_pins]} {
  balance_trunk $partition_pins ss
}
estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin
add_macro_hold_margin $macro_hold_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 7_clock_tree
save_stage 7_clock_tree
