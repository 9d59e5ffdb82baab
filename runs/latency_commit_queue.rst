..
   ============================================================================
   latency_commit_queue.rst
   Refills seed 1 latency case traced to the commit queue
   ============================================================================

Latency Case of Refills Seed 1
==============================

1. Failure
----------

``+test=refills +seed=1`` is outside the sign-off runs. On the team's
simulator, at commit ``9d58b9f``, it failed the bench's latency bound once:

.. code-block:: text

   latency: cycle 4 of write #1454 (id 03 addr 1300050d00 len 3 size 4 burst 1 snoop 0): m_awvalid 1, lines owing W 0, lines of bank 0 held 4
   latency: cycle 5 of write #1454 (id 03 addr 1300050d00 len 3 size 4 burst 1 snoop 0): m_awvalid 1, lines owing W 1, lines of bank 0 held 4
   latency: cycle 6 of write #1454 (id 03 addr 1300050d00 len 3 size 4 burst 1 snoop 0): m_awvalid 0, lines owing W 2, lines of bank 0 held 4
   latency: cycle 7 of write #1454 (id 03 addr 1300050d00 len 3 size 4 burst 1 snoop 0): m_awvalid 0, lines owing W 2, lines of bank 0 held 4
   ERROR: tb/iocb_tb_pkg.sv:84: latency: write #1454 (id 03 addr 1300050d00 len 3 size 4 burst 1 snoop 0) has its downstream AW in cycle 8 after its last CR, bound 7 (2 stalled cycles)

2. Trace
--------

The run was repeated with a scratch copy of ``tb/iocb_tb.sv`` that dumps every
signal from 79,100 ns to 79,350 ns, with the file list that
``scripts/bench_run.sh rtl refills WORK`` writes:

.. code-block:: text

   SIMULATE=tools/hooks/simulate.sh scripts/bench_run.sh rtl refills WORK
   tools/hooks/simulate.sh WORK/dump.f iocb_tb 1 +test=refills +seed=1

Cycle 0 begins with the edge at 79,263.125 ns, which completes the CR of the
line (``1300050d00``, bank 0) on port 1. Two older lines of bank 0,
``1300050000`` and ``1300050200``, had their snoops done long before and
waited only for the downstream B of an earlier write of their own address.
Those two B handshakes come in cycles 0 and 1. The following table gives the
registers of bank 0 and of the east port in each cycle.

=====  =================  =============  ============  ============  =============  ================  =====================
Cycle  Pins               Ready entries  ``cm_valid``  ``credit_q``  Queue ``pop``  Queue ``credit``  Reader ``push_ptr_q``
=====  =================  =============  ============  ============  =============  ================  =====================
0      ``m_b`` of bank 0  none           0             2             0              0                 2
1      ``m_b`` of bank 0  none           0             2             0              0                 2
2                         13, 15         0             2             0              0                 2
3                         13, 14         1             2             1              0                 2
4      AW ``1300050000``  13             1             1             1              1                 3
5      AW ``1300050200``  13             0             0             0              1                 4
6                         13             0             1             0              0                 4
7                         0              1             2             1              0                 4
8      AW ``1300050d00``  none           1             1             1              0                 5
=====  =================  =============  ============  ============  =============  ================  =====================

Entry 13 holds the traced line, and entries 15 and 14 the two older lines.
The commit select takes the oldest ready line, so entry 15 is selected in
cycle 2 and entry 14 in cycle 3. Both commit queue credits of the bank are then
taken. The first comes back through the queue's ``credit`` register and the
bank's ``cm_credit_q`` register, and ``credit_q`` shows it in cycle 6, when
entry 13 is selected. Its request is registered in cycle 7 and its AW is valid
in cycle 8. The commit reader starts the reads of the first two lines from
cycle 6 and has no part in the AW path, and the bank arbiter grants each
request in the cycle that it arrives.

3. Decision
-----------

The bridge behaves as designed. The plan gives each bank two commit queue
places pushed against credits (document *I/O Coherency Bridge Specification*,
section *Snoop response to downstream AW*), and a third line of one bank that
is ready together with two older ones must wait for the first credit. The
conditions in the document *I/O Coherency Bridge Interface*, section *Latency*,
counted the two cycles in which the older lines' AWs were valid, but not the
two cycles in which the bank had no credit.

The missing condition was added there. The bound grows in each cycle in which
two other lines of the same bank had their AW first valid within the three
cycles before, and the bench's bound follows it. The limit of five cycles and
the design target of four are unchanged. With the condition, the latency of
the traced line is 8 cycles against a bound of 9, and ``refills`` seed 1
passes on the team's simulator:

.. code-block:: text

   FIGURE snoop_to_aw_max_cycles 4
   FIGURE snoop_to_aw_lines 276
   FIGURE snoop_to_aw_stalled_lines 152
   BENCH PASS

``snoop_to_aw_max_cycles`` is the latency less the cycles that the conditions
add, and stays at the design target of four.

4. Directed case
----------------

The run ``test=latency``, which the sign-off bench makes at every level, now
builds the case from the pins on purpose. For each of ten sets of three lines of
one bank, the system cache holds the B of a first write to two of the lines,
and second writes to those lines are snooped and wait for it. The third line is
written with the CRs of port 1 held, and 40 cycles later the CRs and the two Bs
are released, the Bs from two cycles before to two cycles after the CRs. The
run fails unless at least one line meets the latency conditions only through
the new one, and the bench counts such lines as
``FIGURE snoop_to_aw_queued_lines``.

At commit ``1605c1c``, after the testbench's steps moved to the falling edge
of ``clk`` (run record *Bench Trace on Both Simulators*), the run passed on
both simulators in 8,841 cycles with 8 such lines and
``snoop_to_aw_max_cycles`` of 4. A scratch copy of the scoreboard without the
new condition failed it at two of the ten sets, as the bound of section 1 did:

.. code-block:: text

   latency: write #65 (id d9 addr 0900008640 len 3 size 4 burst 1 snoop 0) has its downstream AW in cycle 8 after its last CR, bound 7 (2 stalled cycles)
   latency: write #90 (id 2a addr 0900009a80 len 3 size 4 burst 2 snoop 1) has its downstream AW in cycle 8 after its last CR, bound 7 (2 stalled cycles)
   latency: no line waited for a place in its bank's commit queue
   BENCH FAIL (3 errors)

Before that change the same copy failed four of the ten sets on the team's
simulator. The sweep of the B release over five offsets keeps the case from
resting on one alignment of the models.

5. Refills seed 1 on both simulators
------------------------------------

With the new timing of the test steps, ``refills`` seed 1 no longer builds the
case of write #1454, and it passes on both simulators in 69,101 cycles, with 15
lines that met the conditions only through the new one. The runs are listed in
the run record *Bench Trace on Both Simulators*, section 3.

6. Third commit queue place
---------------------------

The condition of section 3 excused cycles in which the line was ready and
``m_awvalid`` was low, so the limit of requirement 5 was met only on paper.
It was taken out of the Interface's latency conditions, the bench's bound
and the own check, and the cause was mended in the RTL at commit
``9f62c29``: each bank has three commit queue places and starts with three
credits (``COMMIT_CREDITS`` in ``iocb_pkg``), so a third line that is ready
together with two older ones is pushed at once, behind them.

The run ``test=latency`` now also builds the case from the pins directly:
lines X, Y and Z of bank 2, the Bs of the first writes of X and Y held, the
second writes of X and Y waiting for them, Z's CR held on port 1 and given
40 cycles later with ``m_bvalid`` for X's and Y's Bs high in cycles 0 and 1.
The ten sets of section 4 remain, and the run fails unless at least one
third line has its AW right behind the two older ones
(``FIGURE snoop_to_aw_behind_two_lines``). On the RTL from before the mend,
with the condition gone from the bound, the run fails as the requirement
says it must:

.. code-block:: text

   AW first valid for X in cycle 4, Y in 5, Z in 8
   latency: write #110 ... has its downstream AW in cycle 8 after its last CR, bound 7 (2 stalled cycles)

and the ten sets fail at writes #65 and #90 as in section 4. On the mended
RTL Z's AW is first valid in cycle 6 against a bound of 7, 8 of the ten sets
have the third AW right behind the other two, and every run of both
revisions passes on both simulators. The following table gives the latency
figures of the runs on the mended RTL on the team's simulator. The net
figure is the latency less the cycles that the three remaining conditions
add, and the gross figure is the latency itself.

===========================  ========  ===========  =============  =========
Run                          Lines     Net worst    Gross worst    Cycles
===========================  ========  ===========  =============  =========
``latency``                  215       4            6              9,146
``sustained``                305       4            5              2,590
``refills`` seed 1           271       4            252            69,101
``refills`` seed 3           267       4            231            69,519
``random`` seed 2            227       4            212            65,988
===========================  ========  ===========  =============  =========

The gross worst of the random runs comes from lines whose AW waited for
``m_awready`` or for W beats owed downstream, which the conditions excuse.
