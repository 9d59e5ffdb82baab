..
   ============================================================================
   drc_gaps.rst
   M1 to M3 gaps at short edges and corners, and runs r14
   ============================================================================

M1 to M3 Gaps at Short Edges and Corners
========================================

1. The fault
------------

The base top of commit ``1a75a83`` breaks rule M3.S.6 of the ASAP7 design
rule manual (section *M1-M3 Design Rules*: 20 nm corner to corner between
two M3 shapes) at (148.491, 121.233) um, which its sign-off run passed. The
sign-off command's DRC reads 116 of the top's 578 windows of 10 um, which
hold this place with ``--seed 4``, and its deck misses some gaps at short
edges.

The layouts of ``1a75a83`` were built again with ``make`` for this record:
the bank, the base ingress and the base top, whose routed DEFs are those
that runs r13 judged. The final revision of that commit was not built
again.

2. The own check
----------------

``scripts/drc_gaps.py`` (own check ``drc-gaps``) measures every gap under
31 nm on M1, M2 and M3 over the whole GDS of the top, every partition
included, and holds it to the manual's spacing rules for those layers:

=======  ======  =================================================
Rule     Gap     Where
=======  ======  =================================================
S.1      18 nm   facing edges, both over 36 nm
S.2      25 nm   one edge of 36 nm or less, the other over 36 nm
S.3      27 nm   both edges from 24 to 36 nm
S.4      31 nm   both edges under 24 nm
S.5      31 nm   one edge under 24 nm, the other from 24 to 36 nm
S.6      20 nm   corner to corner
=======  ======  =================================================

Two edges whose projections overlap are an edge gap, measured square to
them, with the lengths of the merged polygons' edges; two that don't are a
corner gap, measured from corner to corner. It prints each rule's count and
the first places, and fails on any gap under its rule, a missing layer or
cell. On the base top of ``1a75a83`` it printed:

.. code-block:: text

   drc_gaps: M1: 1633335 merged polygons, gaps under their rule: none
   drc_gaps: M2: 722570 merged polygons, gaps under their rule: none
   drc_gaps: M3: 395995 merged polygons, gaps under their rule: M3.S.2 5927, M3.S.4 10, M3.S.6 1
     M3.S.4: 20.0 nm against 31 nm at (55.044, 257.217) um
     M3.S.6: 19.7 nm against 20 nm at (148.491, 121.233) um
   drc_gaps: FAIL 5938 gaps under their rule on M1 to M3 (M3.S.2 5927, M3.S.4 10, M3.S.6 1)

On the partitions alone it found only M3.S.2 gaps: 976 in the bank and 788
in the base ingress, so 1,235 of the top's are in its own cells' grid. Three
bad layouts, each the routed bank's GDS with two shapes added 2 um below it,
one in its top cell and one in a new cell placed there
(``tests/cases/drc_gaps_edit.py``, run by ``make own-cases``), each fail
it with their own rule:

================  ========================================================================
Case              Line printed
================  ========================================================================
``corner``        ``drc_gaps: FAIL 1 gaps under their rule on M1 to M3 (M3.S.6 1)``
``tip_side``      ``drc_gaps: FAIL 1 gaps under their rule on M1 to M3 (M3.S.2 1)``
``tip_tip``       ``drc_gaps: FAIL 1 gaps under their rule on M1 to M3 (M2.S.4 1)``
================  ========================================================================

3. Causes
---------

**The supply vias' M3 (M3.S.2).** Each via stack from the M2 rails to the
M5 straps leaves an M3 shape 90 nm wide and 28 to 34 nm tall. Its sides are
short edges, so a wire's side needs 25 nm from them. The technology LEF
gives the router 18 nm, and the track beside each shape's west side passes
21 nm from it: 976 times in each bank, 788 times in the base ingress and
5,927 times over the base top with its partitions.

