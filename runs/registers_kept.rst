..
   ============================================================================
   registers_kept.rst
   Registers held only by the keep policy
   ============================================================================

Registers Held by the Keep Policy
=================================

1. Starting point
-----------------

Synthesis of every level keeps each register of the RTL under its own name,
so that the sign-off command's RTL-versus-netlist check can pair the
registers. Without that policy, synthesis drops registers that are constant
from reset on and joins registers that are equal to another one. The
lines-per-bank record credits the policy with 1,436 more cells in the merge
bank and 2,227 in the ingress. This run finds which registers the policy
holds, by unit, and why each is in the RTL.

2. Runs
-------

Both partitions were synthesized twice from the base RTL, once as the flow
does and once with ``REGISTER_POLICY=free``, which the synthesis script reads
to lift the policy. The final revision's ingress was synthesized the same way
from its patched copy. Every build ran with two threads (``FLOW_THREADS=2``)
into a scratch folder, called ``SCRATCH`` below. The flow pins eight threads,
but the base partitions' netlists with the policy are identical, byte for
byte, to those of the flow's own eight-thread build, and the final ingress
came out at the 21,876 cells of its sign-off run.

.. code-block:: text

   make BUILD=SCRATCH/keep FLOW_THREADS=2 SCRATCH/keep/merge_bank/synth.v SCRATCH/keep/ingress/synth.v
   REGISTER_POLICY=free make BUILD=SCRATCH/free FLOW_THREADS=2 SCRATCH/free/merge_bank/synth.v SCRATCH/free/ingress/synth.v
   make BUILD=SCRATCH/fin final-sources
   make BUILD=SCRATCH/keep_final RTL_DIR=SCRATCH/fin/final/rtl FLOW_THREADS=2 SCRATCH/keep_final/ingress/synth.v
   REGISTER_POLICY=free make BUILD=SCRATCH/free_final RTL_DIR=SCRATCH/fin/final/rtl FLOW_THREADS=2 SCRATCH/free_final/ingress/synth.v

The netlists were then compared register by register.

.. code-block:: text

   python3 scripts/registers_kept.py \
     merge_bank    SCRATCH/keep/merge_bank/synth.v  SCRATCH/free/merge_bank/synth.v \
     ingress       SCRATCH/keep/ingress/synth.v     SCRATCH/free/ingress/synth.v \
     ingress-final SCRATCH/keep_final/ingress/synth.v SCRATCH/free_final/ingress/synth.v

The script takes a register cell's instance name, less its cell suffix, as
the RTL name, and lists each register that only the first netlist holds. Each
such register must match a class in the script, and a duplicate's twin must
be present in the second netlist, or the script stops with exit 1. A cell is
counted against a class when it is one of these registers or when every
reader of its outputs is one (the logic that goes with them). The list of
dropped registers agrees, name for name, with the register record that
synthesis writes for each build.

3. Results
----------

The three tables of this section are printed by ``scripts/registers_kept.py``
for the command above. The first gives the size of each build.

.. list-table::
   :header-rows: 1

   * - level
     - cells, kept
     - registers, kept
     - cells, free
     - registers, free
     - cells, kept less free
     - registers, kept less free
   * - merge_bank
     - 18,980
     - 5,834
     - 19,108
     - 5,834
     - -128
     - 0
   * - ingress
     - 19,284
     - 5,101
     - 19,461
     - 5,060
     - -177
     - +41
   * - ingress-final
     - 21,876
     - 5,557
     - 22,862
     - 5,523
     - -986
     - +34

The policy holds no register of the merge bank, 41 of the base ingress and 34
of the final ingress. Without it, each build came out larger by 128, 177 and
986 cells, since its logic between the registers grew by more than the
registers saved. The registers that the policy holds and the cells that go
with them are counted by unit and class in the following table. A class row
counts the registers and the cells whose readers are all among them, and the
row ``all`` sums a level.

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - class
     - registers
     - cells
   * - merge_bank
     - all
     - all
     - 0
     - 0
   * - ingress
     - u_cfg
     - constant
     - 16
     - 16
   * - ingress
     - u_snoop
     - duplicate
     - 25
     - 37
   * - ingress
     - all
     - all
     - 41
     - 53
   * - ingress-final
     - u_cfg
     - constant
     - 3
     - 6
   * - ingress-final
     - u_meter
     - constant
     - 6
     - 6
   * - ingress-final
     - u_snoop
     - duplicate
     - 25
     - 37
   * - ingress-final
     - all
     - all
     - 34
     - 49

The registers are listed in the following table, with their class and the
reason that the next section explains.

