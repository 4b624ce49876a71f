uhp_chip integration notes
==========================

``uhp_chip`` is a pad-limited die in IHP SG13G2 with a full ring of wire-bond pads. Its core runs from a
1.2 V supply (1.08 to 1.32 V over the corners) and its pad ring from a 3.3 V supply (3.0 to 3.6 V). Four
clocks come in from the board, or from the PHY inside the chip, and each clock domain has its own reset
pad. Port functions and register behaviour are in the interface document, and the internal plan in the
specification.

Figures named as run 21's come from the release run of release 1.0 (commit 7c6a6d2, signed off, at the
die area goal with the pinout below), those named as run 18's from an earlier whole sign-off run of the
same routes before the memory clock taps were trimmed again, those named as 2e92189's from the views of
that commit's layout, which has the setup repair of run 22 and no whole sign-off, and those named as run
13's from the earlier layout of 27fcd6d (RTL fd87108, a 3,070 um die with five scan chains). The die size and pad places follow the floorplan script, which derives them
from the pad rows and the synthesized design each time it runs, so take them from the hand-off LEF of the
release, never from this page.

Pinout
------

Every signal passes through a pad cell of the kit and a 70 x 70 um bond pad on TopMetal2. Inputs use
``sg13g2_IOPadIn``, outputs ``sg13g2_IOPadOut16mA``, the USB lines, crystal and bias resistor
``sg13g2_IOPadAnalog``, and supplies ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``, ``sg13g2_IOPadIOVdd`` and
``sg13g2_IOPadIOVss``. The pads of each side are listed in their order along the side.

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - Side
     - Order
     - Pads
   * - north
     - west to east
     - ``test_clk_utmi``, ``rst_utmi_n``, ``scan_in[1]``, ``scan_out[1]``, VDD, ``test_mode``,
       ``scan_en``, ``scan_in[0]``, ``scan_out[0]``, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``,
       ``spi_miso``, ``mcu_irq_n``, ``test_clk_core``, ``rst_core_n``, ``core_clk``, ``net_ref_clk``,
       VSS, ``test_clk_rx``, ``rst_rx_n``, ``scan_in[2]``, ``scan_out[2]``, ``test_clk_tx``, ``rst_tx_n``,
       ``scan_in[3]``, ``scan_out[3]``
   * - east
     - south to north
     - IOVDD, VDD, ``net_tx_er``, ``net_txd[7]`` to ``net_txd[4]``, ``net_tx_clk``, ``net_txd[3]`` to
       ``net_txd[0]``, ``net_tx_en``, ``net_rx_dv``, ``net_rxd[0]`` to ``net_rxd[3]``, ``net_rx_clk``,
       ``net_rxd[4]`` to ``net_rxd[7]``, ``net_rx_er``, VSS, IOVSS
   * - south
     - west to east
     - VSS, VDD, IOVSS, IOVDD, VSS, VDD, IOVSS, IOVDD
   * - west
     - south to north
     - VDD, VSS, ``usb_rref``, ``usb_xo``, ``usb_xi``, ``usb_dm``, ``usb_dp``, IOVSS, IOVDD

That gives five VDD and five VSS pads for the core, and four IOVDD and four IOVSS pads for the pad ring.
The north side has no I/O supply pair. The pad cells' I/O supply rails run unbroken through the corner
cells, so the north pads take IOVDD and IOVSS from the pairs of the other three sides. Connect every
supply pad: the static drop below assumes all of them.

This is the pinout with four scan chains and no north I/O supply pair, which runs 18 to 21 were laid out with.
Run 13 had five chains (``scan_in[4:0]``, ``scan_out[4:0]``, two of them in core) and an IOVDD and IOVSS
pad on the north side.

The receive lanes' pads are grouped around ``net_rx_clk`` and the transmit lanes' pads around
``net_tx_clk``, and the lane skew inside the chip is measured from these pads (see `Clocks`_).

