..
   ============================================================================
   integration.rst
   Integration notes and hand-off views for the SoC
   ============================================================================

===========================================
I/O Coherency Bridge Integration Notes
===========================================

.. sectnum::

The Block
=========

The I/O coherency bridge turns ACE-Lite WriteUnique and WriteLineUnique
transactions from the I/O NoC into snooped line writes to the system cache. It
takes the writes on its south edge, snoops the two CPU clusters on its north
edge, writes 64-byte lines over a 128-bit AXI4 master on its east edge, and
holds its registers behind an APB port on its west edge. The pins, registers and
ordering rules are given in the Interface document. This note covers what the
SoC must provide around the block and the views that it is handed over with.

The block comes in two revisions with one outline and one set of pins. The base
revision goes to engineering samples. The final revision adds a write bandwidth
regulator and goes to production. The outline is a portrait rectangle of
168.924 um by 337.848 um (2:1, 57,070.6 um2), fixed at RTL freeze, which is
declared at commit ``ef3a754``. The top routes its signals on M2 to M7, and its
supply enters through its M9 straps.

The block is built of four merge banks (``merge_bank``, hardened once and placed
four times), one ingress partition (``ingress``) and the top's own logic in the
margins around them. Each bank holds two register files
(``fakeregfile_128x64``), so the block holds eight.

Clocks
======

The block has two clocks, which must both run whenever either reset is asserted
or released. They are given in the following table.

========  =========  =======  ======================================
Clock     Frequency  Shift    Relation
========  =========  =======  ======================================
``clk``   800 MHz    100 MHz  core clock of every channel except APB
``pclk``  100 MHz    100 MHz  asynchronous to ``clk``
========  =========  =======  ======================================

Both clocks run continuously, except that ``pclk`` may stop between APB accesses.
The block generates and divides no clock. The clock latency from the ``clk`` pin
to the partitions is given in the block's timing views. The block gates its own
clocks, so the clocks can run through screen-on standby at low idle power.

Resets
======

Both resets are active low and asynchronous at the pins, and are synchronized
inside the block. Their minimum lengths are given in the following table.

===========  =================  ====================================
Reset        Minimum low time   What it resets
===========  =================  ====================================
``rst_n``    32 ``clk`` cycles  the core domain, with every register
``presetn``  4 ``pclk`` cycles  the APB side only
===========  =================  ====================================

The core length covers the reset synchronizer, the retiming flop inside each
partition, the latch cycle of the clock gates that the reset forces open, and
three ``pclk`` edges so the APB side sees the core reset. The lengths are
derived in the Specification, section *Resets*.

The peers on the ACE-Lite, AXI and snoop ports must be reset with ``rst_n``,
because their channel state is part of the core reset. To reset the core alone
while the NoC, the clusters and the system cache keep running, drain the bridge
first as described below.

Power-on
--------

At power-on the SoC follows these steps:

1. Start ``clk`` and ``pclk``.
2. Hold ``rst_n`` low for at least 32 ``clk`` cycles and ``presetn`` low for at
   least 4 ``pclk`` cycles, with the peers of the core ports in reset as well.
3. Release both resets, in either order.
4. Poll ``ID`` until it reads without ``apb_pslverr``.
5. Write ``SNOOP_EN`` with a 1 for each cluster that is powered.
6. Write ``CTRL.DRAIN`` = 0.

``DRAIN`` resets to 1, so the bridge accepts no write, and sends no snoop, until
step 6. This keeps a snoop from reaching a cluster that is powered down.

Core Reset with Live Peers
--------------------------

To reset the core domain alone while its peers run, software drains the bridge,
resets the core and enables the snoop ports again in these steps:

1. Write ``CTRL.DRAIN`` = 1. No AW is accepted after this write has ended.
2. Poll ``STATUS.BRIDGE_IDLE`` until it reads 1. The I/O masters must send every
   W beat of the writes already accepted, and the clusters and the system cache
   must answer every snoop and write. A write held by a meter group whose rates
   are both 0 waits until that group is disabled or one of its burst registers is
   written.
