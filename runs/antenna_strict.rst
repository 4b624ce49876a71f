Strict antenna check
====================

Sign-off's antenna group reads the routed database, where the memories' and the PHY's LEF abstracts
carry no antenna values, and the kit's antenna deck judges a net by all the diffusion on it, the
driver's included, even where only a higher metal joins that driver to the gate. A gate on a memory
input that the router reaches first on a long lower wire could therefore break the rule in the GDS and
pass both.

``checks/antenna_strict.sh`` derives a stricter deck from the kit's antenna deck at run time: a net
counts as protected at a layer only where the metal up to that layer already joins more than 0.16 um2 of
diode, and the plain ratio limit of 200 holds everywhere else. It exits 1 on any marker and 2 when the
deck stops or writes no report. ``make antenna_strict`` and ``make eco_antenna_strict`` run it on the
chip's GDS and on the ECO's, and ``make antenna_strict_test`` runs it on a bad input (an inverter with
1,490 um2 of floating Metal1 on its input, from ``checks/antenna_bad.py``), where it must find markers.

Results
-------

Run on one thread each, side by side, beside a sign-off run, on the GDS files of run 26's clean build
(release 1.1's layout and the revision 2 ECO's):

.. code-block:: text

   antenna_strict: .../flow/uhp_chip.gds, top cell uhp_chip, started 21:14:03
   antenna_strict: done 21:43:22
   antenna_strict: 31 rules, 0 markers

   antenna_strict: .../eco/uhp_chip.gds, top cell uhp_chip, started 21:14:03
   antenna_strict: done 21:42:55
   antenna_strict: 31 rules, 0 markers

   antenna_strict: build/flow/antenna_bad/antenna_bad.gds, top cell antenna_bad, started 21:13:46
   antenna_strict: Ant.b_Metal1 2 markers
   ...
   antenna_strict: 31 rules, 14 markers

Each chip run took 29 minutes and 5.6 GB. The memories' GDS holds their transistors, so their input
gates were judged. The PHY is an empty cell in the GDS, so nets into it carry no gate and were not
judged. The check is not part of ``make signoff`` or CI because of its run time.

Release 2.0's GDS (run 29's layout, c048645) was checked the same way in the release run's folder, from
09:41 to 10:09 (``make antenna_strict``):

.. code-block:: text

   antenna_strict: .../b/flow/uhp_chip.gds, top cell uhp_chip, started 09:41:40
   antenna_strict: done 10:09:45
   antenna_strict: 31 rules, 0 markers

The diodes that the route stage places beside the clock muxes' test clock inputs are in this GDS.
