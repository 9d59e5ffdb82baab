..
   ============================================================================
   runs.rst
   Table of layout and sign-off runs
   ============================================================================

Runs
====

1. Table
--------

Every layout or sign-off run that decided something is listed below, oldest
first. Timing is at SS (0.63 V, 100 C) with 5% derates and 40 ps setup
uncertainty, hold at SS and FF with 8 ps. Routed figures are on extracted
parasitics. Area includes the register files. A dash means the stage was not
reached or the figure was not read. The record of each run is the file named
in the last column.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - trial-16
     - merge_bank
     - routed
     - +94.1
     - 0
     - -2.9
     - 0
     - 0
     - 2,546 synth
     - lines_per_bank.rst
   * - trial-16
     - ingress
     - placed
     - +64.7
     - 0
     - -
     - -
     - -
     - 2,312 synth
     - lines_per_bank.rst
   * - trial-16
     - iocb_top
     - placed
     - +88.1
     - 0
     - -
     - -
     - -
     - -
     - lines_per_bank.rst
   * - base-24-a
     - merge_bank
     - routed, GDS
     - +39.1
     - 0
     - +8.7
     - 0
     - 0 (router)
     - 4,635
     - merge_bank_signoff_1.rst
   * - base-24-a
     - ingress
     - routed, GDS
     - +38.4
     - 0
     - +10.3
     - 0
     - 0 (router)
     - 3,594
     - merge_bank_signoff_1.rst
   * - base-24-a
     - iocb_top
     - clock tree
     - -132.6
     - -
     - +9.9
     - global route fails
     - -
     - -
     - top_route_1.rst
   * - signoff merge_bank 1
     - merge_bank
     - sign-off
     - +50.7
     - 0
     - +9.6
     - 0
     - 24 (M4.S.2)
     - 4,030 cells
     - merge_bank_signoff_1.rst
   * - top-route-1
     - iocb_top
     - routed, GDS
     - +53.4
     - 0
     - +10.1
     - none
     - 0 (router)
     - 47,465
     - top_route_1.rst
   * - base-24-b
     - merge_bank
     - sign-off
     - +50.7
     - 0
     - +9.6
     - 0
     - 0
     - 4,030 cells
     - merge_bank_drc_1.rst
   * - base-24-b
     - ingress
     - sign-off
     - +41.6
     - 0
     - +10.9
     - 0
     - 0
     - 3,592 cells
     - runs.rst
   * - base-24-b
     - iocb_top
     - sign-off
     - met
     - 0
     - +7.5
     - none
     - LVS 17 shorts
     - 47,639
     - top_signoff_1.rst
   * - final-24-b
     - ingress
     - routed, GDS
     - +33.4
     - 0
     - -
     - 0
     - 0 (router)
     - 4,032
     - runs.rst
   * - final-24-b
     - iocb_top
     - routed, GDS
     - +19.0
     - 0
     - -
     - none
     - 0 (router)
     - 47,636
     - runs.rst
   * - base-24-c
     - merge_bank
     - sign-off
     - +50.7
     - 0
     - +9.6
     - 0
     - 0
     - 4,030 cells
     - signoff_2.rst
   * - base-24-c
     - ingress
     - sign-off
     - +54.7
     - 0
     - +9.0
     - 0
     - 0
     - 3,590 cells
     - signoff_2.rst
   * - base-24-c
     - iocb_top
     - sign-off
     - +47.1
     - 0
     - +7.6
     - 1 gcell at 1.01
     - 68 (5 rules)
     - 3,812 cells
     - top_signoff_2.rst
   * - final-24-c
     - ingress
     - sign-off
     - +31.2
     - 0
     - +10.6
     - 0
     - 0
     - 4,031 cells
     - signoff_2.rst
   * - final-24-c
     - iocb_top
     - sign-off without routing rules
     - +50.4
     - 0
     - +9.9
     - -
     - 55 (4 rules)
     - 47,807
     - signoff_2.rst
   * - base-24-d
     - merge_bank
     - sign-off
     - +51.2
     - 0
     - +8.9
     - 0
     - 0
     - 4,030 cells
     - top_signoff_3.rst
   * - base-24-d
     - ingress
     - sign-off
     - +54.7
     - 0
     - +9.0
     - 0
     - 0
     - 3,590 cells
     - top_signoff_3.rst
   * - base-24-d
     - iocb_top
     - sign-off, stopped unfinished
     - +52.8
     - 0
     - +9.6
     - 1 gcell at 1.09
     - -
     - -
     - top_signoff_3.rst
   * - final-24-d
     - ingress
     - sign-off
     - +31.2
     - 0
     - +10.6
     - 0
     - 0
     - -
     - top_signoff_3.rst
   * - final-24-d
     - iocb_top
     - sign-off, stopped unfinished
     - +45.9
     - 0
     - +6.5
     - -
     - -
     - -
     - top_signoff_3.rst
   * - base-24-e
     - iocb_top
     - sign-off
     - +52.3
     - 0
     - +9.4
     - 0
     - 0
     - 3,829 cells
     - top_signoff_4.rst
   * - final-24-e
     - iocb_top
     - sign-off
     - +18.2
     - 0
     - +4.6
     - 0
     - 0
     - -
     - top_signoff_4.rst
   * - base-make
     - merge_bank
     - make signoff, clean clone
     - +51.2
     - 0
     - +8.9
     - 0
     - 0
     - -
     - top_signoff_5.rst
   * - base-make
     - ingress
     - make signoff, clean clone
     - +54.7
     - 0
     - +9.0
     - 0
     - 0
     - -
     - top_signoff_5.rst
   * - base-make
     - iocb_top
     - make signoff, clean clone
     - +52.3
     - 0
     - +9.4
     - 0
     - 0
     - -
     - top_signoff_5.rst
   * - final-make
     - ingress
     - make signoff, clean clone
     - +31.2
     - 0
     - +10.6
     - 0
     - 0
     - -
     - top_signoff_5.rst
   * - final-make
     - iocb_top
     - make signoff, clean clone
     - +18.2
     - 0
     - +4.6
     - 0
     - 0
     - -
     - top_signoff_5.rst
   * - hold-a
     - iocb_top
     - routed, flat timing
     - +13.6
     - 0
     - +8.640
     - -
     - -
     - -
     - hold_correlation.rst
   * - hold-b
     - iocb_top
     - routed, flat timing
     - +73.0
     - 0
     - +8.519
     - -
     - -
     - -
     - hold_correlation.rst
   * - hold-b
     - iocb_top, final
     - routed, flat timing
     - +3.5
     - 0
     - +8.254
     - -
     - -
     - -
     - hold_correlation.rst
   * - hold-c
     - iocb_top
     - routed, flat timing
     - +59.2
     - 0
     - +7.586
     - -
     - -
     - -
     - hold_correlation.rst
   * - hold-c
     - iocb_top, final
     - routed, flat timing
     - +3.6
     - 0
     - +8.900
     - -
     - -
     - -
     - hold_correlation.rst
   * - hold-d
     - iocb_top
     - routed, flat timing
     - +73.0
     - 0
     - +8.519
     - -
     - -
     - -
     - hold_correlation.rst
   * - hold-d
     - iocb_top, final
     - routed, flat timing
     - +3.5
     - 0
     - +8.272
     - -
     - -
     - -
     - hold_correlation.rst
   * - hold-e
     - iocb_top
     - routed, flat timing
     - +73.7
     - 0
     - +0.794
     - -
     - -
     - -
     - hold_correlation.rst
   * - hold-e
     - iocb_top, final
     - routed, flat timing
     - +11.9
     - 0
     - +3.380
     - -
     - -
     - -
     - hold_correlation.rst
   * - hold-f
     - iocb_top
     - routed, flat timing
     - +73.7
     - 0
     - +0.794
     - -
     - -
     - -
     - hold_correlation.rst
   * - hold-f
     - iocb_top, final
     - routed, flat timing
     - +24.2
     - 0
     - -2.200
     - -
     - -
     - -
     - hold_correlation.rst
   * - hold-g
     - iocb_top
     - routed, flat timing
     - +73.0
     - 0
     - +8.519
     - -
     - -
     - -
     - hold_correlation.rst
   * - hold-g
     - iocb_top, final
     - routed, flat timing
     - +24.2
     - 0
     - +8.388
     - -
     - -
     - -
     - hold_correlation.rst
   * - make-1
     - merge_bank
     - make signoff
     - +51.2
     - 0
     - +8.9
     - -
     - 0
     - -
     - top_signoff_6.rst
   * - make-1
     - ingress
     - make signoff
     - +54.7
     - 0
     - +9.0
     - -
     - 0
     - -
     - top_signoff_6.rst
   * - make-1
     - iocb_top
     - make signoff, record check failed
     - +44.9
     - 0
     - +8.4
     - -
     - 0
     - -
     - top_signoff_6.rst
   * - make-1
     - ingress, final
     - make signoff
     - +31.2
     - 0
     - +10.6
     - -
     - 0
     - -
     - top_signoff_6.rst
   * - make-1
     - iocb_top, final
     - make signoff, record check failed
     - +22.8
     - 0
     - +8.1
     - -
     - 0
     - -
     - top_signoff_6.rst

   * - make-2
     - merge_bank
     - make signoff, clean clone
     - +51.2
     - 0
     - +8.9
     - -
     - 0
     - -
     - top_signoff_6.rst
   * - make-2
     - ingress
     - make signoff, clean clone
     - +54.7
     - 0
     - +9.0
     - -
     - 0
     - -
     - top_signoff_6.rst
   * - make-2
     - iocb_top
     - make signoff, clean clone
     - +44.9
     - 0
     - +8.4
     - -
     - 0
     - -
     - top_signoff_6.rst
   * - make-2
     - ingress, final
     - make signoff, clean clone
     - +31.2
     - 0
     - +10.6
     - -
     - 0
     - -
     - top_signoff_6.rst
   * - make-2
     - iocb_top, final
     - make signoff, clean clone
     - +22.8
     - 0
     - +8.1
     - -
     - 0
     - -
     - top_signoff_6.rst
   * - release-1.0
     - merge_bank
     - make signoff RELEASE=1, clean clone
     - +51.2
     - 0
     - +8.9
     - -
     - 0
     - -
     - release_1_0.rst
   * - release-1.0
     - ingress
     - make signoff RELEASE=1, clean clone
     - +54.7
     - 0
     - +9.0
     - -
     - 0
     - -
     - release_1_0.rst
   * - release-1.0
     - iocb_top
     - make signoff RELEASE=1, clean clone
     - +44.9
     - 0
     - +8.4
     - -
     - 0
     - -
     - release_1_0.rst
   * - release-1.0
     - ingress, final
     - make signoff RELEASE=1, clean clone
     - +31.2
     - 0
     - +10.6
     - -
     - 0
     - -
     - release_1_0.rst
   * - release-1.0
     - iocb_top, final
     - make signoff RELEASE=1, clean clone
     - +22.8
     - 0
     - +8.1
     - -
     - 0
     - -
     - release_1_0.rst
   * - release-1.1
     - merge_bank
     - make signoff RELEASE=1, clean clone
     - +51.2
     - 0
     - +8.9
     - -
     - 0
     - -
     - release_1_1.rst
   * - release-1.1
     - ingress
     - make signoff RELEASE=1, clean clone
     - +54.7
     - 0
     - +9.0
     - -
     - 0
     - -
     - release_1_1.rst
   * - release-1.1
     - iocb_top
     - make signoff RELEASE=1, clean clone
     - +44.9
     - 0
     - +8.4
     - -
     - 0
     - -
     - release_1_1.rst
   * - release-1.1
     - ingress, final
     - make signoff RELEASE=1, clean clone
     - +31.2
     - 0
     - +10.6
     - -
     - 0
     - -
     - release_1_1.rst
   * - release-1.1
     - iocb_top, final
     - make signoff RELEASE=1, clean clone
     - +22.8
     - 0
     - +8.1
     - -
     - 0
     - -
     - release_1_1.rst
   * - r12-signoff
     - merge_bank
     - routed, whole sign-off run
     - +93.7
     - 0
     - +8.8
     - -
     - 0
     - 4,017 placed
     - metal_eco_readiness.rst
   * - r12-signoff
     - ingress
     - routed, whole sign-off run
     - +51.8
     - 0
     - +9.5
     - -
     - 0
     - 3,586 placed
     - metal_eco_readiness.rst
   * - r12-signoff
     - ingress, final
     - routed, whole sign-off run
     - +24.8
     - 0
     - +10.4
     - -
     - 0
     - 4,041 placed
     - metal_eco_readiness.rst
   * - r12-signoff
     - iocb_top
     - routed, sign-off run without routing and DRC
     - +46.3
     - 0
     - +7.5
     - -
     - -
     - 4,126 placed
     - metal_eco_readiness.rst
   * - r12-signoff
     - iocb_top, final
     - routed, sign-off run without routing and DRC
     - +41.5
     - 0
     - +7.4
     - -
     - -
     - 3,940 placed
     - metal_eco_readiness.rst
   * - r12-dry
     - iocb_top, metal ECO
     - routed ECO, whole sign-off run
     - +46.2
     - 0
     - +7.5
     - -
     - 0
     - -
     - metal_eco_dry_run.rst
   * - r13-signoff
     - merge_bank
     - routed, whole sign-off run
     - +62.4
     - 0
     - +10.0
     - -
     - 0
     - 4,046 placed
     - signoff_r13.rst
   * - r13-signoff
     - ingress
     - routed, whole sign-off run
     - +51.8
     - 0
     - +9.5
     - -
     - 0
     - 3,586 placed
     - signoff_r13.rst
   * - r13-signoff
     - ingress, final
     - routed, whole sign-off run
     - +24.8
     - 0
     - +10.4
     - -
     - 0
     - 4,041 placed
     - signoff_r13.rst
   * - r13-signoff
     - iocb_top
     - routed, whole sign-off run
     - +26.2
     - 0
     - +7.0
     - -
     - 0
     - 4,202 placed
     - signoff_r13.rst
   * - r13-signoff
     - iocb_top, final
     - routed, whole sign-off run
     - +28.2
     - 0
     - +7.2
     - -
     - 0
     - 4,240 placed
     - signoff_r13.rst
   * - r14-gaps
     - iocb_top, at 1a75a83
     - routed, own check drc_gaps
     - -
     - -
     - -
     - -
     - 5,938 M1 to M3 gaps
     - -
     - drc_gaps.rst
   * - r14-signoff
     - merge_bank
     - routed, whole sign-off run
     - +45.3
     - 0
     - +9.2
     - -
     - 0
     - 4,042 placed
     - drc_gaps.rst
   * - r14-signoff
     - ingress
     - routed, whole sign-off run
     - +48.1
     - 0
     - +9.6
     - -
     - 0
     - 3,587 placed
     - drc_gaps.rst
   * - r14-signoff
     - ingress, final
     - routed, whole sign-off run
     - +22.2
     - 0
     - +7.8
     - -
     - 0
     - 4,042 placed
     - drc_gaps.rst
   * - r14-signoff
     - iocb_top
     - routed, whole sign-off run
     - +30.7
     - 0
     - +6.6
     - -
     - 0
     - 4,216 placed
     - drc_gaps.rst
   * - r14-signoff
     - iocb_top, final
     - routed ECO, whole sign-off run
     - +1.7
     - 0
     - +4.0
     - -
     - 0
     - 4,293 placed
     - drc_gaps.rst
   * - r14-seed4
     - iocb_top
     - routed, DRC check alone with --seed 4
     - -
     - -
     - -
     - -
     - 0
     - -
     - drc_gaps.rst
   * - r15-trials
     - iocb_top, both
     - routed, 26 trial layouts of the root gate copies
     - -
     - -
     - -
     - -
     - -
     - -
     - root_gate_enable.rst
   * - r15-signoff
     - merge_bank
     - routed, whole sign-off run
     - +45.3
     - 0
     - +9.2
     - -
     - 0
     - 4,042 placed
     - root_gate_enable.rst
   * - r15-signoff
     - ingress
     - routed, whole sign-off run
     - +48.1
     - 0
     - +9.6
     - -
     - 0
     - 3,587 placed
     - root_gate_enable.rst
   * - r15-signoff
     - ingress, final
     - routed, whole sign-off run
     - +22.2
     - 0
     - +7.8
     - -
     - 0
     - 4,042 placed
     - root_gate_enable.rst
   * - r15-signoff
     - iocb_top
     - routed, whole sign-off run
     - +33.7
     - 0
     - +9.7
     - 0
     - 0
     - 4,278 placed
     - root_gate_enable.rst
   * - r15-signoff
     - iocb_top, final
     - routed ECO, whole sign-off run
     - +41.9
     - 0
     - +7.0
     - -
     - 0
     - 4,230 placed
     - root_gate_enable.rst
   * - r15-seed4
     - iocb_top, at 1a75a83
     - routed, DRC check alone with --seed 4
     - -
     - -
     - -
     - -
     - 1 marker (M3.S.6)
     - -
     - drc_gaps.rst