3. Hold ``rst_n`` low for at least 32 ``clk`` cycles and release it.
4. Poll ``ID`` until it reads without ``apb_pslverr``.
5. Write ``SNOOP_EN`` with a 1 for each cluster that is powered.
6. Write ``CTRL.DRAIN`` = 0.

Steps 4 to 6 are needed after every core reset, because the core reset returns
``SNOOP_EN`` to both ports enabled and ``DRAIN`` to 1. Without step 5, traffic
that restarts would snoop a cluster that is powered down. An APB access while
the core is in reset ends with ``apb_pslverr`` and has no effect (Interface,
section *Resets and APB*).

APB Reset
---------

``presetn`` alone resets the APB side of the block. The registers, which are in
the core domain, keep their values, and core traffic continues. An access cut by
the reset may or may not take effect, so software should repeat it.

Snoop Port Power Sequences
==========================

A snoop port is enabled by its bit in ``SNOOP_EN``. A disabled port gets no AC
and counts as a clean response. A cluster is powered down by these steps:

1. The cluster cleans and invalidates its caches and stops allocating lines.
2. Clear its bit in ``SNOOP_EN``.
3. Poll ``STATUS.PORTn_IDLE`` until it reads 1. Every AC already issued on the
   port has then had its CR and all its CD beats, and the cluster may be
   powered down.

The cluster must be clean before its port is disabled. A dirty line left in it
would not be snooped by later I/O writes, and its eventual write-back would
overwrite their data.

A cluster is powered up by these steps:

1. Power the cluster and keep its caches from allocating lines.
2. Set its bit in ``SNOOP_EN``.
3. Write ``CTRL.DRAIN`` = 1, poll ``STATUS.BRIDGE_IDLE`` until it reads 1, and
   write ``CTRL.DRAIN`` = 0. A write held by a meter group whose rates are both 0
   waits until that group is disabled or one of its burst registers is written.
4. Let the cluster allocate lines.

The drain in step 3 makes sure that no write whose snoop skipped the cluster is
still on its way to the system cache when the cluster first reads a line.
Without it the cluster could read a line just before the bridge's write of that
line arrives, and keep a stale copy.

Refill Hold-Off
===============

The bridge snoops a line, then writes it to the system cache. Nothing inside the
bridge stops a cluster from reading the line back from the system cache between
the snoop and the write, and such a fill would return stale data. The
interconnect must therefore obey this rule:

   A fill of a line by either cluster is held from the first handshake of the
   bridge's AC for that line on either snoop port until the bridge's B for that
   line on the AXI master.

A fill is any request by which the cluster can obtain a copy of the line. The
interconnect can track the window by line address, from ``snpN_acaddr`` at the
AC handshake to the matching ``m_awaddr``, whose ``m_awid`` then names the B that
ends the window. At most 128 lines can be inside their window at once, which are
the 96 lines of the four banks and their 32 completion trackers. When two
writes to one line overlap, the line stays held until the B of the later one,
and the bridge sends their downstream writes in order.

The testbench's ``refills`` run models an interconnect that obeys this rule,
with both clusters filling and changing the lines that the bridge is writing,
and every byte of the system cache is checked against a reference image. A
model that ended the hold at the ``m_aw`` handshake instead of the B returned
stale lines, and acknowledged I/O bytes were lost when the clusters' changed
copies came back (run record *Bench Refills*). A count of AC handshakes per
line matches the writes only while every write of the line is snooped on the
same ports. With a port disabled for some writes, the interconnect must know
which ports each write skipped. The testbench's model therefore follows each
write from its ``s_aw`` handshake to its ``m_b``, and a count per port failed
``port_disable`` with refills on at stale fills. The rule is review
item SR-2 of the Design Review, and its confirmation by the SoC owner is still
open.

Barriers
========

The bridge answers a barrier once every earlier write has been answered, but it
does not hold later writes behind it. An I/O master that relies on a barrier to
order later writes must wait for the barrier's B before it issues them. Every
write, of any ID, is answered in the order of its AW.

Port Timing Budgets
===================

Every ACE-Lite, snoop and AXI port is registered in a port slice placed beside
its pin, with no logic between the pin and the flop. The APB ports are registered
in the APB bridge. The budgets below are the external input and output delays in
``func``, relative to the clock at the block's clock pin. They are given in the
following table.

