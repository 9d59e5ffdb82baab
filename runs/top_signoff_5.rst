..
   ============================================================================
   top_signoff_5.rst
   make signoff from clean checkouts, bank age-order test
   ============================================================================

Sign-off from Clean Checkouts
=============================

1. Starting point
-----------------

Every level of both revisions had a whole sign-off run with SIGNOFF PASS
(``top_signoff_4.rst``), but ``make signoff`` had never run as one command,
and the tops' whole runs predated the bench's ``apb_prdata`` check and its
``ac_backpressure`` test. The bank's mutant 0 survived with no test that
caught it.

2. Timing views a corner at a time
----------------------------------

The partitions' timing views are written by ``flow/views.tcl`` in one
session for each corner, from the constraints without a driving cell on
the clock port, so that the fast view does not take the slow corner's
clock-to-output. In this pass's build, the first table entry of the bank's
``cm_valid`` clock-to-output arc reads 500.75 ps in the slow view, 262.12 ps
in the fast view and 349.88 ps in the typical view.

3. make signoff, both revisions
-------------------------------

Commit ``44491da`` was cloned twice, each clone with an empty build folder,
and ``make signoff OWN_THREADS=7`` ran in one and ``make signoff
REVISION=final OWN_THREADS=7`` in the other, side by side. Each rebuilt
every level from synthesis to GDS (with eight layout threads, as the flow
pins them), ran the whole sign-off command on ``merge_bank``, ``ingress``
and ``iocb_top`` in turn, then the own checks. The routed DEF of every level
came out identical, byte for byte, in both clones and in a third build of
the same commit. The builds of runs base-24-e and final-24-e were not kept
to compare with, but every figure of the record check (cells, area, wire
length, slacks) came out within 2 % of theirs, and the slacks and cell
counts equal.

Both commands ended with exit 0, the base in 105 min and the final in
112 min; the tops' runs took 72 min each (from 22:43 and 22:49 to 23:55
and 00:01). Every level of both revisions gave SIGNOFF PASS:

.. code-block:: text

   merge_bank: SIGNOFF PASS merge_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   ingress: SIGNOFF PASS ingress-base: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   iocb_top: SIGNOFF PASS iocb_top-base: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   merge_bank: SIGNOFF PASS merge_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   ingress: SIGNOFF PASS ingress-final: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, goals, faults
   iocb_top: SIGNOFF PASS iocb_top-final: 30 passed; not applicable: lock, antenna, rebuilt, faults

The record check passed in every run, so each figure lies within 2 % of
``runs/signoff.csv``: setup +52.3 ps and hold +9.4 ps on the base top,
+18.2 ps and +4.6 ps on the final top, +51.2 and +8.9 ps on the bank,
+54.7 and +9.0 ps on the base ingress, +31.2 and +10.6 ps on the final
ingress; IR drop 0.91 % on both tops; 108,740 and 111,341 cells over all
levels. The tops' routing rule checks found no violation, short or open;
their DRC ran on 116 of the die's 578 windows, as the command draws them
(section 7 adds other draws). The tops' mutant checks caught 28 of 30 and
18 of 20 on the bench of commit ``44491da``: mutant 98 is caught now, and 8,
22 (23 in the final revision), 91 and 102 survive. The ingress's caught 30
of 30 and 19 of 20 in both revisions; the bank's, 27 of 30 and 18 of 20,
with mutant 0 among its survivors (section 4).

The own checks of both revisions passed, with the figures of
``own_checks.rst``, section 3, unchanged to the last digit: flat setup
+56.0 ps and hold +8.993 ps on the base revision, +20.3 ps and +1.755 ps on
the final; IR sum 1.30 % (VDD) and 1.21 % (VSS); idle power 4.1 % of
full load on the base revision and 4.3 % on the final.

The clones stand outside the project's usual place, where the sign-off
command finds no locked limits to compare: its lock check found no locked
folder beside the clone, compared nothing and was not applicable in these
runs. The lock was compared in the bank's run of section 4 and in the
top's run of section 6, which passed it.

4. The bank's mutant 0
----------------------

The earlier reading of mutant 0 (``top_signoff_4.rst``, section 7) was
wrong. The mutated bit, ``older[340]``, is the bit of the flattened age
matrix that the selector reads as ``older[9][4]`` (line 9 older than line
4; the netlist of the mutant check names it as ``~age_q[90]``, the pair
(4, 9)). The bench's age-order cases already ordered lines 14 and 4, and
caught a hand-made mutant of ``older[14][4]``.

A hand-made mutant of ``older[9][4]`` in a copy of the RTL failed the
``random`` test in the four-state simulator, but passed it in the sign-off
command's simulator, whose runs the mutant check judges: the two
simulators reach the bank order cases with different traffic behind them,
and no case of the bench ordered lines 9 and 4 itself.

The age-order cases (``age_pairs`` in ``tb/iocb_tb.sv``) now take three
more pairs of entries, {9, 4}, {3, 17} and {10, 21}, at commit ``7586192``.
Each pair is judged both ways: the younger entry's first write, chained
behind a held head, is the older of the two when both take the freed
tracker, and its second, new line is the younger. Seen in the sign-off
command's simulator, with ``+test=random`` at seeds 1 and 2:

- the bench without the new pairs passed on the mutant of ``older[9][4]``;
- with them it failed on that mutant ("downstream AW for write #1141 (...
  addr 1300078900 ...) ahead of older write #1126 (... addr 1300078800
  ...) of bank 0");
