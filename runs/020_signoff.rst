Runs 20 and 21: first SIGNOFF PASS, and the release run
=======================================================

Run 18 failed DRC on four fill rules, left the register check open and missed the core clock skew at the
slow corner (0.621 ns against 0.6), because seven core memory clock pins landed outside 0.3 to 0.4 ns
ahead of their flops. Three changes came after it, each from a report of that run:

* the fill of c2e1e2d, which run 19 had shown clean under DRC and LVS on run 18's routes;
* the host channels' seven one-bit state arrays packed (706c79e). The register check's RTL reader
  numbers an unpacked array's bits from its last element, so channel k of the netlist was compared with
  channel 19 - k of the RTL. Synthesis writes the same netlist byte for byte (`register_check.rst`);
* the taps stage between routing and fill (8240a09, with the first tap buffer resize of 4bd278d). It
  extracts the routes as sign-off does, measures each memory lead and the core skew as the clock check
  does, and trims the taps of pins outside their window on the tap nets alone. The flow's own extraction
  had read the leads up to 0.082 ns shorter than sign-off's.

Run 20
------

Run 20 is ``make finish`` and ``make signoff SIGNOFF_ARGS=--record`` at eight threads in an export of
4a4bc9b, whose build folder started from run 18's stage databases. The synthesized netlist is the same as
run 18's, so every stage up to routing kept its content key, and synthesis, taps, fill and the GDS merge
ran again. The taps stage was the first version, without the buffer resize.

Sign-off ended SIGNOFF PASS, with 30 groups passed and frozen, levels, faults and record not applicable.
DRC took 3,485 s and was the longest group. The project's checks passed 9 of 9. One memory pin stood on
the pending list and was reported there as a listed miss: the descriptor mirror's A_CLK at 0.299 ns.

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 1268 s
   PASS  drc          3 of 3 items passed, 3486 s
   SIGNOFF PASS uhp_chip: 30 passed; not applicable: frozen, levels, faults, record

   ok    core skew 0.576 ns over every sink, limit 0.6            (slow)
   miss  u_core.u_engine.u_desc_mirror.g_256x64.u_macro/A_CLK 0.299 ns ahead of its 33 flops,
         limit 0.3 to 0.4: listed in signoff/pending as memory_clock_taps
   9 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18
     - Run 20
   * - sign-off verdict
     - FAIL, 28 groups passed
     - PASS, 30 groups passed
   * - DRC markers
     - 3,683
     - 0
   * - register check, next states proved
     - 12,396 of 12,794 (295 differ, 103 undecided)
     - 12,823 of 12,823
   * - rtl group time
     - 4,154 s
     - 1,268 s
   * - setup slack (slow) / hold slack (fast)
     - +0.103 / +0.066 ns
     - +0.102 / +0.042 ns
   * - core skew over every sink, slow / fast
     - 0.621 / 0.377 ns
     - 0.576 / 0.344 ns
   * - memory pins inside 0.3 to 0.4 ns (slow)
     - 5 of 12
     - 11 of 12
   * - power, IR drop on VDD
     - 94.4 mW, 0.76%
     - 94.4 mW, 0.76%
   * - mutants (all / control)
     - 27 of 30 / 16 of 20
     - 27 of 30 / 16 of 20
   * - project checks
     - 7 of 9
     - 9 of 9

The worst hold moved from +0.066 to +0.042 ns at the fast corner, on the descriptor mirror's BM inputs,
the cost of its shorter lead. The bench of run 20 is the one before the priority run's new parts.

Run 21, release 1.0
-------------------

Run 21 is the release run of 7c6a6d2, which adds the first tap buffer resize and the bench's new checks
to run 20's commit. It began from a fresh clone of the repository with an empty build folder, at eight
threads. The flow took 23 minutes, from synthesis at 10:32 to the merged GDS at 10:55 (the clock tree
stage 16 minutes, the taps stage 252 s). Then three jobs ran side by side on that layout:

* ``make signoff SIGNOFF_ARGS="--record -j 8"``, which ended SIGNOFF PASS with 30 groups passed, after
  which the project's checks passed 9 of 9;
* ``signoff run signoff/uhp_chip.toml --release -j 6`` with its own folder, which ended SIGNOFF PASS with
  31 groups passed (the record check compared the 21 figures of run 18's ``signoff.csv`` and passed) and
  frozen, levels and faults not applicable;
* ``make handoff`` and ``make handoff_check``, which passed 7 of 7 steps.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2434 s
   PASS  rtl          7 of 7 items passed, 3258 s
   PASS  mutants      2 of 2 items passed, 3342 s
   SIGNOFF PASS uhp_chip: 31 passed; not applicable: frozen, levels, faults          (--release)

   ok    u_core.u_engine.u_desc_mirror.g_256x64.u_macro/A_CLK 0.344 ns ahead of its 33 flops, limit 0.3 to 0.4
   ok    core skew 0.563 ns over every sink, limit 0.6                                 (slow)
   9 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20
     - Run 21
   * - setup slack (slow) / hold slack (fast)
     - +0.102 / +0.042 ns
     - +0.102 / +0.054 ns
   * - memory pins inside 0.3 to 0.4 ns (slow)
     - 11 of 12
     - 12 of 12, at 0.325 to 0.362 ns
   * - core skew over every sink, slow / fast
     - 0.576 / 0.344 ns
     - 0.563 / 0.349 ns
   * - core insertion, slow / fast
     - 2.415 / 1.161 ns
     - 2.425 / 1.166 ns
   * - lane skew, receive / transmit, slow
     - 0.023 / 0.336 ns
     - 0.023 / 0.336 ns
   * - lane skew, receive / transmit, fast
     - 0.027 / 0.099 ns
     - 0.027 / 0.098 ns
   * - mutants (all / control)
     - 27 of 30 / 16 of 20
     - 28 of 30 / 16 of 20
   * - coverage, lines / branches
     - 97.2% / 95.7%
     - 97.2% / 96.1%
   * - power, IR drop VDD / VSS
     - 94.4 mW, 0.76% / 0.61%
     - 94.4 mW, 0.76% / 0.61%
   * - cells after layout, DRC markers, LVS
     - 87,759, 0, 29 of 29
     - 87,759, 0, 29 of 29

The register check of run 21 compared 13,127 next-state points over the same 12,823 registers, proved
12,858 of them and let the other 269 (the link command FIFO's storage among them) rest on 64 random runs
of 20,000 cycles, which found no difference. The rtl group allows that, and it passed. Run 20 proved
every point of a netlist that differs from run 21's by one resized tap buffer. Run 21's two sign-off runs
shared the machine, so a solver limit may have stopped earlier, but this was not checked.

What the release run left out, by its own notes: the kit's extra DRC rules (a release of over 10,000
cells), the 876 recommended pad rule markers inside the pad cells, the inside of the memories and the
PHY, the pads' own current in IR drop, and antenna checks on the inputs of the bond pad, the output pad
and the PHY, whose LEFs carry no gate area. The flow's own timer, on the taps stage's sign-off-style
parasitics, reads one core path at -0.119 ns (``offer_bulk_done[8]``) that sign-off times at +0.102 ns.
The cause, found after the run, is the standard cell Liberty: sign-off reads the platform's revision 0.1.3
and the flow the kit's revision 0.1.4, whose input capacitance ranges load late paths more (the
specification's section on cell library revisions). The release is signed off on revision 0.1.3.
