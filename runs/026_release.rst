Run 26: release 1.2
===================

Release 1.2 is revision 2 of the chip: release 1.1's routed and filled database with the functional ECO
that releases ``spi_miso`` while ``spi_cs_n`` is high and reads 0x55485002 from the identity register
(runs 23 and 25 give the stage and its first sign-off). Its commit is 351b46d. The commits after
46ed328, the commit whose clean checkout ``make signoff`` built and signed off, change no input of a layout
stage: the hand-off's pad nets (``runs/handoff.rst``), the strict antenna check
(``runs/antenna_strict.rst``), records and documents. ``make finish eco`` at 351b46d, in the same folder,
remade nothing.

The run
-------

Run 26 began from a fresh clone of 46ed328 with an empty build folder, at eight threads. The flow rebuilt
release 1.1's layout from synthesis to the merged GDS in 20 minutes (20:36 to 20:56), helped by the tools'
result caches, and ``make eco`` added the ECO in 2 minutes. The final DEF of each equals run 24's and run
25's byte for byte; the GDS files differ from theirs only in their time stamps.

``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 12"`` then ran both configurations in turn and the
project's checks of both layouts after them:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2841 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS uhp_chip: 30 passed; not applicable: frozen, levels, faults, record

   PASS  frozen       12 of 12 items passed, 382 s
   PASS  lvs          30 of 30 items passed, 1069 s
   PASS  rtl          6 of 6 items passed, 1258 s
   PASS  mutants      2 of 2 items passed, 1374 s
   PASS  drc          3 of 3 items passed, 2557 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS uhp_chip_eco: 31 passed; not applicable: levels, faults, record

   13 passed, 0 failed

The recorded figures equal those already in ``runs/signoff.csv`` (runs 24 and 25), so the file did not
change. From 22:45 to 23:27, at 351b46d in the same folder, ``signoff run --release`` ran on each
configuration side by side at six threads each. Both ended SIGNOFF PASS, the record check comparing 21
figures with ``runs/signoff.csv``. The hand-off views of both layouts were built and read back beside
them, from 22:56 to 23:01:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 2495 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS uhp_chip: 31 passed; not applicable: frozen, levels, faults

   PASS  frozen       12 of 12 items passed, 700 s
   PASS  lvs          30 of 30 items passed, 1489 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS uhp_chip_eco: 32 passed; not applicable: levels, faults

   handoff check: 7 passed, 0 failed          (release 1.1's layout)
   handoff check: 7 passed, 0 failed          (the ECO's layout, release 1.2)

The first start of the hand-offs was given four threads. The thread count is part of every layout stage's
key, so make began to run the flow again: synthesis, floorplan, grid and placement were written anew, with
the same content as run 24's (compared without their comment and date lines), before the run was stopped in
the clock tree stage. The final DEF, GDS and databases that sign-off reads were not touched. The hand-offs
were then run with make's ``-o`` on the finished databases and GDS files, so that no stage ran.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 26)
     - Release 1.2, the ECO (run 26)
   * - cells added, removed, resized, moved (``frozen``)
     - n/a
     - 8, 0, 1, 0 (goals at most 10, 0, 1, 0)
   * - nets routed again (``frozen``)
     - n/a
     - 24 (goal at most 30)
   * - setup slack, slow, func / shift
     - +0.253 / +1.322 ns
     - +0.253 / +1.322 ns
   * - hold slack, fast / slow
     - +0.054 / +0.138 ns
     - +0.054 / +0.138 ns
   * - synthesized cells / cells after layout
     - 70,104 / 87,762
     - 70,546 (the patched copy's synthesis) / 87,770
   * - register check, next states proved
     - 12,823 of 12,823
     - 12,823 of 12,823
   * - mutants, all / control; coverage, lines / branches
     - 29 of 30 / 19 of 20; 97.4% / 96.3%
     - 29 of 30 / 19 of 20; 97.4% / 96.3%
   * - power, IR drop VDD
     - 94.4 mW, 0.76%
     - 94.4 mW, 0.76%
   * - DRC markers (862 rules with the kit's extra ones), LVS
     - 0, 29 of 29
     - 0, 30 of 30
   * - strict antenna deck (``runs/antenna_strict.rst``)
     - 0 markers
     - 0 markers

Every figure of release 1.1 equals run 24's. The ECO moved setup at slow by 0.00006 ns. The project's
clock checks on release 1.1's layout gave run 24's figures (core skew 0.562 / 0.349 ns, memory clock pins
0.325 to 0.362 ns ahead of their flops, lane skew 0.023 / 0.336 ns at slow); they do not run on the ECO's
layout, whose clock tree the frozen check holds unchanged. The ECO's own project checks passed: TopMetal2
spacing, the four-state run of the patched RTL after reset and the shift through the four chains of the
ECO's netlist.

``make eco-picture`` drew ``runs/eco_layout.png`` again from this run's ECO layout, with the pad's name,
and ``runs/eco_pad.png``, a 400 um square around the swapped pad with the signal wires: the pad stands in
its old slot between its neighbours in the north row, and the enable's new wire (red) leaves its pin
towards the SPI block.

What was left out
-----------------

The ``--release`` runs leave out the kit's extra DRC rules for a design of over 10,000 cells; the
``make signoff`` runs ran them (862 rules) and found no marker. Sign-off does not count the 876
recommended pad rule markers inside the pad cells, nor look inside the memories and the PHY. The slack on
the kit's cell library revision 0.1.4 (+0.036 ns, taps stage) was measured on release 1.1's layout, not on
the ECO's. The hand-off views were read back by the project's check, which times the ports without the
board drive; flat timing under the board drive was run only on release 1.1's layout (``runs/handoff.rst``).
No integration of the views was run. The strict antenna check and the hand-offs are outside CI.
