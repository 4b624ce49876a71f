// Split age case

  localparam int AGE_DEVICE = 26;
  localparam int AGE_HOLD = 230;
  localparam int AGE_HOLDS = 5;
  localparam int AGE_OUT = 236;
  localparam int AGE_OUT_BYTES = 8;

  // Release the held requests once the start-split is out, then check that every transfer ends with its data
  task automatic split_age_finish(transfer split, transfer held [AGE_HOLDS]);
    bytes_t out_data;

    loop_start = $realtime;
    while (!device_endpoint[AGE_OUT].split_started && $realtime - loop_start < 300us) begin
      #100ns;
    end
    if (!device_endpoint[AGE_OUT].split_started) begin
      fail("interrupt OUT split behind five waiting requests: no start-split within 300 us");
    end
    foreach (held[n]) begin
      out_data = counting_bytes(70 + n, 8);
      foreach (out_data[k]) begin
        expected_in[AGE_HOLD + n].out_sent.push_back(out_data[k]);
      end
      send_out_packet(held[n], out_data, 1'b1);
    end

    loop_start = $realtime;
    while (!split.done && $realtime - loop_start < 400us) begin
      #1us;
    end
    if (!split.done) begin
      fail($sformatf("interrupt OUT split, transfer tag %0d, still open 400 us after its start-split",
                     split.tag));
    end
    check_out_data(AGE_OUT);
    foreach (held[n]) begin
      check_out_data(AGE_HOLD + n);
    end
  endtask

  // Interrupt OUT split on channel 6, whose complete-split must wait for Y+1. Its data packet ends the
  // start-split later against the SOF than a split IN token does, by an odd number of CLKOUT cycles.
  // The task returns before the split's first microframe, and the split ends while the next case runs,
  // since that case waits for every open transfer.
  task automatic split_age_phases();
    transfer held [AGE_HOLDS];
    transfer split;
    int unsigned sofs = 0;

    note("interrupt OUT split on the sixth channel, behind five waiting OUT requests");
    for (int n = 0; n < AGE_HOLDS; n++) begin
      add_endpoint(AGE_HOLD + n, AGE_DEVICE, 1 + n, 1'b0, EP_BULK, 64, 0);
    end
    add_endpoint(AGE_OUT, 9, 6, 1'b0, EP_INTERRUPT, AGE_OUT_BYTES, 1, 3, 2);

    // Hold channels 1 to 5 with OUT requests whose data waits
    for (int n = 0; n < AGE_HOLDS; n++) begin
      held[n] = new_transfer(AGE_HOLD + n, 8);
      queue_message(make_message(MSG_REQUEST, 0, held[n].tag, AGE_HOLD + n, 8, 0, no_body));
    end
    request_out(AGE_OUT, counting_bytes(90, AGE_OUT_BYTES), split);
    wait_down_acked(100us);

    // Poll in the next microframe, and let a SLOT_WRITE that could land too late wait for a SOF first
    if ($realtime - usb_phy_pkg::uframe_start_time >= 90us) begin
      sofs = usb_phy_pkg::sof_count;
      while (usb_phy_pkg::sof_count == sofs) begin
        #100ns;
      end
    end
    add_slot((usb_phy_pkg::microframe_count + 1) % 64, 0, AGE_OUT);
    wait_down_acked(20us);
    fork
      split_age_finish(split, held);
    join_none
  endtask
