=====================================
I/O Coherency Bridge Specification
=====================================

.. sectnum::

Design
======

The I/O coherency bridge (IOCB) takes ACE-Lite WriteUnique and WriteLineUnique
transactions from the I/O NoC, snoops both CPU clusters for every line written,
merges dirty snoop data under the inverse of the write's byte mask, and writes
the line to the system cache over a 128-bit AXI4 master. It is built in ASAP7
for a core clock of 800 MHz. ReadOnce traffic takes another path and never
reaches the bridge.

The design has three levels. The top ``iocb_top`` holds four instances of the
merge bank partition ``merge_bank`` (``u_bank0`` to ``u_bank3``) and one
instance of the ingress partition ``ingress`` (``u_ingress``). A line is
64 bytes, or four beats of 128 bits. Bank ``b`` holds every line whose address
bits [7:6] equal ``b``, so consecutive lines fall into consecutive banks.

There are two revisions in one outline with the same pins. The base revision
goes to engineering samples. The final revision adds a write bandwidth
regulator to the ingress and its registers to the top, and goes to production.
``merge_bank`` is the same in both revisions and is signed off once.

The main parameters are held in the package ``iocb_pkg`` and are listed below.

==================  =====  =================================================
Name                Value  Meaning
==================  =====  =================================================
``ADDR_W``          40     address bits
``ID_W``            8      ACE-Lite ID bits
``DATA_W``          128    data bits of one beat
``STRB_W``          16     strobe bits of one beat
``NUM_BANKS``       4      merge banks, bank = addr[7:6]
``LINES_PER_BANK``  24     lines per bank (12 to 24 accepted)
``NUM_LINES``       96     lines of the bridge, four banks of 24
``ENTRY_W``         5      entry index bits (4 at 16 lines or fewer)
``TAG_W``           7      tag = {bank[1:0], entry[4:0]}
``WNUM_W``          7      write number, index of the 128-slot write tracker
``TRK_PER_BANK``    8      completion trackers per bank (``TRK_W`` = 3)
``LADDR_W``         32     line address inside a bank, addr[39:8]
==================  =====  =================================================

Function
========

Accepted writes and the snoop type
----------------------------------

The ingress classifies each AW from ``AWSNOOP``, ``AWDOMAIN`` and ``AWBAR``.
Only inner and outer shareable writes with ``AWBAR`` = 2'b00 are carried out.
The snoop opcode depends on the write opcode alone and never on the strobes,
because the snoop is issued before the W beats arrive. A WriteUnique that
happens to write every byte of its line is still snooped with CleanInvalid.
The accepted classes are given in the following table.

=======  ========  ===============  ==========================  ============
AWSNOOP  AWDOMAIN  Write            Shape                       ACSNOOP
=======  ========  ===============  ==========================  ============
3'b000   01 or 10  WriteUnique      INCR or WRAP inside a line  CleanInvalid
3'b001   01 or 10  WriteLineUnique  full aligned line           MakeInvalid
=======  ========  ===============  ==========================  ============

CleanInvalid is sent as ``ACSNOOP`` = 4'b1001 and MakeInvalid as 4'b1101.
``ACADDR`` is the line address (addr[39:6] with the low six bits zero) and
``ACPROT`` is the write's ``AWPROT``.

A WriteUnique is an INCR burst with ``AWLEN`` 0 to 15 that stays inside one
64-byte line, or a WRAP burst with ``AWLEN`` 1, 3, 7 or 15 whose wrap
container lies inside one line, with ``AWSIZE`` 0 to 4. Each W beat is written
to RAM row addr[5:4] of its beat address with its own strobes, following the
AXI rules for narrow and unaligned transfers. A WriteLineUnique has
``AWLEN`` = 3, ``AWSIZE`` = 4, an INCR or WRAP burst and an address aligned to
64 bytes.

Snoops and responses
--------------------

Every line is snooped on each enabled snoop port. The ingress issues the ACs of
a port in the order in which it accepted the writes, as soon as the line is
allocated and without waiting for its W beats. A disabled port counts as a clean
response without data, given when the AC would have been issued. The CR
response fields are used as follows.

======  ============  =======================================================
CRRESP  Name          Use in the bridge
======  ============  =======================================================
[0]     DataTransfer  four CD beats follow
[1]     Error         the write is answered SLVERR, the line is still written
[2]     PassDirty     with DataTransfer, the CD beats are dirty and merged
[3]     IsShared      ignored
[4]     WasUnique     ignored
======  ============  =======================================================

Dirty data follows when DataTransfer and PassDirty are both 1. CD beat ``k``
carries bytes 16k to 16k+15 of the line, and ``cdlast`` marks the fourth. Clean
data (DataTransfer without PassDirty) is taken and dropped. PassDirty without
DataTransfer brings no data and is treated as a clean response.

Merge and downstream write
--------------------------

Dirty snoop data is written into the line's RAM rows under the inverse of the
line's byte mask. Bytes written by the I/O master therefore win, whichever
arrives first. The downstream write of a line is one INCR burst of four
128-bit beats to the line address, with ``m_awid`` = {bank, completion tracker}
and the cache, prot, qos and region attributes of the write. The downstream
strobes of each beat are the line's byte mask for that row, or all ones when
dirty data was merged. A write whose strobes are all zero still produces a
downstream write.

A line becomes commit-ready when all its W beats are in RAM, the responses of
both ports are in, and no older line of the same address is still waiting for
its downstream B. Dirty data does not have to be merged yet. The AW carries no
data and PassDirty already decides the strobes, so the commit reader waits for
the merge beat by beat instead.

Responses, barriers and same-line order
---------------------------------------

