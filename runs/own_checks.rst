..
   ============================================================================
   own_checks.rst
   Own sign-off checks, their runs and bad inputs
   ============================================================================

Own sign-off checks
===================

1. Scope
--------

The bridge is signed off by the sign-off command at each of its three levels
(``merge_bank``, placed four times as ``u_bank0`` to ``u_bank3``, ``ingress``
as ``u_ingress``, and the top ``iocb_top``). The project's own scripts cover
what that command does not measure: scan shift through every chain, control
outputs after reset from X, flat timing across the hierarchy, and the targets
of the specification that it does not judge. Each script prints one line
with ``PASS`` or ``FAIL`` and its figure, and exits non-zero on a miss. A
missing input, report section or tool fails the script.

``make own-checks`` runs them all and fails at the end if any failed.
``make signoff`` rebuilds every level of both revisions to GDS, runs the
hand-off check of each revision and the sign-off command on each level of
each revision, each into ``build/signoff/RUN``, and then the own checks of
each revision, the final revision's into ``build/own/final``. ``make own-cases`` runs each script on its bad inputs. The checks use 4 threads.

2. Checks
---------

The scripts and their limits are listed below. Scratch files go to
``build/own``.

==============================  ==============================================  ==================
Script                          Check                                           Limit
==============================  ==============================================  ==================
``scripts/scan_chains.tcl``     Traces each chain from ``scan_out`` back to     every bit exact
                                its ``scan_in`` through scan flops, buffers
                                and inverters, across partition ports, then
                                shifts a random pattern through every chain
                                in shift mode (``scan_en`` = ``test_mode`` =
                                1) with the kit's cell models
``scripts/reset_x.sh``          Runs ``tests/reset_x_tb.sv`` on the RTL from    no unknown sample
                                X: both resets at their minimum length, then
                                each alone, with APB accesses between. Every
                                valid and ready output, ``s_bvalid``,
                                ``m_wlast``, ``apb_pready`` and
                                ``apb_pslverr`` is sampled once its reset has
                                acted
``scripts/unit_rules.sh``       Runs every test of the revision's testbench     no breach, and
                                on the RTL with ``tb/iocb_tb_rules.sv`` bound   idle intervals and
                                to each clock gate and register file macro:     RAM writes judged
                                every gate closed in idle intervals
                                (Specification, Clock Gating), every macro
                                write with a nonzero mask and every macro
                                clock edge with its enable (Memories)
``scripts/flat_timing.tcl``     Links the top with every partition's routed     0 ps setup and
                                netlist, reads each copy's parasitics by        hold slack
                                instance path, and times ``func`` and
                                ``shift`` at SS and at FF
``scripts/utilization.tcl``     Routed utilization (cells, taps and macros      bank 54 %,
                                over the core), SLVT share of the level's       ingress 50 % (58 %
                                cells, and at the top the widest margin or      final), SLVT 25 %,
                                channel between partitions and die edge         12 um
``scripts/latency.tcl``         ``snoop_to_aw_max_cycles`` of the testbench's   5 cycles
                                ``latency`` and ``sustained`` runs on the RTL
``scripts/idle_power.tcl``      Standard-cell power of the ``idle`` window      15 %
                                against the ``sustained`` window, from the
                                activity of each run on the final netlists,
                                with parasitics, register files left out
``scripts/ir_sum.tcl``          Static drop of the top plus the worse           3 % per rail
                                partition for each rail, from each level's
                                sign-off report, with 2.5 mW per register file
``scripts/drc_gaps.py``         Every gap under 31 nm on M1 to M3 over the      rules S.1 to S.6
                                whole GDS of the top, partitions included,      of the ASAP7 design
                                held to the tip and corner rules of the         rule manual, section
                                ASAP7 design rule manual (``drc_gaps.rst``)     *M1-M3 Design Rules*
==============================  ==============================================  ==================

Parasitics come from the sign-off run of a level once it has been made
(``build/signoff/LEVEL/parasitics``). Until then ``scripts/extract.tcl``
extracts the routed database into ``build/own/parasitics``. The kit has one
set of extraction rules, so maximum and minimum RC are the same file.

