# ------------------------------------------------------------------------------
# macro_clock_gate.patch : macro clocks gated by each access, low-power revision
# ------------------------------------------------------------------------------
#
# Applies to the sources of release 1.1 (the REPLAY_COUNT patch applied). Each
# SRAM and register-file wrapper clocks its macro through a clock gate whose
# enable is the macro's own enable (ce_in, or ren_in and wen_in), so that an
# idle macro's clock pins stay low. The wrappers' ports, their output
# registers and the cycle behaviour at every port of the engine are those of
# release 1.1.

--- a/rtl/common/nce_rf_128x64.sv
+++ b/rtl/common/nce_rf_128x64.sv
@@ -15,10 +15,30 @@
 
   logic        read_q;
   logic [63:0] macro_rdata;
+  logic        macro_rclk;
+  logic        macro_wclk;
+
+  // Macro clocks, open only at the edges that read or write the macro: each
+  // gate's latch takes that port's enable while the clock is low and holds it
+  // through the high phase. Scan does not test the macro, so the gates' test
+  // enables are tied off and the macro clocks follow the enables in shift too.
+  nce_clock_gate u_read_clock_gate (
+    .clk       (clk),
+    .enable    (read),
+    .scan_en   (1'b0),
+    .gated_clk (macro_rclk)
+  );
+
+  nce_clock_gate u_write_clock_gate (
+    .clk       (clk),
+    .enable    (write),
+    .scan_en   (1'b0),
+    .gated_clk (macro_wclk)
+  );
 
   fakeregfile_128x64 u_macro (
-    .rclk      (clk),
-    .wclk      (clk),
+    .rclk      (macro_rclk),
+    .wclk      (macro_wclk),
     .ren_in    (read),
     .raddr_in  (raddr),
     .rdata_out (macro_rdata),
@@ -28,7 +48,8 @@
     .wmask_in  (wmask)
   );
 
-  // Output register
+  // Output register, loaded at the edge after a read only. While the read
+  // clock is off the macro holds the word read last.
   always_ff @(posedge clk) begin
     read_q <= read;
   end
--- a/rtl/common/nce_rf_64x64.sv
+++ b/rtl/common/nce_rf_64x64.sv
@@ -15,10 +15,30 @@
 
   logic        read_q;
   logic [63:0] macro_rdata;
+  logic        macro_rclk;
+  logic        macro_wclk;
+
+  // Macro clocks, open only at the edges that read or write the macro: each
+  // gate's latch takes that port's enable while the clock is low and holds it
+  // through the high phase. Scan does not test the macro, so the gates' test
+  // enables are tied off and the macro clocks follow the enables in shift too.
+  nce_clock_gate u_read_clock_gate (
+    .clk       (clk),
+    .enable    (read),
+    .scan_en   (1'b0),
+    .gated_clk (macro_rclk)
+  );
+
+  nce_clock_gate u_write_clock_gate (
+    .clk       (clk),
+    .enable    (write),
+    .scan_en   (1'b0),
+    .gated_clk (macro_wclk)
+  );
 
   fakeregfile_64x64 u_macro (
-    .rclk      (clk),
-    .wclk      (clk),
+    .rclk      (macro_rclk),
+    .wclk      (macro_wclk),
     .ren_in    (read),
     .raddr_in  (raddr),
     .rdata_out (macro_rdata),
@@ -28,7 +48,8 @@
     .wmask_in  (wmask)
   );
 
-  // Output register
+  // Output register, loaded at the edge after a read only. While the read
+  // clock is off the macro holds the word read last.
   always_ff @(posedge clk) begin
     read_q <= read;
   end
--- a/rtl/common/nce_sram_64x256.sv
+++ b/rtl/common/nce_sram_64x256.sv
@@ -13,9 +13,21 @@
 
   logic         read_q;
   logic [255:0] macro_rdata;
+  logic         macro_clk;
+
+  // Macro clock, open only at the edges that access the macro: the gate's
+  // latch takes the macro's own enable while the clock is low and holds it
+  // through the high phase. Scan does not test the macro, so the gate's test
+  // enable is tied off and the macro clock follows the enable in shift too.
+  nce_clock_gate u_clock_gate (
+    .clk       (clk),
+    .enable    (enable),
+    .scan_en   (1'b0),
+    .gated_clk (macro_clk)
+  );
 
   fakeram7_64x256 u_macro (
-    .clk     (clk),
+    .clk     (macro_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (addr),
@@ -23,7 +35,8 @@
     .rd_out  (macro_rdata)
   );
 
-  // Output register
+  // Output register, loaded at the edge after a read only. While the macro's
+  // clock is off it holds the word read last.
   always_ff @(posedge clk) begin
     read_q <= enable & ~write;
   end
