Run 35: the die within its goal, and an antenna miss at a pad
==============================================================

Run 34 missed the die area goal by 0.3%: the floorplan sized the core at 62% of the repaired design's 3.052
mm2 of cells and macros, a 2,218.8 um square, and the pad ring's 320 um on each side made a die of 2,859 um
against the goal's 2,854.9 um. It also left ``u_intr_ring``'s clock 0.414 ns ahead of its flops, 0.014 ns
over the window. Two changes followed (f34dfbc):

* The ring zone between the pads and the core is 42 um instead of 45. It holds the core ring (8 um off the
  core, two 5 um rings 5 um apart, 23 um in all), which leaves about 19 um where the pad nets turn into the
  core. The margin is 317 um and the die 2,853 um (8.140e6 um2), with the core still at 62.0%.
* The taps stage kept a memory pin that its last change had brought nearer its aim even when the change
  left it outside the window: taking out one tap cell took ``u_intr_ring`` from 0.285 to 0.414 ns, 1 ps
  nearer the middle, and the stage kept it. A pin outside the window is now aimed again with its scaled
  estimates.

The taps stage change was tried first on run 34's routed database, in a worktree whose stage inputs before
the taps stage matched run 34's: the second round added a buffer at the pin and the lead came to 0.319 ns,
with every other memory unchanged and the core skew 0.569 ns as before.

The run
-------

``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 12"`` in a fresh clone of 9bf0836 with an empty build
folder, from 08:47. Synthesis to the taps stage took 21 minutes (tree stage 08:48 to 09:02, route to 09:03, taps
stage to 09:08).

.. code-block:: text

   floorplan: core 2218.6 x 2218.9 um from area 2218.8, die 2853 um (north row needs 2730)
   cts: 484 clock gate copies
   global_route: overflow 1516
   taps: setup slow core wns 0.188 tns 0.000 failing 0
   taps: hold fast wns 0.055 group core endpoint u_core.u_engine.u_channels.split_phase_reg[4]$_DFFE_PN0P_/SCD
   taps: core skew slow 0.552
   taps: leads outside 0

Every memory lead came out between 0.314 and 0.380 ns at slow, and the floorplan check read 62.35% with the
spares (0.34% of it). Global route overflow fell to 1,516 gcell edges from 3,564 in run 34.

Sign-off stopped at antenna
---------------------------

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 125 s
         fail nets: 1 nets break an antenna rule: _001004_ on Metal5 at rebuffer30/A (ratio 255.43, at most 200.00)

The net runs from the ``scan_in_1`` pad (y = 2,578 um) to the buffer that the place stage put before the
chain's first flop (y = 1,754 um), 824 um of Metal5. The flow's antenna repair reported the net and could
not mend it: it inserts no diode, and a jumper to another layer did not bring the ratio down. The pad
cells' LEF has no antenna figures at all, so the check gives the pad's output no diffusion area and counts
the whole wire against the buffer's gate. The groups that had passed by then were lock, rebuilt, design,
size, placement, structure, grid, crossings, equiv, parasitics, electrical, bench, slack (39 of 39),
corners, clocks (22 of 22), sdc, constrained, exceptions and coverage. The run was stopped during DRC, since
a fix had to change the route stage.

Fix (671e7c3): the route stage puts an ``sg13g2_antennanp`` beside each load of every input pad, as it
already did for the test clocks' muxes. On run 35's tree stage database that made 27 diodes, the route and
taps stages ran again, and ``signoff run --only antenna`` passed on the result. Run 36 is the whole run
with the fix.

.. list-table:: Run 34 against run 35
   :header-rows: 1

   * - Figure
     - Run 34
     - Run 35
   * - Die
     - 2,859 um, 8.174e6 um2
     - 2,853 um, 8.140e6 um2
   * - Clock gate copies
     - 447
     - 484
   * - Global route overflow (gcell edges)
     - 3,564
     - 1,516
   * - Core setup, taps stage
     - +0.033 ns
     - +0.188 ns
   * - Hold at fast, taps stage
     - +0.082 ns
     - +0.055 ns
   * - Core skew at slow, taps stage
     - 0.569 ns
     - 0.552 ns
   * - Memory leads at slow
     - 0.320 to 0.385 ns, and 0.414 ns
     - 0.314 to 0.380 ns