==============  ======================  ========  ==============  ===========
Interface       Pins                    Clock     External delay  Left inside
==============  ======================  ========  ==============  ===========
ACE-Lite slave  ``s_*``                 ``clk``   560 ps          690 ps
snoop ports     ``snp0_*``, ``snp1_*``  ``clk``   680 ps          570 ps
AXI4 master     ``m_*``                 ``clk``   440 ps          810 ps
APB             ``apb_*``               ``pclk``  4 ns            6 ns
==============  ======================  ========  ==============  ===========

The share left inside the block also covers the 40 ps setup uncertainty and the
flop's own setup or clock-to-output time. The minimum external delay is 0 for
hold. Inputs are assumed to be driven by a ``BUFx2_ASAP7_75t_R``, and each output
to drive 5 fF. The budgets are met at SS, 0.63 V, 100 C with 5% OCV. ``rst_n``
and ``presetn`` are asynchronous and have no budget. ``scan_en`` and
``test_mode`` are static in ``func``.

Scan and Test Mode
==================

The block has full scan in 24 chains. Chains 0 to 19 run through the five
partition instances, four in each. The top's own flops form chains 20 to 22,
which shift on ``clk``, and chain 23, which holds the APB-side registers and
shifts on ``pclk``. The scan pins are given in the following table.

==================  ===  ===========================================
Pin                 Dir  Use
==================  ===  ===========================================
``scan_en``         in   1 in ``shift``, 0 in ``func``
``test_mode``       in   1 in ``shift``, 0 in ``func``
``scan_in[23:0]``   in   chain inputs, chain 23 on ``pclk``
``scan_out[23:0]``  out  chain outputs, chain 23 on ``pclk``
==================  ===  ===========================================

Shift runs with both clocks at 10 ns. ``test_mode`` opens every clock gate and
bypasses the reset synchronizers, so both resets act directly from their pins
for scan control, and in ``shift`` each is timed as an input with a budget of 4
ns. The scan flop has an inverting output only, so the chains invert, as the
Floorplan document describes in section *Scan chains*. The chains are stitched
in the netlists of the hand-off. The project's own scan check shifted every
chain of both revisions' routed netlists in the release run at commit
``6243ec9``, with 91 to 1737 flops a chain and 1993 shift cycles (Own sign-off
checks, section 3).

Pins
====

Pins of the vertical edges are on M4 and M6, and pins of the horizontal edges on
M5. Both revisions have the same pins, in the same places and on the same
layers.

.. include:: pins.inc

The table is generated by ``make pin-table`` from both routed tops' DEF.

Power
=====

The block has one supply, ``VDD`` at 0.7 V nominal (0.63 V at SS and 0.77 V at
FF), and its ground, ``VSS``. Both enter through the top's M9 straps of the
pin table above, which are the only supply pins. The grid inside the block uses
the layers given in the following table. The widths and pitches are given in the
Floorplan document, section *Power grid*.

=====  ==========  ===================================================
Layer  Levels      Use
=====  ==========  ===================================================
M1     all         rails along the rows
M2     all         rails along the rows
M5     all         straps, joined to the register files' M4 pins
M6     all         straps, and the partitions' supply pins
M7     top         stubs onto the partitions' M6 pins
M8     top         mesh
M9     top         mesh, and the block's supply pins
=====  ==========  ===================================================

The block's abstract obstructs M1 to M9 over the whole outline, so the chip's
wires and grid reach the block only at its pins.

The static IR drop budget of the block is 3% of the supply on each rail. It is
shared as 1% for the top's grid and 2% inside a
partition (Specification, section *Floorplan, Budgets and Status*). The drops
measured by the sign-off runs of the release run at commit ``6243ec9``, and
their sum by the own check of the IR drop (Own sign-off checks, section 3), are
given in the following table.

=========================  ========  ========
Level                      VDD       VSS
=========================  ========  ========
``iocb_top`` grid          0.91 %    0.83 %
``merge_bank``             0.39 %    0.38 %
``ingress``                0.15 %
``ingress``, final         0.12 %
top and worst partition    1.30 %    1.21 %
left to the chip           1.70 %    1.79 %
=========================  ========  ========