Revision 2 of the chip puts ``spi_miso`` on the tri-state pad ``sg13g2_IOPadTriOut16mA`` in the same slot,
with the same footprint, and drives it only in the data phase of a read, so other SPI devices can share the
line. The line then floats between accesses. Fit a pull-down of 47 kOhm (20 to 100 kOhm) on ``spi_miso``
and a pull-up of 10 to 100 kOhm on ``spi_cs_n``. The specification derives both, and the interface document
gives the turn-on and release times.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pad
     - Frequency
     - Source
   * - core
     - ``core_clk``
     - 128 MHz
     - board oscillator
   * - net_tx
     - ``net_ref_clk``
     - 100 MHz
     - board oscillator or the Ethernet controller
   * - net_rx
     - ``net_rx_clk``
     - 100 MHz
     - the Ethernet controller, forwarded with the receive lanes
   * - utmi
     - none (PHY ``CLKOUT``)
     - 30 MHz
     - the PHY, from the crystal on ``usb_xi`` and ``usb_xo``
   * - test clocks
     - ``test_clk_core``, ``test_clk_utmi``, ``test_clk_rx``, ``test_clk_tx``
     - 25 MHz
     - the tester, in test mode only

The four functional clocks are asynchronous to each other, and the chip needs no phase relation between
them. ``net_tx_clk`` is ``net_ref_clk`` inverted and forwarded with the transmit lanes.

The network port's timing is given at the pads. Each receive lane must be stable from 2.5 ns before to
2.5 ns after each rising edge of ``net_rx_clk``. Each transmit lane is stable from 3.0 ns before to 3.0 ns
after each rising edge of ``net_tx_clk``, with 5 pF on every output. Inside the chip, each lane's data delay
less its clock delay lies within 0.6 ns of every other lane's at both corners. ``make lane_skew`` reports
it, and on run 21's sign-off parasitics the spread was:

============  =======  =======
Lanes         Slow     Fast
============  =======  =======
receive       0.023    0.027
transmit      0.336    0.098
============  =======  =======

Resets
------

Each domain has an active-low reset pad: ``rst_core_n``, ``rst_utmi_n``, ``rst_rx_n`` and ``rst_tx_n``.
A reset is asserted asynchronously and released through a two-flop synchronizer of its own domain.

1. Power up the core and I/O supplies, with all four reset pads low.
2. Start ``core_clk``, ``net_ref_clk`` and ``net_rx_clk``.
3. Hold every reset pad low for at least 1 us after those clocks run. The PHY starts ``CLKOUT`` within that
   time.
4. Release the resets in any order. Each domain runs from the third rising edge of its clock after its
   pad rises.

Every later reset of a single domain must also last at least 1 us. A utmi domain whose ``CLKOUT`` is
stopped stays in reset after its pad rises, until ``CLKOUT`` runs again. What each reset does to the other
domains is in the interface document.

Test mode and scan
------------------

Hold ``test_mode`` and ``scan_en`` low in normal operation. ``test_mode`` may change only while every reset
pad is low. With ``test_mode`` high, each domain takes its clock from its test clock pad and each reset pad
drives its domain's resets directly, past the synchronizer. ``scan_en`` high shifts every chain and opens
every clock gate.

Every flop is on one of four chains, each inside one domain and shifted by that domain's test clock:

.. list-table::
   :header-rows: 1

   * - Chain
     - Domain and test clock
     - Ports
     - Flops
   * - 0
     - core, ``test_clk_core``
     - ``scan_in[0]``, ``scan_out[0]``
     - 11,232
   * - 1
     - utmi, ``test_clk_utmi``
     - ``scan_in[1]``, ``scan_out[1]``
     - 832
   * - 2
     - net_rx, ``test_clk_rx``
     - ``scan_in[2]``, ``scan_out[2]``
     - 298
   * - 3
     - net_tx, ``test_clk_tx``
     - ``scan_in[3]``, ``scan_out[3]``
     - 444

The flop counts are those of a placement of the four-chain RTL, and the stitched netlist of the release
sets them. A chain neither inverts nor holds a lock-up latch. To shift, a tester:

1. Sets ``test_mode`` high while every reset pad is low, then raises the reset pads, since in test mode
   they drive the flops' resets directly, and sets ``scan_en`` high.
