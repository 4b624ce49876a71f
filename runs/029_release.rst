Run 29: release 2.0
===================

Release 2.0 is the clock-gated chip: release 1.2's function (revision 2, identity 0x55485002) with 53 clock
gates over 9,633 of its 12,827 flops. Run 28 signed off its first whole layout but for one antenna net, and
its layouts met either the core clock skew or every memory clock lead, not both. This run took the tree
and taps stages from trials on f7505b6's placement (below) to d22e932, and signed that commit off from a
clean checkout.

The run
-------

A fresh clone of d22e932 with an empty build folder, at eight threads:
``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 12"`` from 07:06 to 08:20. The flow took 23 minutes to the
merged GDS (the tree stage 16 of them, the taps stage 6). Its routed and tapped layouts equal the taken
trial's byte for byte (the same DEF files), since the flow repeats exactly at a fixed thread count.

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 99 s
   PASS  slack        39 of 39 items passed, 238 s
   PASS  clocks       22 of 22 items passed, 399 s
   PASS  power        5 of 5 items passed, 1010 s
   PASS  lvs          30 of 30 items passed, 1051 s
   PASS  rtl          6 of 6 items passed, 1254 s
   PASS  mutants      2 of 2 items passed, 1403 s
   PASS  drc          3 of 3 items passed, 2749 s
   SIGNOFF PASS uhp_chip: 30 passed; not applicable: frozen, levels, faults, record

   == clock and lane skew at slow_1p08V_125C
     ok    core insertion 2.632 ns, limit 3.5
     ok    core skew 0.574 ns over every sink, limit 0.6
     ok    u_core.u_engine.u_bulk_ring.g_512x64.u_macro/A_CLK 0.309 ns ahead of its 62 flops, limit 0.3 to 0.4
   9 passed, 0 failed

``--record`` rewrote the ``uhp_chip`` rows of ``runs/signoff.csv`` with this run's figures. The file's
``uhp_chip_eco`` rows are release 1.2's ECO configuration's, from run 26; that configuration has left the
build, and sign-off no longer reads them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 26)
     - Run 28 (c90d711)
     - Run 29 (d22e932)
   * - power at the sustained workload (sign-off, typical corner)
     - 94.4 mW
     - 51.85 mW
     - 51.45 mW
   * - registers / clock network / pads / memories and PHY / logic (mW)
     - 51.6 / 21.8 / 11.1 / 8.7 / 1.2
     - 15.1 / 15.5 / 11.1 / 8.7 / 1.4
     - 15.1 / 15.4 / 11.1 / 8.7 / 1.1
   * - setup slack, sign-off Liberty (slow, both modes)
     - +0.253 ns
     - +0.197 ns
     - +0.224 ns
   * - setup slack, kit Liberty 0.1.4 (taps stage)
     - +0.036 ns (release 1.1)
     - +0.025 ns
     - +0.030 ns
   * - hold slack (fast, both modes)
     - +0.054 ns
     - +0.107 ns
     - +0.056 ns
   * - core insertion slow / fast
     - 2.425 / 1.166 ns
     - 2.935 / 1.341 ns
     - 2.632 / 1.302 ns
   * - core skew slow / fast (registers alone at slow)
     - 0.562 / 0.349 ns (0.289 ns)
     - 0.589 / 0.325 ns (0.341 ns)
     - 0.574 / 0.395 ns (0.278 ns)
   * - memory clock leads at slow (window 0.3 to 0.4 ns)
     - 0.325 to 0.362 ns
     - 0.258 to 0.386 ns, two outside
     - 0.309 to 0.392 ns
   * - network skew net_rx / net_tx (slow)
     - 0.044 / 0.053 ns
     - 0.080 / 0.067 ns
     - 0.066 / 0.080 ns
   * - lane skew receive / transmit (slow)
     - 0.023 / 0.336 ns
     - 0.029 / 0.090 ns
     - 0.030 / 0.098 ns
   * - IR drop (VDD)
     - 0.76%
     - 0.39%
     - 0.38%
   * - cells placed / synthesized
     - 87,770 / 70,546
     - 94,168 / 70,084
     - 91,464 / 70,084
   * - DRC / LVS
     - 0 / 30 of 30
     - 0 / 30 of 30
     - 0 (862 rules) / 30 of 30
   * - antenna
     - passed
     - one net over
     - passed
   * - mutants all / control
     - 29 of 30 / 19 of 20
     - 27 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
   * - coverage lines / branches
     - 97.4% / 96.3%
     - 97.4% / 95.8%
     - 97.4% / 95.8%
   * - global route overflow (all / in the gaps between memories)
     - 1,627 / 136
     - 883 / 80
     - 476 / 14

