..
   ============================================================================
   signoff_r13.rst
   Layout and sign-off of the register path and commit queue fixes
   ============================================================================

Layout and Sign-Off of Runs r13
===============================

1. Runs
-------

Run r13-layout laid out every level of both revisions from the RTL with the
register path fixes and the third commit queue place (run record *Register
Path Faults* and *Latency Case of Refills Seed 1*, section 6), in the frozen
outline and top pins, with ``make`` at eight threads. The RTL changes the
top's register file, APB bridge and commit queues, and the bank's commit
credits (``COMMIT_CREDITS`` in the common package), so the bank's netlist
and pins change. The base and final ingress are byte for byte those of run
r12-layout (their GDS hash is the one that run r12-signoff judged). Run
r13-signoff is the sign-off command's whole run of each level with
``--record``, and run r13-own the project's own checks of both revisions.
The layouts are those of commit ``33657c5``.

2. Router markers at the bank edges
-----------------------------------

The first top layout ended detailed routing with 86 markers, 60 on M4 and
26 on M5, all of them spacing between a top net and a bank instance, at
the same places in each bank:

.. code-block:: text

   [WARNING DRT-9910] 86 violations are left after 4 rounds; this layout does not close.
   violation type: Metal Spacing
           srcs: net:net3561 inst:u_bank3
           bbox = (120.6960, 72.7080) - (120.7200, 72.7920) on Layer M5

The new bank pins put some pins four tracks (96 nm) apart. The abstract
keeps a frame of obstruction behind each pin and frees a notch 35 nm to each
side of the pin in it, so two such notches left 2 nm of frame between them
(``RECT 109.883 0.084 109.885 0.134`` on M5 beside pin ``sd_data[86]``).
The router takes an obstruction at its layer's minimum width, and so marked
the top's wire on the pin. The abstract now closes gaps narrower than a
wire between notches and drops slivers of a few nm (commit ``d32f9c6``).
The next layout routed with no marker, and every later one too.

3. The RTL check and the commit queue
-------------------------------------

The first whole runs of both tops failed only the RTL-to-netlist check,
which stopped with an error:

.. code-block:: text

   run read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2;
   read_verilog: yosys exited with 1: rtl/merge_bank/bank_commit_reader.sv:7: ERROR: syntax error, unexpected TOK_IMPORT

The commit queue's entries were an unpacked array, each loaded on its own
gated clock. The check's RTL reader took it as a memory with three write
clocks, which it cannot map, and its fallback reader does not take a
package import in a module header. As one packed array the entries are
plain registers (commit ``85ac899``); synthesis gives the same cells under
new register names. The RTL check of both tops then passed.

That layout also moved the tops' placement. On the one before it, the base
top had missed setup at SS by 2.2 ps from ``snp1_cdlast`` to
``u_north.u_router.u_tags1.cd_open`` through five hold buffers, where hold
through them kept 90 ps at FF, and the routed ECO stage was given a list of
buffers to take out (commit ``6a787a7``); the final top had missed flat
hold at FF by 0.567 ps at the enable of ``u_snp0_cr_slice``'s skid clock
gate in the own check. On the packed layout both tops meet setup and flat
hold as routed, and the removal list is empty.

4. Sign-off
-----------

The first whole runs of the partitions were made before the commit queue
became a packed array. Their bench reads the top's RTL, so the tops' levels
check refused them (``changed since: rtl/top/iocb_commit_queue.sv``), and
they were made again on the same layouts, followed by the tops' runs. The
final top's run was stopped once more, when ``make final-handoff`` laid the
final top out again: emptying the base top's removal list had written the
base top's DEF anew, and the final top, which takes its pins from that DEF,
starts again from its floorplan whenever the DEF is newer. The new layout
gave the same figures as the one before it, to the cell (30,287 placed
cells, setup +28.2 ps, hold +7.2 ps, 355,219 um of wire and 41.19 mW), and its run was made again. Every run gave SIGNOFF
PASS. The main figures are given in the following table,
against run r12-signoff.