The ingress answers every write and every barrier in the order in which it
accepted their AWs. This meets the AXI same-ID rule and the barrier rule, and
writes of different IDs are not reordered either. A barrier (``AWBAR[0]`` = 1)
has no W beats and is answered OKAY once every earlier write has received its
B. A barrier does not hold later writes, whose downstream writes may complete
before those of earlier writes. An I/O master that needs the ordering of a
barrier must wait for its B before it issues the later writes.

Two writes to one line are written downstream in the order of their AWs. A
line waits to commit until no older line of the same address is waiting for its
downstream B, whether that older line still holds an entry or only a completion
tracker of its bank. ``AWLOCK`` = 1 is treated as a normal write and answered
OKAY, which an exclusive master reads as an exclusive failure. The bridge never
answers EXOKAY.

Illegal writes and errors
-------------------------

An illegal write is answered SLVERR in its place in the B order. Its W beats are
taken and dropped, and it causes no snoop and no downstream write. Its B is
given only after its last W beat has been taken. The following AWs are
illegal.

=============================================================  ==========
AW                                                             Response
=============================================================  ==========
``AWSNOOP`` or ``AWDOMAIN`` outside the two accepted classes   SLVERR
``AWBAR`` = 2'b10 (normal access that ignores barriers)        SLVERR
FIXED burst, or reserved ``AWBURST`` = 2'b11                   SLVERR
``AWLEN`` above 15                                             SLVERR
``AWSIZE`` above 4                                             SLVERR
INCR burst that crosses a 64-byte line                         SLVERR
WRAP burst with another length, or a container above 64 bytes  SLVERR
WriteLineUnique that is not a full aligned line                SLVERR
=============================================================  ==========

The response of a legal write is the worst of its snoop result and its
downstream result, with DECERR above SLVERR above OKAY. A CR with Error = 1 on
either port gives SLVERR, and the line is still written downstream. A downstream
``m_bresp`` of SLVERR or DECERR is passed up as the write's ``s_bresp``. The
bridge never issues exclusive writes, so a downstream EXOKAY is treated as
OKAY.

Units and Pipeline
==================

Every partition output comes from a flop, and a partition input feeds only a few
gates before its first flop. The top's units are listed below.

=================  ============================================================
Unit               Function
=================  ============================================================
port slices        two-entry full-throughput register slice on every channel, placed beside its pins, with every pin-side ready and valid driven by a flop of its own
``apb_bridge``     APB slave in the ``pclk`` domain, four-phase request and acknowledge into the core domain
register file      core-domain registers, ``cfg_`` bus to the ingress, drain and idle status
snoop data router  tag queue of 96 tags per port filled at AC issue, pairs CR with its tag, drops clean data, sends dirty beats to the banks on the ``sd_`` bus
bank arbiter       three-entry commit queue per bank, round robin among the queue heads, AW issue, W job queue, ``rd_req`` to the banks, W buffer of nine beats, B routed by ``m_bid[4:3]``
reset and clock    reset synchronizers for ``rst_n`` and ``presetn``, test-mode overrides
=================  ============================================================

The ingress contains these units.

===================  ============================================================
Unit                 Function
===================  ============================================================
AW decode            classifies writes and barriers, checks the burst shape, picks the bank from addr[7:6]
entry allocator      free list of every bank's lines, so the tag is known when the AW is accepted
write tracker        128 slots indexed by the write number, B in AW order, barriers held until earlier writes are answered
W path               routes W beats with their tag and row to the banks against four write-buffer credits per bank, drops the beats of illegal writes
snoop unit           issues CleanInvalid or MakeInvalid per enabled port, keeps the tags of issued snoops in an order store of 96 per port, takes CR in order per port, tells the bank when both responses are in
bandwidth regulator  final revision only, four two-rate meters selected by ``s_awid[7:6]``
===================  ============================================================

The merge bank contains these units.

===================  ============================================================
Unit                 Function
===================  ============================================================
line RAM             two ``fakeregfile_128x64`` behind ``bank_line_ram``, 128 bits by 128 rows of which 96 are used, row = {entry, beat}
write port arbiter   dirty snoop beats take the RAM write port first, W beats wait in a four-beat buffer whose credits return to the ingress
entry table          per line in flops: state, line address, 64-bit byte mask, attributes, write number, same-line predecessor vector
commit select        age matrix over the lines, updates an entry and selects the oldest commit-ready line in one cycle
commit reader        reads a granted line's four beats once all of them are merged
completion trackers  eight per bank, each keeps a committed line's address, write number and snoop error until its downstream B
===================  ============================================================

Snoop response to downstream AW
-------------------------------

The latency is counted from the clock edge that completes the last CR handshake
at the top pins. That edge loads the CR register of the north port slice and
starts cycle 0. The limit is five cycles to the first cycle with ``m_awvalid``
high for the line, and the design target is four. The path is the same for clean
and dirty lines, because the AW does not wait for CD. The stages are given in the
following table.

=====  ==============================================  ==============
Cycle  Register                                        Level
=====  ==============================================  ==============
0      CR register of the north port slice             ``iocb_top``
1      ``snp_`` output register of the snoop unit      ``ingress``
2      ``snp_`` input register of the bank             ``merge_bank``
3      ``cm_`` output register (entry updated, oldest  ``merge_bank``
       commit-ready line selected, tracker taken)
4      AW register of the east port slice              ``iocb_top``
5      spare cycle inside the limit                    none
=====  ==============================================  ==============

