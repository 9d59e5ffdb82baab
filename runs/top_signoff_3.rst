..
   ============================================================================
   top_signoff_3.rst
   Top DRC at the partitions' pins and the register files' supply vias
   ============================================================================

Top Sign-off, Third Pass
========================

1. Starting point
-----------------

The whole sign-off runs of the top on runs base-24-c and final-24-c
(``signoff_2.rst``) passed every check but DRC: 68 violations (base) and 55
(final) in the rules M3.S.6, M4.S.2, M6.S.2, V4.S.1-2-3 and V5.S.1-2-3, in
the 116 windows of 10 um that the deck ran. Each marker of the base run was
read against the top's GDS, shape by shape and cell by cell. Runs base-24-d
and final-24-d rebuilt every level with the fixes below.

2. Vias of the top on the partitions' pins
------------------------------------------

Every V4 and V5 marker lay on a partition pin. A pin is a short stub of
the partition's wire at its edge, for example 72 nm of M5 on the ingress's
south edge, and the partition's own wire reaches it through a via at its
inner end. The top's router landed on the same pin with a via from the
layer below or above, at the pin's outer end::

   ingress pin M5           x 124.272-124.296  y 143.040-143.112
   ingress V4 (own wire)    x 124.272-124.296  y 143.088-143.112
   top V4 (landing)         x 124.272-124.296  y 143.040-143.064

The two cuts stand 24 nm apart, against 33 nm. The abstract gave the top's
router no cut layer. An earlier try that copied the partitions' V3 to V5
cuts into the abstracts (``signoff_2.rst``) left 50 cut shorts where the
router placed its via on the partition's own via.

The M6.S.2 and M3.S.6 markers lay at the banks' east edges, where the top's
wires had come into the partition's outline beside a pin: the abstract's
obstructions were cleared 0.1 um around each pin on its own layer, inner end
included, and the top placed M6 wires and V5 and V6 vias in that clearance
or ran M3 on the free track inside the edge.

The abstract step (``flow/abstract_pins.py``) now does three things at each
signal pin that stands on the partition's edge:

- the clearance on the pin's own layer covers the pin's sides and the edge,
  not the partition's side of the pin's inner end;
- the metal layers below and above the pin are obstructed over the pin and
  0.1 um round it, so that the top cannot land a via on the pin;
- the pin's own layer is obstructed 0.1 um behind its inner end.

The top then reaches every pin on the pin's own layer from outside the
partition. A first route with only the first two changes left one M4
spacing marker, where a top wire reached a bank pin from inside the bank's
outline over the freed layers; the third change removed it.

3. Supply vias beside the register files' pins
----------------------------------------------

The ten M4.S.2 markers (five pairs) lay inside the banks, at x = 141.94 and
141.97 um, 0.024 to 0.061 um east of the west edge of the register file
``u_line_ram.g_deep.u_ram_low``. Both shapes belong to the bank::

   bank M4 wire onto pin    x 141.801-141.936  y 110.112-110.136
   bank grid VIA45 (M4)     x 141.973-142.019  y 110.124-110.148

The register file's abstract puts its M4 supply stripes 24 nm east of its
signal pins (``merge_bank_drc_1.rst``), and one of the bank's M5 straps runs
over the macro's west edge. The grid's via from that strap onto a stripe put
its M4 37 nm from the end of the wire that lands on the neighbouring pin,
where the deck wants 40; the register file's cell is empty in the GDS, so
nothing joins them. The bank's sign-off runs had not drawn a window there.
The bank's grid (``flow/power_grid.tcl``) now leaves out every supply via
within 0.2 um of a register file's signal pin: 54 vias, all on the strap
over the macro's west edge. The straps further in feed every stripe, and
the grid check found every shape of VDD and VSS connected.

4. Same layout, same GDS
------------------------

The top's sign-off identifies a partition's sign-off run by the hash of its
GDS. The GDS merge wrote a time stamp into each file, so a partition
rebuilt with the same layout had a new GDS. The merge now writes none.

5. Routed hold ECO of the base top
----------------------------------

The own flat timing check of the base top of run base-24-d missed hold in
shift mode at FF by 1.1 ps, from ``rst_n`` to the first stage of the core
reset synchronizer, the path that the final revision's ECO already
buffers (``eco/final/README.rst``). The base top's routed ECO list
(``flow/eco/iocb_top_pins.txt``) now holds two BUFx2 ahead of that pin.
The ECO routed with no violation.

6. Layouts
----------

Runs base-24-d and final-24-d, from commit ``01b1af7``:

===========================  =============  =============
Figure                       base-24-d      final-24-d
===========================  =============  =============
router violations, top       0              0
setup after fill, top        +53.8 ps       +53.1 ps
bank, ingress DEF            bank new;      ingress equal
                             ingress equal  to final-24-c
                             to base-24-c
===========================  =============  =============

The bank was laid out again with its new grid; its sign-off figures moved
little (setup +51.2 against +50.7 ps, hold +8.9 against +9.6 ps, wire
length 144,900 against 144,897 um). The ingress DEFs of both revisions came
out equal to those of run 24-c, byte for byte.

7. Sign-off
-----------

The bank and both ingress revisions were signed off again on these
layouts, each by a whole run with ``-j 4``:

.. code-block:: text

   SIGNOFF PASS merge_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS ingress-base: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS ingress-final: 28 passed; not applicable: macros, antenna, rebuilt, levels, goals, faults

Each compared its figures with the record and passed (33 items each). The
bank's DRC ran on 36 of its 105 windows and found nothing.

The whole runs of the top, ``-D rev=base`` and ``-D rev=final`` with
``--record``, ran side by side with ``-j 4`` each, and were stopped
unfinished when the session's time for runs ended: the base after 3 h 17 min, the final after 3 h 32 min. Neither gave a verdict, and
neither wrote its report or its record. The checks that had ended by then
all passed:

.. code-block:: text

   base:  PASS lock, placement, size, structure, design, equiv, grid,
          crossings, lvs, rtl, electrical, parasitics, slack, corners
   final: PASS lock, placement, size, structure, frozen, design, grid,
          equiv, crossings, parasitics, electrical, slack, corners, lvs,
          rtl, macros, bench, power, exceptions, clocks, constrained, sdc,
          coverage, ir

The routing rule check of each was on its sixth tile, and DRC had run on
27 (final) and 8 (base) of its 116 windows; the markers written for those
windows hold none of the five rules above. That is no DRC verdict. The
worst slacks in the runs' timing reports were:

========================  ===============  ===============
Figure                    base-24-d        final-24-d
========================  ===============  ===============
setup, func SS            +52.8 ps         +45.9 ps
hold, SS                  +20.5 ps         +23.8 ps
hold, FF                  +9.6 ps          +6.5 ps
setup, shift SS           +734.2 ps        +842.3 ps
IR drop, top (VDD)        not reached      0.91 %
========================  ===============  ===============

8. Open
-------

- Whole sign-off runs of the top in both revisions, to a verdict: the
  routing rule check and DRC above all, then macros, bench, power, ir,
  coverage, gatesim, mutants and the record (base), and routing, DRC,
  gatesim, mutants and the record (final). A top run takes about three
  hours with ``-j 4`` when it has the machine to itself.
- The final top's flat hold miss at FF (``own_checks.rst``), with the ECO
  tried on a scratch copy that closes it.
