=======================================
Final Revision RTL Patch
=======================================

.. sectnum::

Purpose
=======

The final revision adds the write bandwidth regulator to the ingress partition.
The base revision's RTL is frozen, so the regulator is kept here as one patch,
``regulator.patch``, which make applies to a copy of ``rtl/`` before it builds
the final revision. The patch changes the ingress, and the major revision of
the ``ID`` register at the top from 1 to 2. The partitions' ports and the merge
bank are untouched, so the final revision keeps the base revision's outline
and pins. The regulator itself is described in ``doc/regulator.rst``.

Changes
=======

The patch makes the changes listed in the following table.

==========================  ==============================================================
File (rtl/ingress, top)     Change
==========================  ==============================================================
``ingress_meter.sv``        New unit with four two-rate meters, their registers and clock
                            gate
``ingress_aw_accept.sv``    A legal write waits while the meter holds it, ``alloc_qos``
                            takes the meter's QoS, and the decode's legal flag of the
                            buffer head is passed out
``ingress_cfg.sv``          ``cfg_wdata`` and ``cfg_wstrb`` are captured, ``cfg_addr``
                            0x40 to 0x7F is passed to the meters, and their reply returns
                            one cycle later
``ingress.sv``              ``u_meter`` is placed on the free clock and wired to the AW
                            buffer head, the decoded stage and the register slave
``iocb_registers.sv``       The major revision of ``ID`` is 2
==========================  ==============================================================

The meters use the ``cfg_wdata`` and ``cfg_wstrb`` inputs, which the base
revision leaves unused, and the ``s_aw`` fields that already reach the
acceptance stage. No partition port is added or removed.

Applying the patch
==================

make copies ``rtl/`` into the final revision's build folder and applies the
patch there, from the folder that holds the copy:

.. code-block:: sh

   rm -rf build/final/rtl
   mkdir -p build/final
   cp -r rtl build/final/rtl
   patch -p1 -d build/final --forward --no-backup-if-mismatch < eco/final/regulator.patch

``patch`` exits with an error when a hunk does not apply, and make stops
there, so a change of the frozen RTL that moves one of the patched lines is
found at once. The patch is then remade against the new base with ``diff -ruN``
between a clean copy and the patched one, with the paths written as
``a/rtl/...`` and ``b/rtl/...``.

Testbench patch
===============

``tb.patch`` adds the regulator run to the testbench of the final revision,
and make applies it with the RTL patch. The run programs the meter registers
over APB and judges the color of each metered write by its downstream
``AWQOS``. It prints the figures that the final revision's sign-off holds to
its goals: the green and yellow bytes per cycle of each group against its
committed and excess rates, with the bounds of the regulator document, and
the bytes sent over a group's burst and refills, which must stay at 0. The
three cases ``regulator_*.sed`` in ``tests/cases`` misapply a rate in a copy
of the patched meters, and the run fails on each of them.

Routed hold ECO of the top
==========================

The final top is laid out by the base flow with the base top's pins, and
then goes through the scripted ECO stage on its routed database
(``flow/eco.tcl``). The stage puts the buffers that ``hold_pins.txt`` lists
ahead of their load pins, legalizes them, routes the changed nets again,
refills and extracts, and with nothing listed it keeps the routed layout as
it is. Its DEF and netlist become the final layout's, and the hand-off views
of the final revision are written from it (``make final-handoff``).

The list puts one BUFx2 ahead of each of seven register and clock gate
enable inputs of the snoop slices, which flat timing across the hierarchy
at FF finds within 6 ps of hold on the final layout, while the top's own
timing, which reads the partitions by their views, counts the ports'
budgets from a mean clock arrival up to 20 ps later. Each has over 190 ps
of setup at SS. ``hold_pins_7cff5ea.txt`` is the list of the layouts of
commit ``7cff5ea``; the build does not read it, and it runs at commit
``1b38dc9`` (``runs/root_gate_enable.rst``, section 5).
