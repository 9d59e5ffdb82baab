# ============================================================================
# iocb_top.tcl
# Bridge top settings by flow stage
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Outline (um): a portrait 2:1 die; partitions are full-width strips
set die_width        168.924
set die_height       337.848
set core_inset_x       1.080
set core_inset_y       0.540
set macro_style      partitions

# Margins and channels around the strips (um)
set margin_west       10.800
set margin_south      11.244
set channel            4.320
set macro_halo         0.540

# Strips from north to south by master. Instances of one master fill its
# slots in name order; a strip south of the ingress is mirrored about the
# x axis so that its write-data edge faces the ingress.
set partition_stack {
  merge_bank R0
  merge_bank R0
  ingress    R0
  merge_bank MX
  merge_bank MX
}

# Units of the top and the margin that holds each; a stretch of a margin is
# given in um along it. The north margin cannot hold both snoop tag queues
# beside the port slices and the router, so the queue of port 1 stands at
# the north end of the east margin, where only bank0's read bus runs. The
# APB bridge and the register file need no region: their pins and the clock
# and scan buffers keep them west.
set unit_regions {
  u_north                   north
  u_north.u_router.u_tags1  east:240-326
  u_south                   south
  u_east                    east:105-235
}

# Gates join the unit of their neighbours in this many rounds, over nets of
# at most this many pins
set group_rounds      4
set max_group_fanout  24

# Pin sides by interface; the AXI master's pins stand beside the ingress
# and the arbiter
set pin_sides {
  bottom         {s_*}
  top            {snp0_* snp1_*}
  right:125-215  {m_*}
  left   {apb_* clk rst_n pclk presetn scan_en test_mode scan_in* scan_out*}
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set strap_pitch        5.400
set supply_pin_layer   M9
array set mesh_pitch {
  M7   10.800
  M8   21.600
  M9   21.600
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains 0 to 19 lie in the partitions; the top's own follow
set scan_first_chain  20
set scan_groups        {clk 3 pclk 1}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# A high target keeps each unit compact inside its margin; spread out, the
# tag queues' broadcast wires of the north margin missed by 200 ps
set place_density      0.80

# No repair buffers nets against crosstalk, for which no limit asks
set crosstalk_repair   0

# Buffers between each reset pin and its synchronizer, for shift-mode hold
set reset_buffer       BUFx2_ASAP7_75t_R
set reset_port_buffers {rst_n 2 presetn 2}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set clock_root_buffer  BUFx12_ASAP7_75t_R
set clock_buffers      {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_max_skew     30

# Small leaf clusters suit the thin margins: they cut the median register
# latency at SS from 850 to 689 ps
set clock_cluster_size 12

# The partitions' registers see the clock about 400 ps after their pin at
# SS (bank 401 to 415 ps), so the top's registers wait that long behind the
# partition trunk
set partition_clock_buffer  BUFx12_ASAP7_75t_R
set trunk_delay_buffer      BUFx4_ASAP7_75t_R
set partition_clock_latency 400

# Root clock gates whose enables come from the ports are copied beyond 70
# loads, with at most 12 of the unit's inner gates to a copy: with one clock
# tree level below such a copy instead of two or three, the trial layouts
# clocked these copies at 381 to 401 ps against 307 to 358 ps at SS
# (runs/root_gate_enable.rst)
set root_gate_pattern        u_*.u_root_gate.u_icg
set root_gate_max_loads      70
set root_gate_max_gate_loads 12

# Setup repair aims this much past zero, since the views handed over carry
# the layout tool's extraction and sign-off its own, which differ by up to
# 23 ps
set setup_margin       20

set hold_margin        10
set macro_hold_margin  40

# Hold margins measured against sign-off and flat timing at FF
# (runs/hold_correlation.rst). The views put the inputs' budget reference
# up to 20 ps later than the flat design does, so the data inputs get that
# much more hold in the flow. The global-route estimate reads the top's
# register clocks some 50 ps late at FF, so its hold repair keeps 20 ps of
# setup, where the buffers it adds would otherwise take the final top's
# last setup slack. The router's extraction reads hold within 3.4 ps of
# sign-off's, which the routed margin covers.
set routed_hold_margin 5
set port_hold_margin   20
set hold_setup_margin  20

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route_adjustment   0.25

# ----------------------------------------------------------------------------
# Metal-only changes
# ----------------------------------------------------------------------------

# Tie cells of the ID's metal revision bits, * for the bit
set revision_bit_low   {u_registers.g_metal_revision\[*\].u_bit.u_tie_low}
set revision_bit_high  {u_registers.g_metal_revision\[*\].u_bit.u_tie_high}
