..
   ============================================================================
   flat_timers.rst
   Boundary nets in the two flat timers (review case RR-7)
   ============================================================================

=======================================
Boundary Nets in the Two Flat Timers
=======================================

.. sectnum::

Case
====

In flat timing of the top, every partition's netlist is read with its own
SPEF on each copy, and the top's netlist with the top's SPEF. A net that
crosses a partition's edge is then extracted in two halves, the top's wire
up to the partition's pin and the partition's wire of its port net. At
release 1.1 the layout tool's timer and OpenSTA 3.1.0 disagreed on such
nets, and OpenSTA read flat hold at FF as -7.3 ps (base) and -14.5 ps
(final) where the own check read +8.405 and +4.443 ps (review case RR-7,
``release_1_1.rst``, section 5.2). This record gives the wire of each half,
what each timer loaded, and the cause.

The study used the release-1.1 layouts and the release run's sign-off
parasitics (run rr7-study). ``BUILD`` is the release clone's build folder
and ``OUT`` its sign-off folder. Each level's SS, FF and TT SPEF files are
the same extraction, so the wire figures hold at both corners.

Both halves
===========

``scripts/boundary_nets.py`` reads the top's and the partitions' SPEF files
(units, name map and escaped names) and gives, for a top net or the top net
at a copy's pin, the ``D_NET`` total of the top's half, of each partition's
half, and their sum. A net, pin or file that it cannot find fails the
script. It was seen to fail on six bad inputs, among them a misspelt net
(``clk_partition``) and a missing folder. It was run as follows:

.. code-block:: text

   python3 scripts/boundary_nets.py --top iocb_top --corners SS FF \
     --runs "merge_bank:OUT/merge_bank ingress:OUT/ingress-base iocb_top:OUT/iocb_top-base" \
     --net clk_partitions --pin u_ingress/cfg_req --pin u_ingress/s_bvalid \
     --pin 'u_ingress/alloc_valid[0]' --pin 'u_bank0/cm_region[3]'

The wire capacitance of each half is given in the following table, in fF,
coupling included.

================================  =====  ========  ================  =======
Net                               Rev.   Top       Partitions        Sum
================================  =====  ========  ================  =======
``clk_partitions``                base   27.008    7.935             34.943
``clk_partitions``                final  25.767    6.606             32.373
``cm_region[3]`` of ``u_bank0``   base   16.318    0.175             16.493
``cm_region[3]`` of ``u_bank0``   final  12.601    0.175             12.776
``cfg_req`` of ``u_ingress``      base   10.559    0.165             10.724
``s_bvalid`` of ``u_ingress``     final  2.536     0.061             2.597
``alloc_valid[0]``                base   7.438     0.661             8.099
================================  =====  ========  ================  =======

What each timer loaded
======================

A scratch session read the same libraries, netlists, constraints and SPEF
files as ``scripts/flat_paths.tcl``, in its order (every partition copy
with ``read_spef -path``, then the top), and in the other order (the top
first). It printed ``report_net``, the reduced load of two drivers and
``report_parasitic_annotation``, in both timers, at SS and FF. The wire
that each timer loaded is given in the following table, in fF.

================================  =====  ===========  ===============  ===========
Net                               Rev.   Layout tool  OpenSTA, top     OpenSTA, top
                                                      read last        read first
================================  =====  ===========  ===============  ===========
``clk_partitions``                base   34.943       21.405-22.908    34.943
``clk_partitions``                final  32.373       20.164-21.667    32.373
``cm_region[3]`` of ``u_bank0``   base   16.493       0.000            16.493
``cm_region[3]`` of ``u_bank0``   final  12.776       0.000            12.776
``cfg_req`` of ``u_ingress``      base   10.724       10.053-10.192    10.724
``s_bvalid`` of ``u_ingress``     final  2.597        0.000            2.584
``alloc_valid[0]``                base   8.099        0.000            7.935
================================  =====  ===========  ===============  ===========

Both timers gave the same pin capacitance. The layout tool gave the sum of
the halves in either order, and computed the driver ``clk_partitions_buffer``
(base, SS) on 40.548 fF, the sum and the load pins. OpenSTA with the top
read last kept only the top's half: 27.008 fF on that driver, from which
``report_net`` subtracts the pins, and no network at all for a net driven
from inside a partition (``u_bank0/output1778`` saw only its 0.507 fF load
pin). A session that read the top alone gave exactly these figures, so the
top's ``read_spef`` starts each net's network anew and drops the
partitions' halves already joined to it. OpenSTA reported 2,487 (base)
and 2,462 (final) partially unannotated drivers in that order, and none
with the top read first. With the top first it keeps every half, less the
coupling between two port nodes of one partition (0.164 and 0.013 fF).

The worst flat slacks of the three sessions are given in the following
table, in ps.

==================  ============  ===============  ============
Figure              Layout tool   OpenSTA, top     OpenSTA, top
                                  read last        read first
==================  ============  ===============  ============
base, setup SS      +66.440       +93.5            +67.164
base, hold FF       +8.405        -7.303           +8.407
final, setup SS     +36.389       +40.978          +40.978
final, hold SS      +26.129       -0.538           +26.182
final, hold FF      +4.443        -14.472          +7.308
==================  ============  ===============  ============

The base +93.5 ps is the release record's figure and was not run again.
With the top first, OpenSTA agrees with the layout tool on the base within
0.8 ps. On the final top it reads hold at FF 2.9 ps better, on the same
path with the same loads, from the delay of one AO32 cell (16.7 against
14.1 ps) and the hold time of the register. The final setup difference at
SS (4.6 ps) was not examined.

Finding
=======

The layout's load on a boundary net is the top's half, the partitions'
halves and the load pins, and the layout tool's timer holds it in either
order. OpenSTA holds it only with the top's SPEF read first, so the
OpenSTA figures of release 1.1 did not describe the layout. No extraction
of the whole die was made; the sum rests on the two extractions meeting at
the partition's pin.

Both flat timing scripts now read the top's SPEF first, and the own check
``flat_timing`` fails on any driver with part of its parasitics, as well
as on more than 100 without any. The new rule was seen to fail on the top
with the bank's port nets taken out of its SPEF (70 such drivers, case
``spef_ports_lost``). Review case RR-7 is closed on this evidence. The
cell delay difference that remains on the final top is a property of the
two timers, not of the layout.

The new layouts
===============

The layouts of release 1.2's spare cells (run r12-layout) were timed flat
in both timers, both now reading the top's SPEF first, on the sign-off
parasitics of run r12-signoff: the layout tool by the own check
``flat_timing`` (run r12-own) and OpenSTA 3.1.0 by
``scripts/flat_paths.tcl`` on one thread (run r12-flat). The worst slacks
in functional mode are given in the following table, in ps.

==================  ============  =========
Figure              Layout tool   OpenSTA
==================  ============  =========
base, setup SS      +73.1         +73.1
base, hold FF       +0.231        -0.1
final, setup SS     +32.0         +35.4
final, hold FF      +7.404        +7.4
==================  ============  =========

Both timers give the base top's worst hold at FF on the same path, from
the input ``snp0_acready`` to ``u_north.u_snp0_ac_slice.valid_q``. The
input's budget counts from a bank register clocked at 253.3 ps, while the
capturing register is clocked at 305.5 ps, since the partitions' trunk now
holds one delay buffer where it held three at release 1.1. OpenSTA reads
that path 0.3 ps shorter in cell delay, and so 0.1 ps short. This is listed
open as review case RR-10; the own check, in the layout tool, passes.
