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
