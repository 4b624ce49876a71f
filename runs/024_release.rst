Run 24: release 1.1
===================

Release 1.1 is commit b7f2d5e. It adds to release 1.0 (7c6a6d2, run 21) the taps stage's setup repair of
run 22, so that the core meets setup on the kit's cell library revision 0.1.4 as well as on the platform's
revision 0.1.3 that sign-off reads, and these changes made after the release run's reports:

* bench cases in usb_errors that catch mutants 0 and 97 of run 21, besides those for 91 and 109;
* the stage summaries' hold line, now the worst over every path group at both corners, and the flow
  check reading the taps stage's summary, whose parasitics are sign-off's;
* a route stage that fails on any stop of its repair session;
* the hand-off SPEF from sign-off's extraction of the final layout, with the pad nets from the flow's.

The RTL is release 1.0's, so the synthesized netlist is the same.

The run
-------

Run 24 began from a fresh clone of b7f2d5e with an empty build folder, at eight threads. The flow took 23
minutes, from synthesis at 16:36 to the merged GDS at 16:59 (the clock tree stage 14 minutes, the taps
stage 305 s). The taps stage repaired the same path as in run 22 (``offer_bulk_done[8]``, -0.119 to
+0.486 ns on revision 0.1.4) and one more endpoint at +0.005 ns (``offer_ctl_remaining[6]``, to +0.202 ns).

Then, on that layout, three steps ran in turn:

* ``make signoff SIGNOFF_ARGS="--record -j 12"``, alone on the layout's share of the machine, which ended
  SIGNOFF PASS with 30 groups passed, after which the project's checks passed 9 of 9 (57 minutes in all,
  DRC 3,271 s);
* ``signoff run signoff/uhp_chip.toml --release -j 8`` with its own folder, which ended SIGNOFF PASS with
  31 groups passed, the record check among them (21 of 21 figures within 2% of the first step's);
* ``make handoff`` and ``make handoff_check``, beside the second step, which passed 7 of 7 read-back steps.

Other work shared the machine throughout, at a load of 14 to 19 on its 15 cores.

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 1376 s
   PASS  mutants      2 of 2 items passed, 1721 s
   PASS  drc          3 of 3 items passed, 3271 s
   SIGNOFF PASS uhp_chip: 30 passed; not applicable: frozen, levels, faults, record
   9 passed, 0 failed

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS uhp_chip: 31 passed; not applicable: frozen, levels, faults          (--release)

   handoff check model: 0 failed
   7 passed, 0 failed

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21 (release 1.0)
     - Run 24 (release 1.1)
   * - setup slack, slow, revision 0.1.3 (sign-off)
     - +0.102 ns
     - +0.253 ns
   * - setup slack, slow, revision 0.1.4 (taps stage, sign-off's extraction)
     - -0.118 ns
     - +0.036 ns
   * - hold slack, fast (sign-off) / taps stage on revision 0.1.4
     - +0.054 / +0.041 ns
     - +0.054 / +0.041 ns
   * - register check, next states proved
     - 12,858 of 13,127 (269 on random runs)
     - 12,823 of 12,823, in both sign-off runs
   * - mutants, all / control
     - 28 of 30 / 16 of 20
     - 29 of 30 / 19 of 20
   * - coverage, lines / branches
     - 97.2% / 96.1%
     - 97.4% / 96.3%
   * - core skew over every sink, slow / fast
     - 0.563 / 0.349 ns
     - 0.562 / 0.349 ns
   * - memory pins inside 0.3 to 0.4 ns (slow)
     - 12 of 12, 0.325 to 0.362 ns
     - 12 of 12, 0.325 to 0.362 ns
   * - lane skew, receive / transmit, slow / fast
     - 0.023 / 0.336, 0.027 / 0.098 ns
     - 0.023 / 0.336, 0.027 / 0.098 ns
   * - power, IR drop VDD / VSS
     - 94.4 mW, 0.76% / 0.61%
     - 94.4 mW, 0.76% / 0.61%
   * - cells after layout, DRC markers, LVS
     - 87,759, 0, 29 of 29
     - 87,762, 0, 29 of 29

The survivors are mutant 17 of the draw over all modules and 106 of the control draw, the two that
``tb/README.rst`` explains as changing nothing the pins can see. The bench ran under sign-off's 40 s
guideline, as the check gave no note on its time. The register check proved every point this time in
both runs: the record of the register check gives the cause of run 21's undecided points, the load of
two sign-offs and the hand-off side by side.

What was left out
-----------------

As in run 21, by the runs' own notes: the kit's extra DRC rules (a release of over 10,000 cells), 876
recommended pad rule markers inside the pad cells, the inside of the memories and the PHY, the pads'
own current in IR drop, and antenna checks on the inputs of the bond pad, the output pad and the PHY,
whose LEFs carry no gate area. Sign-off times the cells on revision 0.1.3. The slack on revision 0.1.4
is the taps stage's, with OpenROAD on the same extraction, not sign-off's. The hand-off views were read
back by the project's check, and no integration of them was run. The global route overflow in the gaps
between memories (finding 15) is unchanged, since the routes are release 1.0's.