2. Runs each test clock at 25 MHz (40 ns). The chains can shift together, since no chain crosses domains.
3. Changes each ``scan_in`` from 5 to 20 ns after the rising edge of its chain's test clock.
4. Samples each ``scan_out`` from 30 ns after a rising edge up to the next rising edge.

A full load of the core chain takes 449 us. No capture patterns exist yet. The chains are checked by a
shift simulation of the routed netlist, which sends a pattern through every chain.

Constraints
-----------

Each mode has an SDC file of its own. Both name the chip's ports and some pins of its leaf cells, so they
apply to the flat netlist. Set the Tcl variable ``::clock_tree_built`` to 1 before you read either file,
so that the clocks are propagated through the built trees.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Mode
     - File
     - Content
   * - func
     - ``constraints/func.sdc``
     - The four functional clocks, ``test_mode`` and ``scan_en`` held at 0, the network lanes' windows
       above, one core period as the bound of every crossing and asynchronous port
   * - shift
     - ``constraints/shift.sdc``
     - The four test clocks at 40 ns under the functional clock names, ``test_mode`` and ``scan_en`` held
       at 1, the scan ports' delays above, the PHY's ``CLKOUT`` as a clock of its own

Both modes take a board drive of ``sg13g2_buf_4`` and a load of 5 pF at every digital pad, 5% of on-chip
variation on cells and wires, and 10% on the analog pads.

Hand-off views
--------------

``make handoff`` builds the views from the final routed and filled database into ``build/flow/handoff``,
and ``make handoff_check`` reads them back. Each corner's views are written in a layout session that loads
that corner's libraries alone. The views are built, never committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``uhp_chip.gds``
     - Layout with the SRAMs merged in and metal fill. The PHY is an empty black box.
   * - ``uhp_chip.lef``
     - Abstract: the die outline, the pins and obstructions over the die. Each signal pin is a Metal5 stub
       where its pad cell meets its bond pad, and each supply pin (VDD, VSS, IOVDD, IOVSS) is a whole
       70 x 70 um bond pad on TopMetal2. The bond pads of the signals are in the GDS.
   * - ``uhp_chip.v``
     - Netlist of the final layout, without fill, decap, I/O filler, corner and bond pad cells.
   * - ``uhp_chip.slow.lib``, ``uhp_chip.fast.lib``
     - Timing model of the chip's ports against its clocks at 1.08 V and 125 C, and at 1.32 V and -40 C.
   * - ``uhp_chip.slow.spef``, ``uhp_chip.fast.spef``
     - Extracted wires of the final layout as sign-off extracts them, with the kit's rules and cut
       resistances, and wire capacitance 12% up at slow and 12% down at fast, as sign-off times the
       corners. That extraction leaves out the 52 pad nets, from each signal port through its pad cell to
       its bond pad, which have no routed wire. Each is written with its bond pad's capacitance from the
       technology LEF, 0.1645 pF before the corner's scaling, on an inner node at the bond pad's centre,
       because the netlist has no bond pad. The rest of the net lies inside the pad cell, whose Liberty
       covers it.
   * - ``uhp_chip.func.sdc``, ``uhp_chip.shift.sdc``
     - Copies of the two constraint files.

The timing models are written from the functional constraints without the board's driving cell, since
that cell names the slow library and its delay would count into every input arc. Use them under the
same constraints, derates included. Their setup and hold arcs already carry the 5% on-chip variation,
which a cell-delay derate leaves alone, and their delay arcs take the derate where you time them. Each
output pin of a model has the capacitance of its pad's net (0.184 pF at slow and 0.145 pF at fast), which
your timer adds to the board load that you set on the port. The models hold no arc of the shift mode,
and no typical corner is written.

A model can't carry common-path credit. In flat timing the launch flops of the transmit lanes and the
forwarded clock share the clock path from ``net_ref_clk`` through the transmit clock mux into the first
levels of the tree, and the timer takes the on-chip variation on that shared part back. The model has no
inside clock path to share, so it reads each transmit lane's setup and hold slack worse than flat timing
by that credit. The receive lanes are launched by the board's clock and get no credit. The credit on
run 18's layout:

