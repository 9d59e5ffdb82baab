..
   ============================================================================
   register_path.rst
   Core reset during APB accesses and word addresses of the ingress
   ============================================================================

Register Path Faults
====================

1. Failures
-----------

Two faults of the register path were found at the pins against the document
*I/O Coherency Bridge Interface*, both in the base RTL and so in both
revisions.

- A core reset during an APB access (section *Resets and APB*). A read of
  ``ID``, ``CONFIG`` or ``SNOOP_EN`` cut by ``rst_n`` falling in a window of
  about two ``pclk`` cycles ended with ``apb_pslverr`` = 0 and
  ``apb_prdata`` = 0, and a write of ``CTRL`` cut the same way ended OKAY
  although the reset had set ``DRAIN`` back to 1.
- ``apb_paddr[1:0]`` at 0x100 to 0x107 (section *APB*, bits [1:0] ignored).
  A read at 0x101 to 0x103 or 0x105 to 0x107 ended as an unmapped one, and a
  write at 0x105 to 0x107 did not clear ``ERRORS``.

2. Causes
---------

The register file's result registers ``ack_rdata`` and ``ack_err`` load under
a clock gate that the core reset holds open. While ``rst_n`` was low they
loaded in every cycle from the ingress's reset outputs (``cfg_rdata`` and
``cfg_err`` at 0). The APB bridge sees the acknowledge and the core reset
through two-flop synchronizers on ``pclk``, so for up to two ``pclk`` cycles
it still finished the access and took its data and error from the rewritten
registers.

The register file passed ``req_addr[7:0]`` whole to the ingress as
``cfg_addr``, and the ingress decodes all eight bits.

3. Fix
------

Commit ``9f62c29`` changes ``iocb_registers`` and ``iocb_apb_bridge``:

- Under the core reset ``ack_rdata`` keeps its value and ``ack_err`` is set
  to 1. An access that the bridge finishes after the reset reaches the
  register file ends with ``apb_pslverr`` = 1, and one finished before then
  ends with the result from before the reset.
- ``cfg_addr`` carries the word address, ``{req_addr[7:2], 2'b00}``.
- The bridge's request registers (address, data, strobes, write) load only
  at a launch, no longer in every cycle of an APB reset, so they stay still
  from the launch until the next one whatever either side's reset does.

The last change has no case of its own. With ``pclk`` at 100 MHz and ``clk``
at 800 MHz the register file takes the request data within four ``clk``
cycles of the request rising, before the next ``pclk`` edge, so the old
behaviour was not seen at the pins at the specified clocks.

The crossing reasons of ``signoff/iocb_top.toml`` and the comment on the
``pclk`` and ``clk`` bounds in ``constraints/iocb_top.sdc`` now say what holds:
request data held from a launch to the next, result data held from the
acknowledge to the next finish, and only the error bit changed by a core
reset, where either value is right for the access it cuts. Address bits
[1:0] are no longer read anywhere, and are listed as unread inputs.

4. Tests
--------

The bench gained three checks (document *I/O Coherency Bridge Testbench*,
sections *Runs* and *Resets Run*):

- ``resets``: a core reset at every 1.2 ns step, finer than 1/8 of
  ``pclk``, from the setup phase of an access until it has ended, across a
  read of ``ID``, a read of ``SNOOP_EN`` written to 1 beforehand, and a
  write of ``CTRL`` = 0. A cut access must end with ``apb_pslverr`` = 1, or
  with ``apb_pslverr`` = 0 only if ``apb_pready`` rose within 5 ``clk``
  cycles after ``rst_n`` fell, and then, for a read, with the value from
  before the reset.
- ``errors``: reads at 0x100 to 0x107 at each value of ``apb_paddr[1:0]``,
  and a write to each of 0x104 to 0x107 that must clear ``ERRORS``, with a
  new error counted before each clear.
- ``resets`` prints ``FIGURE apb_reset_okay_max_clk_cycles``,
  the longest time from ``rst_n`` falling to ``apb_pready`` rising among cut
  accesses that ended OKAY.

Each check was run on a scratch copy of the RTL from before the fix (commit
``9f62c29`` less one, with the final revision's patch applied for that
revision) and on the fixed RTL, in both revisions, on the team's simulator.
The following table gives the results.

=====================  ====================================  ==================
Run                    RTL before the fix                    Fixed RTL
=====================  ====================================  ==================
``resets``             48 errors (17 ID, 16 SNOOP_EN, 15     BENCH PASS
                       CTRL), worst OKAY 18.66 clk cycles    worst OKAY 3.30
``errors``             23 errors                             BENCH PASS
=====================  ====================================  ==================

Examples of the misses before the fix:

.. code-block:: text

   ID read cut by a core reset ended without pslverr with data 00000000 (expected 10cb0100), pready 18.66 clk cycles after rst_n fell
   APB read of 105 failed (pslverr 1)
   APB write of 00000000 to 105 failed
   register 104 reads 00000001, expected 00000000

With the fix, 3, 3 and 4 cut accesses (``ID``, ``SNOOP_EN``, ``CTRL``) ended
OKAY, all within 3.30 ``clk`` cycles of ``rst_n`` falling and with the value
from before the reset, and every other cut access ended with
``apb_pslverr`` = 1. The Interface allows 5 ``clk`` cycles, since the reset
reaches the register file through a two-flop synchronizer and a retiming
flop, and a late resolving first stage can add one cycle.

In the sign-off command's simulator (bench runs b-base and b-final) every run
of both revisions passes with the same cycle counts as on the team's
simulator; ``resets`` takes 34,486 cycles (22,281 before the case) and
``errors`` 16,849 (15,982).
