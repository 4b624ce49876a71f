Run 37: six more repairs in one new layout
==========================================

Six faults were mended in the sources of run 36 (51d4ff8). Each has a case in the testbench that failed on
the RTL of 51d4ff8 and passes after its mend, and the interface document states each changed behaviour.
This run laid the repaired design out from synthesis with run 36's flow and signed it off.

Repairs
-------

.. list-table::
   :header-rows: 1
   :widths: 30 28 42

   * - Fault and mend
     - Case (run)
     - Message on the RTL of 51d4ff8
   * - OUT packets lost or reordered across a suspend. The link cleared its per-channel failure flags at
       the re-initialization after a resume, so a chained OUT command held in the push stage (or waiting
       for its copy) went out ahead of the packets that had gone back, with a data PID that assumed they
       had succeeded. The flags now survive the re-initialization and clear only at a core or utmi reset,
       so such a command comes back unissued and the channel starts again from its first failed packet
       (``utmi_link``)
     - Ten 512-byte bulk OUT packets, the device NAKing after the first, a suspend that lands while the
       packet behind the NAKed one is copied, resume after about 10 us (suspend)
     - "device endpoint of descriptor 240 received 4096 OUT bytes, remote sent 5120", "OUT across a
       suspend: the device took 2 OUT packets as repeats, expected 0"; the transfer ended COMPLETE OK with
       5,120 bytes
   * - Drops after a DROPPED_NO_CREDIT outlived their transfer. The drop state was set on every request
       entry of the descriptor and copied into new requests. It is now set on the entries of the dropped
       packet's tag only and leaves with that entry after its COMPLETE, or ends when a RESEND is taken
       (``order_tracker_requests``). The same mend covers a packet whose copy a net_rx reset cuts
     - Late RESEND refused after a STALL, with a 64-byte request queued behind (ordering); a cut copy, a
       STALL and no RESEND, with a request queued behind (resets)
     - "request queued behind the dropped packet's transfer: transfer tag 16 on descriptor 20 not ended
       after 100000000", "request queued behind the cut packet's transfer: transfer tag 31 on descriptor 3
       not ended after 100000000"
   * - A report made after a transfer ended went up before its COMPLETE. The builder counted the waiting
       reports when it first saw a COMPLETE offered, and the channels offer one COMPLETE at a time. Each
       channel now keeps the builder's report count when its transfer ends and offers its COMPLETE only
       once exactly those reports have been sent (``host_channels``, ``msg_builder``)
     - COMPLETE of A and of B waiting behind a net_tx reset, then a PROTOCOL report for B (ordering)
     - "PROTOCOL report of descriptor 23, made 30 us after its transfer ended, went up as frame 107 before
       that transfer's COMPLETE 108"
   * - An isochronous OUT split sent a complete-split. The issue stage marked every split command not in
       its complete-split phase as a start-split, so the start-split's ACK moved the channel into that
       phase. An isochronous OUT split is now a start-split alone, whose ACK counts the packet as sent
       (``host_channels``)
     - Isochronous OUT split of 192 bytes in three packets polled in every slot-table row (periodic); the
       hub model fails a complete-split OUT to an isochronous endpoint
     - "PHY ERROR complete-split OUT on isochronous endpoint 9.5, which has none", "transfer tag 13 ends
       with status 2, expected 0", "isochronous OUT split took 2 tokens for 3 packets, expected 3
       start-splits alone"
   * - A control IN transfer's last data packet went up after its COMPLETE. Only an IN result waited for
       the IN stream, so the status stage passed and the COMPLETE was offered while the last packet still
       waited. A COMPLETE is now held while the finish register holds a packet of its channel, and the
       builder keeps the reports that were waiting when an IN packet first asked for the frame builder
       ahead of it and those made later behind it (``host_channels``, ``msg_builder``)
     - An 87-byte control read with ``rst_tx_n`` low for 20 us from the last packet's IN token; an IN_DATA
       waiting, then a report; a report waiting, then an IN packet (ordering)
     - "COMPLETE of control IN tag 18 went up as frame 111 before the IN_DATA 112 of its last 23 bytes",
       "PROTOCOL report of descriptor 24 went up as frame 116 before the IN_DATA 117 whose packet waited
       when the message was refused", "IN_DATA of descriptor 24, whose packet came in after the report,
       went up as frame 120 before the PROTOCOL report 121"
   * - An IN packet counted and then dropped at a utmi reset. A good IN result taken just before the core
       saw the reset updated the channel, and its finish was discarded by the IN stream. Good IN data now
       stays in the result stage until the stream has taken its finish; if the reset comes first the
       result becomes an error like those the reset drains, so the request ends with ERROR and the packet
       is not counted (``host_channels``, ``engine_in_stream``)
     - Bulk IN of 3,072 bytes, ``rst_utmi_n`` falling 97.5 and 102.5 ns after the device's third packet
       ends (resets)
     - "COMPLETE tag 20 with status 2 reports 1536 bytes, 1024 went up", and the same for tag 21. In this
       testbench the request still had commands in the link, so the fault showed as a wrong count, not as
       the request that waits with its packet lost; that second form was not reproduced

