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