**The top's M3 over the partitions (M3.S.6, M3.S.4).** The partitions'
abstracts leave the top tracks between their own shapes, and show those
shapes as one solid obstruction where the partition has gaps between wire
ends. At the place of the fault, inside ``u_bank2``, the top's M3 wire of
net ``net3500`` ends at y = 121.229 um on the track beside a partition wire
that the abstract shows as unbroken. In the layout the partition's wire is
broken there, and the next one starts at y = 121.237 um one track over:
18 nm across and 8 nm along, 19.7 nm corner to corner. The ten tip gaps
of 20 to 26 nm also lie over the partitions, which alone have none, so each
has a wire of the top on one side; they were not looked at one by one.

4. Fixes
--------

- Every level obstructs M3 over 7 nm beside both sides of each supply via's
  M3 shape, over its height (``flow/power_grid.tcl``). With the LEF's 18 nm
  from the obstruction, no wire comes nearer than 25 nm; only the track
  beside each side is lost.
- The top obstructs M1 to M3 over each partition and 31 nm beyond its
  outline, the manual's longest M1 to M3 spacing. The partitions' pins are
  on M4 to M6 and the top reached them on those layers already.
- Routing obstructions are not streamed to the GDS (``flow/gds.py``).

The layouts were made with ``make`` at eight threads (run r14-layout): every
level of both revisions, from the RTL of ``1a75a83``, which is unchanged, in
the frozen outline and top pins. Detailed routing ended with no violation at every level, and
the base top's global route guides leave no gcell over its free tracks
(worst 0.98, ``doc/images/iocb_top_congestion.png``).

5. Results
----------

The own check passes on both tops, partitions included:

.. code-block:: text

   base:  drc_gaps: M3: 397313 merged polygons, gaps under their rule: none
          drc_gaps: PASS no gap under its rule on M1 to M3
   final: drc_gaps: M3: 406277 merged polygons, gaps under their rule: none
          drc_gaps: PASS no gap under its rule on M1 to M3

The final top's first layout of runs r14 met hold in a run of the sign-off
slack check alone (+4.0 ps), which times the partitions by their views, but flat timing at FF across the
hierarchy, on the sign-off parasitics, read -5.960 ps at snoop port 0's
response slice (from ``snp0_crvalid``) and -0.439 ps at the arbiter's beat
register (from ``m_wready``). Its whole run was stopped. The routed ECO
stage put two BUFx2 ahead of the first and one ahead of the second; flat
hold at FF then read +0.462 ps, at the AW slice behind ``m_awready``, with
five register inputs behind ``m_awready``, ``m_wready`` and
``snp0_crvalid`` under 3.5 ps. They got one BUFx2 each, and that run was
stopped too. Every listed input has over 200 ps of setup at SS. On the
final layout flat hold at FF reads +3.996 ps, at a scan input of the
router's tag store (``eco/final/hold_pins.txt``, commit ``7cff5ea``). The
router ended each ECO with no violation, and the own check passed on each
ECO's GDS.

6. Sign-off and own checks
--------------------------

Run r14-signoff is the sign-off command's whole run of each level with
``--record``, on the layouts of commit ``7cff5ea``. Every run gave SIGNOFF
PASS. The main figures are given in the following table, against run
r13-signoff.

=====================  ================  ===============  =================  =================  ===============
Level                  Setup (ps)        Hold (ps)        Placed cells       Power (mW)         IR drop (%)
=====================  ================  ===============  =================  =================  ===============
``merge_bank``         +62.4 / +45.3     +10.0 / +9.2     24,812 / 24,802    8.10 / 8.10        0.385 / 0.385
``ingress``, base      +51.8 / +48.1     +9.5 / +9.6      23,172 / 23,157    4.78 / 4.78        0.116 / 0.116
``ingress``, final     +24.8 / +22.2     +10.4 / +7.8     26,349 / 26,360    5.04 / 5.03        0.126 / 0.109
``iocb_top``, base     +26.2 / +30.7     +7.0 / +6.6      29,837 / 29,598    41.01 / 41.09      0.921 / 0.921
``iocb_top``, final    +28.2 / +1.7      +7.2 / +4.0      30,287 / 30,607    41.19 / 41.41      0.922 / 0.922
=====================  ================  ===============  =================  =================  ===============