The bank arbiter reaches cycle 4 only because an empty commit queue offers the
request it is being pushed with in the same cycle. A second line of the same bank
whose last CR comes one cycle later leaves one cycle later, because the bank
pushes commit requests against credits and does not wait for a grant. The bank
has three credits, one for each place of its commit queue, so a third line ready
together with two older ones is pushed at once and its AW follows theirs. A
credit is back in the bank two cycles after its line's AW is first valid. The bound
holds when the line's W beats are in RAM by cycle 2, no older line of the same
address waits, and the AW path is free. The Interface document, section
"Latency", states these conditions as they are seen at the pins.

The bank arbiter keeps a W job queue of eight lines, in AW order. It issues
``rd_req`` to a bank for the line at the head of the queue, no earlier than the
cycle after it received the first beat of the previous line, and only while the
W buffer has room for four beats. The bank then gives four ``rd_valid`` beats
on consecutive cycles, the first no earlier than three cycles after ``rd_req``.
It starts a line only when all four beats are merged and frees the line's entry
once the fourth beat has been read from RAM. The W beats from banks 0 and 1
share one bus, and those of banks 2 and 3 another, because only one line is
read at a time.

The W buffer holds nine beats, eight in a store and one in the output register
that drives ``m_wvalid`` and ``m_wdata``. The arbiter counts a place as free
one cycle after its beat has left, to keep ``m_wready`` off the job count. Two
lines fit in the store, and the ninth place covers that cycle, so the W channel
runs at one beat per cycle.

Snoop responses and the router
------------------------------

The ingress sees AC and CR but never CD. The router in the top sees CR at the
handshake between the north CR slice and the ingress, and takes CD beats from
the north CD slice. The router relies on this order on each port:

- CR responses come back in AC order.
- A response with DataTransfer = 1 is followed by exactly four CD beats, and CD
  bursts come in the order of their CRs.
- A response with DataTransfer = 0 has no CD beats.

CD beats may reach the pins before or after their CR. The router takes the CD
beats of a snoop only after that snoop's CR has been taken by the ingress, and
holds ``cdready`` low until then. Early beats therefore wait at the pins, and
the first beat of a snoop is taken two cycles after its CR handshake at the
earliest. CR never waits for CD. The router counts four beats per response and
does not check ``cdlast``.

Each tag queue holds 96 tags, one for every line of the bridge. A snoop is
counted from the cycle it enters the north AC slice until its CR, or until the
cycle after its last CD beat when the response carries data. The slice takes no
AC from the ingress while 96 snoops of its port are counted, so the queue never
overflows. A line holds its entry from before its AC until after its CR and any
dirty beats, so the count stays at or below the lines in use while CD beats
follow their CR. Only a cluster that withholds clean CD beats of lines already
freed can stall AC issue on its own port. The ingress keeps the tags of its
issued snoops in an order store of 96 per port, which needs no full check,
because a line waits on a port at most once.

Dirty beats of the two ports share one ``sd_`` bus of one beat per cycle. When
both ports offer dirty beats in one cycle, one port waits with ``cdready`` low.

At most one snoop response of a line carries PassDirty, because only one
cluster can hold the line dirty at its first AC handshake while fills are held
as the integration contract requires. Two PassDirty responses to one line would
break ACE, and the bridge does not detect them. Such a write is still completed
and answered, but the data of its line, and of a later line that reuses its
entry, is not defined.

Throughput and Sizing
=====================

Throughput
----------

The bridge takes one W beat per cycle for line-sized writes. A write of any size
takes one line, one snoop on each port and one four-beat downstream burst, and
the downstream W channel carries one beat per cycle. The rate is therefore one
write every four cycles whatever its size. A WriteUnique of 32 bytes runs at
half a beat per cycle, and a stream of single-beat writes at a quarter.

Full rate needs the lines to be spread evenly over the banks, as consecutive
line addresses are. A stream that keeps to one bank is limited by that bank's
24 lines, its eight completion trackers and its single RAM write port, which
carries both W beats and dirty beats.

Snoop round trip covered by the lines
-------------------------------------

At full rate a line is accepted every four cycles and each bank receives one
every 16 cycles. An entry must therefore be back on the ingress free list
24 x 16 = 384 cycles after it was taken, or the AW stalls. The 96 lines cover
96 x 4 = 384 cycles, less the cycles that the pipeline holds an entry outside
the snoop round trip. The round trip is counted from the AC handshake at the
pins to the CR handshake of the same snoop. The table below counts clock edges
from the one that takes the entry to the one that can take it again, for a
clean line and for a dirty line whose CD beats follow its CR at once, with every
stage at its design target.

===============================================================  =====  =====
Step                                                             Clean  Dirty
===============================================================  =====  =====
entry taken to AC valid at the ingress output                    1      1
AC through the north slice to its handshake at the pins          2      2
last CR handshake to ``m_awvalid`` (latency above)               4      4
``m_awvalid`` to ``rd_req`` at the bank                          1      1
``rd_req`` to the last row read from RAM and ``free_valid``      5      5
wait for the merge of the last dirty beat                        0      2
``free_valid`` to the entry taken again                          3      3
total held outside the round trip                                16     18
===============================================================  =====  =====

The last step is the ingress input register, the free list register and the
acceptance. The lines therefore cover a round trip of 384 - 16 = 368 cycles for
clean lines and 384 - 18 = 366 cycles when snoops return dirty data. The first
dirty beat is taken two cycles after the CR handshake at the earliest, and the
last is merged in cycle 8, two cycles after a clean line would start its read.
A commit at the latency limit of five cycles holds a clean line one cycle
longer, which the merge wait of a dirty line already covers, so 366 cycles hold
in either case.

The sustained testbench run uses the covered round trip of 366 cycles, with a
system cache latency of 64 cycles and a quarter of the snoops returning dirty
data, and takes one W beat per cycle in its measured window.

