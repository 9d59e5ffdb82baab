=======================================
I/O Coherency Bridge Design Review
=======================================

.. sectnum::

First Review
============

The plan was given, with the requirements alone, to reviewers who had no part in
it. Each worked concrete cases through one kind of fault across the whole
design: ordinary operation, limits with errors and mode changes, and the budgets.
Every fault they showed has been fixed in the plan, and the Specification
describes the fixed design. The faults are listed in the following table with
the test or run that covers each.

+-------+----------+----------------------------------------+----------------------------------------+------------------------------+
| ID    | Severity | Failing case                           | Fix or reason for none                 | Test or run                  |
+=======+==========+========================================+========================================+==============================+
| DR-1  | high     | Two DMA streams interleave lines into  | Dirty snoop beats take the RAM write   | +test=dirty_streams, two     |
|       |          | one bank and every snoop returns dirty | port first. W beats wait in a          | interleaved streams into one |
|       |          | data. W beats hold the RAM write port  | four-beat buffer per bank whose        | bank with every snoop dirty  |
|       |          | for 8 of 32 cycles, the four-beat      | credits return to the ingress, which   | and every byte checked       |
|       |          | snoop data buffer overflows, and the   | lowers ``s_wready`` when they run out. |                              |
|       |          | line leaves with all-ones strobes over |                                        |                              |
|       |          | stale bytes.                           |                                        |                              |
+-------+----------+----------------------------------------+----------------------------------------+------------------------------+
| DR-2  | high     | The last CR of a partial line is       | The AW leaves once the W beats and     | latency assertion on every   |
|       |          | PassDirty with four CD beats. Counted  | both CRs are in, and the commit reader | line of every run, and       |
|       |          | from that CR, the AW left 8 to 9       | waits beat by beat for the merge. The  | +test=latency with CD before |
|       |          | cycles later, and the count had been   | router reads CR beside it and tags CD  | CR                           |
|       |          | moved to the last CD beat.             | from a per-port queue filled at AC     |                              |
|       |          |                                        | issue. The count starts at the         |                              |
|       |          |                                        | registered CR on the last port.        |                              |
+-------+----------+----------------------------------------+----------------------------------------+------------------------------+
| DR-3  | medium   | Two lines of one bank get their last   | The bank pushes commit requests        | +test=latency, back-to-back  |
|       |          | CR in consecutive cycles. With a       | against credits into a two-entry queue | CRs for two lines of one     |
|       |          | request and grant handshake the second | per bank in the top. An empty queue    | bank                         |
|       |          | waits three cycles for the first, and  | offers the request in the cycle it     |                              |
|       |          | its AW leaves 6 cycles after its CR.   | arrives.                               |                              |
+-------+----------+----------------------------------------+----------------------------------------+------------------------------+
| DR-4  | medium   | A powered-down cluster never answers   | ``SNOOP_EN`` and ``PORTn_IDLE`` for    | +test=port_disable, port 1   |
|       |          | AC. Every line waits for its response, | each port. A disabled port counts as a | disabled and enabled again   |
|       |          | every line fills, and AW stalls.       | clean response. The power-down and     | by the sequence in           |
|       |          |                                        | power-up sequences are specified.      | mid-traffic, with data and   |
|       |          |                                        |                                        | order checked                |
+-------+----------+----------------------------------------+----------------------------------------+------------------------------+
| DR-5  | high     | Power-on reset in ``func``. The clock  | The retimed reset forces every clock   | four-state simulation from X |
|       |          | gates are closed during reset, so the  | gate open while asserted. The minimum  | in make signoff, and         |
|       |          | synchronously reset flops behind them  | reset length counts the latch cycle of | +test=resets at minimum      |
|       |          | see no edge and keep X.                | the gate.                              | length from a random start   |
|       |          |                                        |                                        | state                        |
+-------+----------+----------------------------------------+----------------------------------------+------------------------------+
| DR-6  | high     | ``rst_n`` is pulsed in mid-traffic     | The peers' channel state is part of    | +test=resets, mid-traffic    |
|       |          | while the system cache, NoC and        | the core reset, and they are reset     | core reset with the peers,   |
|       |          | clusters run on. A cut W burst is      | with ``rst_n``. To reset the core      | drain then reset with live   |
|       |          | completed by the next line's beats, a  | alone while they run, software drains  | peers, and an access in the  |
|       |          | stale B frees a reused line, and a     | the bridge first.                      | first cycle after each reset |
|       |          | stale CR is matched to a new snoop.    |                                        |                              |
+-------+----------+----------------------------------------+----------------------------------------+------------------------------+
| DR-7  | medium   | 32-byte WriteUniques at one beat per   | Throughput is specified for line-sized | +test=sustained with         |
|       |          | cycle need a line and a snoop every 2  | writes, which is one write every four  | line-sized writes of full    |
|       |          | cycles, twice what the lines and       | cycles whatever its size.              | and partial strobes, and     |
|       |          | downstream bursts carry.               |                                        | +test=small_writes           |
+-------+----------+----------------------------------------+----------------------------------------+------------------------------+
| DR-8  | medium   | A line was held until its downstream   | A line's RAM rows and mask are freed   | +test=sustained with the     |
|       |          | B, so 16 lines per bank covered 256    | after its commit read, and a           | covered round trip of 366    |
|       |          | cycles less the pipeline and the       | completion tracker keeps its address   | cycles, a system cache       |
|       |          | system cache latency, not the round    | and write number until B. The covered  | latency of 64 cycles, at one |
|       |          | trip.                                  | round trip is derived as 366 cycles    | beat per cycle               |
|       |          |                                        | at 24 lines per bank, with a system    |                              |
|       |          |                                        | cache latency of 64 cycles.            |                              |
+-------+----------+----------------------------------------+----------------------------------------+------------------------------+
| DR-9  | medium   | Four banks send about 208 wires each   | Banks 0 and 1, and banks 2 and 3,      | make signoff, global route   |
|       |          | to the AXI master in the east margin,  | share one commit data bus each, merged | of the top without overflow, |
|       |          | 425 beside the ingress against about   | beside bank1 and bank2.                | with its congestion map kept |
|       |          | 364 tracks.                            |                                        | in the run record            |
+-------+----------+----------------------------------------+----------------------------------------+------------------------------+
| DR-10 | medium   | The macro Liberty gives 4.4 mW each    | The SRAM wrapper gates each macro      | make signoff, IR drop at     |
|       |          | with both clocks running every cycle,  | clock by its enable. IR runs add 2.5   | every level and the sum of   |
|       |          | against 2.5 mW assumed for IR drop,    | mW per macro. The 3% is shared as 1%   | the levels' drops for each   |
|       |          | and the partitions had the smaller     | for the top grid and 2% inside a       | rail                         |
|       |          | share of the drop.                     | partition.                             |                              |
+-------+----------+----------------------------------------+----------------------------------------+------------------------------+
| DR-11 | medium   | Outlines sized from synthesized area   | Outlines are sized from the placed     | make signoff, utilization of |
|       |          | reach 56% in the bank and about 60% in | area after scan, clock tree, hold and  | every routed level in both   |
|       |          | the final ingress once hold buffers,   | repair, and the ingress from the final | revisions                    |
|       |          | taps, clock tree and repair are added. | revision's content.                    |                              |
+-------+----------+----------------------------------------+----------------------------------------+------------------------------+

