# ============================================================================
# utilization_crowded.tcl
# Routed bank crowded with SLVT buffers
# ============================================================================

read_db build/merge_bank/9_fill.odb
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Each buffer is 0.3 um2, so 9,000 of them add about six points
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
for {set i 0} {$i < 9000} {incr i} {
  odb::dbInst_create $block $master crowded_$i
}
write_db build/own/cases/utilization_crowded.odb
