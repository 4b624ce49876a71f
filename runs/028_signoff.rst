Run 28: sign-off of the gated layout
====================================

Run 28 is the first whole sign-off of the clock-gated chip (revision 2's function, release 2.0's RTL). It
started from a fresh clone of c90d711 with an empty build folder, at eight threads, and ran
``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 12"`` from 03:30 to 04:42. The flow took 23 minutes to
the merged GDS, with the tree stage's tap search 8 of them.

Sign-off failed one group, ``antenna``, and the project's checks failed two of nine: the verdict, and two
memory clock leads at the slow corner. Every other group passed.

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 91 s
           fail nets: 1 nets break an antenna rule: _000949_ on Metal5 at u_core.u_utmi_clk_mux.u_mux/A1
           (ratio 208.80, at most 200.00)
   PASS  lvs          30 of 30 items passed, 1070 s
   PASS  mutants      2 of 2 items passed, 1331 s
   PASS  drc          3 of 3 items passed, 2707 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF FAIL uhp_chip (not signed off): 29 passed; failed: antenna; not applicable: frozen, levels,
   faults, record

   == clock and lane skew at slow_1p08V_125C
     ok    core insertion 2.935 ns, limit 3.5
     ok    core skew 0.589 ns over every sink, limit 0.6
     FAIL  u_core.u_engine.u_bulk_ring.g_512x64.u_macro/A_CLK 0.258 ns ahead of its 62 flops, limit 0.3 to 0.4
     FAIL  u_core.u_framer.u_frame_tx1.g_512x32.u_macro/A_CLK 0.298 ns ahead of its 9 flops, limit 0.3 to 0.4
   7 passed, 2 failed

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 26)
     - Run 28
   * - power at the sustained workload
     - 94.4 mW
     - 51.85 mW
   * - registers / clock network / pads / memories and PHY / logic (mW)
     - 51.6 / 21.8 / 11.1 / 8.7 / 1.2
     - 15.1 / 15.5 / 11.1 / 8.7 / 1.4
   * - setup slack, sign-off Liberty (slow, both modes)
     - +0.253 ns
     - +0.197 ns
   * - setup slack, kit Liberty 0.1.4 (taps stage)
     - +0.036 ns (release 1.1)
     - +0.025 ns
   * - hold slack (fast)
     - +0.054 ns
     - +0.107 ns
   * - core insertion slow / fast
     - 2.425 / 1.166 ns
     - 2.935 / 1.341 ns
   * - core skew slow / fast (registers alone at slow)
     - 0.562 / 0.349 ns (0.289 ns)
     - 0.589 / 0.325 ns (0.341 ns)
   * - network skew net_rx / net_tx (slow)
     - 0.044 / 0.053 ns
     - 0.080 / 0.067 ns
   * - lane skew receive / transmit (slow)
     - 0.023 / 0.336 ns
     - 0.029 / 0.090 ns
   * - IR drop (VDD)
     - 0.76%
     - 0.39%
   * - cells placed / synthesized
     - 87,770 / 70,546
     - 94,168 / 70,084
   * - utilization after layout
     - 66.3%
     - 68.4%
   * - DRC / LVS
     - 0 / 30 of 30
     - 0 / 30 of 30
   * - mutants all / control
     - 29 of 30 / 19 of 20
     - 27 of 30 / 18 of 20
   * - coverage lines / branches
     - 97.4% / 96.3%
     - 97.4% / 95.8%

The power is under the 70 mW goal (``goals`` passed). The clock network takes 15.5 mW, against 11.1 mW on
run 27's first gated layout, because the tree now uses no ``sg13g2_buf_2`` and smaller leaf clusters. The
layout has about 3,500 more cells than release 1.2's, most of them hold buffers on the memory inputs, which
the tree stage's repair now holds against 0.25 ns of clock uncertainty, so that the taps stage can move a
memory clock pin later without breaking their hold. The bench's twelve runs took 35.2 s in sign-off's
``bench`` group. The SPI read line on this layout, with sign-off's parasitics (``make spi_timing``):
``spi_cs_n`` and ``spi_sclk`` reach their synchronizers in 1.88 and 1.45 ns at the slow corner, and the enable
flop reaches the line in 5.46 ns with 2.35 ns of slack, so the line is released at most
1.88 + 23.44 + 0.83 + 5.46 = 31.6 ns after ``spi_cs_n`` rises (limit 50 ns) and driven at most
1.45 + 23.44 + 0.83 + 5.46 = 31.2 ns after the eighth rising edge (limit 45 ns).

