==================================
I/O Coherency Bridge Interface
==================================

.. sectnum::

Pins
====

The bridge is seen through an ACE-Lite slave port on its south edge, two ACE
snoop ports on its north edge, an AXI4 write master on its east edge, and an
APB register port with the clock, reset and test pins on its west edge. Every
channel runs on ``clk`` except APB, which runs on ``pclk``. A line is 64 bytes,
and a beat is 128 bits.

Clocks, resets and test
-----------------------

The clock, reset and test pins stand on the west edge and are listed below.

==================  ===  ============================================================
Pin                 Dir  Description
==================  ===  ============================================================
``clk``             in   core clock, 1.25 ns (10 ns in shift)
``rst_n``           in   core reset, active low, asynchronous
``pclk``            in   APB clock, 10 ns, asynchronous to ``clk``
``presetn``         in   APB reset, active low, asynchronous
``scan_en``         in   scan shift enable, 0 in ``func``
``test_mode``       in   test mode, 0 in ``func``, opens every clock gate and bypasses the reset synchronizers
``scan_in[23:0]``   in   scan chain inputs
``scan_out[23:0]``  out  scan chain outputs
==================  ===  ============================================================

ACE-Lite slave
--------------

The ACE-Lite slave pins stand on the south edge and are listed below by
channel.

===================  ===  =======================================================
Pin                  Dir  Description
===================  ===  =======================================================
``s_awvalid``        in   AW valid
``s_awready``        out  AW ready, low while draining or in reset
``s_awid[7:0]``      in   write ID
``s_awaddr[39:0]``   in   byte address
``s_awlen[7:0]``     in   beats minus one
``s_awsize[2:0]``    in   bytes per beat, log2
``s_awburst[1:0]``   in   burst type
``s_awlock``         in   exclusive access, treated as normal
``s_awcache[3:0]``   in   passed to ``m_awcache``
``s_awprot[2:0]``    in   passed to ``m_awprot`` and ``snpN_acprot``
``s_awqos[3:0]``     in   passed to ``m_awqos``
``s_awregion[3:0]``  in   passed to ``m_awregion``
``s_awsnoop[2:0]``   in   write opcode
``s_awdomain[1:0]``  in   shareability domain
``s_awbar[1:0]``     in   barrier
``s_wvalid``         in   W valid
``s_wready``         out  W ready, high only while beats are owed to accepted AWs
``s_wdata[127:0]``   in   write data
``s_wstrb[15:0]``    in   byte strobes
``s_wlast``          in   last beat, not used by the bridge
``s_bvalid``         out  B valid
``s_bready``         in   B ready
``s_bid[7:0]``       out  ID of the answered write
``s_bresp[1:0]``     out  response
===================  ===  =======================================================

Snoop ports
-----------

Snoop ports 0 and 1 stand on the north edge, one per CPU cluster. The bridge is
the interconnect side of each port. It drives AC and receives CR and CD. The pins
of port ``N`` are listed below.

======================  ===  =====================================================
Pin                     Dir  Description
======================  ===  =====================================================
``snpN_acvalid``        out  AC valid
``snpN_acready``        in   AC ready
``snpN_acaddr[39:0]``   out  line address, low six bits zero
``snpN_acsnoop[3:0]``   out  4'b1001 CleanInvalid or 4'b1101 MakeInvalid
``snpN_acprot[2:0]``    out  ``AWPROT`` of the write
``snpN_crvalid``        in   CR valid
``snpN_crready``        out  CR ready
``snpN_crresp[4:0]``    in   snoop response
``snpN_cdvalid``        in   CD valid
``snpN_cdready``        out  CD ready
``snpN_cddata[127:0]``  in   snoop data, beat k is bytes 16k to 16k+15 of the line
``snpN_cdlast``         in   last beat, not used by the bridge
======================  ===  =====================================================

AXI4 write master
-----------------

The AXI4 write master pins stand on the east edge and are listed below by
channel.