Completion trackers and write tracker
-------------------------------------

The system cache is assumed to answer a write 64 cycles after its ``m_wlast``
handshake. Counted from the edge of the last CR handshake, a clean line takes
its completion tracker at edge 3, its W beats leave in cycles 9 to 12, the
``m_wlast`` handshake completes at edge 13 and the B handshake at edge 77. The
bank sees the B in cycle 78 and clears the tracker at edge 79, and the next
commit can take it at edge 80. A tracker is therefore held for 13 cycles plus
the system cache latency, or 77 cycles. Each bank commits one line every 16
cycles at full rate, so it needs 77 / 16, or five of its eight trackers. Eight
trackers hold 8 x 16 = 128 cycles, which covers a system cache latency of up to
128 - 13 = 115 cycles at any round trip. A dirty line writes its beats two
cycles later, which leaves 113 cycles. The trackers do not depend on the number
of lines.

A write tracker slot is held from AW acceptance until the write's B leaves the
ingress. The B leaves in cycle 82 after the last CR, and the slot can be taken
again at edge 83, so a slot is held for 3 cycles, the round trip, 19 cycles and
the system cache latency. At the covered round trip of 368 cycles that is
3 + 368 + 19 + 64 = 454 cycles, and a dirty line at 366 cycles gives the same.
This is 114 writes at one write every four cycles. The 128 slots hold 512
cycles, so they cover a system cache latency of up to 122 cycles at that round
trip, more than the completion trackers do. The write number is unique until the upstream B,
so a completion always reaches the write that made it, even when the line's tag
has already been reused.

Lines per bank
--------------

``LINES_PER_BANK`` is 24. Values from 12 to 24 are accepted. The trial synthesis
at 16 lines gave a bank of 12,082 cells against the 20,000 planned, and 24
lines, at 17,544 cells, came nearest the plan. The number of lines sets the
round trip that full rate covers, the size of the entry table and age matrix,
the depth of the tag queues and order stores, and the RAM macro. The round trip
covered at each size is 16 cycles times the lines per bank, less the 18 cycles
of a dirty line above. It is given in the following table.

=====  =======  =============  ========  ==========
Lines  ENTRY_W  RAM rows used  Macro     Round trip
=====  =======  =============  ========  ==========
12     4        48             64 x 64   174 cycles
16     4        64             64 x 64   238 cycles
20     5        80             128 x 64  302 cycles
24     5        96             128 x 64  366 cycles
=====  =======  =============  ========  ==========

The router's tag queues and the ingress order stores hold one tag for every line
of the bridge, as described under *Snoop responses and the router*. The write
tracker and the completion trackers do not change with the number of lines.
``CONFIG`` reports the value that was built.

Memories
========

Each bank holds its lines in two masked 1R1W register files of 128 rows by
64 bits, ``fakeregfile_128x64``, which store the low and high halves of a beat.
They stand behind the wrapper ``bank_line_ram`` (128 bits by 128 rows). Row
{entry, beat} holds beat addr[5:4] of line ``entry``, so the 24 lines use rows
0 to 95 and rows 96 to 127 are never addressed. At 16 lines or fewer the wrapper
takes ``fakeregfile_64x64`` instead, with a 6-bit row address and the same
timing. The 128 x 64 macro has the pins and timing given below.

==============  ============================================================
Item            Value
==============  ============================================================
pins            ``rdata_out[63:0]``, ``raddr_in[6:0]``, ``ren_in``, ``rclk``, ``wdata_in[63:0]``, ``waddr_in[6:0]``, ``wen_in``, ``wclk``, ``wmask_in[63:0]``
read            registered, ``rdata_out`` valid 0.218 ns after the ``rclk`` edge with ``ren_in`` high
write           at the ``wclk`` edge with ``wen_in`` high, bit i where ``wmask_in[i]`` = 1
setup and hold  50 ps
power           2.5 mW per macro, assumed for static IR drop
==============  ============================================================

The wrapper expands byte strobes to bit masks and gates each macro clock with its
enable. The commit reader waits for a line's merges before it reads it, so a row
is never read and written in the same cycle. The project writes its own model of
both macros. They have no GDS and are black boxes in the physical checks.

The low macro takes strobes 0 to 7 and the high macro strobes 8 to 15. In
functional mode, after the bank's reset, the wrapper drives the pins of each
macro as given in the following table.

============  ================================================================
Pin           Rule
============  ================================================================
``wen_in``    high only in a cycle in which at least one strobe of the macro's half is set
``wmask_in``  while ``wen_in`` is high, the strobes of that half with each bit repeated eight times, so never all zero
``wclk``      an edge only at the end of a cycle with ``wen_in`` high
``rclk``      an edge only at the end of a cycle with ``ren_in`` high
============  ================================================================

A write whose strobes cover one half alone leaves the other macro unclocked.
While ``test_mode`` is high or the bank's retimed reset is asserted, both clock
gates of each macro are open.

Clocks and Modes
================

The design has two clocks, which are asynchronous to each other. They are given
in the following table.

=====  ========  =================  ============  =====================
Clock  Port      Functional period  Shift period  Domain
=====  ========  =================  ============  =====================
clk    ``clk``   1.25 ns            10 ns         core, every partition
pclk   ``pclk``  10 ns              10 ns         APB side of the top
=====  ========  =================  ============  =====================

The modes are ``func``, with ``scan_en`` and ``test_mode`` at 0, and ``shift``,
with both at 1. Shift runs at 100 MHz. The APB bridge crosses between the clocks
with a four-phase request and acknowledge through two-flop synchronizers, and
holds its address and data stable while they cross. The core reset status
reaches the APB side through a two-flop synchronizer as well.