The review also noted, without a fault, that the top's own 1,700 to 2,600 flops
and their clock tree would draw 2 to 3 mW if never gated. The idle power target
then holds only with the top's port slices and register file gated too, and the
plan gates them. At 24 lines per bank the top holds about 5,300 flops in
synthesis, most of them in the two snoop tag queues of 96 tags and the W buffer,
and they are gated in the same way.

Second Review
=============

A second review of the fixed plan worked further cases through the allocation,
reset and clock gating paths. Its five cases are listed in the following table.
The status of each is set when its fix has been checked in the design.

+------+----------+--------------------------------------+------------------------------------+----------------------------+--------+
| ID   | Severity | Failing case                         | Fix or reason for none             | Test or run                | Status |
+======+==========+======================================+====================================+============================+========+
| SR-1 | high     | A line's entry is freed after its    | Each write gets a write number     | +test=errors (slot reuse   | closed |
|      |          | commit read, so its tag can go to a  | that stays unique until its        | with the new write's B     |        |
|      |          | new write while the old write still  | upstream B. It travels with        | first), +test=random with  |        |
|      |          | waits for its downstream B. A        | ``alloc_``, is kept by the         | B out of order             |        |
|      |          | completion found by tag would then   | completion tracker and comes back  |                            |        |
|      |          | be credited to the new write.        | with ``done_up_``.                 |                            |        |
+------+----------+--------------------------------------+------------------------------------+----------------------------+--------+
| SR-2 | high     | Between the snoop and the downstream | Integration rule: the interconnect | Message model (refill hold | open   |
|      |          | write, a CPU can read the line back  | holds every fill of the line, by   | variants); +test=refills   |        |
|      |          | from the system cache and keep stale | either cluster, from the first AC  | (interconnect model that   |        |
|      |          | data. The bridge has no means to     | handshake of the line on either    | obeys the rule, every byte |        |
|      |          | stop it.                             | port until the downstream B. The   | checked); the SoC owner's  |        |
|      |          |                                      | message model showed that a hold   | confirmation of the rule   |        |
|      |          |                                      | per port is not enough.            |                            |        |
+------+----------+--------------------------------------+------------------------------------+----------------------------+--------+
| SR-3 | high     | A core-only reset returns            | ``DRAIN`` resets to 1. After every | +test=resets (core reset   | closed |
|      |          | ``SNOOP_EN`` to both ports enabled.  | core reset, software writes        | after a drain with port 1  |        |
|      |          | Traffic that restarts at once snoops | ``SNOOP_EN`` and then clears       | disabled),                 |        |
|      |          | a cluster that is powered down,      | ``DRAIN``.                         | +test=port_disable         |        |
|      |          | which never answers.                 |                                    |                            |        |
+------+----------+--------------------------------------+------------------------------------+----------------------------+--------+
| SR-4 | high     | W beats sent ahead of their AW wait  | The south W slice takes a beat     | +test=resets (drain with   | closed |
|      |          | in the south W slice while the drain | only while beats are owed to AWs   | AW and W raised together,  |        |
|      |          | refuses the AW. The bridge reports   | already accepted at the pin. Idle  | then core reset)           |        |
|      |          | idle, the core reset drops the       | includes every port slice.         |                            |        |
|      |          | beats, and the master's burst comes  |                                    |                            |        |
|      |          | up short afterwards.                 |                                    |                            |        |
+------+----------+--------------------------------------+------------------------------------+----------------------------+--------+
| SR-5 | medium   | In the final revision the ingress    | The meters stay clocked,           | +test=regulator on the     | closed |
|      |          | root gate also stops the bandwidth   | independently of the root gate,    | final revision (buckets    |        |
|      |          | meters. Their buckets stop refilling | until every bucket with a nonzero  | full after a long idle     |        |
|      |          | while the ingress is idle, and the   | rate is full, and are then gated.  | gap)                       |        |
|      |          | first writes after a long gap wait   | Every bucket starts full after     |                            |        |
|      |          | or lose priority.                    | reset.                             |                            |        |
+------+----------+--------------------------------------+------------------------------------+----------------------------+--------+

