Global route overflow in the gaps between memories
==================================================

The design review's finding 15 asks for no global route overflow in the gaps
between memories. Run 18 had 1,627 overflowed gcell edges at global route, 136
in gaps, and 132 of those in the corridor between the north UTMI buffer and the
descriptor mirror. This study looked for the cause and tried to remove it. It
ended with no change to the flow, and finding 15 stays unmet at run 18's
figures.

Cause
-----

The corridor is a pinch about 200 um wide at y 1,954 to 2,113 um, where the
west end of the descriptor mirror stands beside the north UTMI buffer's shelf.
Of its 132 overflowed edges, 128 are vertical (Metal2 and Metal4). About 500
nets want to cross it: some 290 from the upper UTMI shelf (link receive logic,
result FIFO, the buffer's read port) and some 220 from the west half of the
mirror and bulk ring shelf. The placer also fills the corridor at full density
with host channel context logic and the result FIFO (about 850 cells). On run
18's routes 485 nets cross y = 1,990 um there, 197 of them straight through.

The router sees about 17 tracks a gcell there, after the 65% Metal2 reserve,
and every 30 um a column of power via stacks from Metal1 to TopMetal1 lowers
that to 4 to 12. Together these take about 15% of the corridor's vertical
tracks, which leaves about 460 for about 485 nets.

The placer's draw sets the size of the miss. With the flow unchanged and the
placer seeded 1 to 5, the north corridor had 289, 35, 12, 4 and 17 overflowed
edges. Seed 1 is the flow's own and reproduces run 18, the worst of the five.

What was tried
--------------

Each idea was measured on a short path (placement, the clock tree without
memory taps, and a global route with the route stage's layer settings, about
1.6 minutes) at several seeds, since one seed cannot tell two layouts apart.
The short path reads 1,904 edges in all and 289 in the north corridor for run
18's placement.

.. list-table::
   :header-rows: 1

   * - Change
     - North corridor edges, seeds 1 / 2 / 3 / 4 / 5
     - Verdict
   * - none (the flow of run 18)
     - 289 / 35 / 12 / 4 / 17
     - base
   * - hard placement blockage over the corridor, 40 um kept at the buffer's pins
     - 699 / 553 / 6
     - worse: the logic moved north into the shelf and crossed more
   * - the same as a 30% density blockage
     - 787 / 73 / 378
     - worse
   * - descriptor mirror pins facing the centre
     - 157 / 15 / 27
     - total 2,605 at seed 1, and the floorplan check's pin rule fails
   * - north inner row 40 um east
     - 55 / 18 / 15 / 3 / 58
     - within the spread of the draw
   * - north inner row 80 um east
     - 157 / 45 / 30
     - worse
   * - both inner rows 40 um east
     - 118 / 448 / 16
     - worse
   * - north inner row 60 um east, added width blocked
     - 24 / 76 / 228 / 7 / 10
     - within the spread
   * - the route stage's layer reserves set before routability-driven placement
     - 386 / 22 / 221
     - worse
   * - power via stacks in 4 columns only
     - 78 (seed 1)
     - placement changed, via metal still 4 um wide

The north inner row 40 um east was then run from floorplan to global route at
the flow's own seed:

.. list-table::
   :header-rows: 1

   * - Global route
     - Run 18
     - Row 40 um east
   * - overflowed edges
     - 1,627
     - 501
   * - in gaps (north / south)
     - 136 (132 / 4)
     - 22 (15 / 7)
   * - beside the PHY
     - 23
     - 47
   * - setup at slow, core (WNS / TNS)
     - -0.274 / -0.274 ns
     - -0.267 / -1.188 ns
   * - hold at fast
     - 0.347 ns
     - 0.322 ns

It still overflowed in the gaps, lost setup and hold, and did no better than
the present flow over five seeds, so it was not taken.

What stays open
---------------

A lasting fix needs real margin at the west pinches: about 20% more vertical
capacity there, or a floorplan that takes the UTMI shelf's traffic off that
path. Narrower power via stacks would give capacity over the whole core but
need a new grid, IR drop and current density sign-off. Neither was tried.

The channel adjustment in the route stage (`set_global_routing_region_adjustment`
with 0.15 on Metal2) takes routing resource away rather than adding it, the
opposite of its comment. It has no effect on the present floorplan, which lists
no channels, and is left as it is until the route stage next changes.

Not run: detailed routing of any variant.