The core clock has a trunk from the ``clk`` pin to the five partition clock pins
and to the top's own registers, balanced to the latencies in the partitions'
timing views. Each partition builds its own tree below its clock pin.

Clock Gating
============

Every clock gate is the ASAP7 ICG ``ICGx1_ASAP7_75t_R`` behind the wrapper
``iocb_clock_gate``, whose test enable is ``test_mode | force_open``. Each
partition has a root gate that stops its whole tree except a small always-on
group that watches the valid signals of its inputs. Group gates follow the
units, and data registers load under a gate enabled by their input's valid.
The top's port slices and register file are gated in the same way, because its
own flops, about 5,300 in synthesis at 24 lines, would otherwise break the idle
budget. The SRAM
wrapper opens each macro clock only for a read or a write. On the ``pclk`` side
the APB bridge has two gates, which load the held request and the read data.

The bridge is idle when every write accepted on AW has been answered on B, no
snoop is outstanding on either snoop port, no write issued on the AXI master
waits for its B, and no APB transfer is in progress. A snoop is counted from its
AC handshake until its CR, or until its fourth CD beat when the CR has
DataTransfer set. An idle interval starts with the first ``clk`` cycle in which
this holds and none of ``s_awvalid``, ``s_wvalid``, ``snpN_crvalid``,
``snpN_cdvalid``, ``m_bvalid`` and ``apb_psel`` is high. It ends with the first
cycle in which one of them is high or a reset is asserted.

In functional mode, with ``test_mode`` low and both resets ended, the enable and
the test enable of every gate are low in every cycle of an idle interval, from
its first cycle on. The closing time is therefore zero cycles, and no gated
clock has an edge after the ``clk`` edge that completes the last handshake.
This holds because each enable is formed from the valid signals and busy flags
of the unit it feeds. The APB bridge withdraws its request at the ``pclk`` edge
that raises ``apb_pready``, and the register file is at rest within three
``clk`` cycles, before the access ends at the next ``pclk`` edge. The rule applies
to the gate classes given in the following table.

==================  ========================================================  ====================
Class               Gates                                                     Closed from
==================  ========================================================  ====================
root gates          ``u_root_gate`` of each bank, the ingress, the north,     first idle cycle
                    south and east ports and the register file
unit gates          every other gate of the core domain, the four macro       first idle cycle
                    clock gates of each ``bank_line_ram`` included
APB gates           ``u_hold_gate`` and ``u_read_gate`` of the APB bridge,    first idle cycle
                    clocked by ``pclk``
bandwidth meter     ``u_meter.u_clock_gate``, final revision only             first idle cycle with
                                                                              every bucket full
==================  ========================================================  ====================

For this rule the core reset ends at the fourth ``clk`` edge after ``rst_n`` is
released. Three edges cover the two-flop synchronizer and the retiming flop of
each partition. At the fourth the register file arms itself, because it serves
a request only after it has seen the request line low, and its root gate is
open until then. The APB reset ends at the second ``pclk`` edge after
``presetn`` is released. An idle interval that follows a reset starts no
earlier than these edges. The project's
unit rules check runs every test of the testbench with a checker bound to each
gate and to the macro pins, and judges the rules of this section and of
*Memories* in every cycle.

Idle standard-cell power must be at most 15% of the power at full load. It is
measured from the testbench's idle run (after reset, no traffic) and its
sustained run.

Every gate is forced open while its partition's retimed reset is asserted,
because the flops behind a closed gate would otherwise see no edge during a
synchronous reset. ``test_mode`` forces every gate open for scan.

In the final revision the bandwidth meters are kept clocked independently of the
ingress root gate until every bucket with a nonzero rate is full, and are then
gated. Every bucket starts full after reset. A meter gated with a bucket that
is not full would otherwise stop refilling while the ingress is idle, and the
first writes after a long idle gap would wait or be demoted without cause. A
bucket is full when its level equals its burst size, and only the buckets of
enabled groups count. In an idle interval the meter gate is open in every cycle
in which such a bucket is below its burst size, and closed from the first cycle
in which none is.

Resets
======

The bridge has two reset domains, which can be reset alone or together. Both
resets are asynchronous at the top pins, and both clocks must run while a reset
is asserted. Each reset reaches a synchronizer wrapper that synchronizes its
assertion as well as its release, because no ASAP7 scan flop has an asynchronous
reset. In ``test_mode`` the synchronizer output is bypassed by the pin. Each
partition gets a synchronous active-low ``rst_n`` from the top, retimes it once
with one flop, and uses it synchronously. What each reset does is given in the
following table.

=================  ============================================================
Reset              Effect
=================  ============================================================
``rst_n`` alone    Resets the core domain, with every partition and register. The APB side keeps running and ends accesses with ``apb_pslverr`` as the Interface states in section *Resets and APB*. The peers on the ACE-Lite, AXI and snoop ports must be reset with it, since their channel state is part of the core reset.
``presetn`` alone  Resets the APB side only. Registers, which are in the core domain, keep their values, and core traffic continues. An access cut by the reset may or may not take effect.
both               Power-on reset of the whole bridge.
=================  ============================================================

While the core is in reset, from its synchronized assertion until its release,
no core-side port accepts a transfer. ``s_awready``, ``s_wready``,
``snpN_crready``, ``snpN_cdready`` and ``m_bready`` are low, and ``s_bvalid``,
``m_awvalid``, ``m_wvalid`` and ``snpN_acvalid`` are low.

To reset the core alone while its peers run, software first drains the bridge,
as described under *Drain and Snoop Port Enable Sequences*. ``DRAIN`` resets to
1, so after any core reset the bridge takes no AW until software has written
``SNOOP_EN`` for the clusters that are powered and then cleared ``DRAIN``.

