..
   ============================================================================
   top_signoff_6.rst
   One make signoff for both revisions, at RTL freeze
   ============================================================================

Closure at RTL Freeze
=====================

1. Starting point
-----------------

Every level of both revisions had SIGNOFF PASS at commit ``44491da``
(``top_signoff_5.rst``), from two commands, ``make signoff`` and ``make
signoff REVISION=final``. The final top closed flat hold at FF at +1.8 ps
after three rounds of the routed hold ECO, ten mutants survived the draws
with no test that caught them, and the locked limits had no outline goal.

2. Outline goals
----------------

The locked limits now fix each outline at RTL freeze as a goal on
``die_area_um2``, within 0.05 %. The goals check passed in every sign-off run
of this record. The figures are given in the following table.

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - band (um2)
     - die_area_um2
   * - ``merge_bank``
     - 146.124 x 61.560
     - 8,990.9 to 8,999.9
     - 8,995.4
   * - ``ingress``, both revisions
     - 146.124 x 51.840
     - 7,571.3 to 7,578.9
     - 7,575.1
   * - ``iocb_top``, both revisions
     - 168.924 x 337.848
     - 57,042.1 to 57,099.2
     - 57,070.6

3. One make signoff
-------------------

``make signoff`` now builds and judges both revisions. Its steps are
files that hold their verdicts, and make runs two at a time: the base
revision's build, then the final revision's build beside the bank's run,
both ingress runs, both top runs side by side, and each revision's own
checks. A step that fails is recorded and the others go on, and the summary
fails unless every run gave SIGNOFF PASS and every own check passed. The
sign-off runs use 7 threads each, the builds 8. The command was first tried
with a stand-in for the sign-off command that failed one run, and the other
runs went on and the summary failed.

The first whole run, at commit ``ff5d49e`` in a clean clone with the locked
limits beside it, took 95 minutes:

.. code-block:: text

   build-base: PASS (5 min)
   build-final: PASS (4 min)
   run-merge_bank: SIGNOFF PASS merge_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (10 min)
   run-ingress-base: SIGNOFF PASS ingress-base: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults (10 min)
   run-iocb_top-base: FAIL, exit 1 after: SIGNOFF FAIL iocb_top-base (not signed off): 29 passed; failed: record; ... (65 min)
   run-ingress-final: SIGNOFF PASS ingress-final: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults (11 min)
   run-iocb_top-final: FAIL, exit 1 after: SIGNOFF FAIL iocb_top-final (not signed off): 30 passed; failed: record; ... (65 min)
   own-base: PASS (3 min)
   own-final: PASS (4 min)

Both tops failed only the record check, because their layouts had changed
with the hold margins of ``hold_correlation.rst`` and ``runs/signoff.csv``
still held the figures of the old layouts:

.. code-block:: text

   iocb_top-base:  fail wire_length_um: 3.3934e+05, recorded as 3.4761e+05 (within 6.95e+03)
   iocb_top-final: fail cell_area_um2: 4120.8, recorded as 3993.3 (within 79.9)
   iocb_top-final: fail wire_length_um: 3.5364e+05, recorded as 3.399e+05 (within 6.8e+03)

The tops' rows of ``runs/signoff.csv`` were set to the figures of these runs
(commit ``9e0b613``), and the whole command was run again in a new clean
clone. Its result is given in section 8.

4. Surviving mutants
--------------------

The draws of the whole runs left the survivors below, the same as before.
Each is caught now by a test of its own, or no input can reach it.

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - change
     - caught by, or why not
   * - ``merge_bank``
     - 6
     - a term of ``root_enable`` held at 1
     - unit rules, case ``rules_bank_root_enable``
   * - ``merge_bank``
     - 8
     - the high register file written with an all-zero mask
     - unit rules, case ``rules_ram_high_empty_mask``
   * - ``merge_bank``
     - 102
     - ``inputs_active`` held at 1
     - unit rules, case ``rules_bank_inputs_active``
   * - ``merge_bank``
     - 104
     - the commit candidate term of the table gate held at 1
     - unit rules, case ``rules_commit_candidate``
   * - ``ingress``, both
     - 91
     - order store entry 74 of port 1 written at every visit of the write
       pointer
     - none can reach it: the entry holds an unread tag under the pointer
       only with 96 tags in the store, which holds 94 at most
   * - ``iocb_top``, both
     - 8
     - ``d_legal`` held at 1 in the error stored at acceptance
     - none can reach it: that stored error never reaches B (review CR-4)
   * - ``iocb_top``, both
     - 22 (23 final)
     - the test enable of ``u_bank1.u_root_gate`` tied high
     - unit rules, case ``rules_root_test_enable``
   * - ``iocb_top``, both
     - 91
     - ``beat_write`` held at 1 in the table gate enable of ``u_bank3``
     - unit rules, case ``rules_table_enable_bank3``
   * - ``iocb_top``, both
     - 102
     - the reset of ``u_bank3``'s ``done_up_valid`` lost
     - none can reach it at the minimum core reset of 32 cycles (review CR-5)

