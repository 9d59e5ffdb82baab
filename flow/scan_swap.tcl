# ============================================================================
# scan_swap.tcl
# Replace every flop with its scan twin
# ============================================================================

source flow/common.tcl
open_stage 2_power_grid

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan enable net
# ----------------------------------------------------------------------------

set scan_en_port [$block findBTerm scan_en]
set scan_en_net  [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en_port connect $scan_en_net
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# ASAP7's SDFH stores D on QN like DFFHQN, so function is unchanged with
# scan_en low. The new cell takes the old name, which equivalence and
# sign-off pair with the RTL's register.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_([RL])$} $master_name -> drive vt]} {
    if {[string match DFF* $master_name] || [string match SDF* $master_name]} {
      lappend refused "[$inst getName] ($master_name)"
    }
    continue
  }
  set name  [$inst getName]
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  if {$group ne "NULL"} { $group addInst $scan_inst }
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
  incr swapped
}
if {[llength $refused]} {
  error "scan_swap: flops without a scan twin: [lrange $refused 0 9]"
}
global_connect
puts "scan_swap: $swapped flops replaced"
save_stage 3_scan_swap
