Register check: channel order of the one-bit state arrays
=========================================================

On run 18 the sign-off ``rtl`` group failed its registers item, with 103 more
points left undecided, after 4,154 s::

   registers fail 295 of 12794 registers' next states differ from the RTL:
   u_core.u_engine.u_channels.c1_split_phase_reg, u_core.u_engine.u_channels.complete_pending_reg[0], ...

Every differing register was in the host channels or the scheduler. The list
held all 20 bits of seven one-bit arrays (``split_phase_reg``,
``issue_more_reg``, ``rewind_reg``, ``due_reg``, ``guard_wait_reg``,
``complete_pending_reg`` and ``park_reg``), all 60 bits of ``state_reg``, the
issue stage's registers, ``complete_sel_reg``, ``done_valid``, ``park_valid``,
``c1_split_phase_reg``, the registered ``channel_issuable`` and the
scheduler's ``issue_valid``.

Cause
-----

The check's RTL reading was rebuilt with its own read script on the same
sources, and its cones were set beside the netlist's. The reader's
``guard_wait_reg[0]`` sets on ``c1_channel == 19`` and
``code == RESULT_GUARD``, while the netlist's ``guard_wait_reg[0]`` sets on
``c1_channel == 0``. The reader numbers the bits of an unpacked array such as
``logic guard_wait_reg [CHANNELS]`` from its last element, and synthesis
names each flop by its element. The names therefore paired, but channel k of
the netlist was compared with channel 19 - k of the RTL for all seven one-bit
arrays. Most other registers on the list read one of them in their next
state. The issue stage's remaining registers, such as ``i1_address_reg``,
read none of them, and the check's files do not show how it reached those.
All are proved on the new netlist. The four multi-bit arrays packed in
843e3d7 had no partner at all before that change, which is why they were
seen first.

The earlier diagnosis, reads that can pass the 20th channel, was not the
cause. Synthesis gives 18 warnings on such reads, but the RTL leaves their
value unknown and the check lets an unknown match either value. Run 18 agrees:
of the 15 unguarded context reads at the result's channel (``c1_*``), only
``c1_split_phase_reg``, which reads one of the seven arrays, was listed.

Fix
---

The seven arrays are packed like the other four (706c79e), so both readers
give bit k to channel k. No index or width changes, and synthesis writes a
netlist equal byte for byte to the one before it: 70,135 cells, 12,826
registers, worst estimated slack -1.252 ns.

Results
-------

The new runs are ``signoff run signoff/uhp_chip.toml --only rtl -j 3`` with
``-D layout=`` set to the floorplan, placed or routed DEF of ``make route
THREADS=2`` at 706c79e. The floorplan's netlist already has the scan flops,
with their scan enable on ``scan_en``, the placed one has the chains stitched
too, and the routed one adds the clock trees and repair buffers. The check
holds ``scan_en`` at 0 in each. ::

   registers pass 12823 of 12823 registers' next states proved equal to the RTL
   PASS  rtl          6 of 6 items passed, 77 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18, routed (d56f47d)
     - 706c79e, floorplan
     - 706c79e, placed
     - 706c79e, routed
   * - Registers compared
     - 12,794
     - 12,823
     - 12,823
     - 12,823
   * - Next states that differ
     - 295
     - 0
     - 0
     - 0
   * - Points undecided
     - 103
     - 0
     - 0
     - 0
   * - Time of the check
     - 4,154 s
     - 77 s
     - 76 s
     - 107 s

