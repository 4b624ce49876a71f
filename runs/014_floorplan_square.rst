Run 14: a square core at 62% in the 3,070 um die
================================================

Run 14 builds the RTL of fd87108 with a core sized from the 62% starting
utilization, 2,211.4 x 2,211.3 um, centred in the die of 3,070 um that the 31
north pads still need. The memory arrangement of run 13 cannot fit that core:
its west, middle and east columns need 685 + 784 + 685 um plus channels. Each
arrangement below was judged at global route with ``make congestion_map``'s
counting, and the last one was taken through the clock tree and the route
stage's global route (``ROUTE_GLOBAL_ONLY=1``). No layout of this run was routed
in detail, so it has no sign-off figures.

Arrangement
-----------

The UTMI buffers stand as a column along the west edge, turned R90 so that
their pins face east, one above and one below the PHY (R270 would put the
pins west). Their 200 um shelf runs the column's height. The north and south
edges keep facing pairs across a 200 um shelf, in rows that start east of that
shelf. The outer rows run to the 20 um edge strip, and the inner rows stop
60 um short of the east edge, which leaves a lane strip of rows for the network
flops. The slot table moved to the north outer row, between the bulk ring and
frame receive buffer 0.

All vertical traffic between a shelf and the centre passes the inner row, and
with two memories in each inner row one gap of about 240 um was left. That gap
overflowed on every arrangement tried with both inner memories in one line.
In the kept arrangement the inner row's east frame buffer is set towards the
centre by the west memories' height, both halos and 80 um of rows, so no
horizontal cut crosses two inner memories and the band between the two levels
carries the shelf's nets round the step.

The turned memories' Metal4 supply pins run west to east, parallel to the
Metal5 stripes of the memory grid, so they are tied straight to the TopMetal1
straps by a grid of their own.

Screening
---------

Each row is a global route of the placed database, before timing repair, with
the route stage's layer settings; the counts run somewhat higher than after
repair.

==================================================================  ========  =======  ===========
Arrangement                                                         Overflow  In gaps  Beside PHY
==================================================================  ========  =======  ===========
slot table in the south outer row, inner rows in line               3,863     1,755    1,381
slot table north, records outer, interrupt ring inner               2,853     1,859    533
the same, shelves held to 40% cell density                          17,500    5,469    1,821
first row, inner pins facing the centre                             5,861     2,393    1,541
slot table south, east inner memory stepped by the halos only       5,624     1,173    687
slot table north, east inner memory stepped by the halos only       1,550     115      6
the same, stepped by the halos and 80 um of rows (kept)             1,080     446      25
==================================================================  ========  =======  ===========

The density limit on the shelves pushed their logic into the centre, and
placement setup fell to -6.0 ns, so it was dropped. Facing the inner pins to
the centre did not lower the gap traffic, since most of it was logic placed in
the shelf rather than the inner memories' own pins.

Results
-------

``make cts`` and the route stage to global route, 8 threads. The first column
is run 13 (commit 27fcd6d), whose figures after global route are its routed
ones.

======================================  ==============  ===================  ===================
Figure                                  Run 13          Rows in line         Stepped rows (kept)
======================================  ==============  ===================  ===================
core (um)                               2,430 x 2,427   2,211 x 2,211        2,211 x 2,211
starting utilization                    51.4%           62.0%                62.0%
core WNS at placement (ns)              not recorded    -2.506 (328 ends)    -0.028 (1 end)
core WNS after clock tree (ns)          not recorded    +0.141               +0.313
core WNS after global route (ns)        +0.260          +0.027               -0.946 (8 ends)
hold at the fast corner (ns)            +0.382          +0.316               +0.411
global route overflow (edges)           185             3,413                1,327
in the gaps between memories            4               1,857                234
beside the PHY                          41              1,204                13
core reset recovery, worst (ns)         met             +2.40 at placement   +2.98
======================================  ==============  ===================  ===================

The failing ends after global route are the interrupt ring's write data
(``u_intr_port.mem_wdata``) from the parser's skid index
(``u_parser.u_skid.read_index_reg``), a path from the north-east, where the
frame receive buffers are read, to the interrupt ring in the south outer row::

   u_core.u_engine.u_parser.u_skid.read_index_reg[0] -> u_intr_port.mem_wdata[31]  -0.946
   u_core.u_engine.u_parser.u_skid.read_index_reg[1] -> u_intr_port.mem_wdata[62]  -0.513

Of the 234 edges in the gaps, 196 lie in the corridor between the south UTMI
buffer and the completion records, which carries the UTMI buffer's shelf and
the south shelf's west end, and 38 in the matching corridor in the north. The
rest lie at the corners of the steps (``congestion_014.png``, against the rows
in line in ``congestion_014_rows.png``; ``layout_014.png`` is the placement).

The core reset's recovery paths, which failed run 5, met on the reset tree
that the chain planner builds from placed flops (fanout 8): the square core
keeps every branch shorter than run 5's narrowed band did, so the tree was not
changed.

Open
----

The overflow is about seven times run 13's, and setup after global route
misses by 0.95 ns, so the layout was not routed in detail. In this die the
inset core leaves the east core edge about 150 um from the lane pads, so the
network flops cannot meet the 100 um rule here. Run 15 takes the same
arrangement to the goal die.
