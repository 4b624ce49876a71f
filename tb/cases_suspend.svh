// Suspend cases

  localparam int SUSPEND_OUT = 240;

  // A bulk OUT transfer of ten packets whose device takes the first packet and NAKs the next. The suspend
  // command lands while the packet after the NAKed one is copied for its retry, and once the port has resumed
  // the device takes every packet. It must get the ten packets once and in order.
  task automatic out_order_across_suspend();
    usb_phy_pkg::usb_endpoint endpoint;
    transfer item;
    realtime write_start = 0.0;
    realtime nak_time = 0.0;
    realtime period = 0.0;
    realtime retry = 0.0;
    int unsigned tokens = 0;
    int unsigned sofs = 0;

    note("bulk OUT of ten packets across a suspend, its second packet NAKed");
    add_endpoint(SUSPEND_OUT, DEVICE, 9, 1'b0, EP_BULK, 512, 0);
    endpoint = device_endpoint[SUSPEND_OUT];
    spi_write(REG_PORT_TIMING, {16'd40, bus_reset_us[15:0]});

    // Start early enough in a microframe that the end guard refuses none of the NAK rounds
    if ($realtime - usb_phy_pkg::uframe_start_time > 40us) begin
      sofs = usb_phy_pkg::sof_count;
      while (usb_phy_pkg::sof_count == sofs) begin
        #10ns;
      end
    end
    request_out(SUSPEND_OUT, counting_bytes(90, 5120), item);

    // NAK every packet after the first
    loop_start = $realtime;
    while (endpoint.out_accepted == 0 && $realtime - loop_start < 50us) begin
      #10ns;
    end
    endpoint.nak_always = 1'b1;

    // Time the round from the third NAK to the fourth, by which the descriptor's four slots are full and the
    // rounds are steady
    while (endpoint.naks_sent < 3 && $realtime - loop_start < 100us) begin
      #10ns;
    end
    nak_time = $realtime;
    while (endpoint.naks_sent < 4 && $realtime - loop_start < 120us) begin
      #10ns;
    end
    period = $realtime - nak_time;
    nak_time = $realtime;
    if (endpoint.naks_sent < 4 || period > 20us) begin
      fail($sformatf("OUT across a suspend: %0d NAKs of the second packet, last round %0.2f us", endpoint.naks_sent,
                     period / 1us));
    end

    // Let the suspend command's last SPI edge, 4 us into its write, come 2.6 us after the next NAK, while
    // the packet behind the retry is copied
    #(nak_time + period + 2.6us - 4us - $realtime);
    tokens = endpoint.tokens;
    write_start = $realtime;
    fork
      quick_suspend(1'b1);
      begin
        realtime since = 0.0;
        since = $realtime;
        while (endpoint.tokens == tokens && $realtime - since < 10us) begin
          #10ns;
        end
        retry = $realtime;
      end
    join
    if (write_start + 4us - retry < 0.0 || write_start + 4us - retry > 1.6us) begin
      fail($sformatf("OUT across a suspend: the command landed %0.2f us after the retry token, expected 0 to 1.6",
                     (write_start + 4us - retry) / 1us));
    end
    endpoint.nak_always = 1'b0;
    #10us;
    quick_resume("OUT across a suspend");
    spi_write(REG_PORT_TIMING, {resume_us[15:0], bus_reset_us[15:0]});
    wait_transfers(300us, "bulk OUT of ten packets across a suspend");
    check_out_data(SUSPEND_OUT);
    if (endpoint.out_repeats != 0) begin
      fail($sformatf("OUT across a suspend: the device took %0d OUT packets as repeats, expected 0",
                     endpoint.out_repeats));
    end
  endtask
