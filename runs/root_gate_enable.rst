..
   ============================================================================
   root_gate_enable.rst
   Port inputs into the root clock gates' enables, and runs r15
   ============================================================================

Port Inputs into the Root Clock Gates' Enables
==============================================

1. The rule and the fault
-------------------------

The Integration Notes (sections *Port Timing Budgets* and *Constraints*)
give the snoop ports an external input delay of 680 ps in ``func``, counted
from the mean clock arrival at the level's registers, and state that the
budgets are met at SS, 0.63 V, 100 C with 5% OCV. The hand-off check
(``make handoff-check``, ``make final-handoff-check``) times the views
handed to chip integration and fails on negative slack.

The layouts of commit ``1b38dc9`` were built again in this checkout with
``make handoff`` and ``make final-handoff``. The base folder passed the
hand-off check; the final folder failed it in one session:

.. code-block:: text

   handoff_check iocb_top func SS: FAIL setup -15.768 ps, hold +32.119 ps, 997 objects of the SDC found, 1120 unloaded drivers without parasitics

Its only endpoint under zero was ``u_north.u_root_gate.u_icg_copy2/ENA``,
from ``snp0_crvalid``: the input's budget starts at the reference register's
clock arrival of 691.9 ps (late), the pin and five cells take 123 ps, and the gate copy
is clocked at 336.7 ps (early), so that 67.5 ps of setup and 40 ps of
uncertainty leave -15.8 ps. The base top of the same commit read +57.245
ps on the same endpoint, with its reference register at 590.5 ps and the
copy at 299.9 ps.

2. The test that fails before the mend
--------------------------------------

``make signoff`` now runs the hand-off check of each revision as a step of
its own (``handoff-base``, ``handoff-final``), and its summary fails unless
both give PASS. The two steps were run alone on the layouts of ``1b38dc9``
above, with stand-in verdicts for the two build steps, which they wait for:

.. code-block:: text

   handoff-base: PASS (0 min)
   handoff-final: FAIL, exit 2 (0 min)

The whole ``make signoff`` was not run on those layouts.

3. Cause
--------

The top's clock tree balances the branches behind its clock gates against
the rest, so a gate is clocked ahead of its registers by the depth of its
own subtree, and the enable of a root gate, which opens on valids straight
from the ports, loses that depth from its budget. The north port's root gate
had 678 loads and was copied into five, each taking the loads of one
stretch along the north margin. Its loads are registers and the inner gates
of the port's slices and tag queues, which have subtrees of their own.

On the final top of ``1b38dc9`` (func, SS, the hand-off parasitics; clock
arrivals late) the copies and their subtrees were:

===============  ===========  ================================================
Gate             Clock (ps)   Loads, by clock tree levels below the gate
===============  ===========  ================================================
``u_icg``        528.5        136 registers at 2 levels
``u_icg_copy1``  448.0        61 inner gates at 2 and 3 levels, 75 registers at 4
``u_icg_copy2``  380.7        61 inner gates at 3 and 4 levels, 75 registers at 5
``u_icg_copy3``  458.5        54 inner gates at 2 levels, 82 registers at 3
``u_icg_copy4``  488.1        31 inner gates at 2 levels, 103 registers at 3
===============  ===========  ================================================

A copy that drives inner gates is clocked as early as their subtrees need,
and its own registers' branch is padded below it to match; the copy with
the most inner gates at the deepest levels was the earliest, and failed.
Between the two tops, the whole tree's latency differed by about 60 ps and
the copies' grouping by load differed, which moved the margin from +57 to
-16 ps.

4. Trials
---------

Each trial laid out the top again from the placed database of the commit
(6_detail_place), or from the stitched one (5_scan_stitch) where a setup
margin was tried, with the settings given, through fill, and was timed
like the hand-off check: the layout tool's extraction, func, SS. E is the
final top and B the base top. The grouping is by stretch (the copies of
``1b38dc9``), compact (each group split across the longer side of its box)
or by kind (registers and inner gates in copies of their own, each kind
compact). The figures are the worst setup slack of the level, the worst
setup slack from an input to any clock gate enable, and the worst hold at
SS, in ps. E0 and B0 repeat the layouts of ``1b38dc9`` exactly, with
four threads where the flow uses eight.

