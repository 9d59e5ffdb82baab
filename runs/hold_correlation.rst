..
   ============================================================================
   hold_correlation.rst
   Hold of the flow against sign-off and flat timing
   ============================================================================

Hold Correlation of the Tops
============================

1. Starting point
-----------------

At commit ``44491da`` (runs base-make and final-make) both tops passed
sign-off, but the final top reached +1.755 ps of flat hold at FF only after
three rounds of the routed hold ECO, 69 buffers ahead of listed register
inputs. The base top needed two buffers ahead of the core reset
synchronizer. Each round was read from the own flat timing check of the
layout before it, because the flow's repair judged these paths kinder than
flat timing did. This record measures the gap and sets the top's margins
from it, so that a layout closes hold in one pass.

2. Measurement
--------------

``scripts/boundary_hold.tcl`` reads the hold slack at FF of every pin that
can show the gap: the data and scan inputs of the top's own registers, and
the top's cell pins on each net that meets a partition pin (19,235 pins in
the base top, 19,283 in the final). It times each pin three ways:

- flow: the routed top on the partitions' fast views, with the router's own
  extraction (the parasitics that the flow's repair reads)
- sign-off extraction: the same views with the sign-off command's FF
  parasitics of the top
- flat: every level's routed netlist with the sign-off command's FF
  parasitics of each level

``scripts/hold_correlation.py`` joins the three lists and prints the spread
over the pins whose slack is below 15 ps in any of them. Both modes were
measured. The script was seen to fail on a cut pin list and on lists that
name different pins. The layouts are those of runs base-make and
final-make, after their ECO.

.. code-block:: text

   final top, func, FF (428 base, 646 final pin checks below 15 ps)
   spread                           min    mean     max
   flow - sign-off extraction     -0.86    0.58    3.23
   sign-off views - flat           0.00    1.64   19.97
   flow - flat                    -0.79    2.22   23.20

   pin                                                         flow sign-off    flat
   u_south.u_w_slice.skid_data[108]$_DFF_P_/D                 21.99    21.73    1.75
   u_south.u_aw_slice.skid_data[44]$_DFF_P_/D                 22.81    22.10    2.13

The spreads of both tops are given in the following table. Shift mode gave
the same figures as functional mode within 0.1 ps.

.. list-table::
   :header-rows: 1

   * - top
     - flow less sign-off extraction (ps)
     - sign-off views less flat (ps)
     - flow less flat (ps)
   * - base
     - -1.54 to +3.36, mean +0.10
     - 0 or 11.82
     - -1.54 to +14.67
   * - final
     - -0.86 to +3.23, mean +0.58
     - 0 or 19.97
     - -0.79 to +23.20

3. Diagnosis
------------

The extraction gap is small and scattered. The gap between the views and
flat timing is zero on every path but those from the core inputs, where it
is one constant for the whole top. The port budgets count from the mean
clock arrival of the registers that the constraints see. On the views that
mean covers the top's own registers, and in flat timing every register of
the die. At FF the partitions' registers are clocked earlier than the top's,
so the flat mean lies 11.8 ps (base) and 20.0 ps (final) earlier, every
input reaches its register that much sooner, and hold at the port slices
is that much smaller. The flow's repair, on the views, stopped 10 ps short
of flat timing there.

The base top's ECO buffers had a second cause. The flow's constraints left
the resets without a hold check, because they are asynchronous in
functional mode. Shift mode drives the reset straight from its pin, and its
path to the first synchronizer stage was not repaired.

4. Fix and trials
-----------------

The flow's constraints now lower the hold budget of the data inputs by the
level's ``port_hold_margin`` of 20 ps, and keep the hold check of the
resets. The handshake inputs are left out, since they also reach clock gate
enables, which are the setup-critical endpoints of the snoop ports. The
trials that led there were laid out from synthesis to GDS at both tops,
with the ECO lists empty, and judged by the own flat timing check on the
router's extraction. Their figures are given in the following table.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - base setup SS (ps)
     - base hold FF (ps)
     - final setup SS (ps)
     - final hold FF (ps)
   * - before
     - commit ``44491da``, with the ECO buffers
     - +50.7
     - +7.214
     - +11.9
     - +3.944
   * - hold-a
     - 20 ps on every core input, routed margin 8 ps
     - +13.6
     - +8.640
     - -
     - -
   * - hold-b
     - 20 ps on the data inputs, routed margin 8 ps
     - +73.0
     - +8.519
     - +3.5
     - +8.254
   * - hold-c
     - 24 ps on the data inputs, routed margin 5 ps
     - +59.2
     - +7.586
     - +3.6
     - +8.900
   * - hold-d
     - 20 ps on the data inputs, routed margin 5 ps
     - +73.0
     - +8.519
     - +3.5
     - +8.272
   * - hold-e
     - as hold-d, no hold repair at global route
     - +73.7
     - +0.794
     - +11.9
     - +3.380
   * - hold-f
     - as hold-d, global-route hold margin -30 ps
     - +73.7
     - +0.794
     - +24.2
     - -2.200
   * - hold-g
     - as hold-d, global-route hold repair keeps 20 ps of setup
     - +73.0
     - +8.519
     - +24.2
     - +8.388

In hold-a the buffers on the snoop ports' ``acready`` paths took the setup
of the AC slices' clock gate enables. From hold-b on, the final top's worst
setup path ran from ``u_bank1`` through eight hold buffers into
``u_east.g_bank[2].u_commit_queue.entry0[7]``. At global route the flow's
estimate put the clock of that register at 418 ps and the bank's clock pin
at 107 ps at FF, a hold miss of 64 ps that the routed layout does not have:
in hold-d flat timing gives that pin +129 ps of hold with the buffers, at
clock arrivals of 365 and 287 ps. Without the global-route repair (hold-e and
hold-f) the repairs after routing left flat hold short, so the repair stays,
but it now keeps 20 ps of setup (``hold_setup_margin``, top only). The
routed margin stays at 5 ps, which covers the measured extraction gap of
3.4 ps. The partitions keep their settings, and their layouts are identical
to those of commit ``44491da``.

5. Before and after
-------------------

The top figures of hold-g are given in the following table. The layouts are
those that ``make signoff`` builds from commit ``ff5d49e``.

.. list-table::
   :header-rows: 1

   * - figure
     - base before
     - base after
     - final before
     - final after
   * - ECO hold buffers
     - 2
     - 0
     - 69
     - 0
   * - hold buffers in all
     - 7,999
     - 9,044
     - 10,272
     - 11,641
   * - design area (um2)
     - 47,535
     - 47,594
     - 47,695
     - 47,827
   * - flow WNS at SS, after routing (ps)
     - +49.8
     - +51.4
     - +11.4
     - +45.7
   * - flat setup at SS, own extraction (ps)
     - +50.7
     - +73.0
     - +11.9
     - +24.2
   * - flat hold at FF, own extraction (ps)
     - +7.214
     - +8.519
     - +3.944
     - +8.388

The measurement of section 2 was made again on these layouts, with the
parasitics of their sign-off runs in ``make signoff`` at commit ``ff5d49e``
(both modes, pins below 15 ps). Its spreads are given in the following
table.

.. list-table::
   :header-rows: 1

   * - top
     - flow less sign-off extraction (ps)
     - sign-off views less flat (ps)
     - worst flat hold at FF (ps)
   * - base
     - -6.66 to +2.52, mean +0.42
     - 0 or 14.34
     - +8.40, ``u_east.u_aw_slice.main_data[16]`` scan input
   * - final
     - -0.53 to +3.55, mean +0.59
     - 0 or 21.90
     - +4.44, ``u_north.u_router.u_tags0.row[1]`` from ``snp0_cdvalid``

The gap between the views and flat timing moves with each layout, since it
is the difference of two mean clock arrivals, and on the final top it came
out 1.9 ps above the margin. The data inputs keep at least +8.1 ps of flat
hold. The worst pin of the final top is fed from a handshake input, which
the margin leaves out. It holds +4.4 ps, the smallest hold margin of the
design.

.. code-block:: text

   Startpoint: snp0_cdvalid (input port clocked by clk)
   Endpoint: u_north.u_router.u_tags0.row[1]$_DFFE_PP_
    296.2  296.2   clock network delay (propagated)
      0.0  296.2 ^ input external delay
    363.7   data arrival time
    350.1  350.1   clock network delay (propagated)
      4.4   slack (MET)
