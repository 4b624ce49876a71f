PHY timing arcs
===============

The PHY's Liberty views were read by OpenSTA 3.1.0 at the slow corner on a small
case: one ``DATAOUT`` pin into a flop, and flops into ``DATAIN[0]`` and
``SUSPENDM``, all clocked from ``u_phy/CLKOUT`` through the clock mux with
``test_mode`` at 0. The reader warns once for each pin group timed against
``CLKOUT`` and builds the arcs all the same::

   CLKOUT -> DATAOUT[0]   Reg Clk to Q
   CLKOUT -> DATAIN[0]    setup, hold
   CLKOUT -> SUSPENDM     setup, hold

   12.043   12.043 ^ u_phy/DATAOUT[0] (usb_phy)
            21.203   slack (MET)
  -12.000   21.333   library setup time
            20.904   slack (MET)
    1.000    1.000   library hold time
            -0.578   slack (VIOLATED)

The hold miss at ``DATAIN[0]`` is expected without wires and hold buffers: the
launching flop sees ``CLKOUT`` 0.14 ns late through the mux and switches 0.27 ns
later, against 1 ns of hold. The link's outputs to the PHY take hold buffers in
layout. ``LINESTATE`` and ``HOSTDISC`` carry no arc, since they follow the bus
while ``CLKOUT`` is stopped.
