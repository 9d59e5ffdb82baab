# ============================================================================
# synth.tcl
# Synthesis of one level to ASAP7 gates
# ============================================================================

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

# argv: level, output folder, then the level's sources in order
set level   [lindex $argv 0]
set out_dir [lindex $argv 1]
set sources [lrange $argv 2 end]
set threads [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# RVT comes first and sets the units (ps, fF). SLVT is left out.
set cell_libs {}
foreach vt {R L} {
  set tag [expr {$vt eq "R" ? "RVT" : "LVT"}]
  lappend cell_libs \
    $lib_dir/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
}
read_liberty {*}$cell_libs

# Hardened partitions at the top, then the macros last (their units are ns)
set boxes {fakeregfile_64x64 fakeregfile_128x64}
if {$level eq "iocb_top"} {
  foreach block {merge_bank ingress} {
    read_liberty $env(BLOCK_VIEWS)/$block.slow.lib
    lappend boxes $block
  }
}
foreach box {fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $lib_dir/$box.lib
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

# Every register must have a scan twin (DFFHQN to SDFH), so flops with a Q
# output, falling-edge, set-reset and scan flops, latches and clock gates are
# barred. Instantiated clock gates stay as written.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL* ICG*
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set_thread_count $threads
set blackbox_args {}
foreach box $boxes {
  lappend blackbox_args -blackbox $box
}
read_rtl -top $level -include rtl/common {*}$blackbox_args {*}$sources

# Registers keep their names and stay one to one with the RTL, so that
# sign-off's register check can pair them. REGISTER_POLICY=free lets
# synthesis drop and join registers, for area studies only, because
# sign-off cannot pair the registers of such a netlist.
set register_policy [expr {[info exists env(REGISTER_POLICY)] ? $env(REGISTER_POLICY) : "keep"}]
if {$register_policy eq "keep"} {
  set_register_policy keep
  set_keep_registers
} elseif {$register_policy eq "free"} {
  set_register_policy free
} else {
  error "REGISTER_POLICY is $register_policy, not keep or free"
}
set_design_rules -same_polarity

# ----------------------------------------------------------------------------
# Constraints and build
# ----------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff constraints/$level.sdc
synthesize -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_netlist $out_dir/synth.v
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
