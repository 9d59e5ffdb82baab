..
   ============================================================================
   merge_bank_signoff_1.rst
   First whole sign-off run of the merge bank
   ============================================================================

Merge bank, first sign-off run
==============================

1. Run
------

The merge bank was taken from synthesis to GDS at 24 lines per bank and the
whole sign-off command was run on it (run base-24-a). The testbench was being
extended at the same time, and its working copy was read by the run.

2. Result
---------

The run ended SIGNOFF FAIL with 23 checks passed. The figures were
synth_cells 18,978, cell_area_um2 4,030.3, die_area_um2 8,995.4,
setup_slack_ns 0.0507, hold_slack_ns 0.0096, power_mw 3.223. These lines of
the report show the misses::

   FAIL  bench  fail run/test=dirty_streams: latency: write #23 ... has its
         downstream AW in cycle 36 after its last CR, bound 32 (27 stalled cycles)
   FAIL  drc    fail rule/M4.S.2: 24 of 'Min. horizontal spacing between M4 :
         40nm' at (131.14, 50.03) in merge_bank ... stock blocks have none
   ERROR record runs/signoff.csv has no row for merge_bank

Coverage and mutants could not run because the bench run failed. Timing
(slack, clocks, electrical, sdc, constrained, exceptions), equivalence,
crossings, structure, LVS, routing, power and IR passed.

3. Diagnosis
------------

The bench miss came from a stricter latency assertion in the working copy of
the testbench, which counted stall cycles differently from the specification's
rule at the pins. The DRC markers lie between x = 131.1 and 131.2 um, at the
west edge of the register files, where M4 pin wires enter the macros. The
deck ran on 36 of the die's 105 windows, so other places may hold more.

4. Next
-------

The testbench rule is brought back to the specification's wording. The M4
spacing at the macro pins is to be fixed in the routing stage (pin access
from the macro halo), then the run is repeated.