===================  ===  ========================================
Pin                  Dir  Description
===================  ===  ========================================
``m_awvalid``        out  AW valid
``m_awready``        in   AW ready
``m_awid[4:0]``      out  {bank, completion tracker}
``m_awaddr[39:0]``   out  line address, low six bits zero
``m_awlen[7:0]``     out  always 3
``m_awsize[2:0]``    out  always 4
``m_awburst[1:0]``   out  always INCR (2'b01)
``m_awlock``         out  always 0
``m_awcache[3:0]``   out  from the write
``m_awprot[2:0]``    out  from the write
``m_awqos[3:0]``     out  from the write
``m_awregion[3:0]``  out  from the write
``m_wvalid``         out  W valid
``m_wready``         in   W ready
``m_wdata[127:0]``   out  line data, beat k is bytes 16k to 16k+15
``m_wstrb[15:0]``    out  byte strobes
``m_wlast``          out  high on the fourth beat
``m_bvalid``         in   B valid
``m_bready``         out  B ready
``m_bid[4:0]``       in   ID of the completed write
``m_bresp[1:0]``     in   response
===================  ===  ========================================

APB
---

The APB pins stand on the west edge and are listed below.

====================  ===  ================================
Pin                   Dir  Description
====================  ===  ================================
``apb_psel``          in   select
``apb_penable``       in   enable, high in the access phase
``apb_pwrite``        in   write
``apb_paddr[11:0]``   in   byte address, bits [1:0] ignored
``apb_pwdata[31:0]``  in   write data
``apb_pstrb[3:0]``    in   write byte strobes
``apb_pprot[2:0]``    in   ignored
``apb_prdata[31:0]``  out  read data
``apb_pready``        out  ready
``apb_pslverr``       out  error
====================  ===  ================================

Writes
======

Classes and outcomes
--------------------

Each AW accepted at the south pins is classified from ``s_awbar``,
``s_awsnoop``, ``s_awdomain`` and its burst. The outcome of every class is given
in the following table. WriteUnique is ``AWSNOOP`` = 3'b000 and WriteLineUnique
is 3'b001, each with ``AWBAR`` = 2'b00 and a shareable domain (``AWDOMAIN``
2'b01 or 2'b10).

==========================  ==============  ==========  ==========
AW                          Snoop per port  Downstream  B
==========================  ==============  ==========  ==========
barrier, ``AWBAR[0]`` = 1   none            none        OKAY
WriteUnique, legal burst    CleanInvalid    one line    see below
WriteLineUnique, full line  MakeInvalid     one line    see below
any other AW                none            none        SLVERR
==========================  ==============  ==========  ==========

A legal WriteUnique burst is INCR with ``AWLEN`` 0 to 15 and ``AWSIZE`` 0 to 4
whose bytes, counted from the start address aligned down to ``AWSIZE``, stay
inside one 64-byte line. It may also be WRAP with ``AWLEN`` 1, 3, 7 or 15 and
``AWSIZE`` 0 to 4 whose container, (``AWLEN`` + 1) times the beat size, is at
most 64 bytes. A full line for WriteLineUnique is ``AWLEN`` = 3, ``AWSIZE`` = 4,
INCR or WRAP, with addr[5:0] = 0. Every other shape is illegal, including FIXED
bursts, ``AWBURST`` = 2'b11, ``AWBAR`` = 2'b10 and non-shareable or system
domain writes. A WRAP burst whose start is not aligned to its size breaks the AXI
rules and is not checked.

An illegal write takes ``AWLEN`` + 1 W beats, which are dropped. A barrier takes
no W beat. A legal or illegal write gets its B only after its last W beat has
been taken. ``s_awlock`` = 1 makes no difference, and the response is never
EXOKAY.

Line content
------------

Each W beat is written to row addr[5:4] of its own beat address, as AXI defines
the addresses of INCR and WRAP beats, and only the bytes whose strobes are set
are written. The byte mask of the line is the set of bytes written by any of its
beats. Strobes set outside a beat's byte lanes break the AXI rules and are not
checked.

The line written downstream carries the master's bytes wherever the byte mask is
set. When a snoop returned dirty data (DataTransfer and PassDirty), the other
bytes carry the dirty data and every strobe is 1. Otherwise the strobes equal the
byte mask, and bytes whose strobe is 0 carry no defined data. A line whose byte
mask is empty is still written, with zero strobes unless dirty data came back.

Responses
---------

Every AW accepted at the south pins, barriers and illegal writes included, gets
exactly one B, with ``s_bid`` equal to its ``s_awid``. The B responses come in the
order in which the AWs were accepted, whatever their IDs. The response of a
legal write is the worst of these, with DECERR above SLVERR above OKAY:

- SLVERR if a CR of its line had Error = 1 on either port.
- ``m_bresp`` of its downstream write, with EXOKAY taken as OKAY.

Snoops
======

Every legal write is snooped on each enabled port with one AC, whose address is
the line address and whose ``acprot`` is the write's ``s_awprot``. On each port
the ACs appear in the order in which their AWs were accepted. An AC may appear
before the write's W beats have been taken. The order between the two ports is
free.

The CR response bits are used as given in the following table.

===  ============  ===========================================================
Bit  Name          Effect
===  ============  ===========================================================
[0]  DataTransfer  four CD beats follow on the same port
[1]  Error         the write is answered SLVERR, and the line is still written
[2]  PassDirty     with DataTransfer, the CD beats are merged into the line
[3]  IsShared      ignored
[4]  WasUnique     ignored
===  ============  ===========================================================

Clean data (DataTransfer without PassDirty) is taken and dropped. PassDirty
without DataTransfer is treated as a response without data. Each port must
return its CRs in AC order, and its CD bursts in the order of the CRs that carry
DataTransfer, each exactly four beats. A port must not send a CR for which no AC
is outstanding. ``cdlast`` is not checked, since the bridge counts four beats.

A disabled port gets no AC and counts as a clean response without data. The
enable is taken for each write when its AC would be issued.

Downstream Writes
=================

Each legal write produces one downstream write of one whole line. Its AW fields
are given in the table of pins above. ``m_awid`` is {addr[7:6], completion
tracker}, and no two downstream writes that wait for their B share an ID, so at
most 32 downstream writes are outstanding. The W beats of the downstream writes
come in AW order, four per line with ``m_wlast`` on the fourth. A line's W beats
may come before its AW is valid, by at most one line, while the AW of the line
before it waits for ``m_awready``. The B responses may come back in any order.

Registers
=========

The registers are 32 bits wide at 12-bit byte addresses, and are held in the core
domain. The register map is given in the following table.

=======  ===============  ========  ===========  ==========================================
Address  Name             Access    Reset        Description
=======  ===============  ========  ===========  ==========================================
0x000    ``ID``           RO        0x10CB_0100  identification (base revision)
0x004    ``CTRL``         RW        0x0000_0001  drain control
0x008    ``SNOOP_EN``     RW        0x0000_0003  snoop port enables
0x00C    ``STATUS``       RO        0x0000_0007  idle status
0x010    ``CONFIG``       RO        0x0008_0418  build parameters
0x100    ``OUTSTANDING``  RO        0x0000_0000  writes in flight
0x104    ``ERRORS``       RW1C-all  0x0000_0000  error response count
0x140    meters           RW        none         final revision only, 16 registers to 0x17C
=======  ===============  ========  ===========  ==========================================

The fields are given in the following table. Bits that are not listed read 0 and
ignore writes.

===============  =======  =======================================================
Register         Bits     Field
===============  =======  =======================================================
``ID``           [31:16]  ``PART_NUMBER``, 0x10CB
``ID``           [15:8]   ``MAJOR_REVISION``, 1 in the base revision and 2 in the final
``ID``           [3:0]    ``METAL_REVISION``, 0 at first cut, set by metal and vias alone
``CTRL``         [0]      ``DRAIN``, 1 refuses new AWs at the south pins
``SNOOP_EN``     [0]      port 0 enable
``SNOOP_EN``     [1]      port 1 enable
``STATUS``       [0]      ``BRIDGE_IDLE``
``STATUS``       [1]      ``PORT0_IDLE``, no snoop of port 0 outstanding
``STATUS``       [2]      ``PORT1_IDLE``, no snoop of port 1 outstanding
``CONFIG``       [7:0]    ``LINES_PER_BANK``, 24
``CONFIG``       [15:8]   ``NUM_BANKS``, 4
``CONFIG``       [23:16]  ``TRK_PER_BANK``, 8
``OUTSTANDING``  [7:0]    writes accepted by the ingress whose B has not left it, 0 to 129
``ERRORS``       [15:0]   SLVERR and DECERR responses given, saturating at 0xFFFF
===============  =======  =======================================================

``ID`` reads 0x10CB_0100 in the base revision and 0x10CB_0200 in the final
revision at first cut. Each bit of ``METAL_REVISION`` is driven by one of two
tie cells that stand side by side, so that a change of metal and vias alone
sets it to 0 or 1. A metal respin raises the field by one.

A snoop of port ``n`` is outstanding from its AC issue into the north port
slice until its CR handshake, or until its last CD beat when the CR has
DataTransfer set, with clean or dirty data. ``BRIDGE_IDLE`` is 1 when no
accepted AW waits for its B, no W beat is owed, every port slice and every queue
is empty, and both ``PORTn_IDLE`` bits are 1.
``OUTSTANDING`` and ``ERRORS`` count at the ingress. An AW is counted up to five
AWs after its handshake at the south pins, and a B leaves ``OUTSTANDING`` and is
counted in ``ERRORS`` up to two Bs before its handshake there. The counts equal the counts at the pins whenever ``BRIDGE_IDLE`` is 1.
In the final revision the meters of ID group ``g`` (``s_awid[7:6]``) are the four
registers at 0x140 + 16g, which hold its committed rate, committed burst, excess
rate and excess burst in that order. Their field widths, units and reset values
are set with the final revision. In the base revision 0x140 to 0x17C are
unmapped.

Access rules
------------

The outcome of each kind of access is given in the following table.

=====================================  ============================================================
Access                                 Outcome
=====================================  ============================================================
read of a mapped register              register value, ``apb_pslverr`` = 0
write of an RW register                bytes with ``apb_pstrb`` set are written
write of ``ERRORS``                    count cleared, whatever data and strobes
write of an RO register                no effect, ``apb_pslverr`` = 0
read of an unmapped address            ``apb_prdata`` = 0, ``apb_pslverr`` = 1
write of an unmapped address           no effect, ``apb_pslverr`` = 1
any access while the core is in reset  ``apb_pslverr`` = 1, no effect, at the times of section *Resets and APB*
=====================================  ============================================================

Unmapped addresses are 0x014 to 0x0FC, 0x108 to 0x1FC apart from the meters of
the final revision, and 0x200 to 0xFFC. An access may have wait states while it
crosses into the core domain. While the core is out of reset, every access ends
within 16 ``pclk`` cycles of its setup phase. ``apb_prdata`` changes only in the
cycle in which ``apb_pready`` is high, and holds its value between transfers.
``presetn`` clears it to 0.

Where Requests Meet
===================

The rules below hold wherever two requests meet on one address or one resource.
The outcome is stated, or the order is stated to be free. Every rule is seen at
the pins.

Writes and responses
--------------------

The rules between writes are given in the following table.

==============================  ============================================================
Case                            Rule or outcome
==============================  ============================================================
two writes to one line          Downstream writes in AW order. The later write's ``m_aw`` handshake comes after the earlier write's ``m_b`` handshake. Bytes written by both end with the later write's data.
writes with one ID              B in AW order.
writes with different IDs       B in AW order, never reordered.
barrier and earlier writes      The barrier's B comes after the B of every earlier write.
barrier and later writes        Later writes are not held. Their downstream writes may complete before those of earlier writes (free). Their B follows the barrier's.
illegal write among legal ones  SLVERR in its place in the B order, after its last W beat. No AC, no downstream write.
snoop and downstream write      A line's ``m_aw`` comes after the last CR of its enabled ports.
dirty data and downstream data  The W beats of a line with dirty data come after its fourth dirty CD beat.
W beats before their AW         Not taken (``s_wready`` low) until the AW is accepted.
downstream B order              Any order across ``m_bid`` values, each routed to its own write.
==============================  ============================================================

Snoop ports
-----------

The rules on and between the snoop ports are given in the following table.

===========================  ============================================================
Case                         Rule or outcome
===========================  ============================================================
AC order between ports       Free. Each port follows AW order.
CD before its CR             Allowed. ``cdready`` stays low until the CR has been taken, and the first CD beat of a snoop is taken two cycles after its CR handshake at the earliest. CR is never held for CD.
two dirty responses at once  The two ports share one data path of one beat per cycle. One port waits with ``cdready`` low, which one is free, and both are merged.
two PassDirty for one line   Not allowed by ACE. The write is answered, but the data of that line, and of a later line in the same entry, is not defined.
port disabled                No AC on that port for writes whose AC would be issued while it is disabled. Earlier snoops still get their CR and CD taken.
``SNOOP_EN`` changed         Writes accepted after the APB write has ended use the new setting. Writes whose AC appeared on the port before the APB write started keep the old one. Between these the setting is free.
port power-down              After ``PORTn_IDLE`` reads 1 with the port disabled, no AC appears on port ``n``.
AC stall                     AC issue on a port stalls while 96 snoops of that port are outstanding, each counted until the cycle after its last CD beat. With CD beats that follow their CR this is reached only when the cluster withholds clean CD beats of completed writes.
===========================  ============================================================

Drain and status
----------------

The rules around ``DRAIN`` and the status bits are given in the following table.

==============================  ============================================================
Case                            Rule or outcome
==============================  ============================================================
drain and AW                    No AW is accepted after the APB write that sets ``DRAIN`` has ended, until ``DRAIN`` is cleared. An AW offered during that APB write may or may not be accepted (free).
drain and W                     Beats owed to accepted AWs are still taken. ``s_wready`` is high only while the beats taken are fewer than the sum of ``AWLEN`` + 1 over the accepted AWs that are not barriers.
drain and snoops                Snoops, CR, CD and downstream writes of accepted writes continue.
``BRIDGE_IDLE`` after drain     Reads 1 only when every accepted write has had its B taken at ``s_b`` and every snoop and downstream write has ended.
``ERRORS`` clear and new error  A response counted in the cycle of the clearing write is counted after the clear.
==============================  ============================================================

Resets and APB
--------------

The rules between resets, transfers and APB accesses are given in the
following table.

================================  ============================================================
Case                              Rule or outcome
================================  ============================================================
core reset and core transfers     From at most 4 ``clk`` cycles after ``rst_n`` falls until the release, no core-side port accepts a transfer. Transfers in flight are lost, and the peers must be reset with ``rst_n`` or the bridge drained first.
transfer just after ``rst_n``     An AW offered in the first cycle after the release waits with ``s_awready`` low until software clears ``DRAIN``. The other ports accept transfers from at most 4 ``clk`` cycles after the release.
APB access during core reset      An access that starts 4 ``pclk`` cycles or more after ``rst_n`` falls, and ends before its release, ends in its first access cycle with ``apb_pslverr`` = 1 and no effect.
core reset during an APB access   The access ends with ``apb_pslverr`` = 1 and may or may not have taken effect, unless its ``apb_pready`` rises within 5 ``clk`` cycles after ``rst_n`` falls, when it may end normally, with read data from before the reset.
APB access after ``rst_n``        An access that starts within 4 ``pclk`` cycles after the release may still end with ``apb_pslverr`` = 1 and no effect. Later accesses are served.
``presetn`` during an APB access  The access may or may not take effect. Core traffic and register contents are not affected.
APB access after ``presetn``      An access that starts in the first ``pclk`` cycle after the release waits with ``apb_pready`` low until the APB side leaves reset, within 4 ``pclk`` cycles, and then completes normally.
================================  ============================================================

Latency and Throughput
======================

Latency
-------

Cycle 0 of a line is the ``clk`` cycle that begins with the edge completing its
last CR handshake on an enabled port, which is the edge that loads the CR
register of the north port slice. ``m_awvalid`` must be high for the line's AW
in cycle 5 at the latest, and the design target is cycle 4, provided these
conditions hold:

- The line's last W beat was taken at ``s_w`` at least 12 cycles before cycle 0,
  and no dirty CD beat of a line in the same bank was taken on either port in
  cycles -12 to -1.
- Every earlier legal write to the same line had its ``m_b`` handshake at least
  6 cycles before cycle 0.

The bound grows by one cycle for each cycle from cycle 1 to the last cycle before
the line's AW is first valid in which one of these holds:

- ``m_awvalid`` is high for another line.
- Four or more lines have had their ``m_aw`` handshake without their ``m_wlast``
  handshake.
- Eight lines of the same bank are between their ``m_aw`` handshake and the third
  cycle after their ``m_b`` handshake.

A line with both ports disabled has no cycle 0 and no latency bound.

Throughput
----------

The bridge takes one W beat per cycle at ``s_w`` in steady state when these
conditions hold:

- Every write is legal and line-sized (four beats of 16 bytes), with any strobes.
- Consecutive writes go to consecutive lines, so each bank gets every fourth line.
- Each CR follows its AC handshake by at most 366 cycles, ``crready`` is met at
  once, and CD beats, if any, follow their CR at one beat per cycle, and the two
  ports never offer dirty beats in the same cycle.
- Each ``m_b`` follows its ``m_wlast`` handshake by at most 64 cycles.
- ``m_awready``, ``m_wready``, ``s_bready`` and both ``acready`` are high.

Writes of any size are accepted at one write every four cycles under the same
conditions.

Resets
======

Each reset may be asserted alone or with the other. The minimum lengths are
given in the following table.

===========  =================  ====================
Reset        Minimum low time   Running clocks
===========  =================  ====================
``rst_n``    32 ``clk`` cycles  ``clk`` and ``pclk``
``presetn``  4 ``pclk`` cycles  ``pclk``
===========  =================  ====================

While the core is in reset, the core-side outputs stand as given in the following
table.

====================================================  ==========
Output                                                Value
====================================================  ==========
``s_awready``, ``s_wready``, ``s_bvalid``             0
``snpN_acvalid``, ``snpN_crready``, ``snpN_cdready``  0
``m_awvalid``, ``m_wvalid``, ``m_bready``             0
====================================================  ==========

After a core reset the registers hold their reset values, so ``DRAIN`` is 1 and
both snoop ports are enabled. ``presetn`` leaves the registers as they are. In
``test_mode`` both resets act directly from their pins.
