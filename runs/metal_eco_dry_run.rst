..
   ============================================================================
   metal_eco_dry_run.rst
   Dry run of a metal-only ECO on the base top
   ============================================================================

=======================================
Metal-Only ECO Dry Run
=======================================

.. sectnum::

Change
======

The dry run makes one late change to the base top by metal and vias alone,
and judges the result with a whole run of the sign-off command. The change
is the one described in ``eco/metal_dry_run/README.rst``: ``STATUS`` bit 3,
``DRAINED``, reads 1 while ``CTRL.DRAIN`` is 1 and the bridge is idle, from
a new flop sampled in every core cycle, and the metal revision of ``ID``
becomes 1. The base top was chosen because the base revision goes to
engineering samples, where a fix found by the first users would be made as
a metal respin, and because it keeps the larger setup margin. The change is
not released, and the released layouts keep metal revision 0.

The change list (``eco/metal_dry_run/changes.txt``) uses the spares of eight
sets and the revision ties of bit 0: a spare flop, a NAND2, an OAI21, a
NOR2, an AO22 with a spare high tie as an OR, one inverter and seven spare
buffers. The buffers carry ``DRAIN``, the flop's output and the decoded
read between the top's margins, where its register logic lies, so that no
spare drives more than about 140 um of wire. A first mapping with one
spare buffer on the 410 um wire of the late bridge idle signal had given
375 ps of slew and 11 ps of setup slack in the layout tool's estimate, and
was replaced before the run.

The bench case that needs the change reads ``ID`` and ``STATUS`` with
``DRAIN`` set and cleared. The changed bench fails on the base RTL: ``ID``
reads 0x10CB_0100 where 0x10CB_0101 is expected, and ``STATUS`` 0x7 where
0xF is expected (run r12-dry-bench, ``+test=errors``). It passes on the
changed RTL.

Steps
=====

``make dry-run`` copies the sources and applies ``rtl.patch`` and
``tb.patch``, synthesizes the changed RTL for the equivalence check, copies
the base top's routed database ``10_eco.odb`` as make builds it, and runs
the ECO stage on it. The stage applied 36 changes and routed 29 nets again.
Its router's check found no violation, the fill step placed no cell, and
the cell count did not change. Run again from the same start, it gave the
same DEF byte for byte. The steps took the times in the following table
(run r12-dry, three threads, on a machine shared with other runs).

=============================================  ==========
Step                                           Time
=============================================  ==========
copy and patch of the sources                  under 1 s
synthesis of the changed RTL                   5 s
ECO stage (changes, global and detailed        25 s
routing of the 29 nets, fill, extraction)
GDS                                            57 s
sign-off command, whole run                    193 min
=============================================  ==========

Within the sign-off run, the bench with its gate-level runs, the mutants,
the routing check and DRC each took about two and a half to three hours
from the run's start, on a machine shared with up to four other runs.

The stage was also run once with a timing fix alone, a spare delay cell
ahead of ``ack_rdata[3]``'s D pin (``buffer`` in the change list), in a
scratch folder. It routed the three changed nets again without violation in
40 s. That layout was not judged by the sign-off command.

Sign-off
========

The whole run of the sign-off command on the patched layout used
``signoff/iocb_top.dry_run.toml`` with its own folder
(``build/signoff/iocb_top-dry_run``). Its ``[frozen]`` table keeps the
ports, base layers, pins, pin order and outline against the unchanged
routed base top. The verdict was:

.. code-block:: text

   SIGNOFF FAIL iocb_top-dry_run (not signed off): 27 passed; failed: power, ir,
   levels; not applicable: antenna, rebuilt, faults, record

The three failed checks did not judge the layout. Each stopped with ``there
is no file build/signoff/ingress-base/report.json``: the base ingress's own
sign-off run was being made again in the same hours, after its first run
had judged a stale GDS, and a run empties its folder first. Power, IR drop
and the levels check read that report. The three checks were run again
alone on the same layout once the ingress's report stood, with a folder of
their own (run r12-dry-power): all three passed, with 40.842 mW and a
static drop of 0.916 % on VDD. Every other check passed,
among them ``frozen``, ``equiv`` (the patched layout against the
synthesized changed RTL), ``rtl`` (against the changed RTL), ``bench``,
``gatesim``, ``mutants``, ``lvs``, ``drc``, ``routing`` and ``slack``.

The ``[frozen]`` check passed every item, with these figures:

=====================  =====
Figure                 Value
=====================  =====
cells added            1
cells removed          1
cells resized          0
cells moved            0
nets rerouted          29
=====================  =====

The component lists of the two DEFs are the same, name for name, master
for master and place for place. The one cell added and the one removed are
the command's own count and were not traced further.

``scripts/changed_layers.py`` compares the wiring of the two DEFs layer by
layer. It gave the changes in the following table: M1 to M7 changed on the
29 rerouted nets only, and M8 and M9 did not change.

=======  ========  =======  =====  ====
Layer    Segments  Removed  Added  Nets
=======  ========  =======  =====  ====
M1       87,552    39       53     28
M2       213,413   103      142    28
M3       149,710   27       72     23
M4       76,387    0        48     11
M5       55,921    3        47     9
M6       29,508    3        18     5
M7       6,448     1        4      3
M8       288       0        0      0
M9       16        0        0      0
=======  ========  =======  =====  ====

The figures before and after the change are given in the following table,
from the sign-off command's runs on the base top (run r12-signoff) and on
the patched top.

====================  ===========  ===========
Figure                Before       After
====================  ===========  ===========
setup at SS           +46.3 ps     +46.2 ps
hold at SS            +32.8 ps     +32.8 ps
hold at FF            +7.5 ps      +7.5 ps
placed cells          30,098       30,098
power                 40.84 mW     40.84 mW
IR drop on VDD        0.916 %      0.916 %
====================  ===========  ===========
