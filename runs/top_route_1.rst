..
   ============================================================================
   top_route_1.rst
   Global routing of the top without overflow
   ============================================================================

Top, global route without overflow
==================================

1. Cause
--------

The partitions' abstracts blocked M1 to M6 over the whole of each strip,
so the top could cross a strip on M7 alone. Its horizontal wires then had
only the north and south margins and the four channels, 40 um of the die's
338 um height. The routing stage failed with::

   [WARNING GRT-9012] 51% of the die asks for more than detailed routing can
   fill, up to 3418% near (11.4, 304.4) um.
   [WARNING GRT-1285] 7321 nets must cross the edge of the area from (156.2,
   92.3) to (168.9, 325.5) um, but ... 1553 tracks across it

Once the repair buffers without a limit were gone (``top_place_1.rst``), the
route guides still asked for 61,000 um of horizontal wire in the north
margin against about 74,000 um of tracks, and for 120,000 um of vertical
M3 and M5 wire in the east margin against 148,000 um. The router put the
rest, 78,000 um, over the strips where it had no track. A second cause lay
in the north margin: it cannot hold both snoop tag queues beside the port
slices and the router, and the placer put the queues' read multiplexers,
which synthesis does not name after their unit, at the north end of the
east margin. Hundreds of their inputs then crossed bank0's corner.

2. Fix
------

Four changes of the flow, kept together:

- The partitions' abstracts grow their shapes by two spacings instead of
  blocking every layer in use (``write_abstract_lef -bloat_factor 2``). Over
  a bank 35 % of M6 and 40 % of M4 stay blocked, over the ingress 19 % and
  26 %. Obstructions are cleared 0.1 um beside each signal pin
  (``flow/abstract_pins.py``), since the grown wires of neighbouring pins
  otherwise reached over a pin's sides: the first route left 122 spacing
  markers there. The top's supply straps are kept off the strips while its
  grid is built.
- The tag queue of port 1 stands in its own region at the north end of the
  east margin (240 to 326 um), where only bank0's read bus ran.
- A gate whose grouped neighbours all lie in one unit joins that unit, in
  four rounds over nets of at most 24 pins, so that multiplexers and
  decoders follow their registers.
- The regions are removed before the repair after global placement. Kept,
  they made legalization move new buffers and registers up to 198 um.

3. Result
---------

Each row was judged at global route on the placed database. The share is
that of the die whose demand exceeds what detailed routing can fill.

=========================================================  ===========  ==============
Trial                                                      Placed WNS   Global route
=========================================================  ===========  ==============
Repair without limits (routing stage, after the tree)      -58.2 ps     51 % over
No crosstalk repair                                        -22.1 ps     29 % over
Snoop and ACE-Lite pins over their partition pins          -154.4 ps    28 % over
Same, both tag queues in the west margin                   -336.0 ps    50 % over
Same, east margin region 60 to 280 um                      -140.9 ps    31 % over
No crosstalk repair, chains round the margins              -108.7 ps    28 % over
Same, placement density 0.65                               -373.7 ps    32 % over
Same, abstracts with free tracks (shapes grown by two)     -138.8 ps    5 % over
Same, tag queue 1 in the east margin, gates grouped        -403.9 ps    595 edges full
Same, regions removed before the repair (kept)             +113.8 ps    5 edges full
With the pin clearance, the tree and its hold buffers      +101.1 ps    4 edges full
Same, reset pins on buffer chains (final)                  +101.1 ps    4 edges full
=========================================================  ===========  ==============

"Edges full" are gcell edges over the capacity left after the 0.25
adjustment, all of which still had free tracks (GRT-9010), so none of
these routes overflows. Pins over their partition pins, the tag queues in
the west margin, a taller east region, a lower density and layer
adjustments of 0.10 and 0.15 were tried and dropped. The routed top is
compared with the start below.

==============================  ==================  ==================
Figure                          Before              After
==============================  ==================  ==================
Global route                    51 % of die over    no overflow
Detailed route markers          not reached         0
Setup WNS, TNS (extracted)      not reached         +25.3 ps, 0
Hold (extracted)                not reached         +7.9 ps
Run, synthesis to fill          fails at route      4 min 24 s
==============================  ==================  ==================

The first route with the pin clearance, before the reset chains of
``top_signoff_1.rst``, ended at +53.4 ps and +10.1 ps in 1 min 30 s.
``doc/images/iocb_top_congestion.png`` shows the guides of the final
routing stage's global route against the tracks that the abstracts leave
free (``make congestion-iocb_top``): worst 0.96, no gcell over.

4. Not checked
--------------

The partitions' views were made without the top's wires above them, so
the coupling of those wires into a partition is not in its timing. DRC and
LVS of the top's GDS were not run, and the pin clearance is judged by the
router's check alone. The east margin stays the fullest area (yellow in
the picture).