2. Latest runs
--------------

Runs r15-trials laid out both tops again from their placed or stitched
databases of commit ``1b38dc9``, 26 trial layouts of the root clock gate
copies and the setup margin, and timed them like the hand-off check
(``root_gate_enable.rst``, section 4). Runs r15-layout and r15-signoff are
the layouts of every level of both revisions with the root gates copied by
kind and the top's setup margin of 20 ps, made from the RTL with the files
of commit ``17d3396``, and the sign-off command's whole runs on them, each
with ``--record``. Every run gave SIGNOFF PASS, and the hand-off checks of
both revisions pass. The partitions' sign-off figures equal those of
r14. The final top's routed ECO puts seven hold buffers ahead of seven
snoop slice inputs, which flat timing at FF read at -3.839 to +5.109 ps
without them. Run r15-own is the own checks of both revisions on them, all
passing. Run r15-seed4 is the DRC check of sign-off command 1.6d alone with
``--seed 4`` on the base top of commit ``1a75a83``, built again: it flagged
the M3 corner gap at (148.49, 121.23) um (``drc_gaps.rst``, section 8).

Run r14-gaps is the own check ``drc_gaps`` on the base top of commit
``1a75a83``, built again: 5,938 M1 to M3 gaps under the design rule
manual's rules, which its sign-off run r13-signoff had passed. Runs
r14-layout and r14-signoff are the layouts of every level of both revisions
with the M3 keep-outs beside the supply vias and over the partitions, made
from the RTL at commit ``7cff5ea``, and the sign-off command's whole runs on
them, each with ``--record`` (``drc_gaps.rst``). Every run gave SIGNOFF
PASS. The final top's routed ECO puts eight hold buffers ahead of seven
register inputs, which flat timing at FF had read at -5.960 to +3.467 ps.
Run r14-own is the own checks of both revisions on them, all passing.

