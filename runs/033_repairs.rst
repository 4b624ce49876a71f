Run 33: the repaired RTL's first layout
=======================================

The RTL was repaired for the faults below on top of revision 3 (identity 0x55485003, IRQ_STATUS bit 5 not set
by a frame refused for address or type). This run laid the repaired design out with release 2.1's flow. It
reached GDS, but its clock tree spread the core registers 0.518 ns apart before the taps stage, and that
stage's branch feeding made it worse: sign-off failed hold and fanout, and the core skew was 0.872 ns against
0.6 ns. Run 34 (``runs/034_signoff.rst``) mended the flow and signed the same placement off.

Repairs
-------

The repairs were made on the sources as revision 3 left them (identity 0x55485003, IRQ_STATUS bit 5 not set
by a frame refused for address or type). Each has a case in the testbench that failed on the RTL of dde8eb6
(revision 3) and passes after its mend. The case files are ``tb/cases_*.svh``, and ``tb/README.rst`` lists
every check with the message it gave before the mend.

.. list-table::
   :header-rows: 1
   :widths: 30 28 42

   * - Fault and mend
     - Case (run)
     - Message on the RTL before the mend
   * - OUT slots tied to the descriptor. Each slot now holds the request entry that the tracker names when it
       takes the OUT_DATA, a transfer's end frees exactly its packets, a copy still running included, and
       OUT_DATA of an ended transfer are dropped with the credit granted again until its COMPLETE is sent
     - Late last packet after a STALL, four 512-byte packets with the first stalled, a queued request's
       packet (ordering)
     - "COMPLETE tag 9 reports 64 bytes, expected 40", "COMPLETE tag 11 reports 612 bytes, expected 100",
       "queued transfer behind the stalled one: transfer tag 13 on descriptor 20 not ended"
   * - Refused message acknowledged with the report queue full. Every message type that needs a report is
       taken only while a report can be queued
     - Six messages of an unknown type while net_tx is in reset (eth_errors)
     - "0 downstream messages unacknowledged after four reports, expected the two refused", "IRQ_STATUS
       00008100 after six refused messages, expected bit 13 set and bit 15 clear"
   * - Newest upstream frame lost and never recovered. The chip replays its newest unacknowledged frame after
       100 us without a new or replayed frame, and every 100 us until it is acknowledged
     - A report cut by rst_tx_n and one lost on the network (eth_errors), a cut connect PORT_EVENT (suspend)
     - "newest upstream frame lost to a net_tx reset: 1 PROTOCOL report missing after 150 us", "connect
       PORT_EVENT cut by a net_tx reset: no port event 1 within 150000000"
   * - Interrupt OUT zero-length packet lost after a NAK. A parked periodic request keeps its stage and strike
       count
     - Interrupt OUT with flag [1] whose zero-length packet is NAKed once, an interrupt IN whose strikes span a
       NAK (periodic)
     - "zero-length OUT packet never sent again after its NAK"
   * - Connect found while CONFIG.enable is 0 never reported. The builder keeps the port events of that time
     - Core reset with the device suspended, CONFIG.enable set 42 us later (suspend)
     - "restart: connect found while CONFIG.enable was 0: no port event 1 within 100000000"
   * - Requests to a device that has left never end. A disconnect seen on the line ends every request of the
       channels and the request table with ERROR, and those that arrive before the next connect
     - Running, queued and parked requests when the device leaves (suspend)
     - "4 of 4 requests still open 40 us after the device left"
   * - Clearing CONFIG.enable in mid-transfer. The proxy stops at once, and once the link holds none of its
       commands a reset of the tracker, OUT slots, scheduler, channels and OUT copy holds until CONFIG.enable
       is set
     - CONFIG.enable cleared as the device starts a packet of a 30-packet bulk IN (eth_errors)
     - "restart: upstream frame with sequence 0 after 4 while CONFIG.enable was 0", "IN_DATA for tag 9, which
       is not open"
   * - Interrupt splits ended with ERROR. Interrupt start-splits take no handshake, and complete-splits go
       out in the microframes Y+1 to Y+3 that USB 2.0 section 11.20 gives
     - Interrupt IN and OUT behind a high-speed hub (usb_errors); the periodic run's split cases
     - "PHY ERROR start-split IN again before a complete-split took the acknowledged one", "transfer tag 209
       ends with status 2, expected 0"
   * - OUT ended with ERROR after a suspend. No command enters the link while it is not ready, and held
       commands go out once the port is enabled again
     - Suspend while a NAKed OUT packet is copied (suspend)
     - "transfer tag 5 ends with status 2, expected 0"
   * - Receive ring read pointer crossing as a multi-bit Gray jump. The published pointer steps one word per
       core cycle towards the release pointer, and an assertion holds it to one bit a cycle
     - Assertion ``read_pointer_one_bit`` (every run with IN traffic)
     - "Assertion failed in uhp_tb.dut.u_core.u_engine.u_in_stream.read_pointer_one_bit" (latency)
   * - Receive after resets. The net_rx side's view of the core reset is reset by the ``rst_rx_n`` pad, and
       the deframer's mask is gone
     - Frames around ``rst_rx_n`` released just before ``rst_core_n`` (resets)
     - "rst_rx_n 9 ns before rst_core_n, net_rx_dv at edge 2 after rst_core_n: RX_FRAMES went from 0 to 1"
   * - SOF late. The end guard's estimate holds a 192-bit turnaround and the wait for a missing handshake
     - OUT to an endpoint that never answers, timed to the SOF (usb_errors)
     - "SOF interval 3756 cycles, expected 3750"
   * - Resume K and bus reset short. The microsecond prescaler restarts when the count is loaded
     - K of 58 us (suspend), SE0 of 50 us (spi)
     - "resume K of 1711 CLKOUT cycles for 58 us, expected 1740", "bus reset SE0 of 1481 CLKOUT cycles for
       50 us, expected 1500"
   * - Report after its transfer's COMPLETE. The builder sends the reports queued before a COMPLETE first
     - DROPPED_NO_CREDIT and a STALL of one descriptor while net_tx is in reset (ordering)
     - "COMPLETE of tag 14 went up before the DROPPED_NO_CREDIT report of descriptor 20"
   * - Transaction before the first SOF after a resume. The port's run start opens a microframe, and
       nothing is issued in that cycle
     - Bulk IN queued while suspended, resumed at two CLKOUT phases (suspend)
     - "token 69 before the first SOF after a suspend or bus reset"
   * - Link went on after rst_core_n. The transmit engine and the port state are cleared with the link
     - Core reset inside a bulk OUT packet and inside the host chirps (resets)
     - "link drove TXVALID 2194.9 ns after a core reset inside a bulk OUT packet, with the port not enabled"
   * - Assertion on isochronous IN toggles. It skips isochronous endpoints, which take any data PID
     - Isochronous IN with DATA1 and MDATA (periodic)
     - "Assertion failed in uhp_tb.dut.u_core.u_engine.u_channels.data_toggle_expected"
   * - PHY output hold. Each clocked PHY output has an earliest arc of 0 ns beside its latest of 12 ns, and
       the tree stage's hold repair now sees those paths (``runs/phy_output_hold.rst``)
     - ``make phy_paths``
     - Hold from the PHY outputs read +11.811 ns at fast on the old views
   * - CI's slack check read only the clocks' setup groups. The stage summaries give setup for every path
       group, and ``checks/flow_check.py`` fails on any negative group that ``signoff/pending`` does not name
     - ``make flow_check_test``
     - The old check passed a summary without the asynchronous and path delay groups

