PHY output hold
===============

The PHY's Liberty views gave each clocked output (``DATAOUT``, ``RXVALID``,
``RXVALIDH``, ``RXACTIVE``, ``RXERROR``, ``TXREADY``) one arc from ``CLKOUT``
at 12 ns. The timer took that arc for the earliest arrival too, so every hold
check from these pins into the link's capture flops had about 12 ns of margin
that the PHY does not promise, and the flow's hold repair never saw them.

The generator now writes two arcs for each output, 12 ns and 0 ns, each plus
the same load term. The timer keeps only the first of two arcs that match in
pins, type and condition (both arcs then read 12 ns), so each arc carries an
SDF condition name of its own. Setup is then timed from the 12 ns arc and hold
from the 0 ns arc, at every corner with both corners loaded.

Run
---

The flow ran from the present RTL (dde8eb6 with these views) with
``make taps THREADS=8`` and then ``make finish THREADS=8`` on a machine shared
with other runs. Synthesis to placement took 3 minutes (01:35 to 01:38), the
tree stage 61 (01:38 to 02:39), routing and its repair 3, the taps stage 7
(02:42 to 02:49) and fill with the GDS merge 3. ``make phy_paths`` timed each
stage's layout against the new views and again against the old ones, on the
same layout. No layout was built from the old views.

=================================================  ==========  ==========
PHY outputs into the link, worst of 21 pins (ns)   Old views   New views
=================================================  ==========  ==========
Hold, fast, tree stage (estimated wires)           +11.527     +0.127
Hold, fast, taps stage (sign-off's extraction)     +11.811     +0.411
Hold, slow, taps stage                             +12.776     +1.376
Setup, slow, taps stage                            +12.252     +12.252
=================================================  ==========  ==========

The tree stage's repair finds the new misses. Its worst path at the taps stage
runs from ``TXREADY`` to ``u_core.u_utmi_link.u_tx.active_reg`` through three
delay cells (0.804 ns at fast), two placed by the tree stage's repair and one
by the routed repair, so it would miss by about 0.39 ns without them::

   0.071    0.071 v u_phy/TXREADY (usb_phy)
   0.327    0.398 v hold26398/X (sg13g2_dlygate4sd3_1)
   0.238    0.636 v hold26399/X (sg13g2_dlygate4sd3_1)
   0.239    0.875 v hold30653/X (sg13g2_dlygate4sd3_1)
   0.857    0.857   clock network delay (propagated)
            0.411   slack (MET)

Setup on the same paths is unchanged, with the whole utmi period of 33.333 ns
less the 12 ns figure, 1 ns of uncertainty and the link's logic. A partial
sign-off (``--only rebuilt,slack``) of the filled layout passed both checks:
the committed views equal the generator's, and the worst hold at fast of an
endpoint fed from a PHY output is +0.492 ns (``RXERROR``), the worst setup at
slow +12.463 ns (``TXREADY``), with the whole chip at +0.269 ns setup and
+0.078 ns hold.

The same run gave the taps stage's summary with setup for every path group
(asynchronous +4.193 ns, path delay +1.395 ns, gated clock none), which the
flow check passed. The full sign-off was not run on this layout, and the taps
stage leaves three memory clock leads outside 0.3 to 0.4 ns (0.403 to
0.417 ns), which the clock check judges.
