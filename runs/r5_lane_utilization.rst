.. ==========================================================================
.. r5_lane_utilization.rst : the lane's starting utilization
.. ==========================================================================

=====================================
R5: the lane's starting utilization
=====================================

The floorplan check, added to ``flow/check.tcl``, failed on R3's lane::

    start_utilization        FAIL  1
        65.8% of the 9068.5 um2 core, 54.0 +- 1.5% planned

The floorplan divided the cell area alone by 0.54 and added the macros,
while the plan sizes the core so that cells and macros together fill 54%
(3,500 + 2,321 um2 over 0.54 in the first estimate). The floorplan now
divides both, and R5 placed both levels again. Every item of the flow check
passes at both levels.

=====================  ===============  ===============
                       R3 and R4        R5
=====================  ===============  ===============
lane core              127.2 x 71.3 um  138.2 x 79.9 um
lane utilization       65.8%            54.0%
lane placed cells      25,632           25,587
lane worst slack       +130.9 ps        +114.8 ps
top bounding box       290.7 x 332.6    312.8 x 352.1
top placed cells       69,245           63,543
top worst slack        +99.2 ps         +116.3 ps
channels               10.8 um          10.8 um
=====================  ===============  ===============

The worst top path runs from ``u_control.build_count[0]`` with 116.3 ps to
spare. The channels are 10.8 um, not 12, so that every lane sits on a
2.16 um grid and its pins meet the top's tracks. Each new check item was
seen to fail on a planted fault (a pin on the wrong edge, a macro turned
R90, a lane moved 2 um, a cell in a keep-out, a pin on M8, 40% SLVT cells,
a missing database and a missing netlist).

Not run: clock tree, routing, extraction, IR drop.