Found while making the repairs and not mended, since no fault named them:

* A request queued behind an ended OUT transfer inherits the descriptor's go-back state. If the remote's
  RESEND packet for the ended transfer comes after its COMPLETE, it is refused with PROTOCOL and does not end
  the go-back, so the queued request's packets keep being dropped.
* When another COMPLETE is already waiting, a report of the same descriptor made after a transfer's end can
  still go up before that transfer's COMPLETE, since the builder counts the waiting reports when it first
  offers the COMPLETE.
* An isochronous OUT split still sends a complete-split, which USB 2.0 section 11.21 does not have, and an
  interrupt IN complete-split that cannot go out by Y+3 restarts the transfer, which loses a packet that a
  real hub has already taken. No case covers either.
* In an exploration of suspends during IN and NAKing OUT streams, one OUT packet was lost while its transfer
  still ended OK, on the RTL before and after the link repairs. It was not followed up, and no case in the
  testbench shows it.
* The chip now repeats its newest frame whenever a remote stays silent for 100 us, which the interface
  document allows. The bench's remote model does not acknowledge such a duplicate again.

The testbench
-------------

The cases added 1 to 3 ms of simulated time over the twelve runs. Sign-off's bench check measured the twelve
runs at 53 to 66 s in all on a machine loaded by other runs (its guideline is 40 s, over which gatesim and
mutants take longer), against 54 s for the revision 3 sources on the same machine. Coverage stayed at 97.6%
of lines and 96.1% of branches. The mutants check on 87b9b7b caught 25 of 30 over all modules, one short of
its bar: survivors 1 (the replay gate's enable in the order tracker), 16 (the framer's buffer ownership), 18
(a disconnect while suspended) and 11 (the split age in the link), besides the known 17 and 29. Cases for
1, 16 and 18 followed (``tb/cases_mutants.svh``), each seen to fail on its mutant applied by hand. Survivor
11 stays, with its reason in ``tb/README.rst``. Run 34's sign-off gives the count on the final sources.

