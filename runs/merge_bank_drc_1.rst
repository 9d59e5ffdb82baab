..
   ============================================================================
   merge_bank_drc_1.rst
   M4 spacing markers at the register file pins
   ============================================================================

Merge bank, M4.S.2 at the register files
========================================

1. Markers
----------

The first whole sign-off run of the merge bank found 24 markers of rule
M4.S.2 (40 nm horizontal spacing between M4 shapes) in 12 pairs, at
x = 131.136 um and 131.160 um and y = 44.26 to 52.34 um. The macro
``u_line_ram.g_deep.u_ram_low`` stands at x = 131.112 um, so the two edges
of each pair lie 0.024 um and 0.048 um inside its west edge.

2. Cause
--------

The shapes on both sides of each marker belong to the register file itself,
as its abstract draws them into the GDS. In ``fakeregfile_128x64`` every
signal pin is an M4 square from x = 0 to 0.024 um, and the VDD and VSS
stripes of M4 start at x = 0.048 um. Where a pin lies within the height of a
stripe, pin and stripe face each other 24 nm apart. The GDS of the sampled
window shows this for each of the 12 pins, for example::

   130.800-131.136  y 50.016-50.040   routed wire onto wmask_in[6]
   131.112-131.136  y 50.016-50.040   pin wmask_in[6] of the abstract
   131.160-139.424  y 49.968-50.064   VDD stripe of the abstract

The routed wire ends exactly on the pin's east edge, so the router adds
nothing to the spacing. A count over the abstract gives 52 of its 210 signal
pins with a stripe closer than 40 nm, or 104 places in a bank. The
relation is fixed inside the macro, so neither pin access, the halo, the
track offsets, the M6 offset nor the macro's position or orientation can
change it. ``fakeregfile_64x64`` starts its stripes at 0.096 um and has no
such pin.

The ingress has no register file. Its sign-off run found no M4.S.2 marker in
36 of its 90 windows, and the router's own check of both partitions is
clean.

3. Fix
------

The kit ships no layout for the register files, only the abstract. The GDS
merge now keeps them as empty cells (``flow/gds.py`` takes no geometry from
a macro's LEF), and sign-off checks them as black boxes: their pins are
compared, and the routed wires that reach them stay in the GDS. Note that
the empty cell also takes the abstract's stripes out of the deck's view, so
the conflict between pin and stripe is no longer checked. It is a fault of
the kit's view, and it is listed as open in the README.

4. Confirmation
---------------

``signoff run signoff/merge_bank.toml --only drc,routing`` was run twice on
the unchanged routed bank: once with another draw of windows before the
GDS change, and once with the default draw, the one that found the
markers, on a GDS streamed with empty register files.

=====================================  ==========  ==========  ========
Run                                    M4.S.2      routing     drc time
=====================================  ==========  ==========  ========
First sign-off run (default draw)      24          pass        772 s
``--seed 2``, abstract streamed        0           pass        806 s
Default draw, empty register files     0           pass        630 s
=====================================  ==========  ==========  ========

The run with ``--seed 2`` held no register file's west edge in its windows,
so it shows only that the markers follow the sampled windows. The last run
passed drc (3 of 3 items) and routing (6 of 6).

5. Open
-------

The deck ran on 36 of the bank's 105 windows in each run. LVS passed on the
GDS with empty register files (``--only drc,lvs``), and the next whole
sign-off run of the bank passed drc and lvs as well.
A register file whose abstract keeps its stripes 40 nm from its pins (such
as ``fakeregfile_64x64``) would need no empty cell.