Closure Review
==============

At RTL freeze the surviving mutants, the hold correlation of the tops and the
registers that synthesis keeps were reviewed once more. The cases are listed
in the following table with the test or run that covers each.

+------+----------+----------------------------------------+----------------------------------------+------------------------------------+
| ID   | Severity | Failing case                           | Fix or reason for none                 | Test or run                        |
+======+==========+========================================+========================================+====================================+
| CR-1 | medium   | A clock gate enable held open (a term  | The closing rule of every gate class   | own check unit rules on every test |
|      |          | of a bank's root gate enable, the      | is stated (Specification, Clock        | of both revisions (make signoff,   |
|      |          | commit candidate or table enable of a  | Gating): enable and test enable low    | CI); bad inputs rules_* in         |
|      |          | bank, or a root gate's test enable     | from the first idle cycle. A checker   | tests/cases, one for each          |
|      |          | tied high) changes no output, so no    | bound to every gate judges it.         | surviving mutant                   |
|      |          | test at the pins sees it, while the    |                                        |                                    |
|      |          | idle power target rests on the gates.  |                                        |                                    |
+------+----------+----------------------------------------+----------------------------------------+------------------------------------+
| CR-2 | low      | A register file half written with an   | The write rule of the line RAM at the  | own check unit rules; bad input    |
|      |          | all-zero byte mask changes no content, | macro pins is stated (Specification,   | rules_ram_high_empty_mask          |
|      |          | so no test at the pins sees the extra  | Memories). The checker judges every    |                                    |
|      |          | write.                                 | macro write.                           |                                    |
+------+----------+----------------------------------------+----------------------------------------+------------------------------------+
| CR-3 | medium   | No test filled the AC queue of port 0  | A test fills each queue that none      | +test=full_queues; queue table of  |
|      |          | or the W buffer, and one entry of the  | filled before to its depth and holds   | the Testbench document             |
|      |          | snoop order store of port 1 is reached | it there, and the testbench plan lists |                                    |
|      |          | only with 75 snoops in flight, so full | the queues each test fills. The order  |                                    |
|      |          | states and pointer wraps went          | store entry stays a survivor, because  |                                    |
|      |          | unchecked.                             | the store itself never holds more than |                                    |
|      |          |                                        | 94 tags.                               |                                    |
+------+----------+----------------------------------------+----------------------------------------+------------------------------------+
| CR-4 | low      | The error that the write tracker       | None in the frozen RTL. The logic      | reading of the write tracker;      |
|      |          | stores at acceptance never reaches B.  | serves no function and is listed as a  | mutant check of the top            |
|      |          | An illegal write's slot becomes done   | finding. No input sequence can reach   |                                    |
|      |          | only by the drop of its last W beat,   | it, so its mutant stays a survivor.    |                                    |
|      |          | which stores SLVERR again, and a       |                                        |                                    |
|      |          | barrier stores OKAY.                   |                                        |                                    |
+------+----------+----------------------------------------+----------------------------------------+------------------------------------+
| CR-5 | low      | The reset of a bank's done_up_valid    | None needed. Any core reset of two     | +test=resets at the minimum reset  |
|      |          | can be lost without effect, because    | cycles or more clears the flag, and    | length                             |
|      |          | the trackers' gate is forced open      | the minimum core reset is 32 cycles,   |                                    |
|      |          | during reset and the input register    | so its mutant stays a survivor.        |                                    |
|      |          | clears the flag at the second edge.    |                                        |                                    |
+------+----------+----------------------------------------+----------------------------------------+------------------------------------+
| CR-6 | medium   | The final top closed hold at FF only   | The flow lowers the hold budget of the | runs/hold_correlation.rst; own     |
|      |          | after three rounds of the routed ECO,  | top's data inputs by the measured 20   | check flat_timing; make signoff    |
|      |          | at +1.8 ps in flat timing. The views   | ps and repairs hold at global route    |                                    |
|      |          | put the inputs' budget reference 12 to | only past the estimate's measured      |                                    |
|      |          | 20 ps later than the flat design, and  | error. The layouts close hold in one   |                                    |
|      |          | the global-route estimate reads the    | pass.                                  |                                    |
|      |          | top's register clocks late, so hold    |                                        |                                    |
|      |          | was repaired short at the ports and    |                                        |                                    |
|      |          | too far elsewhere.                     |                                        |                                    |
+------+----------+----------------------------------------+----------------------------------------+------------------------------------+
| CR-7 | low      | The keep policy of synthesis holds     | None in the frozen RTL. They are       | runs/registers_kept.rst            |
|      |          | registers that serve no function: 16   | listed as an area finding and were not |                                    |
|      |          | constant read data bits and 25         | removed.                               |                                    |
|      |          | duplicate tag bits in the base ingress |                                        |                                    |
|      |          | (53 cells), and 34 such bits in 49     |                                        |                                    |
|      |          | cells of the final ingress.            |                                        |                                    |
+------+----------+----------------------------------------+----------------------------------------+------------------------------------+