The run
-------

A fresh clone of 87b9b7b with an empty build folder: ``make finish`` at eight threads from 03:06 to 04:08
(placement done 03:08, tree stage 03:08 to 03:49, route to 03:50, taps stage to 04:07). The clone was then
moved to fba2b65, which adds only testbench cases and documents, and ``make signoff THREADS=8
SIGNOFF_ARGS="-j 10"`` started at 04:10, with no stage made again. It was stopped at 04:50, once the layout
was known to fail, to free the machine for run 34. These groups had ended:

.. code-block:: text

   PASS  rebuilt, design, size, placement, structure, antenna, equiv, grid, parasitics, corners,
         crossings, clocks, sdc, bench, constrained, exceptions, coverage, power, routing
   FAIL  electrical   13 of 19 items passed, 329 s
         fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_2_0_0__000931_/X 9 (at most 8),
              clkbuf_2_0_0__000934_/X 9 (at most 8)
   FAIL  slack        33 of 39 items passed, 339 s
         fail hold/func/fast_1p32V_m40C: -0.042138 ns (at least 0),
              u_core.u_engine.u_channels.g_context[3].tag_q[2]$_DFFE_PP_/Q to
              u_core.u_engine.u_channels.g_context[2].tag_q[2]$_DFFE_PP_/SCD; 23 of 26898 endpoints miss
         fail hold/func/slow_1p08V_125C: -0.068797 ns (at least 0), g_context[7] to g_context[2]

Cause
-----

The taps stage's log, on sign-off's extraction at the slow corner:

.. code-block:: text

   taps: before core skew 0.883 ns over every sink, registers alone 0.518 ns
   taps: clkbuf_4_0__f__000942_ fed from clknet_0__000942_, 1588 um of route for a 278 um span, registers 0.429 to 0.518 ns
   taps: clkbuf_leaf_14__000931_ fed from clknet_2_0_0__000931_, 265 um of route for a 8 um span, registers 0.264 to 0.264 ns
   taps: fed again core skew 1.024 ns over every sink, registers alone 0.704 ns
   taps: round 3 core skew 0.872 ns over every sink, registers alone 0.680 ns

The nets named ``_0009xx_`` are the outputs of the channel contexts' clock gates. On the tree stage's
placement each gate sat within 25 to 85 um of the middle of its 123 flops, but those flops spread over about
0.9 x 1.2 mm, and the tree builder copied no gate. Each context's branch then ran up to 2 mm of route from its
gate, and the registers came out 0.518 ns apart. The taps stage fed 21 branches from one level higher, which
made them early rather than on time, and gave two tree buffers 9 loads, over the library's limit of 8. Hold
between contexts then missed on the scan data paths, which the route stage had left at +0.010 ns.

.. list-table::
   :header-rows: 1

   * - Stage (slow, setup; fast, hold)
     - Core setup
     - Hold at fast
     - Core skew (every sink / registers)
   * - Route stage
     - +0.117
     - +0.010
     - n/a
   * - Taps stage
     - +0.115
     - -0.074
     - 0.872 / 0.680 ns
