..
   ============================================================================
   top_signoff_4.rst
   Top routing rule markers at the partitions' pins, final hold ECO
   ============================================================================

Top Sign-off, Fourth Pass
=========================

1. Starting point
-----------------

The whole sign-off runs of both tops on runs base-24-d and final-24-d were
stopped unfinished (``top_signoff_3.rst``). Their routing rule check had
written its reports for five of its six tiles when they were stopped. Those
reports, read afterwards, hold 813 to 927 markers a tile in each revision,
almost all ``Lef58EolKeepOut`` on M4 and M6 at the partitions' edges, for
example::

   violation type: Lef58EolKeepOut
        srcs: net:net5913 inst:u_bank3
        bbox = (10.8840, 13.2480) - (10.8840, 13.2480) on Layer M4

The check keeps a marker that every tiling reports, so both tops would have
failed it. The router of the layout flow and its own rule check had found no
violation on the same layouts.

2. Cause
--------

Each marker stands at the inner end of a partition pin, where a wire of the
top that lands on the pin ends. The abstract of run 24-d had obstruction
touching that end on the pin's own layer, from two sources:

- the grown shapes of the abstract writer, which the pin's clearance no
  longer cut behind the pin's inner end, since the third pass
  (``top_signoff_3.rst``, section 2) kept the clearance to the pin's sides
  and the edge;
- the partition's own metal of the pin's net beyond the inner end (the
  metal of its via onto the pin), which the clearance had opened only
  beside the pin, for example 14 nm of M6 behind the pin ``scan_in[2]`` of
  the bank.

The end-of-line keep-out of M4 to M7 reaches 0.048 um ahead of a wire end
and 0.024 to 0.032 um to its sides. Obstruction touching the end counts as
another net there.

3. Fix
------

The abstract step (``flow/abstract_pins.py``) now:

- leaves a notch free behind each pin's inner end, 0.05 um deep and
  0.035 um wider than the pin on each side, and obstructs the pin's own
  layer round the notch to 0.1 um behind and beside the pin, so that the
  top still cannot reach the pin from inside the partition;
- cuts the abstract writer's grown shapes away in the notch, and opens the
  pin's own net within 0.1 um of the pin on every side, its inner end
  included;
- obstructs the partition's supply shapes as drawn, with its signal
  shapes, so that the notch holds whatever metal of other nets the
  partition has there.

A diagnostic run of the router's rule check, as the sign-off command's
routing check runs it (OpenROAD's ``check_drc``, from the DEF), on strips
0.8 um wide along every edge of every partition, found on the base top:

===============================  ===================  ================
Layout                           edges checked        markers
===============================  ===================  ================
base-24-d                        4 (``u_bank3``)      324
base, notch only                 3 (``u_bank0``)      151
base-24-e (notch, own metal)     20 (all)             0
final-24-e                       7                    1
===============================  ===================  ================

The one marker of the final top is a Min Width marker on M5 of the top's
net ``_05426_`` at (157.296, 274.160), a 24 by 13 nm patch of the router at
a via, 0.37 um east of ``u_bank0``; the patch shape recurs 7,796 times in
the same DEF without a marker. That diagnostic run was stopped after seven
edges, to leave the cores to the sign-off runs. The first tiling of the base
run's routing check reported six Min Width markers of the same kind on
other nets, for example on M5 of ``net2666`` at (64.224, 235.931). The same
check on a 10 by 8 um box round that patch reported it with the gcell step
of 2.428 um and not with 1.871 or 3.043 um, the steps of the check's other
two tilings; the check keeps only markers that every tiling reports. These
diagnostic runs are no sign-off: the routing check of the whole runs below
decides.

4. Final top hold
-----------------

The own flat timing check read its slacks to 0.1 ps and compared the
rounded figure, so that a slack of -0.047 ps printed as -0.0 and passed. It
now reads them to 0.001 ps. It failed at once on the first final top laid
out on the new abstracts: hold -0.047 ps at FF in both modes at
``u_south.u_w_slice.skid_data[52]``, from ``s_wdata[35]``.

The final top's routed ECO list (``eco/final/hold_pins.txt``) now holds,
beside the four buffers ahead of the core reset synchronizer, the 38
entries that closed the flat hold miss of run final-24-d on a scratch copy,
and 10 more from the flat timing of the new layout: every register input
with less than 2 ps of flat hold at FF. The ECO routed with no violation,
and flat hold at FF read +2.0 ps on the flow's own extraction.

The whole sign-off run of that layout extracted it afresh, and the own
flat timing check, run again on the sign-off run's parasitics, failed hold
at FF by 0.607 ps at ``u_south.u_w_slice.skid_data[6]`` (TNS -1.151 ps):
the sign-off extraction read those input paths about 2.5 ps shorter. The
sign-off command's own slack check had passed that layout (hold +8.1 ps at
FF): it times the top with the partitions as Liberty views, so its mean
clock arrival, from which the port budgets count, is not the flat one. The
run was stopped, and 17 more entries went into the list: every register
input under 3 ps on the sign-off parasitics, 12 of the south AW slice's
skid register and 5 of the write slice's. Flat hold at FF is then +4.1 ps
on the flow's extraction; the figure on the sign-off extraction is in
section 6.