The sign-off command's mutant check still counts the six that the unit
rules catch as survivors, since its testbench may not look inside the
design. The new test ``full_queues`` fills every queue to its depth, but
does not reach ingress mutant 91, for the reason given. Every mutant check
passed its bars, as shown in the following table.

.. list-table::
   :header-rows: 1

   * - level
     - all modules (bar 26 of 30)
     - control logic (bar 14 of 20)
   * - ``merge_bank``
     - 28
     - 18
   * - ``ingress``, base and final
     - 30
     - 19
   * - ``iocb_top``, base and final
     - 28
     - 18

5. Unit rules
-------------

The own check unit rules passed on both revisions in ``make signoff``:

.. code-block:: text

   unit-rules: PASS 11 tests on rtl, 450 idle intervals and 56240 RAM writes judged, closing within 0 cycles at root gates, 0 at unit gates, 0 at APB gates, 0 after a reset, 0 at the meter gate, 47 s
   unit-rules: PASS 12 tests on build/final/rtl, 543 idle intervals and 60876 RAM writes judged, closing within 0 cycles ...

Each of its six bad inputs fails it (``own_checks.rst``, section 4).

6. Hold and timing
------------------

Both tops closed hold in one pass, with empty ECO lists
(``hold_correlation.rst``). The sign-off and flat figures of the first run
are given in the following table, with those of ``44491da`` before.

.. list-table::
   :header-rows: 1

   * - figure
     - base before
     - base after
     - final before
     - final after
   * - sign-off setup, top (ps)
     - +52.3
     - +44.9
     - +18.2
     - +22.8
   * - sign-off hold, top (ps)
     - +9.4
     - +8.4
     - +4.6
     - +8.1
   * - flat setup at SS (ps)
     - +56.0
     - +66.4
     - +20.3
     - +36.4
   * - flat hold at FF (ps)
     - +8.993
     - +8.405
     - +1.755
     - +4.443

The partitions' layouts are byte for byte those of ``44491da``, and their
figures are unchanged.

7. Registers kept by synthesis
------------------------------

``registers_kept.rst`` lists the registers that only the keep policy holds:
none in the bank, 41 bits in the base ingress and 34 in the final, all
listed as area findings (review CR-7) and none removed.

8. Second whole run
-------------------

``make signoff`` ran whole once more at commit ``9e0b613``, in a new clean
clone with the locked limits beside it, and passed in 86 minutes:

.. code-block:: text

   build-base: PASS (5 min)
   build-final: PASS (4 min)
   run-merge_bank: SIGNOFF PASS merge_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (10 min)
   run-ingress-base: SIGNOFF PASS ingress-base: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults (9 min)
   run-iocb_top-base: SIGNOFF PASS iocb_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults (59 min)
   run-ingress-final: SIGNOFF PASS ingress-final: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults (10 min)
   run-iocb_top-final: SIGNOFF PASS iocb_top-final: 31 passed; not applicable: antenna, rebuilt, faults (58 min)
   own-base: PASS (4 min)
   own-final: PASS (4 min)
   signoff: PASS, both revisions signed off

The lock, goals and record checks passed at every level, and the frozen
check of the final revision. Every routed DEF came out identical, byte for
byte, to the first run's, and so did every figure, the mutant draws and
their survivors included. The own checks' figures are those of
``own_checks.rst``, section 3.

9. CI
-----

``.ci/run`` passed on a clean clone with an empty HOME at commit
``9e0b613``, in 883 s, while ``make signoff`` ran beside it at a lower
priority, and again alone at commit ``8a9baeb`` in 731 s (12.2 min), within
the 20-minute aim. It now runs the top's coverage and mutant checks, the
final revision's lock, design and bench on its patched copy, and the unit
rules of both revisions.

10. Not checked
---------------

DRC ran on the 116 windows of each top that a whole run draws. Two other
draws were run on the layouts of ``9e0b613`` (``--only drc --seed 1`` and
``--seed 2``, each top), and all passed. Counted by
``scripts/drc_windows.py`` over the whole run and both draws, 213 of the
base top's 578 windows and 208 of the final top's were checked, about 37 %.
The rest of the current layouts was not checked by the deck. The eight
draws of ``top_signoff_5.rst`` were made on the earlier layouts. The sign-off command's mutant check counts six
survivors that the unit rules catch, because its testbench may not look
inside the design; no proof settled the three that no input reaches.
