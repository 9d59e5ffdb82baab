# ============================================================================
# iocb_top.sdc
# Bridge top constraints by clock and interface
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# The flow reads this file with scan_en and test_mode free, so that shift
# paths get hold repair. Sign-off reads it through the per-mode files.
if {![info exists ::sdc_mode]} {
  set ::sdc_mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]
}
source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set clk_period [expr {$::sdc_mode eq "shift" ? 10000.0 : 1250.0}]
create_clock -name clk  -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000.0     [get_ports pclk]
set_clock_uncertainty -setup 40 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8   [get_clocks {clk pclk}]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

switch $::sdc_mode {
  func {
    # Functional mode: scan enable and clock gate test enable held low
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
  }
  shift {
    # Shift mode: chains shift, clock gates open, reset synchronizers bypassed
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
  }
}

# ----------------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]

# ----------------------------------------------------------------------------
# Interface: ACE-Lite slave (south edge)
# ----------------------------------------------------------------------------

set core [at_mean_arrival clk]
set ace_in  [get_ports {s_awvalid s_awid* s_awaddr* s_awlen* s_awsize* s_awburst* s_awlock s_awcache* s_awprot* s_awqos* s_awregion* s_awsnoop* s_awdomain* s_awbar* s_wvalid s_wdata* s_wstrb* s_wlast s_bready}]
set ace_out [get_ports {s_awready s_wready s_bvalid s_bid* s_bresp*}]
set_input_delay  {*}$core -max 560 $ace_in
set_input_delay  {*}$core -min 0   $ace_in
set_output_delay {*}$core -max 560 $ace_out
set_output_delay {*}$core -min 0   $ace_out

# ----------------------------------------------------------------------------
# Interface: snoop ports 0 and 1 (north edge)
# ----------------------------------------------------------------------------

set snoop_in  [get_ports {snp0_acready snp0_crvalid snp0_crresp* snp0_cdvalid snp0_cddata* snp0_cdlast
                          snp1_acready snp1_crvalid snp1_crresp* snp1_cdvalid snp1_cddata* snp1_cdlast}]
set snoop_out [get_ports {snp0_acvalid snp0_acaddr* snp0_acsnoop* snp0_acprot* snp0_crready snp0_cdready
                          snp1_acvalid snp1_acaddr* snp1_acsnoop* snp1_acprot* snp1_crready snp1_cdready}]
set_input_delay  {*}$core -max 680 $snoop_in
set_input_delay  {*}$core -min 0   $snoop_in
set_output_delay {*}$core -max 680 $snoop_out
set_output_delay {*}$core -min 0   $snoop_out

# ----------------------------------------------------------------------------
# Interface: AXI4 write master (east edge)
# ----------------------------------------------------------------------------

set axi_in  [get_ports {m_awready m_wready m_bvalid m_bid* m_bresp*}]
set axi_out [get_ports {m_awvalid m_awid* m_awaddr* m_awlen* m_awsize* m_awburst* m_awlock m_awcache* m_awprot* m_awqos* m_awregion*
                        m_wvalid m_wdata* m_wstrb* m_wlast m_bready}]
set_input_delay  {*}$core -max 440 $axi_in
set_input_delay  {*}$core -min 0   $axi_in
set_output_delay {*}$core -max 440 $axi_out
set_output_delay {*}$core -min 0   $axi_out

# ----------------------------------------------------------------------------
# Interface: APB (west edge, pclk)
# ----------------------------------------------------------------------------

set apb [at_mean_arrival pclk]
set apb_in  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay  {*}$apb -max 4000 $apb_in
set_input_delay  {*}$apb -min 0    $apb_in
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0    $apb_out

# ----------------------------------------------------------------------------
# Interface: scan (west edge)
# ----------------------------------------------------------------------------

