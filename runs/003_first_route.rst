Run 3: first route of the chip
==============================

RTL d27a806 (CHANNELS = 20, the order tracker still a port stub with idle
outputs) gave 40,782 synthesized cells, 8,724 of them registers. The flow ran
through detailed routing in about a minute of layout time.

Floorplan. After scan swap and the removal of synthesis buffers the cells take
0.817 mm2 and the memories with the PHY 1.742 mm2. At 62% that asks for a core
of 2,032 um, but the north row of 31 pads needs a die of 3,070 um, so the die is
3,070 um square with a core of 2,429.8 x 2,426.8 um, and the starting
utilization is 43.4%. The north pads stand 1.25 um apart, each gap holding a
filler.

=========================  =========  =========  =========
Figure                     Placed     Trees      Routed
=========================  =========  =========  =========
core WNS, slow (ns)        -0.307     +0.010     +0.257
core TNS, slow (ns)        -0.307     0          0
hold WNS, fast (ns)        +0.287     +0.257     +0.243
cells                      49,228     52,617     52,913
cell area (um2)            903,814    957,764    960,569
router markers                                   0
=========================  =========  =========  =========

The one failing end at placement is a memory read, with ideal clocks::

   u_core.u_utmi_rx_buf.b_rdata_reg[12]$_DFF_P_/D   7.128   7.435   -0.307 (VIOLATED)

After the trees the core memories are clocked from taps 0.3 ns ahead of their
output flops, and the same read meets with 0.257 ns on extracted wires.

Clocks on extracted wires, from the core side of the clock pads:

=========================  =========  =========
Figure                     Slow       Fast
=========================  =========  =========
core insertion (ns)        2.070      0.895
core skew, all sinks (ns)  0.484      0.190
core skew, registers (ns)  0.216      0.074
net_rx skew (ns)           0.198      0.086
net_tx skew (ns)           0.158      0.069
receive lane skew (ns)     0.034      0.011
transmit lane skew (ns)    0.060      0.039
=========================  =========  =========

The routed netlist was proved equal to the RTL with scan enable held low, the
floorplan and scan check passed (five chains of 3,575, 3,575, 832, 298 and 444
flops), and the early sign-off passed on the placed layout.

Failed or not checked. The tool's repair on extracted wires stops with an
internal error on this layout, so the routes from before it stand. The input
pads' pad pins extract about 1.5 pF, which with the board's buffer gives about
2.1 ns into each input pad; that is the constraints' matter and is reported to
them. Sign-off's own slack, DRC and LVS were not run yet.
