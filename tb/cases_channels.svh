// Channel cases

  localparam int CASE_DEVICE = 21;
  localparam int ZERO_OUT = 200;
  localparam int STRIKE_IN = 201;
  localparam int ISO_PIDS_IN = 202;

  // Wait until the device endpoint has taken this many OUT packets, or sent this many NAKs
  task automatic await_endpoint(int unsigned index, bit naks, int unsigned value, realtime limit_ns,
                                string what);
    realtime start = 0.0;
    int unsigned count = 0;
    start = $realtime;
    do begin
      count = naks ? device_endpoint[index].naks_sent : device_endpoint[index].out_accepted;
      if (count < value) begin
        #1us;
      end
    end while (count < value && $realtime - start < limit_ns);
    if (count < value) begin
      fail($sformatf("%s: count %0d after %0t, expected %0d", what, count, limit_ns, value));
    end
  endtask

  // Enter a descriptor in one entry of the slot-table rows from a few microframes ahead
  task automatic poll_rows(int unsigned index, int unsigned entry, int unsigned ahead, int unsigned rows);
    int unsigned base = 0;
    base = usb_phy_pkg::microframe_count + ahead;
    for (int row = 0; row < rows; row++) begin
      add_slot((base + row) % 64, entry, index);
    end
  endtask

  // A NAKed periodic channel keeps its stage and its strikes until the next poll. The requests run beside
  // the run's own periodic ones, which wait for them.
  task automatic periodic_park_state();
    transfer item;
    transfer zero_item;

    note("interrupt OUT whose zero-length packet is NAKed, and interrupt IN strikes across a NAK");
    add_endpoint(ZERO_OUT, CASE_DEVICE, 1, 1'b0, EP_INTERRUPT, 64, 1);
    add_endpoint(STRIKE_IN, CASE_DEVICE, 2, 1'b1, EP_INTERRUPT, 64, 1);
    request_out(ZERO_OUT, counting_bytes(9, 128), zero_item, 1'b1);
    request_in(STRIKE_IN, 64, item);
    expect_status[item.tag] = ST_ERROR;
    device_endpoint[STRIKE_IN].timeout_count = 2;
    poll_rows(ZERO_OUT, 4, 2, 8);
    poll_rows(STRIKE_IN, 5, 2, 8);
    fork
      begin
        int unsigned tokens = 0;
        realtime since = 0.0;

        // NAK the zero-length packet once, after both data packets
        await_endpoint(ZERO_OUT, 1'b0, 2, 1ms, "interrupt OUT data packets taken");
        device_endpoint[ZERO_OUT].nak_count = 1;
        await_endpoint(ZERO_OUT, 1'b1, 1, 300us, "zero-length packet NAKed");
        tokens = device_endpoint[ZERO_OUT].tokens;
        since = $realtime;
        while (!zero_item.done && $realtime - since < 400us) begin
          #1us;
        end
        if (!zero_item.done && device_endpoint[ZERO_OUT].tokens == tokens) begin
          fail("zero-length OUT packet never sent again after its NAK");
        end
        if (device_endpoint[ZERO_OUT].out_accepted != 3) begin
          fail($sformatf("interrupt OUT endpoint took %0d packets, expected 2 and the zero-length one",
                         device_endpoint[ZERO_OUT].out_accepted));
        end
        check_out_data(ZERO_OUT);
      end
      begin
        // Two timeouts and a NAK leave two strikes, so one more timeout ends the transfer
        await_endpoint(STRIKE_IN, 1'b1, 1, 1ms, "interrupt IN NAKed after two timeouts");
        device_endpoint[STRIKE_IN].timeout_count = 1;
      end
    join_none
  endtask

  // An isochronous IN packet is taken with any data PID
  task automatic iso_in_data_pids();
    transfer item;

    note("isochronous IN packets with DATA1 and MDATA");
    add_endpoint(ISO_PIDS_IN, CASE_DEVICE, 3, 1'b1, EP_ISOCHRONOUS, 64, 1);
    device_endpoint[ISO_PIDS_IN].iso_in_pids = '{usb_phy_pkg::PID_DATA1, usb_phy_pkg::PID_MDATA};
    device_in_packet(ISO_PIDS_IN, usb_phy_pkg::random_packet(64));
    device_in_packet(ISO_PIDS_IN, usb_phy_pkg::random_packet(64));
    request_in(ISO_PIDS_IN, 128, item);
    poll_rows(ISO_PIDS_IN, 6, 2, 4);
  endtask
