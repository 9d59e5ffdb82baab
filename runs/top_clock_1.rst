..
   ============================================================================
   top_clock_1.rst
   Clock trunk of the top to the partitions
   ============================================================================

Top, clock trunk to the partitions
==================================

1. Cause
--------

The tree builder took the five partition clock pins as sinks without
insertion delay and balanced them against the top's own registers. The
partitions' timing views hold their own tree inside their arcs (the bank's
registers see the clock 401 to 415 ps after its pin at SS), so the
partitions' registers were clocked about 400 ps after the top's. Before
the change the pins were reached at about 200 ps and the top's registers at
200 to 874 ps, and the tree stage ended at -278.1 ps WNS and -4,636.5 ps
TNS.

2. Fix
------

The partitions' clock pins leave the sinks before the tree is built
(``flow/clock_tree.tcl``). Once the top's tree stands, one BUFx12 at the
clock root drives the five pins, which all lie on the west edge of the
strips (``flow/clock_trunk.tcl``). Delay buffers then go ahead of the early
branch, one at a time, until the top's registers' mean arrival is
400 ps (``partition_clock_latency``) after the partitions' pins, within
half a buffer. The stage prints each step::

   clock_trunk: partition pins 194.6 ps, mean register arrival 701.7 ps
   clock_trunk: partition pins 227.7 ps, mean register arrival 699.1 ps
   clock_trunk: partition pins 260.9 ps, mean register arrival 699.1 ps
   clock_trunk: partition pins 294.2 ps, mean register arrival 699.1 ps

A trial that let the tree builder copy clock gates changed nothing and was
dropped.

3. Result
---------

The table below compares the tree stage at SS. The column after is the
final layout, with the regions and abstracts of ``top_route_1.rst`` and the
reset chains of ``top_signoff_1.rst``.

=================================  ==================  ==================
Figure                             Before              After
=================================  ==================  ==================
Partition clock pins               about 200 ps        294 ps
Top registers (tree)               200 to 874 ps       636 to 657 ps
Tree skew                          not read            21.8 ps
Top registers' mean arrival        not read            699 ps
Setup WNS after the tree           -278.1 ps           -73.3 ps
Setup TNS after the tree           -4,636.5 ps         -114.8 ps
Hold buffers of the tree stage     3,000 to 3,900      4,660
Setup WNS routed (extracted)       not reached         +25.3 ps
=================================  ==================  ==================

The worst path after the tree in the final layout runs from ``rst_n``
through its buffer chain to ``u_north.u_root_gate.u_icg/ENA`` under the
1,250 ps bound, and meets once routed. The layout before the reset chains
ended the tree stage at +30.0 ps and TNS 0 with the same trunk (pins
218 ps, mean 611 ps). Before the regions were kept, the trunk alone took the
tree stage to -148.0 ps with a single failing endpoint, ``snp0_cdvalid`` to
``u_north.u_root_gate.u_icg/ENA``: that gate then drove 2,900 registers from
189 ps in the tree.

4. Open
-------

Hold repair at the tree stage stopped at its buffer limit (RSZ-0508), and
the routed top holds 10,437 hold buffers, most on input ports whose
minimum delay of 0 ps counts from the mean arrival while registers behind
the slices' clock gates see the clock up to 100 ps later. The repair on
extracted parasitics closed hold (+7.9 ps, sign-off +7.5 ps). Balancing
the gated branches of the slices would save most of these buffers and was
not tried.
