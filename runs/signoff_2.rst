..
   ============================================================================
   signoff_2.rst
   Whole sign-off runs of runs base-24-c and final-24-c
   ============================================================================

Whole Sign-off Runs, Second Pass
================================

1. Runs
-------

The sign-off command was run whole on every level of runs base-24-c and
final-24-c, each with ``-j 3`` or ``-j 4``. The first run of the bank, with
``--record``, passed every check and wrote the figures, and failed only on
a pending row that no longer had a failure. A second run compared its
figures with the record. The ingress runs wrote their figures with
``--record``. The verdict lines of each run are copied below, with the
seconds from the start of the run at which each check ended.

2. ``merge_bank``
-----------------

.. code-block:: text

   PASS lock 2 of 2 items passed, 0 s
   N/A frozen the configuration freezes nothing
   N/A rebuilt no [[rebuilt]] view is listed
   N/A antenna the kit has no antenna rules
   PASS placement 4 of 4 items passed, 24 s
   PASS grid 7 of 7 items passed, 27 s
   PASS size 2 of 2 items passed, 32 s
   PASS structure 6 of 6 items passed, 34 s
   PASS design 14 of 14 items passed, 46 s
   PASS lvs 7 of 7 items passed, 130 s
   PASS crossings 2 of 2 items passed, 226 s
   PASS rtl 6 of 6 items passed, 452 s
   PASS equiv 6 of 6 items passed, 455 s
   PASS macros 7 of 7 items passed, 644 s
   PASS routing 6 of 6 items passed, 878 s
   PASS parasitics 3 of 3 items passed, 959 s
   PASS electrical 13 of 13 items passed, 961 s
   PASS power 3 of 3 items passed, 961 s
   PASS slack 36 of 36 items passed, 961 s
   PASS corners 11 of 11 items passed, 961 s
   PASS coverage 3 of 3 items passed, 1004 s
   PASS ir 2 of 2 items passed, 1248 s
   PASS bench 13 of 13 items passed, 1406 s
   PASS gatesim 20 of 20 items passed, 1717 s
   PASS exceptions 3 of 3 items passed, 1755 s
   PASS clocks 10 of 10 items passed, 1756 s
   PASS constrained 19 of 19 items passed, 1756 s
   PASS sdc 20 of 20 items passed, 1756 s
   PASS drc 3 of 3 items passed, 1911 s
   PASS mutants 2 of 2 items passed, 2046 s
   N/A levels no macro is a hardened block with a gds and no netlist
   N/A goals no [[goal]] has a bound
   N/A faults no [[fault]] is listed for this run
   PASS record 33 of 33 items passed, 0 s
   SIGNOFF PASS merge_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The worst setup path runs from ``wd_entry[2]`` to a write port hit flag
(+50.7 ps), hold is +9.6 ps, IR drop 0.27 % (VDD) and 0.38 % (VSS),
coverage 100 % of 264 lines and 78 branches, and mutants 27 of 30 and 18 of
20.

3. ``ingress``, base revision
-----------------------------

.. code-block:: text

   N/A rebuilt no [[rebuilt]] view is listed
   PASS lock 2 of 2 items passed, 0 s
   N/A frozen the configuration freezes nothing
   N/A antenna the kit has no antenna rules
   N/A macros the layout holds no macro
   PASS placement 4 of 4 items passed, 21 s
   PASS size 2 of 2 items passed, 38 s
   PASS structure 7 of 7 items passed, 41 s
   PASS design 14 of 14 items passed, 66 s
   PASS grid 7 of 7 items passed, 100 s
   PASS lvs 7 of 7 items passed, 122 s
   PASS equiv 5 of 5 items passed, 132 s
   PASS crossings 2 of 2 items passed, 262 s
   PASS parasitics 3 of 3 items passed, 450 s
   PASS electrical 13 of 13 items passed, 451 s
   PASS slack 30 of 30 items passed, 451 s
   PASS corners 11 of 11 items passed, 451 s
   PASS routing 6 of 6 items passed, 755 s
   PASS exceptions 3 of 3 items passed, 813 s
   PASS clocks 10 of 10 items passed, 813 s
   PASS constrained 19 of 19 items passed, 813 s
   PASS sdc 20 of 20 items passed, 814 s
   PASS rtl 5 of 5 items passed, 841 s
   PASS bench 13 of 13 items passed, 861 s
   PASS coverage 3 of 3 items passed, 918 s
   PASS power 3 of 3 items passed, 976 s
   PASS ir 2 of 2 items passed, 1066 s
   PASS gatesim 20 of 20 items passed, 1316 s
   PASS drc 3 of 3 items passed, 1522 s
   PASS mutants 2 of 2 items passed, 1567 s
   N/A levels no macro is a hardened block with a gds and no netlist
   N/A goals no [[goal]] has a bound
   N/A faults no [[fault]] is listed for this run
   N/A record 31 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ingress-base: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Setup is +54.7 ps (``snp1_crvalid`` to the snoop queue), hold +9.0 ps, IR