The minimum length of ``rst_n`` is 32 ``clk`` cycles. It is derived in the
following table, with every step counted in series.

=========================================================  ==========
Step                                                       clk cycles
=========================================================  ==========
assertion just misses a ``clk`` edge at the synchronizer   1
two-flop reset synchronizer                                2
retiming flop inside the partition                         1
latch cycle of the clock gate that the reset forces open   1
first edge that resets the flops behind the gate           1
three ``pclk`` edges, so the APB side sees the core reset  24
sum                                                        30
minimum ``rst_n`` low, with two cycles of margin           32
=========================================================  ==========

The three ``pclk`` edges are one edge that may be lost to metastability and the
two flops of the APB side's synchronizer, at 10 ns each. The minimum length of
``presetn`` is 4 ``pclk`` cycles: one edge that the assertion may miss, the two
flops of its synchronizer and one edge that resets the APB side. The reset
forces the APB bridge's two clock gates open, and because the release is
synchronized too, they stay open for two ``pclk`` edges after ``presetn``
rises, so no latch cycle is added.

Drain and Snoop Port Enable Sequences
=====================================

``CTRL.DRAIN`` makes the south AW slice refuse new AWs by holding ``s_awready``
low. Writes already accepted run to completion, and W beats owed to them are
still taken. The south W slice takes a W beat only while beats are owed to AWs
already accepted at the pin, so a drain never leaves stray beats in the slice.
``STATUS.PORTn_IDLE`` is 1 when no snoop of port ``n`` is outstanding. A snoop
is counted from its AC issue into the north slice until its CR, or until its
last CD beat when the CR has DataTransfer set, whether the data is clean or
dirty. ``STATUS.BRIDGE_IDLE`` is 1 when no write is accepted and unanswered,
every port slice is empty, no W beat is owed, every queue is empty, and both
``PORTn_IDLE`` bits are 1.

A core-only reset with live peers follows these steps:

1. Write ``CTRL.DRAIN`` = 1.
2. Poll ``STATUS.BRIDGE_IDLE`` until it reads 1.
3. Assert ``rst_n`` for at least 32 ``clk`` cycles and release it.
4. Poll ``ID`` until it reads without ``apb_pslverr``.
5. Write ``SNOOP_EN`` with a 1 for each cluster that is powered.
6. Write ``CTRL.DRAIN`` = 0.

A cluster is powered down by these steps:

1. The cluster cleans and invalidates its caches and stops allocating lines.
2. Clear its bit in ``SNOOP_EN``.
3. Poll ``STATUS.PORTn_IDLE`` until it reads 1. No AC is issued on the port
   after that, and the cluster may be powered down.

A cluster is powered up by these steps:

1. Power the cluster and keep its caches from allocating lines.
2. Set its bit in ``SNOOP_EN``.
3. Write ``CTRL.DRAIN`` = 1, poll ``STATUS.BRIDGE_IDLE`` until it reads 1, and
   write ``CTRL.DRAIN`` = 0.
4. Let the cluster allocate lines.

A snoop takes the enable of its port at the time its AC would be issued, and
snoops issued before a change keep the old setting. The drain in step 3 of the
power-up ensures that no write whose snoop skipped the port is still on its way
to the system cache when the cluster first fills a line. Without it the cluster
could read a line from the system cache just before the bridge's write of that
line arrives, and keep the stale copy.

Partition Interfaces
====================

Each partition also has ``clk``, ``rst_n`` (synchronous, from the top),
``scan_en``, ``test_mode``, ``scan_in[3:0]`` and ``scan_out[3:0]``. The scan
outputs are tied low until scan is stitched. Two order rules hold across the
partition boundary:

- The ingress sends ``alloc_`` for a tag at least one cycle before any ``wd_``
  beat, ``snp_`` update or AC issue of that tag.
- The bank frees a line with ``free_`` only after its commit read has read all
  four beats.

merge_bank
----------

The ports of ``merge_bank`` from and to the ingress are listed below, with their
direction as seen by the bank.

============================  ===  ============================================================
Port                          Dir  Meaning
============================  ===  ============================================================
``alloc_valid``               in   allocate a line
``alloc_entry[ENTRY_W-1:0]``  in   entry of the line
``alloc_laddr[31:0]``         in   addr[39:8]
``alloc_wnum[6:0]``           in   write number, unique until the upstream B
``alloc_full``                in   WriteLineUnique
``alloc_beats[4:0]``          in   number of W beats, 1 to 16
``alloc_cache[3:0]``          in   AWCACHE
``alloc_prot[2:0]``           in   AWPROT
``alloc_qos[3:0]``            in   AWQOS
``alloc_region[3:0]``         in   AWREGION
``wd_valid``                  in   one W beat
``wd_entry[ENTRY_W-1:0]``     in   entry of the beat
``wd_row[1:0]``               in   addr[5:4] of the beat
``wd_data[127:0]``            in   beat data
``wd_strb[15:0]``             in   beat strobes
``snp_valid[1:0]``            in   two lanes, each one update per cycle: both responses of the line are in
``snp_entry[2*ENTRY_W-1:0]``  in   entry of lane l at [l*ENTRY_W +: ENTRY_W]
``snp_dirty[1:0]``            in   dirty data will follow for that lane's line
``snp_error[1:0]``            in   a response of that lane's line had Error
``wd_credit``                 out  one pulse per W buffer slot freed (the ingress starts with 4)
``free_valid``                out  line freed after its commit read
``free_entry[ENTRY_W-1:0]``   out  entry freed
``done_up_valid``             out  downstream B of a write
``done_up_wnum[6:0]``         out  write number
``done_up_resp[1:0]``         out  downstream response merged with the line's snoop error, worst wins
============================  ===  ============================================================

