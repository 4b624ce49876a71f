Hand-off views
==============

SPEF from the sign-off extraction
---------------------------------

``make handoff`` and ``make handoff_check`` on the layout of 2e92189, at four threads. That layout is a
CI run's build of 2e92189 through the taps stage, finished with ``make finish``, so it has the setup
repair of run 22.

Cause
~~~~~

The hand-off SPEF came from the layout tool's extraction of the finished database with the platform's
rules (``rcx_patterns.rules``), scaled to each corner by its capacitance unit. Sign-off extracts the final
DEF in OpenROAD with the kit's rules (``IHP_rcx_patterns.rules``, first model) and the kit's cut
resistances, as ``flow/extract.tcl`` does for the taps stage. The views therefore did not carry the wires
that sign-off times, and on the core's worst setup paths at slow the two disagreed by up to 0.115 ns
(table below).

Fix
~~~

``make handoff`` now runs ``flow/extract.tcl`` once on ``build/flow/uhp_chip.def``, the DEF that sign-off
reads, and each corner's session takes that corner's file. That extraction writes no net for the 52 pads'
signal nets, from each port through its pad cell to its bond pad, because those are special nets with
abutting pins and no routed wire. ``flow/handoff_spef.py`` adds them from the flow's extraction as before,
with each bond pad pin made an inner node of its net, under the corner's capacitance unit. Every other net
is sign-off's.

On release 1.0's layout (run 21's ``uhp_chip.def``), ``flow/extract.tcl`` wrote both corners' files equal
to run 21's sign-off parasitics byte for byte, but for the date line. The hand-off SPEF built from the
slow file differs from sign-off's ``slow_1p08V_125C.spef`` only in that line, in the 52 bond pads' entries
of the name map, which it drops, and in the 52 pad nets that it adds at the end. On the layout of 2e92189
the script printed::

   handoff: extraction started 16:00:50
   handoff: extraction done 16:02:04
   handoff_spef: build/flow/handoff/uhp_chip.slow.spef from build/flow/handoff_work/uhp_chip.slow.spef
   at 1.12 PF, with 52 port nets of build/flow/handoff_work/uhp_chip.flow.spef, 52 pins of bondpad_70x70
   made inner nodes, 0 couplings grounded, 0 port nets kept from build/flow/handoff_work/uhp_chip.slow.spef

``make handoff`` took 2 min 1 s, against 1 min 4 s before on the same layout. The extraction runs on one
thread for both corners and adds 74 s. ``make handoff_check`` passed 7 of 7 steps in 1 min 38 s. The
model's slack less flat timing without the common-path credit, with a credit of at most 0.200 ns at slow
and 0.103 ns at fast:

===========================  ====================  ====================
Lanes, model less flat (ns)  Slow                  Fast
===========================  ====================  ====================
receive, setup               0.000                 +0.001
receive, hold                +0.005                +0.003
transmit, setup              +0.002 to +0.005      +0.003
transmit, hold               0.000 to +0.001       +0.001 to +0.002
===========================  ====================  ====================

Comparison on the worst paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

OpenROAD timed the hand-off netlist of 2e92189's layout flat at each corner with ``constraints/func.sdc``
as sign-off reads it, board drive included, the kit's Liberty (revision 0.1.4) and propagated clocks, once
with each SPEF: the flow's (``make handoff`` before the fix), the new one, and the new one without its
52 pad nets, which is sign-off's extraction alone. The rows are the worst path of the whole chip and the
worst inside the chip for each check, by the flow's SPEF and by the new one.

