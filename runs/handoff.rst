Hand-off views
==============

Pad nets from the bond pad
--------------------------

``make handoff`` and ``make handoff_check`` on a copy of release 1.1's build (run 24's finished layout), at
four threads, with ``-o`` on the finished database and GDS so that no layout stage ran again.

Cause
~~~~~

In release 1.1's hand-off SPEF every one of the 52 pad nets carried 1.638 to 1.641 pF, the same on every
side of the die and for inputs, outputs and analog pads alike. The flow's extraction was run again on the
same DEF with the bond pad's pin changed in a copy of its LEF, and the net of ``net_txd[4]`` read:

=====================================  ==========
Bond pad pin in the LEF                pF
=====================================  ==========
Metal2 to TopMetal2 (as released)      1.641
the same, without its obstructions     1.641
Metal2 alone                           0.416
Metal3 alone                           0.394
Metal4 alone                           0.421
Metal5 alone                           0.408
TopMetal1 alone                        0.059
TopMetal2 alone                        0.045
=====================================  ==========

The extraction takes each of the bond pad's six 70 x 70 um plates as a wire of its own against the
substrate and adds them up. In the layout the plates are one net, joined by the via arrays of the bond
pad cell, so each plate above Metal2 faces only its own net below it. The final GDS has nothing else
under the bond pads, no Metal1 and no fill. The pad cell's pin (70 x 3 um on Metal2 to TopMetal2) and the
port's Metal5 stub lie inside the pad cell, whose Liberty already covers them. Run before the pad
Liberty is read, the same extraction gives the net 0.019 pF, which is no closer.

Fix
~~~

``flow/handoff.tcl`` no longer runs the flow's extraction. It lists each signal port's pad cell and bond
pad from the database, with the gap between the two cells and the wires of the net, and
``flow/handoff_spef.py`` writes each pad net from the kit's technology LEF. It refuses a gap or a wire,
since the net would then carry metal that this model leaves out. On this layout every bond pad abuts its
pad cell and no pad net has a wire. The bond pad's capacitance is the Metal2 plate's area term and the
edge term of all six plates:

===========  ==============  ===============  ===============
Plate        CPERSQDIST      EDGECAPACITANCE  Counted (pF)
             x 4,900 um2     x 280 um
===========  ==============  ===============  ===============
Metal2       0.0887          0.0125           0.1012
Metal3       0.0588          0.0125           0.0125
Metal4       0.0438          0.0126           0.0126
Metal5       0.0349          0.0122           0.0122
TopMetal1    0.0276          0.0142           0.0142
TopMetal2    0.0158          0.0117           0.0117
total        0.2696          0.0758           0.1645
===========  ==============  ===============  ===============

Each plate's edge is counted because the stack's side wall faces the substrate beyond the pad, and
taking every plate's edge overstates that fringe. The true figure lies between the Metal2 plate alone,
0.101 pF, and all six plates counted apart, 0.345 pF, because a conductor's capacitance is at least that
of any part of it and at most the sum of its parts'. The net's nodes are its port, the bond pad's centre,
which carries the capacitance, and the pad cell's pin. Each resistor is half a square of the six plates in
parallel, 0.0032 ohm. The script printed::

   handoff_spef: bondpad_70x70 plates Metal2, Metal3, Metal4, Metal5, TopMetal1, TopMetal2, Metal2 area
   4900 um2 x 1.81e-05 = 0.0887 pF, edges 0.0758 pF, total 0.1645 pF, 0.0032 ohm from centre to edge
   handoff_spef: build/flow/handoff/uhp_chip.slow.spef from build/flow/handoff_work/uhp_chip.slow.spef
   at 1.12 PF, with 52 pad nets from build/flow/handoff_work/pad_nets.slow.txt, 0 names added to the map,
   52 bond pads left out of it

Under the corner's capacitance unit a pad net is 0.184 pF at slow and 0.145 pF at fast, and so is each
output pin's capacitance in the timing models, against 1.837 and 1.444 pF before. Both SPEF files equal
release 1.1's hand-off SPEF line for line up to the pad nets, but for the date. ``make handoff`` took
1 min 8 s and 1 min 18 s in two runs, since its sessions no longer extract, and ``make handoff_check``
passed 7 of 7 steps in 1 min 26 s. Its flat step
now also holds each port's wire capacitance between the two bounds above under the file's unit::

   ok    wire capacitance of all 52 port nets within 0.1134 to 0.3870 pF

The model less flat timing without the common-path credit was at most +0.006 ns at slow and +0.003 ns
at fast.

Timing
~~~~~~