The first run on the floorplan netlist, with the pending row still in place,
failed only on that row ("nothing fails under the pending row
uhp_chip:rtl:registers: remove the row"), and the row was removed.
``make bench`` passes 12 of 12 runs with the figures of run 18, and
``make equiv`` proves the placed and the routed netlists equal to the RTL.
The route stage reports the figures of run 18: setup +0.071 ns, hold
+0.336 ns, 87,753 cells and no router marker. Sign-off's design, bench,
coverage and mutants groups (``--only design,bench,coverage,mutants``) pass
with run 18's figures: lines 97.2% and branches 95.7% covered, and 27 of 30
and 16 of 20 mutants caught, from the same draw with the same survivors.

Run 18 left ``u_builder.record_reg[28]`` and ``[51]`` undecided, so they
rested on the check's random runs. They take bit 4 of the descriptor and bit
11 of the done count of the channel that ``complete_sel_reg`` picks, a 20-way
read whose last twelve codes the RTL leaves unknown, beside the stream's
finish record and the order tracker's sequence logic (about 1,050 gates over
222 registers in the check's reading). Run 18's last solver round ran on
376,082 AND nodes with a limit of 100 conflicts. On the floorplan netlist of
706c79e the solver's round, on 13,126 AND nodes with a limit of 3,000
conflicts, proves them, as it proves the other 101.

Not run
-------

No whole sign-off has run on this RTL, so the fill, the finished DEF and
every other group are still judged by run 18 alone. The 18 reads that can
pass the 20th channel remain. Their indexes come from picks over channels 0
to 19, but no assertion or proof holds them there.

Run 21's undecided points
-------------------------

Release 1.0's sign-off (run 21, 7c6a6d2) passed the ``rtl`` group, but it
proved fewer next states than run 20 had on the same RTL and left the
others to the random runs::

   PASS  rtl          7 of 7 items passed, 3462 s
           note: not a full proof: 269 of 41959 compare points rest on 20000 random cycles (u_core.u_cmd_fifo.storage_reg[0][20], u_core.u_cmd_fifo.storage_reg[0][32], u_core.u_cmd_fifo.storage_reg[0][38] and 266 more)

   registers pass 12858 of 13127 registers' next states proved equal to the RTL
   random    pass 0 differences from the RTL in 64 random runs of 20000 cycles

Run 20 (4a4bc9b) reported ``12823 of 12823 registers' next states proved
equal to the RTL`` in 1,268 s, with an empty points.txt. The 269 lines of run
21's points.txt all read like these::

   undecided registers u_core.u_cmd_fifo.storage_reg[0][7]
   undecided registers u_core.u_engine.u_channels.g_context[0].end_status_q[2]
   undecided registers u_core.u_engine.u_out_slots.length_reg[0][10]

Each group kept the same few bit positions undecided in every element, and
bits 7, 20, 32 and 38 of the link command were undecided at every stage from
the host channels' push register to the link's current command.

.. list-table::
   :header-rows: 1

   * - Registers
     - Bits left undecided
     - Points
   * - ``u_channels.g_context[0..19].end_status_q``
     - 2 to 7 of each channel
     - 120
   * - ``u_channels.finish_record``
     - 28 of 64
     - 28
   * - ``u_channels.copy_cmd_reg``, ``copy_entry_reg``, ``push_cmd_reg``
     - 12, 11 and 4
     - 27
   * - ``u_framer.held_header[0..1]``
     - 27 to 31 and 88 to 95 of each
     - 26
   * - ``u_builder.u_reports.storage_reg[0..3]``
     - 17 and 19 to 23 of each
     - 24
   * - ``u_out_slots.length_reg[0..15]``
     - 10 of each
     - 16
   * - ``u_cmd_fifo.storage_reg[0..3]``
     - 7, 20, 32 and 38 of each
     - 16
   * - ``u_utmi_link.current_reg``, ``queue_cmd_reg[0..1]``
     - 7, 20, 32 and 38 of each
     - 12

Cause
~~~~~

The netlist is not the cause. Of sign-off's inputs, only the final DEF and
the GDS differ between runs 20 and 21. The DEFs hold the same 215,198
components and 88,475 nets. Two memory clock tap buffers are resized, the six
tap trim buffers carry new numbers and one of them a smaller size, and fill
differs in three rows. Every other cell and connection is the same. The RTL,
the check's read scripts and sign-off's version (1.6d) are the same as well.

The same DEF proves in full when the check runs alone. Each rerun below is
``signoff run signoff/uhp_chip.toml --only rtl`` (``--only bench,rtl`` for
the last) with ``-D layout=`` set to run 21's final DEF and its own ``--out``
folder. The proof stage is the time
from the check's RTL reading to its last solver round, taken from the times
of the files in the check's folder. The first three reruns ran at 2e92189,
whose RTL and sign-off configuration are those of 7c6a6d2.

.. list-table::
   :header-rows: 1

   * - Run
     - Cores
     - Proof stage
     - Check
     - Next states proved
     - Left to random runs
   * - Run 20, whole sign-off
     - default
     - 1,157 s
     - 1,268 s
     - 12,823 of 12,823
     - 0
   * - Run 21, whole sign-off
     - ``-j 8``
     - 3,087 s
     - 3,462 s
     - 12,858 of 13,127
     - 269
   * - Run 21, release bars, beside it
     - ``-j 6``
     - 2,805 s
     - 3,258 s
     - 12,858 of 13,127
     - 269
   * - Rerun at 2e92189
     - ``-j 4``
     - 53 s
     - 103 s
     - 12,823 of 12,823
     - 0
   * - Rerun, held to one core
     - ``-j 4``
     - 60 s
     - 123 s
     - 12,823 of 12,823
     - 0
   * - Rerun, held to four cores
     - ``-j 8``
     - 52 s
     - 109 s
     - 12,823 of 12,823
     - 0
   * - Rerun with the bench, at 7c6a6d2
     - ``-j 4``
     - 53 s
     - 175 s
     - 12,823 of 12,823
     - 0

The points were lost to the load of run 21. Its sign-off ran beside a
second whole sign-off with the release bars and beside the hand-off build,
and the proof stage took 51 minutes there against about one minute alone.
Neither the thread count nor the bench changes the result. The last solver
round ran with the same limit of 3,000 conflicts as in run 20 and proved
everything it was given, but it was given 10,827 outputs against 11,043 in
run 20 and in every rerun. The 269 points had therefore dropped out before
that round. The check's files hold no time-out message, so the limit that
stopped them is not shown. The check also counted 304 more next-state points
under load (13,127 against 12,823), which its files do not explain. Both
sign-offs of run 21 listed the same 269 points, but they ran side by side
through the same load, so this does not make the list a property of the
netlist.

Release 1.1
~~~~~~~~~~~

Run the release sign-off alone on the machine, with no second sign-off or
hand-off beside it, and expect ``12823 of 12823`` for the registers item. A
note of points resting on random cycles means the proof was cut short. Then
run ``signoff run signoff/uhp_chip.toml --only rtl`` on the same final DEF
on a quiet machine, with its own ``--out`` folder, and record both results.
The random runs keep the group passing either way, but only the full proof
matches run 20.

No run under load was repeated, so load is the cause by elimination. Whether
a higher ``patience`` would let the proof finish under load is untested.