5. Layouts
----------

Runs base-24-e and final-24-e, from commit ``0fe237d``. The partitions'
layouts are those of runs 24-d, unchanged; only their abstracts and the
tops changed.

===========================  =============  =============
Figure                       base-24-e      final-24-e
===========================  =============  =============
router violations, top       0              0
setup after fill, top        +49.8 ps       +11.4 ps
flat hold at FF (own check)  +8.993 ps      +1.755 ps
ECO buffers                  2              69
global route                 no overflow    no overflow
===========================  =============  =============

The final top's worst setup path after fill runs from ``u_bank1``'s
``cm_valid`` to the east commit queue, through eight hold buffers that the
flow's hold repair put there at FF.

6. Sign-off
-----------

Both tops were signed off by whole runs with ``--record``, the base with
``-j 12`` and the final with ``-j 8``, side by side:

.. code-block:: text

   SIGNOFF PASS iocb_top-base: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS iocb_top-final: 30 passed; not applicable: antenna, rebuilt, faults, record

The base run took 2 h 25 min, the final run 2 h 22 min; the routing rule
check was most of each (8,693 s in the base run). It ran two of its three
tilings on each half of the die: the first reported 16 and 23 markers on
the base top and 10 and 22 on the final top, the second none and 26 on the base top and
none and 7 on the final top, none in common with the first, and the check
passed its six items without a third tiling. DRC ran on 116 of the die's
578 windows and found no violation beyond the rules that stock blocks
break. The partitions' runs of run 24-d stand for this pass, since their
layouts and GDS did not change; the top's levels check read them.

========================  ===============  ===============
Figure                    base-24-e        final-24-e
========================  ===============  ===============
setup, func SS            +52.3 ps         +18.2 ps
hold, func FF             +9.4 ps          +7.5 ps
hold, shift FF            +9.4 ps          +4.6 ps
IR drop, top (VDD)        0.91 %           0.91 %
DRC violations            0                0
router violations         0                0
wire length, top          347,612 um       339,898 um
cells, all levels         108,740          111,341
mutants (all, control)    93 %, 85 %       93 %, 85 %
========================  ===============  ===============

The own checks of both revisions pass (``own_checks.rst``), the IR drop
sum at 1.30 % (VDD) and 1.21 % (VSS) in each.

7. Surviving mutants
--------------------

