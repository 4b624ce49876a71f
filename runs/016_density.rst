Run 16: density windows beside the PHY
======================================

Run 13's sign-off failed DRC only on the kit's rules M2Fil.h, M3Fil.h and
M4Fil.h, all in the 800 um window (400, 1200)-(1200, 2000). The USB PHY's black
box, 400 x 600 um at (340.32, 1236.12), covers 31.9% of that window. It is drawn
without metal and kept free of fill, because the PHY's own layout brings its
metal. The rest of the window holds the wiring to the PHY's pins, where the
regular fill pattern (pieces of up to 4.6 um on a 5.1 um grid, 0.45 um from
metal) brought these layers to only about 35%.

The fix
-------

The fill now lays the density windows over the chip as the kit's deck does:
800 um squares on a 400 um step from the chip's lower left corner, plus a last
row and column that end on its top and right edges. The chip is the
prBoundary, else the seal ring's boundary, else the layout's extent, again as
in the deck, and drawn metal and filler count while slits do not. Each metal
tile reports its covered area in every cell of the window grid as it is
filled, so the windows add up without another pass over the layout.

Where a window holds less than 26.5% of a metal (the rule asks 25%), every
tile that overlaps it is filled again on that metal with a dense pattern.
Its pieces are up to 5.0 um (MxFil.a2) and keep 0.43 um from metal and from
each other (MxFil.b and MxFil.c ask 0.42). The free area is cut across the
layer's preferred direction first, and along it only where a piece is still
longer than 5 um, because a fixed grid splits many gaps between parallel
wires into slivers under the 1 um minimum width. A second grid, shifted by
half a pitch, then fills what the first left. The PHY box with its 2 um
margin, the SRAM outlines and every other keep-out of the regular fill stay
as they were. The windows are taken from the layout on every run, so a moved
PHY or a smaller core needs no new setting. A window that stays under the aim
is named in ``logs/merge.log``.

A second fault came up on the way. The last row and column of 102 um tiles
reach 92 um past the die, and the keep-out frame around the die was only
50 um wide, so run 13's GDS held 9,856 fill pieces on each metal and 8,500
Activ squares outside the 3,070 um die. The deck, which finds no prBoundary
in the GDS, took it for a chip of 3,162 um. The frame is now a tile wide and
the GDS ends at the die. The deck's global figures are now taken over the die
alone, which raises each of them by about 6% of itself.

Results
-------

Run 16 is ``make finish THREADS=2`` at this branch, from synthesis on. Its
routed DEF is equal byte for byte to run 13's, so only the fill differs. The
fill's log::

   fill: 3 windows under 26.5% with the regular pattern
   fill: Metal2 window (400, 1200) from 23.77% to 28.91% in 81 dense tiles
   fill: Metal3 window (400, 1200) from 23.48% to 26.74% in 81 dense tiles
   fill: Metal4 window (400, 1200) from 24.27% to 27.70% in 81 dense tiles
   fill: done after 260 s

The kit's density deck (``run_drc.py --density_only``, one thread, 21
minutes each) ran on run 13's GDS and on run 16's. On run 13's it failed::

   ERROR | Violated rules are : {'M4Fil.h', 'M2Fil.h', 'M3Fil.h'}

with the window (400, 1200)-(1200, 2000) at 23.772, 23.480 and 24.267% in its
report, the same figures that the fill's own measure gives for the regular
pattern. On run 16's GDS it passed with no marker.

The window is the lowest on every metal, and no other window was under 26.5%
with the regular pattern. Its figures, in percent:

=========  ============  ==============  ==============  ============
Layer      Run 13, deck  Run 16, fill    Run 16, fill    Run 16, deck
                         log, regular    log, dense
=========  ============  ==============  ==============  ============
Metal1     pass          32.30           not refilled    pass
Metal2     23.77         23.77           28.91           pass
Metal3     23.48         23.48           26.74           pass
Metal4     24.27         24.27           27.70           pass
Metal5     pass          27.70           not refilled    pass
=========  ============  ==============  ==============  ============

Global densities from the deck's log, run 13 against run 16 (the rise comes
mostly from the smaller chip area):

=========  ========  ========  ============
Layer      Run 13    Run 16    Limits
=========  ========  ========  ============
Activ      41.65     42.27     35 to 55
GatPoly    16.33     16.68     15
Metal1     52.23     53.19     35 to 60
Metal2     51.61     53.00     35 to 60
Metal3     54.02     55.38     35 to 60
Metal4     55.71     57.22     35 to 60
Metal5     54.66     55.76     35 to 60
TopMetal1  42.78     45.37     25 to 70
TopMetal2  39.74     42.15     25 to 70
=========  ========  ========  ============