The testbench also changed in three ways that are not repairs of the RTL. The remote model's go-back after a
DROPPED_NO_CREDIT report now waits for credit before each packet, and a new round takes over the unsent
packets of the round before (the suspend case met the old model's fault: a packet was never sent again). A
control read's REQUEST took its length from the wrong SETUP byte, so every control read under 256 bytes went
down with length 0 and no run had an IN data stage; the reads in control, usb_errors and periodic now have
their data stage, and its IN_DATA status, COMPLETE count and DATA1 status stage are checked. With the old
length, control failed with "control read tag 20: 0 bytes went up and COMPLETE reports 0, expected 18". Two
cases catch mutants 107 and 111 of the new draw (``tb/README.rst``).

The run
-------

A fresh clone of cfd7338 (the six repairs, no later layout input) with an empty build folder ran ``make
finish THREADS=8`` from 15:31 to 16:00: synthesis took under 2 minutes, placement and the tree stage 16, routing 2 and the
taps stage 9. The clone was then brought to 88a461b, which changes only the testbench, documents and this
record, and ``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 12"`` found every stage up to date and ran
sign-off from 16:03 to 16:53 and the project's checks to 17:00. Sign-off therefore judged the testbench of
88a461b. The machine also ran the testbench runs of the repairs and CI's function step at low priority.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 620 s
   PASS  lvs          30 of 30 items passed, 1275 s
   PASS  gatesim      24 of 24 items passed, 1765 s
   PASS  mutants      2 of 2 items passed, 2053 s
   PASS  drc          3 of 3 items passed, 3003 s
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PASS uhp_chip: 30 passed; not applicable: frozen, levels, faults, record

The project's checks after it passed 10 of 10: the sign-off verdict, the floorplan (62.38% with the spares),
slack and router markers against the pending list, TopMetal2 spacing, the spares and revision cells (186
groups, revision byte 0x03), the clock and lane skew at both corners, DC current density, the four-state run
and the scan shift through chains of 11,418, 892, 296 and 444 flops.

.. list-table:: Run 36 against run 37 (sign-off, or the project check named)
   :header-rows: 1

   * - Figure
     - Run 36
     - Run 37
   * - Verdict
     - SIGNOFF PASS, project checks 10 of 10
     - SIGNOFF PASS, project checks 10 of 10
   * - Die
     - 2,853 um, 8.140e6 um2
     - 2,854 um, 8.145e6 um2 (goal at most 8.15e6)
   * - Power at the workload (clock network)
     - 54.12 mW (17.6)
     - 54.13 mW (17.9)
   * - Setup, worst of modes and corners
     - +0.194 ns
     - +0.206 ns
   * - Hold
     - +0.096 ns
     - +0.082 ns
   * - Core insertion, skew (slow / fast, ``make clock_check``)
     - 2.644 / 1.209 ns, 0.580 / 0.297 ns
     - 2.558 / 1.160 ns, 0.576 / 0.280 ns
   * - Memory clock leads at slow
     - 0.311 to 0.384 ns
     - 0.309 to 0.384 ns
   * - Network clock skew (slow / fast); lane skew, receive / transmit, at slow and fast
     - net_rx 0.066 / 0.051 ns, net_tx 0.061 / 0.042 ns; 0.060 / 0.119 ns, 0.031 / 0.041 ns
     - net_rx 0.099 / 0.038 ns, net_tx 0.074 / 0.036 ns; 0.307 / 0.241 ns, 0.114 / 0.073 ns
   * - IR drop on VDD
     - 0.48%
     - 0.40%
   * - Global route overflow (gcell edges)
     - 1,531
     - 4,038
   * - Clock gate copies
     - 484
     - 490
   * - Cells synthesized, placed; cell area
     - 71,223, 95,140; 1,642,233 um2
     - 71,411, 96,409; 1,655,340 um2
   * - Latency; bulk transactions per microframe
     - 180.47 ns; 13
     - 180.47 ns; 13
   * - Mutants; coverage
     - 28/30, 19/20; 98.2%, 96.4%
     - 29/30, 17/20; 98.6%, 96.7%
   * - Bench run time (sign-off's note)
     - 52 s
     - 41 s
   * - SPI line released, driven (slow, ``make spi_timing`` with sign-off's parasitics)
     - 33.2, 33.0 ns
     - 32.2, 32.5 ns
   * - Spares: groups, share of the cell area, farthest standard cell from a spare of each type
     - 186, 1.03%, 106.8 um
     - 186, 1.03%, 106.6 um

The SPI figures follow the specification's sum: ``spi_cs_n`` and ``spi_sclk`` reach their synchronizers in
1.87 and 2.19 ns, three core periods and 0.83 ns follow, and the enable flop reaches the line in 6.06 ns with
1.75 ns of slack (5.33 ns at fast).

The lane skew at slow rose to 0.307 ns on the receive lanes and 0.241 ns on the transmit lanes, against the
limit of 0.6 ns; ``net_rxd[5]`` arrives 0.30 ns before ``net_rxd[4]``. The taps stage moved four memory pins
back into the lead window (``u_frame_rx1``, ``u_replay_rec``, ``u_frame_tx0`` and ``u_utmi_tx_buf``, which
had leads of 0.394 to 0.440 ns after the tree). Global route overflow rose from 1,531 to 4,038 edges with the
larger netlist; the router ended with no marker, and design review finding 15 stays unmet.

Sign-off's mutants check on the testbench of 88a461b caught 29 of 30 and 17 of 20. Its survivors were 29
(the clock gate's test enable), 107, 108 (the parser's ``skid_in_flight`` term) and 111. The two later cases
catch 107 and 111: CI's function step on 0e411c1 (``--only lock,design,bench,coverage,mutants``) caught 29
of 30 and 19 of 20, with 29 and 108 left, whose reasons are in ``tb/README.rst``, and gave no note on the
bench's time. make signoff was not run again on that commit, since it changes only the testbench. CI's
script on e6fede8 (this record's commit), in a fresh clone with an empty HOME at low priority, passed 10 of 10
steps in 1,697 s, caught 29 of 30 and 19 of 20 mutants, noted 40 s of bench runs, and wrote a placement and
taps stage DEF byte for byte equal to run 37's.

What stays open
---------------

These were found while making the repairs, by a case, a probe or by reading the RTL, and are not mended:

* A split isochronous OUT sends its whole payload in one start-split (S and E both 1), so its endpoint's
  maximum packet size must be at most 188 bytes; nothing refuses a larger descriptor.
* The drops after a DROPPED_NO_CREDIT end when the dropped packet's transfer sends its COMPLETE. An OUT_DATA
  of a request queued behind it that the remote sent before it saw the report but that arrives after that
  COMPLETE is taken, so a remote that resends from the dropped one on sends it twice. No case covers this.
  A RESEND refused with PROTOCOL while the dropped packet's transfer still runs leaves the drops on.
* A report made in the few core cycles between an IN packet's result and the IN stream's request can go up
  before that IN_DATA.
* A channel offers its COMPLETE when the builder's count of sent reports equals the count it kept when its
  transfer ended. A report sent past that mark while the COMPLETE waits would hold the COMPLETE back until the
  3-bit count comes round. Reading the builder and the IN stream, no such report can be picked, since the
  stream asks for the builder whenever a packet waits in the finish register; no case or proof covers it.
* When the device leaves and at once comes back, the connect clears the departure before the link has
  returned its commands, so the requests are not ended ("4 of 4 requests still open 40 us after the device
  left", seen once with the suspend case placed earlier in the run). A command held in the push stage keeps
  its channel counted as in flight, so a departure may not end that request either (by reading).
* Results still in the link's result queue when the link is re-initialized at a resume are lost if the
  core's result stage was stalled through the whole suspend (by reading). An IN packet whose frame is not
  built by then ends its request with ERROR, as the interface document now says.
* The utmi reset case hits its window through fixed offsets against the link's 88 ns result timing, and the
  second form of the fault (the request that waits with its packet lost) was not reproduced. The mutant 111
  case depends on a one-cycle wait in the result stage.
* A control transfer's status-stage IN answered with data ends OK. No case ends a control IN data stage with
  a zero-length packet or sends a read with wLength 0.
