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
      #500ns;
    end
  endtask

  // Six messages of an unknown type arrive while net_tx is in reset, so their reports wait. Only four
  // reports fit, so the fifth and sixth must stay unacknowledged until the remote resends them.
  task automatic refused_beyond_report_room();
    logic [31:0] value = '0;

    note("six messages of an unknown type while their reports cannot be sent");
    wait_down_acked(100us);
    wait_tx_quiet();
    spi_write(REG_IRQ_STATUS, 32'h0000_FFFF);
    rst_tx_n = 1'b0;
    protocol_expected += 6;
    for (int i = 0; i < 6; i++) begin
      queue_message(make_message(MSG_UNKNOWN, 0, 200 + i, 0, 0, 0, no_body));
    end
    #50us;
    rst_tx_n = 1'b1;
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
