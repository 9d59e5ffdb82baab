..
   ============================================================================
   release_1_1.rst
   Release run of both revisions, worst paths, flat timing and clock
   insertion of release 1.1
   ============================================================================

Release 1.1
===========

1. Release run
--------------

Release 1.1 is the block at commit ``fe1d16e``. The release run was ``make
signoff RELEASE=1`` in a clean clone of that commit, with the locked limits
beside it and an empty build folder. It laid out every level of both
revisions from the RTL, judged each with ``signoff run --release``, where an
open item fails, and ran the own checks of both revisions.
``signoff/pending`` is empty. The run took 221 minutes, from 17:32 to
21:13, and its summary was:

.. code-block:: text

   build-base: PASS (11 min)
   build-final: PASS (9 min)
   run-merge_bank: SIGNOFF PASS merge_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (21 min)
   run-ingress-base: SIGNOFF PASS ingress-base: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults (20 min)
   run-iocb_top-base: SIGNOFF PASS iocb_top-base: 30 passed; not applicable: frozen, antenna, rebuilt, faults (154 min)
   run-ingress-final: SIGNOFF PASS ingress-final: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults (19 min)
   run-iocb_top-final: SIGNOFF PASS iocb_top-final: 31 passed; not applicable: antenna, rebuilt, faults (158 min)
   own-base: PASS (11 min)
   own-final: PASS (11 min)
   signoff: PASS, both revisions signed off

Every level of both revisions gave SIGNOFF PASS at the release bars, and
every own check passed, so release 1.1 is declared at this commit. The tops
took 154 and 158 minutes, against 73 and 70 in release 1.0. Most of it was
the routing check (9,238 and 9,478 s): the router's rule checker found 43
and 36 markers at its first tile size, none of which showed again at the
second, so every strip of each top was checked twice. The timing runs of
sections 5 and 6 and the hand-off checks of section 8 also shared the
machine with the release run for part of its time.

2. Changes since release 1.0
----------------------------

Release 1.0 is commit ``6243ec9``. Release 1.1 changes no RTL, no
constraint and no layout script or setting. Its changes are in the
testbench, the Interface document and the records:

- the latency conditions of the document *I/O Coherency Bridge Interface*,
  section *Latency*, count the cycles in which a line waits for a place in
  its bank's two-place commit queue, a case that ``refills`` seed 1 showed
  they missed. The limit of five cycles and the design target of four are
  unchanged (``latency_commit_queue.rst``)
- ``test=latency`` builds that case from the pins in ten sets of three
  lines of one bank, and fails unless a line meets the conditions only
  through the new one (``FIGURE snoop_to_aw_queued_lines``, 8 in every run
  of this release)
- the testbench gives one trace on both simulators: four ordering faults in
  it were removed, and every run gives the same cycle count on both
  (``bench_simulators.rst``)
- the clusters write their changed lines back at the end of every phase,
  the image check compares every line, and the system cache model follows
  each write from its AW to its downstream B (``bench_write_back.rst``)
- the clock gate closing rule of the unit rules check takes a core reset to
  end at the fourth ``clk`` edge after ``rst_n`` rises, the edge that arms
  the register file (``bench_simulators.rst``, section 4)
- ``bench_refills.rst`` names its folders by placeholders, and the design
  review table has the cases RR-1 to RR-7 of this release

Since the RTL did not change, no level was laid out anew as a change. To
show that, the layouts of commit ``6243ec9`` were built again in another
clean clone (run r10-layout: ``make gds-merge_bank gds-ingress
views-merge_bank views-ingress gds-iocb_top``, then ``make final-top``), and
compared with those of the release run. Every routed and placed DEF
(``6_detail_place``, ``9_fill``, ``10_eco`` and ``final`` of the bank, of
both ingress revisions and of both tops), every GDS and every routed netlist
was equal byte for byte. The cells, nets, timing, utilization and power of
every level are therefore those of release 1.0, and no equivalence proof of
a changed netlist was needed.

3. Sign-off figures
-------------------

The main figures of the release run are given in the following table. Setup
is at SS with 5% derates and 40 ps uncertainty, hold is the worst of SS, TT
and FF with 8 ps, and the IR drop is on VDD. Timing, cells and DRC equal
those of release 1.0. Power is computed on the bench's workload, which the
changed testbench moved, and the IR drop at that power: every level's power
is 0.1 to 0.4% lower than in release 1.0, and the IR drop stays within
0.01 point.