.. list-table::
   :header-rows: 1

   * - Corner, check, endpoint (ns)
     - Flow SPEF
     - New SPEF
     - Sign-off's extraction alone
   * - slow setup, ``g_ring[0].u_ring.limit_reg[15]``
     - -0.012
     - +0.038
     - +0.038
   * - slow setup, ``u_requests.offer_bulk_done[11]``
     - -0.062
     - +0.053
     - +0.053
   * - slow hold, ``net_txd[4]``
     - -0.412
     - -0.435
     - +0.986
   * - slow hold, ``u_utmi_tx_buf`` ``B_BM[13]``
     - +0.135
     - +0.110
     - +0.110
   * - slow hold, ``u_desc_mirror`` ``A_BM[6]``
     - +0.109
     - +0.130
     - +0.130
   * - fast setup, ``u_deframer.line_data[6]`` from ``net_rxd[6]``
     - +1.711
     - +1.729
     - +2.228
   * - fast hold, ``u_replay_rec`` ``A_DIN[21]``
     - +0.044
     - +0.041
     - +0.041
   * - fast hold, ``u_replay_rec`` ``A_DIN[14]``
     - +0.037
     - +0.054
     - +0.054
   * - fast hold, ``net_txd[4]``
     - +0.874
     - +0.858
     - +1.318

Inside the chip the new SPEF gives sign-off's slack to within 0.001 ns. The flow's SPEF read the worst
setup at slow as a miss of 0.062 ns where the layout meets it by 0.038 ns, the figure of run 22, and moved
the worst hold paths by up to 0.025 ns either way.

The port paths differ from sign-off's by the pad nets, which both hand-off SPEFs carry and sign-off's
extraction has not. The flow's extraction gives each of them 1.64 pF (1.84 pF in the slow file). With the
board drive of the SDC on ``net_ref_clk``, the falling edge that the forwarded clock starts from takes 2.55
ns through the input pad under that load, where the rising edge takes 0.15 ns, and the transmit lanes' hold
at slow becomes -0.435 ns, against +0.986 ns on sign-off's extraction alone. The hand-off check times
without the board drive and reads the hold of ``net_txd[4]`` at slow as +0.979 ns.

Whether 1.64 pF is right was not settled. The flow's extraction puts 0.61 pF of it on the pad cell's
pin, a strip of 70 x 3 um, and 0.73 pF on the bond pad, while run before the Liberty is read, the same
extraction gives the whole net 0.02 pF. The technology LEF's plate and edge capacitance put the bond pad's
70 x 70 um Metal2 plate, the lowest of its stack, at about 0.1 pF. The pad nets are kept as they were.

Bad inputs
~~~~~~~~~~

``flow/handoff_spef.py`` exited 1 on three bad inputs on release 1.0's files: the flow's nominal SPEF
given as the sign-off one (``has the capacitance unit '1 PF', not 1.12 PF``), the fast file given at slow
(``'0.88 PF', not 1.12 PF``), and a hand-off SPEF that already holds the pad nets (``every port net of
uhp_chip.flow.spef is already in uhp_chip.handoff.slow.spef``). The read-back check did not change.

Not checked
~~~~~~~~~~~

No sign-off ran on 2e92189's layout, and the comparison used the kit's Liberty, not the platform's
revision 0.1.3 that sign-off reads. The comparison ran in OpenROAD sessions of its own, not in a make
target. In flat timing on either hand-off SPEF, 215 drivers have no parasitics. All are memory data
outputs of a port that only writes (``A_DOUT`` or ``B_DOUT``), whose nets have no load. The pad nets'
capacitance is open, as said above.

Run 18: pad nets and common-path credit
---------------------------------------

``make handoff`` and ``make handoff_check`` on the layout of run 18
(`017_signoff.rst <017_signoff.rst>`_), before and after commits e1ebad4 and
75ce709. Both used the finished database of that run, with the GDS merged again
by the fill of c2e1e2d. The timing models and the netlist came out byte for byte
the same in both runs, and only the SPEF and the check changed.

Cause
~~~~~

Before, the slow model step failed: the model read the hold of ``net_txd[3:0]``
and ``net_tx_en`` 0.266 ns worse than flat timing, against an allowance of
0.25 ns. Two causes add up to it, which the paths of ``net_txd[3]`` at the slow
corner show.

The first is the common-path credit. The launch flop of ``net_txd[3]`` and the
inverter of the forwarded clock hang on the same buffer of the transmit tree
(``clkbuf_4_16__f__000913_``), so flat timing takes back 0.191 ns of on-chip
variation on the path from ``net_ref_clk`` to that buffer. The lanes
``net_txd[7:4]`` and ``net_tx_er`` branch off two levels higher, after
``clkbuf_0__000913_``, and get 0.149 ns. A model has no inside clock path, so it can't carry this credit.