OpenROAD timed the hand-off netlist flat as in the comparison below, with ``constraints/func.sdc`` and its
board drive, the kit's Liberty (revision 0.1.4) and propagated clocks, once with each SPEF: release 1.1's,
the new one, the new one without its 52 pad nets (sign-off's extraction alone), and the new one with each
pad net at the upper bound of 0.345 pF.

.. list-table::
   :header-rows: 1

   * - Corner, check, endpoint (ns)
     - Release 1.1 SPEF
     - New SPEF
     - Sign-off's extraction alone
     - Upper bound
   * - slow setup, ``g_ring[0].u_ring.limit_reg[15]``
     - +0.038
     - +0.038
     - +0.038
     - +0.038
   * - slow setup, ``u_requests.offer_bulk_done[11]``
     - +0.053
     - +0.053
     - +0.053
     - +0.053
   * - slow setup, ``net_txd[1]``
     - +2.268
     - +1.176
     - +1.082
     - +1.311
   * - slow hold, ``net_txd[4]``
     - -0.435
     - +0.866
     - +0.986
     - +0.705
   * - slow hold, ``u_utmi_tx_buf`` ``B_BM[13]``
     - +0.110
     - +0.110
     - +0.110
     - +0.110
   * - slow hold, ``u_desc_mirror`` ``A_BM[6]``
     - +0.130
     - +0.130
     - +0.130
     - +0.130
   * - fast setup, ``net_txd[1]``
     - +1.866
     - +1.521
     - +1.488
     - +1.562
   * - fast setup, ``u_deframer.line_data[6]`` from ``net_rxd[6]``
     - +1.729
     - +2.183
     - +2.228
     - +2.130
   * - fast hold, ``u_replay_rec`` ``A_DIN[21]``
     - +0.041
     - +0.041
     - +0.041
     - +0.041
   * - fast hold, ``u_replay_rec`` ``A_DIN[14]``
     - +0.054
     - +0.054
     - +0.054
     - +0.054
   * - fast hold, ``net_txd[4]``
     - +0.858
     - +1.277
     - +1.318
     - +1.228

With the new SPEF the worst hold at slow is inside the chip again (``B_BM[13]``, +0.110 ns), and the
transmit lanes' worst hold is +0.866 ns. The change comes from the board drive on ``net_ref_clk``. With
1.84 pF on its pad net the falling edge reached the input pad with a slew of 2.62 ns and took 2.55 ns
through it. With 0.18 pF the slew is 0.54 ns and the pad takes 1.01 ns, while the rising edge takes
0.15 ns either way. The forwarded clock starts from that falling edge, so it now comes about 1.5 ns
earlier, which gives the lanes' hold what it takes from their setup: setup falls from +2.268 to
+1.176 ns at slow, and ``net_txd[1]`` becomes the chip's worst setup at fast. The receive lanes gain
setup for the same reason at their own input pads. Inside the chip no figure moved.

Bad inputs
~~~~~~~~~~

Release 1.1's hand-off views fail the new bound at both corners, and ``make handoff_check`` ended with
5 of 7 and exit 2::

   FAIL  wire capacitance of all 52 port nets within 0.1134 to 0.3870 pF, but not of 52: core_clk 1.8352,
   mcu_irq_n 1.8352, net_ref_clk 1.8352, net_rx_clk 1.8374, net_rx_dv 1.8374

``flow/handoff_spef.py`` exited 1 on a pad table with a gap of 5 um between ``u_pad_net_ref_clk`` and its
bond pad (``net_ref_clk has 0 wires and a gap of 5 um``) and on the finished hand-off SPEF given as the
sign-off one (``the pad net core_clk is already in``).

Not checked
~~~~~~~~~~~

No sign-off ran, and none needs to, because sign-off's extraction has no pad nets. The extractions with
the changed LEF and the timing table came from sessions of their own, not from a make target, and the
table used the kit's Liberty rather than the platform's revision 0.1.3. The coupling between neighbouring
bond pads, about 0.002 pF a pair in the flow's extraction, is left out. The bond pad's capacitance was
worked out from the technology LEF, not extracted, so the check holds only its bounds. ``make
eco_handoff``, which runs the same scripts, was not run.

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

Flat timing under the board drive
---------------------------------

``make handoff_board`` times the hand-off netlist flat at the slow and the fast corner, each in an
OpenROAD session of its own. It reads ``uhp_chip.v`` and the corner's SPEF from ``$(BUILD)/handoff``,
the kit's cell and IO pad Liberty (revision 0.1.4), the memory and PHY views of the flow and
``constraints/func.sdc`` with propagated clocks. The SDC carries the board drive itself
(``set_driving_cell -lib_cell sg13g2_buf_4`` on every input and ``set_load 5.0`` pF on every output),
the same driver and load that sign-off applies to every port, so the script adds none. It writes the
applied constraints back and fails unless all 30 inputs have that driver and all 17 outputs 5000 fF.
It also fails on a missing file, a session that stops, a port whose net the SPEF leaves wholly or partly
unannotated, and any negative slack. The target needs the views alone and builds no layout stage, so
another build's views can be timed through ``BUILD``::

   make handoff_board BUILD=/var/cache/uhp_wt/handoff_board/rel12

Each corner writes ``$(BUILD)/reports/handoff_board.<corner>.txt`` with the worst setup and hold of every
path group and the worst paths from the inputs and to the outputs, and prints one line for each::

   handoff board: slow hold net_tx_fwd +0.866 ns at net_txd[4]
   handoff board: slow took 65 s, exit 0, log /var/cache/uhp_wt/handoff_board/rel12/logs/handoff_board.slow.log

On release 1.2's views (the ECO layout, revision 2) both corners passed, in 65 s at slow and 68 s at fast
(67 s and 71 s in a run before):

.. list-table::
   :header-rows: 1

   * - Check, group
     - Slow endpoint
     - Slow (ns)
     - Fast endpoint
     - Fast (ns)
   * - setup, core
     - ``g_ring[0].u_ring.limit_reg[15]``
     - +0.037
     - ``g_ring[1].u_ring.credit_next_reg[15]``
     - +4.488
   * - setup, net_rx
     - ``u_deframer.line_data[6]`` from ``net_rxd[6]``
     - +2.085
     - the same
     - +2.183
   * - setup, net_tx
     - ``u_frame_tx1.b_rdata_reg[3]``
     - +1.906
     - ``u_frame_tx1.b_rdata_reg[19]``
     - +6.862
   * - setup, net_tx_fwd
     - ``net_txd[1]``
     - +1.176
     - the same
     - +1.521
   * - setup, utmi
     - ``u_utmi_link.result_reg[25]``
     - +11.550
     - the same
     - +16.819
   * - setup, path delay
     - ``mcu_irq_n``
     - +1.376
     - ``spi_miso``
     - +5.169
   * - setup, asynchronous
     - ``u_txbuf_port.mem_write`` ``RESET_B``
     - +3.933
     - the same
     - +5.879
   * - hold, core
     - ``u_utmi_tx_buf`` ``B_BM[13]``
     - +0.110
     - ``u_replay_rec`` ``A_DIN[21]``
     - +0.041
   * - hold, net_rx
     - ``u_frame_rx0`` ``A_DIN[12]``
     - +0.239
     - ``u_frame_rx0`` ``A_BM[13]``
     - +0.087
   * - hold, net_tx
     - ``u_frame_tx0`` ``B_ADDR[5]``
     - +0.293
     - ``u_frame_tx1`` ``B_ADDR[1]``
     - +0.051
   * - hold, net_tx_fwd
     - ``net_txd[4]``
     - +0.866
     - the same
     - +1.277
   * - hold, utmi
     - ``u_utmi_rx_buf`` ``A_DIN[20]``
     - +0.311
     - ``u_utmi_rx_buf`` ``A_DIN[23]``
     - +0.110
   * - hold, asynchronous
     - ``g_release_sync[1]`` ``stage1_reg``
     - +0.906
     - the same
     - +0.326
   * - hold from the inputs
     - ``net_rx_dv`` to ``u_deframer.line_valid``
     - +1.304
     - the same
     - +1.950

The worst input setup path is that of ``net_rxd[6]`` and the worst output paths are the transmit lanes'
in the rows above. Where the figures overlap the table of the new SPEF in "Timing" above, they are the
same to the picosecond but for the core's worst setup at slow, +0.037 ns against +0.038 ns. Release
1.1's views, timed the same way, give +0.038 ns there and every other figure of that table, the
transmit lanes' hold at slow at +0.866 ns among them. Between the two releases the path delay group
moved most, from +1.441 to +1.376 ns at slow (``mcu_irq_n``) and from +5.235 ns (``scan_out[0]``) to
+5.169 ns at fast, and three other figures at slow moved by 0.001 ns.

A copy of release 1.2's views whose slow SPEF lacks the pad net of ``net_txd[4]``, and which has no fast
SPEF, failed with exit 2::

   FAIL  uhp_chip.slow.spef annotates the nets of all 52 ports in full, but not those of 1: net_txd[4]
   FAIL  21 input files present, missing: .../bad/handoff/uhp_chip.fast.spef

The annotation report names a net by its driver, which for an output port is the pad cell's pin
(``u_pad_net_txd_4/pad``), so the script looks up each port's drivers. Compared by the port's name
alone, as the read-back check's flat step does, the missing net passed, and the lane's hold at slow
read +0.838 ns. No sign-off ran on these views.

Release 2.0's views
~~~~~~~~~~~~~~~~~~~

Run 29's layout (release 2.0, c048645) has views built by ``make handoff`` in the release run's folder,
read back by ``make handoff_check`` in 7 of 7 steps (the model step's 40 port slacks at fast within
0.001 ns of flat timing less the common-path credit) and timed by ``make handoff_board`` with no negative
slack at either corner: transmit lanes' hold +0.932 ns at slow and +1.307 ns at fast, core hold +0.026 ns at
fast on a scan input, core setup +0.031 ns at slow (the table in ``029_release.rst``). Their pad nets are
the bond pad model above.
