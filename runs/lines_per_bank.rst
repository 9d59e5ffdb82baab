..
   ============================================================================
   lines_per_bank.rst
   Trial synthesis and the choice of lines per bank
   ============================================================================

Lines per bank
==============

1. Run
------

The whole RTL was synthesized at 16 lines per bank with the LVT and RVT SS
libraries and a 1.25 ns clock, then the bank was synthesized again at 24
lines. The figures below are synthesis counts (buffers and ties included).

.. list-table::
   :header-rows: 1

   * - level
     - 16 lines
     - 24 lines
     - planned
   * - merge_bank
     - 12,082
     - 17,544 (18,980 with kept registers)
     - 20,000
   * - ingress
     - 14,071
     - 17,057 (19,284 with kept registers)
     - 19,000
   * - iocb_top (own)
     - 11,421
     - 13,295 (12,979 after the AC constant fix)
     - 9,000

2. Decision
-----------

At 16 lines the bank came to 60% of its planned size, because the entry
table of 16 lines is smaller than the plan assumed. The specification accepts
12 to 24 lines, so 24 lines were chosen, the count nearest the planned 20,000
cells. Each bank then holds two fakeregfile_128x64 macros (96 of 128 rows
used), and the lines cover a snoop round trip of about 368 cycles at full
rate, inside the 192 to 384 cycles of the requirement. The tag queues of the
top and the snoop order store of the ingress were deepened to every line (96).

The top is 44% over its estimate of 9,000 cells at 24 lines. The W buffer of
the AXI master (8 beats of 145 bits) and the two snoop tag queues (96 tags
each) account for most of it. Nothing was cut to meet the estimate.

3. Placed timing at 16 lines
----------------------------

These layouts used the trial outline and were discarded when the line count
changed. Merge bank placed +61.7 ps and routed +94.1 ps with one hold miss of
-2.9 ps on a scan path at FF, which led to hold repair on extracted parasitics
in the routing stage. Ingress placed +64.7 ps. The top placed +88.1 ps with
the partitions as hardened blocks.
