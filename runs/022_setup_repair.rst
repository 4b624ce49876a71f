Run 22: setup repair on the kit's cell library revision
=======================================================

Release 1.0 is signed off on the standard cell Liberty that sign-off reads, the platform's revision 0.1.3.
On the kit's own revision 0.1.4, which the flow reads, one core path missed setup at the slow corner by
0.118 ns (``take_entry[1]`` to ``u_core.u_engine.u_order_tracker.u_requests.offer_bulk_done[8]``), because
that revision gives each input pin its capacitance range and the timer loads late paths with its top
(the specification's section on cell library revisions). An and4_2 there drove a 258 fF wire with a
0.88 ns delay.

The taps stage now repairs, after the tap trim and on the same extraction, every core endpoint under
0.02 ns at the slow corner. The layout tool's own timing repair took back each change as costing more than
it gained and still stripped the routes of 614 to 1,380 nets, so the stage instead tries other drive
strengths and a buffer over each of the six slowest stages of the worst path, keeps the best, places the
changed cells with every other cell locked and routes only their nets again. On run 21's routes one round
made five changes: a buf_4 at the and4's output with the and4 itself made an and4_1, two buf_8, and one
buf_2 made a buf_16.

Run 22 is that stage and ``make finish`` on a copy of run 21's build folder at 3826549, then a partial
sign-off and the clock check on its parasitics. OpenROAD timed the path on the stage's extraction, which
equals sign-off's, with each revision:

.. list-table::
   :header-rows: 1

   * - Check (ns)
     - 0.1.4, run 21
     - 0.1.4, run 22
     - 0.1.3, run 21
     - 0.1.3, run 22
   * - setup, slow, worst
     - -0.118
     - +0.038
     - +0.102
     - +0.253
   * - ``offer_bulk_done[8]``
     - -0.118
     - +0.487
     - +0.102
     - +0.701
   * - hold, slow
     - 0.110
     - 0.110
     - 0.138
     - 0.138
   * - hold, fast
     - 0.041
     - 0.041
     - 0.054
     - 0.054

Sign-off's ``parasitics``, ``slack``, ``electrical``, ``routing``, ``antenna`` and ``placement`` groups
passed (setup +0.253 ns, hold +0.054 ns), with no router marker. The clock check passed at both corners with
the memory leads unchanged (0.325 to 0.362 ns at slow) and the core skew at 0.562 ns. The stage took 487 s,
against 252 s in run 21, on a loaded machine.

Not run on this layout: DRC, LVS, power, IR drop, the register and equivalence checks of sign-off, gate-level
simulation, and a whole sign-off. The repair does not judge hold itself; the fast session prints it.
