Run 15: the die at the area goal
================================

Run 15 builds the pinout with four scan chains and one north supply pair (RTL
7f1d9d3, merged in 89013bc) with the floorplan of run 14 unchanged: the same
square core at 62% and the same memory arrangement, now in a die sized
from the core. With 27 pads the north row needs only 2,730 um of die, so the
core sets the die at 2,211.8 + 2 x 320 = 2,852 um, 8.134 x 10\ :sup:`6` um\
:sup:`2` against the goal of 8.15 x 10\ :sup:`6`. The die is rounded up to
1 um instead of 10 um, since 2,860 um would miss the goal.

Synthesis gave 70,323 cells. The run went through the clock tree and the
route stage's global route (``ROUTE_GLOBAL_ONLY=1``), and then, since setup
was met and the overflow was a third of what run 10 had routed clean, through
``make route``.

Results
-------

Run 13's figures after global route are those of its routed layout.

======================================  ============  ============  ============
Figure                                  Run 13        Run 14        Run 15
======================================  ============  ============  ============
die (um)                                3,070         3,070         2,852
die area (um2)                          9.42e6        9.42e6        8.134e6
starting utilization                    51.4%         62.0%         62.0%
core WNS at placement (ns)              not recorded  -0.028        -0.572 (10 ends)
core WNS after clock tree (ns)          not recorded  +0.313        +0.375
core WNS after global route (ns)        +0.260        -0.946        +0.167
hold at the fast corner (ns)            +0.382        +0.411        +0.324
global route overflow (edges)           185           1,327         622
in the gaps between memories            4             234           33
beside the PHY                          41            13            21
core reset recovery, worst (ns)         met           +2.98         +3.62
farthest lane flop from its pad (um)    not recorded  about 150     64
======================================  ============  ============  ============

``make route`` then routed the layout with no router marker (route A below),
and ``signoff run signoff/uhp_chip.toml --only slack,electrical -D
layout=build/flow/route.def --out build/so_slack`` judged it::

   FAIL  electrical   17 of 19 items passed, 199 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer14658/X 322 fF (at most 300)
           fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst rebuffer14658/X 322 fF (at most 300)
   PASS  slack        39 of 39 items passed, 199 s
   figures: period_ns=7.8125 setup_slack_ns=0.29465 hold_slack_ns=0.084191

The pin over its limit is a ``sg13g2_buf_1`` that repair had put on the
descriptor mirror's address bit 0 (``u_mirror_port.mem_addr[0]``). The flow's
own extraction read it under 300 fF, so no repair sized it up. The route stage
now keeps 10% of each capacitance limit in hand in its repair on the global
routes (it found 22 such drivers and inserted 1,060 buffers). Route B is the
route stage rerun from the same clock tree database with that margin, and
``--out build/so_slack2`` judged it::

   PASS  electrical   19 of 19 items passed, 227 s
   PASS  slack        39 of 39 items passed, 228 s
   figures: period_ns=7.8125 setup_slack_ns=0.18759 hold_slack_ns=0.087897

=========================================  ================  ================  ================
Routed figure                              Run 13            Run 15, route A   Run 15, route B
=========================================  ================  ================  ================
global route overflow (edges)              185               622               672
in the gaps between memories               4                 33                30
router markers                             0                 0                 0
core setup, flow extraction (ns)           +0.260            +0.198            +0.134
hold at the fast corner, flow (ns)         +0.382            +0.379            +0.379
cells                                      86,454            87,506            88,997
standard cell area (um2)                   1,480,028         1,496,403         1,507,355
sign-off setup (ns)                        +0.252            +0.295            +0.188
sign-off hold (ns)                         +0.076            +0.084            +0.088
sign-off electrical items passed           19 of 19          17 of 19          19 of 19
=========================================  ================  ================  ================

The gap figures come from ``make congestion_map``'s counting on the route
stage's global route (``congestion_015.png`` is route B's). In route B's gaps,
17 edges lie in the corridor between the north UTMI buffer and the descriptor
mirror, 10 in the south outer row's gap and 3 in the south-west corridor, each one or two tracks
over, so finding 15 of the design review is not met exactly. Most of the other
edges lie in the south shelf where the interrupt ring ends and in the band
below the descriptor mirror's east end, where the shelves' nets turn round the
stepped frame buffers. With the pads 45 um from the core edge, every network
lane flop of the placement lies within 64 um of its pad.

The floorplan check passes on both routes (62.0% against 62%, every memory's
pins on its planned edge), and ``layout_015.png`` shows route B
(``make picture-route`` with wires).

The core reset recovery paths met throughout on the chain planner's reset
tree, so run 5's failure does not recur in the square core and the tree was
not changed.

Open
----

* Global route overflow of 672 edges, 30 of them in the gaps, against 185 and
  4 for run 13. The router left no marker, but finding 15 asks for no
  overflow in the gaps.
* On the clock tree stage's estimate the bulk ring's clock pin arrives
  0.268 ns ahead of its flops, under the window of 0.3 to 0.4 ns; the other
  core memory taps lie from 0.318 to 0.350 ns.
* Only slack and electrical were run. Fill, the GDS, DRC (with the density
  windows over the PHY), LVS, IR drop, the clock and lane skew checks, the
  equivalence job and the scan shift were not run on this layout.