Release 1.1 Review
==================

The functional questions that release 1.0 left open were worked through at
their cause for release 1.1. The cases are listed in the following table with
the test or run that covers each.

+------+----------+----------------------------------------+----------------------------------------+------------------------------------+
| ID   | Severity | Failing case                           | Fix or reason for none                 | Test or run                        |
+======+==========+========================================+========================================+====================================+
| RR-1 | low      | Two older lines of one bank become     | Each bank has three commit queue       | +test=latency, directed case of    |
|      |          | commit-ready in the cycle of a third   | places and three credits, so the third | three lines of one bank; +test=    |
|      |          | line's last CR. The bank has no credit | line is pushed at once and its AW      | refills +seed=1 on both            |
|      |          | left for the third line in cycles 4    | comes in cycle 6. The latency bound    | simulators;                        |
|      |          | and 5, and its AW comes in cycle 8     | has no condition for it (RR-13).       | runs/latency_commit_queue.rst      |
|      |          | against a bound of 7.                  |                                        |                                    |
+------+----------+----------------------------------------+----------------------------------------+------------------------------------+
| RR-2 | medium   | The bench ran different traces on the  | Each draw is a statement of its own,   | every run on both simulators,      |
|      |          | two simulators (``random`` seed 1 took | outside the arms of a conditional.     | equal cycle counts;                |
|      |          | 65,884 and 65,370 cycles). Several     | Test steps are taken on the falling    | runs/bench_simulators.rst          |
|      |          | draws in one expression were evaluated | edge, and the master reports a write   |                                    |
|      |          | in different orders, test steps shared | pushed at a rising edge. The edges of  |                                    |
|      |          | the time step of the rising ``clk``    | ``pclk`` lie 1 ps off those of         |                                    |
|      |          | edge with the models, a draw in an     | ``clk``.                               |                                    |
|      |          | untaken conditional arm was made by    |                                        |                                    |
|      |          | one simulator, and a ``pclk`` edge     |                                        |                                    |
|      |          | fell in the time step of a test step.  |                                        |                                    |
+------+----------+----------------------------------------+----------------------------------------+------------------------------------+
| RR-3 | medium   | A cluster never wrote a changed line   | At the end of every phase the clusters | every run; bad inputs in           |
|      |          | back, so a change that no later snoop  | evict their changed lines into the     | runs/bench_write_back.rst          |
|      |          | took stayed out of the system cache    | system cache while the line is quiet,  |                                    |
|      |          | and of the image check.                | and the scoreboard checks each against |                                    |
|      |          |                                        | its reference before the image is      |                                    |
|      |          |                                        | compared.                              |                                    |
+------+----------+----------------------------------------+----------------------------------------+------------------------------------+
| RR-4 | low      | The system cache model kept the fill   | The model follows every write from     | +test=port_disable and             |
|      |          | window by AC counts per port. A write  | ``s_aw`` to ``m_b``, passes over a     | +test=resets with +with_refills    |
|      |          | that skips a disabled port, or one cut | disabled port and drops the writes at  | (not sign-off runs);               |
|      |          | by a core-only reset, put every later  | a core reset. A later write waiting on | runs/bench_write_back.rst          |
|      |          | write of its line outside the window.  | a port that is disabled and enabled    |                                    |
|      |          |                                        | again, and a write cut by a core reset |                                    |
|      |          |                                        | alone, are not exercised.              |                                    |
+------+----------+----------------------------------------+----------------------------------------+------------------------------------+
| RR-5 | low      | After an APB access cut by a core      | None in the RTL, which must see the    | own check unit rules,              |
|      |          | reset, the register file's root gate   | request line low once after a reset to | +test=resets;                      |
|      |          | stayed open in the cycle after the     | drop a request left high from before   | runs/bench_simulators.rst          |
|      |          | third ``clk`` edge from the release,   | it. The rule counts four edges for the |                                    |
|      |          | where the closing rule took the reset  | end of a core reset, the fourth arming |                                    |
|      |          | to end.                                | the register file.                     |                                    |
+------+----------+----------------------------------------+----------------------------------------+------------------------------------+
| RR-6 | high     | A snoop handshake input reaches the    | The gate must open in the cycle of the | hand-off checks of both revisions, |
|      |          | enable of the north port's root clock  | handshake. The top copies each root    | run by make signoff; sign-off      |
|      |          | gate, which is clocked ahead of its    | gate into copies that drive registers  | slack of both tops;                |
|      |          | registers by the depth of its own      | alone (up to 70) or the unit's inner   | runs/root_gate_enable.rst          |
|      |          | subtree, the earliest in a copy that   | gates alone (up to 12), so that each   |                                    |
|      |          | drives inner gates. The views of the   | copy has a shallow subtree, and its    |                                    |
|      |          | final top of ``1b38dc9`` read -15.768  | setup repair aims for +20 ps. The      |                                    |
|      |          | ps there.                              | worst input into a gate enable reads   |                                    |
|      |          |                                        | +46.63 ps (base) and +68.70 ps (final) |                                    |
|      |          |                                        | on the views handed over.              |                                    |
+------+----------+----------------------------------------+----------------------------------------+------------------------------------+
| RR-7 | medium   | Flat timing with every partition's     | OpenSTA starts a net's network anew    | own check flat_timing, case        |
|      |          | parasitics read at the top differs     | when the top's SPEF, read last, names  | spef_ports_lost;                   |
|      |          | between timers. OpenSTA keeps part of  | it, and so drops the partitions'       | runs/flat_timers.rst               |
|      |          | a net that crosses a partition's edge: | halves. The layout tool's timer holds  |                                    |
|      |          | no wire on the bank output             | both halves in either order. Both      |                                    |
|      |          | cm_region[3] against 12.8 fF, and      | scripts now read the top's SPEF first, |                                    |
|      |          | about 21 fF against 35 fF on the       | where OpenSTA agrees within 0.8 ps on  |                                    |
|      |          | partitions' clock net. It reads flat   | the base, and the own check fails on a |                                    |
|      |          | hold at FF as -7.3 ps (base) and -14.5 | driver with part of its parasitics.    |                                    |
|      |          | ps (final), where the own check reads  |                                        |                                    |
|      |          | +8.405 and +4.443 ps.                  |                                        |                                    |
+------+----------+----------------------------------------+----------------------------------------+------------------------------------+

