// Link and port cases

  // Suspend the port and let the device suspend soon after CLKOUT stops
  task automatic quick_suspend(bit by_register = 0);
    int unsigned stops = 0;
    stops = usb_phy_pkg::clock_stops;
    if (by_register) begin
      spi_write(REG_PORT_COMMAND, 32'h2);
    end else begin
      port_command(PORT_SUSPEND);
    end
    loop_start = $realtime;
    while (usb_phy_pkg::clock_stops == stops && $realtime - loop_start < 200us) begin
      #500ns;
    end
    if (usb_phy_pkg::clock_stops == stops) begin
      fail("CLKOUT never stopped after the suspend command");
    end
    usb_phy_pkg::suspend_detect_ns = 3000.0;
    loop_start = $realtime;
    while (usb_phy_pkg::device_state != usb_phy_pkg::DEV_SUSPENDED && $realtime - loop_start < 20us) begin
      #500ns;
    end
    usb_phy_pkg::suspend_detect_ns = 130000.0;
    if (usb_phy_pkg::device_state != usb_phy_pkg::DEV_SUSPENDED) begin
      fail($sformatf("device not suspended (state %0d)", usb_phy_pkg::device_state));
    end
  endtask

  task automatic quick_resume(string what);
    int unsigned resumes = 0;
    resumes = usb_phy_pkg::host_resumes;
    port_command(PORT_RESUME);
    loop_start = $realtime;
    while (usb_phy_pkg::host_resumes == resumes && $realtime - loop_start < 400us) begin
      #500ns;
    end
    if (usb_phy_pkg::host_resumes == resumes) begin
      fail($sformatf("%s: the port did not resume", what));
    end
  endtask

  // Resume K of PORT_TIMING[31:16] microseconds, 30 CLKOUT cycles each
  task automatic resume_k_length();
    note("resume K of 58 us");
    spi_write(REG_PORT_TIMING, {16'd58, bus_reset_us[15:0]});
    quick_suspend();
    usb_phy_pkg::resume_k_cycles.delete();
    quick_resume("resume K of 58 us");
    spi_write(REG_PORT_TIMING, {resume_us[15:0], bus_reset_us[15:0]});
    if (usb_phy_pkg::resume_k_cycles.size() != 1) begin
      fail($sformatf("%0d resume K seen, expected 1", usb_phy_pkg::resume_k_cycles.size()));
    end else if (usb_phy_pkg::resume_k_cycles[0] < 1739 || usb_phy_pkg::resume_k_cycles[0] > 1741) begin
      fail($sformatf("resume K of %0d CLKOUT cycles for 58 us, expected 1740", usb_phy_pkg::resume_k_cycles[0]));
    end
  endtask

  // Bus reset SE0 of PORT_TIMING[15:0] microseconds, measured on a device that does not chirp
  task automatic bus_reset_length();
    int unsigned length = 0;
    if (usb_phy_pkg::reset_se0_cycles.size() == 0) begin
      fail("no bus reset SE0 seen");
      return;
    end
    length = usb_phy_pkg::reset_se0_cycles[usb_phy_pkg::reset_se0_cycles.size() - 1];
    if (length + 1 < bus_reset_us * 30 || length > bus_reset_us * 30 + 1) begin
      fail($sformatf("bus reset SE0 of %0d CLKOUT cycles for %0d us, expected %0d", length, bus_reset_us,
                     bus_reset_us * 30));
    end
  endtask

  // A bulk IN queued while suspended goes out after the first SOF, at several CLKOUT start phases
  task automatic queued_in_at_resume();
    transfer item;
    int unsigned packet_number = 0;
    for (int step = 0; step < 2; step++) begin
      note($sformatf("bulk IN queued in suspend, CLKOUT starts %0d ns after SUSPENDM", 500 + step));
      usb_phy_pkg::clock_start_ns = 500.0 + step;
      quick_suspend();
      device_in_stream(BULK_IN, 512, 1'b0, packet_number);
      request_in(BULK_IN, 512, item);
      #5us;
      quick_resume("bulk IN queued in suspend");
      wait_transfers(100us, "bulk IN queued in suspend");
    end
    usb_phy_pkg::clock_start_ns = 500.0;
  endtask

  // OUT to an endpoint that never answers, with new requests after each three strikes, on two descriptors
  // so that the link always holds one. The PHY model checks every SOF against the 3,750-cycle grid.
  task automatic out_timeouts_at_sof();
    transfer first;
    transfer second;
    int unsigned sofs = 0;
    note("OUT to an endpoint that never answers, across SOFs");
    add_endpoint(60, 30, 1, 1'b0, EP_BULK, 512, 0);
    add_endpoint(61, 30, 2, 1'b0, EP_BULK, 512, 0);
    device_endpoint[60].timeout_count = 1000;
    device_endpoint[61].timeout_count = 1000;

    // Start a fixed time after a SOF, so that the last strike of the 400-byte packet falls within its end
    // guard on the old reckoning
    sofs = usb_phy_pkg::sof_count;
    while (usb_phy_pkg::sof_count == sofs) begin
      #10ns;
    end
    #56.07us;
    request_out(60, usb_phy_pkg::pattern_packet(0, 512), first);
    expect_status[first.tag] = ST_ERROR;
    request_out(61, usb_phy_pkg::pattern_packet(50, 400), second);
    expect_status[second.tag] = ST_ERROR;
    wait_transfers(300us, "OUT to an endpoint that never answers");
    device_endpoint[60].timeout_count = 0;
    device_endpoint[61].timeout_count = 0;
  endtask

  // Suspend while an OUT packet is copied for its retry after a NAK, with the link idle, so that the link
  // stops before the copy ends. The transfer must end with OK after the resume.
  task automatic suspend_during_out_copy();
    transfer item;
    realtime last = 0.0;
    realtime period = 0.0;
    realtime write_time = 0.0;
    int unsigned naks = 0;
    note("suspend while a NAKed OUT packet is copied again");
    write_time = $realtime;
    spi_write(REG_PORT_TIMING, {resume_us[15:0], bus_reset_us[15:0]});
    write_time = $realtime - write_time;
    device_endpoint[BULK_OUT].nak_always = 1'b1;
    request_out(BULK_OUT, usb_phy_pkg::pattern_packet(0, 512), item);
    naks = device_endpoint[BULK_OUT].naks_sent;
    while (device_endpoint[BULK_OUT].naks_sent < naks + 2) begin
      #10ns;
    end
    last = $realtime;
    while (device_endpoint[BULK_OUT].naks_sent < naks + 3) begin
      #10ns;
    end
    period = $realtime - last;

    // Let the suspend command land 1.4 us after the next NAK, inside the copy
    #(period - write_time + 1400ns);
    quick_suspend(1'b1);
    device_endpoint[BULK_OUT].nak_always = 1'b0;
    #10us;
    quick_resume("suspend during an OUT copy");
    wait_transfers(100us, "OUT copied while the port suspended");
    check_out_data(BULK_OUT);
  endtask
