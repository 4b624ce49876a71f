// Cases for surviving mutants

  // The monitor takes a frame's end at the rising edge of net_tx_clk, half a cycle after net_tx_en falls,
  // so the 12-cycle gap measures 115 ns and 13 cycles would measure 125 ns
  localparam realtime WAITING_GAP_NS = 120.0;

  // Two upstream frames stay unacknowledged while nothing follows them. After 100 us the chip must send
  // the newest alone, not the older one and not both.
  task automatic newest_repeat_of_two();
    int unsigned first = 0;
    int unsigned newest = 0;
    int unsigned seen = 0;
    realtime gap = 0.0;

    note("two upstream frames unacknowledged, the newest is sent again alone");
    wait_down_acked(100us);
    wait_tx_quiet();
    #2us;

    // Hold the acknowledgements and draw two PROTOCOL reports
    hold_acks = 1'b1;
    seen = good_sequences.size();
    protocol_expected += 2;
    queue_message(make_message(MSG_UNKNOWN, 0, 220, 0, 0, 0, no_body));
    queue_message(make_message(MSG_UNKNOWN, 0, 221, 0, 0, 0, no_body));
    wait_protocol_reports(0, 30us);
    if (protocol_expected > 0 || good_sequences.size() != seen + 2) begin
      fail($sformatf("%0d upstream frames for two refused messages, expected 2", good_sequences.size() - seen));
      protocol_expected = 0;
      hold_acks = 1'b0;
      return;
    end
    first = good_sequences[seen];
    newest = good_sequences[seen + 1];

    // Wait for the repeat, timed from the start of the newest frame
    loop_start = $realtime;
    while (good_sequences.size() == seen + 2 && $realtime - loop_start < 130us) begin
      #100ns;
    end
    if (good_sequences.size() == seen + 2) begin
      fail($sformatf("no upstream frame within 130 us after frames %0d and %0d held unacknowledged", first,
                     newest));
    end else begin
      gap = (frame_starts[frame_starts.size() - 1] - frame_starts[frame_starts.size() - 2]) / 1us;
      note($sformatf("frame %0d sent again %0.2f us after the newest started", good_sequences[seen + 2], gap));
      if (good_sequences[seen + 2] != newest) begin
        fail($sformatf("frames %0d and %0d unacknowledged, frame %0d sent again, expected the newest",
                       first, newest, good_sequences[seen + 2]));
      end else if (gap < 99.0 || gap > 101.0) begin
        fail($sformatf("newest frame %0d sent again %0.2f us after it, expected 100 us", newest, gap));
      end
    end

    // Let the remote acknowledge, and check that the older frame never came again
    #5us;
    hold_acks = 1'b0;
    wait_down_acked(100us);
    for (int i = seen + 2; i < good_sequences.size(); i++) begin
      if (good_sequences[i] == first) begin
        fail($sformatf("older frame %0d sent again beside the newest %0d", first, newest));
        break;
      end
    end
  endtask

  // IN_DATA frames of 512-byte packets are held unacknowledged and then asked for again with REPLAY. The
  // resent frames all wait for the port, so each must follow the one before at the 12-cycle gap.
  task automatic waiting_frames_gap(ref int unsigned packet_number);
    transfer item;
    int unsigned seen = 0;
    int unsigned held = 0;
    int unsigned replay_first = 0;
    int unsigned first = 0;
    realtime gap = 0.0;
    realtime widest = 0.0;
    int unsigned judged = 0;

    note("IN_DATA frames resent by REPLAY go out at the 12-cycle gap");
    wait_down_acked(100us);
    wait_tx_quiet();

    // Hold the acknowledgements while the packets come up
    hold_acks = 1'b1;
    seen = good_kinds.size();
    device_in_stream(BULK_IN, 2048, 1'b1, packet_number);
    request_in(BULK_IN, 2048, item);
    #60us;
    for (int i = seen; i < good_kinds.size(); i++) begin
      if (good_kinds[i] == MSG_IN_DATA) begin
        if (held == 0) begin
          replay_first = good_sequences[i];
        end
        held++;
      end
    end
    note($sformatf("%0d IN_DATA frames held without acknowledgement", held));
    if (held < 3) begin
      fail($sformatf("%0d IN_DATA frames held without acknowledgement, expected at least 3", held));
    end

    // Ask for them again and measure each gap before a frame no longer than the one before
    first = frame_starts.size();
    control_queue.push_back(make_message(MSG_REPLAY, 0, 0, 0, replay_first, 0, no_body));
    #(held * 6us + 10us);
    for (int i = first + 1; i < frame_starts.size(); i++) begin
      if (frame_ends[i] - frame_starts[i] <= frame_ends[i - 1] - frame_starts[i - 1]) begin
        gap = frame_starts[i] - frame_ends[i - 1];
        judged++;
        if (gap > widest) begin
          widest = gap;
        end
      end
    end
    note($sformatf("widest of %0d gaps between resent frames %0.1f ns", judged, widest));
    if (judged + 1 < held) begin
      fail($sformatf("%0d resent frames followed one at least as long, expected %0d", judged, held - 1));
    end else if (widest > WAITING_GAP_NS) begin
      fail($sformatf("resent upstream frames sent with a gap of %0.1f ns, expected at most %0.1f ns", widest,
                     WAITING_GAP_NS));
    end
    hold_acks = 1'b0;
    wait_transfers(300us, "IN_DATA frames resent by REPLAY");
    wait_down_acked(100us);
    spi_write(REG_IRQ_STATUS, 32'h0000_FFFF);
  endtask

  // The device leaves while the port is suspended, after its J. The port must report the disconnect and
  // show connected at 0 in STATUS before the device comes back.
  task automatic disconnect_in_suspend();
    note("the device leaves while the port is suspended");
    usb_phy_pkg::attached = 1'b0;
    wait_event(EVENT_DISCONNECT, 50us, "disconnect while the port is suspended");
    expect_disconnected("after a disconnect while the port is suspended");
    usb_phy_pkg::attached = 1'b1;
    wait_event(EVENT_CONNECT, 50us, "connect after a disconnect while the port is suspended");
  endtask

  // Channel 8's endpoint fields must come from its own descriptor load only. A bulk IN of 512-byte packets
  // NAKs on channel 8 while a request of a 64-byte endpoint is read from the mirror and loaded beside it,
  // and its packets must then come in whole.
  localparam int WIDE_IN = 50;
  localparam int WIDE_IN_BYTES = 2048;

  task automatic channel_eight_max_packet(ref int unsigned packet_number);
    transfer held [6];
    transfer busy;
    transfer wide;
    transfer narrow;
    bytes_t out_data;
    int unsigned naks = 0;

    note("bulk IN of 512-byte packets on channel 8 while a 64-byte endpoint's request is loaded beside it");
    add_endpoint(WIDE_IN, LOAD_DEVICE + 1, 9, 1'b1, EP_BULK, 512, 0);
    wait_down_acked(100us);

    // Hold channels 1 to 7 with OUT requests whose data waits and a NAKing IN request
    for (int n = 0; n < 6; n++) begin
      held[n] = new_transfer(LOAD_HOLD + n, 64);
      queue_message(make_message(MSG_REQUEST, 0, held[n].tag, LOAD_HOLD + n, 64, 0, no_body));
    end
    device_endpoint[LOAD_BUSY].nak_always = 1'b1;
    request_in(LOAD_BUSY, 64, busy);

    // Let channel 8 NAK, then read and load the narrow endpoint's descriptor
    device_endpoint[WIDE_IN].nak_always = 1'b1;
    device_in_stream(WIDE_IN, WIDE_IN_BYTES, 1'b1, packet_number);
    request_in(WIDE_IN, WIDE_IN_BYTES, wide);
    loop_start = $realtime;
    while (device_endpoint[WIDE_IN].naks_sent < 2 && $realtime - loop_start < 50us) begin
      #100ns;
    end
    device_in_packet(LOAD_STEP, counting_bytes(60, 8));
    request_in(LOAD_STEP, 8, narrow);
    loop_start = $realtime;
    while (!narrow.done && $realtime - loop_start < 50us) begin
      #100ns;
    end
    naks = device_endpoint[WIDE_IN].naks_sent;
    while (device_endpoint[WIDE_IN].naks_sent < naks + 2 && $realtime - loop_start < 50us) begin
      #100ns;
    end
    if (device_endpoint[WIDE_IN].naks_sent < naks + 2) begin
      fail("channel 8's endpoint saw fewer than two NAKed IN tokens after the request beside it");
    end

    // Give channel 8 its packets, then the others theirs
    device_endpoint[WIDE_IN].nak_always = 1'b0;
    loop_start = $realtime;
    while (!wide.done && $realtime - loop_start < 60us) begin
      #100ns;
    end
    if (!wide.done) begin
      fail($sformatf("bulk IN on channel 8 still open 60 us after its NAKs, %0d of %0d bytes", wide.received,
                     WIDE_IN_BYTES));
    end else if (wide.received != WIDE_IN_BYTES || wide.status != ST_OK) begin
      fail($sformatf("bulk IN on channel 8 ended with status %0d and %0d of %0d bytes", wide.status,
                     wide.received, WIDE_IN_BYTES));
    end
    device_endpoint[LOAD_BUSY].nak_always = 1'b0;
    device_in_packet(LOAD_BUSY, counting_bytes(61, 64));
    foreach (held[n]) begin
      out_data = counting_bytes(62 + n, 64);
      foreach (out_data[k]) begin
        expected_in[LOAD_HOLD + n].out_sent.push_back(out_data[k]);
      end
      send_out_packet(held[n], out_data, 1'b1);
    end
    wait_transfers(100us, "after the bulk IN on channel 8");
    foreach (held[n]) begin
      check_out_data(LOAD_HOLD + n);
    end
  endtask

  // A start-split IN must keep its answer while it waits in the result stage. Net_tx reset holds a 64-byte
  // packet's result behind the 512-byte packet's frame, and a bad packet's result and the start-split's
  // answer queue behind it. The bad packet's finish then holds the start-split's answer for a cycle.
  localparam int BAD_INTR_IN = 51;

  task automatic split_behind_bad_packet();
    transfer item;
    int unsigned polled[$];
    int unsigned first_row = 0;
    int unsigned sofs = 0;

    note("a start-split IN answered behind a bad packet while net_tx reset holds the frame builder");
    add_endpoint(BAD_INTR_IN, DEVICE, 11, 1'b1, EP_INTERRUPT, 64, 1);
    device_in_packet(15, usb_phy_pkg::random_packet(512));
    device_in_packet(INTR_IN, usb_phy_pkg::random_packet(64));
    device_in_packet(BAD_INTR_IN, usb_phy_pkg::random_packet(64));
    device_in_packet(16, usb_phy_pkg::random_packet(8));
    device_endpoint[BAD_INTR_IN].crc_error_count = 1;
    request_in(15, 512, item);
    request_in(INTR_IN, 64, item);
    request_in(BAD_INTR_IN, 64, item);
    request_in(16, 8, item);
    wait_down_acked(100us);

    // Poll the four in the next three rows after a SOF and hold net_tx in reset from the first row's SOF
    sofs = usb_phy_pkg::sof_count;
    while (usb_phy_pkg::sof_count == sofs) begin
      #100ns;
    end
    first_row = (usb_phy_pkg::microframe_count + 1) % 64;
    polled = '{15, INTR_IN, BAD_INTR_IN, 16};
    for (int row = 0; row < 3; row++) begin
      foreach (polled[i]) begin
        add_slot((first_row + row) % 64, i, polled[i]);
      end
    end
    wait_down_acked(20us);
    loop_start = $realtime;
    while (usb_phy_pkg::microframe_count != first_row && $realtime - loop_start < 1ms) begin
      #100ns;
    end
    allow_cut_frames = 1'b1;
    pulse_resets(1'b0, 1'b0, 1'b0, 1'b1, 40us);
    wait_transfers(800us, "start-split behind a bad packet and a held IN packet");
    allow_cut_frames = 1'b0;
  endtask