Release 1.2 Review
==================

Release 1.2 makes both revisions ready for a metal-only change. The cases are
listed in the following table with the test or run that covers each. The ID
register is the only change to the RTL in this release.

+-------+----------+----------------------------------------+----------------------------------------+------------------------------------+
| ID    | Severity | Failing case                           | Fix or reason for none                 | Test or run                        |
+=======+==========+========================================+========================================+====================================+
| RR-8  | medium   | Both revisions read 0x10CB_0100 from   | ID holds the part number, a major      | check_identity in every bench run, |
|       |          | ID, and no field of it can be set by a | revision (1 base, 2 final) and a       | both revisions; own check          |
|       |          | metal change, so software cannot tell  | four-bit metal revision. Each metal    | utilization (ties of each bit side |
|       |          | an engineering sample from a           | revision bit reads one of two tie      | by side, one driving it)           |
|       |          | production part or a metal respin from | cells that stand side by side and are  |                                    |
|       |          | its first cut.                         | kept through synthesis and layout.     |                                    |
+-------+----------+----------------------------------------+----------------------------------------+------------------------------------+
| RR-9  | medium   | No level has a spare cell, so a fix    | Every level has spare sets (gates,     | own check utilization (sets whole, |
|       |          | found on engineering samples would     | buffer, delay cell, flop, ties) on a   | tied, within reach); the ECO dry   |
|       |          | need a full mask set.                  | pitch of 24 um where its logic is, and | run's sign-off run                 |
|       |          |                                        | a scripted metal-only ECO stage builds |                                    |
|       |          |                                        | a change from them.                    |                                    |
+-------+----------+----------------------------------------+----------------------------------------+------------------------------------+
| RR-10 | medium   | With the spares, the base top's flat   | Closed by the layouts of runs r13,     | own check flat_timing;             |
|       |          | hold at FF is +0.231 ps in the layout  | which meet flat hold at FF as routed:  | scripts/flat_paths.tcl in OpenSTA; |
|       |          | tool and -0.1 ps in OpenSTA, from      | +7.082 ps (base) and +6.465 ps (final) | runs/flat_timers.rst,              |
|       |          | snp0_acready to                        | in the layout tool, +7.0 and +5.3 ps   | runs/signoff_r13.rst               |
|       |          | u_north.u_snp0_ac_slice.valid_q. The   | in OpenSTA.                            |                                    |
|       |          | flat budget of the input counts from a |                                        |                                    |
|       |          | bank register clocked 52 ps before the |                                        |                                    |
|       |          | capturing register, as the partitions' |                                        |                                    |
|       |          | trunk now holds one delay buffer.      |                                        |                                    |
+-------+----------+----------------------------------------+----------------------------------------+------------------------------------+