The mutant check of every level passes its bars, but the latest runs leave
survivors, which no test of the bench answers yet. Each was read against
the RTL; none was proved. The table gives each, with what the reading
found.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - run
     - mutant
     - reading
   * - merge_bank
     - 0: ``bank_commit_select.sv:140``, ``older[340]`` stuck at 0
     - changes the grant when lines 14 and 4 of a bank are ready for commit
       in one cycle with line 14 the older; a test that orders those two
       lines so is needed (this reading was wrong: the bit is that of
       lines 9 and 4, ``top_signoff_5.rst``, section 4)
   * - merge_bank
     - 6: ``merge_bank.sv:106``, ``inputs_active | table_busy`` stuck at 1
     - holds the bank's root clock gate open: power only at the ports
   * - merge_bank
     - 8: ``bank_line_ram.sv:47``, high-half byte OR stuck at 1
     - writes the register file's high half with an all-zero mask: power
       only at the ports
   * - merge_bank
     - 102: ``bank_input_stage.sv:103``, ``inputs_active`` stuck at 1
     - holds the root clock gate open: power only
   * - merge_bank
     - 104: ``bank_entry_table.sv:136``, candidate OR stuck at 1
     - holds the table's and the commit selector's clock gates open: power
       only
   * - ingress, base and final
     - 91: ``ingress_snoop_order.sv:57``, ``push`` stuck at 1 for entry 74
     - rewrites an order entry that only 75 snoops in flight reach; no
       short test reaches it (read again in ``top_signoff_5.rst``,
       section 5: no output changes)
   * - ingress, base
     - 108: ``ingress_ac_queue.sv:67``, ``push`` stuck at 1 in entry 2's
       clock gate enable
     - rewrites entry 2 while the write pointer stands on it, which loses
       data only when the queue is full; answered by the bench's new test
       ``ac_backpressure`` (below)
   * - iocb_top, both
     - 8: ``ingress.sv:429``, ``d_legal`` stuck at 1 in ``!d_legal``
     - the error response stored at acceptance is overwritten by the
       bank's or the drop's response before any B beat is sent: no output
       changes
   * - iocb_top, both
     - 22 (23 in the final revision): ``iocb_clock_gate.sv:15``, test enable stuck at 1 in a bank's
       root gate
     - holds that clock gate open: power only
   * - iocb_top, both
     - 91: ``bank_entry_table.sv:138``, ``beat_write`` stuck at 1
     - holds the entry table's clock gate open: power only
   * - iocb_top, both
     - 98: ``iocb_apb_bridge.sv:120``, ``finish`` stuck at 1 in the read
       data gate
     - clears ``apb_prdata`` in the cycle after each transfer, where the
       design holds it; answered by the bench's new check (below)
   * - iocb_top, both
     - 102: ``bank_trackers.sv:89``, lost reset of ``done_up_valid``
     - the flag takes ``done_valid_q`` at the next gated edge, which its
       own value keeps open; with a reset of two cycles or more no output
       changes

The final top's run left the same five as the base top's. Three need
better tests (merge_bank 0, ingress 108, iocb_top 98); the
others change no output by this reading, which the command's proof did not
settle within its time.

For iocb_top 98, the interface notes now state that ``apb_prdata``
changes only in a cycle with ``apb_pready`` high and holds between
transfers, and the bench checks it on every ``pclk`` edge out of reset.
With the mutation made by hand on a copy of the RTL (the read data gate's
enable tied high), the tests ``random``, ``errors`` and ``resets`` failed
on it (``apb_prdata changed from 10cb0100 to 00000000 in a cycle without
apb_pready``). Every test of both revisions passed on the RTL with the
check, and ``resets`` and ``errors`` on the base revision's routed
netlists. The mutant check of the continuous integration on commit ``5072d9b``
(the base top, ``--only lock,design,bench,mutants``) caught mutant 98 and
left the other four of the base top. The check came after the whole runs
of this pass, whose bench, coverage, gate and mutant checks ran without it;
the other survivors remain open.

For ingress 108, the new test ``ac_backpressure`` holds cluster 1's
``acready`` high in 5 % of cycles while 48 lines are written, so that its
snoop address queue stays full while its pointers pass every entry. With
the mutation made by hand on a copy of the RTL (entry 2's clock gate enable
without ``push``, in both queues), it failed (``snoop port 1: AC for line
0a00000580 with no accepted write waiting for it``), where ``random`` and
``sustained`` passed. It passes on the RTL of both revisions, on the base
revision's routed netlists, and in the command's bench check of the base
top (15 of 15 items). It too came after the whole runs.

8. Partitions on the new bench
------------------------------

The bank and both ingress revisions were signed off again at commit
``505f36b``, on their unchanged layouts of runs 24-d and on the bench with
the ``apb_prdata`` check and the ``ac_backpressure`` test, each by a whole
run with ``-j 4`` and ``--record``, side by side:

.. code-block:: text

   SIGNOFF PASS merge_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS ingress-base: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS ingress-final: 27 passed; not applicable: macros, antenna, rebuilt, levels, goals, faults, record

The base ingress's mutant 108 is now caught, and its one survivor is 91.
The bank keeps its five survivors and the final ingress its one. The tops
were not run again on this bench.

9. Open
-------

- A better test for the surviving mutant merge_bank 0, and a proof or a
  test for the others of section 7 that no test answers.
- The whole runs of both tops on the bench with the ``apb_prdata`` check
  and the ``ac_backpressure`` test: their runs of this pass predate both.
- The final top's flat hold margin at FF of 1.8 ps, and its setup of
  +18.2 ps, are the smallest of the design.
