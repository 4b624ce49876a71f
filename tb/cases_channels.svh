// Channel cases

  localparam int CASE_DEVICE = 21;
  localparam int ISO_PIDS_IN = 202;

  // Enter a descriptor in one entry of the slot-table rows from a few microframes ahead
  task automatic poll_rows(int unsigned index, int unsigned entry, int unsigned ahead, int unsigned rows);
    int unsigned base = 0;
    base = usb_phy_pkg::microframe_count + ahead;
    for (int row = 0; row < rows; row++) begin
      add_slot((base + row) % 64, entry, index);
    end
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
