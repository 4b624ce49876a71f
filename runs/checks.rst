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
