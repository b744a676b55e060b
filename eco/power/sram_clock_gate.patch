--- a/rtl/ppmr_metric_buffer.sv
+++ b/rtl/ppmr_metric_buffer.sv
@@ -115,6 +115,7 @@
 
     ppmr_sram u_sram (
       .clk        (clk),
+      .scan_en    (scan_en),
       .scan_shift (scan_shift),
       .p0_enable  (write),
       .p0_write   (1'b1),
--- a/rtl/ppmr_slot_buffer.sv
+++ b/rtl/ppmr_slot_buffer.sv
@@ -67,6 +67,7 @@
 
   ppmr_sram u_sram_0 (
     .clk        (clk),
+    .scan_en    (scan_en),
     .scan_shift (scan_shift),
     .p0_enable  (write_enable),
     .p0_write   (write_enable),
@@ -81,6 +82,7 @@
 
   ppmr_sram u_sram_1 (
     .clk        (clk),
+    .scan_en    (scan_en),
     .scan_shift (scan_shift),
     .p0_enable  (write_enable),
     .p0_write   (write_enable),
@@ -95,6 +97,7 @@
 
   ppmr_sram u_sram_2 (
     .clk        (clk),
+    .scan_en    (scan_en),
     .scan_shift (scan_shift),
     .p0_enable  (write_enable),
     .p0_write   (write_enable),
--- a/rtl/ppmr_sram.sv
+++ b/rtl/ppmr_sram.sv
@@ -1,6 +1,7 @@
 // 512 x 32 SRAM macro, one read/write port and one read port
 module ppmr_sram (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        scan_shift,
   input  logic        p0_enable,
   input  logic        p0_write,
@@ -18,19 +19,38 @@
   // to the next rising edge, so the user captures it at that rising edge.
   logic p0_select_n;
   logic p1_select_n;
+  logic p0_clk;
+  logic p1_clk;
 
   assign p0_select_n = ~(p0_enable & ~scan_shift);
   assign p1_select_n = ~(p1_enable & ~scan_shift);
 
+  // Each port's clock runs only in the cycles in which the port is selected,
+  // since the macro draws its clock power whether selected or not. Read data
+  // then holds until the port's next access, which the user never relies on.
+  ppmr_clock_gate u_p0_gate (
+    .clk         (clk),
+    .enable      (~p0_select_n),
+    .test_enable (scan_en),
+    .gated_clk   (p0_clk)
+  );
+
+  ppmr_clock_gate u_p1_gate (
+    .clk         (clk),
+    .enable      (~p1_select_n),
+    .test_enable (scan_en),
+    .gated_clk   (p1_clk)
+  );
+
   sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
-    .clk0   (clk),
+    .clk0   (p0_clk),
     .csb0   (p0_select_n),
     .web0   (~p0_write),
     .wmask0 (p0_wmask),
     .addr0  (p0_addr),
     .din0   (p0_wdata),
     .dout0  (p0_rdata),
-    .clk1   (clk),
+    .clk1   (p1_clk),
     .csb1   (p1_select_n),
     .addr1  (p1_addr),
     .dout1  (p1_rdata)