The ports of ``merge_bank`` from and to the top are listed below.

=========================  ===  ============================================================
Port                       Dir  Meaning
=========================  ===  ============================================================
``sd_valid``               in   one dirty snoop beat, at most one per cycle, no back-pressure
``sd_entry[ENTRY_W-1:0]``  in   entry of the beat
``sd_row[1:0]``            in   row of the beat
``sd_data[127:0]``         in   beat data
``cm_credit``              in   one pulse per commit queue slot freed (the bank starts with 3)
``rd_req``                 in   pulse, read the next committed line in commit order
``done_valid``             in   downstream B for a completion tracker
``done_trk[2:0]``          in   completion tracker
``done_resp[1:0]``         in   ``m_bresp``
``cm_valid``               out  pulse, one commit request pushed
``cm_trk[2:0]``            out  completion tracker of the line
``cm_laddr[31:0]``         out  addr[39:8]
``cm_cache[3:0]``          out  AWCACHE
``cm_prot[2:0]``           out  AWPROT
``cm_qos[3:0]``            out  AWQOS
``cm_region[3:0]``         out  AWREGION
``rd_valid``               out  one beat of the line being read
``rd_data[127:0]``         out  beat data
``rd_strb[15:0]``          out  beat strobes
``rd_last``                out  fourth beat
=========================  ===  ============================================================

After ``rd_req`` the bank gives four ``rd_valid`` beats on four consecutive
cycles, the first no earlier than three cycles after ``rd_req``. It may wait
longer for merges, but once it starts a line it streams it without gaps. The top
issues the next ``rd_req``, to any bank, no earlier than the cycle after it
received the previous first beat. The bank has no other outputs apart from
``scan_out``.

ingress
-------

The ports of ``ingress`` are listed below by group, with their direction as
seen by the ingress. Vectors with one bit per bank are indexed by bank, and the
payloads beside them are shared by the four banks.

================================  ===  ============================================================
Port                              Dir  Meaning
================================  ===  ============================================================
``s_aw*``, ``s_w*``               in   every ACE-Lite AW and W field of the top, with ``s_awready`` and ``s_wready`` out
``s_b*``                          out  ``s_bvalid``, ``s_bid``, ``s_bresp``, with ``s_bready`` in
``snpN_ac*``                      out  AC of port N, with ``snpN_acready`` in
``snpN_cr*``                      in   CR of port N, with ``snpN_crready`` out
``alloc_valid[3:0]`` and payload  out  allocation, payload as at the bank
``wd_valid[3:0]`` and payload     out  W beats, payload as at the bank
``wd_credit[3:0]``                in   W buffer credits
``snp_valid[7:0]`` and payload    out  snoop updates, bank b lanes at [2b+1:2b], payload as at the bank
``free_valid[3:0]``               in   lines freed
``free_entry[4*ENTRY_W-1:0]``     in   entries freed, bank b at [b*ENTRY_W +: ENTRY_W]
``done_valid[3:0]``               in   completions, from each bank's ``done_up_valid``
``done_wnum[27:0]``               in   write numbers, bank b at [7b+6:7b]
``done_resp[7:0]``                in   completion responses, bank b at [2b+1:2b]
``sdt0_valid``, ``sdt0_tag``      out  pulse at the AC handshake of port 0, with the snoop's tag
``sdt1_valid``, ``sdt1_tag``      out  the same for port 1
``cfg_req``, ``cfg_write``        in   register access pulse and direction
``cfg_addr[7:0]``                 in   byte address inside 0x100 to 0x1FC
``cfg_wdata[31:0]``               in   write data
``cfg_wstrb[3:0]``                in   write byte strobes
``cfg_ack``                       out  pulse, 1 to 4 cycles after ``cfg_req``
``cfg_rdata[31:0]``               out  read data
``cfg_err``                       out  unmapped address
``cfg_snoop_en[1:0]``             in   static snoop enables
``cfg_drain``                     in   static drain, which the ingress may ignore
``cfg_idle``                      out  no outstanding write, no queued alloc, W or AC
``cfg_port_idle[1:0]``            out  no snoop on that port waits for CR
================================  ===  ============================================================

The south and north ports of the ingress connect to the top's port slices and
carry the same fields as the top pins. The ingress has no CD port.

Top internal units
------------------

The top's own units connect the partitions as follows.