Causes and fixes
----------------

The antenna miss is the net from ``u_pad_test_clk_utmi`` to the utmi clock mux, a Metal5 wire from the west
pads. The flow keeps the test clock nets from repair from the placement on, and the antenna repair inserts
no diode, so the router could only add jumpers and left this net. f7505b6 places a diode beside each clock
mux's test clock input before global routing.

The two memory leads come from the register spread. The taps stage narrows each pin's window so that the
core skew stays under 0.56 ns, and with the registers 0.341 ns apart the window of ``u_bulk_ring``, whose
flops are among the earliest, closed to 0.320 to 0.324 ns, which no change of its tap reached. The same
flow with f7505b6's route stage (diodes only, the placement and tree unchanged) put every lead inside its
window and the core skew at 0.618 ns. Over the six gated layouts (run 27's two, two trials of tree settings
and the two of this run) the registers lay 0.285 to 0.394 ns apart once routed (table in run 27's record),
against 0.289 ns for release 1.2's ungated tree. Both targets hold only below about 0.30 ns.

A partial sign-off of f7505b6's layout (``--only antenna,routing,lvs,structure,equiv,placement,slack,clocks,
electrical,power,ir,grid,macros``, on main's ``build/flow_t``) passed all 13 groups, ``antenna`` among them with
the diodes: LVS 30 of 30, power 51.85 mW, setup +0.228 ns, hold +0.087 ns, IR drop 0.39%, 93,883 cells.
DRC, the register check, crossings and the function groups were not run on it.

Global route overflow
---------------------

``flow/congestion_map.py`` on run 28's route stage (``runs/congestion_028.png``): 883 overflowed gcell edges (release 1.2: 1,627), 80 of
them in the gaps between memories (136), 54 in the corridor between ``u_utmi_rx_buf`` and ``u_desc_mirror``
and 26 between ``u_utmi_tx_buf`` and ``u_completion_rec``; 52 more lie beside the PHY. The design review's
finding 15 asks for none in the gaps, so it stays unmet. The router finished with no marker.

Tree trials after the run
-------------------------

Three more trials of the tree stage on f7505b6's placement, at eight threads, each through the taps stage:

.. list-table::
   :header-rows: 1

   * - Tree change
     - Global route overflow
     - Registers alone
     - Core skew (slow)
     - Leads outside
     - Setup (0.1.4) / fast hold
   * - non-default rules on every level above the leaves
     - 2,436
     - 0.496 ns
     - 0.736 ns
     - 2
     - +0.075 / -0.021 ns
   * - the same with leaf clusters of 30 um
     - 4,830
     - 0.404 ns
     - 0.643 ns
     - 4
     - +0.051 / +0.004 ns
   * - six sinks a leaf cluster in place of eight
     - 476
     - 0.322 ns
     - 0.569 ns
     - 1
     - +0.033 / +0.026 ns

The wider clock wires crowded the routing and spread the registers further. Smaller clusters brought the
skew under its target but left one memory lead outside its window, so none of the three was taken.

Hand-off views
--------------

In the same folder, ``make handoff`` built the views of run 28's layout, ``make handoff_check`` read them back
in 7 of 7 steps, and ``make handoff_board`` timed them flat under the board drive (kit Liberty 0.1.4, hand-off
SPEF, propagated clocks), with no negative slack at either corner:

.. list-table::
   :header-rows: 1

   * - Check
     - Slow
     - Fast
   * - core setup
     - +0.026 ns (``offer_ctl_remaining[7]``)
     - +4.471 ns
   * - core hold
     - +0.286 ns
     - +0.084 ns
   * - transmit lanes (``net_tx_fwd``) setup / hold
     - +1.258 / +0.932 ns
     - +1.518 / +1.308 ns
   * - receive inputs setup / hold
     - +1.798 / +1.438 ns
     - +2.081 / +2.006 ns
   * - utmi, net_rx, net_tx hold
     - +0.385 / +0.386 / +0.388 ns
     - +0.105 / +0.105 / +0.110 ns

Not run
-------

``signoff run --release``, and a whole sign-off of f7505b6 from a clean checkout with its hand-off views. ``runs/signoff.csv`` keeps release 1.2's figures, because run 28 did not sign off.