=====  =================================  =========  ==========  ========  ========  ======
Trial  Settings                           Grouping   Copies      Setup     Enable    Hold
=====  =================================  =========  ==========  ========  ========  ======
E0     root 150 (as at ``1b38dc9``)       stretch    north 5     -15.76    -15.76    32.12
B0     root 150 (as at ``1b38dc9``)       stretch    north 5     +57.24    +57.24    29.04
E1     root 70                            stretch    north 10    +41.45    +41.45    34.03
B1     root 70                            stretch    north 10    +39.65    +39.65    28.31
E2     root 70, inner gates too at 70     stretch    north 10    +13.60    +36.31    28.26
E3     root 40, inner gates too at 40     stretch    north 18    +30.31    +30.31    27.46
E4     root 100                           stretch    north 7     +26.64    +49.89    30.13
B4     root 100                           stretch    north 7     +12.38    +42.63    29.54
E5     root 50                            stretch    north 14    +7.19     +34.50    33.36
B5     root 50                            stretch    north 14    +41.40    +41.40    28.34
E6     root 70                            compact    north 10    +15.96    +20.61    22.47
B6     root 70                            compact    north 10    +37.90    +37.90    29.00
E7     root 70, setup margin 20           compact    north 10    +23.63    +54.41    23.90
B7     root 70, setup margin 20           compact    north 10    +40.34    +40.34    29.77
E8     root 70                            kind       north 10    +35.99    +35.99    34.07
B8     root 70                            kind       north 10    +20.98    +62.14    28.52
E9     root 70, inner gates too at 40     kind       north 11    +15.13    +15.13    23.86
B9     root 70, inner gates too at 40     kind       north 11    +46.08    +46.08    23.55
E10    root 70, 24 inner gates a copy     kind       north 16    +2.94     +27.26    27.45
B10    root 70, 24 inner gates a copy     kind       north 16    +24.35    +24.35    32.62
E11    root 70, 12 inner gates a copy     kind       north 25    +20.61    +20.61    33.27
B11    root 70, 12 inner gates a copy     kind       north 25    +75.42    +75.42    22.99
E12    as E11, setup margin 20            kind       north 25    +35.02    +68.88    26.67
B12    as E11, setup margin 20            kind       north 25    +22.22    +46.63    8.65
E13    root 70, setup margin 20           kind       north 10    +30.72    +35.65    34.64
B13    root 70, setup margin 20           kind       north 10    +37.02    +37.02    32.71
=====  =================================  =========  ==========  ========  ========  ======

In E8 the copies that drive registers alone were clocked at 432 to 443 ps
and those that drive inner gates at 307 to 358 ps, with two or three levels
below them. With at most 12 inner gates a copy (E12) those copies have one
level below them and are clocked at 381 to 401 ps. Smaller groups alone
(E1 to E6) or copies of the inner gates (E2, E3, E9) left the enables'
worst between +15 and +62 ps, spread as much by layout noise as by the
setting. Without a setup margin, a layout's worst path elsewhere ended
anywhere from +3 to +75 ps (E10, B11). E12 and B12 are the layouts of the
flow that was taken; the flow repeats them exactly.

5. The mend
-----------

In the flow (commit ``82eca77``), with no budget, uncertainty, derate or
check changed:

- ``flow/clock_tree.tcl`` copies a root clock gate of the top with over 70
  loads into copies that drive registers alone, up to 70 each, or inner
  gates alone, up to 12 each, each copy taking one compact group of its
  kind and standing at its centre (``root_gate_max_loads``,
  ``root_gate_max_gate_loads`` in ``flow/levels/iocb_top.tcl``). The north
  root gate has 25 copies and the east root gate 3, in both tops.
- Every setup repair of the top, the routed repair on extraction included,
  aims for +20 ps (``setup_margin``), since the views handed over carry the
  layout tool's extraction and sign-off its own, which differ by up to
  23 ps. The partitions keep a margin of 0, and their sign-off figures
  equal those of runs r14.

The final top's routed hold ECO names seven other register and gate enable
inputs on this layout (``eco/final/hold_pins.txt``, commit ``17d3396``):
without it, flat timing at FF read -3.839 ps at
``u_north.u_snp1_cr_slice.u_skid_gate.u_icg/ENA`` on the layout tool's
extraction, and with it +6.654 ps. Each listed input has over 190 ps of
setup at SS. The list of the layouts of ``7cff5ea`` is kept as
``eco/final/hold_pins_7cff5ea.txt``, which the build does not read; it runs
at commit ``1b38dc9``.

