..
   ============================================================================
   release_1_0.rst
   Release run of both revisions
   ============================================================================

Release 1.0
===========

1. Release run
--------------

Release 1.0 is the block at commit ``6243ec9``: the base revision for
engineering samples and the final revision, with the write bandwidth
regulator, for production, in one outline and one set of pins. The release
run was ``make signoff RELEASE=1`` in a clean clone of that commit, with the
locked limits beside it and an empty build folder. It laid out every level
of both revisions from the RTL, judged each with ``signoff run --release``,
where an open item fails, and ran the own checks of both revisions.
``signoff/pending`` is empty. The run took 107 minutes, from 10:49 to 12:36,
and its summary was:

.. code-block:: text

   build-base: PASS (6 min)
   build-final: PASS (5 min)
   run-merge_bank: SIGNOFF PASS merge_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (14 min)
   run-ingress-base: SIGNOFF PASS ingress-base: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults (12 min)
   run-iocb_top-base: SIGNOFF PASS iocb_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults (73 min)
   run-ingress-final: SIGNOFF PASS ingress-final: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults (13 min)
   run-iocb_top-final: SIGNOFF PASS iocb_top-final: 31 passed; not applicable: antenna, rebuilt, faults (70 min)
   own-base: PASS (4 min)
   own-final: PASS (4 min)
   signoff: PASS, both revisions signed off

Every level of both revisions gave SIGNOFF PASS at the release bars, and
every own check passed, so release 1.0 is declared at this commit. The
routed DEF of every level is byte for byte the one of run make-2 at commit
``9e0b613`` (``top_signoff_6.rst``), and so are the figures below.

A first release run, at commit ``f300b62``, was stopped after 40 minutes.
The bank and the base ingress had passed, but the final ingress failed its
record check, because the eight rate errors that its regulator goals compute
are figures of their own and were not yet in ``runs/signoff.csv``:

.. code-block:: text

   FAIL  record       56 of 57 items passed, 0 s
           fail listed: 8 figures are not in runs/signoff.csv (--record writes them): regulator_group0_green_rate_error, ...

Recording runs of the bench, placement and goals checks of both final
levels wrote them (commit ``6243ec9``), and the whole run was started again
in a new clean clone.

2. Sign-off figures
-------------------

The main figures of the release run are given in the following table. Setup
is at SS with 5% derates and 40 ps uncertainty, hold is the worst of SS, TT
and FF with 8 ps, and the IR drop is on VDD.

=====================  ========  ========  =========  ============  ========  ========
Level                  Setup     Hold      IR drop    Placed cells  Power     DRC
=====================  ========  ========  =========  ============  ========  ========
``merge_bank``         +51.2 ps  +8.9 ps   0.39 %     24,623        8.01 mW   0
``ingress``, base      +54.7 ps  +9.0 ps   0.15 %     23,463        4.78 mW   0
``ingress``, final     +31.2 ps  +10.6 ps  0.12 %     26,260        5.12 mW   0
``iocb_top``, base     +44.9 ps  +8.4 ps   0.91 %     27,002        40.27 mW  0
``iocb_top``, final    +22.8 ps  +8.1 ps   0.91 %     29,771        40.75 mW  0
=====================  ========  ========  =========  ============  ========  ========

The tops' power includes the register files and the partitions' own runs.
The size check counted 108,740 placed cells over all levels of the base
revision and 111,341 of the final. Line and branch coverage was 100% at
every level, and the mutant checks caught 93.3% of all mutants and 90% of
the control mutants at the bank and both tops, 100% and 95% at both
ingress revisions. The survivors are those of ``top_signoff_6.rst``,
section 4.

These lines are from the final top's run:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 114 s
           note: timed by the project's Liberty views as given, not flat: ingress, merge_bank
   PASS  gatesim      24 of 24 items passed, 1565 s
   PASS  drc          3 of 3 items passed, 2418 s
           note: the deck ran on 116 of the die's 578 windows; --seed draws others
   PASS  goals        20 of 20 items passed, 0 s
   PASS  record       66 of 66 items passed, 0 s

The own checks gave the figures of ``own_checks.rst``, section 3, again:
flat hold at FF of +8.405 ps (base) and +4.443 ps (final), idle power of
4.1% and 4.4%, an IR drop sum of 1.30% on VDD and 1.21% on VSS, and a
latency of at most 4 cycles over 487 lines. The unit rules judged 11 tests
of the base revision (474 idle intervals, 56,604 RAM writes) and 12 of the
final (570 and 61,514), with every gate closed from the first idle cycle.

3. Final revision's targets
---------------------------

