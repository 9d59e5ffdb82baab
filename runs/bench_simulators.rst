..
   ============================================================================
   bench_simulators.rst
   One testbench trace on both simulators
   ============================================================================

Bench Trace on Both Simulators
==============================

1. Starting point
-----------------

At commit ``9d58b9f`` the testbench ran different traces on the team's
simulator and on the sign-off command's simulator. ``random`` seed 1 took
65,884 cycles on the first and 65,370 on the second, ``refills`` seed 2
70,441 and 69,045, ``resets`` 22,273 and 22,249, and ``small_writes`` 7,589
and 7,621. Both passed every sign-off run.

2. First divergence and causes
------------------------------

The pins were printed at every falling ``clk`` edge on both simulators, from a
scratch copy of the testbench, and compared line by line. The traces of
``random`` seed 1 first parted in cycle 561, at the first AW of the random
traffic:

===================  ===============  ========================================
Simulator            ``s_aw``         ``s_wdata`` (32-bit words)
===================  ===============  ========================================
team's simulator     c0, 0300010384   7d1ddf99 1b3d012e d80b08e2 9bf59949
sign-off simulator   01, 03000103a5   1b3d012e d80b08e2 7d1ddf99 9bf59949
===================  ===============  ========================================

The generator states were equal in cycle 560. Only the order of the draws
inside one statement differed. Four causes were found in the testbench, and
none in the RTL. Each was removed in a commit of its own.

1. Several random draws in one expression, such as the four data words of a
   beat in one concatenation and the arguments of the write builders. The two
   simulators evaluate the operands in different orders. Each draw is now a
   statement of its own, in the order that the team's simulator used.
2. Test steps at the rising edge of ``clk``. The test thread waited on
   ``posedge clk`` and then pushed writes and changed model settings in the
   time step in which the models sampled them. With cause 1 removed,
   ``random`` seed 1 parted again in cycle 57,497, where the sign-off
   simulator's master saw a write of the bank storm one edge earlier. Test
   steps now wait on the falling edge, and the cycle counter and the watchdog
   are one process. The master reports a write that is pushed in the time
   step of a rising ``clk`` edge.
3. The sign-off simulator evaluates both arms of a conditional that calls a
   function, so a draw in one arm was also made when the other arm was
   taken. ``small_writes`` made one extra draw and parted in cycle 561. Draws
   were moved out of the arms in that test, the bank storm, the master's
   partial strobes and the cluster's timing of early CD beats.
4. A ``pclk`` edge in the time step of a test step. In ``resets`` the core
   reset was released at 24,100.375 ns, on a rising ``pclk`` edge, and the
   register access that followed started at that edge on one simulator and
   at the next on the other (``apb_psel`` parted in cycle 19,281). ``pclk``
   now starts at 3.301 ns, so its edges stay 1 ps off the grid of ``clk`` and
   of the test steps, and the APB reset waits for a ``pclk`` edge before its
   delay.

A scratch copy with the test steps put back on the rising edge failed
``idle`` with the new check, as it must:

.. code-block:: text

   ERROR: tb/iocb_tb_pkg.sv:84: testbench: a write was pushed at this rising edge of clk
   BENCH FAIL (4 errors)

That copy exercised only the case where the edge comes first in the time
step. The rule against draws in the arms of a conditional is a comment above
``random32`` and is not checked. The ``pclk`` offset holds for ``clk``
periods whose half is a multiple of 5 ps, as 1.25 ns is.

3. Cycle counts
---------------

After the four fixes the pins matched at every falling edge on both
simulators for every base run. The cycle counts of commit ``1605c1c``, with
the write-back of changed lines at the end of every phase and the directed
latency case, are given in the following table. The sign-off simulator's
counts are from runs *s8-bench-base2* and *s8-bench-final2*
(``signoff run signoff/iocb_top.toml --only bench`` for each revision), and
the runs outside the sign-off list were made with the binary of
*s8-bench-base2*.

======================  ===================  ====================  =======
Run                     Team's simulator     Sign-off simulator    Equal
======================  ===================  ====================  =======
``sustained``           2,590                2,590                 yes
``idle``                4,500                4,500                 yes
``random`` seed 1       65,884               65,884                yes
``random`` seed 2       65,988               65,988                yes
``refills`` seed 1      69,101               69,101                yes
``refills`` seed 2      68,989               68,989                yes
``refills`` seed 3      69,519               69,519                yes
``errors``              15,982               15,982                yes
``dirty_streams``       2,053                2,053                 yes
``latency``             8,841                8,841                 yes
``port_disable``        3,553                3,553                 yes
``resets``              22,281               22,281                yes
``full_queues``         8,207                8,207                 yes
``small_writes``        7,589                7,589                 yes
``regulator`` (final)   20,548               20,548                yes
======================  ===================  ====================  =======

Every run passed on both. The final revision's runs gave the same counts as
the base's, and its pins were not compared edge by edge.

4. Reset corner found by the new timing
---------------------------------------

With the test steps on the falling edge, the core reset of ``resets`` is
released 0.3 cycles after a falling edge instead of a rising one. The own
check unit rules then failed ``resets`` on both revisions, at offsets 7 and
18 of the loop that resets the core in each cycle of a register transfer:

.. code-block:: text

   RULE gate open in idle cycle 1: iocb_tb.dut.u_registers.u_root_gate.u_gate_rule enable 1 test enable 0

The APB access ended with ``pslverr`` while the core was in reset, and
``apb_psel`` fell in the cycle before the third ``clk`` edge after ``rst_n``
was released, where the rule took the reset to end. The register file's
retimed reset ends at that edge, and its ``armed`` flop is set only at the
next one, when it has seen the request line low. Until then ``~armed`` holds
the register file's root gate open. The older timing kept ``apb_psel`` high
over that cycle, so it was never judged.

The register file must see the request line low once after a reset, so that a
request left high from before the reset is dropped, as the handshake of
``rtl/top/iocb_registers.sv`` is written. The RTL was therefore left as it
is. The specification's section *Clock Gating* counted three edges for the
end of a core reset and now counts four, the fourth being the edge that arms
the register file, and the rule's checker follows it. Unit rules then passed
on both revisions: 485 idle intervals judged on the base and 581 on the final,
every gate closed from the first idle cycle, and 0 cycles after a reset.
