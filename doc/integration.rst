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
SoC must provide around the block.

The block comes in two revisions with one outline and one set of pins. The base
revision goes to engineering samples. The final revision adds a write bandwidth
regulator and goes to production. The outline is a portrait rectangle of
168.924 um by 337.848 um (2:1, 57,070.6 um2), fixed at RTL freeze, which is
declared at commit ``ef3a754``. The top routes on M1 to M7, and its supply enters through
its M9 straps.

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
three ``pclk`` edges so the APB side sees the core reset.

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

To reset the core domain alone while its peers run, software follows these
steps:

1. Write ``CTRL.DRAIN`` = 1. No AW is accepted after this write has ended.
2. Poll ``STATUS.BRIDGE_IDLE`` until it reads 1. The I/O masters must send every
   W beat of the writes already accepted, and the clusters and the system cache
   must answer every snoop and write.
3. Hold ``rst_n`` low for at least 32 ``clk`` cycles and release it.
4. Poll ``ID`` until it reads without ``apb_pslverr``.
5. Write ``SNOOP_EN`` with a 1 for each cluster that is powered.
6. Write ``CTRL.DRAIN`` = 0.

Steps 4 to 6 are needed after every core reset, because the core reset returns
``SNOOP_EN`` to both ports enabled and ``DRAIN`` to 1. An APB access while the
core is in reset ends at once with ``apb_pslverr`` and has no effect.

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
   write ``CTRL.DRAIN`` = 0.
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
in the APB bridge. The budgets below are the
external input and output delays in ``func``, relative to the clock at the
block's clock pin. They are given in the following table.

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

Scan
====

The block has full scan in 24 chains. The top's own flops form 4 chains, and
each of the five partition instances forms 4 more. The scan pins are given in the
following table.

==================  ===  =============================
Pin                 Dir  Use
==================  ===  =============================
``scan_en``         in   1 in ``shift``, 0 in ``func``
``test_mode``       in   1 in ``shift``, 0 in ``func``
``scan_in[23:0]``   in   chain inputs
``scan_out[23:0]``  out  chain outputs
==================  ===  =============================

Shift runs with ``clk`` at 10 ns. ``test_mode`` opens every clock gate and
bypasses the reset synchronizers, so both resets act directly from their pins
for scan control. The chain order and lengths are delivered with the netlist.

Hand-Off Views
==============

Each revision is handed over with the views in the following table. The base and
final revisions have the same outline, pins and pin order, so the final views
replace the base views without a change to the SoC floorplan.

===================  =======================================================
View                 Content
===================  =======================================================
GDS                  the top with its five partitions merged
LEF                  abstract of ``iocb_top``, outline, pins and blockages
Liberty              timing model at SS (0.63 V, 100 C) and FF
Verilog netlist      routed netlist of every level, with scan stitched
SPEF                 extracted parasitics of every level
SDC                  constraints in ``func`` and ``shift``
partition abstracts  LEF and timing models of ``merge_bank`` and ``ingress``
===================  =======================================================

The revisions differ as given in the following table.

================  ===================  =========================
Item              Base revision        Final revision
================  ===================  =========================
use               engineering samples  production
``ingress``       without regulator    with bandwidth regulator
``iocb_top``      base registers       meter registers added
``merge_bank``    signed off once      the base views, unchanged
outline and pins  set at RTL freeze    the same
================  ===================  =========================

The eight SRAM macros have no GDS in the hand-off. They appear as black boxes,
and their layout and views come from the memory provider. The Makefile builds
the views of each revision from a clean checkout.
