..
   ============================================================================
   floorplan.rst
   Die, partition outlines, pins and power grid
   ============================================================================

Floorplan
=========

1. Die
------

The bridge is a portrait die of 168.924 um by 337.848 um, twice as high as it
is wide. Its five partitions are full-width strips stacked from north to
south in the order of the data flow: the snoop ports and their router lie
north, the ACE-Lite slave south, and the ingress in the middle, where both
reach it. Banks 2 and 3 are mirrored about the x axis (MX), so that the
write-data edge of every bank faces the ingress. The strips are listed below
from north to south.

=============  ==========  ===========  ========  ==========
Instance       Master      Orientation  Height    Lower y
=============  ==========  ===========  ========  ==========
``u_bank0``    merge_bank  R0           61.56 um  265.152 um
``u_bank1``    merge_bank  R0           61.56 um  199.296 um
``u_ingress``  ingress     R0           51.84 um  143.040 um
``u_bank2``    merge_bank  MX           61.56 um  77.088 um
``u_bank3``    merge_bank  MX           61.56 um  11.232 um
=============  ==========  ===========  ========  ==========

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
North margin     11.24 um  Snoop port slices, snoop data router,
                           tag queue of snoop port 0
South margin     11.24 um  ACE-Lite slices
East margin      12.00 um  Bank arbiter, AXI write master and its slices,
                           tag queue of snoop port 1
West margin      10.80 um  APB bridge, register file, reset synchronizers
Channels (4)     4.32 um   Repeaters, drops of the M7 buses to the pins
===============  ========  =============================================

The partition width is the die width less both side margins,
168.924 - 10.80 - 12.00 = 146.124 um. The height of the die is then
4 x 61.56 + 51.84 + 4 x 4.32 + 2 x 11.244 = 337.848 um, exactly twice the
width. The width is the one for which the partitions' core areas of section
3, stacked with these margins and channels, give a 2:1 die. The east margin
is the widest, because the commit and read data of all four banks meet the
AXI master there.
The north-south buses of the top (write data, snoop data, AC and CR,
the ACE-Lite relay) run on M7 over the strips and drop to the partition
pins in the channels.

The partitions' abstracts grow their own shapes by two spacings and leave
the rest of M4 to M6 open, so the top's wires also cross the strips on the
tracks that a partition does not use (most of M4 to M6). M1 to M3 are
obstructed at the top over each partition and 31 nm beyond its outline, the
longest M1 to M3 spacing of the design rule manual (tip to tip): the
abstracts draw a partition's M1 to M3 as one solid shape, so the router
cannot see the gaps between the partition's wire ends. The partitions' pins
are on M4 to M6, and the top's cells keep the macro halo from them. Blocked
whole, the
strips left the top's horizontal wires 40 um of the die's height, and its
global route overflowed. Their obstructions are cleared 0.1 um beside each
signal pin, where the grown wires of neighbouring pins would else reach
over the pin, and every routed signal and supply shape of the partition is
then obstructed as drawn, the pin's own net aside within 0.1 um of the pin.
The clearance covers a pin's sides and the edge that it stands on, not the
partition's side of its inner end. The metal layers below and above each
pin are obstructed over the pin and its clearance, and the pin's own layer
round a notch behind its inner end, so that the top reaches each pin on
the pin's layer from outside the partition: a via of the top onto a pin had
stood 11 to 30 nm from the partition's own via on it, against 33 nm, and
wires of the top between the pins broke the M3 corner and M6 end rules
(``runs/top_signoff_3.rst``). The notch, 0.05 um deep and 0.035 um wider
than the pin on each side, is free of the grown shapes, so that no
obstruction stands within the end-of-line keep-out of a top wire that ends
on the pin (``runs/top_signoff_4.rst``). The top's own supply straps are kept off the
strips.

The units of the top are held to their margins by regions during global
placement, found by their instance names. A cell joins the unit with the
longest matching name, and a gate whose grouped neighbours all lie in one
unit joins that unit too, because synthesis names only registers and clock
gates after their unit. The regions are listed below. They are removed
before the repair after placement, so that new buffers stand where their
paths need them.

==============================  ==================  ============================
Unit                            Margin              Contents
==============================  ==================  ============================
``u_north``                     north               Snoop port slices, router,
                                                    tag queue of port 0