=====================  ========  ========  =========  ============  ========  ========
Level                  Setup     Hold      IR drop    Placed cells  Power     DRC
=====================  ========  ========  =========  ============  ========  ========
``merge_bank``         +51.2 ps  +8.9 ps   0.39 %     24,623        7.98 mW   0
``ingress``, base      +54.7 ps  +9.0 ps   0.15 %     23,463        4.78 mW   0
``ingress``, final     +31.2 ps  +10.6 ps  0.12 %     26,260        5.11 mW   0
``iocb_top``, base     +44.9 ps  +8.4 ps   0.91 %     27,002        40.12 mW  0
``iocb_top``, final    +22.8 ps  +8.1 ps   0.91 %     29,771        40.59 mW  0
=====================  ========  ========  =========  ============  ========  ========

These lines are from the final top's run:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 148 s
           note: timed by the project's Liberty views as given, not flat: ingress, merge_bank
   PASS  gatesim      24 of 24 items passed, 2254 s
   PASS  drc          3 of 3 items passed, 4366 s
           note: the deck ran on 116 of the die's 578 windows; --seed draws others
   PASS  routing      6 of 6 items passed, 9478 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  goals        20 of 20 items passed, 0 s
   PASS  record       67 of 67 items passed, 0 s

The run ``test=refills +seed=2`` of the base top's bench ended with these
lines:

.. code-block:: text

   write-back: 188 changed lines evicted, 195 in all
   system cache: 499 lines equal to the reference
   refills: 922 fills, 744 held (longest 8156 cycles), 132 and 142 lines changed, 68 changed copies merged

4. Worst paths
--------------

The excerpts below are from the sign-off timing reports of the release run,
``timing/func/SS/setup.rpt`` and ``timing/func/FF/hold.rpt`` of each level's
run folder, cut to the data path and the lines that decide the slack. Times
are in ns, as the reports give them. The shift mode's worst paths at FF are
the same paths with the same slack, and the shift mode's setup is relaxed
by its 10 ns period.

Port budgets count from a reference register whose clock arrival is
nearest the mean of the level's registers (the sign-off command's
``at_mean_arrival``). A partition's inputs have 710 ps of the 1250 ps period
outside it (56.8%), and its outputs 910 ps (72.8%). The top's snoop inputs
have 680 ps outside (54.4%). Every input's minimum delay is 0, counted from
the same reference, so an input path can need hold buffers.

4.1 Merge bank
~~~~~~~~~~~~~~

Setup at SS, +51.2 ps, from the input ``wd_entry[2]`` to
``u_write_port.g_slot[0].hit_q[21]``:

.. code-block:: text

                    0.0338    0.0010    0.4057 ^ u_entry_table.g_entry[1].pred_trk_q[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                              0.7100    1.1157 ^ input external delay
     1    0.6627    0.0113    0.0026    1.1183 ^ wd_entry[2] (in)
     1    0.5356    0.0105    0.0246    1.1429 ^ hold4587/Y (BUFx2_ASAP7_75t_R)
     1    0.6287    0.0110    0.0247    1.1675 ^ hold4588/Y (BUFx2_ASAP7_75t_R)
     1    0.5865    0.0108    0.0247    1.1923 ^ hold5363/Y (BUFx2_ASAP7_75t_R)
     5    3.6462    0.0329    0.0357    1.2280 ^ input1710/Y (BUFx2_ASAP7_75t_R)
     2    1.6620    0.0168    0.0446    1.2726 ^ hold4569/Y (BUFx4_ASAP7_75t_R)
     5    3.1045    0.0357    0.0254    1.2980 v _22902_/Y (INVx1_ASAP7_75t_R)
     8    5.0025    0.0691    0.0399    1.3379 ^ _22908_/Y (NOR2x1_ASAP7_75t_L)
     2    1.7095    0.0380    0.0676    1.4055 ^ _22926_/Y (AND4x1_ASAP7_75t_R)
     1    0.5760    0.0115    0.0348    1.4403 ^ hold2286/Y (BUFx2_ASAP7_75t_R)
     3    1.7440    0.0188    0.0293    1.4696 ^ hold2287/Y (BUFx2_ASAP7_75t_R)
                    0.0188    0.0001    1.4698 ^ u_write_port.g_slot[0].hit_q[21]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                    0.0238    0.0001    1.5949 ^ u_write_port.g_slot[0].hit_q[21]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                             -0.0400    1.5549   clock uncertainty
                             -0.0340    1.5209   library setup time
                                        0.0512   slack (MET)

The budget starts at the reference register's clock, 405.7 ps. Of the
354.1 ps inside the bank, six buffers that the flow's hold repair placed for
the input's minimum delay of 0 take 182.7 ps, and the match logic (an
inverter, a NOR2 with a fanout of 8 and an AND4) takes 132.9 ps. The capturing register sits behind its slot's clock
gate and is clocked at 344.9 ps, 60.8 ps before the reference, which costs
the path that much of its budget.

