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

2. Latest runs
--------------

Runs base-24-b rebuilt every level of the base revision from commit
``fcc4be9`` and ran the whole sign-off command on each. The bank failed only
mutants (19 of 30) and the record, the ingress only the record. The top
passed timing, placement, grid, macros, equivalence and power, and failed
LVS (17 shorts between signal nets), the crossing check of ``presetn``, and
structure, whose listed constants were added to its configuration after the
run and passed a run of ``--only crossings,structure``. Bench, coverage,
gatesim, power and IR passed. The router's own checker (routing rules) did
not finish one tile in 30 minutes, which counts as a failure. DRC, mutants,
levels and the record had not ended when this table was written.

Runs final-24-b laid out the final ingress from the patched RTL with its pins
copied from the base layout, and the final top on it. ``--only
frozen,placement,slack`` on the final ingress passed placement and slack
(setup +48.1 ps, hold +10.5 ps) and pin order, and found 34 of 785 pins on
the west edge 1 nm wider than in the base.