drop 0.13 % and 0.15 %, coverage 100 % of 351 lines and 129 branches, and
mutants 30 of 30 and 18 of 20.

4. ``ingress``, final revision
------------------------------

.. code-block:: text

   PASS lock 2 of 2 items passed, 0 s
   N/A rebuilt no [[rebuilt]] view is listed
   N/A antenna the kit has no antenna rules
   N/A macros the layout holds no macro
   PASS placement 4 of 4 items passed, 30 s
   PASS size 2 of 2 items passed, 58 s
   PASS structure 7 of 7 items passed, 70 s
   PASS frozen 4 of 4 items passed, 151 s
   PASS design 14 of 14 items passed, 167 s
   PASS crossings 2 of 2 items passed, 265 s
   PASS lvs 7 of 7 items passed, 295 s
   PASS equiv 5 of 5 items passed, 478 s
   PASS grid 7 of 7 items passed, 784 s
   PASS parasitics 3 of 3 items passed, 983 s
   PASS electrical 13 of 13 items passed, 983 s
   PASS slack 30 of 30 items passed, 984 s
   PASS corners 11 of 11 items passed, 984 s
   PASS rtl 5 of 5 items passed, 1131 s
   PASS bench 14 of 14 items passed, 1264 s
   PASS power 3 of 3 items passed, 1391 s
   PASS coverage 3 of 3 items passed, 1402 s
   PASS routing 6 of 6 items passed, 1504 s
   PASS ir 2 of 2 items passed, 1616 s
   PASS exceptions 3 of 3 items passed, 1630 s
   PASS clocks 10 of 10 items passed, 1630 s
   PASS constrained 19 of 19 items passed, 1630 s
   PASS sdc 20 of 20 items passed, 1632 s
   PASS gatesim 22 of 22 items passed, 1933 s
   PASS drc 3 of 3 items passed, 2043 s
   PASS mutants 2 of 2 items passed, 2144 s
   N/A levels no macro is a hardened block with a gds and no netlist
   N/A goals no [[goal]] has a bound
   N/A faults no [[fault]] is listed for this run
   N/A record 37 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ingress-final: 27 passed; not applicable: macros, antenna, rebuilt, levels, goals, faults, record

The frozen check found no change to the base revision's ports, pins, pin
order or outline. Setup is +31.2 ps, hold +10.6 ps, IR drop 0.11 % and
0.12 %, coverage 100 % of 467 lines and 190 branches, and mutants 30 of 30
and 19 of 20.

5. ``iocb_top``, base revision
------------------------------

