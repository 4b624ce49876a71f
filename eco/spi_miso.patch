diff --git a/constraints/func.sdc b/constraints/func.sdc
index 60a02f7..8840b82 100644
--- a/constraints/func.sdc
+++ b/constraints/func.sdc
@@ -108,6 +108,8 @@ set_false_path -hold -from [get_ports {scan_in[*]}]
 
 # Asynchronous outputs
 # The board microcontroller samples MISO and the interrupt on its own clock, at 10 MHz or less.
+# The bound on MISO also holds the path from the chip select synchronizer through the pad's enable, which must
+# release the shared line within 50 ns of spi_cs_n rising.
 set async_outputs [get_ports {spi_miso mcu_irq_n}]
 set_max_delay $max_crossing -ignore_clock_latency -to $async_outputs
 set_false_path -hold -to $async_outputs
diff --git a/constraints/shift.sdc b/constraints/shift.sdc
index 6910bf0..6afea5c 100644
--- a/constraints/shift.sdc
+++ b/constraints/shift.sdc
@@ -98,10 +98,17 @@ set_max_delay $max_crossing -ignore_clock_latency -from $rx_lanes
 set_false_path -hold -from $rx_lanes
 
 # Asynchronous outputs
-# The board microcontroller samples MISO and the interrupt on its own clock.
-set async_outputs [get_ports {spi_miso mcu_irq_n}]
+# The board microcontroller samples the interrupt on its own clock.
+set async_outputs [get_ports {mcu_irq_n}]
 set_max_delay $max_crossing -ignore_clock_latency -to $async_outputs
 set_false_path -hold -to $async_outputs
+
+# SPI read line
+# Test mode holds MISO's pad enable low, so the line is released and no path reaches it in this mode. It
+# takes the scan outputs' budget, so that a change that drives it while testing is timed.
+set_output_delay -clock core -max 10.0 [get_ports spi_miso]
+set_output_delay -clock core -min 0.0 [get_ports spi_miso]
+
 # The forwarded transmit clock is not defined in shift, so the transmit lanes and the clock pin get a plain bound.
 set tx_pins [get_ports {net_txd[*] net_tx_en net_tx_er net_tx_clk}]
 set_max_delay $max_crossing -ignore_clock_latency -to $tx_pins
diff --git a/rtl/spi_regs.sv b/rtl/spi_regs.sv
index 6a38867..8b39cd0 100644
--- a/rtl/spi_regs.sv
+++ b/rtl/spi_regs.sv
@@ -9,6 +9,7 @@ module spi_regs
   input  logic spi_cs_n,
   input  logic spi_mosi,
   output logic spi_miso,
+  output logic spi_miso_enable,
   output logic mcu_irq_n,
   output logic [47:0] cfg_local_mac,
   output logic [47:0] cfg_remote_mac,
@@ -254,4 +255,9 @@ module spi_regs
 
   assign spi_miso = miso_bit;
 
+  // Drive the shared read line only in the data phase of a read
+  // Other devices on the bus may still be releasing it when spi_cs_n falls, so the pad turns on only once
+  // the command byte has shown a read.
+  assign spi_miso_enable = selected && read_access && bit_count >= 6'd8;
+
 endmodule