=================  ============================================================
Unit               Connection
=================  ============================================================
port slices        pins to the ingress (south, north AC and CR), pins to the router (CD), arbiter to pins (east)
``apb_bridge``     ``pclk`` side, four-phase request and acknowledge to the register file through synchronizers
snoop data router  ``sdtN_`` from the ingress, CR watched at the CR slice to ingress handshake, ``sd_`` to the banks with one ``sd_valid`` per bank and a shared payload
bank arbiter       ``cm_`` from each bank, ``cm_credit`` back on pop, ``m_awaddr`` = {laddr, bank, 6'b0}, ``rd_req`` and ``rd_`` per bank, ``done_`` to the bank named by ``m_bid[4:3]``
reset and clock    synchronized resets to every partition, ``test_mode`` overrides
=================  ============================================================

Integration Contract
====================

Nothing in the bridge orders a CPU fill of a line between the snoop that
invalidated it and the downstream write that updates it. A cluster that refills
the line from the system cache in that window would hold stale data. The
interconnect must therefore hold every fill of a line, by either cluster, from
the first AC handshake of that line on either snoop port until the bridge's
downstream B for that line. A hold on the snooped port alone is not enough, as
described under *Protocol Model Findings*. A line in its window holds an entry
until its commit read and a completion tracker from its commit until its
downstream B. At most 4 x 24 = 96 entries and 4 x 8 = 32 trackers, or 128
lines, can therefore be in that window at once. Two writes to one line give two
overlapping windows, and their downstream writes leave in order. The
Integration Notes give the rule to the SoC team with the drain and power
sequences.

Protocol Model Findings
=======================

Two models check the coherence and ordering rules of the bridge. The message
model exchanges whole messages between the I/O master, the ingress, one bank,
both clusters, the system cache and the software sequences. The bank pipeline
model runs one merge bank cycle by cycle. Both are described in the document
*Protocol Models*, sections *Message Model* and *Bank Pipeline Model*. They run
at the smallest sizes at which requests collide, with two lines and two
completion trackers of one bank, so the sizes of this specification are not
model-checked. What each model leaves out is listed in its *Left Out*
subsection.

The models found the faults in the following table, and each fix is a rule of
this specification. Every counterexample is kept as a variant of its model that
must fail and as a replay case, as listed in section *Counterexamples* of
*Protocol Models*.

+--------------------------------------+----------------------------------------------+--------------------------------+
| Fault found                          | Rule of the design                           | Section of *Protocol Models*   |
+======================================+==============================================+================================+
| A snooped cluster refills the line   | The interconnect holds every fill of a line, | *Refill hold*, and *Decisions* |
| before the downstream write, or the  | by either cluster, from the first AC         | rule 1                         |
| cluster not yet snooped refills it   | handshake of the line on either port until   |                                |
| while the other's dirty data waits   | the downstream B (*Integration Contract*).   |                                |
| in the bridge.                       |                                              |                                |
+--------------------------------------+----------------------------------------------+--------------------------------+
| A completion named by tag marks a    | Completions carry the write number, which is | *Completion by write number*   |
| new write that reused the line's     | unique until the upstream B.                 |                                |
| entry.                               |                                              |                                |
+--------------------------------------+----------------------------------------------+--------------------------------+
| A write accepted after a core-only   | ``DRAIN`` resets to 1, and software writes   | *Drain, reset and port         |
| reset is snooped on a port whose     | ``SNOOP_EN`` before it clears ``DRAIN``.     | enables*                       |
| cluster is powered down.             |                                              |                                |
+--------------------------------------+----------------------------------------------+--------------------------------+
| A W beat taken ahead of its AW keeps | The south W slice takes only beats owed to   | *Drain, reset and port         |
| the bridge busy during a drain, and  | accepted AWs.                                | enables*                       |
| a reset drops it.                    |                                              |                                |
+--------------------------------------+----------------------------------------------+--------------------------------+
| Clean CD beats owed after a write    | ``PORTn_IDLE`` counts a snoop until its last | *Drain, reset and port         |
| has completed reach the router after | CD beat, clean or dirty, and ``BRIDGE_IDLE`` | enables*, and *Decisions* rule |
| a core reset.                        | includes both ``PORTn_IDLE`` conditions.     | 2                              |
+--------------------------------------+----------------------------------------------+--------------------------------+
| A cluster is powered down under an   | ``PORTn_IDLE`` counts a snoop from its AC    | *Drain, reset and port         |
| AC that waits in the north slice.    | issue into the north slice.                  | enables*, and *Decisions* rule |
|                                      |                                              | 2                              |
+--------------------------------------+----------------------------------------------+--------------------------------+
| A cluster powered up at once refills | Power-up sets the enable, drains the bridge  | *Drain, reset and port         |
| a line whose write skipped its port. | and only then lets the cluster allocate      | enables*                       |
|                                      | lines.                                       |                                |
+--------------------------------------+----------------------------------------------+--------------------------------+
| An allocation in the cycle of an     | An allocation's predecessor bits are         | *Allocation in the cycle of a  |
| older line's commit or downstream B  | computed after the commit and the downstream | commit or a B*, and            |
| sets a bit that is never cleared, or | B of its cycle, and are set only for open    | *Decisions* rules 3 and 5      |
| one that a younger line reuses.      | entries of the same address and busy         |                                |
|                                      | trackers.                                    |                                |
+--------------------------------------+----------------------------------------------+--------------------------------+

The message model also shows that at most one snoop response of a line carries
PassDirty once fills are held from the first AC handshake, because only one
cluster can then hold the line dirty (*Decisions* rule 4). The bank relies on
this, as described under *Snoop responses and the router*.

Floorplan, Budgets and Status
=============================

The floorplan, partition outlines, pins, macro placement, power grid and scan
chains are described in the document *Floorplan*, and the clocks, port budgets,
channel delays and partition budgets are derived in the document *Timing
budgets*. The die is 168.924 um wide and 337.848 um high, a 2:1 portrait
rectangle of 57,070.6 um2 (die_area_um2), fixed at RTL freeze. The partition
outlines are 146.124 um by 61.56 um for ``merge_bank`` and 146.124 um by
51.84 um for ``ingress``. The static IR drop of 3% per rail is shared as 1%
for the top's grid and 2% inside a partition, with 2.5 mW for each register
file macro.

RTL freeze is declared at commit ``ef3a754``, whose change built the reset
synchronizers' test-mode bypass from kit cells after the crossing check
found the pin reset merged into the APB logic. The outline above is derived
in the document *Floorplan* from the placed area after scan, clock tree,
hold and repair, with the ingress sized on the final revision's content.
A later change to the base RTL needs a reason from a sign-off report, a
review item or a failing test. The final revision changes the RTL only
through its patch.
