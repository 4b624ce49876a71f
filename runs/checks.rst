Checks seen to fail
===================

Every check of the project's own was run once on a bad input and failed, as
listed here.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``checks/floorplan_check.py``
     - a placed DEF in which ``u_bulk_ring`` was turned to R180 by editing its
       orientation from N to S
     - ``FAIL u_bulk_ring in R180, R0 or MX only`` and ``FAIL u_bulk_ring pins
       face the centre (R180)``, exit 1
   * - ``checks/flow_check.py``
     - a stage summary with a core setup slack of -0.100 ns and 4 router
       markers, against an empty pending list
     - ``FAIL setup of core misses by -0.100 ns, not pending`` and ``FAIL 4
       router markers, not pending``, exit 1
   * - power grid check in ``flow/pdn.tcl``
     - the grid script without the memories' Metal5 grid, so nothing reaches
       their Metal4 supply pins
     - ``PSM-0039 Unconnected instance u_core.u_utmi_rx_buf.g_512x32.u_macro/VDDARRAY!``
       and 23 more, then ``PSM-0069 Check connectivity failed on VDD``, and the
       stage stops
   * - ``checks/topmetal2_check.py``
     - the merged GDS of a trial layout with two TopMetal2 lines added in the
       core, 6 um and 2 um wide, 4 um apart over 100 um
     - ``FAIL gap 3.05 um at (1500.0, 1506.0) - (1600.0, 1509.0)`` (the 2 um
       line joined a grid strap beside it), exit 1
   * - ``checks/clock_check.tcl``
     - a trial layout whose core tree was built before the memory clock taps,
       timed at the slow corner on placement estimates
     - ``FAIL core insertion 3.747 ns, limit 3.5``, exit 1
   * - ``checks/floorplan_check.py``, starting utilization
     - the floorplan of run 6 (51.4%) against a pending list without the
       ``floorplan_utilization`` row (``CHECK_PENDING`` pointed at a copy)
     - ``FAIL starting utilization 51.4% at least 60%``, exit 1
   * - ``checks/current_density.py``
     - a hand-written DEF with a 2 um Metal5 stripe, a Metal4 stripe and a
       1 x 4 Via4 array between them, and a ``VDD.current.csv`` with 5 mA on
       the Metal5 stripe, 1 mA through each of two of the via's cuts, one
       segment off the metal and one line whose current is not a number
     - ``FAIL VDD: no shape holds it``, ``FAIL VDD: unparsed``, ``FAIL VDD
       Via4 0.5000 mA a cut of 0.4`` and ``FAIL VDD Metal5 2.5000 mA/um of
       2``, exit 1. The IR files of run 6 against the DEF of run 5 leave
       43,052 VDD and 41,981 VSS segments unmatched, exit 1, and an empty IR
       folder gives ``FAIL no current files``, exit 1
   * - ``checks/lane_skew.tcl``
     - run 13's layout with its sign-off parasitics, the slow SPEF edited so
       that the capacitance of the net from ``net_txd[3]``'s launch flop to its
       pad is 40 times its own
     - ``transmit spread 5.869 ns over 10 lanes, limit 0.6 ns: FAIL`` at the
       slow corner, exit 1 from ``make lane_skew``
   * - ``checks/handoff_check.tcl``
     - run 13's hand-off views with a netlist whose port ``mcu_irq_n`` was
       turned into a wire
     - ``FAIL 53 netlist ports and 54 abstract signal pins agree in name and
       direction: mcu_irq_n (abstract only)``, and ``FAIL uhp_chip.func.sdc
       names no missing object: [WARNING STA-0366] port 'mcu_irq_n' not
       found.`` (the same for shift), exit 1 from ``make handoff_check``.
       The fast Liberty given as the slow one fails the slow model step on
       33 of 40 port slacks, the first ``FAIL net_rxd[7] hold flat 1.635
       model 2.119 difference +0.484 ns``, exit 1
   * - ``checks/handoff_check.tcl``, SPEF annotation and the model against
       flat timing less its common-path credit
     - run 18's views from before e1ebad4, whose SPEF names the bond pads;
       and a copy of the fixed views whose slow Liberty has 0.03 ns added to
       the late arc from ``net_ref_clk`` to ``net_tx_clk``
     - ``FAIL uhp_chip.slow.spef annotates the nets of all 52 ports in full,
       but not those of 52`` and 20 transmit slacks failed, the worst ``FAIL
       net_txd[7] hold flat 1.102 credit 0.149 model 0.877 difference -0.076
       ns``; with the edited Liberty 10 transmit holds failed at -0.031 ns.
       Exit 1 from each step
   * - ``checks/handoff_check.tcl``, pad net capacitance between the bond
       pad's bounds
     - release 1.1's hand-off views, whose pad nets came from the flow's
       extraction
     - ``FAIL wire capacitance of all 52 port nets within 0.1134 to 0.3870
       pF, but not of 52: core_clk 1.8352``, and the same at fast, so ``make
       handoff_check`` passed 5 of 7 and exited 2
   * - ``flow/handoff_spef.py``
     - a pad table with a gap of 5 um between ``u_pad_net_ref_clk`` and its
       bond pad, and the finished hand-off SPEF given as the sign-off one
     - ``net_ref_clk has 0 wires and a gap of 5 um between u_pad_net_ref_clk
       and IO_BOND_u_pad_net_ref_clk, which the bond pad model leaves out``
       and ``the pad net core_clk is already in``, exit 1 each
   * - ``checks/antenna_strict.sh`` (``make antenna_strict_test``)
     - ``checks/antenna_bad.py``'s GDS, an ``sg13g2_inv_1`` with 1,490 um2 of
       floating Metal1 on its input and no driver
     - ``Ant.b_Metal1 2 markers`` and the same on every higher layer, ``31
       rules, 14 markers``, exit 1. Given a GDS file that does not exist, the
       deck stopped and the script exited 2 with ``the deck stopped``
   * - the route stage's second session (the layout stage rule in the
       ``Makefile``)
     - ``flow/route_repair.tcl`` with one more extraction after the repair,
       from a rules file that does not exist, run by ``make route`` from the
       clock tree database of the current layout
     - the session stopped on the missing file, the stage printed the last
       lines of its log and ``make route`` exited 2, deleting ``route.odb``.
       Under the earlier rule, which let that session fail, the same input
       ended with exit 0 and the unrepaired route's report (setup -0.274 ns)

The constraints set no slew limit on clock paths, so no clock-path slew script
is run; sign-off's clocks check holds clock pins to 150 ps at the typical
corner. The current density check takes the widths from the routed DEF and
the masters' LEFs, and a segment that no shape holds fails it.
