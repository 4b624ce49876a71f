// Order tracker cases

  localparam byte unsigned MSG_UNKNOWN = 8'h0D;

  // Wait until the transmit lanes have been idle for 5 us, so that a net_tx reset cuts no frame
  task automatic wait_tx_quiet();
    while (tx_in_frame || net_tx_en || $realtime - tx_frame_end < 5us) begin
      #500ns;
    end
  endtask

  // Wait until every expected PROTOCOL report has arrived, or the limit has passed
  task automatic wait_protocol_reports(int unsigned left, realtime limit_ns);
    realtime start = 0.0;
    start = $realtime;
    while (protocol_expected > left && $realtime - start < limit_ns) begin
      #100ns;
    end
  endtask

  // Cut the next upstream frame of this type with a 1.1 us net_tx reset, 20 bytes into it
  task automatic cut_next_frame(byte unsigned kind, realtime limit_ns, output bit cut);
    realtime start = 0.0;
    bit allowed = 0;
    start = $realtime;
    cut = 1'b0;
    while (!cut && $realtime - start < limit_ns) begin
      @(posedge net_tx_clk);
      if (tx_in_frame && tx_bytes.size() >= 20 && tx_bytes[14] == kind) begin
        allowed = allow_cut_frames;
        allow_cut_frames = 1'b1;
        rst_tx_n = 1'b0;
        #1100ns;
        rst_tx_n = 1'b1;
        #1us;
        allow_cut_frames = allowed;
        cut = 1'b1;
      end
    end
  endtask

  // Six messages of an unknown type arrive while net_tx is in reset, so their reports wait. Only four
  // reports fit, so the fifth and sixth must stay unacknowledged until the remote resends them. A SLOT_WRITE
  // and a PORT_COMMAND between them need no report and must be taken while the queue is full.
  task automatic refused_beyond_report_room();
    logic [31:0] value = '0;

    note("six messages of an unknown type while their reports cannot be sent");
    wait_down_acked(100us);
    wait_tx_quiet();
    spi_write(REG_IRQ_STATUS, 32'h0000_FFFF);
    rst_tx_n = 1'b0;
    protocol_expected += 6;
    for (int i = 0; i < 4; i++) begin
      queue_message(make_message(MSG_UNKNOWN, 0, 200 + i, 0, 0, 0, no_body));
    end
    queue_message(make_message(MSG_SLOT_WRITE, 0, 0, 0, 511, 0, no_body));
    queue_message(make_message(MSG_PORT_COMMAND, 0, 0, 0, 0, 0, no_body));
    for (int i = 4; i < 6; i++) begin
      queue_message(make_message(MSG_UNKNOWN, 0, 200 + i, 0, 0, 0, no_body));
    end
    #50us;
    rst_tx_n = 1'b1;

    // Judge the acknowledgement that the four reports carry, before the remote resends
    wait_protocol_reports(2, 20us);
    if (unacked.size() != 2) begin
      fail($sformatf("%0d downstream messages unacknowledged after four reports, expected the two refused",
                     unacked.size()));
    end
    wait_protocol_reports(0, 200us);
    if (protocol_expected > 0) begin
      fail($sformatf("%0d of six PROTOCOL reports missing 200 us after net_tx ran again", protocol_expected));
      protocol_expected = 0;
    end
    wait_down_acked(100us);
    spi_read(REG_IRQ_STATUS, value);
    note($sformatf("IRQ_STATUS %08h after six refused messages", value));
    if (value[15] || !value[13]) begin
      fail($sformatf("IRQ_STATUS %08h after six refused messages, expected bit 13 set and bit 15 clear", value));
    end
    spi_write(REG_IRQ_STATUS, 32'h0000_FFFF);
  endtask

  // The newest upstream frame is lost while nothing follows it and the remote has acknowledged the frame
  // before it, so the remote sees no gap. The chip must send it again.
  task automatic newest_frame_lost(bit on_network);
    bit cut = 0;
    string loss;
    realtime lost_time = 0.0;

    loss = "to a net_tx reset";
    if (on_network) begin
      loss = "on the network";
    end
    note($sformatf("the newest upstream frame is lost %s", loss));
    wait_down_acked(100us);
    wait_tx_quiet();

    // Let the first report acknowledge both messages
    rst_tx_n = 1'b0;
    protocol_expected += 2;
    queue_message(make_message(MSG_UNKNOWN, 0, 210, 0, 0, 0, no_body));
    queue_message(make_message(MSG_UNKNOWN, 0, 211, 0, 0, 0, no_body));
    #10us;
    rst_tx_n = 1'b1;
    wait_protocol_reports(1, 50us);
    if (on_network) begin
      drop_next_up = 1;
      lost_time = $realtime;
      while (drop_next_up > 0 && $realtime - lost_time < 50us) begin
        #100ns;
      end
    end else begin
      cut_next_frame(MSG_COMPLETE, 50us, cut);
      if (!cut) begin
        fail("no second PROTOCOL report to cut");
      end
    end

    // The repeat comes 100 us after the lost frame was queued
    lost_time = $realtime;
    wait_protocol_reports(0, 150us);
    if (protocol_expected > 0) begin
      fail($sformatf("newest upstream frame lost %s: %0d PROTOCOL report missing after 150 us", loss,
                     protocol_expected));
      protocol_expected = 0;
    end else if ($realtime - lost_time < 90us) begin
      fail($sformatf("newest upstream frame lost %s came again after %0.1f us, expected 100 us", loss,
                     ($realtime - lost_time) / 1us));
    end else begin
      note($sformatf("newest upstream frame came again %0.1f us after its loss", ($realtime - lost_time) / 1us));
    end
    wait_down_acked(100us);
  endtask

  // Lose the newest frame to a net_tx reset and on the network
  task automatic newest_frame_losses();
    newest_frame_lost(1'b0);
    newest_frame_lost(1'b1);
  endtask

  // The device attaches and the connect PORT_EVENT is cut by a net_tx reset
  task automatic connect_event_cut();
    bit cut = 0;

    note("the connect PORT_EVENT is cut by a net_tx reset");
    wait_down_acked(100us);
    usb_phy_pkg::attached = 1'b0;
    wait_event(EVENT_DISCONNECT, 50us, "disconnect before the cut connect");
    usb_phy_pkg::attached = 1'b1;
    cut_next_frame(MSG_PORT_EVENT, 50us, cut);
    if (!cut) begin
      fail("no connect PORT_EVENT to cut");
    end
    wait_event(EVENT_CONNECT, 150us, "connect PORT_EVENT cut by a net_tx reset");
  endtask
