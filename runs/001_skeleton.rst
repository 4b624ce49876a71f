Run 1: first synthesis of the skeleton
======================================

The chip skeleton (pads, PHY black box, core with clock muxes, reset synchronizers,
crossings and SRAM wrappers, unit stubs) was synthesized with the committed
functional constraints. The run gave 10,104 cells, 2,694 of them registers.

Two faults of the synthesis set-up showed first. The pad Liberty's analog pad has
an arc from its pad pin to itself, which stopped the mapper. Without the pad
Liberty the clocks, which the constraints create on the chip's ports, stopped at
the pads, and 30,974 flops of a trial netlist were left untimed. Synthesis now
reads a copy of the pad Liberty without the analog pad, so the clocks reach the
flops through the input pads, and takes the analog pad as a black box. Pads whose
outputs no stub reads were dropped as well, so every pad instance is now held.

The floorplan then stopped::

   floorplan.py: 0 instances match u_utmi_rx_buf

Synthesis removes a memory whose outputs nothing reads, as in the stubs. Every
instantiated memory is now kept, which brought the six two-port memories back.
The six one-port memories of the engine and the order tracker are not yet in the
RTL, so the floorplan still stops, by design, until all twelve are there.

Not checked: timing, since the units are stubs.
