// Channel cases

  localparam int CASE_DEVICE = 21;
  localparam int ZERO_OUT = 200;
  localparam int STRIKE_IN = 201;
  localparam int ISO_PIDS_IN = 202;
  localparam int GONE_IN = 203;
  localparam int GONE_OUT = 204;
  localparam int GONE_POLLED = 205;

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

  // Requests end with ERROR once the device has left, with the bytes moved so far. The run's own
  // disconnect follows at once.
  task automatic requests_of_gone_device();
    transfer items[$];
    transfer in_item;
    transfer queued_item;
    transfer out_item;
    transfer polled_item;
    transfer late_item;

    note("bulk IN, bulk OUT and interrupt IN requests of a device about to leave");
    add_endpoint(GONE_IN, CASE_DEVICE, 4, 1'b1, EP_BULK, 512, 0);
    add_endpoint(GONE_OUT, CASE_DEVICE, 5, 1'b0, EP_BULK, 512, 0);
    add_endpoint(GONE_POLLED, CASE_DEVICE, 6, 1'b1, EP_INTERRUPT, 64, 1);

    // One IN packet goes up before the NAKs, the OUT endpoint NAKs from the start, and a second IN
    // request waits behind the first
    device_endpoint[GONE_OUT].nak_always = 1'b1;
    device_in_packet(GONE_IN, usb_phy_pkg::random_packet(512));
    request_in(GONE_IN, 2048, in_item);
    request_in(GONE_IN, 512, queued_item);
    request_out(GONE_OUT, counting_bytes(11, 1024), out_item);
    request_in(GONE_POLLED, 64, polled_item);
    items = '{in_item, queued_item, out_item, polled_item};
    foreach (items[i]) begin
      expect_status[items[i].tag] = ST_ERROR;
    end
    poll_rows(GONE_POLLED, 7, 1, 2);
    await_endpoint(GONE_POLLED, 1'b1, 1, 600us, "interrupt IN NAKed before the device leaves");
    await_endpoint(GONE_OUT, 1'b1, 2, 100us, "bulk OUT NAKed before the device leaves");
    await_endpoint(GONE_IN, 1'b1, 1, 100us, "bulk IN NAKed before the device leaves");
    if (in_item.received != 512) begin
      fail($sformatf("bulk IN received %0d bytes before the device left, expected 512", in_item.received));
    end

    // Every request must end within 40 us of the device leaving, and the IN descriptor can then be rewritten
    fork
      begin
        int unsigned open_count = 0;
        realtime since = 0.0;
        wait (!usb_phy_pkg::attached);
        since = $realtime;
        do begin
          #1us;
          open_count = 0;
          foreach (items[i]) begin
            open_count += items[i].done ? 0 : 1;
          end
        end while (open_count > 0 && $realtime - since < 40us);
        if (open_count > 0) begin
          fail($sformatf("%0d of 4 requests still open 40 us after the device left", open_count));
        end
        if (out_item.done && out_item.reported != 0) begin
          fail($sformatf("bulk OUT of a NAKing device reports %0d bytes", out_item.reported));
        end
        add_endpoint(GONE_IN, CASE_DEVICE, 4, 1'b1, EP_BULK, 512, 0);
        expected_in[GONE_OUT].out_sent.delete();

        // A request sent once the device is back waits for the port again
        wait (usb_phy_pkg::attached);
        #5us;
        device_in_packet(GONE_IN, usb_phy_pkg::random_packet(64));
        request_in(GONE_IN, 64, late_item);
        expect_status[late_item.tag] = ST_ANY_END;
        #10us;
        if (late_item.done) begin
          fail($sformatf("request sent after the device came back ended with status %0d before the port reset",
                         late_item.status));
        end
      end
    join_none
  endtask