The bench's twelve runs took 37.4 s of simulation in sign-off's ``bench`` group (guideline 40 s); latency
180.354 ns, 13 bulk transactions a microframe, also with random payload. The mutant survivors are run 28's
(4, 17 and 27 of the first draw, 94 and 108 of the control draw), with their reasons in ``tb/README.rst``.
The smallest hold slack is at the fast corner on a scan input (``shift`` mode, +0.056 ns); in ``func`` mode it
is +0.056 ns as well.

The SPI read line on this layout (``make spi_timing`` on the final netlist with sign-off's parasitics):
``spi_cs_n`` and ``spi_sclk`` reach their synchronizers in 2.185 and 1.616 ns at the slow corner, and the
enable flop reaches the line by 5.466 ns (slack 2.346 ns). The line is released at most
2.185 + 23.44 + 0.83 + 5.466 = 31.9 ns after ``spi_cs_n`` rises (limit 50 ns) and driven at most
1.616 + 23.44 + 0.83 + 5.466 = 31.4 ns after the eighth rising edge (limit 45 ns), as run 28's record adds
them up.

Global route overflow
---------------------

``flow/congestion_map.py`` on run 29's route stage (``runs/congestion_029.png``): 476 overflowed gcell edges,
14 of them in the gaps between memories (9 between ``u_utmi_rx_buf`` and ``u_desc_mirror``, 5 between
``u_utmi_tx_buf`` and ``u_completion_rec``), 23 beside the PHY and 439 elsewhere. The smaller leaf clusters
took 177 tree buffers out (5,311 against 5,488 on the core clock) and roughly halved the overflow, but the
design review's finding 15 asks for none in the gaps, so it stays unmet. The router finished with no marker.

Tree trials before the run
--------------------------

Run 28's layouts met either the core skew or every memory lead, never both: the gated core's registers lay
0.29 to 0.39 ns apart once routed, and the memory taps need them within about 0.26 ns. On f7505b6's layout
(0.368 ns) the sinks were read one by one on sign-off's extraction at the slow corner: 95% of the registers
lay within 2.586 to 2.877 ns of the pad, and the last 5%, up to 2.953 ns, hung below one trunk buffer
(``clkbuf_5_1__f``), whose branch ran through nets of 1,200 to 1,300 um spread to four more levels of
buffers. Those long upper nets came out later once routed than the tree builder had estimated them.

Each trial started from f7505b6's placement (the same placement as the flow makes for this run, byte for
byte) or from a routed layout of it, at eight threads unless noted:

