..
   ============================================================================
   bench_write_back.rst
   Write-back of changed lines and the per-write fill window
   ============================================================================

Bench Write-Back
================

1. Cause and fix
----------------

The run record *Bench Refills*, section 5, left two gaps. A cluster never
wrote a changed line back, so a change that no later snoop took stayed out
of the system cache and of the image check. The system cache model kept the
fill window by AC counts per port against B counts per line, which is wrong
once a write of the line skips a port. A write with both ports disabled
added a B and no AC, so every later write of its line was outside its window.

At the end of every phase the clusters now evict their changed lines into
the system cache model, which takes each only while no write of the line is
open, and the scoreboard checks each against its reference and writes it
into the image. The system cache model follows every write from its
``s_aw`` to its ``m_b``. The testbench plan, sections *Refills Run* and
*Refills in Other Tests*, describes both.

2. Runs
-------

All runs were made at commit ``a3b662a``. The team's simulator
ran every test of ``designs/iocb_top.json`` with its seed, ``random`` and
``refills`` with seeds 1 to 4, and ``port_disable`` and ``resets`` with
``+with_refills``:

.. code-block:: text

   SIMULATE=tools/hooks/simulate.sh scripts/bench_run.sh rtl refills WORK
   tools/hooks/simulate.sh WORK/refills.f iocb_tb SEED +test=NAME +seed=SEED [+with_refills]
   signoff run signoff/iocb_top.toml --only bench -j 3 --out WORK/sb2
   signoff run signoff/iocb_top.toml -D rev=final --only bench -j 3 --out WORK/sbf1

Every test with refills off ran the same number of cycles as before on both
simulators (for example 65,884 and 65,370 for ``random`` seed 1). The runs
with refills on are given in the following table, on the team's simulator.
Evicted lines are those of each phase's write-back, and compared lines those
of each phase's image check.

==============================  ======  =============  ============  =====================
Run                             Result  Cycles before  Cycles after  Evicted, compared
==============================  ======  =============  ============  =====================
``refills +seed=1``             FAIL    69,623         69,912        0+8+178, 7+27+501
``refills +seed=2``             PASS    70,441         70,738        0+7+187, 7+27+501
``refills +seed=3``             PASS    69,230         69,166        0+8+170, 7+27+501
``refills +seed=4``             PASS    69,454         70,056        0+11+173, 7+27+503
``port_disable +with_refills``  PASS    --             6,297         20, 64
``resets +with_refills``        PASS    --             24,287        4+15+8+0+0, 41 to 173
==============================  ======  =============  ============  =====================

``refills`` seed 1 fails only the open latency case of write #1454, as
before. In the sign-off command's simulator ``refills`` seed 2 ran 68,459
cycles, evicted 0, 11 and 184 lines and compared 503 at the end, and the
bench passed on both revisions (15 and 16 items).

The later change of the testbench's step timing changed these counts, and
``refills`` seed 1 then passed on both simulators (run records *Bench Trace
on Both Simulators*, section 3, and *Latency Case of Refills Seed 1*).

3. Fail once
------------

Each bad input was a scratch copy of ``rtl`` and ``tb``, run on the team's
simulator on one thread. The counts are errors of the whole run.

==============================================  ========================  ======================================
Bad input                                       Run                       Errors
==============================================  ========================  ======================================
eviction data with byte 5 changed               ``refills`` seed 2        194 at write-back, 201 at the image
scoreboard prediction without the changes       ``refills`` seed 2        194 at write-back, 201 at the image
clusters that never evict                       ``refills`` seed 2        4 at write-back
evictions taken at once, during traffic         ``refills`` seed 2        8 at write-back
AC counts per port against B counts             ``port_disable``,         219 at fills, 93 downstream, 12 at
                                                refills on, seed 1        write-back, 14 at the image
==============================================  ========================  ======================================

.. code-block:: text

   write-back: cluster 1 evicted line 0300020180 with byte 5 as 92, the reference holds c8 (changed)
   system cache: line 0300020180 byte 5 is 92, the reference holds c8
   write-back: cluster 0 evicted line 03000202c0 with byte 0 as fb, the reference holds 4a (changed)
   write-back: the clusters still hold 2 and 5 changed lines after 2000 cycles
   write-back: the reference still has 7 changed lines in the clusters
   write-back: cluster 1 evicted line 0300020300 while write #50 (id c1 addr 030002033d len 1 size 0 burst 1 snoop 0) is in flight
   refill: cluster 1 filled line 0a00000fc0 with byte 12 as 6e, the reference holds 06

The same evictions during traffic, taken only while their line is quiet,
passed with 254 lines evicted. The count window passed ``refills`` seed 2,
whose writes all see both ports.

4. Open
-------

- Two parts of the window are never exercised. A copy whose AC assignment
  ignores the disabled port passed ``port_disable`` with refills on at seeds 1
  and 2, and a copy that keeps the followed writes through a core reset
  passed ``resets`` with refills on. No run disables and enables a port
  while a later write of the same line waits on it, and no run cuts a write
  with a core reset alone, which the Interface document allows only on a
  drained bridge or with the peers reset.
- An AC still goes to a write by the bench's record of ``SNOOP_EN``, which
  takes a disable from the start of its APB access. A write whose AC came
  after a disable and enable inside its life is passed over, so its window
  can open late, though the later write then holds the line.
- The clusters of the model are not coherent with each other. A clean copy
  in one cluster may go stale when the other changes the line, so a clean
  line is dropped at power-down, never written.
- Runs with ``+with_refills`` are not sign-off runs, and ran on the team's
  simulator only.
