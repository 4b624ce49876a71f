Run 36: the repaired design signed off
=====================================

Run 36 is run 35 (``runs/035_ring_zone.rst``) with one more change to the route stage (671e7c3): an
``sg13g2_antennanp`` beside each load of every input pad, 27 diodes. The pad cells' LEF has no antenna
figures, so the antenna check gives a pad's output no diffusion area, and the flow's antenna repair inserts
no diode. Run 35's sign-off had failed antenna on the ``scan_in_1`` pad's 824 um Metal5 wire to its buffer.

The run
-------

``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 12"`` in a fresh clone of 671e7c3 with an empty build
folder, from 09:36 to 11:22 for sign-off and to 11:28 for the project's checks. Synthesis to the
tree stage took 15 minutes, routing 2, the taps stage 8. Sign-off ran 4,724 s, most of it in DRC. The
machine also ran a testbench helper's single-core runs, and from 10:28 CI's script at low priority.

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 121 s
   PASS  equiv        6 of 6 items passed, 236 s
   PASS  slack        39 of 39 items passed, 316 s
   PASS  clocks       22 of 22 items passed, 572 s
   PASS  power        5 of 5 items passed, 1073 s
   PASS  ir           2 of 2 items passed, 1509 s
   PASS  lvs          30 of 30 items passed, 1629 s
   PASS  rtl          6 of 6 items passed, 2159 s
   PASS  gatesim      24 of 24 items passed, 2248 s
   PASS  mutants      2 of 2 items passed, 2715 s
   PASS  drc          3 of 3 items passed, 4724 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS uhp_chip: 30 passed; not applicable: frozen, levels, faults, record

The project's checks after it passed 10 of 10: the sign-off verdict, the floorplan (62.35% with the spares),
slack and router markers against the pending list, TopMetal2 spacing, the spares and revision cells (186
groups, revision byte 0x03), the clock and lane skew at both corners, DC current density, the four-state run
and the scan shift through chains of 11,345, 892, 296 and 444 flops.

.. list-table:: Run 34 against run 36 (sign-off, or the project check named)
   :header-rows: 1

   * - Figure
     - Run 34
     - Run 36
   * - Verdict
     - SIGNOFF FAIL (die area goal), project checks 9 of 10
     - SIGNOFF PASS, project checks 10 of 10
   * - Die
     - 2,859 um, 8.174e6 um2
     - 2,853 um, 8.140e6 um2
   * - Power at the workload (clock network)
     - 54.70 mW (18.4)
     - 54.12 mW (17.6)
   * - Setup, worst of modes and corners
     - +0.160 ns
     - +0.194 ns
   * - Hold
     - +0.102 ns
     - +0.096 ns
   * - Core insertion, skew (slow / fast, ``make clock_check``)
     - 2.643 / 1.251 ns, 0.569 / 0.339 ns
     - 2.644 / 1.209 ns, 0.580 / 0.297 ns
   * - Memory clock leads at slow
     - 0.320 to 0.385 ns, and 0.414 ns (``u_intr_ring``)
     - 0.311 to 0.384 ns
   * - Network clock skew (slow / fast); lane skew, receive / transmit, at slow and fast
     - net_rx 0.136 / 0.051 ns, net_tx 0.054 / 0.040 ns; 0.057 / 0.218 ns, 0.037 / 0.070 ns
     - net_rx 0.066 / 0.051 ns, net_tx 0.061 / 0.042 ns; 0.060 / 0.119 ns, 0.031 / 0.041 ns
   * - IR drop on VDD
     - 0.44%
     - 0.48%
   * - Global route overflow (gcell edges)
     - 3,564
     - 1,531
   * - Clock gate copies
     - 447
     - 484
   * - Cells synthesized, placed; cell area
     - 71,223, 95,230; 1,640,824 um2
     - 71,223, 95,140; 1,642,233 um2
   * - Latency; bulk transactions per microframe
     - 180.47 ns; 13
     - 180.47 ns; 13
   * - Mutants; coverage
     - 28/30, 19/20; 98.2%, 96.4%
     - 28/30, 19/20; 98.2%, 96.4%
   * - Bench run time (sign-off's note)
     - 63 s
     - 52 s
   * - SPI line released, driven (slow, ``make spi_timing`` with sign-off's parasitics)
     - 33.7, 33.6 ns
     - 33.2, 33.0 ns
   * - Spares: groups, share of the cell area, farthest standard cell from a spare of each type
     - 186, 1.04%, 106.6 um
     - 186, 1.03%, 106.8 um

The SPI figures follow the specification's sum: ``spi_cs_n`` and ``spi_sclk`` reach their synchronizers in
2.38 and 2.17 ns, three core periods and 0.83 ns follow, and the enable flop reaches the line in 6.52 ns with
1.29 ns of slack (5.17 ns at fast).

The mutants check drew the same mutants as run 34, since the RTL is the same, and the same three survived:
11 (the split age), 29 (a clock gate's test enable) and 107 (the message parser's copy end). The testbench
of e85ae5d adds a case for mutant 11. CI's script on that commit (function step with
``--only lock,design,bench,coverage,mutants``) caught 29 of 30 and 19 of 20, with 29 and 107 left, whose
reasons are in ``tb/README.rst``; its note gave 54 s of bench runs. make signoff was not run again on that
commit, since the change is in the testbench alone. The same CI run, in a fresh clone with an empty HOME at
low priority beside run 36's sign-off, passed 10 of 10 steps, and its placement and taps stage DEF were
byte for byte equal to run 36's.

Taps stage
----------

.. code-block:: text

   taps: before core skew 0.661 ns over every sink, registers alone 0.334 ns
   taps: fed again core skew 0.511 ns over every sink, registers alone 0.289 ns
   taps: branches later than 2.644 ns, 33 tree buffers sized up
   taps: u_core.u_engine.u_intr_ring.g_512x64.u_macro/A_CLK 0.292 ns, window 0.320 to 0.380, memory_clock_tap_566 to sg13g2_buf_16, expected 0.331 ns
   taps: u_core.u_engine.u_order_tracker.u_completion_rec.g_512x32.u_macro/A_CLK 0.395 ns, window 0.320 to 0.380, memory_clock_tap_680 to sg13g2_buf_4, expected 0.342 ns
   taps: u_core.u_utmi_rx_buf.g_512x32.u_macro/B_CLK 0.397 ns, window 0.320 to 0.380, memory_clock_tap_2365 to sg13g2_buf_4, expected 0.353 ns
   taps: core skew before 0.661 after 0.580 ns

On this placement one fed branch brought the registers closer (0.334 to 0.289 ns), so it stayed. Three
memory pins were trimmed in one round, and every lead came out inside its window, so the pending row for
``u_intr_ring``'s lead was taken out.

What stays open
---------------

* Global route overflow is 1,531 gcell edges (796 in run 31); design review finding 15 is still unmet. The
  router ended with no marker.
* The weaknesses listed in run 33's record were not mended.
* The equivalence checker cannot pair the gate copies with the RTL's gates, so CI proves the placement's
  netlist; sign-off's equiv and rtl checks proved run 36's final netlist.
* Sign-off left out, as its notes say: the 876 markers inside the pad cells where a bond pad meets its I/O
  cell, the pads' own current in the IR analysis, glitch power, and the inside of the black boxes in DRC and
  LVS.