Runs r13-layout and r13-signoff are the layouts of every level of both
revisions with the register path fixes and three commit queue places per
bank, made from the RTL at commit ``33657c5``, and the sign-off command's
whole runs on them, each with ``--record`` (``signoff_r13.rst``). Every run
gave SIGNOFF PASS. Run r13-own is the own checks of both revisions on them,
all passing, and run r13-flat the flat timing of both tops in OpenSTA.

Runs r12-layout and r12-signoff are the layouts of every level of both
revisions with the spare cells and the ID register's metal revision, made
from the RTL at commit ``29e5c6d``, and the sign-off command's runs on them
(``metal_eco_readiness.rst``). The partitions' runs are whole and gave
SIGNOFF PASS. The tops' runs left out the routing check and DRC, and the
bench's coverage and mutants, which CI runs. Run r12-routing is the routing
check of each top alone, with its figures recorded: both passed. Run r12-dry is the metal-only ECO dry
run on the base top and its whole sign-off run
(``metal_eco_dry_run.rst``): every check passed but power, IR drop and the
levels check, which found no report of the base ingress while that run was
made again, and passed when run again alone (r12-dry-power). Both come before release 1.2, which is not
yet declared.

Run release-1.1 is ``make signoff RELEASE=1`` at commit ``fe1d16e``, in a
clean clone with the locked limits beside it: SIGNOFF PASS at every level
of both revisions and every own check passing, in 221 minutes. The RTL,
constraints and flow are those of release 1.0, and every DEF, GDS and routed
netlist equals, byte for byte, those of run r10-layout, which built the
layouts of commit ``6243ec9`` again in another clean clone. The same record
gives the worst paths of every level, the flat timing of both tops in two
timers and the insertion delay of the top's tree (``release_1_1.rst``).