diff --git a/rtl/uhp_chip.sv b/rtl/uhp_chip.sv
index e124ef0..29553b1 100644
--- a/rtl/uhp_chip.sv
+++ b/rtl/uhp_chip.sv
@@ -59,6 +59,7 @@ module uhp_chip (
   logic       pad_net_rx_dv;
   logic       pad_net_rx_er;
   logic       pad_spi_miso;
+  logic       pad_spi_miso_enable;
   logic       pad_mcu_irq_n;
   logic       pad_net_tx_clk;
   logic       pad_net_tx_en;
@@ -221,9 +222,10 @@ module uhp_chip (
   );
 
   // Output pads
-  sg13g2_IOPadOut16mA u_pad_spi_miso (
+  sg13g2_IOPadTriOut16mA u_pad_spi_miso (
     .pad(spi_miso),
-    .c2p(pad_spi_miso)
+    .c2p(pad_spi_miso),
+    .c2p_en(pad_spi_miso_enable)
   );
 
   sg13g2_IOPadOut16mA u_pad_mcu_irq_n (
@@ -418,6 +420,7 @@ module uhp_chip (
     .spi_cs_n(pad_spi_cs_n),
     .spi_mosi(pad_spi_mosi),
     .spi_miso(pad_spi_miso),
+    .spi_miso_enable(pad_spi_miso_enable),
     .mcu_irq_n(pad_mcu_irq_n),
     .test_mode(pad_test_mode),
     .scan_en(pad_scan_en),
diff --git a/rtl/uhp_core.sv b/rtl/uhp_core.sv
index bf31ee7..6348abf 100644
--- a/rtl/uhp_core.sv
+++ b/rtl/uhp_core.sv
@@ -21,6 +21,7 @@ module uhp_core
   input  logic        spi_cs_n,
   input  logic        spi_mosi,
   output logic        spi_miso,
+  output logic        spi_miso_enable,
   output logic        mcu_irq_n,
   // Network receive
   input  logic        net_rx_clk,
@@ -561,6 +562,11 @@ module uhp_core
   // Interrupt sources
   assign stat_event = {engine_events, rx_events, event_reset_done, event_remote_wakeup, event_disconnect, event_connect};
 
+  // Release spi_miso in test mode, where the enable's flops shift scan data
+  logic spi_read_enable;
+
+  assign spi_miso_enable = spi_read_enable && !test_mode;
+
   spi_regs u_spi_regs (
     .clk                  (clk_core),
     .rst_n                (rst_core_n_s),
@@ -568,6 +574,7 @@ module uhp_core
     .spi_cs_n             (spi_cs_n),
     .spi_mosi             (spi_mosi),
     .spi_miso             (spi_miso),
+    .spi_miso_enable      (spi_read_enable),
     .mcu_irq_n            (mcu_irq_n),
     .cfg_local_mac        (cfg_local_mac),
     .cfg_remote_mac       (cfg_remote_mac),
diff --git a/rtl/uhp_pkg.sv b/rtl/uhp_pkg.sv
index cbc0753..64f4aa1 100644
--- a/rtl/uhp_pkg.sv
+++ b/rtl/uhp_pkg.sv
@@ -7,7 +7,7 @@ package uhp_pkg;
   localparam int CHANNEL_BITS = 5;
 
   // Chip identity
-  localparam logic [31:0] CHIP_ID = 32'h5548_5001;
+  localparam logic [31:0] CHIP_ID = 32'h5548_5002;
   localparam logic [15:0] DEFAULT_ETHERTYPE = 16'h88B5;
 
   // Link command tokens
diff --git a/tb/scan_shift.sh b/tb/scan_shift.sh
index 1f1c292..3d9c7cd 100755
--- a/tb/scan_shift.sh
+++ b/tb/scan_shift.sh
@@ -20,7 +20,7 @@ max_length=${2:-30000}
 
 echo "shifting through the chains of $netlist"
 $SIM_RUN -f "$build/scan_shift.f" --top scan_shift_tb +max_length="$max_length" > "$build/logs/scan_shift.log" 2>&1
-grep -E '^chain|^SCAN SHIFT' "$build/logs/scan_shift.log"
+grep -E '^chain|^spi_miso|^SCAN SHIFT' "$build/logs/scan_shift.log"
 if grep -q '^SCAN SHIFT PASS$' "$build/logs/scan_shift.log"; then
   echo "1 passed, 0 failed"
   exit 0
diff --git a/tb/scan_shift_tb.sv b/tb/scan_shift_tb.sv
index cd56bf5..b50a31e 100644
--- a/tb/scan_shift_tb.sv
+++ b/tb/scan_shift_tb.sv
@@ -12,6 +12,8 @@ module scan_shift_tb;
   int unsigned length [CHAINS];
   int unsigned max_length;
   int unsigned errors;
+  int unsigned miso_driven;
+  wire spi_miso;
   wire usb_dp;
   wire usb_dm;
   wire usb_xi;
@@ -32,7 +34,7 @@ module scan_shift_tb;
     .spi_sclk     (1'b0),
     .spi_cs_n     (1'b1),
     .spi_mosi     (1'b0),
-    .spi_miso     (),
+    .spi_miso     (spi_miso),
     .mcu_irq_n    (),
     .test_mode    (1'b1),
     .scan_en      (1'b1),
@@ -61,8 +63,19 @@ module scan_shift_tb;
     end
   end
 
+  // Test mode releases the SPI read line, however the chip select synchronizer shifts
+  always @(negedge test_clk) begin
+    if (spi_miso !== 1'bz) begin
+      if (miso_driven == 0) begin
+        $display("spi_miso is %b at %0t while shifting, where test mode releases it", spi_miso, $realtime);
+      end
+      miso_driven++;
+    end
+  end
+
   initial begin
     errors = 0;
+    miso_driven = 0;
     max_length = 30000;
     void'($value$plusargs("max_length=%d", max_length));
     scan_in = '0;
@@ -112,6 +125,10 @@ module scan_shift_tb;
         $display("chain %0d: %0d flops, pattern intact", chain, length[chain]);
       end
     end
+    if (miso_driven > 0) begin
+      $display("spi_miso driven in %0d shift cycles", miso_driven);
+      errors++;
+    end
     if (errors == 0) begin
       $display("SCAN SHIFT PASS");
     end else begin
diff --git a/tb/sg13g2_io_model.sv b/tb/sg13g2_io_model.sv
index e4a8ae8..ecae1d5 100644
--- a/tb/sg13g2_io_model.sv
+++ b/tb/sg13g2_io_model.sv
@@ -25,6 +25,18 @@ module sg13g2_IOPadOut16mA (
   assign pad = c2p;
 endmodule
 
+module sg13g2_IOPadTriOut16mA (
+  inout  wire iovdd,
+  inout  wire iovss,
+  inout  wire vdd,
+  inout  wire vss,
+  output wire pad,
+  input  wire c2p,
+  input  wire c2p_en
+);
+  assign pad = c2p_en ? c2p : 1'bz;
+endmodule
+
 // Leave the analog pads unconnected, because nothing digital crosses them
 module sg13g2_IOPadAnalog (
   inout  wire iovdd,
diff --git a/tb/uhp_tb.sv b/tb/uhp_tb.sv
index 517a76e..12d5ab2 100644
--- a/tb/uhp_tb.sv
+++ b/tb/uhp_tb.sv
@@ -23,7 +23,7 @@ module uhp_tb;
   logic spi_sclk = '0;
   logic spi_cs_n = 1'b1;
   logic spi_mosi = '0;
-  logic spi_miso;
+  wire spi_miso;
   logic mcu_irq_n;
   logic test_mode = '0;
   logic scan_en = '0;
@@ -129,22 +129,72 @@ module uhp_tb;
     end
   end
 
+  // ------------------------------------------------------------------
+  // Shared MISO line: the board's pull resistor and a second device
+
+  // The second device drives at pull strength, above the board's resistor but below the chip's pad, so any
+  // drive of the chip while it should be released wins over the second device and shows as a wrong bit.
+  logic miso_pull = 1'b0;
+  logic other_driving = 1'b0;
+  logic other_bit = 1'b0;
+
+  assign (weak0, weak1) spi_miso = miso_pull;
+  assign (pull0, pull1) spi_miso = other_driving ? other_bit : 1'bz;
+
+  // The chip may drive only from the eighth rising edge of a read until 50 ns after spi_cs_n rises, and releases
+  // the line 50 ns into a core reset
+  bit read_phase = 1'b0;
+  realtime cs_rise = 0.0;
+  realtime core_reset_fall = 0.0;
+  bit core_reset_seen = 1'b0;
+  bit miso_fault_shown = 1'b0;
+
+  always @(posedge spi_cs_n) begin
+    cs_rise = $realtime;
+    miso_fault_shown = 1'b0;
+  end
+
+  always @(negedge rst_core_n) begin
+    core_reset_fall = $realtime;
+    core_reset_seen = 1'b1;
+  end
+
+  function automatic logic released_level();
+    return other_driving ? other_bit : miso_pull;
+  endfunction
+
+  // Check that the chip leaves the line to the others while it is released, once for each access
+  always @(posedge core_clk) begin
+    if (core_reset_seen && !miso_fault_shown && spi_miso !== released_level() &&
+        ((spi_cs_n === 1'b1 && $realtime - cs_rise >= 50ns) || (spi_cs_n === 1'b0 && !read_phase) ||
+         (rst_core_n === 1'b0 && $realtime - core_reset_fall >= 50ns))) begin
+      fail($sformatf("spi_miso %b where the released line is %b (pull %b, second device %s, spi_cs_n %b)", spi_miso,
+                     released_level(), miso_pull, other_driving ? "driving" : "idle", spi_cs_n));
+      miso_fault_shown = 1'b1;
+    end
+  end
+
   // ------------------------------------------------------------------
   // SPI master, mode 0 at 10 MHz
 
+  // An access of fewer cycles ends with spi_cs_n rising 50 ns after the last falling edge, as a full one does
   task automatic spi_access(bit read, int unsigned address, logic [31:0] write_data,
-                            output logic [31:0] read_data);
+                            output logic [31:0] read_data, input realtime gap_ns = 200.0,
+                            input int unsigned cycles = 40);
     logic [39:0] frame = '0;
     frame = {read, address[6:0], write_data};
     read_data = '0;
     spi_cs_n = 1'b0;
+    read_phase = 1'b0;
     #50ns;
-    for (int i = 39; i >= 0; i--) begin
+    for (int i = 39; i >= 40 - int'(cycles); i--) begin
       spi_mosi = frame[i];
       #50ns;
       spi_sclk = 1'b1;
       if (i < 32) begin
         read_data[i] = spi_miso;
+      end else if (i == 32) begin
+        read_phase = read;
       end
       #50ns;
       spi_sclk = 1'b0;
@@ -152,7 +202,26 @@ module uhp_tb;
     #50ns;
     spi_cs_n = 1'b1;
     spi_mosi = 1'b0;
-    #200ns;
+    #(gap_ns * 1ns);
+  endtask
+
+  // Answer on the shared line as another device would, from the chip's release time after spi_cs_n rises
+  task automatic other_device_reply(logic [7:0] reply);
+    logic [7:0] seen = '0;
+    if ($realtime - cs_rise < 50ns) begin
+      #(50ns - ($realtime - cs_rise));
+    end
+    other_driving = 1'b1;
+    for (int i = 7; i >= 0; i--) begin
+      other_bit = reply[i];
+      #50ns;
+      seen[i] = spi_miso;
+      #50ns;
+    end
+    other_driving = 1'b0;
+    if (seen !== reply) begin
+      fail($sformatf("second device's reply %02h reads back as %02h", reply, seen));
+    end
   endtask
 
   task automatic spi_write(int unsigned address, logic [31:0] data);
@@ -188,13 +257,6 @@ module uhp_tb;
     end
   end
 
-  // MISO is low whenever chip select is high
-  always @(posedge core_clk) begin
-    if (spi_cs_n === 1'b1 && rst_core_n === 1'b1 && spi_miso !== 1'b0 && $realtime > 2000ns) begin
-      fail("spi_miso not low while spi_cs_n is high");
-    end
-  end
-
   // ------------------------------------------------------------------
   // Remote: downstream frames onto the receive pads
 
diff --git a/tb/uhp_tb_pkg.sv b/tb/uhp_tb_pkg.sv
index fa942a5..3ea7fd5 100644
--- a/tb/uhp_tb_pkg.sv
+++ b/tb/uhp_tb_pkg.sv
@@ -8,7 +8,7 @@ package uhp_tb_pkg;
   localparam logic [47:0] LOCAL_MAC = 48'h02_55_48_50_00_01;
   localparam logic [47:0] REMOTE_MAC = 48'h02_55_48_50_00_02;
   localparam logic [15:0] ETHERTYPE = 16'h88B5;
-  localparam logic [31:0] CHIP_ID = 32'h5548_5001;
+  localparam logic [31:0] CHIP_ID = 32'h5548_5002;
 
   // Register addresses
   localparam int REG_ID = 'h00;
diff --git a/tb/uhp_tb_runs.svh b/tb/uhp_tb_runs.svh
index a337086..e5acc6c 100644
--- a/tb/uhp_tb_runs.svh
+++ b/tb/uhp_tb_runs.svh
@@ -51,6 +51,79 @@
   // ------------------------------------------------------------------
   // spi: identity, reset values, read-back, interrupt
 
+  // A read of PORT_TIMING with one reset pulsed in its data phase, then a read of ID
+  task automatic read_across_reset(bit core, bit utmi, bit rx, bit tx);
+    logic [31:0] value = '0;
+    fork
+      spi_access(1'b1, REG_PORT_TIMING, '0, value);
+      begin
+        #2us;
+        pulse_resets(core, utmi, rx, tx, 1000ns);
+      end
+    join
+    if (!core && value !== 32'h4E20_2710) begin
+      fail($sformatf("PORT_TIMING reads %08h across a reset of %s%s%s", value, utmi ? "utmi" : "",
+                     rx ? "rx" : "", tx ? "tx" : ""));
+    end
+    spi_expect(REG_ID, CHIP_ID, "ID after a reset in a read");
+  endtask
+
+  // The chip shares MISO with other devices: it drives the line only in the data phase of a read
+  task automatic spi_shared_line();
+    logic [31:0] value = '0;
+
+    note("releases MISO after reads that end on a 1, with the line pulled low");
+    spi_expect(REG_ETHERTYPE, 32'h0000_88B5, "ETHERTYPE with the line pulled low");
+    spi_access(1'b1, REG_ETHERTYPE, '0, value, 200.0, 39);
+    if (value !== 32'h0000_88B4) begin
+      fail($sformatf("ETHERTYPE cut after bit 1 reads %08h", value));
+    end
+
+    note("releases MISO after reads that end on a 1 and in a write, with the line pulled high");
+    miso_pull = 1'b1;
+    spi_expect(REG_ETHERTYPE, 32'h0000_88B5, "ETHERTYPE with the line pulled high");
+    spi_access(1'b1, REG_ETHERTYPE, '0, value, 200.0, 39);
+    if (value !== 32'h0000_88B4) begin
+      fail($sformatf("ETHERTYPE cut after bit 1 reads %08h with the line pulled high", value));
+    end
+    spi_write(REG_IRQ_MASK, 32'h0);
+    miso_pull = 1'b0;
+
+    note("a second device answers between two reads");
+    spi_access(1'b1, REG_ETHERTYPE, '0, value, 0.0);
+    other_device_reply(8'hA5);
+    other_device_reply(8'h3C);
+    #50ns;
+    spi_expect(REG_ID, CHIP_ID, "ID after the second device's reply");
+
+    note("reads at the minimum spi_cs_n high time, the second device on the line in between");
+    for (int phase = 0; phase < 4; phase++) begin
+      #(phase * 1.9ns);
+      spi_access(1'b1, REG_ETHERTYPE, '0, value, 0.0);
+      if (value !== 32'h0000_88B5) begin
+        fail($sformatf("ETHERTYPE reads %08h before a 100 ns gap", value));
+      end
+      #50ns;
+      other_driving = 1'b1;
+      other_bit = 1'b1;
+      #50ns;
+      other_driving = 1'b0;
+      spi_access(1'b1, REG_ID, '0, value, 0.0);
+      if (value !== CHIP_ID) begin
+        fail($sformatf("ID reads %08h after a 100 ns gap", value));
+      end
+      #100ns;
+    end
+
+    note("asserts each reset alone in the data phase of a read, with the line pulled high");
+    miso_pull = 1'b1;
+    read_across_reset(1, 0, 0, 0);
+    read_across_reset(0, 1, 0, 0);
+    read_across_reset(0, 0, 1, 0);
+    read_across_reset(0, 0, 0, 1);
+    miso_pull = 1'b0;
+  endtask
+
   task automatic run_spi();
     logic [31:0] value = '0;
     int unsigned sofs = 0;
@@ -85,6 +158,8 @@
       fail("mcu_irq_n not high after reset");
     end
 
+    spi_shared_line();
+
     note("writes and reads back the configuration registers");
     spi_write(REG_LOCAL_MAC_LO, 32'hA5C3_0F96);
     spi_write(REG_LOCAL_MAC_HI, 32'hFFFF_5AC3);
