--- a/rtl/ppmr_fifo.sv
+++ b/rtl/ppmr_fifo.sv
@@ -15,6 +15,7 @@
 
   input  logic        rec_push,
   input  logic [99:0] rec_data,
+  input  logic        clear_drops,
   output logic [15:0] drop_count,
 
   output logic        pop_valid,
@@ -93,6 +94,8 @@
   always_ff @(posedge smp_clk or negedge smp_rst_n) begin
     if (!smp_rst_n) begin
       drop_count <= 16'd0;
+    end else if (clear_drops) begin
+      drop_count <= {15'd0, drop};
     end else if (drop && drop_count != 16'hFFFF) begin
       drop_count <= drop_count + 16'd1;
     end
--- a/rtl/ppmr_regs.sv
+++ b/rtl/ppmr_regs.sv
@@ -36,6 +36,7 @@
   output logic [7:0]  cfg_metric_scale,
   output logic [11:0] cfg_lock_thresh,
   output logic        cfg_load_freq,
+  output logic        cfg_clear_drops,
   input  logic        sts_lock,
   input  logic [15:0] sts_freq_word,
   input  logic [15:0] sts_drop_count
@@ -65,7 +66,7 @@
 
   // listed and read-only indices
   localparam logic [15:0] KNOWN_MAP     = 16'b0000_0111_0111_1111;
-  localparam logic [15:0] READ_ONLY_MAP = 16'b0000_0111_0000_0001;
+  localparam logic [15:0] READ_ONLY_MAP = 16'b0000_0011_0000_0001;
 
   logic        transfer;
   logic [15:0] address_hit;
@@ -96,6 +97,7 @@
   logic        smp_restart;
   logic        config_dirty;
   logic        load_pending;
+  logic        clear_pending;
   logic        config_request;
   logic        config_idle;
   logic        config_start;
@@ -107,6 +109,7 @@
   logic [7:0]  held_metric_scale;
   logic [11:0] held_lock_thresh;
   logic        held_load;
+  logic        held_clear;
   logic        config_busy;
 
   logic        status_request_sync;
@@ -257,14 +260,17 @@
 
   assign config_start = config_dirty & ~config_request & config_idle;
 
+  // A DROP_COUNT write travels as a clear flag in the next set.
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
       config_dirty   <= 1'b1;
       load_pending   <= 1'b1;
+      clear_pending  <= 1'b0;
       config_request <= 1'b0;
     end else begin
-      config_dirty   <= config_write | smp_restart | (config_dirty & ~config_start);
+      config_dirty   <= config_write | write_select[DROP_COUNT] | smp_restart | (config_dirty & ~config_start);
       load_pending   <= write_select[FREQ_INIT] | smp_restart | (load_pending & ~config_start);
+      clear_pending  <= write_select[DROP_COUNT] | (clear_pending & ~config_start);
       if (config_start) begin
         config_request <= 1'b1;
       end else if (!config_idle) begin
@@ -303,6 +309,13 @@
     end
   end
 
+  // The clear flag has no reset, so that hresetn falling while the smp side
+  // captures a set cannot clear part of the count. It is read only with a
+  // request, which always follows a load of the held set.
+  always_ff @(posedge held_clk) begin
+    held_clear <= clear_pending;
+  end
+
   // status acknowledge, hclk side
   ppmr_sync u_status_request_sync (
     .clk   (hclk),
@@ -394,11 +407,13 @@
 
   always_ff @(posedge smp_clk or negedge smp_rst_n) begin
     if (!smp_rst_n) begin
-      config_ack    <= 1'b0;
-      cfg_load_freq <= 1'b0;
+      config_ack      <= 1'b0;
+      cfg_load_freq   <= 1'b0;
+      cfg_clear_drops <= 1'b0;
     end else begin
-      config_ack    <= config_request_sync;
-      cfg_load_freq <= config_capture & held_load;
+      config_ack      <= config_request_sync;
+      cfg_load_freq   <= config_capture & held_load;
+      cfg_clear_drops <= config_capture & held_clear;
     end
   end
 
--- a/rtl/ppmr_rx.sv
+++ b/rtl/ppmr_rx.sv
@@ -65,6 +65,7 @@
   logic [7:0]  cfg_metric_scale;
   logic [11:0] cfg_lock_thresh;
   logic        cfg_load_freq;
+  logic        cfg_clear_drops;
   logic        sts_lock;
   logic [15:0] sts_freq_word;
   logic [15:0] sts_drop_count;
@@ -244,18 +245,19 @@
 
   // smp to dec
   ppmr_fifo u_fifo (
-    .smp_clk    (smp_clk_gen),
-    .smp_rst_n  (smp_rst_n_sync),
-    .dec_clk    (dec_clk_gen),
-    .dec_rst_n  (dec_rst_n_sync),
-    .fifo_rst_n (fifo_rst_n),
-    .scan_en    (scan_en),
-    .rec_push   (rec_push),
-    .rec_data   (rec_data),
-    .drop_count (sts_drop_count),
-    .pop_valid  (pop_valid),
-    .pop_data   (pop_data),
-    .pop_ready  (pop_ready)
+    .smp_clk     (smp_clk_gen),
+    .smp_rst_n   (smp_rst_n_sync),
+    .dec_clk     (dec_clk_gen),
+    .dec_rst_n   (dec_rst_n_sync),
+    .fifo_rst_n  (fifo_rst_n),
+    .scan_en     (scan_en),
+    .rec_push    (rec_push),
+    .rec_data    (rec_data),
+    .clear_drops (cfg_clear_drops),
+    .drop_count  (sts_drop_count),
+    .pop_valid   (pop_valid),
+    .pop_data    (pop_data),
+    .pop_ready   (pop_ready)
   );
 
   // dec datapath
@@ -318,6 +320,7 @@
     .cfg_metric_scale (cfg_metric_scale),
     .cfg_lock_thresh  (cfg_lock_thresh),
     .cfg_load_freq    (cfg_load_freq),
+    .cfg_clear_drops  (cfg_clear_drops),
     .sts_lock         (sts_lock),
     .sts_freq_word    (sts_freq_word),
     .sts_drop_count   (sts_drop_count)