``u_north.u_router.u_tags1``    east, 240-326 um    Tag queue of port 1
``u_south``                     south               ACE-Lite slices
``u_east``                      east, 105-235 um    Arbiter, commit queues, read
                                                    merge, W buffer, AXI slices
==============================  ==================  ============================

The north margin cannot hold both tag queues beside the slices and the
router, so the queue of port 1 stands at the north end of the east margin,
where only bank0's read bus runs. The APB bridge and the register file need
no region, since their pins keep them west.

3. Partition outlines
---------------------

Each outline is sized from the placed area after scan, clock tree, hold
repair and routing repair, not from the synthesized area. The banks hold 24
lines (``LINES_PER_BANK``), so their register files are two
``fakeregfile_128x64``. The figures that size the outlines, from runs
base-24-c and final-24-c, are listed below.

================================  ============  ============
Figure                            merge_bank    ingress
================================  ============  ============
Synthesized cells                 18,980        19,284
Synthesized area                  3,626 um2     2,837 um2
Placed cells with scan and taps   3,699 um2     3,360 um2
Routed cells with taps            4,073 um2     3,615 um2
Routed cells, final revision      as base       4,056 um2
Register files (2 macros)         562 um2       none
Core (143.964 um wide)            8,707 um2     7,308 um2
Utilization target                54 %          50 % (58 % final)
Routed utilization                53.2 %        49.5 % (55.5 % final)
Outline (1.08 um and 0.54 um      146.124 x     146.124 x
core insets)                      61.56 um      51.84 um
================================  ============  ============

The clock tree, hold buffers and repair add 7 to 10 % to the placed cell
area. The bank's core was sized for about 53.5 % routed, under the target,
to leave room for the hold buffers that the top may add at its inputs.
The ingress core must hold the base revision at 50 % and the final one at
58 %. The regulator adds 12 % to the routed cells, less than the 16 % by
which the targets differ, so the base revision sets the core: 3,615 um2 at
50 % needs 7,230 um2, or 50.22 um of core height, which the earlier outline
of 51.30 um met with no margin left (50.03 % routed). The core is two rows
higher (50.76 um), which leaves half a point for the repairs of a later
layout. The two rows come from the north and south margins.

4. Register files in the bank
-----------------------------

The two ``fakeregfile_128x64`` macros (8.36 um by 33.6 um) stand side by
side near the east edge, flush with the north edge of the core, in R0. Their
pins are on M4 along their west edge and face the entry table and the write
port. Their placement is given below.

=============================  ========  ==================================
Item                           Value     Reason
=============================  ========  ==================================
Space east of the east macro   5.40 um   Read data and commit registers
                                         beside the east pins
Pin halo (west of each)        4.32 um   Room for about five hold buffers
                                         for each of the 144 inputs
Keep-out around each macro     1.08 um   Pin access and the macro grid
=============================  ========  ==================================

The pin halo is a soft blockage: global placement leaves it free, and hold
repair and legalizing fill it. With the macros flush north, the rows under
them are whole, and only rows beside the macros are cut.

The register file's own M4 supply stripes start 0.024 um from its M4 pins,
so a via straight onto a pin breaks spacing. Each macro's x origin is
therefore 0.216 um past a multiple of 0.432 um: on the site grid, with
every M5 track clear of the pins, so that the router reaches them from the
side. At an origin where an M5 track crossed the pins, the bank ended with
336 routing violations at the pins; with this rule it routes clean.

5. Pins
-------

Pins of vertical edges are on M4 and M6, pins of horizontal edges on M5.
Every level puts its M6 tracks at an offset of 0.012 um, like M4 and M5,
in place of the kit's 0.016 um. Only then can a bank mirrored about the x
axis keep both its M4 and its M6 pins on the top's tracks.

The floorplan script gives each port the side of the first pattern that its
name matches, and fails on a port that matches none. At the ingress, a bus
with one slice for each bank (``alloc_valid``, ``wd_valid``, ``wd_credit``,
``snp_valid``, ``free_valid``, ``free_entry``, ``done_valid``,
``done_wnum``, ``done_resp``) is split by bank: the slices of banks 0 and 1
leave north, those of banks 2 and 3 south. The sides are listed below in
each level's own frame.

