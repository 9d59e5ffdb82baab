=======================================
Write Bandwidth Regulator
=======================================

.. sectnum::

Design
======

The final revision adds a write bandwidth regulator to the ingress partition.
It holds four meters, one for each master group, and the group of a write is
``s_awid[7:6]``. Each meter is the two-rate, two-bucket bandwidth profile of
MEF 10.3 that is named in "IEEE 802.1Qci PSFP: per-stream filtering and
policing at ingress", section 3 (Filter, gate and meter). A committed bucket is
filled at the committed rate (CIR) up to the committed burst size (CBS), and an
excess bucket is filled at the excess rate (EIR) up to the excess burst size
(EBS).

Every metered write is given a color when the ingress accepts it from its
decoded AW stage:

- green when the committed bucket holds at least the write's bytes, which are
  then taken from that bucket
- yellow when it is not green and the excess bucket holds at least its bytes,
  which are then taken from the excess bucket
- red otherwise.

A green write leaves with its own ``AWQOS``. A yellow write leaves with its QoS
lowered to the group's yellow QoS, as section 3.5 defines. A red write is not
dropped, because an AXI write cannot be discarded. It stays in the decoded AW
stage, is judged again in every cycle, and leaves green or yellow once a bucket
has refilled. AWs are accepted in order, so every AW behind a red write waits
too, whatever its group.

The meters live in ``ingress_meter`` in the ingress. They use only the existing
``cfg_`` bus and ``s_aw`` inputs, so no partition pin and no top pin changes.
After reset every group is disabled and the ingress behaves exactly as in the
base revision, apart from the register window of section 2.

Registers
=========

The meters are mapped at APB addresses 0x140 to 0x17C, which the top passes to
the ingress as ``cfg_addr`` 0x40 to 0x7F. Group ``g`` has four registers at
0x140 + 0x10 × ``g``, which hold its committed rate, committed burst, excess
rate and excess burst in that order. The committed rate register also holds the
group's enable and yellow QoS, and each burst register shows the level of its
bucket. The registers are listed in the following table.

=======  ============  ======  ===========
Address  Name          Access  Reset
=======  ============  ======  ===========
0x140    METER0_CIR    RW      0x0000_0000
0x144    METER0_CBS    RW, RO  0x1000_1000
0x148    METER0_EIR    RW      0x0000_0000
0x14C    METER0_EBS    RW, RO  0x1000_1000
0x150    METER1_CIR    RW      0x0000_0000
0x154    METER1_CBS    RW, RO  0x1000_1000
0x158    METER1_EIR    RW      0x0000_0000
0x15C    METER1_EBS    RW, RO  0x1000_1000
0x160    METER2_CIR    RW      0x0000_0000
0x164    METER2_CBS    RW, RO  0x1000_1000
0x168    METER2_EIR    RW      0x0000_0000
0x16C    METER2_EBS    RW, RO  0x1000_1000
0x170    METER3_CIR    RW      0x0000_0000
0x174    METER3_CBS    RW, RO  0x1000_1000
0x178    METER3_EIR    RW      0x0000_0000
0x17C    METER3_EBS    RW, RO  0x1000_1000
=======  ============  ======  ===========

The fields are the same in every group and are listed below. Bits that are not
listed read as 0 and ignore writes.

==========  ===============  =======  ======  ======  ==============================================
Register    Field            Bits     Access  Reset   Meaning
==========  ===============  =======  ======  ======  ==============================================
METERg_CIR  CIR              [12:0]   RW      0       committed rate, bytes per cycle, U5.8
METERg_CIR  ENABLE           [16]     RW      0       1 = the group is metered
METERg_CIR  YELLOW_QOS       [23:20]  RW      0       QoS ceiling of a yellow write
METERg_CBS  CBS              [12:0]   RW      4096    committed bucket size, bytes, 64 to 8191
METERg_CBS  COMMITTED_LEVEL  [28:16]  RO      4096    committed bucket level, whole bytes
METERg_EIR  EIR              [12:0]   RW      0       excess rate, bytes per cycle, U5.8
METERg_EBS  EBS              [12:0]   RW      4096    excess bucket size, bytes, 64 to 8191
METERg_EBS  EXCESS_LEVEL     [28:16]  RO      4096    excess bucket level, whole bytes
==========  ===============  =======  ======  ======  ==============================================

