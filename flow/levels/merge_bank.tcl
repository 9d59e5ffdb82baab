# ============================================================================
# merge_bank.tcl
# Merge bank settings by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline and core inset (um)
set die_width        146.124
set die_height        61.560
set core_inset_x       1.080
set core_inset_y       0.540
set target_util       54.0

# Macros stand side by side against the north core edge, near the east edge,
# pins (west edge) facing the logic. The pin halo holds the hold buffers.
set macro_style      bank
set macro_orient     R0
set macro_pin_halo     4.320
set macro_halo         1.080
# Supply vias are kept this far (um) from the register files' signal pins
set pin_via_keepout    0.200
set macro_east_space   5.400

# Pin sides by interface (frame of bank0 and bank1; banks 2 and 3 are
# mirrored). The commit and read data pins keep to the southern half of the
# east edge, nearest the arbiter beside the ingress.
set pin_sides {
  bottom     {alloc_* wd_* snp_* free_* done_up_* sd_*}
  right:0-30 {cm_* rd_* done_valid done_trk* done_resp*}
  left       {clk rst_n scan_en test_mode scan_in* scan_out*}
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

set place_density      0.62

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