The sum is the same in both revisions, because the bank has the larger drop in
each. The block therefore uses 1.30% of the supply on ``VDD`` and 1.21% on
``VSS``, and leaves 1.70% and 1.79% of its 3% to the chip. The drop of the
chip's own grid up to the M9 pins is not part of these figures. The IR runs
take 2.5 mW for each register file, with its clock gated by its enable, where
its Liberty gives 4.4 mW with both clocks running every cycle (review item
DR-10), so the bank's drop rests on that figure.

Hand-Off Views
==============

Views
-----

Each revision is handed over as one folder, made by the make target given in
the following table. The base and final revisions have the same outline, pins
and pin order, and their top abstracts are identical, so the final views replace
the base views without a change to the SoC floorplan.

================  ========================  ========================
Revision          Make target               Folder
================  ========================  ========================
base              ``make handoff``          ``build/handoff``
final             ``make final-handoff``    ``build/final/handoff``
================  ========================  ========================

Both targets lay out every level whose layout is missing, so they build from a
clean checkout. Every level has the same set of views in each folder, given in
the following table with ``LEVEL`` standing for ``iocb_top``, ``merge_bank`` or
``ingress``.

=======================  =====================================================
File                     Content
=======================  =====================================================
``LEVEL.gds``            layout; the top with its five partitions merged
``LEVEL.lef``            abstract: outline, pins and obstructions
``LEVEL.slow.lib``       timing model at SS, 0.63 V, 100 C
``LEVEL.fast.lib``       timing model at FF, 0.77 V, 0 C
``LEVEL.typical.lib``    timing model at TT, 0.7 V, 25 C
``LEVEL.v``              routed netlist, with the scan chains stitched
``LEVEL.spef``           extracted parasitics of the level alone
``LEVEL.func.sdc``       constraints in ``func``
``LEVEL.shift.sdc``      constraints in ``shift``
=======================  =====================================================

The base and final revisions differ as given in the following table.

================  ===================  =========================
Item              Base revision        Final revision
================  ===================  =========================
use               engineering samples  production
``ingress``       without regulator    with bandwidth regulator
``iocb_top``      base registers       meter registers added
``merge_bank``    signed off once      the base views, unchanged
outline and pins  set at RTL freeze    the same
================  ===================  =========================

The top's views are written from its routed database, the timing models on the
parasitics of ``iocb_top.spef``, one corner a session, so that the fast model
does not take the slow corner's clock-to-output. Its abstract obstructs every
layer that the block uses. The partitions' abstracts and timing models are the
ones that the top was laid out and signed off with. Their abstracts obstruct
each routed shape grown by two spacings and leave the other tracks of M2 to M6
open, as described in the Floorplan document, section *Margins and channels*.
The final revision's ``merge_bank`` views are those of the base revision, byte
for byte, since the final revision does not change the bank.

Each netlist holds its own level only, with the kit's fill, decap and tap cells.
The top's netlist holds the partitions as instances of ``merge_bank`` and
``ingress``, so the flat netlist of the block is the three files together. Each
SPEF holds one level, and a partition's parasitics apply to every instance of
it. The kit has one set of extraction rules, so one SPEF serves every corner.

The GDS holds the eight register files as empty cells of their name. Their
layout is not in the kit, and their LEF and Liberty are the kit's.

Constraints
-----------

The SDC of each level and mode is written from the routed database by the
layout tool. It holds plain numbers and object names and needs no file or
procedure outside it. Times are in ps and capacitances in fF, the units of the
kit's Liberty, and the files carry no ``set_units``. The port budgets count from
the mean clock arrival at the level's registers, which the written SDC gives
as ``-reference_pin`` on the clock pin of the register nearest that mean. The
clocks are propagated. The bank's SDC derates the cells of both register file
masters, so a session that reads it must read the Liberty of both
``fakeregfile_128x64`` and ``fakeregfile_64x64``, or two of its lines name no
cell.

A timing session of one level reads the views given in the following table, at
one corner a session.

==============  ===========================================================
Input           Files
==============  ===========================================================
kit Liberty     RVT and LVT of ``asap7sc7p5t`` AO, INVBUF, OA, SIMPLE and SEQ
                at the corner
