..
   ============================================================================
   bench_refills.rst
   Refill hold of the interconnect in the testbench
   ============================================================================

Bench Refills
=============

1. Starting point
-----------------

The Integration Notes, section *Refill Hold-Off*, require the interconnect to
hold every fill of a line from the first AC handshake of the line on either
snoop port until the bridge's downstream B of the line, or of the later of two
overlapping writes (review case SR-2). The bench's clusters never filled a
line, so no run showed that the bridge and the rule together keep every
acknowledged I/O byte. The scoreboard checked each downstream line, but took
dirty snoop data as given and kept no image of the system cache.

2. Changes
----------

The bench was changed in four commits, and the plan in the document *I/O
Coherency Bridge Testbench*, section *Refills Run*, describes the models and
what the reference assumes.

- The clusters fill snooped lines again and change some bytes of the lines
  that they may hold dirty. A later snoop is answered from the copy.
- The system cache model holds each fill while its line is inside its
  window, kept from the AC handshakes, ``m_aw`` and ``m_b`` at the pins.
- The scoreboard predicts the dirty data of a changed copy from its own
  image of the system cache and the cluster's changes, checks each fill's
  data against the image, and compares the whole system cache with the image
  at the end of every test phase.
- The new test ``refills`` runs directed cases and then the traffic of
  ``random`` seed 2 with refills on. It replaces ``+test=random +seed=2`` in
  all five design descriptions, so the base revision keeps eleven runs and
  the final revision twelve.

3. Runs
-------

All runs below were made at commit ``b346c2d`` from the project's root, one
at a time with three jobs each. Each wrote into a folder of its own under a
scratch folder, called ``OUT`` below.

.. code-block:: text

   signoff run signoff/iocb_top.toml --only bench -j 3 --out OUT/refills_bench2
   signoff run signoff/iocb_top.toml --only gatesim -j 3 --out OUT/refills_gatesim2
   signoff run signoff/iocb_top.toml --only coverage -j 3 --out OUT/refills_coverage2
   signoff run signoff/iocb_top.toml --only mutants -j 3 --out OUT/refills_mutants2
   signoff run signoff/iocb_top.toml -D rev=final --only bench -j 3 --out OUT/refills_bench_final2
   signoff run signoff/merge_bank.toml --only bench,coverage -j 3 --out OUT/refills_merge_bank2
   signoff run signoff/ingress.toml --only bench,coverage -j 3 --out OUT/refills_ingress2
   SIMULATE=tools/hooks/simulate.sh scripts/unit_rules.sh rtl designs/iocb_top.json OUT/refills_rules2

``make final-sources`` applied the final bench patch to the new bench
without a change to the patch. The results are given in the following table.
The earlier bench was run at commit ``1ed25c8`` as *refills-bench-before*
and *refills-coverage-before*, and its mutant results are those of the run
record *Closure at RTL Freeze*, section 4. Its gate-level runs were not
repeated here.

==============================  ===================================  ===================================
Check                           Earlier bench                        New bench
==============================  ===================================  ===================================
top bench, base                 PASS, 11 runs                        PASS, 11 runs
top bench, final                PASS, 12 runs                        PASS, 12 runs
top gate-level runs             not run                              PASS, 22 items
top coverage                    100 % of 860 lines, 307 branches     100 % of 860 lines, 307 branches
top mutants, all modules        28 of 30                             28 of 30
top mutants, control logic      18 of 20                             18 of 20
merge bank bench and coverage   PASS, 100 % of 264 lines, 78         PASS, 100 % of 264 lines, 78
                                branches                             branches
ingress bench and coverage      PASS, 100 % of 351 lines, 129        PASS, 100 % of 351 lines, 129
                                branches                             branches
unit rules                      PASS, 11 tests                       PASS, 11 tests
==============================  ===================================  ===================================

The top's mutant survivors are the four of the earlier record (8, 22, 91 and
102), and no mutant was first caught by ``random`` or ``refills``.

The first gate-level run, at commit ``45aa07a``, failed every run of both
netlists at the system cache image, for example ``system cache: line
0123400040 byte 19 is 6d, the reference holds 00`` in ``sustained``. The same
fault showed on the RTL with random start values. The system cache model
read a line before its first write with a conditional expression, and the
read of the missing key added it with random bytes, which then stayed in
every byte that the first write did not strobe. Commit ``b346c2d`` tests the
key apart, and the runs above passed.

With refills off, the new bench repeats the earlier one. In the sign-off
command's simulator every earlier test ran the same number of cycles on both
binaries (for example 65,370 for ``random`` seed 1, 66,028 for seed 2 and
22,249 for ``resets``), and ``random`` seed 2, now outside the sign-off, still
passes. ``refills`` also passed there with seeds 1 and 3 to 8.

