Run 5: a core at the starting utilization target
================================================

The specification asks for a starting utilization of 62%. On the full design
(run 4) the cells and memories take 3.03 mm2 of a 2,429.8 x 2,426.8 um core,
or 51.4%. The die is set by the north row of 31 pads at 3,070 um, and the core
width by the north and south memory rows, so the one free figure is the core
height. This run kept the width and lowered the core to 2,014.7 um, centred in
the die, which gives 61.9%. The PHY at the middle of the west edge and both
memory rows with their 200 um shelves still fit, with 1,100 um of logic between
the rows. The comparison is with the same scripts on the full core.

=====================================  ===============  ===============
Figure                                 Core 2,426.8 um  Core 2,014.7 um
=====================================  ===============  ===============
starting utilization                   51.4%            61.9%
core WNS at placement, slow (ns)       -0.047           -1.096
failing ends at placement              2                193
global route overflow                  1,254            5,419
core WNS after global route (ns)       -0.136           -2.842
detailed routing time (min)            about 1          12
=====================================  ===============  ===============

The worst placed paths were the core reset's recovery paths, which cross the
narrower middle between the memory rows, and the global router's overflow
quadrupled in that band. The shorter core is rejected: the flow keeps the
core height that the die allows, and the 51.4% figure is listed as a miss
with its cause in the pending list (key floorplan_utilization). The floorplan
check reports the figure against 62% and fails it whenever that row is absent.
