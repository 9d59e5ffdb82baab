..
   ============================================================================
   top_signoff_1.rst
   Timing and electrical sign-off of the routed top
   ============================================================================

Top, timing and electrical sign-off
===================================

1. First run
------------

The first routed top (``top_route_1.rst``) was judged with
``signoff run signoff/iocb_top.toml --only slack,electrical``. Setup met in
every mode and corner (+41.8 ps), and two checks failed::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: presetn
   fail hold/shift/SS: -0.006034 ns (at least 0), rst_n to
        u_core_reset_sync.u_sync.stage1$_DFF_P_/D; 1 of 12649 endpoints miss

2. Cause and fix
----------------

Both resets are asynchronous in the flow's mode, with a false path for
hold, so the flow's hold repair never sees them. Only in shift mode, where
the synchronizers are bypassed, does sign-off time their hold. The repair
after placement had also taken out the port buffer of ``presetn``. Each
reset pin now drives a chain of two BUFx2 of its own, inserted after the
repair and kept from later repairs (``reset_port_buffers`` in the top's
settings).

3. Second run
-------------

The layout was rebuilt from the floorplan with the chains and judged
again. Both groups passed.

==============================  ==================  ==================
Figure                          First run           Second run
==============================  ==================  ==================
slack                           33 of 36 items      36 of 36 items
electrical                      12 of 13 items      13 of 13 items
Setup slack (func, SS)          +41.8 ps            +28.6 ps
Hold slack (FF)                 -6.0 ps (shift)     +7.5 ps
Run time                        153 s               148 s
==============================  ==================  ==================

The worst setup path runs from ``u_bank0/cm_valid`` to the commit queue of
bank 3 (``u_east.g_bank[3].u_commit_queue.entry0[36]``), the worst hold
path inside the commit queue of bank 1.

4. Not checked
--------------

Only the two groups were run. DRC, LVS, IR drop, power, the clocks check
(tree slew and port skew) and the levels check were not, and the partitions
are timed by their views, not flat.