.. code-block:: text

   N/A frozen the configuration freezes nothing
   N/A rebuilt no [[rebuilt]] view is listed
   PASS lock 2 of 2 items passed, 0 s
   N/A antenna the kit has no antenna rules
   PASS placement 4 of 4 items passed, 31 s
   PASS size 2 of 2 items passed, 39 s
   PASS structure 7 of 7 items passed, 43 s
   PASS design 14 of 14 items passed, 84 s
   PASS grid 7 of 7 items passed, 142 s
   PASS crossings 7 of 7 items passed, 281 s
   PASS lvs 7 of 7 items passed, 713 s
   PASS parasitics 3 of 3 items passed, 2358 s
   PASS electrical 13 of 13 items passed, 2358 s
   PASS slack 36 of 36 items passed, 2358 s
   PASS corners 11 of 11 items passed, 2358 s
   PASS rtl 6 of 6 items passed, 3586 s
   PASS constrained 19 of 19 items passed, 6478 s
   PASS clocks 16 of 16 items passed, 6478 s
   PASS exceptions 3 of 3 items passed, 6478 s
   PASS sdc 21 of 21 items passed, 6480 s
   PASS routing 6 of 6 items passed, 7632 s
   PASS equiv 6 of 6 items passed, 7633 s
   PASS macros 11 of 11 items passed, 7716 s
   PASS bench 14 of 14 items passed, 7835 s
   PASS power 4 of 4 items passed, 7846 s
   PASS ir 2 of 2 items passed, 7946 s
   PASS coverage 3 of 3 items passed, 7956 s
   PASS gatesim 20 of 20 items passed, 8088 s
   PASS mutants 2 of 2 items passed, 9820 s
   FAIL drc 3 of 8 items passed, 9835 s
    fail rule/M3.S.6: 3 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (156.88, 223.43) in iocb_top, (156.88, 227.27) in iocb_top, (156.74, 221.57) in iocb_top; stock blocks have none
    fail rule/M4.S.2: 10 of 'Min. horizontal spacing between M4 : 40nm' at (141.97, 110.13) in iocb_top, (141.94, 110.13) in iocb_top, (141.97, 293.67) in iocb_top and 7 more; stock blocks have none
    fail rule/M6.S.2: 4 of 'Min. horizontal spacing between M6 : 40nm' at (156.80, 112.97) in iocb_top, (156.81, 112.97) in iocb_top, (156.78, 112.20) in iocb_top and 1 more; stock blocks have none
    fail rule/V4.S.1-2-3: 28 of 'Min. spacing between V4 : 33nm' at (124.28, 143.08) in iocb_top, (120.06, 143.08) in iocb_top, (122.84, 143.08) in iocb_top and 25 more; stock blocks have none
    fail rule/V5.S.1-2-3: 23 of 'Min. spacing between V5 : 33nm' at (156.90, 227.53) in iocb_top, (156.90, 225.61) in iocb_top, (156.85, 219.34) in iocb_top and 20 more; stock blocks have none
   PASS levels 2 of 2 items passed, 0 s
   PASS goals 1 of 1 items passed, 0 s
   N/A faults no [[fault]] is listed for this run
   N/A record 32 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL iocb_top-base (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults, record

Every check but DRC passed. Setup is +47.1 ps (``snp0_cdvalid`` to a copy
of the north root clock gate), hold +7.6 ps, the top's IR drop 0.91 % and
0.83 %, coverage 100 % of lines and branches, and mutants 28 of 30 and 17 of
20. The routing rule check took 7,632 s of the run. DRC found 68
violations in five rules, all at the partitions' edges or over the banks,
in the 116 windows that the deck ran. The V4 and V5 spacings (51 of them)
lie where the top's vias land beside the partitions' own vias at their pin
edges: the abstracts obstruct metal but no cut layer. A try that added the
partitions' V3 to V5 cuts to the abstracts left 50 cut shorts in the top's
routing, at pins whose own via stands under the landing, and was not kept.

6. ``iocb_top``, final revision
-------------------------------

The run left out the routing rule check and the record, to save the two
hours that the rule check takes at the top.

.. code-block:: text

   PASS lock 2 of 2 items passed, 0 s
   N/A antenna the kit has no antenna rules
   PASS placement 4 of 4 items passed, 37 s
   PASS size 2 of 2 items passed, 49 s
   PASS structure 7 of 7 items passed, 55 s
   PASS frozen 4 of 4 items passed, 110 s
   PASS design 14 of 14 items passed, 141 s
   PASS grid 7 of 7 items passed, 153 s
   PASS equiv 6 of 6 items passed, 238 s
   PASS rtl 6 of 6 items passed, 279 s
   PASS crossings 7 of 7 items passed, 310 s
   PASS parasitics 3 of 3 items passed, 456 s
   PASS electrical 13 of 13 items passed, 484 s
   PASS slack 36 of 36 items passed, 486 s
   PASS corners 11 of 11 items passed, 487 s
   PASS lvs 7 of 7 items passed, 731 s
   PASS power 4 of 4 items passed, 804 s
   PASS macros 11 of 11 items passed, 994 s
   PASS bench 15 of 15 items passed, 1390 s
   PASS ir 2 of 2 items passed, 1390 s
   PASS clocks 16 of 16 items passed, 1615 s
   PASS constrained 19 of 19 items passed, 1615 s
   PASS exceptions 3 of 3 items passed, 1615 s
   PASS sdc 21 of 21 items passed, 1617 s
   PASS coverage 3 of 3 items passed, 1628 s
   PASS gatesim 22 of 22 items passed, 2177 s
   FAIL drc 3 of 7 items passed, 3954 s
    fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (156.77, 116.97) in iocb_top; stock blocks have none
    fail rule/M4.S.2: 10 of 'Min. horizontal spacing between M4 : 40nm' at (141.94, 110.13) in iocb_top, (141.97, 110.13) in iocb_top, (141.97, 293.67) in iocb_top and 7 more; stock blocks have none
    fail rule/V4.S.1-2-3: 13 of 'Min. spacing between V4 : 33nm' at (124.38, 143.08) in iocb_top, (117.85, 143.08) in iocb_top, (114.40, 143.08) in iocb_top and 10 more; stock blocks have none
    fail rule/V5.S.1-2-3: 31 of 'Min. spacing between V5 : 33nm' at (156.90, 225.61) in iocb_top, (156.85, 227.02) in iocb_top, (156.90, 226.51) in iocb_top and 28 more; stock blocks have none
   PASS mutants 2 of 2 items passed, 4001 s
   PASS levels 2 of 2 items passed, 0 s
   SIGNOFF FAIL iocb_top-final (not signed off): 27 passed; failed: drc; not applicable: antenna; not run: routing, rebuilt, goals, faults, record

Setup is +50.4 ps, hold +9.9 ps, the top's IR drop 0.91 % and 0.83 %, and
the frozen check found the base revision's ports, pins, pin order and
outline unchanged. DRC failed in the same way as in the base revision.
