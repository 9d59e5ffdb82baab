..
   ============================================================================
   README.rst
   Metal-only ECO dry run on the base top
   ============================================================================

=======================================
Metal-Only ECO Dry Run
=======================================

.. sectnum::

Purpose
=======

This folder holds a late change made to the base top by metal and vias
alone, from its spare cells and tie cells, to show that the flow's
metal-only ECO stage works on the routed layout. The change is not
released, and the released layouts keep metal revision 0. The base top was
chosen because the base revision goes to engineering samples, where a fix
found by the first users would be made as a metal respin. It also keeps the
larger setup margin of the two tops.

The change
==========

The change is one a software owner could ask for late: ``STATUS`` bit 3,
``DRAINED``, is 1 while ``CTRL.DRAIN`` is 1 and the bridge is idle, so that
a driver can poll one bit before it powers the bridge down. The bit is
sampled by a new flop in every core cycle. With it, the ID register's metal
revision becomes 1. The files are listed in the following table.

==================  ===========================================================
File                Content
==================  ===========================================================
``rtl.patch``       ``DRAINED`` register and its read, ``METAL_REVISION`` 1
``tb.patch``        expected ID and ``STATUS`` values, and a case that clears
                    and sets ``DRAIN`` and reads bit 3 after each
``changes.txt``     the change as spare connections on the routed base top
``dry_run.mk``      copy and patch, synthesis of the changed RTL, the ECO
                    stage, GDS and the sign-off run
==================  ===========================================================

``make dry-run`` applies both patches to a copy of the sources, synthesizes
the changed RTL, and runs the ECO stage (``flow/metal_eco.tcl``) on the base
top's routed database as make builds it from the committed files. ``make
dry-run-signoff`` runs the whole sign-off command on the result, with
``signoff/iocb_top.dry_run.toml``, whose ``[frozen]`` table holds the base
layers, ports, pins, pin order and outline against the unchanged routed
base top. The command's ``equiv`` and ``rtl`` checks compare the patched
layout with the synthesized changed RTL and with the changed RTL.

Spare mapping
=============

No tool derives the gates of a functional change, so the change list maps
it by hand onto two spare sets, with the nets of the routed base top. Set 0
stands in the south margin beside the register decode, and set 7 in the
west margin beside ``ack_rdata[3]``. The mapping is given in the following
table.

======================  ===============  ========================================
Function                Spare            Inputs
======================  ===============  ========================================
``~(DRAIN & IDLE)``     ``spare_0_3``    ``DRAIN``, ``BRIDGE_IDLE``
                        NAND2
next ``DRAINED``        ``spare_0_1``    the NAND2
                        INV
``DRAINED`` register    ``spare_0_11``   the inverter, clock ``clk`` as placed
                        DFFHQN
~(local and word 3)     ``spare_0_6``    local access (twice), ``STATUS`` decode
                        OAI21
bit 3 of the read       ``spare_0_4``    the OAI21, the flop's QN
                        NOR2
constant 1              ``spare_7_12``
                        TIEHI
next ``ack_rdata[3]``   ``spare_7_7``    old next value and the NOR2, each
                        AO22             with the constant 1 (an OR)
metal revision bit 0    revision ties    the bit's loads move to its high tie
======================  ===============  ========================================

The bench case fails without the change: the changed bench on the base RTL
reads ``ID`` as 0x10CB_0100 and ``STATUS`` as 0x7 where it expects
0x10CB_0101 and 0xF.