Run release-1.0 is ``make signoff RELEASE=1`` at commit ``6243ec9``, in a
clean clone with the locked limits beside it: every level of both revisions
laid out from the RTL and judged at the release bars, with SIGNOFF PASS at
every level and every own check passing, in 107 minutes. Its DEFs and
figures equal those of make-2. A first release run at commit ``f300b62``
was stopped after the final ingress failed its record check on eight goal
figures not yet recorded (``release_1_0.rst``). The bench runs of the
refills test, which decided no layout, are recorded in
``bench_refills.rst``.

Runs hold-a to hold-g laid out both tops from synthesis with the trial hold
margins of ``hold_correlation.rst`` and empty ECO lists, and were judged by
the own flat timing check on the router's extraction. Hold-g became the
flow. Run make-1 is ``make signoff`` at commit ``ff5d49e``, both revisions
in one command, in a clean clone: every level passed but the tops' record
check, which still held the old layouts' figures (``top_signoff_6.rst``).
Run make-2 is the same command at commit ``9e0b613``, with the record
updated: SIGNOFF PASS at every level of both revisions and every own check
passing, in 86 minutes.

Runs base-24-e and final-24-e, from commit ``0fe237d``, laid out both tops
again on partition abstracts that leave a notch free behind each pin, with
65 register inputs more in the final top's routed hold ECO
(``top_signoff_4.rst``). The partitions are those of runs 24-d, whose
sign-off runs gave SIGNOFF PASS for the bank and both ingress revisions.
The whole runs of both tops gave SIGNOFF PASS, and the own checks of both
revisions pass.

Runs base-make and final-make are ``make signoff`` and ``make signoff
REVISION=final`` at commit ``44491da``, each in a clean clone with an empty
build folder (``top_signoff_5.rst``). They rebuilt every level, with the
same figures as runs base-24-e, final-24-e and the partitions' 24-d, and
gave SIGNOFF PASS at every level and every own check. The bank was
signed off once more at commit ``7586192``, with the bench's new age-order
pairs (SIGNOFF PASS, mutant 0 caught).
