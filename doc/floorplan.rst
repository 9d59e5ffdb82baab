..
   ============================================================================
   floorplan.rst
   Die, partition outlines, pins and power grid
   ============================================================================

Floorplan
=========

1. Die
------

The bridge is a portrait die of 146.88 um by 293.76 um, twice as high as it
is wide. Its five partitions are full-width strips stacked from north to
south in the order of the data flow: the snoop ports and their router lie
north, the ACE-Lite slave south, and the ingress in the middle, where both
reach it. Banks 2 and 3 are mirrored about the x axis (MX), so that the
write-data edge of every bank faces the ingress. The strips are listed below
from north to south.

=============  ==========  ===========  ========  =========
Instance       Master      Orientation  Height    Lower y
=============  ==========  ===========  ========  =========
``u_bank0``    merge_bank  R0           51.30 um  231.39 um
``u_bank1``    merge_bank  R0           51.30 um  175.77 um
``u_ingress``  ingress     R0           49.14 um  122.31 um
``u_bank2``    merge_bank  MX           51.30 um  66.69 um
``u_bank3``    merge_bank  MX           51.30 um  11.07 um
=============  ==========  ===========  ========  =========

The floorplan script finds the partitions by their master and takes the
instances of one master in name order. The placer moves each strip by less
than a track pitch so that its pins lie on the top's tracks.

2. Margins and channels
-----------------------

The top's own cells stand in the margins and in the channels between the
strips. Their widths and contents are given below. None is wider than
12 um.

===============  ========  =============================================
Area             Width     Contents
===============  ========  =============================================
North margin     11.07 um  Snoop port slices, snoop data router
South margin     11.07 um  ACE-Lite slices
East margin      10.80 um  Bank arbiter, AXI write master and its slices
West margin      10.80 um  APB bridge, register file, reset synchronizers
Channels (4)     4.32 um   Repeaters, drops of the M7 buses to the pins
===============  ========  =============================================

The partition width is the die width less both side margins,
146.88 - 2 x 10.80 = 125.28 um. The height of the die is then
4 x 51.30 + 49.14 + 4 x 4.32 + 2 x 11.07 = 293.76 um, exactly twice the
width. The north-south buses of the top (write data, snoop data, AC and CR,
the ACE-Lite relay) run on M7 over the strips and drop to the partition
pins in the channels.

3. Partition outlines
---------------------

Each outline is sized from the placed area after scan, clock tree, hold
repair and routing repair, not from the synthesized area. The figures that
size them are listed below.

================================  ============  ============
Figure                            merge_bank    ingress
================================  ============  ============
Synthesized cells                 12,699        15,481
Synthesized area                  2,546 um2     2,312 um2
Placed area with scan and taps    2,565 um2     2,757 um2
Routed area with taps             2,866 um2     (open)
Register file area (2 macros)     468 um2       none
Core (123.12 um wide)             6,183 um2     5,917 um2
Utilization target                54 %          50 % (58 % final)
Core height                       50.22 um      48.06 um
Outline (with 1.08 um and         125.28 x      125.28 x
0.54 um core insets)              51.30 um      49.14 um
================================  ============  ============

The bank reaches 54 % once routed: the clock tree, hold buffers and
repair add 12 % to its placed cell area. The ingress outline holds the final
revision, whose regulator adds about 16 % to the cells, at 58 %, and the
base revision at about 50 %.

4. Register files in the bank
-----------------------------

The two ``fakeregfile_64x64`` macros (8.36 um by 28 um) stand side by side
near the east edge, flush with the north edge of the core, in R0. Their pins
are on M4 along their west edge and face the entry table and the write port.
The placement of the macros is given below.

===========================  ========  ==================================
Item                         Value     Reason
===========================  ========  ==================================
Space east of the east macro  5.40 um  Read data and commit registers
                                       beside the east pins
Pin halo (west of each)      4.32 um   Room for about five hold buffers
                                       for each of the 142 inputs
Keep-out around each macro   1.08 um   Pin access and the macro grid
===========================  ========  ==================================

The pin halo is a soft blockage: global placement leaves it free, and hold
repair and legalizing fill it. With the macros flush north, the rows under
them are whole, and only rows beside the macros are cut.

5. Pins
-------

Pins of vertical edges are on M4 and M6, pins of horizontal edges on M5.
The floorplan script gives each port the side of the first pattern that its
name matches, and fails on a port that matches none. The sides are listed
below in each level's own frame.

==========  ======  ==========================================================
Level       Side    Interfaces
==========  ======  ==========================================================
merge_bank  south   ``alloc_ wd_ snp_ sd_ free_ done_up_`` (faces the ingress)
merge_bank  east    ``cm_ rd_``, ``done_valid done_trk done_resp``
merge_bank  west    clock, reset, scan
ingress     north   ``snp0_ snp1_ sdt0_ sdt1_ snp_``, bits of banks 0 and 1
ingress     south   ``s_``, ``alloc_ wd_`` payload, bits of banks 2 and 3
ingress     west    clock, reset, scan, ``cfg_``
iocb_top    north   ``snp0_ snp1_``
iocb_top    south   ``s_``
iocb_top    east    ``m_``
iocb_top    west    ``apb_``, clocks, resets, scan
==========  ======  ==========================================================

6. Power grid
-------------

The partitions route on M1 to M6 and have their supply pins on M6. The top
adds M7 stubs and an M8 and M9 mesh, and is fed through its M9 straps. The
grid is listed below.

=====  ========  ========  ========  ==========================================
Layer  Width     Pitch     Level     Use
=====  ========  ========  ========  ==========================================
M1     0.018 um  0.54 um   all       Rails along the rows
M2     0.018 um  0.54 um   all       Rails along the rows
M5     0.120 um  5.40 um   all       Straps, joined to the macros' M4 pins
M6     0.288 um  5.40 um   all       Straps; the partitions' supply pins
M7     0.544 um  10.80 um  top       Stubs onto the partitions' M6 pins
M8     1.600 um  21.60 um  top       Mesh
M9     1.600 um  21.60 um  top       Mesh and the top's supply pins
=====  ========  ========  ========  ==========================================

The vias from M6 to M7 are spread at a cut pitch of 0.078 um and those from
M8 to M9 at 0.114 um, which the deck's via spacing needs.

7. Scan chains
--------------

Every flop is swapped for its SDFH twin after the floorplan and stitched by
placed location after global placement, in bands of four rows that snake
west to east and back. The chains are listed below.

==========  ======  =============  ============================
Level       Chains  Ports          Clock
==========  ======  =============  ============================
merge_bank  4       ``[3:0]``      clk
ingress     4       ``[3:0]``      clk
iocb_top    20      ``[19:0]``     in the partitions
iocb_top    3       ``[22:20]``    clk
iocb_top    1       ``[23]``       pclk
==========  ======  =============  ============================

A synchronizer's first stage always precedes its second stage in a chain,
so that in shift mode too it feeds that flop alone. The chains invert,
because SDFH has only a QN output.
