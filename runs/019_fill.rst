Run 19: the mended fill under DRC and LVS
=========================================

Run 18's DRC failed on four fill rules: global GatPoly density at 14.80%
against 15% (GFil.g), and merged filler shapes over 5.0 um on Metal2, Metal3
and Metal4 (M2Fil.a2 to M4Fil.a2). Commit c2e1e2d cut the dense metal pieces
to 5 um and widened the GatPoly bars to 2.8 um.

Run 19 took run 18's routed database unchanged (its stage keys match, so only
the fill and the GDS merge ran again at a835af0) and ran the sign-off command's
``drc`` and ``lvs`` groups on it, with a folder of their own:

.. code-block:: text

   signoff run signoff/uhp_chip.toml --only drc,lvs -j 6 --out build/signoff/drc_lvs

   PASS  lvs          29 of 29 items passed, 886 s
   FAIL  drc          3 of 7 items passed, 2448 s
           fail pending/rule/GFil.g: nothing fails under the pending row uhp_chip:drc:rule/GFil.g: remove the row
           fail pending/rule/M2Fil.a2: nothing fails under the pending row ...: remove the row
           (M3Fil.a2 and M4Fil.a2 alike)
           note: not counted: 876 markers inside black boxes, where a bond pad meets its I/O cell

The deck ran 862 rules and the density rules with no marker, so the four
pending rows were removed. LVS compared 215,201 instances, 88,525 nets and 56
ports with no fault.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 18 (fill of d56f47d)
     - Run 19 (fill of c2e1e2d)
   * - GFil.g, global GatPoly density
     - 14.80%
     - passes
   * - M2Fil.a2, M3Fil.a2, M4Fil.a2
     - 2,216, 594, 872
     - 0, 0, 0
   * - DRC markers counted
     - 3,683
     - 0
   * - LVS
     - 29 of 29
     - 29 of 29

Not run: every other group. Run 19 is a partial run (SIGNOFF PARTIAL in kind,
printed as FAIL because of the stale rows) and signs off nothing. The timing,
power and IR figures of run 18 stand for the same routes, since only fill
changed.