All levels hold 109,252 (base) and 111,908 (final) placed cells. The tops' wire
length is 360,420 um (base) and 367,649 um (final). The DRC check read 116 of
each top's 578 windows and found no marker outside the rules that stock
blocks break too. A run of the DRC check alone on the base top with
``--seed 4`` (``--only drc``, run r14-seed4) drew 116 other windows, two of
which hold (148.491, 121.233) um, and passed, with 85,119 markers in those
stock rules, not judged. It was not run on the layout of ``1a75a83``.

The own checks of both revisions (run r14-own) gave the results in the
following table. The flat timing check read the sign-off command's
parasitics of every level.

=========================  ================================  ================================
Check                      Base                              Final
=========================  ================================  ================================
scan chains                PASS, every chain of every level  PASS, every chain of every level
reset X                    PASS                              PASS
unit rules                 PASS, 11 tests                    PASS, 12 tests
flat timing, setup SS      +50.8 ps                          +8.1 ps
flat timing, hold FF       +6.659 ps                         +3.996 ps
utilization                bank 53.37 %, ingress 49.43 %     bank 53.37 %, ingress 55.66 %
top channel, spare sets    12.00 um, 87 sets                 12.00 um, 91 sets
latency                    4 cycles net, 6 gross, 520 lines  4 cycles net, 6 gross, 520 lines
idle power                 7.4 % (1.68 of 22.8 mW)           7.6 % (1.78 of 23.4 mW)
IR drop sum                1.31 % VDD, 1.22 % VSS            1.31 % VDD, 1.22 % VSS
M1 to M3 gaps              PASS, none                        PASS, none
=========================  ================================  ================================

The hand-off check of the base revision passes on the views of these
layouts. That of the final revision fails on the final top's setup at SS
(section 7).

``signoff/pending`` holds one row, ``drc_gaps``, whose reason starts with
``tool:``: the sign-off DRC passed the layout of ``1a75a83`` with these gaps
in it, and the own check stands in for M1 to M3. The row was written after
the runs r14-signoff, and a run of the lock check alone took it without a
remark.

7. Not checked
--------------

- The own check measures M1 to M3 only. M4 and above are judged by the
  sign-off deck alone, on the windows that it draws.
- The own check takes the manual's rules as written. Its tip-to-side rule
  counts any edge of 36 nm or less, so the supply vias' M3 counts as a tip.
- The final revision's hand-off check failed on the final top's setup at
  SS, -15.768 ps on the layout tool's own extraction, from ``snp0_crvalid``
  to the enable of ``u_north.u_root_gate.u_icg_copy2``; the sign-off run
  read +1.7 ps at its worst path on its own extraction. It was mended in
  runs r15 (run record *Port Inputs into the Root Clock Gates' Enables*).

8. The sign-off DRC on the layout of 1a75a83, run r15-seed4
-----------------------------------------------------------

The base top of ``1a75a83`` was built again from a clean clone of that
commit with ``make gds-iocb_top``, and judged by the DRC check of sign-off
command 1.6d alone with ``--seed 4`` (``signoff run signoff/iocb_top.toml -D
rev=base --only drc --seed 4``). It failed, in 29 minutes:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1767 s
           fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (148.49, 121.23) in iocb_top; stock blocks have none
           note: the deck ran on 116 of the die's 578 windows; --seed draws others
           note: 83671 markers lie in 15 rules that stock blocks break too, and are not judged

So the corner gap is found where a drawn window holds it. No M3.S.2 or
M3.S.4 marker was written in those windows, though the own check finds
5,927 M3.S.2 gaps beside the supply vias all over the die of that layout,
so that the drawn windows are expected to hold some; which of them lie in
the drawn windows was not counted. The ``tool:`` row of
``signoff/pending`` stands for those rules and for the windows that the
check does not draw.

