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
metal-only ECO stage works on the routed layout. The change list names
spare cells and nets of the base top laid out at commit ``29e5c6d``, which
later layouts do not keep, so the dry run runs at commit ``9d1c120`` and is
no longer part of the build or of CI. The change is not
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
it by hand onto spare sets, with the nets of the routed base top. The top's
register logic lies in the margins: the bridge idle gate in the north
margin, the register decode and ``DRAIN`` in the south-west corner, and
``ack_rdata[3]`` half way up the west margin. The new flop is taken from
set 54, beside the idle gate, whose output comes late in the cycle. The
static ``DRAIN``, the flop's output and the decoded read travel instead,
each through the spare buffers of sets about 100 um apart, so that no spare
drives more than about 140 um of wire. The mapping is given in the
following table.

=======================  ==================  ======================================
Function                 Spare               Inputs
=======================  ==================  ======================================
``DRAIN``, buffered      BUF of sets 0, 4,   ``DRAIN`` in the south-west corner,
                         9 and 14            north along the west margin
``~(DRAIN & IDLE)``      NAND2 of set 54     buffered ``DRAIN``, bridge idle
next ``DRAINED``         INV of set 54       the NAND2
``DRAINED`` register     DFFHQN of set 54    the inverter, clock ``clk`` as placed
``~DRAINED``, buffered   BUF of sets 54, 12  the flop's QN
~(local and word 3)      OAI21 of set 0      local access (twice), word 3 decode
the same, buffered       BUF of set 3        the OAI21
bit 3 of the read        NOR2 of set 7       both buffered signals
constant 1               TIEHI of set 7
next ``ack_rdata[3]``    AO22 of set 7       old next value and the NOR2, each
                                             with the constant 1 (an OR)
metal revision bit 0     revision ties       the bit's loads move to its high tie
=======================  ==================  ======================================

The bench case fails without the change: the changed bench on the base RTL
reads ``ID`` as 0x10CB_0100 and ``STATUS`` as 0x7 where it expects
0x10CB_0101 and 0xF.
