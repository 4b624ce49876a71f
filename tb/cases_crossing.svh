// Crossing and reset cases

  // Forget what a core reset ended, as the remote does when the chip restarts
  task automatic forget_after_core_reset();
    foreach (open_transfers[i]) begin
      finished_transfers.push_back(open_transfers[i]);
    end
    open_transfers.delete();
    foreach (device_endpoint[i]) begin
      device_endpoint[i].in_packets.delete();
      expected_in[i].packets.delete();
      expected_in[i].out_sent = device_endpoint[i].out_data;
    end
    reset_remote();
  endtask

  // Reset the core alone and check that the link drives TXVALID in no CLKOUT cycle after the PHY reset ends,
  // since the port is no longer enabled
  task automatic core_reset_link_silent(string what, realtime length_ns);
    realtime released = 0.0;

    rst_core_n = 1'b0;
    #(length_ns * 1ns);
    rst_core_n = 1'b1;
    released = $realtime;
    quiet_remote();
    forget_after_core_reset();
    #2us;
    if (usb_phy_pkg::txvalid_last_ns >= released) begin
      fail($sformatf("link drove TXVALID %0.1f ns after a core reset %s, with the port not enabled",
                     usb_phy_pkg::txvalid_last_ns - released, what));
    end
  endtask

  // Cut a 512-byte bulk OUT packet with a core reset of 1.2 us, then the host chirps of a bus reset with a
  // core reset of 1 us. The core is left unconfigured.
  task automatic link_silent_after_core_reset(ref int unsigned packet_number);
    transfer out_item;
    realtime start = 0.0;
    realtime suspend_ns = 0.0;
    logic [31:0] value = '0;

    note("resets the core alone inside a bulk OUT packet");
    request_out(BULK_OUT, counting_bytes(packet_number, 8 * 512), out_item);
    packet_number++;
    allow_tx_error = 1'b1;
    allow_cut_frames = 1'b1;
    allow_in_loss = 1'b1;
    usb_phy_pkg::allow_cut_packets = 1'b1;
    start = $realtime;
    while (usb_phy_pkg::host_bytes_now < 64 && $realtime - start < 200us) begin
      @(posedge net_rx_clk);
    end
    if (usb_phy_pkg::host_bytes_now < 64) begin
      fail("no bulk OUT packet on the bus to cut with the core reset");
    end
    core_reset_link_silent("inside a bulk OUT packet", 1200.0);

    // Let the device suspend at once for want of SOFs, so that its J connects the port
    note("resets the core alone inside the host chirps of a bus reset");
    suspend_ns = usb_phy_pkg::suspend_detect_ns;
    usb_phy_pkg::suspend_detect_ns = 1000.0;
    start = $realtime;
    value = '0;
    while (!value[8] && $realtime - start < 50us) begin
      #5us;
      spi_read(REG_STATUS, value);
    end
    usb_phy_pkg::suspend_detect_ns = suspend_ns;
    if (!value[8]) begin
      fail($sformatf("port never saw the suspended device after the core reset: STATUS %08h", value));
    end
    spi_write(REG_PORT_COMMAND, 32'h1);
    start = $realtime;
    while (usb_phy_pkg::device_state != usb_phy_pkg::DEV_CHIRP_WAIT && $realtime - start < 50us) begin
      #1us;
    end
    if (usb_phy_pkg::device_state != usb_phy_pkg::DEV_CHIRP_WAIT) begin
      fail($sformatf("device not waiting for host chirps after the bus reset command (state %0d)",
                     usb_phy_pkg::device_state));
    end
    #5us;
    core_reset_link_silent("inside the host chirps", 1000.0);
    allow_tx_error = 1'b0;
    allow_cut_frames = 1'b0;
    allow_in_loss = 1'b0;
    usb_phy_pkg::allow_cut_packets = 1'b0;
  endtask

  // Hold rst_rx_n, and rst_core_n with it if asked, low for 1 us and release each at its offset after a
  // net_rx_clk edge. A good frame follows whose net_rx_dv is first sampled at the given edge after that one.
  // The core's local address is 0 after its reset, so the frame goes to address 0, and with CONFIG.enable
  // at 0 the core releases it unexecuted.
  task automatic frame_after_release(bit core, realtime rx_at_ns, realtime core_at_ns, int unsigned sample_edge,
                                     bit received);
    bytes_t frame;
    logic [31:0] frames_before = '0;
    logic [31:0] dropped_before = '0;
    logic [31:0] frames_after = '0;
    logic [31:0] dropped_after = '0;
    string what = "";
    string outcome = "dropped uncounted";
    int unsigned core_edge = 0;

    // Name the edge after the later release, the edges being 10 ns apart
    core_edge = sample_edge + 1 - int'($ceil(core_at_ns / 10.0));
    what = core ? $sformatf("rst_rx_n %0.0f ns before rst_core_n, net_rx_dv at edge %0d after rst_core_n",
                            core_at_ns - rx_at_ns, core_edge)
                : $sformatf("rst_rx_n alone, net_rx_dv at edge %0d after it", sample_edge);
    if (received) begin
      outcome = "counted in RX_FRAMES";
    end
    frame = build_frame(48'h0, REMOTE_MAC, ETHERTYPE, make_message(MSG_ACK, 0, 0, 0, 0, 0, no_body));
    if (!core) begin
      spi_read(REG_RX_FRAMES, frames_before);
      spi_read(REG_RX_DROPPED, dropped_before);
    end
    rst_rx_n = 1'b0;
    if (core) begin
      rst_core_n = 1'b0;
    end
    #1us;
    @(posedge net_rx_clk);
    fork
      begin
        #(rx_at_ns * 1ns);
        rst_rx_n = 1'b1;
      end
      begin
        if (core) begin
          #(core_at_ns * 1ns);
          rst_core_n = 1'b1;
        end
      end
      begin
        repeat (sample_edge - 1) @(posedge net_rx_clk);
        wire_send(frame);
      end
    join
    #1us;
    spi_read(REG_RX_FRAMES, frames_after);
    spi_read(REG_RX_DROPPED, dropped_after);
    note($sformatf("%s: RX_FRAMES %0d to %0d, RX_DROPPED %0d to %0d", what, frames_before, frames_after,
                   dropped_before, dropped_after));
    if (frames_after != frames_before + 32'(received) || dropped_after != dropped_before) begin
      fail($sformatf("%s: RX_FRAMES went from %0d to %0d and RX_DROPPED from %0d to %0d, expected the frame %s",
                     what, frames_before, frames_after, dropped_before, dropped_after, outcome));
    end
  endtask

  // A frame is received only from the third net_rx_clk edge after the later of rst_rx_n and rst_core_n.
  // The edges count from the one before the releases, so with rst_rx_n at 7 ns after it the net_rx domain
  // runs from edge 3, and with rst_core_n at 16 ns or 22 ns the first edge after it is 2 or 3. The first core
  // reset may cut an upstream frame or a USB packet, and the core stays unconfigured after it.
  task automatic receive_after_reset_order();
    note("frames around the release of rst_rx_n shortly before rst_core_n");
    quiet_remote();
    allow_tx_error = 1'b1;
    allow_cut_frames = 1'b1;
    usb_phy_pkg::allow_cut_packets = 1'b1;
    frame_after_release(1'b1, 7.0, 16.0, 3, 1'b0);
    frame_after_release(1'b1, 7.0, 22.0, 3, 1'b0);
    frame_after_release(1'b1, 7.0, 22.0, 4, 1'b0);
    frame_after_release(1'b1, 7.0, 22.0, 5, 1'b1);
    frame_after_release(1'b0, 7.0, 0.0, 3, 1'b1);
  endtask

  // Reset utmi for 1.5 us at each step after the device's third packet of a bulk IN request of six ends, then
  // reset the port. The link hands the packet's result to the core 88 ns after RXACTIVE falls at the pins, and
  // a reset 8 to 15 ns after that lets the core take the result just before it sees the reset. The request
  // must end with COMPLETE, status ERROR, counting only the packets that went up, or go on with every packet
  // once and in order. A device whose third packet was not acknowledged sends it again after the bus reset
  // with DATA0, the toggle it had, so a chip that sent it up drops the copy as a repeat.
  task automatic in_packet_at_utmi_reset(ref int unsigned packet_number);
    transfer item;
    int unsigned seen = 0;
    realtime start = 0.0;
    realtime ended = 0.0;
    realtime suspend_ns = 0.0;
    realtime offset_ns = 0.0;

    for (int step = 0; step < 2; step++) begin
      offset_ns = 97.5 + step * 5.0;
      device_in_stream(BULK_IN, 6 * 512, 1'b0, packet_number);
      seen = usb_phy_pkg::rx_end_times.size();
      request_in(BULK_IN, 6 * 512, item);
      expect_status[item.tag] = ST_ANY_END;
      usb_phy_pkg::allow_cut_packets = 1'b1;

      // Time the reset from the third packet's end, which the model notes 12 ns ahead
      start = $realtime;
      while (usb_phy_pkg::rx_end_times.size() < seen + 3 && $realtime - start < 100us) begin
        @(posedge core_clk);
      end
      if (usb_phy_pkg::rx_end_times.size() < seen + 3) begin
        fail("utmi reset at an IN packet: the device sent fewer than three packets");
        return;
      end
      ended = usb_phy_pkg::rx_end_times[seen + 2];
      #(ended + offset_ns * 1ns - $realtime);
      note($sformatf("resets utmi %0.1f ns after the third packet of tag %0d ends", offset_ns, item.tag));
      port_events.delete();
      pulse_resets(1'b0, 1'b1, 1'b0, 1'b0, 1500ns);

      // Let the device fall back to full speed soon after the SOFs stop, so that the port finds it again
      suspend_ns = usb_phy_pkg::suspend_detect_ns;
      usb_phy_pkg::suspend_detect_ns = 1000.0;
      wait_event(EVENT_DISCONNECT, 50us, "disconnect after the utmi reset at an IN packet");
      wait_event(EVENT_CONNECT, 50us, "connect after the utmi reset at an IN packet");
      usb_phy_pkg::suspend_detect_ns = suspend_ns;
      reset_port();
      wait_transfers(200us, $sformatf("utmi reset %0.1f ns after an IN packet", offset_ns));
      usb_phy_pkg::allow_cut_packets = 1'b0;
      note($sformatf("tag %0d ended with status %0d, %0d of %0d bytes up", item.tag, item.status, item.received,
                     item.length));

      // Forget the packets that the device still holds, and give the descriptors the toggle of the bus reset
      device_endpoint[BULK_IN].in_packets.delete();
      expected_in[BULK_IN].packets.delete();
      standard_endpoints();
      wait_down_acked(100us);
    end
  endtask
