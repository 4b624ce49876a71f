diff --git a/rtl/spi_regs.sv b/rtl/spi_regs.sv
index 6a38867..e254ce2 100644
--- a/rtl/spi_regs.sv
+++ b/rtl/spi_regs.sv
@@ -8,7 +8,9 @@ module spi_regs
   input  logic spi_sclk,
   input  logic spi_cs_n,
   input  logic spi_mosi,
+  input  logic test_mode,
   output logic spi_miso,
+  output logic spi_miso_enable,
   output logic mcu_irq_n,
   output logic [47:0] cfg_local_mac,
   output logic [47:0] cfg_remote_mac,
@@ -254,4 +256,8 @@ module spi_regs
 
   assign spi_miso = miso_bit;
 
+  // Drive the shared read line only while selected
+  // Test mode releases the line, because the chip select synchronizer is in a scan chain and would toggle it while shifting.
+  assign spi_miso_enable = selected && !test_mode;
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
index bf31ee7..fd90747 100644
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
@@ -567,7 +568,9 @@ module uhp_core
     .spi_sclk             (spi_sclk),
     .spi_cs_n             (spi_cs_n),
     .spi_mosi             (spi_mosi),
+    .test_mode            (test_mode),
     .spi_miso             (spi_miso),
+    .spi_miso_enable      (spi_miso_enable),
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