=====================  ================  ===============  =================  =================  ===============
Level                  Setup (ps)        Hold (ps)        Placed cells       Power (mW)         IR drop (%)
=====================  ================  ===============  =================  =================  ===============
``merge_bank``         +93.7 / +62.4     +8.8 / +10.0     24,472 / 24,812    8.05 / 8.10        0.385 / 0.385
``ingress``, base      +51.8 / +51.8     +9.5 / +9.5      23,172 / 23,172    4.78 / 4.78        0.116 / 0.116
``ingress``, final     +24.8 / +24.8     +10.4 / +10.4    26,349 / 26,349    5.04 / 5.04        0.126 / 0.126
``iocb_top``, base     +46.3 / +26.2     +7.5 / +7.0      30,098 / 29,837    40.84 / 41.01      0.916 / 0.921
``iocb_top``, final    +41.5 / +28.2     +7.4 / +7.2      27,311 / 30,287    41.00 / 41.19      0.917 / 0.922
=====================  ================  ===============  =================  =================  ===============

The tops' wire length is 352,690 um (base) and 355,219 um (final), and all
levels hold 109,334 and 111,967 placed cells. Line and branch coverage is
100 % at every level.

The worst setup path of the base top runs from a bank's commit output
(``u_bank0/cm_valid``) into a commit queue entry
(``u_east.g_bank[2].u_commit_queue.entry[91]``), at +26.2 ps. That of the
final top runs from the input ``snp0_acready`` into the enable of
``u_north.u_snp0_ac_slice``'s skid clock gate, at +28.2 ps.

The mutant draws kept their bars at every level (tops 90 % of all and 90 %
of control mutants, bank 93.3 % and 90 %, ingress 100 % and 95 %). The
tops' survivors are those of run r12-signoff but one: bit 27 of the third
commit queue place of bank 3 stuck at 0 (``u_east.g_bank[3].u_commit_queue.entry[127]``,
draw 11 in the base and 12 in the final). No run put a line whose address
has that bit set through that place where the bench could see it. A better
test, lines of the queue-filling runs at addresses that set and clear every
address bit in every place, has not been written.

5. Own checks and hand-off
--------------------------

The own checks of both revisions (run r13-own) gave the results in the
following table. The flat timing check read the sign-off command's
parasitics of every level.

=========================  ================================  ================================
Check                      Base                              Final
=========================  ================================  ================================
scan chains                PASS, every chain of every level  PASS, every chain of every level
reset X                    PASS                              PASS
unit rules                 PASS, 11 tests                    PASS, 12 tests
flat timing, setup SS      +26.2 ps                          +32.0 ps
flat timing, hold FF       +7.082 ps                         +6.465 ps
utilization                bank 53.41 %, ingress 49.42 %     bank 53.41 %, ingress 55.64 %
top channel, spare sets    12.00 um, 87 sets                 12.00 um, 90 sets
latency                    4 cycles net, 6 gross, 520 lines  4 cycles net, 6 gross, 520 lines
idle power                 7.4 % (1.69 of 22.7 mW)           7.5 % (1.73 of 23.0 mW)
IR drop sum                1.31 % VDD, 1.22 % VSS            1.31 % VDD, 1.22 % VSS
=========================  ================================  ================================

OpenSTA, run with ``scripts/flat_paths.tcl`` on the same netlists and the
sign-off parasitics of these layouts (run r13-flat), gives flat hold at FF of +7.0 ps (base) and +5.3 ps
(final), so both timers agree within 1.2 ps and review case RR-10 is
closed. The hand-off checks of both revisions pass on the views of these
layouts.

6. Not checked
--------------

- DRC ran on 116 of each top's 578 windows of 10 um, as the sign-off
  command draws them; the router's check covers the whole die.
- The bench's traces on the two simulators were compared only by their
  cycle counts, which are equal in every run of both revisions.
- ``make signoff`` from a clean clone was not run on these layouts. The
  levels were built with ``make`` in the working checkout, and CI passed on
  a clean clone.