- with them it failed on a hand-made mutant of ``older[3][17]``, in the
  first phase of the pair {17, 3} (a downstream AW for line 9's address
  before any write of it was accepted);
- with them it passed on the unmutated RTL.

The ``random`` test also passed with the new pairs in the four-state
simulator on the RTL of both revisions and on the base revision's routed
netlists.

The mutant check of the bank then caught mutant 0 (``--only mutants`` at
commits ``44491da`` and ``7586192``: survivor at the first, caught by
``test=random,seed=1`` at the second). A whole run of the bank at commit
``7586192``, on the layout of run base-24-d rebuilt unchanged, with
``-j 4``:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1026 s
   PASS  record       33 of 33 items passed, 0 s
   SIGNOFF PASS merge_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Its mutant check caught 28 of 30 over all modules (93.3 %) and 18 of 20 in
control logic (90 %); the lock check passed.

5. Surviving mutants, read again
--------------------------------

The survivors left are those of ``top_signoff_4.rst``, section 7, less the
bank's mutant 0. None was proved equivalent by the command within its
time. Two readings are made afresh here:

- ingress 91 (``ingress_snoop_order.sv:57``, ``push`` stuck at 1 in the
  write enable of entry 74): entry 74 is then written in every cycle in
  which the write pointer's index stands on 74, with or without a push.
  The pointer stands there only while entry 74 holds no unread tag, unless
  the store holds all 96 entries. A line waits on a port at most once, so
  the store, its next stage and its head stage hold at most 96 tags
  together, and the next stage loads from the store in any cycle in which
  it is empty and the store is not: the store never holds 96 once a tag
  has been in it for a cycle. By this reading no output changes; the
  earlier reading, that 75 snoops in flight reach it, was wrong.
- iocb_top 8 (``ingress.sv:429``, ``d_legal`` stuck at 1 in the tracker's
  ``accept_error``): an illegal write's slot takes OKAY at acceptance in
  place of SLVERR. Its slot is not done at acceptance (only a barrier's
  is, and a barrier's ``accept_error`` is 0 in the design too), and the
  write path's drop of its data (``job_drop`` is ``!d_legal``, not
  mutated) sets the slot done with SLVERR before its B can be loaded. By
  this reading no output changes.

The others change only clock gate enables, or a reset that the reset
synchronizers make at least two cycles long, by the readings of the
fourth pass.

6. The tops on the bench of this pass
-------------------------------------

Each top's configuration was run at commit ``7586192`` for its lock,
design, bench and mutant checks only (``--only lock,design,bench,mutants``,
``-j 4``), since the whole runs of section 3 were made on the bench of
commit ``44491da``, without the new pairs:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 18 s
   PASS  bench        15 of 15 items passed, 84 s
   PASS  mutants      2 of 2 items passed, 454 s

That is the base top's run; the final top's passed the same four checks,
its bench with 16 of 16 items. Each mutant check caught 28 of 30 (93.3 %)
and 18 of 20 in control logic (90 %), and left 8, 22 (23 in the final
revision), 91 and 102; mutant 98 is caught.

7. Other DRC draws
------------------

The command's DRC checks a draw of 116 of each top's 578 windows of 10 um,
and ``--seed N`` draws others. Each top's GDS of section 3 was checked again
with ``--only drc --seed N`` for seeds 1 to 8: seeds 1 to 4 with ``-j 7``,
two runs side by side (about 15 min each), seeds 5 to 8 with ``-j 3``, four
side by side (24 to 28 min each). Every run passed its three items, with no
violation beyond the rules that stock blocks break:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 890 s     (base, seed 1)
   PASS  drc          3 of 3 items passed, 931 s     (base, seed 2)
   PASS  drc          3 of 3 items passed, 871 s     (base, seed 3)
   PASS  drc          3 of 3 items passed, 857 s     (base, seed 4)
   PASS  drc          3 of 3 items passed, 1670 s    (base, seed 5)
   PASS  drc          3 of 3 items passed, 1630 s    (base, seed 6)
   PASS  drc          3 of 3 items passed, 1675 s    (base, seed 7)
   PASS  drc          3 of 3 items passed, 1654 s    (base, seed 8)
   PASS  drc          3 of 3 items passed, 907 s     (final, seed 1)
   PASS  drc          3 of 3 items passed, 947 s     (final, seed 2)
   PASS  drc          3 of 3 items passed, 848 s     (final, seed 3)
   PASS  drc          3 of 3 items passed, 882 s     (final, seed 4)
   PASS  drc          3 of 3 items passed, 1472 s    (final, seed 5)
   PASS  drc          3 of 3 items passed, 1443 s    (final, seed 6)
   PASS  drc          3 of 3 items passed, 1453 s    (final, seed 7)
   PASS  drc          3 of 3 items passed, 1464 s    (final, seed 8)

The draws overlap: about half of each is the same from seed to seed.
``scripts/drc_windows.py``, which names each window file by the centre of
its shapes on GDS layer 2, counts 353 distinct windows over the nine draws
of the base top and 348 over those of the final top, some 60 % of the die
(272 and 269 after the first five).
The rest was not checked by the deck; the router's own rule check had
covered the whole die with no violation.

8. Open
-------

- The survivors of section 5: no test answers them, and the command's
  proof did not settle them.
- The final top's flat hold margin at FF of 1.8 ps, and its setup of
  +18.2 ps, are the smallest of the design.
