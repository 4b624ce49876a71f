Runs
====

Each run is of the full chip from the RTL commit named. Slack is at the slow corner
for setup and at the fast corner for hold, in ns, from the stage's own estimate of
the wires. Area is the standard cell area in um2, without fill. The records beside
this table give the cause and fix of each run that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Core WNS
     - Core TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - 1
     - e907856
     - synthesis (floorplan stops)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 10,104 cells
     - `001_skeleton.rst <001_skeleton.rst>`_