.. list-table::
   :header-rows: 1

   * - level
     - registers
     - class
     - reason
   * - ingress
     - ``u_cfg.cfg_rdata[31:16]``
     - constant
     - read data above the widest field of the map
   * - ingress
     - ``u_snoop.u_queue0.g_entry[3:0].data[44:43]``
     - duplicate
     - bank bits of the queued snoop tag, equal to line address bits 1:0
   * - ingress
     - ``u_snoop.u_queue1.g_entry[3:0].data[44:43]``
     - duplicate
     - bank bits of the queued snoop tag, equal to line address bits 1:0
   * - ingress
     - ``u_snoop.u_queue0.ac_tag[6:5]``
     - duplicate
     - bank bits of the snoop tag, equal to line address bits 1:0
   * - ingress
     - ``u_snoop.u_queue1.ac_tag[6:5]``
     - duplicate
     - bank bits of the snoop tag, equal to line address bits 1:0
   * - ingress
     - ``u_snoop.taken_tag_q[0][4:0]``
     - duplicate
     - delayed head tag of port 0, equal to the lane 0 entry
   * - ingress-final
     - ``u_cfg.cfg_rdata[31:29]``
     - constant
     - read data above the widest field of the map
   * - ingress-final
     - ``u_meter.meter_rdata[15:13]``
     - constant
     - reserved read data bits of the meter registers
   * - ingress-final
     - ``u_meter.meter_rdata[31:29]``
     - constant
     - reserved read data bits of the meter registers
   * - ingress-final
     - ``u_snoop.u_queue0.g_entry[3:0].data[44:43]``
     - duplicate
     - bank bits of the queued snoop tag, equal to line address bits 1:0
   * - ingress-final
     - ``u_snoop.u_queue1.g_entry[3:0].data[44:43]``
     - duplicate
     - bank bits of the queued snoop tag, equal to line address bits 1:0
   * - ingress-final
     - ``u_snoop.u_queue0.ac_tag[6:5]``
     - duplicate
     - bank bits of the snoop tag, equal to line address bits 1:0
   * - ingress-final
     - ``u_snoop.u_queue1.ac_tag[6:5]``
     - duplicate
     - bank bits of the snoop tag, equal to line address bits 1:0
   * - ingress-final
     - ``u_snoop.taken_tag_q[0][4:0]``
     - duplicate
     - delayed head tag of port 0, equal to the lane 0 entry

4. Reasons
----------

4.1 Merge bank
~~~~~~~~~~~~~~

With the policy lifted, synthesis drops or joins no register of the merge
bank. The one-hot copy of the drain pointer in the write port is a second
encoding of the binary pointer, not an equal register, and it stays under
either policy. The bank needs no finding.

4.2 Constant read data
~~~~~~~~~~~~~~~~~~~~~~

``u_cfg.cfg_rdata`` is the 32-bit read data register of the ingress on the
configuration bus. In the base revision the ingress maps ``OUTSTANDING``
[7:0] and ``ERRORS`` [15:0] only, and every bit that the map does not list
reads 0 (*I/O Coherency Bridge Interface*, section 5). Bits 31 to 16 load 0
at every read and serve no function.

In the final revision the same register also returns the meters' read data.
The meter fields end at bit 28 (``COMMITTED_LEVEL`` and ``EXCESS_LEVEL``
[28:16]), so only bits 31 to 29 stay 0. The meters' own read data register
``u_meter.meter_rdata`` is reset to 0 and loads 0 in bits 31 to 29 and 15 to
13, where none of the four registers of a group has a field (*Write Bandwidth
Regulator*, section 2). These nine bits serve no function either.

4.3 Bank bits of the snoop tag
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tag is {bank[1:0], entry[4:0]} and the bank is addr[7:6], the two low bits
of the line address (*I/O Coherency Bridge Specification*, section 1). The
ingress passes both the tag and the line address to each snoop issue queue,
so every queue entry stores the bank twice (``data[44:43]`` equal
``data[5:4]``), and so does the AC output register (``ac_tag[6:5]`` equal
``ac_line[1:0]``). That is 10 bits in each of the two queues. Neither the RTL
nor the documents give a reason for the second copy. The queue is four
entries deep and read through one 4-to-1 choice, so there is no fan-out for
a copy to split. The 20 bits serve no function.

4.4 Delayed head tag of port 0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The response table takes a port's answer one cycle late, by the head tag
held in ``u_snoop.taken_tag_q``, to keep the CR inputs off the table's
fan-out. Lane 0 of the bank update bus, ``u_snoop.snp_entry[4:0]``, loads
the same bits of the port 0 head tag in the same cycle and with no enable,
so the two are equal from the first clock on. Port 1 has no such twin,
because lane 1 also carries the automatic completion. The copy is not
described as intended. In effect it parts two loads, since ``snp_entry`` is
the partition's output register toward the banks while ``taken_tag_q``
feeds the compare against each of the 96 tags of the table. These five bits
are listed with the findings, with that note.

