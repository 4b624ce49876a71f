Run 2: the layout tool's timing aim
===================================

The first placement of the chip with all twelve memories (the engine's unit
files of that hour, CHANNELS = 16, 38,695 synthesized cells) read a core setup
slack of -1.246 ns with 615 failing ends. The worst paths were memory reads::

   7.978    7.978 ^ u_core.u_utmi_rx_buf.g_512x32.u_macro/B_DOUT[5] (RM_IHPSG13_2P_512x32_c2_bm_bist)

The kit's Liberty gives 6.57 ns for this read, 6.90 ns with the 5% late derate.
The layout tool's aim at sign-off had put a factor of 1.15 on all late data,
because the design holds clock gates and clock muxes. The timer that sign-off
runs, read on the same placed DEF with the same constraints and placement
wire estimates, gave::

   6.903    6.903 ^ u_core.u_utmi_rx_buf.g_512x32.u_macro/B_DOUT[5] (RM_IHPSG13_2P_512x32_c2_bm_bist)
            0.055   slack (MET)
   worst slack max 0.05
   tns max 0.00

The aim was turned off in the layout hooks, so placement, repair and reports
time as sign-off's timer does. The placement was then run again.

=================  ==========  =========
Figure             With aim    Without
=================  ==========  =========
core WNS (ns)      -1.246      +0.240
core TNS (ns)      -237.1      0
failing ends       615         0
hold, fast (ns)    +0.244      +0.356
cell area (um2)    893,002     852,362
=================  ==========  =========

Not checked: whether sign-off's extracted wires move these figures; that
needs its slack check on a routed layout.