The access rules are these:

- ``pstrb`` selects the bytes of a write, as for every register of the bridge.
- A burst size below 64 is stored as 64, and reads back as 64. A smaller bucket
  could never admit a full-line write and would hold the AW channel for good.
  Note that a group with EIR = 0 can therefore still send up to EBS bytes as
  yellow each time its excess bucket is filled by a write or by enabling.
- A write to METERg_CBS fills the committed bucket to the new size, and a write
  to METERg_EBS fills the excess bucket. A charge that the bucket takes in the
  same cycle is lost.
- While ENABLE is 0 the group is not metered and both buckets are held full,
  so a group is full when it is enabled. Software writes the bursts and EIR
  first, and METERg_CIR with ENABLE last.
- Every address from 0x140 to 0x17C is mapped, and none of them gives
  ``pslverr``. In the base revision the same addresses are unmapped.

Metering
========

Formats
-------

Rates are unsigned fixed-point numbers of bytes per core clock cycle with five
integer and eight fraction bits (U5.8). The step is 1/256 byte per cycle, which
is 3.125 MB/s at 800 MHz, and the largest rate is 31.996 bytes per cycle.
Bucket levels are kept as U13.8 numbers of 21 bits, and the burst registers
show their whole bytes. Examples of rate settings are given in the following table.

=================  ==========  ========
Bytes per cycle    At 800 MHz  CIR, EIR
=================  ==========  ========
0.125              100 MB/s    0x0020
1                  800 MB/s    0x0100
1.5                1.2 GB/s    0x0180
16                 12.8 GB/s   0x1000
=================  ==========  ========

Bytes of a write
----------------

A legal WriteUnique counts (``AWLEN`` + 1) << ``AWSIZE`` bytes, and a
WriteLineUnique counts 64 bytes. The same formula gives 64 for a
WriteLineUnique, since it must have ``AWLEN`` = 3 and ``AWSIZE`` = 4. A legal
write never crosses a line, so no write counts more than 64 bytes. Barriers and
illegal writes are not metered. They are never held, take no tokens and keep
their QoS.

Refill
------

The four groups take turns at the refill, one group in each cycle of the meter
clock. On its turn a group adds four cycles of its rate to each bucket
(4 × CIR and 4 × EIR), and each bucket is capped at its size. The long-term
rate is exact, and the refill of a group comes in steps of four cycles. A
bucket with a rate of 0 is never refilled.

Decision and charge
-------------------

The color of the write in the decoded AW stage is judged on bucket levels that
are registered one cycle ahead, to keep the bucket compare off the acceptance
path. For a write that enters the stage, the levels are those of the cycle in
which it enters, less the charge of the write that leaves in that cycle. For a
write that waits, they are those of the previous cycle. The refill of that
cycle is not counted. A write is therefore held or made yellow at most one
cycle longer than an exact meter would do, and a bucket never goes below zero.

The charge is taken in the cycle in which the ingress accepts the write: its
bytes from the committed bucket when it is green, or from the excess bucket
when it is yellow. A red write is not accepted and takes nothing.

QoS of a yellow write
---------------------

A yellow write leaves with the lower of its ``AWQOS`` and the group's
YELLOW_QOS, which reaches the system cache as ``m_awqos``. The QoS is never
raised, so a write whose ``AWQOS`` is already at or below YELLOW_QOS keeps it.
Green writes, writes of a disabled group and writes that are not metered keep
their ``AWQOS``.

Choices beyond the reference
----------------------------

The reference names the bandwidth profile but not these details, which follow
the usual two-rate meter of MEF 10.3 or the needs of an AXI port:

- The meter is color-blind. The incoming ``AWQOS`` does not preselect a color.
- The coupling flag is off and has no register bit. Tokens that overflow the
  full committed bucket are lost, not passed to the excess bucket.
