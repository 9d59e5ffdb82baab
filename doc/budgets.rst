..
   ============================================================================
   budgets.rst
   Clocks, port budgets and channel delays
   ============================================================================

Timing budgets
==============

1. Clocks
---------

Every level is timed with the clocks below, at the slow corner (SS,
0.63 V, 100 C) with derates of 0.95 and 1.05 on cell and net delays, early
and late. Hold is also timed at the fast corner (FF). The register files
have a typical view only, so their cells take derates of 0.90 and 1.10.

=====  =====  ==============  ===========  =================  ================
Clock  Port   Period (func)   Period       Uncertainty setup  Uncertainty hold
                              (shift)
=====  =====  ==============  ===========  =================  ================
clk    clk    1250 ps         10000 ps     40 ps              8 ps
pclk   pclk   10000 ps        10000 ps     40 ps              8 ps
=====  =====  ==============  ===========  =================  ================

The modes are set by case analysis on ``scan_en`` and ``test_mode``: 0 and 0
in ``func``, 1 and 1 in ``shift``. The layout flow reads the same files in a
third mode, ``flow``, that leaves both free, so that shift paths are repaired
for hold together with the functional ones. Sign-off reads
``constraints/LEVEL_func.sdc`` and ``constraints/LEVEL_shift.sdc``.

2. Port budgets of the top
--------------------------

The top's port budgets are those of the specification. Each is an input and
an output delay, counted from the mean clock arrival at the registers
(``at_mean_arrival``), with a minimum of 0. Every port is driven by a
BUFx2_ASAP7_75t_R and loaded with 5 fF.

=================  =======  =====  ===========  ============
Interface          Prefix   Edge   Clock        Budget
=================  =======  =====  ===========  ============
ACE-Lite slave     s\_      south  clk          560 ps
Snoop ports 0, 1   snp\*    north  clk          680 ps
AXI4 write master  m\_      east   clk          440 ps
APB                apb\_    west   pclk         4000 ps
Scan chains 0-22   scan\_   west   clk          0.4 period
Scan chain 23      scan\_   west   pclk         4000 ps
=================  =======  =====  ===========  ============

Scan chain 23 holds the APB-side registers and shifts on ``pclk``. The scan
budgets apply in every mode, so that no port is left without a delay.

3. Channel delays
-----------------

Partition ports meet the top's wires in the channels. The buses that cross
other strips run on M7, whose resistance is 12.5 ohm/um and capacitance
0.147 fF/um, with a repeater in each channel and margin that they pass. A
segment of 50 um then costs about 20 ps at the typical corner and 30 ps at
the slow one, most of it in the repeater, or 0.6 ps/um. The longest path of
each interface is listed below with its estimate at the slow corner.

================================  ===================================  ========  ==========
Interface                         Longest path                         Length    Estimate
================================  ===================================  ========  ==========
Snoop data ``sd_``                north router to ``u_bank3``          400 um    240 ps
ACE-Lite relay ``s_``             south slices to ``u_ingress``        280 um    170 ps
Snoop AC and CR ``snp0_ snp1_``   north slices to ``u_ingress``        280 um    170 ps
Write data, allocation            ``u_ingress`` to ``u_bank0``         210 um    130 ps
Snoop status ``snp_``             ``u_ingress`` to ``u_bank0``         210 um    130 ps
Freed lines, completions up       ``u_bank0`` to ``u_ingress``         210 um    130 ps
Completions ``done_``             east margin to ``u_bank0``           150 um    90 ps
Commit request, read data         ``u_bank0`` to the east merge point  130 um    80 ps
Configuration ``cfg_``            west margin to ``u_ingress``         20 um     20 ps
================================  ===================================  ========  ==========

4. Partition port budgets
-------------------------

Every partition output comes from a flop, and every input feeds a few gates
before its first flop. The period, less the setup uncertainty, is shared out
as follows for a path from one partition's register to another's.

===================================  ========
Share                                Time
===================================  ========
Driver: clock to output pin          300 ps
Channel                              370 ps
Receiver: input pin to register      500 ps
Setup uncertainty                    40 ps
Period                               1250 ps
===================================  ========

The channel share covers the longest estimate of section 3 (240 ps) with
130 ps left for the clock skew between partitions and the top's trunk. The
partition constraints therefore set, on ``clk`` and from the mean clock
arrival, the delays below on every port but the clock.

==========  =============  =============
Direction   Maximum        Minimum
==========  =============  =============
Input       710 ps         0 ps
Output      910 ps         0 ps
==========  =============  =============

An input delay of 710 ps leaves 500 ps inside the receiver, and an output
delay of 910 ps leaves 300 ps inside the driver. The same values hold in the
shift mode, where they are far inside the 10 ns period. ``scan_en`` and
``test_mode`` get the input budget in the ``flow`` mode only.

5. Exceptions
-------------

Every exception of the constraints is listed below with its reason. There is
none in the partitions.

=====================================  ========================================
Exception                              Reason
=====================================  ========================================
``set_max_delay 1250`` and             ``rst_n`` and ``presetn`` are
``set_false_path -hold`` from          asynchronous at the pins and reach
``rst_n`` and ``presetn``              two-flop synchronizers.
``set_max_delay 1250`` and             The APB bridge and the register file
``set_false_path -hold`` between       exchange a four-phase request and
``clk`` and ``pclk``, both ways        acknowledge through two-flop
                                       synchronizers, and hold the data beside
                                       them until the far side answers.
=====================================  ========================================

In ``shift`` the reset synchronizers are bypassed, and both resets get an
input budget in place of the bound.

6. Clock trunk of the top
-------------------------

A partition's timing view holds its own clock tree inside its arcs, so its
registers see the clock about 400 ps after its clock pin at SS (the bank's
tree reaches its registers 401 to 415 ps after the pin). The top therefore
reaches the five partition clock pins, which all lie on the west edge of
the strips, through one buffer at the clock root, and its own registers
about 400 ps later. Delay buffers go ahead of whichever branch is early
until the gap is within half a buffer of that figure. The partitions and
the top's registers then see the clock at nearly the same time, and the
partition port budgets of section 4 hold as derived.

The figures of the trunk at SS on the placed top are listed below.

===================================  ==========
Figure                               Value
===================================  ==========
Partition clock pins                 294 ps
Mean arrival at the top's registers  699 ps
Gap, aim 400 ps                      405 ps
Skew of the top's tree               22 ps
===================================  ==========