4.5 Registers dropped under either policy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final ingress has 31 more register bits that nothing reads. Synthesis
leaves them out under the policy too, so they cost no cells and are absent
from both netlists and from the tables of section 3. The synthesis register
record of the final build with the policy lists them as dropped.

- ``u_cfg.wdata_q`` bits 31 to 24, 19 to 17 and 15 to 13, and
  ``u_cfg.wstrb_q[3]`` (15 bits). The configuration write data register
  captures every bit of ``cfg_wdata`` and ``cfg_wstrb``, but the meters take
  bits 23 to 20, 16 and 12 to 0 only.
- Bits 1 and 0 of ``u_meter.committed_level_q`` and
  ``u_meter.excess_level_q`` in each of the four groups (16 bits). The levels
  are U13.8 numbers (*Write Bandwidth Regulator*, section 3.1), but the
  refill adds four times the rate and the caps and charges are whole bytes,
  so these bits keep their reset value of 0 and only their own update reads
  them.

A lint run of both revisions (Verilator, ``-Wall``) shows the same unused
write data bits in the meter and no other unused register in either
partition.

5. Area findings
----------------

The registers that serve no function are listed in the following table.
None of them was removed, and the RTL is unchanged. The cells are those of
the policy's netlist that go with the registers (section 3).

.. list-table::
   :header-rows: 1

   * - revision
     - registers
     - class
     - bits
     - cells
   * - base
     - ``u_cfg.cfg_rdata[31:16]``
     - constant 0
     - 16
     - 16
   * - base and final
     - ``u_snoop.u_queue0`` and ``u_queue1``, ``g_entry[3:0].data[44:43]``
       and ``ac_tag[6:5]``
     - duplicate
     - 20
     - 32
   * - base and final
     - ``u_snoop.taken_tag_q[0][4:0]``
     - duplicate, parts two loads (section 4.4)
     - 5
     - 5
   * - final
     - ``u_cfg.cfg_rdata[31:29]``, ``u_meter.meter_rdata[31:29]`` and
       ``[15:13]``
     - constant 0
     - 9
     - 12
   * - final
     - ``u_cfg.wdata_q`` and ``wstrb_q``, bits no meter field takes
     - unread, dropped under either policy
     - 15
     - 0
   * - final
     - ``u_meter.committed_level_q`` and ``excess_level_q``, bits 1:0 of
       each group
     - constant 0 and unread, dropped under either policy
     - 16
     - 0

The base ingress holds 41 such bits in 53 cells and the final ingress 65
bits, 34 of them in 49 cells. The merge bank holds none.

6. The earlier figures
----------------------

Lifting the policy saves registers but no cells at this RTL (section 3), so
the 1,436 and 2,227 cells of the lines-per-bank record are not the cost of
the policy. The RTL of the commit that added that record (``f98b4d1``) gave
the same counts as today's, with the policy and without it. A copy of the
synthesis script without its list of barred cells, which keeps out flops
without a scan twin and cells of the weakest drive strengths, came nearest
to that record's 17,544 and 17,057 cells. That copy was run in the scratch
folder only.

.. list-table::
   :header-rows: 1

   * - build
     - merge_bank
     - ingress
   * - flow, policy held
     - 18,980
     - 19,284
   * - policy lifted
     - 19,108
     - 19,461
   * - barred cells allowed, policy held
     - 17,672
     - 17,315
   * - barred cells allowed, policy lifted
     - 17,770
     - 17,609
   * - lines-per-bank record, "without kept registers"
     - 17,544
     - 17,057

The recorded difference is therefore most likely the cost of the barred
cells, and not of the register policy.

7. Checks and open points
-------------------------

The switch in the synthesis script leaves the flow's builds unchanged. The
netlists, reports and register records of both partitions built before and
after the change are identical, byte for byte, apart from the run time and
memory lines of the results report.

The script was seen to fail on bad input. A netlist cut off at line 50,000,
a missing netlist, and a free netlist with one register deleted each ended
with exit 1.

.. code-block:: text

   registers_kept: FAIL SCRATCH/free_ingress_cut.v: does not end with endmodule, the file is cut short
   registers_kept: FAIL SCRATCH/missing/synth.v: No such file or directory
   registers_kept: FAIL register u_accept.alloc_entry[0] is dropped without the keep policy but has no class

The builds without the policy were run at two threads only. Why their logic
came out larger, by 986 cells in the final ingress, was not looked into. The
top level was outside this run.