6. Runs r15
-----------

Run r15-layout is ``make handoff`` and ``make final-handoff`` with the files of commit
``17d3396``. The hand-off checks of both folders passed:

=============  ========  ===========  ==========  ===========  ==========
Level          Revision  func setup   func hold   shift setup  shift hold
=============  ========  ===========  ==========  ===========  ==========
``iocb_top``   base      +22.224 ps   +9.958 ps   +809.200 ps  +9.958 ps
``iocb_top``   final     +35.021 ps   +6.654 ps   +769.198 ps  +6.654 ps
=============  ========  ===========  ==========  ===========  ==========

Setup is at SS and hold at FF. The worst input into a clock gate enable
reads +46.63 ps (base, ``u_north.u_router.u_tags0.u_pointer_gate``) and
+68.70 ps (final, ``u_north.u_root_gate.u_icg_copy22``) on these views;
before the final top's routed ECO it read +68.88 ps.

Run r15-signoff is the sign-off command's whole run of each level with
``--record``, on the layouts of run r15-layout; the partitions' runs came
first, three side by side, and the tops' two side by side. Every run gave
SIGNOFF PASS. The main figures are given in the following table, against
run r14-signoff. The partitions' figures equal those of r14-signoff, and
``runs/signoff.csv`` kept every one of their rows.

=====================  ================  ===============  =================  =================  ===============
Level                  Setup (ps)        Hold (ps)        Placed cells       Power (mW)         IR drop (%)
=====================  ================  ===============  =================  =================  ===============
``merge_bank``         +45.3 / +45.3     +9.2 / +9.2      24,802 / 24,802    8.10 / 8.10        0.385 / 0.385
``ingress``, base      +48.1 / +48.1     +9.6 / +9.6      23,157 / 23,157    4.78 / 4.78        0.116 / 0.116
``ingress``, final     +22.2 / +22.2     +7.8 / +7.8      26,360 / 26,360    5.03 / 5.03        0.109 / 0.109
``iocb_top``, base     +30.7 / +33.7     +6.6 / +9.7      29,598 / 30,468    41.09 / 41.21      0.921 / 0.921
``iocb_top``, final    +1.7 / +41.9      +4.0 / +7.0      30,607 / 30,143    41.41 / 41.25      0.922 / 0.922
=====================  ================  ===============  =================  =================  ===============

All levels hold 109,252 (base) and 111,908 (final) cells, by the size
check. The tops' wire length is 378,920 um (base) and 366,363 um (final).

Run r15-own is ``make own-checks`` of each revision on these layouts, after
the sign-off runs, so that flat timing read the sign-off command's
parasitics of every level. Every check passed:

=========================  ================================  ================================
Check                      Base                              Final
=========================  ================================  ================================
scan chains                PASS, every chain of every level  PASS, every chain of every level
reset X                    PASS                              PASS
unit rules                 PASS, 11 tests                    PASS, 12 tests
flat timing, setup SS      +35.0 ps                          +28.7 ps
flat timing, hold FF       +9.154 ps                         +5.417 ps
utilization                bank 53.37 %, ingress 49.43 %     bank 53.37 %, ingress 55.66 %
top channel, spare sets    12.00 um, 87 sets                 12.00 um, 91 sets
latency                    4 cycles net, 6 gross, 520 lines  4 cycles net, 6 gross, 520 lines
idle power                 7.9 % (1.810 of 23.0 mW)          8.0 % (1.830 of 23.0 mW)
IR drop sum                1.31 % VDD, 1.22 % VSS            1.31 % VDD, 1.22 % VSS
M1 to M3 gaps              PASS, none                        PASS, none
=========================  ================================  ================================

The M1 to M3 gap check merged 400,627 M3 polygons in the base top and
405,801 in the final one. The idle power ratio rose from 7.4 % and 7.6 % at
run r14-own; the cells behind that rise were not traced.

7. Not checked
--------------

- The trials were judged on the layout tool's extraction only; sign-off
  judged only the layouts of the flow that was taken.
- No trial varied the placement seed, so the spread of each setting over
  other placements is not known.
