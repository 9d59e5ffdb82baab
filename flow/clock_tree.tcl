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

# A root clock gate opens on valids straight from the ports, and the tree
# clocks it ahead of its registers by its own subtree, some 340 ps, which
# left its enable 4 to 37 ps short of the port budget. A gate with more than
# root_gate_max_loads loads is copied, each copy taking the loads of one
# stretch of its margin, so that each subtree is shallower and the copies
# are clocked later. The copies share the gate's clock, enable and test
# enable.
if {[info exists root_gate_max_loads]} {
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![string match $root_gate_pattern [$inst getName]]} continue
    set gated_net [[$inst findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    set copies [expr {int(ceil(double([llength $loads]) / $root_gate_max_loads))}]
    if {$copies < 2} continue

    # Loads in order along the longer side of their box
    set box [$gated_net getTermBBox]
    set axis [expr {[$box getDX] >= [$box getDY] ? 0 : 1}]
    set keyed {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      lappend keyed [list [expr {$axis == 0 ? $x : $y}] $iterm $x $y]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set share [expr {int(ceil(double([llength $keyed]) / $copies))}]

    for {set copy 1} {$copy < $copies} {incr copy} {
      set group [lrange $keyed [expr {$copy * $share}] [expr {($copy + 1) * $share - 1}]]
      set name "[$inst getName]_copy$copy"
      set clone [odb::dbInst_create $block [$inst getMaster] $name]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block ${name}_clock]
      [$clone findITerm GCLK] connect $net
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        lassign $entry key iterm x y
        $iterm disconnect
        $iterm connect $net
        incr sum_x $x
        incr sum_y $y
      }
      $clone setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $clone setPlacementStatus PLACED
    }
    puts "clock_tree: [$inst getName] shared by $copies copies, [llength $loads] loads"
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

repair_timing -setup -setup_margin 0
add_macro_hold_margin $macro_hold_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 7_clock_tree
save_stage 7_clock_tree