The second is a fault of the views. The hand-off netlist leaves the bond pads
out, but the SPEF named their pins, so flat timing of the netlist and the SPEF
dropped the wires of all 52 pad nets. Each output pad then drove its 5 pF board
load alone, where the layout has 1.84 pF of its own net on top, and the model,
written from the layout, carried that 1.84 pF. The late forwarded clock gains
more delay from it than the early data, so flat timing read hold 0.076 ns better
than the layout gives::

   Found 57 partially unannotated drivers.
   Net net_txd[3]
    Wire capacitance: 0.000
    Total capacitance: 5.000

The driving cell played no part, since both the model and flat timing are
timed without it. Once the pad nets are read in full, the model's forwarded
clock at ``net_tx_clk`` lies within 0.007 ns of flat timing's (6.588 against
6.590 ns late, 5.912 against 5.905 ns early), and its data arcs within
0.003 ns.

=======================================  ==========
``net_txd[3]`` hold at slow              ns
=======================================  ==========
model less flat timing, before           -0.266
common-path credit                       -0.191
pad net capacitance missing from flat    -0.076
model less flat, same load, no credit    +0.001
=======================================  ==========

Fix
~~~

The hand-off script now writes each bond pad's pin as an inner node of its pad's
net (``flow/handoff_spef.py``), so the SPEF reads in full against the netlist.
The check fails a SPEF that leaves any port's net unannotated, times each port
in flat timing with and without common-path credit, prints the credit, and
compares the model with flat timing without it. Since the two then time the
same thing, the allowance is 0.02 ns either way in place of 0.25 ns worse.

=========================================  ====================  ====================
Slow corner, model less flat (ns)          Before                After
=========================================  ====================  ====================
receive, setup                             -0.010                0.000
receive, hold                              +0.002 to +0.003      +0.005
transmit, setup                            -0.217 to -0.175      +0.003
transmit, hold                             -0.266 to -0.225      0.000 to +0.001
allowed                                    -0.25 to +0.02        -0.02 to +0.02
steps passed                               6 of 7                7 of 7
=========================================  ====================  ====================

Before, flat timing kept the credit, and after, the credit is taken out of the
figure compared. At the fast corner the transmit lanes went from -0.129 to
-0.066 to +0.002 and +0.003, with a credit of 0.069 and 0.090 ns. Lines of the
slow model step after the fix::

   ok    net_txd[3]   hold  flat   1.179  credit  0.193  model   0.987  difference +0.001 ns
   ok    net_tx_er    hold  flat   1.042  credit  0.151  model   0.892  difference +0.000 ns
   info  40 port slacks at slow compared against flat timing less its common-path credit (at most 0.193 ns)
   info  largest difference +0.005 ns, allowed -0.02 to +0.02

Bad inputs
~~~~~~~~~~

The new check was run on two bad inputs, and failed on both. The views written
before the fix fail the slow flat step with ``FAIL uhp_chip.slow.spef annotates
the nets of all 52 ports in full, but not those of 52``, and the slow model step
on all 20 transmit slacks, the worst ``FAIL net_txd[7] hold flat 1.102 credit
0.149 model 0.877 difference -0.076 ns``. The old allowance of 0.25 ns would
have passed these figures. A copy of the fixed views whose slow Liberty has
0.03 ns added to the late arc from ``net_ref_clk`` to ``net_tx_clk`` fails the
slow model step on the hold of all 10 transmit lanes at -0.031 ns. Both ran the
check's steps by hand with ``HANDOFF_VIEWS`` pointed at the copy.

Not checked
~~~~~~~~~~~

No whole sign-off was run, and the hand-off SPEF was not compared with
sign-off's extraction. The flat timing that the check reads comes from the
flow's extraction rules: on the slow SPEF it reads the core's worst setup slack
as -0.196 ns, where sign-off read +0.103 ns on its own parasitics.