======================================  =========  =========
Transmit lanes, credit (ns)             Slow       Fast
======================================  =========  =========
``net_txd[7:4]``, ``net_tx_er``         0.151      0.069
``net_txd[3:0]``, ``net_tx_en``         0.193      0.090
======================================  =========  =========

The second group shares two more levels of the tree, since the leaf buffers of its launch flops hang on
the same buffer as the forwarded clock's.

The read-back check runs each step in a fresh session:

* The abstract and netlist load together with the kit's and the macros' LEF. The abstract's signal pins
  equal the netlist's ports in name and direction, its size equals the layout's die, and the netlist's
  instances equal the layout's, counted by cell.
* Each mode's SDC applies to the netlist without an unmatched object.
* Each corner's SPEF annotates the net of every port of the netlist in full, with a wire capacitance
  between that of the bond pad's Metal2 plate alone and that of its six plates counted apart, each from
  the technology LEF under the file's capacitance unit (0.113 to 0.387 pF at slow).
* Each corner's Liberty, in a wrapper of the same ports and under the same constraints, gives each network
  lane's setup and hold slack. Flat timing of the netlist with that corner's SPEF gives the same slack with
  and without common-path credit, and the check prints the credit. The model's slack must lie within
  0.02 ns of flat timing without the credit, either way.

On 2e92189's layout, with the SPEF from sign-off's extraction, every step passed, with a transmit credit
of at most 0.200 ns at slow and 0.103 ns at fast, and the model within +0.005 ns (slow) and +0.003 ns
(fast) of flat timing without it. On run 21's released layout every step passed again, with a transmit credit of at most 0.192 ns at slow and 0.090 ns at fast, and the model within +0.005 ns (slow) and +0.003 ns (fast) of flat timing without it. On run 18's layout, with the hand-off script and check of commit 75ce709, every step passed. The
model's slack less flat timing without the credit:

===========================  ====================  ====================
Lanes, model less flat (ns)  Slow                  Fast
===========================  ====================  ====================
receive, setup               0.000                 +0.001
receive, hold                +0.005                +0.003
transmit, setup              +0.003                +0.002
transmit, hold               0.000 to +0.001       +0.003
===========================  ====================  ====================

The check does not compare the abstract's pin shapes with the layout's, read the GDS, or check the SPEF
beyond its annotation of the ports' nets. The Liberty's arcs of the other ports (resets, SPI, scan,
interrupt) are not compared, because the functional constraints bound those ports by maximum-delay
exceptions, which flat timing applies and a model does not carry.

Inside the chip the SPEF holds sign-off's parasitics, so flat timing with it gives sign-off's slack for
the same Liberty. On 2e92189's layout it read the worst setup at slow as +0.038 ns, within 0.001 ns of
sign-off's extraction alone, where the flow's extraction that the views held before read -0.062 ns. The
pad nets are the exception, since sign-off's extraction has none. If you time the transmit lanes flat
with the board drive of the functional constraints, the pad net of ``net_ref_clk`` (0.184 pF at slow)
loads that drive. The falling edge, which the forwarded clock starts from, then takes 1.01 ns through the
input pad against 0.15 ns for the rising edge, and the lanes' hold at slow reads +0.866 ns on release
1.1's layout, against +0.986 ns without the pad nets. The read-back check times without the board drive
and reads the same hold as +1.047 ns with common-path credit.

USB PHY views
-------------

