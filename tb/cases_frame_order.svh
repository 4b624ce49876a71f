// Frame order cases

  localparam int ORDER_OUT_A = 22;
  localparam int ORDER_OUT_B = 23;
  localparam int ORDER_IN = 24;

  // Find the first frame from sequence number first on with this type, tag, descriptor, status and body
  // size (each -1 for any), and give its sequence number, or -1 when none has come
  function automatic int frame_position(int unsigned first, byte unsigned kind, int tag, int index, int status,
                                        int size);
    bytes_t frame;
    int unsigned sequence_number = 0;
    sequence_number = first;
    while (sequence_number != up_expected) begin
      if (history.exists(sequence_number)) begin
        frame = history[sequence_number];
        if (frame[0] == kind && (tag < 0 || frame[2] == tag) && (index < 0 || frame[3] == index)
            && (status < 0 || frame[4] == status) && (size < 0 || frame.size() - 5 == size)) begin
          return sequence_number;
        end
      end
      sequence_number = 16'(sequence_number + 1);
    end
    return -1;
  endfunction

  // Send a DESC_WRITE that a waiting or running request refuses, with the descriptor it already has
  task automatic refused_desc_write(int unsigned index, int unsigned number, bit direction_in, int unsigned kind,
                                    int unsigned max_packet);
    logic [63:0] value = '0;
    bytes_t body;
    value = descriptor(DEVICE, number, direction_in, kind, max_packet, 0, 0, 0);
    for (int i = 0; i < 8; i++) begin
      body.push_back(value[8 * i +: 8]);
    end
    protocol_expected++;
    queue_message(make_message(MSG_DESC_WRITE, 0, 0, index, 0, 0, body));
    wait_down_sent();
  endtask

  // A report made after a transfer ended goes after that transfer's COMPLETE, also when the COMPLETE of
  // another transfer that ended before it waits ahead of both
  task automatic complete_before_later_report();
    transfer first_item;
    transfer item;
    transfer queued_item;
    int unsigned first = 0;
    int complete_at = -1;
    int report_at = -1;
    int unsigned naks_first = 0;
    int unsigned naks = 0;

    note("a report made after a transfer ended goes after its COMPLETE, behind the COMPLETE of another");
    add_endpoint(ORDER_OUT_A, DEVICE, 12, 1'b0, EP_BULK, 64, 0);
    add_endpoint(ORDER_OUT_B, DEVICE, 13, 1'b0, EP_BULK, 64, 0);
    wait_down_acked(100us);
    device_endpoint[ORDER_OUT_A].nak_always = 1'b1;
    device_endpoint[ORDER_OUT_B].nak_always = 1'b1;
    naks_first = device_endpoint[ORDER_OUT_A].naks_sent;
    naks = device_endpoint[ORDER_OUT_B].naks_sent;
    open_out(ORDER_OUT_A, 64, ST_STALL, first_item);
    send_out_packet(first_item, counting_bytes(17, 64), 1'b1);
    open_out(ORDER_OUT_B, 64, ST_STALL, item);
    send_out_packet(item, counting_bytes(33, 64), 1'b1);
    open_out(ORDER_OUT_B, 64, ST_OK, queued_item);
    wait_naks(ORDER_OUT_A, naks_first + 1, "first of two stalled transfers");
    wait_naks(ORDER_OUT_B, naks + 1, "second of two stalled transfers");
    wait_down_acked(100us);
    wait_tx_quiet();

    // Stall A, then B 29 us later, and refuse a write on B 30 us after that, all while net_tx is in reset
    allow_cut_frames = 1'b1;
    first = up_expected;
    rst_tx_n = 1'b0;
    device_endpoint[ORDER_OUT_A].out_stall_count = 1;
    device_endpoint[ORDER_OUT_A].nak_always = 1'b0;
    wait_stalled(ORDER_OUT_A, "first of two stalled transfers");
    #29us;
    device_endpoint[ORDER_OUT_B].out_stall_count = 1;
    device_endpoint[ORDER_OUT_B].nak_always = 1'b0;
    wait_stalled(ORDER_OUT_B, "second of two stalled transfers");
    #30us;
    refused_desc_write(ORDER_OUT_B, 13, 1'b0, EP_BULK, 64);
    #27us;
    rst_tx_n = 1'b1;
    wait_done(first_item, 100us, "first of two stalled transfers");
    wait_done(item, 100us, "second of two stalled transfers");
    wait_protocol_reports(0, 100us);

    complete_at = frame_position(first, MSG_COMPLETE, item.tag, ORDER_OUT_B, ST_STALL, -1);
    report_at = frame_position(first, MSG_COMPLETE, 0, ORDER_OUT_B, ST_PROTOCOL, -1);
    if (complete_at < 0 || report_at < 0) begin
      fail($sformatf("COMPLETE of tag %0d (frame %0d) and the PROTOCOL report of descriptor %0d (frame %0d) after the net_tx reset, expected both",
                     item.tag, complete_at, ORDER_OUT_B, report_at));
    end else if (report_at < complete_at) begin
      fail($sformatf("PROTOCOL report of descriptor %0d, made 30 us after its transfer ended, went up as frame %0d before that transfer's COMPLETE %0d",
                     ORDER_OUT_B, report_at, complete_at));
    end

    // Let the queued request run
    send_kept_packet(queued_item, counting_bytes(49, 64), 1'b1);
    wait_done(queued_item, 100us, "request queued behind the second stalled transfer");
    check_out_data(ORDER_OUT_B);
    allow_cut_frames = 1'b0;
  endtask

  // The last packet of a control IN data stage waits for the IN stream while the status stage runs. Its
  // IN_DATA must still go up before the transfer's COMPLETE.
  task automatic control_in_before_complete();
    transfer item;
    bytes_t setup;
    int unsigned sent = 0;
    int data_at = -1;
    int complete_at = -1;
    int unsigned first = 0;

    note("the last IN_DATA of a control data stage goes before its COMPLETE");
    wait_down_acked(100us);
    wait_tx_quiet();
    setup = '{8'h80, 8'h06, 8'h00, 8'h02, 8'h00, 8'h00, 8'h57, 8'h00};
    device_in_packet(CONTROL, counting_bytes(66, 64));
    device_in_packet(CONTROL, counting_bytes(67, 23));
    sent = device_endpoint[CONTROL].in_sent;
    first = up_expected;
    request_control(CONTROL, setup, no_body, 87, item);

    // Let the first packet's IN_DATA go up whole, then cut net_tx from the IN token of the last packet
    loop_start = $realtime;
    while (device_endpoint[CONTROL].in_sent == sent && $realtime - loop_start < 100us) begin
      #20ns;
    end
    device_endpoint[CONTROL].nak_always = 1'b1;
    while (item.received < 64 && $realtime - loop_start < 100us) begin
      #100ns;
    end
    if (item.received < 64) begin
      fail($sformatf("control IN: %0d bytes went up from the first packet, expected 64", item.received));
    end
    #1us;
    device_endpoint[CONTROL].nak_always = 1'b0;
    while (device_endpoint[CONTROL].in_sent < sent + 2 && $realtime - loop_start < 100us) begin
      #5ns;
    end
    allow_cut_frames = 1'b1;
    rst_tx_n = 1'b0;
    #20us;
    rst_tx_n = 1'b1;
    wait_done(item, 100us, "control IN behind a net_tx reset");

    // Wait for both frames, since the COMPLETE ends the transfer in the remote model
    loop_start = $realtime;
    do begin
      #200ns;
      data_at = frame_position(first, MSG_IN_DATA, item.tag, CONTROL, -1, 23);
      complete_at = frame_position(first, MSG_COMPLETE, item.tag, CONTROL, -1, -1);
    end while ((data_at < 0 || complete_at < 0) && $realtime - loop_start < 20us);
    if (data_at < 0 || complete_at < 0) begin
      fail($sformatf("control IN tag %0d: last IN_DATA frame %0d and COMPLETE frame %0d, expected both",
                     item.tag, data_at, complete_at));
    end else if (complete_at < data_at) begin
      fail($sformatf("COMPLETE of control IN tag %0d went up as frame %0d before the IN_DATA %0d of its last 23 bytes",
                     item.tag, complete_at, data_at));
    end
    allow_cut_frames = 1'b0;
  endtask

  // A report goes after an IN_DATA of its descriptor that waited for the transmit side when the message
  // was refused, and before one whose packet came in later
  task automatic reports_beside_in_data();
    transfer item;
    int unsigned packet_number = 200;
    int unsigned sent = 0;
    int unsigned first = 0;
    int data_at = -1;
    int report_at = -1;

    note("an IN_DATA waiting behind a net_tx reset goes before a later report of its descriptor");
    add_endpoint(ORDER_IN, DEVICE, 14, 1'b1, EP_BULK, 64, 0);
    wait_down_acked(100us);
    wait_tx_quiet();
    device_endpoint[ORDER_IN].nak_always = 1'b1;
    device_in_stream(ORDER_IN, 192, 1'b0, packet_number);
    sent = device_endpoint[ORDER_IN].in_sent;
    request_in(ORDER_IN, 192, item);
    wait_down_acked(100us);

    // Let the first packet go up, then hold the second and third behind a net_tx reset
    device_endpoint[ORDER_IN].nak_always = 1'b0;
    loop_start = $realtime;
    while (device_endpoint[ORDER_IN].in_sent == sent && $realtime - loop_start < 100us) begin
      #20ns;
    end
    device_endpoint[ORDER_IN].nak_always = 1'b1;
    while (item.received < 64 && $realtime - loop_start < 100us) begin
      #100ns;
    end
    wait_tx_quiet();
    allow_cut_frames = 1'b1;
    first = up_expected;
    rst_tx_n = 1'b0;
    device_endpoint[ORDER_IN].nak_always = 1'b0;
    while (device_endpoint[ORDER_IN].in_sent < sent + 3 && $realtime - loop_start < 100us) begin
      #100ns;
    end
    #2us;
    refused_desc_write(ORDER_IN, 14, 1'b1, EP_BULK, 64);
    #5us;
    rst_tx_n = 1'b1;
    wait_done(item, 100us, "IN transfer held behind a net_tx reset");
    wait_protocol_reports(0, 100us);
    data_at = frame_position(first, MSG_IN_DATA, item.tag, ORDER_IN, -1, -1);
    report_at = frame_position(first, MSG_COMPLETE, 0, ORDER_IN, ST_PROTOCOL, -1);
    if (data_at < 0 || report_at < 0) begin
      fail($sformatf("IN_DATA of tag %0d (frame %0d) and the PROTOCOL report of descriptor %0d (frame %0d) after the net_tx reset, expected both",
                     item.tag, data_at, ORDER_IN, report_at));
    end else if (report_at < data_at) begin
      fail($sformatf("PROTOCOL report of descriptor %0d went up as frame %0d before the IN_DATA %0d whose packet waited when the message was refused",
                     ORDER_IN, report_at, data_at));
    end

    note("a report waiting behind a net_tx reset goes before the IN_DATA of a later packet of its descriptor");
    device_endpoint[ORDER_IN].nak_always = 1'b1;
    device_in_stream(ORDER_IN, 64, 1'b0, packet_number);
    sent = device_endpoint[ORDER_IN].in_sent;
    request_in(ORDER_IN, 64, item);
    wait_down_acked(100us);
    wait_tx_quiet();
    first = up_expected;
    rst_tx_n = 1'b0;
    refused_desc_write(ORDER_IN, 14, 1'b1, EP_BULK, 64);
    device_endpoint[ORDER_IN].nak_always = 1'b0;
    loop_start = $realtime;
    while (device_endpoint[ORDER_IN].in_sent == sent && $realtime - loop_start < 100us) begin
      #100ns;
    end
    #5us;
    rst_tx_n = 1'b1;
    wait_done(item, 100us, "IN transfer behind a waiting report");
    wait_protocol_reports(0, 100us);
    data_at = frame_position(first, MSG_IN_DATA, item.tag, ORDER_IN, -1, -1);
    report_at = frame_position(first, MSG_COMPLETE, 0, ORDER_IN, ST_PROTOCOL, -1);
    if (data_at < 0 || report_at < 0) begin
      fail($sformatf("IN_DATA of tag %0d (frame %0d) and the PROTOCOL report of descriptor %0d (frame %0d) after the net_tx reset, expected both",
                     item.tag, data_at, ORDER_IN, report_at));
    end else if (data_at < report_at) begin
      fail($sformatf("IN_DATA of descriptor %0d, whose packet came in after the report, went up as frame %0d before the PROTOCOL report %0d",
                     ORDER_IN, data_at, report_at));
    end
    allow_cut_frames = 1'b0;
  endtask
