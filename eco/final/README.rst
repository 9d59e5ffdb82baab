=======================================
Final Revision RTL Patch
=======================================

.. sectnum::

Purpose
=======

The final revision adds the write bandwidth regulator to the ingress partition.
The base revision's RTL is frozen, so the regulator is kept here as one patch,
``regulator.patch``, which make applies to a copy of ``rtl/`` before it builds
the final revision. The patch changes only the ingress. Its ports, the top and
the merge bank are untouched, so the final revision keeps the base revision's
outline and pins. The regulator itself is described in ``doc/regulator.rst``.

Changes
=======

The patch makes the changes listed in the following table.

==========================  ==============================================================
File (rtl/ingress)          Change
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

Routed hold ECO of the top
==========================

The final top is laid out by the base flow with the base top's pins, and
then changed by a scripted ECO on its routed database (``flow/eco.tcl``).
The ECO puts the buffers that ``hold_pins.txt`` lists ahead of their load
pins, legalizes them, routes the changed nets again, refills and extracts.
Its DEF and netlist become the final layout's, and the hand-off views of the
final revision are written from it (``make final-handoff``).

The list holds three groups of entries:

- In the final top, the first stage of the core reset synchronizer is
  clocked 78 ps after the mean arrival, and its input from the ``rst_n``
  pin missed hold in shift mode by 35.7 ps at SS and 21.4 ps at FF in the
  flat timing of the final revision. The layout flow leaves that path
  without a hold check, because the reset is asynchronous in functional
  mode. Four BUFx2 cells stand ahead of that pin.
- The final top of run final-24-d missed flat hold at FF by 0.9 ps at 16
  registers of the south write slice, fed from the ``s_wdata`` inputs. One
  BUFx2 stands ahead of each register input of that layout that had less
  than 2 ps of flat hold slack at FF: 37 of the write slice's data register
  and one of the south AW length register.
- Laid out again on the abstracts of run 24-e, the final top with those
  entries missed flat hold at FF by 0.047 ps at the write slice's skid
  register. One BUFx2 more stands ahead of each of the 10 register inputs
  with less than 2 ps there: nine of the write slice's skid register and one
  of the AW slice's. Flat hold at FF is then +2.0 ps (own check flat_timing,
  run final-24-e).

- The sign-off extraction of that layout read the south slices' input
  paths about 2.5 ps shorter than the flow's own, and flat hold at FF on it
  was -0.607 ps at the write slice's skid register. One BUFx2 more stands
  ahead of each of the 17 register inputs with less than 3 ps on those
  parasitics: 12 of the AW slice's skid register and 5 of the write
  slice's.

Each group was read from the own flat timing check of the layout named, with
every partition's routed netlist and parasitics; the ECO stage then
legalized and routed the buffers with no router violation.