Register Path and Latency Review
================================

The cases below were found at the pins on the RTL of section *Release 1.2
Review*, and were fixed in the RTL and laid out again at every level. They are listed in
the following table with the test or run that covers each.

+-------+----------+----------------------------------------+----------------------------------------+------------------------------------+
| ID    | Severity | Failing case                           | Fix or reason for none                 | Test or run                        |
+=======+==========+========================================+========================================+====================================+
| RR-11 | high     | An APB read cut by a core reset ended  | A core reset keeps the register        | +test=resets, a core reset at      |
|       |          | OKAY with ``apb_prdata`` = 0, and a    | result's data and sets its error bit,  | every 1.2 ns step of three         |
|       |          | cut ``CTRL`` write ended OKAY although | so a cut access ends with              | accesses; runs/register_path.rst   |
|       |          | ``DRAIN`` was back at 1. The result    | ``apb_pslverr`` = 1, or with the value |                                    |
|       |          | registers loaded the ingress's reset   | from before the reset when             |                                    |
|       |          | outputs while the APB side still       | ``apb_pready`` rises within 5 ``clk``  |                                    |
|       |          | finished on the synchronized           | cycles (3.3 measured).                 |                                    |
|       |          | acknowledge.                           |                                        |                                    |
+-------+----------+----------------------------------------+----------------------------------------+------------------------------------+
| RR-12 | medium   | ``apb_paddr[1:0]`` were decoded at     | The ingress is given the word address. | +test=errors, each byte address of |
|       |          | ``OUTSTANDING`` and ``ERRORS``: 0x101  |                                        | both words read, and ``ERRORS``    |
|       |          | read as unmapped, and 0x105 did not    |                                        | cleared from each;                 |
|       |          | clear the count.                       |                                        | runs/register_path.rst             |
+-------+----------+----------------------------------------+----------------------------------------+------------------------------------+
| RR-13 | medium   | The 5-cycle latency limit was met only | The condition is gone from the         | +test=latency directed case;       |
|       |          | through a latency condition that       | Interface, the bench's bound and the   | every bench run; own check         |
|       |          | excused cycles in which a ready line   | own check. Each bank has three commit  | latency (net and gross figures);   |
|       |          | waited for a commit queue credit with  | queue places and credits (RR-1).       | runs/latency_commit_queue.rst      |
|       |          | ``m_awvalid`` low.                     |                                        |                                    |
+-------+----------+----------------------------------------+----------------------------------------+------------------------------------+