3. Results on the current design
--------------------------------

The latest results are those of run r14-own, with the check ``drc_gaps``,
on the layouts of commit ``7cff5ea`` (``drc_gaps.rst``, section 6). The
tables below are run r12-own.

The checks were run by ``make own-checks`` for each revision (run r12-own)
on the layouts with spare cells of run r12-layout (commit ``29e5c6d``),
with the parasitics of the sign-off runs r12-signoff. This is not a release
run; release 1.1's results are in ``release_1_1.rst``. The flat timing check
now reads the top's SPEF first and counts only drivers with a load, and the
scan check traces clock inverters (``flat_timers.rst``). The results of the
base revision are listed below.

=======================  ======  ================================================================
Check                    Result  Figure
=======================  ======  ================================================================
scan, ``merge_bank``     PASS    4 chains of 1458 to 1459 flops, 1715 cycles each
scan, ``ingress``        PASS    4 chains of 1275 to 1276 flops, 1532 cycles each
scan, ``iocb_top``       PASS    24 chains of 91 to 1737 flops, 1993 cycles each (``10_eco.v``)
reset from X             PASS    0 unknown control samples
unit rules               PASS    11 tests, 485 idle intervals and 57,070 RAM writes judged, every gate closed from the first idle cycle
flat timing, func SS     PASS    setup +73.1 ps, hold +20.721 ps
flat timing, func FF     PASS    setup +300.0 ps, hold +0.231 ps
flat timing, shift SS    PASS    setup +773.4 ps, hold +20.721 ps
flat timing, shift FF    PASS    setup +1018.9 ps, hold +0.231 ps
utilization, bank        PASS    53.08 %, SLVT 0.0 % of 24472 cells, 18 whole spare sets, reach 34.9 um
utilization, ingress     PASS    49.42 %, SLVT 0.0 % of 23172 cells, 18 whole spare sets, reach 28.7 um
utilization, top         PASS    widest margin 12.00 um, SLVT 0.0 % of 30098 cells, 83 whole spare sets, reach 22.4 um, revision ties side by side, metal revision 0
latency                  PASS    worst 4 cycles over 517 lines of 2 runs
idle power               PASS    1.480 mW against 22.500 mW, 6.6 %
IR drop sum              PASS    VDD 1.30 % (top 0.92 + partition 0.39), VSS 1.21 % (top 0.83 + partition 0.38)
=======================  ======  ================================================================

The spare flops, 173 in the base revision's flat design, are clocked in
every cycle, which raised the idle power from 0.880 mW (4.1 %) at release
1.1. The flat hold at FF of +0.231 ps, on the input ``snp0_acready``, is
open as review case RR-10. The results of the final revision are listed
below. Its first run failed the scan check on a clock inverter that the
final top's repair had put into chain 21, which the script did not yet
trace, and the summary passed in spite of that failure, because ``cat``
could take SIGPIPE in the pipe that looked for failures. Both were mended
and the scan check of the final top was run again.

=======================  ======  ================================================================
Check                    Result  Figure
=======================  ======  ================================================================
scan, ``ingress``        PASS    4 chains of 1389 to 1390 flops, 1646 cycles each
scan, ``iocb_top``       PASS    24 chains of 91 to 1737 flops, 1993 cycles each (``10_eco.v``)
reset from X             PASS    0 unknown control samples
unit rules               PASS    12 tests, 581 idle intervals and 61,980 RAM writes judged, every gate closed from the first idle cycle, the meter gate while its buckets are full
flat timing, func SS     PASS    setup +32.0 ps, hold +28.233 ps
flat timing, func FF     PASS    setup +284.2 ps, hold +7.404 ps
flat timing, shift SS    PASS    setup +796.6 ps, hold +28.233 ps
flat timing, shift FF    PASS    setup +1017.8 ps, hold +7.404 ps
utilization, ingress     PASS    55.64 % against 58 %, SLVT 0.0 % of 26349 cells, 18 whole spare sets, reach 27.5 um
utilization, top         PASS    widest margin 12.00 um, SLVT 0.0 % of 27311 cells, 89 whole spare sets, reach 22.7 um, metal revision 0
latency                  PASS    worst 4 cycles over 517 lines of 2 runs
idle power               PASS    1.550 mW against 22.800 mW, 6.8 %
IR drop sum              PASS    VDD 1.30 % (top 0.92 + partition 0.39), VSS 1.21 % (top 0.83 + partition 0.38)
=======================  ======  ================================================================

