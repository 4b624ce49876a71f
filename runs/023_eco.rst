Run 23: the revision 2 ECO on release 1.1's layout
===================================================

Revision 2 makes ``spi_miso`` a tri-state pad, enabled in the data phase of a read and never in test mode,
and changes the identity register to 0x55485002. The change is made as a functional ECO on release 1.1's
routed and filled database (``make eco``), so that every other cell and wire of the release stays as it is.

The ECO stage compares release 1.1's routed netlist with the synthesis of the patched copy. Registers,
memories and pads pair by name, and both netlists are simulated from the same random values at their
outputs (65,536 patterns). Of 28,853 inputs of registers, memories and pads, three differ:

.. code-block:: text

   eco_diff:   u_core.u_spi_regs.read_shift[0]$_DFFE_PN0P_/D: other function
   eco_diff:   u_core.u_spi_regs.read_shift[1]$_DFFE_PN0P_/D: other function
   eco_diff:   u_pad_spi_miso/c2p_en: new pin

Synthesis maps the read multiplexer anew for the changed constant, so the new netlist's gates for the two
bits share nothing with the release's. A first version of the stage copied them, which on the draft patch
took 33 cells and removed 28. Instead each identity bit is mended from its old signal by a gate whose
other input is built from nets already in the read multiplexer's cone: bit 0 is cleared by a nand2 and an
and2, and bit 1 is set by a nand2 and a nand2b. The pad's enable has no equal in the release, so its gates
are copied from the new netlist (an inverter of the command's read bit, an and2 that decodes a bit count
below 8 from two existing nets, and a nor4 with the test mode tree and the chip select synchronizer), with
a buf_4 beside them that drives the 1.6 mm wire to the north row. A net takes a new load only below the
Liberty fanout limit of 8. The first patch broke that limit on two nets (nine loads each, sign-off's
``electrical``), and the stage now chooses other nets.

The stage then swaps ``u_pad_spi_miso`` to ``sg13g2_IOPadTriOut16mA`` in its slot, places the eight cells
on the free sites of filler cells nearest the logic they join, with every other cell fixed, refills the
rest of the freed sites and clears the metal fill over the new cells (4 shapes). It routes only the 19 nets
that the patch touches, and the router moves 4 more aside. The stage takes 40 s on four threads, and the
GDS merge 3.5 minutes.

The router keeps only the metal spacing from the metal fill. On the first layout, sign-off's DRC found 70
markers of the fill rules along the new wires:

.. code-block:: text

   FAIL  drc          3 of 6 items passed, 3601 s
           fail rule/M3Fil.c: 1 of '5.18. M3Fil.c : Min. Metal3:filler space to Metal3 is 0.42 um'
           fail rule/M4Fil.c: 61 of '5.18. M4Fil.c : Min. Metal4:filler space to Metal4 is 0.42 um'
           fail rule/M5Fil.c: 8 of '5.18. M5Fil.c : Min. Metal5:filler space to Metal5 is 0.42 um'

The stage now clears every fill shape within the fill rules' own distance to other metal (1.0 um on Metal1
to Metal5) of each rerouted wire, which took out 133 shapes. The new wires add metal where the fill was.

Results
-------

Run 23 is ``make eco`` at 9dd1a10 on a copy of the build of 2e92189 through the finish stage (release
1.1's layout), then the partial sign-off ``signoff run signoff/uhp_chip_eco.toml --only
lock,design,bench,frozen,equiv,timing,routing,placement,goals,antenna,lvs,drc -j 4``. The release column's
sign-off slack comes from ``signoff run signoff/uhp_chip.toml --only slack -j 4`` on the same build. The
other timing figures come from the stage's own extraction, before and after its edits. Two runs of the
stage on the same inputs gave the same DEF and netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - ECO
   * - Cells added, removed, resized, moved (sign-off ``frozen``)
     - n/a
     - 8, 0, 1, 0
   * - Nets routed again (sign-off ``frozen``)
     - n/a
     - 24 (19 changed by the patch)
   * - Core setup WNS, slow (stage extraction)
     - +0.171
     - +0.171
   * - ``read_shift[0]``/D setup, slow / hold, fast
     - +4.307 / +0.271
     - +4.060 / +0.342
   * - ``read_shift[1]``/D setup, slow / hold, fast
     - +2.852 / +0.290
     - +2.604 / +0.345
   * - Through the pad's ``c2p`` to ``spi_miso``, slow / fast
     - +2.437 / +5.419
     - +2.541 / +5.505
   * - Through the pad's ``c2p_en`` to ``spi_miso``, slow / fast
     - n/a
     - +1.429 / +5.047
   * - Setup slack, sign-off, slow, func / shift
     - +0.2532 / +1.3215
     - +0.2532 / +1.3215
   * - Setup slack, sign-off, fast, func / shift
     - +1.4913 / +5.0635
     - +1.4913 / +5.0635
   * - Hold slack, sign-off, slow, func / shift
     - +0.1376 / +0.1376
     - +0.1376 / +0.1376
   * - Hold slack, sign-off, fast, func / shift
     - +0.0539 / +0.0539
     - +0.0539 / +0.0539
   * - Router markers
     - 0
     - 0

The paths to ``spi_miso`` are bounded by the constraints' 7.8125 ns crossing limit.

Checks
------

Every group of the partial sign-off passed but one (18 of 19 groups):

.. code-block:: text

   PASS  frozen       12 of 12 items passed, 336 s
   PASS  equiv        6 of 6 items passed, 103 s
   PASS  electrical   19 of 19 items passed, 290 s
   PASS  slack        39 of 39 items passed, 293 s
   FAIL  constrained  18 of 19 items passed, 532 s
           fail output_delay/shift: 1 outputs have no set_output_delay: spi_miso
   PASS  routing      6 of 6 items passed, 2034 s
   PASS  antenna      1 of 1 items passed, 151 s
   PASS  lvs          30 of 30 items passed, 2137 s
   PASS  drc          3 of 3 items passed, 2877 s
   PASS  goals        8 of 8 items passed, 0 s
   figures: cells_added=8 cells_removed=0 cells_resized=1 cells_moved=0 nets_rerouted=24

Sign-off counts 24 nets routed again where the stage counts 23. The ``constrained`` miss comes from the
patched shift-mode constraints, not from the layout. Test mode holds the pad's enable low, so in shift
mode no path reaches ``spi_miso`` and its ``set_max_delay`` bounds nothing. It stays open for the
constraints of the patch.

The equivalence tool proves the ECO layout's netlist equal to the patched RTL (``make eco_layout_equiv``,
exit 0 in about a minute). On a copy of an earlier ECO netlist whose enable left out test mode, it failed
as it should (NOT-EQUIVALENT, exit 1, at ``spi_miso@$en``). The scan shift through the four chains of the
ECO netlist passed (``make eco_scan_shift``), as did the TopMetal2 spacing check on the ECO's GDS and the
four-state run of the patched RTL after reset (``make eco_xcheck``).

Not run on the ECO layout: power, IR drop, the register check, structure, crossings, gate-level
simulation, coverage, mutants, the clock and lane skew checks and a whole sign-off. Neither ``make signoff``
from a clean checkout nor the CI run with the ECO steps was run.