# Chain 23 holds the APB-side registers and shifts on pclk
set scan_budget [expr {0.4 * $clk_period}]
set core_scan_names {}
for {set chain 0} {$chain < 23} {incr chain} {
  lappend core_scan_names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set core_scan_in  [get_ports [lsearch -all -inline $core_scan_names scan_in*]]
set core_scan_out [get_ports [lsearch -all -inline $core_scan_names scan_out*]]
set_input_delay  {*}$core -max $scan_budget $core_scan_in
set_input_delay  {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max $scan_budget $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay  {*}$apb -max 4000 [get_ports {scan_in[23]}]
set_input_delay  {*}$apb -min 0 [get_ports {scan_in[23]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[23]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[23]}]

# The flow leaves the test controls free, only so that shift paths get hold
# repair. Both are static in a functional cycle and reach every register of
# the die. scan_en changes between shift and capture at the shift period,
# eight core periods, so its paths get eight cycles here.
if {$::sdc_mode eq "flow"} {
  set_input_delay {*}$core -max 0 [get_ports {scan_en test_mode}]
  set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
  set_multicycle_path -setup 8 -from [get_ports scan_en]
  set_multicycle_path -hold 7 -from [get_ports scan_en]

  # The flow times the top on the partitions' views, where the port budgets
  # count from the mean clock arrival of the top's own registers. Over every
  # register of the flat design that mean lies up to 20 ps earlier at FF, so
  # inputs reach their registers sooner than the flow sees. The flow's hold
  # budget of the data inputs, which load the port slices' registers from
  # the pins, is lowered by the level's port_hold_margin. The handshakes
  # also reach clock gate enables, whose setup the extra buffers would take.
  set data_in [get_ports {s_awid* s_awaddr* s_awlen* s_awsize* s_awburst* s_awlock s_awcache* s_awprot* s_awqos* s_awregion*
                          s_awsnoop* s_awdomain* s_awbar* s_wdata* s_wstrb* s_wlast
                          snp0_crresp* snp0_cddata* snp0_cdlast snp1_crresp* snp1_cddata* snp1_cdlast m_bid* m_bresp*}]
  set_input_delay {*}$core -min [expr {-$::port_hold_margin}] [concat $data_in $core_scan_in]
}

# ----------------------------------------------------------------------------
# Resets (west edge)
# ----------------------------------------------------------------------------

if {$::sdc_mode eq "shift"} {
  # Scan control drives the resets straight from the pins
  set_input_delay {*}$core -max $scan_budget [get_ports rst_n]
  set_input_delay {*}$core -min 0 [get_ports rst_n]
  set_input_delay {*}$apb -max 4000 [get_ports presetn]
  set_input_delay {*}$apb -min 0 [get_ports presetn]
} else {
  # Both resets are asynchronous at the pins and reach two-flop
  # synchronizers, so they get a bound in place of a budget, and no hold.
  # The zero input delay only gives the bound a start.
  set_input_delay {*}$core 0 [get_ports rst_n]
  set_input_delay {*}$apb 0 [get_ports presetn]
  set_max_delay -ignore_clock_latency 1250 -from [get_ports rst_n]
  set_max_delay -ignore_clock_latency 1250 -from [get_ports presetn]

  # The flow keeps the hold check of both resets, since shift mode drives
  # them straight from the pins
  if {$::sdc_mode eq "func"} {
    set_false_path -hold -from [get_ports rst_n]
    set_false_path -hold -from [get_ports presetn]
  } else {
    set_input_delay {*}$core -min [expr {-$::port_hold_margin}] [get_ports rst_n]
  }
}

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------

# The APB bridge and the register file exchange a four-phase request and
# acknowledge through two-flop synchronizers. The request data is held from
# its launch until the next one, and the result data from the acknowledge
# until the next access finishes, through a reset of either side; only the
# result's error bit changes under a core reset, and either value is right
# for the access it cuts. The paths keep a bound of one core period, without
# clock latency, and no hold check.
set_max_delay -ignore_clock_latency 1250 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 1250 -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