Processor times in the sign-off command's simulator were read from the logs
of the bench runs. The machine was shared, with a load average of 2 to 10
on 15 cores, so the times of one binary vary by up to a third from run to
run. Three runs of each binary one after another gave the least times in
the following table.

=================================  ================  ================
Run                                Earlier bench     New bench
=================================  ================  ================
``random +seed=1``                 1.91 s            1.95 s
``random +seed=2``                 1.84 s            --
``refills +seed=2``                --                2.17 s
all runs, in one bench run         7.8 s             8.3 s
final revision, in one bench run   --                11.2 s
=================================  ================  ================

The refills run printed these lines in *refills-bench2*.

.. code-block:: text

   refills: directed cases done at cycle 2711, 11 fills, 9 held
   refills: 891 fills, 740 held (longest 8425 cycles), 150 and 140 lines changed, 72 changed copies merged
   refills: 891 fills checked against the reference
   system cache: 503 lines equal to the reference

4. Fail once
------------

Both bad inputs were made on copies of commit ``b346c2d`` in a scratch
folder, called ``COPY`` below, and run on the team's simulator with the file
list that ``scripts/bench_run.sh`` writes.

.. code-block:: text

   SIMULATE=tools/hooks/simulate.sh scripts/bench_run.sh rtl refills COPY/work
   tools/hooks/simulate.sh COPY/work/refills.f iocb_tb 1 +test=refills +seed=2

In the first copy the interconnect model ends the window at the ``m_aw``
handshake of the line instead of its ``m_b``. The refills run failed with 668
errors, of which 473 at fills, 164 at downstream bytes and 31 at the system
cache image. ``random`` with seeds 1 and 2 passed on the same copy.

.. code-block:: text

   refill: cluster 0 filled line 0e00000000 with byte 0 as 00, the reference holds 67
   downstream W beat 0 of write #1 (id 45 addr 0e00000000 len 3 size 4 burst 1 snoop 0): byte 3 is 00, expected 2d (dirty, filled copy)
   system cache: line 0e00000000 byte 40 is 00, the reference holds e9

In the second copy the RTL of the bank's write port writes dirty snoop data
under the byte mask instead of its inverse (``rtl/merge_bank/bank_write_port.sv``,
``ram_write_bytes``). The refills run failed with 868 errors, 60 of them at
the system cache image. ``random`` with seeds 1 and 2 failed as well, with
460 and 454 errors, so the existing tests catch this mutation too.

.. code-block:: text

   downstream W beat 0 of write #0 (id f6 addr 0e00000000 len 3 size 4 burst 1 snoop 0): byte 0 is 6a, expected 67 (written)
   system cache: line 0e00000000 byte 0 is 6a, the reference holds dd

No mutation of the merge or snoop path was found that the existing tests
miss and the refills run catches.

5. Open
-------

- ``refills`` with seed 1, which is not a sign-off run, fails the latency
  check on the team's simulator, though it passes in the sign-off command's.
  The two simulators order some events of one edge differently, so their
  traces part (``random`` seed 1 runs 65,884 cycles on the team's simulator
  and 65,370 on the other). There, write #1454 (line ``1300050d00``, bank 0)
  had its downstream AW in cycle 8 after its last CR, against a bound of 7. A probe
  inside the design, on a scratch copy only, showed the bank committing two
  older lines of bank 0 (``1300050000`` and ``1300050200``) at edges 63414
  and 63415, after the downstream B of their predecessors in cycles 1 and 2,
  and the line itself at edge 63418. The pins show ``m_awvalid`` for the two
  older lines in cycles 4 and 5 only, so the bound counted two stalled
  cycles. Either the latency conditions of the Interface document, section
  *Latency*, miss this case, or the bank is slower than they allow. It has
  not been decided.
- The queue levels of the refills run were measured for the east AW slice
  alone, the one queue of the testbench plan that only ``random`` filled. A
  probe on a scratch copy counted the cycles in which both of its places were
  loaded: 51 in ``random`` seed 1, 19 in seed 2 and 33 in ``refills`` seed 2,
  on the team's simulator. Every other queue listed for ``random`` has
  another run that fills it, and its level in ``refills`` is unknown.
- The window kept from the pins compares the larger per-port AC count of a
  line with its B count. It undercounts when a port is disabled for some
  writes of a line, and a core-only reset leaves writes counted that never
  get a B. The refills run has neither, and no other run fills lines.
- A cluster never writes a changed line back on its own, so a line changed
  but never snooped again stays out of the system cache, and the image check
  does not see it.
