# ============================================================================
# ingress.tcl
# Ingress partition settings by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline and core inset (um); the outline holds the final revision at 58 %
set die_width        146.124
set die_height        51.840
set core_inset_x       1.080
set core_inset_y       0.540
set target_util       50.0
set macro_style      none

# Pin sides by interface: banks 0 and 1 lie north, banks 2 and 3 south.
# Buses with a slice a bank split by bank; the shared payloads of W data and
# allocation leave south beside the W channel, the snoop status north.
set bank_buses {alloc_valid wd_valid wd_credit snp_valid free_valid free_entry done_valid done_wnum done_resp}
set bank_sides {top top bottom bottom}
set pin_sides {
  top    {snp0_* snp1_* sdt0_* sdt1_* snp_*}
  bottom {s_* alloc_* wd_*}
  left   {clk rst_n scan_en test_mode scan_in* scan_out* cfg_*}
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set strap_pitch        5.400
set supply_pin_layer   M6

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_first_chain   0
set scan_groups        {clk 4}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density      0.60

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set clock_root_buffer  BUFx12_ASAP7_75t_R
set clock_buffers      {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_max_skew     30
set clock_cluster_size 24
set hold_margin        10
set macro_hold_margin  40
set routed_hold_margin 5
set hold_setup_margin  0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_adjustment   0.25
