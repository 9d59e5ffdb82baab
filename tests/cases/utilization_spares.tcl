# ============================================================================
# utilization_spares.tcl
# Routed layouts with a broken spare set or revision bit
# ============================================================================

# CASE short: a bank spare set loses its NOR2. CASE output: a bank spare
# drives a net. CASE apart: a revision bit's high tie leaves its low tie.
set case $::env(CASE)
set level [expr {$case eq "apart" ? "iocb_top" : "merge_bank"}]
read_db build/$level/[expr {$level eq "iocb_top" ? "10_eco" : "9_fill"}].odb
set block [ord::get_db_block]

switch -- $case {
  short {
    set spare [$block findInst spare_3_4]
    $spare setDoNotTouch 0
    [$block findNet spare_3_low] setDoNotTouch 0
    odb::dbInst_destroy $spare
  }
  output {
    set net [odb::dbNet_create $block spare_case_net]
    foreach name {spare_3_4 spare_4_4} { [$block findInst $name] setDoNotTouch 0 }
    foreach name {spare_3_low spare_4_low} { [$block findNet $name] setDoNotTouch 0 }
    [[$block findInst spare_3_4] findITerm Y] connect $net
    [[$block findInst spare_4_4] findITerm A] disconnect
    [[$block findInst spare_4_4] findITerm A] connect $net
  }
  apart {
    set high [$block findInst {u_registers.g_metal_revision\[2\].u_bit.u_tie_high}]
    lassign [$high getLocation] x y
    $high setPlacementStatus PLACED
    $high setLocation $x [expr {$y + 20000}]
  }
}
write_db build/own/cases/utilization_spares_$case.odb