Metal4 now stands 2.8 points under its global maximum of 60%.

The fill took 260 s at two threads, against 52 s for run 13's at eight. The
dense pass over the 81 tiles took 14 s of it. The rest of the rise is the
window measure in every metal tile, which on two sample tiles made the metal
fill 1.4 times slower. The regular fill was not timed alone at two threads.

Checked and not checked
-----------------------

No fill lies inside the PHY box on any layer. The sign-off DRC group on run
16's layout (``signoff run signoff/uhp_chip.toml --only drc``) is given below
as far as it ran. LVS was not run again, and the dense pattern has been seen on
this one window only.

Fill faults on the whole sign-off
---------------------------------

The whole sign-off of the layout of 85d0420, with the 2,852 um die and the
62% core, failed DRC on two fill rules. The global GatPoly density was 14.80%
(1,203,833.81 um²) against the 15% of GFil.g, since the die shrank and the
fill no longer reaches past it. The metal filler table flagged 2,108 pieces on
Metal2 (M2Fil.a2), 576 on Metal3 and 894 on Metal4, all in the tiles of the
dense pattern.

The metal fault lay in the dense pattern itself. The filter that picks out the
pieces longer than 5 um called KLayout's ``with_bbox_max`` with two positional
arguments, and the Python binding takes the second of them for the inverse
flag, so the filter returned the whole region as short. No dense piece was
cut along the wires, and pieces up to 5.0 x 101.6 um reached the GDS. The
filter now names its arguments. The dense pieces of each tile are also merged
once more before output, and any piece still over 5 um is dropped and named in
``logs/merge.log``. None was dropped in this run.

For GatPoly, the bars of the Activ and GatPoly pairs are now 2.8 um wide
instead of 1.4 um. They still cross the 4.6 um Activ square and end 0.25 um
beyond it, and rows of bars stay 0.9 um apart (GFil.c asks 0.8 um). The pairs
take the same places as before, so Activ and every keep-out of the FEOL fill
are unchanged.

The GDS checked now is ``make finish THREADS=8 FLOW_THREADS=3`` on the routed
layout of d56f47d, whose routes differ from those of 85d0420 by the repair of
capacitance limits. The fill's log::

   fill: 4 windows under 26.5% with the regular pattern
   fill: Metal2 window (400, 800) from 25.85% to 30.00% in 117 dense tiles
   fill: Metal2 window (400, 1200) from 24.73% to 29.28% in 117 dense tiles
   fill: Metal3 window (400, 1200) from 24.47% to 27.37% in 81 dense tiles
   fill: Metal4 window (400, 1200) from 25.66% to 28.78% in 81 dense tiles
   fill: done after 236 s

The kit's deck (``run_drc.py``) on both GDS files:

==================================  ===============  =============
Run                                 GDS of 85d0420   This GDS
==================================  ===============  =============
Density, GatPoly global             14.80%, GFil.g   17.77%, pass
Density, M2Fil.h to M4Fil.h         pass             pass
Metal filler table, M2Fil.a2        2,108            0
Metal filler table, M3Fil.a2        576              0
Metal filler table, M4Fil.a2        894              0
Metal filler table, other rules     0                0
GatPoly filler table                0                0
Activ filler table                  not run          0
==================================  ===============  =============

The density runs are ``run_drc.py --density_only`` (21 minutes on the GDS of
85d0420 at one thread, 18 on this one at two). On the GDS of 85d0420 it
failed on GFil.g alone, as the sign-off had. The tables are
``run_drc.py --table=metalnfiller --table=gatpolyfiller`` (with
``--table=activfiller`` on this GDS). The metal filler table's other rules are
M1Fil.a2, M5Fil.a2 and MxFil.c.

The other global densities of this GDS are within 0.04 points of those of 85d0420
(Metal4 56.60%, Activ 43.12%).

The open deck checks neither the GatPoly filler width and spacing (GFil.a,
GFil.b, GFil.c, GFil.j) nor the metal filler spacing and minimum width (MxFil.b,
MxFil.a1). Those are in the kit's full rule set, which was run without
``--table`` on two 250 um squares cut from this GDS: one at (0, 0) holding 791
pairs, and one at (600, 1350) inside the dense window. Every filler marker in
both lies on the edge of the square, where the cut shortens the pieces, and
none lies inside.

The whole sign-off was not run again on this GDS, and neither was LVS. The
wider bars were checked against the full rule set only in the two squares.
