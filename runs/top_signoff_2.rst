..
   ============================================================================
   top_signoff_2.rst
   Top shorts, reset crossing, root gate enables and ingress outline
   ============================================================================

Top Sign-off, Second Pass
=========================

1. Starting point
-----------------

The whole sign-off run of the top on the layouts of run base-24-b
(``top_signoff_1.rst``) failed LVS with 17 shorts between signal nets and
the reset crossing of ``presetn``. The routing rule check timed out after
30 minutes on one tile. The own utilization check had the base ingress at
50.03 % against its 50 % target. Runs base-24-c and final-24-c rebuilt
every level with the fixes below, with synthesis and layout pinned to eight
threads.

2. Shorts at the bank edges
---------------------------

The report named nets such as ``_05715_`` to ``_11629_``. A script that laid
the banks' routed DEF under the top's wiring found all 17 on M4, within
0.2 um of a bank's east edge, each between a top wire and a bank wire of
another net, for example::

   u_bank1 M4 top _06961_ (154.944, 215.952, 156.84, 215.976)
          bank cm_laddr[14] -> _05542_ (156.777, 215.952, 156.888, 215.976)

The abstract's M4 obstruction ended at x = 145.94 um in the bank's frame,
while the bank's own M4 stubs of the pin nets, with the router's patches and
via metal, reach 146.10 um. The top's router therefore ran M4 wires up to
2 um into the strip. The abstract step now adds every routed signal shape of
the partition to the obstructions as drawn, and leaves only a pin's own net
open within 0.1 um of that pin (0.57 um2 added in the bank, 0.51 um2 in the
ingress). ``--only slack,crossings,lvs`` on the next top layout found no
short.

3. Reset crossing
-----------------

Synthesis had merged the reset synchronizer's test-mode selection into the
APB logic as one OA222 cell, whose inputs include ``presetn`` twice. With
``test_mode`` held at 0 that cell still passes nothing of ``presetn``, but
the crossing check, which follows constants net by net, traced the pin into
``pready``, ``pslverr`` and both APB clock gates. The bypass is now an AND2,
an inverter and an AO21 of the kit behind the synchronizer wrapper. The pin
then reaches only the first stage and the AND2, whose output is constant in
functional mode. The same run passed the crossing check.

4. Root clock gate enables
--------------------------

With the changes above, sign-off failed setup by 37.1 ps on one endpoint::

   fail setup/func/SS: -0.037098 ns (at least 0), snp1_cdvalid to
   u_north.u_root_gate.u_icg/ENA; 1 of 12949 endpoints miss

A root clock gate opens on valids that come straight from the ports. The
port budget of 680 ps counts from the mean clock arrival of the registers,
and the tree clocks the gate ahead of them by its own subtree, about
340 ps, so the enable logic had about 100 ps. Two faults of the flow added
to it. The trunk balance moved the gap between the partitions' pins and the
top's registers by 33 ps a buffer against a tolerance of 12.5 ps, so it
added four delay buffers to the partitions and three to the top in turn,
and the mean arrival rose from 657 ps to 750 ps while the gates stayed
early. The balance now stops once the gap has crossed its aim. The tries
are listed below, all on the same placement (flow estimate on extracted
wires after the routed repair).

==========================================  ===========  =============
Change                                      Mean (ps)    Routed WNS
==========================================  ===========  =============
none (trunk oscillating)                    750          -37.3 ps
trunk stops at its aim                      657          -4.4 ps
and a buffer ahead of each root gate        694          -18.1 ps
the tool's own gate copies in the tree      657          -4.4 ps
root gates copied beyond 250 loads          607          +25.8 ps
root gates copied beyond 150 loads          566          +46.7 ps
==========================================  ===========  =============

A buffer ahead of a gate delays its registers too, and the north port holds
53 % of the top's registers, so the mean moved with it. The tree builder's
own option to copy clock gates made no copy. Copying the gate by script
before the tree, each copy taking the loads of one stretch of its margin,
makes each subtree shallower: the north root gate now has five copies. The
last row is the layout of run base-24-c.

5. Ingress outline
------------------

The ingress core is two rows higher (51.84 um outline), taken from the
north and south margins, which are now 11.244 um. Routed utilization fell
from 50.03 % to 49.47 % in the base revision, and is 55.50 % in the final
revision against 58 %. The derivation is in the document *Floorplan*.

6. Routing rules
----------------

The first whole run on these layouts, with the abstracts of section 2,
found 2,396 markers in the router's rule check in the first half of the die
alone, 2,390 of them end-of-line keep-outs at the top's landings on
partition pins. The abstract had put the metal of the partitions' vias over
their own pins, since vias carry no net in the DEF reader. A via's metal now
takes the net of the pin whose metal it touches.

On the next layout the check tiles the die twice, at 17 um and at 21.3 um.
The first tiling reported 20 markers on 16 nets of the top's own routing,
the second 7 on other nets, for example::

   violation type: Lef58EolKeepOut
        srcs: net:net6006 net:net6044
        bbox = (65.9830, 1.9440) - (65.9830, 1.9620) on Layer M2

The check passed all six items of the routing group with these reports.
The routed ECO stage (``flow/eco.tcl``) was also tried on the 16 nets of the
first tiling, on a copy of the layout: a run of ``--only routing`` on it
reported none in the first half and 6 in the second on three nets before it
was stopped. The base revision's ECO list is left empty, so that the layout
that make builds is the one that had the whole run.

7. Final top
------------

The final top's flat timing failed hold in shift mode by 35.7 ps from
``rst_n`` to the core reset synchronizer's first stage, which the tree
clocks 78 ps after the mean. The flow gives that asynchronous input no hold
check. The same ECO stage puts four BUFx2 ahead of that pin in the final
revision (``eco/final/hold_pins.txt``), after which flat timing passes in
both modes (shift hold +16.0 ps at SS, +6.6 ps at FF).
