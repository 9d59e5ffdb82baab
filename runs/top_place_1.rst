..
   ============================================================================
   top_place_1.rst
   Repair buffers of the top without a limit
   ============================================================================

Top, repair buffers without a limit
===================================

1. Cause
--------

The top was synthesized to 13,739 cells and placed with about 30,000. The
growth came from timing-driven global placement, whose repair grew the
top's movable area by 116 %, and not from the port buffers or from the
repair after placement. Of the 30,079 placed cells, 13,902 were repair
buffers (``rebuffer*``), spread over the east margin (5,128), the channels
(3,543), the north margin (3,200) and the west margin (1,939). The log
showed the repair::

   [INFO GPL-0107] Timing-driven: repair_design delta area: 829.646 um^2 (+100.51%)
   [INFO GPL-1013] Total timing-driven delta area: 960.88 (+116.41%)
   [INFO RSZ-9972] Found 148 net(s) into or over blocks that need sharper edges.

By default the layout tool sharpens edges of resets, of block inputs and of
wires over hardened blocks against crosstalk, which neither the
specification nor a constraint asks for. Of the global-route demand that
crossed into the east margin before the change, most nets were such
buffers' own.

2. Fix
------

The top sets ``crosstalk_repair 0`` among its placement settings, and the
tool's repair hook turns that part of the repair off for the level. The
partitions keep their settings. The buffers that remain after global
placement (3,900) drive long partition buses such as ``wd_data``,
``sd_data`` and ``rd_data``, ``scan_en`` and the snoop tag registers.

3. Result
---------

The table below compares the placed top before and after the change, with
the same netlist, views and floorplan. The global route before the change
was the routing stage's own, after the tree and its hold buffers, and the
one after it a trial route of the placed database.

==============================  ==============  ==============
Figure                          Before          After
==============================  ==============  ==============
Cells after global placement    28,089          17,482
Repair buffers (rebuffer*)      14,355          3,900
Timing-driven area growth       +116 %          +31 %
Placed cells                    30,079          18,454
Placed WNS                      -58.2 ps        -22.1 ps
Placed TNS                      -393.2 ps       -46.1 ps
Global route, die over 115 %    51 %            29 %
==============================  ==============  ==============

4. Not checked
--------------

Crosstalk is not judged by sign-off, and none was measured. The global
route still overflows (``top_route_1.rst``).