The final revision's configurations hold the regulator run of the testbench
to the bounds that the Write Bandwidth Regulator document derives in section
3.7. Each group runs alone from drained buckets with a write always waiting,
and its green and yellow bytes per cycle over 1,200 cycles are compared with
its committed and excess rates. At every downstream AW of a metered write,
the testbench also compares the bytes of each color that the group has sent
since its last setting with its burst and its refills since then, and stops
with an error where a write over both rates left before its tokens refilled.
The goals gave the same figures in both final runs, which are given in the
following table.

=====  =========  =========  ============  ============  ===============  ===============
Group  CIR, B/cy  EIR, B/cy  Green error   Yellow error  Green bound      Yellow bound
=====  =========  =========  ============  ============  ===============  ===============
0      4.0        1.0        0.0000        +0.0133       ±0.0800          ±0.0600
1      3.0        1.5        -0.0133       -0.0067       ±0.0734          ±0.0634
2      2.0        2.0        -0.0267       +0.0267       ±0.0667          ±0.0667
3      1.5        2.5        -0.0067       +0.0067       ±0.0634          ±0.0700
=====  =========  =========  ============  ============  ===============  ===============

The bytes sent over the tokens were 0 at most, against a goal of at most 0.
The 0 comes from the case with zero rates, in which the group sends exactly
its two bursts and then waits. The three bad inputs in ``tests/cases``
misapply a rate in a copy of the final meters. ``make own-cases`` ran them
at commit ``f300b62``, and the regulator run failed on each, so the unit
rules check failed:

.. code-block:: text

   case regulator_rates_swapped: failed as it must, exit 1
     regulator: 1472 green bytes in 3000 cycles at 1 byte per cycle
   case regulator_excess_doubled: failed as it must, exit 1
     regulator: group 3 sent 384 green and 384 yellow bytes in 586 cycles since its setting, over its tokens
   case regulator_rate_of_next_group: failed as it must, exit 1
     regulator: 0 green bytes in 3000 cycles at 1 byte per cycle

4. Cluster refills
------------------

The run ``test=refills +seed=2`` replaces ``test=random +seed=2`` in every
design description, so the base revision keeps eleven runs and the final
revision twelve. It runs directed refill cases and then the traffic of
``random`` seed 2, with both clusters filling and changing the lines that
the bridge is writing, and the system cache model holding every fill by the
rule of review case SR-2 (``bench_refills.rst``). In the release run it
passed in the bench, coverage, mutant and gate-level checks of every level.
Its log in the base top's run ends with these lines:

.. code-block:: text

   refills: 891 fills, 740 held (longest 8425 cycles), 150 and 140 lines changed, 72 changed copies merged
   refills: 891 fills checked against the reference
   system cache: 503 lines equal to the reference

5. Hand-off views
-----------------

``make handoff`` and ``make final-handoff`` wrote nine views of each level
for each revision in the release run, 27 in each folder. ``make
handoff-check`` and ``make final-handoff-check`` then read each level's
views alone, in a fresh timing session for each mode at SS and at FF, and
passed all 24 sessions with the slacks that the Integration Notes give in
section *Hand-Off Check*. Those slacks come from the flow's extraction, and
the sign-off figures of section 2 govern. The last lines of the two checks
were:

.. code-block:: text

   handoff_check iocb_top func FF: PASS setup +272.977 ps, hold +8.519 ps, 997 objects of the SDC found, 23 unloaded drivers without parasitics
   handoff_check: PASS, 12 sessions on build/handoff
   handoff_check iocb_top func FF: PASS setup +283.797 ps, hold +8.388 ps, 997 objects of the SDC found, 24 unloaded drivers without parasitics
   handoff_check: PASS, 12 sessions on build/final/handoff

The layout pictures ``doc/images/merge_bank.png``, ``ingress.png`` and
``iocb_top.png`` were drawn again from the layouts of this commit by ``make
picture-LEVEL`` and are unchanged. ``ingress_final.png`` and
``iocb_top_final.png`` are new, drawn by the same targets with
``BUILD=build/final``.

6. Not checked or open
----------------------

The DRC deck ran on 36 of the bank's 105 windows and of each ingress's 90,
and on 116 of each top's 578, as the sign-off command draws them. The base
top's 116 window files have the same sizes, in the same order, as those of
run make-2 on the same layout, so the draw was the same, and the tops'
windows checked with the two extra draws of ``top_signoff_6.rst``, section
10, stay at 213 (base) and 208 (final). The rest of each die was checked by
the router's rule check only.

The items that stay open are listed in the README, section *Closed and
open*: the SoC owner's confirmation of the refill rule (SR-2), the latency
case of ``test=refills`` with seed 1 on the simulator of ``tools/``
(``bench_refills.rst``, section 5), the survivors that only the unit rules
catch, the final top's flat hold margin of +4.443 ps, the area findings
CR-4 and CR-7, and the register file's abstract with its typical-only
timing view, whose figures are estimates.