Hold at FF, +8.9 ps, on the scan path from
``u_write_port.g_slot[2].hit_q[12]`` to ``u_write_port.g_slot[1].hit_q[12]``
(QN to SI, no cell between):

.. code-block:: text

                    0.0124    0.0006    0.1851 ^ u_write_port.g_slot[2].hit_q[12]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     2    1.2180    0.0160    0.0360    0.2211 v u_write_port.g_slot[2].hit_q[12]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                    0.0160    0.0001    0.2212 v u_write_port.g_slot[1].hit_q[12]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                    0.0154    0.0016    0.2105 ^ u_write_port.g_slot[1].hit_q[12]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                              0.0080    0.2185   clock uncertainty
                             -0.0127    0.2058   clock reconvergence pessimism
                              0.0064    0.2123   library hold time
                                        0.0089   slack (MET)

The launching and capturing registers sit behind the clock gates of two
write slots, and the capture clock comes 25.4 ps after the launch clock. The
clock-to-QN delay of 36 ps less that skew, the 8 ps uncertainty and the hold
time leaves 8.9 ps. The flow's hold repair stops at its margin, so the
worst hold paths of every level lie between 8 and 11 ps.

4.2 Ingress, base revision
~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup at SS, +54.7 ps, from the input ``snp1_crvalid`` to
``u_snoop.same_head``:

.. code-block:: text

                    0.0280    0.0007    0.4113 ^ u_tracker.slot_resp[19][1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                              0.7100    1.1213 v input external delay
     1    0.5908    0.0107    0.0020    1.1233 v snp1_crvalid (in)
     2    2.3860    0.0166    0.0261    1.1494 v input1227/Y (BUFx2_ASAP7_75t_L)
     3    3.8170    0.0241    0.0331    1.1824 v _26768_/Y (AND2x2_ASAP7_75t_L)
     3    1.7065    0.0170    0.0143    1.1968 ^ _26769_/Y (INVx2_ASAP7_75t_L)
     4    2.8483    0.0243    0.0302    1.2270 ^ _26807_/Y (AND2x2_ASAP7_75t_L)
    13    7.5909    0.0517    0.0452    1.2722 ^ _26808_/Y (OR2x2_ASAP7_75t_L)
     5    2.5993    0.0343    0.0267    1.2989 v _26810_/Y (INVx1_ASAP7_75t_L)
     2    1.8216    0.0262    0.0483    1.3472 v _26813_/Y (AO32x1_ASAP7_75t_L)
     1    0.9300    0.0136    0.0352    1.3825 v remap1929/Y (XOR2x2_ASAP7_75t_L)
     1    0.5114    0.0162    0.0376    1.4200 v remap1930/Y (OR4x1_ASAP7_75t_L)
     1    0.6074    0.0200    0.0445    1.4646 v _31585_/Y (OR5x1_ASAP7_75t_L)
     1    0.5411    0.0133    0.0114    1.4760 ^ _31586_/Y (INVx1_ASAP7_75t_L)
                    0.0133    0.0000    1.4760 ^ u_snoop.same_head$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                    0.0328    0.0026    1.5990 ^ u_snoop.same_head$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                             -0.0400    1.5590   clock uncertainty
                             -0.0282    1.5308   library setup time
                                        0.0547   slack (MET)

The budget starts at 411.3 ps. Inside the partition the path is logic, 11
stages and 354.7 ps, with no hold buffer: the CR handshake of port 1 goes
through an OR2 with a fanout of 13, and the path ends in an XOR2, an OR4 and
an OR5 (117.4 ps) ahead of ``same_head``. The capturing register sits
behind the snoop gate and is clocked at 349.0 ps, 62.3 ps before the
reference.

Hold at FF, +9.0 ps, on the scan path from ``u_snoop.u_queue0.acvalid`` to
``u_snoop.u_queue0.g_entry[3].data[38]``:

.. code-block:: text

                    0.0163    0.0007    0.1847 ^ u_snoop.u_queue0.acvalid$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     3    2.5848    0.0207    0.0339    0.2186 v u_snoop.u_queue0.acvalid$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                    0.0207    0.0001    0.2188 v u_snoop.u_queue0.g_entry[3].data[38]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                    0.0122    0.0009    0.2156 ^ u_snoop.u_queue0.g_entry[3].data[38]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                              0.0080    0.2236   clock uncertainty
                             -0.0186    0.2050   clock reconvergence pessimism
                              0.0048    0.2098   library hold time
                                        0.0090   slack (MET)

The capture register is behind the entry's own gate, one gate deeper than
the launch register, and is clocked 30.9 ps later.

4.3 Ingress, final revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup at SS, +31.2 ps, from the input ``snp1_crvalid`` to
``u_snoop.snp_valid[5]``:

.. code-block:: text

                    0.0353    0.0009    0.3970 ^ u_tracker.slot_id[17][7]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                              0.7100    1.1070 v input external delay
     1    0.5834    0.0107    0.0020    1.1090 v snp1_crvalid (in)
     2    1.7369    0.0165    0.0319    1.1409 v input1285/Y (BUFx2_ASAP7_75t_R)
     1    0.5720    0.0106    0.0307    1.1717 v hold3481/Y (BUFx2_ASAP7_75t_R)
     2    2.3888    0.0198    0.0342    1.2059 v hold3482/Y (BUFx2_ASAP7_75t_R)
     4    3.5151    0.0652    0.0374    1.2433 ^ _26748_/Y (NAND2x1_ASAP7_75t_R)
     8    4.5887    0.0339    0.0464    1.2898 ^ _26758_/Y (OR2x2_ASAP7_75t_L)
    11    5.8294    0.0552    0.0371    1.3268 v _26761_/Y (INVx1_ASAP7_75t_L)
     3    1.8093    0.0253    0.0529    1.3798 v remap4370/Y (AO32x1_ASAP7_75t_L)
     2    0.9276    0.0209    0.0190    1.3988 ^ _26764_/Y (INVx1_ASAP7_75t_R)
     2    1.1366    0.0282    0.0437    1.4425 ^ _26765_/Y (AO32x1_ASAP7_75t_R)
     1    0.6845    0.0218    0.0407    1.4832 ^ _26778_/Y (AND3x1_ASAP7_75t_R)
                    0.0218    0.0001    1.4832 ^ u_snoop.snp_valid[5]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
                    0.0294    0.0006    1.5864 ^ u_snoop.snp_valid[5]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                             -0.0400    1.5464   clock uncertainty
                             -0.0320    1.5144   library setup time
                                        0.0312   slack (MET)

The budget starts at 397.0 ps. Two hold buffers take 65.0 ps, and the logic
of the valid update, seven stages with two AO32 cells, takes 277.3 ps. The capture
register is clocked at 336.4 ps, 60.6 ps before the reference.

Hold at FF, +10.6 ps, on the scan path from
``u_snoop.u_queue1.g_entry[1].data[7]`` to
``u_snoop.u_queue1.g_entry[0].data[7]``:

.. code-block:: text

                    0.0110    0.0006    0.1764 ^ u_snoop.u_queue1.g_entry[1].data[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     2    1.1434    0.0155    0.0353    0.2118 v u_snoop.u_queue1.g_entry[1].data[7]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                    0.0155    0.0001    0.2118 v u_snoop.u_queue1.g_entry[0].data[7]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                    0.0135    0.0017    0.2088 ^ u_snoop.u_queue1.g_entry[0].data[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                              0.0080    0.2168   clock uncertainty
                             -0.0216    0.1952   clock reconvergence pessimism
                              0.0060    0.2012   library hold time
                                        0.0106   slack (MET)

The two registers are behind the gates of two queue entries, and the
capture clock comes 32.4 ps after the launch clock.

4.4 Top, base revision
~~~~~~~~~~~~~~~~~~~~~~

Setup at SS, +44.9 ps, from the input ``snp1_cdvalid`` to the enable of
``u_north.u_root_gate.u_icg_copy1``, one of the four copies of the north
port's root clock gate:

.. code-block:: text

                    0.0312    0.0004    0.5644 ^ u_south.u_aw_slice.main_data[48]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                              0.6800    1.2444 v input external delay
     1    1.2954    0.0141    0.0045    1.2489 v snp1_cdvalid (in)
     2    4.7024    0.0135    0.0230    1.2719 v input4516/Y (BUFx6f_ASAP7_75t_L)
     1    1.1550    0.0140    0.0135    1.2854 ^ remap5664/Y (NOR2x2_ASAP7_75t_L)
     1    0.6760    0.0119    0.0094    1.2948 v remap5666/Y (NAND2x1_ASAP7_75t_L)
     1    2.3944    0.0270    0.0531    1.3479 v _15561_/Y (OR4x2_ASAP7_75t_L)
     4   17.5737    0.0224    0.0294    1.3773 v rebuffer5911/Y (BUFx12f_ASAP7_75t_L)
                    0.0291    0.0066    1.3839 v u_north.u_root_gate.u_icg_copy1/ENA (ICGx1_ASAP7_75t_R)
     2   17.0323    0.0358    0.0569    1.5073 ^ clkbuf_leaf_2_clk/Y (BUFx12_ASAP7_75t_R)
                    0.0543    0.0128    1.5201 ^ u_north.u_root_gate.u_icg_copy1/CLK (ICGx1_ASAP7_75t_R)
                             -0.0400    1.4801   clock uncertainty
                             -0.0513    1.4288   library setup time
                                        0.0449   slack (MET)

The budget starts at the reference register's clock, 564.4 ps. The path
inside the top is short, 139.5 ps: the input buffer, a NOR2 and a NAND2 of
the handshake, the OR4 that collects the port's requests (53.1 ps), and a
BUFx12f that drives the four copies of the gate (17.6 fF, 29.4 ps). What
limits it is the gate's clock, not its logic. A root gate stands at the head
of its port's branch, and the registers that it gates are clocked through
its output and the buffers behind it, so the gate is clocked at 270.1 ps,
294.3 ps before the reference. The budget
leaves it 1250 - 680 - 294.3 = 275.7 ps, less 40 ps of uncertainty and
51.3 ps of the gate's setup time: 184.4 ps for a path of 139.5 ps.

Hold at FF, +8.4 ps, on the scan path from
``u_east.g_bank[2].u_commit_queue.entry1[14]`` to
``u_east.u_aw_slice.main_data[16]``:

.. code-block:: text

                    0.0131    0.0004    0.2611 ^ u_east.g_bank[2].u_commit_queue.entry1[14]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     2    1.5452    0.0181    0.0377    0.2988 v u_east.g_bank[2].u_commit_queue.entry1[14]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                    0.0181    0.0001    0.2989 v u_east.u_aw_slice.main_data[16]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                    0.0135    0.0003    0.3020 ^ u_east.u_aw_slice.main_data[16]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                              0.0080    0.3100   clock uncertainty
                             -0.0251    0.2849   clock reconvergence pessimism
                              0.0056    0.2905   library hold time
                                        0.0084   slack (MET)

The registers are behind the commit queue's and the AW slice's gates, and
the capture clock comes 40.9 ps after the launch clock, of which the common
part of the two branches takes back 25.1 ps as reconvergence pessimism.

4.5 Top, final revision
~~~~~~~~~~~~~~~~~~~~~~~

Setup at SS, +22.8 ps, from the input ``snp0_crvalid`` to the enable of
``u_north.u_root_gate.u_icg_copy2``:

.. code-block:: text

                    0.0158    0.0002    0.6943 ^ u_north.u_router.u_tags1.g_entry[4].g_used.tag[4]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                              0.6800    1.3743 v input external delay
     1    1.4268    0.0148    0.0049    1.3792 v snp0_crvalid (in)
     2    2.2715    0.0095    0.0212    1.4004 v input4291/Y (BUFx6f_ASAP7_75t_L)
     2    2.5433    0.0317    0.0724    1.4728 v remap5710/Y (OR5x2_ASAP7_75t_L)
     2   10.8120    0.0250    0.0315    1.5043 v rebuffer5979/Y (BUFx6f_ASAP7_75t_L)
                    0.0266    0.0036    1.5079 v u_north.u_root_gate.u_icg_copy2/ENA (ICGx1_ASAP7_75t_R)
     1    1.4687    0.0130    0.0385    1.6243 ^ clkbuf_leaf_0_clk/Y (BUFx12_ASAP7_75t_R)
                    0.0130    0.0001    1.6245 ^ u_north.u_root_gate.u_icg_copy2/CLK (ICGx1_ASAP7_75t_R)
                             -0.0400    1.5845   clock uncertainty
                             -0.0537    1.5308   library setup time
                                        0.0228   slack (MET)

The budget starts at 694.3 ps, the final top's deeper tree. The path is
133.6 ps, of which the OR5 that collects the port's requests takes 72.4 ps.
The gate is clocked at 374.5 ps, 319.8 ps before the reference, and the
budget leaves it 1250 - 680 - 319.8 - 40 - 53.7 = 156.5 ps. The final top's
reference is clocked 129.9 ps later than the base top's, and the gate only
104.4 ps later, so the final path has 22.1 ps less though its logic is
5.9 ps shorter.

Hold at FF, +8.1 ps, on the scan path from
``u_east.g_bank[3].u_commit_queue.entry1[38]`` to
``u_east.u_aw_slice.main_data[23]``, the same kind of hop as in the base
top:

.. code-block:: text

                    0.0143    0.0007    0.3282 ^ u_east.g_bank[3].u_commit_queue.entry1[38]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     2    1.6413    0.0186    0.0384    0.3665 v u_east.g_bank[3].u_commit_queue.entry1[38]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                    0.0186    0.0001    0.3666 v u_east.u_aw_slice.main_data[23]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
                    0.0113    0.0006    0.3777 ^ u_east.u_aw_slice.main_data[23]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                              0.0080    0.3857   clock uncertainty
                             -0.0320    0.3536   clock reconvergence pessimism
                              0.0049    0.3585   library hold time
                                        0.0081   slack (MET)

The capture clock comes 49.5 ps after the launch clock, 32.0 ps of it taken
back as reconvergence pessimism.

4.6 What limits the tops' setup paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In both tops the worst setup path is a snoop handshake input into a copy of
the north port's root clock gate. The gate must open in the cycle of the
handshake, so its enable comes from the input through two or three gates,
and no register can stand between. The budget of 680 ps counts from the
registers' mean clock arrival, which lies at the end of the tree, while the
gate stands at the head of its branch, about 0.3 ns earlier. The tree's
insertion delay therefore comes off the enable path's time in full. The
four copies of the gate, made by the flow, share the load of the branch, and
each copy's enable is driven by one rebuffer. These paths keep +44.9 ps and
+22.8 ps at sign-off, and no change was made (review case RR-6).

5. Flat timing
--------------

The own check ``flat_timing`` reads every level's routed netlist with the
sign-off command's parasitics of each level, each partition's on every copy
of it, and times the flat top in the layout tool's timer
(``own_checks.rst``). In the release run it gave the following figures:

=====================  ===========================  ===========================
Flat timing            Base                         Final
=====================  ===========================  ===========================
func, SS               setup +66.4, hold +26.034    setup +36.4, hold +26.129
func, FF               setup +290.4, hold +8.405    setup +293.4, hold +4.443
shift, SS              setup +759.8, hold +26.034   setup +757.3, hold +26.129
shift, FF              setup +1012.2, hold +8.405   setup +1011.0, hold +4.443
=====================  ===========================  ===========================

These equal the figures of release 1.0, in ps, with no negative slack
anywhere.

``scripts/flat_paths.tcl``, which is not a check, times the same flat
design and reports its worst path, a named path, the wiring of named nets
and the clock arrival at every register. It was run in the layout tool
and in OpenSTA 3.1.0, on one thread each, in functional mode at SS and FF,
on the layouts and sign-off parasitics of the release run (run rel11-flat),
with commands of this form, where ``LAYOUT_TOOL`` is the layout tool that
``tools/tools.mk`` names and ``OUT`` the release run's sign-off folder:

.. code-block:: text

   LEVEL=iocb_top MODE=func CORNER=SS \
     LAYOUT_DIRS="merge_bank:build/merge_bank ingress:build/ingress iocb_top:build/iocb_top" \
     SIGNOFF_RUNS="merge_bank:OUT/merge_bank ingress:OUT/ingress-base iocb_top:OUT/iocb_top-base" \
     FROM=snp1_cdvalid TO="u_north.u_root_gate.u_icg_copy1/ENA" NETS=clk_partitions \
     LAYOUT_TOOL -threads 1 -exit scripts/flat_paths.tcl
   (the same variables) sta -no_splash -threads 1 -exit scripts/flat_paths.tcl

The final top's hold path of section 5.2 was timed with
``FROM='u_bank0/u_commit_select.cm_attr[3]$_DFF_P_/CLK'``,
``TO='u_east.g_bank[0].u_commit_queue.entry1[3]$_DFF_P_/D'`` and
``NETS='clk_partitions u_bank0/cm_region[3]'``, and each partition alone
with ``LEVEL`` set to it and its own folders.

5.1 The tops' worst setup paths in flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the layout tool's flat timing the worst setup path of each top at
sign-off has more slack:

==================================================  ============  ===========
Path at SS                                          Sign-off      Flat
==================================================  ============  ===========
base: ``snp1_cdvalid`` to ``u_icg_copy1/ENA``       +44.9 ps      +66.4 ps
final: ``snp0_crvalid`` to ``u_icg_copy2/ENA``      +22.8 ps      +58.5 ps
==================================================  ============  ===========

The data path (139.5 and 133.6 ps) and the gate's clock (270.1 and 374.3
ps) are the same in both. Only the budget's start differs. In flat timing
the reference register is chosen among all the design's registers, of
which 84% are in the partitions, and these are clocked earlier than the
top's own (section 6). The reference is then
``u_bank0/u_entry_table.g_entry[6].mask_q[0]``, clocked at 542.8 ps, in the
base top, and ``u_bank0/u_entry_table.g_entry[0].mask_q[4]``, at 658.5 ps,
in the final, against the top's own registers at 564.4 and 694.3 ps at
sign-off, where each partition is a Liberty view. The budget starts 21.6
and 35.8 ps earlier, which is the difference in slack. Excerpt of the base
top's path in flat timing:

.. code-block:: text

                29.4    0.2  542.8 ^ u_bank0/u_entry_table.g_entry[6].mask_q[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                      680.0 1222.8 v input external delay
                29.1    6.6 1362.3 v u_north.u_root_gate.u_icg_copy1/ENA (ICGx1_ASAP7_75t_R)
                54.3   12.8 1520.1 ^ u_north.u_root_gate.u_icg_copy1/CLK (ICGx1_ASAP7_75t_R)
                      -40.0 1480.1   clock uncertainty
                      -51.3 1428.8   library setup time
                              66.4   slack (MET)

5.2 Two timers
~~~~~~~~~~~~~~

OpenSTA, on the same netlists, parasitics and constraints, gives other
figures. The worst slacks of run rel11-flat are given in the following
table, in ps.

=====================================  ==============  ==========
Figure                                 Layout tool     OpenSTA
=====================================  ==============  ==========
base, setup at SS                      +66.4           +93.5
base, hold at FF                       +8.4            -7.3
final, setup at SS                     +36.4           +41.0
final, hold at FF                      +4.4            -14.5
=====================================  ==============  ==========

OpenSTA's worst hold paths are ``m_bvalid`` to the enable of
``u_east.u_done_gate.u_icg`` (base) and
``u_bank0/u_commit_select.cm_attr[3]`` to
``u_east.g_bank[0].u_commit_queue.entry1[3]`` (final). The layout tool
gives the second +49.1 ps. The two differ at the nets that cross a
partition's edge, whose parasitics come from two SPEF files, the top's and
the partition's:

.. list-table::
   :header-rows: 1

   * - Net, wire capacitance
     - Layout tool
     - OpenSTA
   * - ``clk_partitions``, top to the partitions' ``clk``, base
     - 34.94 fF
     - 21.40 to 22.91 fF
   * - ``clk_partitions``, final
     - 32.37 fF
     - 19.10 to 21.67 fF
   * - ``u_bank0/cm_region[3]``, a bank output, final
     - 12.78 fF
     - 0.00 fF

The layout tool joins the two halves of each such net, and OpenSTA keeps
part of one. With less load and no wire between the bank's output buffer
and the top, OpenSTA has the buffer ``u_bank0/output1778`` drive 0.4 fF
instead of 13.2 fF, and the top's ``rebuffer68`` take 19.1 ps instead of
54.1. It also clocks the partitions' registers earlier: the launching
register ``u_bank0/u_commit_select.cm_attr[3]`` at 270.7 ps against 294.9,
since its ``clkbuf_0_clk`` takes 20.4 ps instead of 43.5 behind the
boundary. Together these bring the data 63.5 ps earlier at the top's
register. OpenSTA clocks the banks' registers 33 to 35 ps earlier on
average at SS and 26 to 28 ps at FF, and the ingress partition's 18 to
21 ps and 11 to 13 ps (section 6). That also moves the flat reference
register, and so its setup figures are larger.

The joined net is the one that the layout holds, so the own check keeps the
layout tool's timer. No third extraction of the whole die was made to
decide between the two, and the difference is listed as open (review case
RR-7).

6. Insertion delay
------------------

``scripts/flat_paths.tcl`` also reports the rising arrival of ``clk`` at
the clock pin of every register, register file and clock gate that it
reaches, by the level that holds it, from the clock port of the level that
is timed. The top's figures are from the flat top of run rel11-flat, in the
layout tool, with late arrivals and their spread; the partitions' are from
each partition alone, on its own sign-off parasitics, in the same run. The
APB clock's registers are left out. Times are in ps.

.. list-table::
   :header-rows: 1

   * - Clock pins, late arrival
     - Base, SS
     - Final, SS
     - Base, FF
     - Final, FF
   * - partitions' ``clk`` pins at the top (ingress; banks)
     - 112.1; 119.3 to 126.3
     - 228.9; 236.3 to 242.4
     - 53.8; 60.8 to 67.9
     - 111.4; 118.8 to 124.9
   * - the top's 244 clock gates, mean (min to max)
     - 477.0 (239.8 to 511.1)
     - 606.1 (421.7 to 658.0)
     - 254.2 (121.4 to 269.5)
     - 319.1 (223.5 to 349.0)
   * - the top's 5,211 other registers, mean (min to max)
     - 564.7 (539.6 to 589.5)
     - 693.3 (638.5 to 723.9)
     - 298.0 (282.5 to 315.3)
     - 362.9 (335.0 to 380.2)
   * - the banks' 23,344 registers at the top
     - 539.0 (523.3 to 552.5)
     - 654.1 (638.7 to 666.8)
     - 281.7 (271.2 to 291.8)
     - 338.6 (328.6 to 347.8)
   * - the ingress partition's registers at the top
     - 530.2 (516.3 to 542.2)
     - 639.5 (630.8 to 653.7)
     - 271.4 (261.7 to 276.3)
     - 325.1 (320.0 to 333.7)
   * - the bank alone, from its ``clk`` port
     - 405.9 (394.9 to 413.9)
     - 405.9
     - 211.2 (205.4 to 215.9)
     - 211.2
   * - the ingress partition alone, from its ``clk`` port
     - 411.2 (397.3 to 423.2)
     - 396.2 (387.6 to 410.5)
     - 215.1 (205.3 to 220.0)
     - 207.9 (202.8 to 216.5)

The top's tree has an insertion delay of about 565 ps at SS (298 ps at FF)
to its own registers in the base revision, and about 693 ps (363 ps) in the
final revision. The mean of the top's own registers is the
reference of its port budgets at sign-off (564.4 and 694.3 ps, section 4).
The partitions keep their own trees of 396 to 411 ps, and the top's tree
brings ``clk`` to their pins 112 to 126 ps after the port in the base
revision and 229 to 242 ps in the final, where three delay buffers stand
ahead of ``clk_partitions_buffer`` to meet the deeper tree. The partitions'
registers then lie 26 to 54 ps before the top's own mean at SS.

On average the top's clock gates are clocked 88 ps before the top's
registers, and the root gates of the ports, at the head of their branches,
about 0.3 ns before: the copies of the north port's root gate at 270 ps in
the base top, 294 ps before the reference, and at 374 ps in the final, 320
ps before it.

7. Own checks
-------------

Both revisions' own checks passed in the release run, on its layouts and
sign-off parasitics (``own_checks.rst``, section 3, gives every line). The
figures that the changed testbench moved are:

- latency: at most 4 cycles over 517 lines of the ``latency`` and
  ``sustained`` runs, in both revisions (487 in release 1.0; the directed
  queueing case adds lines)
- unit rules: 11 tests of the base revision with 485 idle intervals and
  57,070 RAM writes judged, and 12 of the final with 581 and 61,980, every
  gate closed from the first idle cycle
- IR drop sum: 1.29% on VDD and 1.21% on VSS in both revisions (1.30% and
  1.21% in release 1.0)

The others equal those of release 1.0: idle power 4.1% (0.880 mW against
21.700 mW) and 4.4% (0.980 mW against 22.500 mW), scan shift through every
chain, no unknown control sample after each reset, the utilizations of
53.22%, 49.47% and 55.50% with no SLVT cell, and the top's widest margin of
12.00 um.

8. Hand-off views
-----------------

The release run's build steps wrote the hand-off views of each revision,
nine for each level and 27 in each folder. ``make handoff-check`` and
``make final-handoff-check`` were then run in the same clone, and read each
level's views alone, in a fresh timing session for each mode at SS and at
FF. Both passed all 12 sessions with the slacks of release 1.0, which the
Integration Notes give in section *Hand-Off Check*. Those slacks come from
the flow's extraction, and the sign-off figures of section 3 govern. The
last lines of the two checks were:

.. code-block:: text

   handoff_check iocb_top func FF: PASS setup +272.977 ps, hold +8.519 ps, 997 objects of the SDC found, 23 unloaded drivers without parasitics
   handoff_check: PASS, 12 sessions on build/handoff
   handoff_check iocb_top func FF: PASS setup +283.797 ps, hold +8.388 ps, 997 objects of the SDC found, 24 unloaded drivers without parasitics
   handoff_check: PASS, 12 sessions on build/final/handoff

The layout pictures in ``doc/images`` are those of release 1.0, whose
layouts are unchanged, and were not drawn again.

9. Not checked or open
----------------------

The DRC deck ran on 36 of the bank's 105 windows and of each ingress's 90,
and on 116 of each top's 578, as the sign-off command draws them. The
layouts are those of release 1.0, so the tops' windows checked with the two
extra draws of ``top_signoff_6.rst``, section 10, stay at 213 (base) and
208 (final). The rest of each die was checked by the router's rule check
only.

``scripts/flat_paths.tcl`` is a reporting script, not a check, and was not
seen to fail on a bad input. Its figures in sections 5 and 6 were read from
its output by hand.

The items that stay open are listed in the README, section *Closed and
open*: the SoC owner's confirmation of the refill rule (SR-2), the flat
timing difference between the layout tool's timer and OpenSTA (RR-7,
section 5.2), the simulator conventions that no check enforces, the parts
of the fill window that no run exercises (``bench_write_back.rst``, section
4), the survivors that only the unit rules catch or that no input reaches,
the final top's flat hold margin of +4.443 ps, the area findings CR-4 and
CR-7, the register file's abstract with its typical-only timing view, whose
figures are estimates, the DRC windows that the deck did not check, and the
hand-off check's own extraction.