register files  ``fakeregfile_128x64.lib`` and ``fakeregfile_64x64.lib``
partitions      ``merge_bank`` and ``ingress`` Liberty at the corner, at the
                top only
level           ``LEVEL.v``, ``LEVEL.spef``, ``LEVEL.func.sdc`` or
                ``LEVEL.shift.sdc``
==============  ===========================================================

The fill, decap and tap cells of the netlist have no Liberty and are read as
empty boxes.

Hand-Off Check
--------------

``make handoff-check`` and ``make final-handoff-check`` read each level's views
of one folder as the table above gives, in a fresh timing session of the layout
tool for each mode at SS and at FF, with nothing of the flow's own files. The
check fails on a missing, empty or foreign view, on an SDC that needs a source,
a procedure or a variable, on any message while the SDC is read, on an SDC
object that finds nothing, on an instance without a timing view, on a driver
with loads and no parasitics, on an error, and on negative slack. ``make
handoff-cases`` spoils ten copies of a built folder, one fault each, and passes
only when the check fails on every copy.

Both folders passed the check in the release run at commit ``6243ec9``,
with the same slacks as at commit ``2e10045``. The worst slacks are given in the following table, setup
at SS and hold at FF.

==============  ========  ============  ===========  ============  ===========
Level           Revision  func setup    func hold    shift setup   shift hold
==============  ========  ============  ===========  ============  ===========
``merge_bank``  both      +40.738 ps    +9.660 ps    +8790.739 ps  +9.660 ps
``ingress``     base      +52.393 ps    +8.640 ps    +8802.394 ps  +8.640 ps
``ingress``     final     +22.585 ps    +10.656 ps   +8772.586 ps  +10.656 ps
``iocb_top``    base      +40.264 ps    +8.519 ps    +754.855 ps   +8.519 ps
``iocb_top``    final     +45.688 ps    +8.388 ps    +751.193 ps   +8.388 ps
==============  ========  ============  ===========  ============  ===========

On the layouts of runs r15 (run record *Port Inputs into the Root Clock
Gates' Enables*) both folders pass, with the following worst slacks, setup
at SS and hold at FF:

==============  ========  ============  ===========
Level           Revision  func setup    func hold
==============  ========  ============  ===========
``merge_bank``  both      +31.860 ps    +9.476 ps
``ingress``     base      +42.790 ps    +9.601 ps
``ingress``     final     +14.910 ps    +5.182 ps
``iocb_top``    base      +22.224 ps    +9.958 ps
``iocb_top``    final     +35.021 ps    +6.654 ps
==============  ========  ============  ===========

The worst input into a clock gate enable of the top reads +46.63 ps (base)
and +68.70 ps (final). ``make signoff`` runs both checks and fails when one
fails.

The check times each level on the layout tool's own extraction and the
partitions' views. The sign-off figures come from the sign-off command's own
extraction, and they differ from these by up to 23 ps: the final top's setup is
+22.8 ps at sign-off and +45.7 ps here, and the bank's +51.2 ps and +40.7 ps
(run record *Release 1.0*, section 2). The sign-off figures are the ones that
the block is released on.

Estimated Figures
=================

The register files (``fakeregfile_128x64``) have a typical timing view only. The
constraints derate their cells by 10%, early and late, at SS and FF (and at TT),
in place of the 5% of the standard cells, so every path into or out of a
register file is timed on the typical view so derated. The figures given in the
following table rest on that view, and are therefore estimates.

=========================================  ===================================
Figure                                     Value or scope
=========================================  ===================================
bank's paths to the register files         setup +170.261 ps at SS, hold
                                           +56.311 ps at FF (hand-off check)
bank's paths from the register files       setup +915.134 ps at SS, hold
                                           +170.013 ps at FF (hand-off check)
``merge_bank`` timing models               every arc whose path reaches a
                                           register file, at each corner
top and flat timing through the banks      every path through such an arc
=========================================  ===================================

The worst setup and hold of the bank do not run through a register file in the
hand-off check, and the register files' paths keep at least 56 ps of margin
there. Whether a path of the top runs through such an arc cannot be told from
the bank's timing model. The ingress holds no register file, so none of its
figures rests on the typical view.
