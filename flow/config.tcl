# ============================================================================
# config.tcl
# Kit, libraries and layers shared by every stage
# ============================================================================

# ----------------------------------------------------------------------------
# Level and folders
# ----------------------------------------------------------------------------

set level      $::env(LEVEL)
set build_dir  $::env(BUILD_DIR)
set platform   $::env(FLOW_HOME)/platforms/asap7
set lib_dir    $platform/lib/NLDM

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

set tech_lef   $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs  [list \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set macro_masters {fakeregfile_64x64 fakeregfile_128x64}
set macro_lefs [lmap macro $macro_masters { file join $platform lef $macro.lef }]
set macro_libs [lmap macro $macro_masters { file join $lib_dir $macro.lib }]

# Cell libraries by corner, RVT first for the units
proc cell_libs {corner} {
  set libs {}
  foreach vt {RVT LVT} {
    lappend libs \
      $::lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $::lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set site         asap7sc7p5t
set tap_cell     TAPCELL_ASAP7_75t_R
set fill_cells   {}
foreach vt {R L} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
set dont_use     {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICG* SDFL*}
set row_height   0.27
set site_width   0.054

# Spare set for metal-only changes: gates for a small logic fix (the kit has
# no MUX2, so an AO22 with one inverter serves), a buffer and a delay cell
# for timing, a flop for a new state bit, and a high tie. A low tie of its
# own holds the inputs. One set stands in each bin of spare_pitch (um) that
# holds logic, so a cell is at most about one pitch from a set.
set spare_set {
  INVx1_ASAP7_75t_R    2
  NAND2x1_ASAP7_75t_R  1
  NOR2x1_ASAP7_75t_R   1
  AOI21x1_ASAP7_75t_R  1
  OAI21x1_ASAP7_75t_R  1
  AO22x1_ASAP7_75t_R   1
  XOR2x1_ASAP7_75t_R   1
  BUFx2_ASAP7_75t_R    1
  HB1xp67_ASAP7_75t_R  1
  DFFHQNx1_ASAP7_75t_R 1
  TIEHIx1_ASAP7_75t_R  1
}
set spare_pitch  24.0
set spare_spread 10.0
set spare_clock  clk

# Low ties of the ID's metal revision bits; each has a high tie beside it
set revision_tie_pattern *g_metal_revision*.u_tie_low

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layers   M2-M6
set clock_layers    M4-M6
if {$level eq "iocb_top"} {
  set signal_layers M2-M7
  set clock_layers  M4-M7
}

# Keep-outs that hold the router to the design rule manual's M1 to M3 gaps
# where the technology LEF gives it less (um): beside the short sides of the
# supply vias' M3 (25 nm tip to side, less the LEF's 18 nm spacing), and
# around a partition at the top (31 nm tip to tip)
set via_side_reach     0.007
set partition_keepout  0.031

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Setup slack that every setup repair aims for (ps); a level may ask more
set setup_margin 0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Side of a port: the first pattern of pin_sides that its name matches. A
# bit of a bus in bank_buses (one equal slice a bank, bank 0 first) takes
# bank_sides' side of its bank.
proc pin_side {block name} {
  if {[info exists ::bank_buses] && [regexp {^(\w+)\[([0-9]+)\]$} $name -> bus bit] && $bus in $::bank_buses} {
    set width 0
    foreach bterm [$block getBTerms] {
      if {[string match "$bus\\\[*" [$bterm getName]]} { incr width }
    }
    return [lindex $::bank_sides [expr {$bit / ($width / [llength $::bank_sides])}]]
  }
  foreach {side patterns} $::pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { return $side }
    }
  }
  return ""
}
