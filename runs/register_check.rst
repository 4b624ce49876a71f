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
