..
   ============================================================================
   metal_eco_readiness.rst
   Spare cells, revision ID and the metal-only ECO stage
   ============================================================================

=======================================
Metal-Only ECO Readiness
=======================================

.. sectnum::

Changes
=======

Release 1.1 could take no metal-only change, since no level held a spare
cell, and both revisions read 0x10CB_0100 from ``ID`` (review cases RR-8
and RR-9). Three changes were made:

- ``ID`` holds the part number, a major revision (1 base, 2 final) and a
  four-bit metal revision. Each metal revision bit reads one of two tie
  cells that stand side by side in the top's west margin (Interface,
  section *Registers*). This is the only change to the RTL.
- Every level carries spare sets of thirteen cells on a pitch of 24 um
  where its logic is (Floorplan, section *Spare cells*), placed after
  global placement, fixed after detailed placement, and kept by the later
  stages.
- ``flow/metal_eco.tcl`` is a scripted stage that builds a change from
  spare cells and tie connections on a level's routed database, routes
  again only the changed nets, fills and streams the GDS. Its dry run is
  recorded in ``metal_eco_dry_run.rst``.

Every level of both revisions was laid out again from the RTL in the frozen
outline and pins (run r12-layout, commit ``29e5c6d``), and judged by the
sign-off command and the own check ``utilization``.

Spares at each level
====================

The own check ``utilization`` on the routed layouts of run r12-layout gave
the figures in the following table. Area is the spares' cell area, share
is that area over the core, and reach is the largest distance from a logic
cell's centre to the centre of a whole set.

=====================  ====  =====  ========  =======  =========  ===========
Level                  Sets  Cells  Area um2  Share    Reach um   Utilization
=====================  ====  =====  ========  =======  =========  ===========
``merge_bank``         18    234    23.6      0.27 %   34.9       53.08 %
``ingress``, base      18    234    23.6      0.32 %   28.7       49.42 %
``ingress``, final     18    234    23.6      0.32 %   27.5       55.64 %
``iocb_top``, base     83    1079   108.9     0.19 %   22.4       -
``iocb_top``, final    89    1157   116.8     0.21 %   22.7       -
=====================  ====  =====  ========  =======  =========  ===========

Every set was whole, tied and within 7 um of its own cells. The bank, with
its register files, and the base ingress keep 0.92 and 0.58 points of
utilization below their limits of 54 and 50 %, about 80 and 42 um2. The
widest margin or channel of each top stays 12.00 um. The farthest logic
cells are the input buffers in the partitions' corners.

Two faults of the first layouts were mended before these runs. The tree
stage's legalization moved the revision ties up to 4 um apart, and at the
top a set whose bin centre fell in a full channel was split over 45 um.
Sets and ties are now fixed after detailed placement, a split set is placed
again beside its flop, and a centre on a partition moves to the nearest
logic cell.

Figures before and after
========================

The figures of each level are given in the following table, before (the
release run of release 1.1) and after (run r12-signoff, the sign-off
command on the layouts of run r12-layout). Setup is at SS and hold the
worst of SS and FF, in ps. Power is the sign-off command's, on the bench's
workload, in mW. IR is the static drop on VDD.

=====================  ===============  ===============  ===============  =============  ===============  ===============
Level                  Setup            Hold             Placed cells     Utilization    Power            IR
=====================  ===============  ===============  ===============  =============  ===============  ===============
``merge_bank``         +51.2 / +93.7    +8.9 / +8.8      24,623 / 24,472  53.22 / 53.08  7.98 / 8.05      0.39 / 0.39
``ingress``, base      +54.7 / +51.8    +9.0 / +9.5      23,463 / 23,172  49.47 / 49.42  4.78 / 4.78      0.15 / 0.12
``ingress``, final     +31.2 / +24.8    +10.6 / +10.4    26,260 / 26,349  55.50 / 55.64  5.11 / 5.04      0.12 / 0.13
``iocb_top``, base     +44.9 / +46.3    +8.4 / +7.5      27,002 / 30,098  -              40.12 / 40.84    0.91 / 0.92
``iocb_top``, final    +22.8 / +41.5    +8.1 / +7.4      29,771 / 27,311  -              40.59 / 41.00    0.91 / 0.92
=====================  ===============  ===============  ===============  =============  ===============  ===============

The partitions' runs were whole runs and gave SIGNOFF PASS: the bank, and
both revisions of the ingress, in 24 to 47 minutes on a machine shared
with the other runs. A first run of the base ingress failed LVS and DRC on
a GDS older than its routed layout, since a layout of the top alone had
not made the partitions' GDS again; the top's GDS now depends on theirs,
and the second run passed. The tops' runs left out the routing check, DRC,
coverage and mutants (and the base top's gatesim), and passed every check
that they ran (SIGNOFF PARTIAL). The routing check of each top was run
alone to record its figures (run r12-routing) and passed, in 9,223 s
(base) and 9,013 s (final), with 350,937 and 349,466 um of wire; the base
top's wire length had grown 3.4 % since release 1.1, more than the record
check allows. The dry run's whole run judged the base top with its change
(``metal_eco_dry_run.rst``).

The bank's setup slack rose from +51.2 to +93.7 ps, and the final top's
from +22.8 to +41.5 ps, with the new placements. The base top has 3,096
more placed cells, 1,079 of them spares, and the final top 2,460 fewer,
with 1,157 spares; the other cells were not sorted by kind. Power moved by -0.07 to +0.72
mW. The spare flops are clocked in every cycle, which raised the idle power
(section 4); the share of the sustained power that they take was not
separated.

Own checks
==========

The own checks of both revisions passed on these layouts (run r12-own,
``own_checks.rst``). ``make handoff-check`` and ``make
final-handoff-check`` passed on the hand-off views written from them, in
12 timing sessions each. The figures that moved are given in the following
table.

=========================  ===============  ===============
Figure                     Release 1.1      r12-own
=========================  ===============  ===============
flat setup at SS, base     +66.4 ps         +73.1 ps
flat hold at FF, base      +8.405 ps        +0.231 ps
flat setup at SS, final    +36.4 ps         +32.0 ps
flat hold at FF, final     +4.443 ps        +7.404 ps
idle power ratio, base     4.1 %            6.6 %
idle power ratio, final    4.4 %            6.8 %
IR drop sum, VDD           1.29 %           1.30 %
=========================  ===============  ===============

The base top's flat hold at FF comes from the input ``snp0_acready``. The
partitions' trunk now holds one delay buffer where it held three, so the
banks' registers, and with them the flat budget's reference register, are
clocked 52 ps before the top's capturing register. OpenSTA reads the same
path at -0.1 ps (``flat_timers.rst``). It is open as review case RR-10,
with a hold margin at the base top's inputs or a routed ECO buffer to be
decided before release 1.2.

Not checked
===========

- No release run was made on these layouts, and release 1.2 is not
  declared.
- The tops' DRC, and their coverage and mutants on the changed RTL, were
  not run by the sign-off command on these layouts, except in the dry
  run's whole run on the patched base top, where they passed. CI runs the top's coverage and
  mutants on the RTL.
- No spare cell was used but in the dry run, and no state bit made from a
  spare flop is in a scan chain.