Total negative slack was 0 in every flat timing row.

4. Bad inputs
-------------

Each script was seen to fail on a bad input made from the routed bank or
from the RTL by the files in ``tests/cases``. ``make own-cases`` ran every
case again at commit ``f300b62``, on the layouts of the first release run,
and each failed as it must (868 s). It ran them once more at commit
``21dfb33``, with the testbench of release 1.1 and the bank layout of release
1.0, and each failed as it must again (about 680 s). At commit ``9b58f74``,
on the layouts with spare cells, every case failed as it must (run
r12-cases, 33 minutes on a shared machine), but the case with a revision
tie moved apart was read from a layout left by an earlier run: the fixed
tie refused the move, and the script went on. The cases now remove their
bad layout first and count as missed if it is not made again; that case
was made again and failed as it must. The three cases of ``drc_gaps_edit.py`` were added with that check and run
by hand on the bank of run r14-layout, each with the command that ``make
own-cases`` gives it; the whole of ``make own-cases`` was not run again. The
cases and the lines that the scripts printed are listed below. The three regulator cases edit a copy of
the final revision's meters, and the unit rules check fails on them because
the testbench's regulator run fails.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Line printed
   * - ``scan_enable_cut.sed``, one scan flop's SE tied low
     - ``scan_chains merge_bank: FAIL 128 bits wrong over 4 chains``
   * - ``scan_chain_open.sed``, one scan input tied low
     - ``scan_chains merge_bank: FAIL chain 1: \reset_n$_DFF_P_ (SDFHx2_ASAP7_75t_R) in merge_bank has SI tied to 1'b0``
   * - ``reset_gate_closed.sed``, clock gates not opened by reset (the case of DR-5)
     - ``reset_x iocb_top: FAIL 909 unknown control samples after reset``
   * - ``spef_heavy.awk``, every capacitance eight times over
     - ``flat_timing merge_bank func SS: FAIL setup WNS -1661.3 ps TNS -2393291.5 ps, hold WNS -42.3 ps TNS -459.2 ps``
   * - ``utilization_crowded.tcl``, 9,000 SLVT buffers added to the bank
     - ``utilization merge_bank: FAIL utilization 60.62 % (limit 54 %, base), SLVT 26.9 % of 33472 cells (limit 25 %)``
   * - ``utilization_spares.tcl``, the NOR2 of the bank's spare set 3 removed
     - ``utilization merge_bank: FAIL ... spares 17 sets of 18 ...``, set 3 not whole
   * - ``utilization_spares.tcl``, a spare output driving another spare's input
     - ``utilization merge_bank: FAIL ... spares 16 sets of 18 ...``, ``output spare_3_4/Y is connected``, ``input spare_4_4/A not on spare_4_low``
   * - ``utilization_spares.tcl``, a metal revision high tie moved 20 um away
     - ``utilization iocb_top: FAIL ... over: ties of u_registers.g_metal_revision\[2\].u_bit.u_tie_low apart``
   * - ``spef_ports_lost.awk``, the bank's port nets taken out of its SPEF
     - ``flat_timing iocb_top func SS: FAIL 2 loaded drivers without all their parasitics, such as u_core_reset_sync.u_mode/Y clk_partitions_buffer/Y``
   * - ``latency_six_cycles.sed``, the latency run's log with 6 cycles
     - ``latency iocb_top: FAIL worst 6 cycles over 182 lines of 1 runs (limit 5)``
   * - ``latency_no_figure.sed``, the latency run's log without its figure
     - ``latency iocb_top: FAIL no snoop_to_aw_max_cycles in build/own/cases/latency/latency_no_figure.log``
   * - the idle window read from the sustained run's dump
     - ``idle_power merge_bank: FAIL idle 1.840 mW against sustained 2.200 mW, ratio 83.6 % (limit 15 %)``
   * - ``drc_gaps_edit.py corner``, an M3 wire end 19.7 nm corner to corner from another M3 wire, across cells
     - ``drc_gaps: FAIL 1 gaps under their rule on M1 to M3 (M3.S.6 1)``
   * - ``drc_gaps_edit.py tip_side``, an M3 wire 21 nm beside the 28 nm side of a supply via's M3
     - ``drc_gaps: FAIL 1 gaps under their rule on M1 to M3 (M3.S.2 1)``
   * - ``drc_gaps_edit.py tip_tip``, two M2 wire ends 20 nm apart
     - ``drc_gaps: FAIL 1 gaps under their rule on M1 to M3 (M2.S.4 1)``
   * - ``ir_sum``, drops of 0.9 % at the top and 2.3 % in the bank on VDD
     - ``ir_sum iocb_top: FAIL VDD 3.20 % (top 0.90 + partition 2.30), VSS 2.90 % (top 0.80 + partition 2.10), limit 3.0 %``
   * - ``rules_bank_root_enable.sed``, a term of the bank's root gate enable held at 1
     - ``unit-rules: FAIL 11 of 11 tests``, the bank's root gate open in idle cycle 1
   * - ``rules_bank_inputs_active.sed``, the bank's input activity term held at 1
     - ``unit-rules: FAIL 11 of 11 tests``
   * - ``rules_commit_candidate.sed``, the commit candidate term held at 1
     - ``unit-rules: FAIL 11 of 11 tests``, ``u_table_gate`` open
   * - ``rules_table_enable_bank3.sed``, ``beat_write`` held at 1 in ``u_bank3`` only
     - ``unit-rules: FAIL 11 of 11 tests``, only ``u_bank3.u_entry_table.u_table_gate`` open
   * - ``rules_root_test_enable.sed``, the test enable of ``u_bank1.u_root_gate`` tied high
     - ``unit-rules: FAIL 11 of 11 tests``
   * - ``rules_ram_high_empty_mask.sed``, the high macro written with an all-zero mask
     - ``unit-rules: FAIL 10 of 11 tests``, high macro written with an empty mask (the ``idle`` test writes full lines only)
   * - ``regulator_rates_swapped.sed``, the final meters' committed bucket refilled at the excess rate
     - ``unit-rules: FAIL 1 of 12 tests``, the regulator run: ``1472 green bytes in 3000 cycles at 1 byte per cycle``
   * - ``regulator_excess_doubled.sed``, the excess bucket refilled with eight cycles of its rate
     - ``unit-rules: FAIL 1 of 12 tests``, the regulator run: ``group 3 sent 384 green and 384 yellow bytes in 586 cycles since its setting, over its tokens``
   * - ``regulator_rate_of_next_group.sed``, the committed refill taking the next group's rate
     - ``unit-rules: FAIL 1 of 12 tests``, the regulator run: ``0 green bytes in 3000 cycles at 1 byte per cycle``

In the reset case the first unknown output is ``m_wlast``, 40 ns after the
start, when the core reset has run its 32 cycles:

.. code-block:: text

   40.000 ns: core control outputs 00000000000x0 (s_awready .. m_bready)
   RESET_X FAIL 909 unknown samples

In the scan case with one flop held out of shift, chain 1 loses the bits that
cross that flop:

.. code-block:: text

   chain 1: bit 1 left as 1
   chain 1: bit 2 left as 1
   SHIFT FAIL 128 errors

Holding the bank's root clock gate open (``power_gates_open.sed``) raised
its idle power from 0.130 mW to 0.299 mW, a ratio of 13.6 %, which is still
within the limit, so that case does not fail. Holding every gate open broke
the bank's function, since its group gates capture data. The idle power
check was therefore shown failing with a mixed-up dump instead.

The missing figure was first shown with the ``idle`` run's log, which then
had no latency figure. The testbench now measures the lines of its start-up
sequence in every run, so that log passed (4 cycles over 4 lines), and the
case was made again by deleting the figure from the latency run's log.

5. Open items
-------------

The final top's flat hold margin at FF, +4.443 ps (section 3), is the
smallest of the design.