- A red write is held at AW acceptance instead of being dropped.
- Tokens of a full bucket are lost while the other bucket is being spent, as
  in any token bucket. A group that sends faster than CIR + EIR from full
  buckets therefore gets CBS + EBS plus the two rates, and no more.

Accuracy
--------

While a group always has a write waiting, and from buckets that are already
drained, the green bytes over a window of T cycles differ from CIR × T by less
than 64 bytes plus eight cycles of the rate (64 + 8 × CIR), and the yellow
bytes differ from EIR × T by less than 64 + 8 × EIR. From full buckets,
the green bytes are at most CBS + CIR × (T + 4) and the yellow bytes at most
EBS + EIR × (T + 4), the four cycles being one refill turn that can come in
the first cycle. No write is therefore accepted over both rates before its
tokens have refilled. A bucket that has been emptied and then receives no charge is
full again after at most size / rate + 4 cycles, for example 32,772 cycles
(41 us) for 4096 bytes at 0.125 byte per cycle.

The final revision's sign-off holds the testbench's regulator run to these
bounds. Each group runs alone from drained buckets, with bursts of 256 bytes
and a write always waiting, over a window of 1,200 cycles. The rates and the
bounds on the bytes per cycle of each color, (64 + 8 × rate) / 1200, are
given in the following table.

=====  ======  ======  =================  ==================
Group  CIR     EIR     Green bound        Yellow bound
=====  ======  ======  =================  ==================
0      4.0     1.0     4.0 ± 0.0800       1.0 ± 0.0600
1      3.0     1.5     3.0 ± 0.0734       1.5 ± 0.0634
2      2.0     2.0     2.0 ± 0.0667       2.0 ± 0.0667
3      1.5     2.5     1.5 ± 0.0634       2.5 ± 0.0700
=====  ======  ======  =================  ==================

Over the whole run, the bytes of each color that a group sends after each of
its settings must stay within its burst and its refills since that setting,
with the refill turn of four cycles. The testbench counts them at the
downstream AW, which follows the acceptance, so the count never runs ahead of
the meter.

Clocking
========

The meters are clocked from the ingress clock pin through their own clock
gate, and not from the ingress root gate. The gate is open in every cycle in
which at least one of the following holds:

- an enabled group has a bucket with a nonzero rate that is not full
- a meter register access is requested or answered
- an AW waits at the head of the ingress AW buffer or in the decoded AW stage.

The buckets therefore go on refilling while the rest of the ingress is stopped
by its root gate. Once every bucket with a nonzero rate is full and no access
or AW is pending, the meter clock stops. A bucket with a zero rate never fills,
so it does not keep the clock running. Every bucket is full after reset, and
every group is disabled, so the meter clock is stopped in the idle run after
reset and the idle power of the base revision is kept. A long idle gap after
the buckets have been emptied finds them full, and the first writes after it
are judged on full buckets.

The retimed reset forces the gate open, as for every gate of the ingress. The
rate, burst and control registers of each group load under gates of their own,
which open only for a write to that register.

Register timing
===============

A register access to 0x140 to 0x17C is answered on ``cfg_ack`` three cycles
after ``cfg_req``, one cycle later than the ingress's other registers, because
the meters register the request and the reply once more. Both are within the
one to four cycles that the ``cfg_`` bus allows. The meters see the access one
cycle after ``cfg_req``. A write takes effect at the end of that cycle, and a
read of a burst register returns the bucket level of that cycle.

Size and timing
===============

The figures below come from a trial synthesis of the base and the patched
ingress at the slow corner (SS, 0.63 V, 100 C), timed with ideal clocks and
without wires. They are estimates.

======================================  ================================
Item                                    Estimate
======================================  ================================
``ingress_meter`` cells                 2,620, of which 449 flip-flops
``ingress_cfg`` growth                  90 cells
ingress cells, base to final            19,420 to 22,190 (+14%)
worst setup slack, base                 176 ps (write tracker)
worst setup slack, final                133 ps (bucket level update)
======================================  ================================

The worst path of the final revision runs through a bucket adder and its cap
compare into a bucket level. It is the first path to watch after placement.
