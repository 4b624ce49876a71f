Hand-off check of run 18
========================

``make handoff`` and ``make handoff_check`` on the layout of run 18
(`017_signoff.rst <017_signoff.rst>`_), before and after commits e1ebad4 and
75ce709. Both used the finished database of that run, with the GDS merged again
by the fill of c2e1e2d. The timing models and the netlist came out byte for byte
the same in both runs, and only the SPEF and the check changed.

Cause
-----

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
---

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
----------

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
-----------

No whole sign-off was run, and the hand-off SPEF was not compared with
sign-off's extraction. The flat timing that the check reads comes from the
flow's extraction rules: on the slow SPEF it reads the core's worst setup slack
as -0.196 ns, where sign-off read +0.103 ns on its own parasitics.
