// Proxy restart cases

  // Clear CONFIG.enable while a bulk IN transfer of thirty packets runs, and set it 100 us later. The
  // restart drops the transfer: no frame may be built while the proxy is off, and none may carry the
  // transfer on afterwards.
  task automatic restart_mid_transfer(ref int unsigned packet_number);
    transfer item;
    transfer after;
    int unsigned frames_before = 0;
    int unsigned good_before = 0;
    int unsigned last_sequence = 0;
    int unsigned sent = 0;
    realtime cleared = 0.0;

    note("clears CONFIG.enable in a bulk IN transfer, sets it again 100 us later");
    device_in_stream(BULK_IN, 30 * 512, 1'b0, packet_number);
    request_in(BULK_IN, 30 * 512, item);
    loop_start = $realtime;
    while (item.received < 2 * 512 && $realtime - loop_start < 200us) begin
      #100ns;
    end
    if (item.received < 2 * 512) begin
      fail("restart: the bulk IN transfer did not start");
    end
    quiet_remote();

    // Start the write as the device starts a packet, so the clear lands while the packet streams up
    sent = device_endpoint[BULK_IN].in_sent;
    loop_start = $realtime;
    while (device_endpoint[BULK_IN].in_sent == sent && $realtime - loop_start < 50us) begin
      #10ns;
    end
    spi_write(REG_CONFIG, 32'h0);
    cleared = $realtime;
    frames_before = frame_starts.size();
    good_before = good_sequences.size();
    last_sequence = good_sequences[good_before - 1];
    #100us;

    // Frames committed before the clear may still leave, with the old numbering
    for (int i = frames_before; i < frame_starts.size(); i++) begin
      if (frame_starts[i] > cleared + 25us) begin
        fail($sformatf("restart: upstream frame started %0t after CONFIG.enable was cleared",
                       frame_starts[i] - cleared));
      end
    end
    for (int i = good_before; i < good_sequences.size(); i++) begin
      if (!sequence_before(last_sequence, good_sequences[i])) begin
        fail($sformatf("restart: upstream frame with sequence %0d after %0d while CONFIG.enable was 0",
                       good_sequences[i], last_sequence));
      end
    end

    // The restarted proxy knows nothing of the transfer
    finished_transfers.push_back(item);
    open_transfers.delete();
    device_endpoint[BULK_IN].in_packets.delete();
    expected_in[BULK_IN].packets.delete();
    reset_remote();
    spi_write(REG_CONFIG, 32'h1);
    remote_paused = 1'b0;
    device_in_stream(BULK_IN_2, 512, 1'b1, packet_number);
    request_in(BULK_IN_2, 512, after);
    wait_transfers(200us, "restart: a transfer after CONFIG.enable was set again");
    #20us;
  endtask

  // Reset the core while a suspended high-speed device is attached, and enable the proxy 42 us later:
  // the connect that the port found while CONFIG.enable was 0 must reach the remote
  task automatic restart_connect();
    note("resets the core with a suspended device attached, enables the proxy 42 us later");
    quiet_remote();
    allow_tx_error = 1'b1;
    allow_cut_frames = 1'b1;
    loop_start = $realtime;
    pulse_resets(1, 0, 0, 0, 1000ns);
    reset_remote();
    #11us;
    allow_tx_error = 1'b0;
    allow_cut_frames = 1'b0;
    configure_chip();
    note($sformatf("CONFIG.enable set %0t after the core reset", $realtime - loop_start));
    remote_paused = 1'b0;
    wait_event(EVENT_CONNECT, 100us, "restart: connect found while CONFIG.enable was 0");
    if (port_event_speed.size() > 0 && port_event_speed[port_event_speed.size() - 1] != 0) begin
      fail("restart: connect of a suspended device reported with high speed");
    end
  endtask