.. list-table::
   :header-rows: 1

   * - Trial
     - Registers alone, before the taps / after
     - Core skew (slow)
     - Leads outside
     - Outcome
   * - tree cells at most 250 um apart (``-distance_between_buffers 250``), leaf clusters of eight, and of six
     - not routed
     - not routed
     - not routed
     - the tree builder did not keep the distance (its log, in ``tools/README.rst``), made 6,296 and 6,342 core buffers and estimated
       an insertion of 4.57 to 4.72 ns against the 3.5 ns target; both stopped in the tree stage
   * - f7505b6's routed layout, taps stage sizing the late branches' tree buffers in two rounds (four threads)
     - 0.368, 0.325 after one round, 0.359 after two / 0.359
     - 0.643
     - 2
     - the second round lost what the first gained; not taken
   * - f7505b6's routed layout, taps stage taking single buffers out of late branches (four threads)
     - 0.368, 0.325 after one round (two buffers), 0.325 after two (one more)
     - not finished
     - not finished
     - another trial wrote the same log and layout at the same time, so the run's end was lost; only the
       branch rounds' lines are certain
   * - leaf clusters of six sinks, sizing in two rounds
     - 0.320, 0.271 after one round, 0.307 after two / 0.306
     - 0.569
     - 1 (``u_replay_rec`` 0.298 ns)
     - not taken
   * - leaf clusters of six sinks, sizing in one round
     - 0.320, 0.271 / 0.278
     - 0.574
     - 0
     - taken (d22e932)
   * - leaf clusters of six sinks, buffers taken out, then sizing
     - 0.320, 0.320 after one buffer taken out, none sized
     - 0.569 after the first tap round
     - stopped
     - no gain over the sizing alone; stopped

The sizing raises each tree buffer on the way to a register more than 0.26 ns after the earliest one step
(``sg13g2_buf_4`` to ``_8`` to ``_16``), where every register below that buffer lies at least 0.12 ns after
the earliest, so the earliest register does not move. In the taken trial it sized 22 buffers. A second
round sizes the upper buffers of the same branches again, and their larger inputs slow the nets above them.

Release run
-----------

``runs/signoff.csv`` with run 29's figures was committed as c048645, which changes no layout input
(``make finish`` in the run's folder remade nothing). From 08:26 to 08:55, at c048645 in the same folder,
``signoff run signoff/uhp_chip.toml --release --out build/signoff/release -j 12`` ended SIGNOFF PASS, the
record check comparing 21 figures with ``runs/signoff.csv``:

.. code-block:: text

   PASS  lvs          30 of 30 items passed, 1050 s
   PASS  rtl          6 of 6 items passed, 1250 s
   PASS  mutants      2 of 2 items passed, 1404 s
   PASS  drc          3 of 3 items passed, 1721 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS uhp_chip: 31 passed; not applicable: frozen, levels, faults

The ``make signoff`` run above ran the kit's extra rules on the same GDS and found no marker.

Hand-off views
--------------

In the same folder, after the run and from the same layout, ``make handoff`` built the views (08:25 to 08:29),
``make handoff_check`` read them back in 7 of 7 steps, and ``make handoff_board`` timed them flat under the
board drive (kit Liberty 0.1.4, hand-off SPEF, propagated clocks), with no negative slack at either corner:

.. list-table::
   :header-rows: 1

   * - Check
     - Slow
     - Fast
   * - core setup
     - +0.031 ns (``poll_remaining[13]``)
     - +4.431 ns
   * - core hold
     - +0.260 ns
     - +0.026 ns (``u_mosi_sync.stage2_reg``, scan input)
   * - transmit lanes (``net_tx_fwd``) setup / hold
     - +1.253 / +0.932 ns
     - +1.518 / +1.307 ns
   * - receive inputs setup / hold
     - +1.783 / +1.452 ns
     - +2.073 / +2.013 ns
   * - utmi, net_rx, net_tx hold
     - +0.388 / +0.384 / +0.389 ns
     - +0.103 / +0.102 / +0.109 ns

The fast corner's core hold here (+0.026 ns, kit Liberty 0.1.4) is the taps stage's figure on the same path;
sign-off reads +0.056 ns on its own Liberty and extraction.

Other checks of the release
---------------------------

``make antenna_strict`` on the same GDS (09:41 to 10:09): 31 rules, 0 markers (``antenna_strict.rst``).
``.ci/run`` in a fresh clone of 79b6d52 with an empty home folder passed 8 of 8 in 1,894 s; its taps stage
read the core skew 0.574 ns, as run 29 did.