Layout Rule Review
==================

The case below was found in the GDS of the base top of commit ``1a75a83``,
which the sign-off run r13-signoff had passed. It was fixed in the flow and
every level of both revisions was laid out again.

+-------+----------+----------------------------------------+----------------------------------------+------------------------------------+
| ID    | Severity | Failing case                           | Fix or reason for none                 | Test or run                        |
+=======+==========+========================================+========================================+====================================+
| RR-14 | high     | The top broke the M3 corner rule of    | Every level obstructs M3 over 7 nm     | own check drc_gaps over the whole  |
|       |          | the ASAP7 design rule manual (M3.S.6,  | beside the sides of the supply vias'   | top, partitions included, both     |
|       |          | 20 nm) at (148.491, 121.233) um, 19.7  | M3; the top obstructs M1 to M3 over    | revisions; three bad layouts;      |
|       |          | nm, where its wire over ``u_bank2``    | each partition and 31 nm beyond it.    | runs/drc_gaps.rst                  |
|       |          | ended beside a gap in the bank's       | Both tops have no M1 to M3 gap under   |                                    |
|       |          | metal, and its M3 tip rules (S.2 and   | its rule.                              |                                    |
|       |          | S.4) at 5,937 more places: wires 21 nm |                                        |                                    |
|       |          | beside the short sides of the supply   |                                        |                                    |
|       |          | vias' M3 at every level, and wire ends |                                        |                                    |
|       |          | of the top over the partitions. The    |                                        |                                    |
|       |          | sign-off deck reads 116 of the top's   |                                        |                                    |
|       |          | 578 windows.                           |                                        |                                    |
+-------+----------+----------------------------------------+----------------------------------------+------------------------------------+