The PHY ``u_phy`` is a black box. Its LEF and its Liberty at three corners (``views/``) are written by
``views/make_phy_views.py``, and sign-off's ``rebuilt`` check holds the committed views equal to a fresh
run of that script. ``make signoff`` runs it first, and the check passed in run 13. The layout and the
sign-off are only as good as these views, so the PHY that is delivered must match them:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Item
     - What the views assume
   * - Size
     - 400 x 600 um, placed unrotated in the middle of the west core edge
   * - UTMI pins
     - 50 pins on the east edge on Metal3, 0.24 um wide and 2 um deep, 12 tracks (5.04 um) apart and
       centred on the edge: the inputs to the south, then ``CLKOUT``, then the outputs to the north
   * - Analog pins
     - ``XO``, ``XI``, ``DM``, ``DP`` and ``RREF`` on the west edge on Metal3, 1 um wide and 20 um apart,
       from 40 um below the edge's middle to 40 um above it, each wired to its analog pad
   * - Supply pins
     - VDD stripes on TopMetal1 at 40, 200 and 360 um from the west edge and VSS stripes at 120 and 280 um,
       10 um wide, which the core's TopMetal2 straps land on
   * - Blockages
     - Metal1 to Metal5 over the whole body, Metal3 open only at the pins
   * - Output timing
     - outputs valid at most 12 ns after the rising edge of ``CLKOUT``, and held for 0 ns after it, so
       they may change at the edge itself. Setup into the link is timed from the first figure and hold
       from the second
   * - Input timing
     - 12 ns of setup and 1 ns of hold to the rising edge of ``CLKOUT``. ``SUSPENDM`` and ``RESET`` are
       taken asynchronously, and ``LINESTATE`` and ``HOSTDISC`` change asynchronously to ``CLKOUT``
   * - Pin loads
     - 4 fF on each input, an output drive of 2.0, 1.4 and 1.0 kohm at the slow, typical and fast
       corners
   * - Power
     - 5 mW from the core supply in high-speed operation (``power.macro_mw`` in the sign-off
       configuration), since the Liberty has no power

The black box holds no metal and gets no fill, so the fill beside it is laid denser until every 800 um
density window that overlaps it holds 25% on Metal1 to Metal5 without the box. The delivered PHY's own
metal only adds to those windows.

Power and IR drop
-----------------

Sign-off estimates power from the activity of the bench's workload run, one bulk IN endpoint streamed
at 13 transactions per microframe for 2.07 ms, in functional mode at the typical corner (1.2 V, 25 C).
Release 2.0 clocks most register banks through clock gates (see the specification's clock gating
section). Run 29 measured release 2.0's layout, beside run 21's figures for the ungated release:

======================================  ========  ========
Part                                    Run 21    Run 29
======================================  ========  ========
total (mW)                              94.4      51.4
clock network                           21.7      15.4
registers                               51.6      15.1
combinational logic                     1.2       1.1
memories and the PHY (5 mW assumed)     8.7       8.7
pads                                    11.1      11.1
======================================  ========  ========

The activity comes from a simulation without cell delays, so glitch power is left out. Static IR drop in
run 29, with ideal supplies at the core supply pads, was 4.6 mV (0.38%) on VDD (run 21: 9.2 mV, 0.76%),
against a limit of 3%. The pads' own current and the I/O supplies were not analysed. Package and bond wire
resistance come on top of these figures. A workload with more traffic opens the gates more often; the
ungated figure of run 21 is close to the core's draw with every gate open.

Known limitations and open items
--------------------------------

* The PHY views are assumptions (see `USB PHY views`_). Its power, density and timing are not those of a
  real PHY.
* Sign-off does not count the kit's recommended pad rules, which gave 876 markers in run 21 where each
  bond pad meets its I/O cell, and the kit's extra DRC rules were not run in the release run.
* Global route overflow stays in the gap between the north UTMI buffer and the descriptor mirror, which
  the routes cleared with no router marker.
* The bond pad's capacitance in the hand-off SPEF is worked out from the technology LEF, not extracted,
  and counts the edge of every plate, which overstates the fringe of the pad's side wall. The true figure
  lies between 0.101 and 0.345 pF before the corner's scaling, and the transmit lanes' hold at slow under
  the board drive reads +0.705 ns at the upper end (see `Hand-off views`_).
* No capture patterns exist for scan, and no tester program.
* The pinout above is that of release 1.0, which is signed off (run 21).

Rebuilding the views
--------------------

From a finished layout, run ``make handoff`` and then ``make handoff_check``. Both use the build folder of
the layout, and ``make handoff`` rebuilds the layout first if any of its stages is out of date. ``make
lane_skew`` needs the sign-off parasitics of the same layout, which ``make signoff`` writes. The tools
behind each step are listed in ``tools/README.rst``.
