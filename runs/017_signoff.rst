Runs 17 and 18: whole sign-off at the die area goal
===================================================

Run 17 is ``make finish`` and ``make signoff SIGNOFF_ARGS=--record`` in a clean export of 85d0420, at
eight threads. It is the first whole sign-off of the square core at 62.0% in the 2,852 um die (runs 14 and
15), with the four-chain pinout, the scheduler's periodic priority, the qualified assertions, the packed
channel arrays, the memory taps trimmed after repair and the dense fill beside the PHY. Run 18 is the
same pair of targets on d56f47d, which changes only the route stage (below).

Run 17
------

Sign-off ended SIGNOFF FAIL with 27 groups passed, electrical and DRC failed, and the register check
open on its listed row::

   FAIL  electrical   17 of 19 items passed
           fail capacitance/func/slow_1p08V_125C: 3 pins over; worst rebuffer16412/X 320.7 fF (at most 300),
           u_core.u_engine.u_parser.u_skid.storage_reg[3][25]$_DFFE_PP_/Q 312.6 fF (at most 300)
   OPEN  rtl          5 of 6 items passed
           fail registers: 216 of 12798 registers' next states differ from the RTL [open: ...]
   FAIL  drc          3 of 7 items passed
           fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.'
           fail rule/M2Fil.a2: 2108 of '5.18. M2Fil.a2 : Max. Metal2:filler width is 5.0 um'
           fail rule/M3Fil.a2: 576 of '5.18. M3Fil.a2 : Max. Metal3:filler width is 5.0 um'
           fail rule/M4Fil.a2: 894 of '5.18. M4Fil.a2 : Max. Metal4:filler width is 5.0 um'

Slack, LVS (29 of 29), routing, antenna, IR drop (0.76% on VDD, 0.59% on VSS), power (94.4 mW), gate-level
simulation, crossings, coverage (lines 97.2%, branches 95.7%), mutants (27 of 30, control 16 of 20) and
the die area goal (8.134e6 um2) passed. The density windows beside the PHY (M2Fil.h to M4Fil.h), which
failed on run 13, passed.

The project's checks passed 7 of 9. The flow check failed on the route stage's report, setup -0.093 ns on
one core end (``u_requests.poll_done[10]``), and so did the sign-off verdict. The routed repair had
stopped the layout tool with an internal error in its limit repair, so the stage kept the report of the
route before repair, read on the router's own extraction, while sign-off timed the same routes at
+0.158 ns. The capacitance misses are the same gap: the routed repair would have sized those drivers.

Causes and fixes
----------------

* The routed repair leaves out its limit repair (``tools/`` hook). It then ran to the end on the same
  database and reported +0.161 ns.
* Without that repair the limits must hold through routing, so the repair on global routes keeps 20% of
  each capacitance limit in hand, up from 10%. On d56f47d's layout the route stage reports +0.071 ns, and
  sign-off's slack and electrical groups, run alone on its route DEF, passed 39 of 39 and 19 of 19 (setup
  +0.103 ns, hold +0.066 ns).
* Global route overflow is 1,703 edges on run 17 and 1,627 on d56f47d's layout, against 672 on run 15,
  whose netlist came before the scheduler and channel changes. On d56f47d's layout 136 edges lie in the
  gaps between memories, 132 of them in the corridor between the north UTMI buffer and the descriptor
  mirror (``make congestion_map``, ``congestion_018.png``). The router finished with no marker on both.
* GFil.g: the deck reads 14.80% GatPoly over the die against 15%. The core at 62% leaves less free area
  for the FEOL fill than run 13's did, and the fill no longer reaches past the die as run 13's did. M2Fil.a2 to M4Fil.a2: the dense pattern's pieces touch each other or
  the regular pattern's pieces, so the merged filler shapes reach 7 to 13.5 um, against 5.0 um. Both
  were found by this run and are not fixed in it.

Run 18
------

Run 18 is ``make finish`` and ``make signoff SIGNOFF_ARGS=--record`` in an export of d56f47d whose
build folder held the stage databases of an identical build of that commit (same content keys, made in
a scratch tree from run 17's synthesized netlist), so make rebuilt only the fill and the GDS.

Sign-off ended SIGNOFF FAIL with 28 groups passed, DRC failed and the register check open::

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   FAIL  drc          3 of 7 items passed
           fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.'
           fail rule/M2Fil.a2: 2216 of '5.18. M2Fil.a2 : Max. Metal2:filler width is 5.0 um'
           fail rule/M3Fil.a2: 594 of '5.18. M3Fil.a2 : Max. Metal3:filler width is 5.0 um'
           fail rule/M4Fil.a2: 872 of '5.18. M4Fil.a2 : Max. Metal4:filler width is 5.0 um'
   OPEN  rtl          5 of 6 items passed
           fail registers: 295 of 12794 registers' next states differ from the RTL [open: ...]

The project's checks passed 7 of 9. The flow check now passes (the route stage reports +0.071 ns), and
the sign-off verdict and the clock check at the slow corner fail::

   core: 11276 sinks, insertion 1.794 to 2.415 ns
   FAIL  core skew 0.621 ns over every sink, limit 0.6
   miss  u_core.u_utmi_rx_buf.g_512x32.u_macro/B_CLK 0.488 ns ahead of its 31 flops, limit 0.3 to 0.4

The registers alone spread over 0.30 ns. The clock tree stage trims each memory tap on placement
estimates, on which the same layout's flow extraction reads 10 of 12 taps inside the window. On the
sign-off parasitics seven lie outside, six of them early by 0.413 to 0.488 ns, and the earliest set the
skew over every sink.

==========================================  ============  ============  ============
Figure                                      Run 13        Run 17        Run 18
==========================================  ============  ============  ============
die (um)                                    3,070         2,852         2,852
starting utilization                        51.4%         62.0%         62.0%
placed cells                                86,454        87,671        87,753
sign-off setup / hold (ns)                  +0.252/0.076  +0.158/0.067  +0.103/0.066
sign-off electrical items passed            19 of 19      17 of 19      19 of 19
sign-off DRC items passed                   3 of 6        3 of 7        3 of 7
power (mW)                                  94.1          94.4          94.4
IR drop on VDD                              passes        0.76%         0.76%
core skew slow / fast (ns)                  0.539/0.310   0.595/0.358   0.621/0.377
core insertion slow (ns)                    2.532         2.379         2.415
lane skew, transmit slow / fast (ns)        0.284/0.080   0.303/0.089   0.339/0.099
memory taps inside 0.3 to 0.4 ns            9 of 12       6 of 12       5 of 12
project checks passed                       9 of 9        7 of 9        7 of 9
==========================================  ============  ============  ============

The layout picture ``layout.png`` and the congestion map ``congestion_018.png`` are of run 18's layout.

Open
----

* DRC: GFil.g and the filler width rules M2Fil.a2 to M4Fil.a2 (above).
* The register check's 216 next states at reads past the 20th channel (``signoff/pending``).
* Memory clock taps outside 0.3 to 0.4 ns on the sign-off parasitics, and the core skew of 0.621 ns that
  they cause at the slow corner (``signoff/pending``).
* Global route overflow in the gaps between memories, against finding 15 of the design review.
* The hand-off check's Liberty comparison: on d56f47d's layout the slow model reads transmit hold 0.266 ns
  worse than flat timing on five lanes, past the check's allowance of 0.25 ns. The model is pessimistic,
  since it gets no credit for the clock path that the launch flops share with the forwarded clock.