==========  ======  ==========================================================
Level       Side    Interfaces
==========  ======  ==========================================================
merge_bank  south   ``alloc_ wd_ snp_ sd_ free_ done_up_`` (faces the ingress)
merge_bank  east    ``cm_ rd_``, ``done_valid done_trk done_resp``, in the
                    30 um nearest the ingress
merge_bank  west    clock, reset, scan
ingress     north   ``snp0_ snp1_ sdt0_ sdt1_ snp_``, slices of banks 0 and 1
ingress     south   ``s_``, ``alloc_ wd_`` payload, slices of banks 2 and 3
ingress     west    clock, reset, scan, ``cfg_``
iocb_top    north   ``snp0_ snp1_``
iocb_top    south   ``s_``
iocb_top    east    ``m_``, from y = 125 um to 215 um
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

The vias from the M2 rails to the M5 straps leave an M3 shape 80 to 90 nm
wide and 28 to 34 nm tall at each crossing. Its sides are short edges, so
the ASAP7 design rule manual wants 25 nm from them to the side of a wire
(M3.S.2, tip to side; section *M1-M3 Design Rules*), where the technology
LEF gives the router 18 nm. Every level therefore obstructs M3 over 7 nm
beside both sides of each such shape, over its height: with the LEF's 18 nm
from the obstruction, no wire comes nearer than 25 nm. This costs the one
track beside each side of a strap's vias.

7. Scan chains
--------------

Every flop is swapped for its SDFH twin after the floorplan and stitched by
placed location after global placement. In a partition the chains snake
west to east and back in bands of four rows. At the top, where the flops
stand in the margins around the strips, a chain follows the ring of
margins instead (the west margin northwards, the north margin eastwards,
the east margin southwards and the south margin westwards), so that no
link crosses a strip. The chains are listed below.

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

8. Spare cells
--------------

Every level carries spare cells, so that a fix found on silicon can be made
by a change of metal and vias alone. They are placed in sets, one set in
each bin of 24 by 24 um of the core that holds logic cells or macro pins, at
the centre of that logic, after global placement and ahead of the repairs.
A centre that falls on a macro or a partition moves to the bin's logic cell
nearest it. At the top this puts the sets in the port slices, the channels
and the margins, since the partitions hold no logic of the top. A set that
legalization splits by more than 10 um, as in a full channel, is placed
again whole beside its flop. The sets and the revision ties are then fixed
in place for the later stages. Each set holds the cells listed in the
following table.

=========================  =====  ===========================================
Cell                       Count  Use
=========================  =====  ===========================================
``INVx1``                  2      inverter, and with ``AO22x1`` a multiplexer
``NAND2x1``, ``NOR2x1``    1, 1   small logic fix
``AOI21x1``, ``OAI21x1``   1, 1   small logic fix
``AO22x1``                 1      multiplexer (the kit has no MUX2) or OR
``XOR2x1``                 1      small logic fix
``BUFx2``                  1      setup fix, long wire
``HB1xp67``                1      hold fix
``DFFHQNx1``               1      new state bit
``TIEHIx1``                1      constant 1 for a changed input
``TIELOx1``                1      holds every input of the set
=========================  =====  ===========================================

The inputs of a set are tied to its own low tie and its outputs are left
open. The flop's clock pin is on the level's clock ``clk``, so that the
tree builder takes it as a sink and a change needs no new clock wire. It is
not a scan flop, and no chain passes through it. The gates and ties are
kept from the repairs, the flop is not, since a kept flop stops the tree
builder.

The pitch sets the reach. A set stands at the centre of its bin's logic, so
that any logic cell is at most about one and a half pitches, 36 um, from a
whole set, at the core's corners. A 36 um wire on M2 and M3 adds about 6 fF
and 1.2 kOhm, which the spare ``BUFx2`` drives in about 24 ps more at SS
(3.2 ps/fF in its SS table, and half the wire's RC). A change that takes
such a wire therefore still meets the setup slack that each level keeps at
sign-off. A finer pitch would not fit the partitions' utilization limits,
which leave a few tens of um2 free. The own check utilization fails a level
where a set is not whole, an input is not tied, an output is connected, or
a logic cell is farther than 36 um from a whole set.

The four bits of the ID register's metal revision each read one of two tie
cells (``TIELOx1`` and ``TIEHIx1``) that stand side by side in the top. The
layout puts each high tie beside its low tie, and the own check fails where
they are apart or where a bit is driven by both or neither.
