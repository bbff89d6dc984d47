diff --git a/rtl/miyako_pcl.sv b/rtl/miyako_pcl.sv
index 9f5c15d..0f701e4 100644
--- a/rtl/miyako_pcl.sv
+++ b/rtl/miyako_pcl.sv
@@ -114,6 +114,8 @@ module miyako_pcl #(
   logic        word_taken;
   logic        call_made;
   logic        call_dropped;
+  logic        peak_clear;
+  logic [4:0]  queue_peak;
   logic [27:0] step;
   logic        map_write;
   logic [3:0]  map_index;
@@ -166,6 +168,8 @@ module miyako_pcl #(
     .call_made       (call_made),
     .call_dropped    (call_dropped),
     .step            (step),
+    .queue_peak      (queue_peak),
+    .peak_clear      (peak_clear),
     .map_write       (map_write),
     .map_index       (map_index),
     .map_wdata       (map_wdata),
@@ -435,7 +439,9 @@ module miyako_pcl #(
     .call_valid   (call_valid),
     .call_data    (call_data),
     .call_ready   (call_ready),
-    .call_dropped (call_dropped)
+    .call_dropped (call_dropped),
+    .peak_clear   (peak_clear),
+    .queue_peak   (queue_peak)
   );
 
   // baseline memories
diff --git a/rtl/pcl_call_queue.sv b/rtl/pcl_call_queue.sv
index 02e724a..318210d 100644
--- a/rtl/pcl_call_queue.sv
+++ b/rtl/pcl_call_queue.sv
@@ -7,7 +7,9 @@ module pcl_call_queue (
   output logic        call_valid,
   output logic [63:0] call_data,
   input  logic        call_ready,
-  output logic        call_dropped
+  output logic        call_dropped,
+  input  logic        peak_clear,
+  output logic [4:0]  queue_peak
 );
 
   localparam int DEPTH = 16;
@@ -93,4 +95,30 @@ module pcl_call_queue (
     end
   end
 
+  // queue peak
+  // the gate hangs on the free-running clock, since the unit gate is off with the queue empty and the clear must still land
+  logic [4:0] occupancy;
+  logic       peak_enable;
+  logic       peak_clk;
+
+  assign occupancy = count + 5'(call_valid);
+  assign peak_enable = peak_clear | (occupancy > queue_peak) | !rst_n;
+
+  pcl_clock_gate u_peak_gate (
+    .clk         (clk),
+    .enable      (peak_enable),
+    .test_enable (scan_en),
+    .gated_clk   (peak_clk)
+  );
+
+  always_ff @(posedge peak_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      queue_peak <= '0;
+    end else if (peak_clear) begin
+      queue_peak <= '0;
+    end else begin
+      queue_peak <= occupancy;
+    end
+  end
+
 endmodule
diff --git a/rtl/pcl_regs.sv b/rtl/pcl_regs.sv
index d56b35b..54b4ee6 100644
--- a/rtl/pcl_regs.sv
+++ b/rtl/pcl_regs.sv
@@ -29,6 +29,8 @@ module pcl_regs #(
   input  logic              call_made,
   input  logic              call_dropped,
   input  logic [27:0]       step,
+  input  logic [4:0]        queue_peak,
+  output logic              peak_clear,
   output logic              map_write,
   output logic [3:0]        map_index,
   output logic [31:0]       map_wdata,
@@ -84,6 +86,7 @@ module pcl_regs #(
   localparam logic [9:0] WORD_DROPS = 10'h012;
   localparam logic [9:0] WORD_STEP = 10'h013;
   localparam logic [9:0] WORD_BIST_FAILS = 10'h014;
+  localparam logic [9:0] WORD_QUEUE_PEAK = 10'h015;
 
   function automatic logic [11:0] merge_penalty(
     input logic [11:0] current,
@@ -214,7 +217,8 @@ module pcl_regs #(
       WORD_CALLS,
       WORD_DROPS,
       WORD_STEP,
-      WORD_BIST_FAILS: begin
+      WORD_BIST_FAILS,
+      WORD_QUEUE_PEAK: begin
         listed_word = 1'b1;
       end
       default: begin
@@ -250,6 +254,7 @@ module pcl_regs #(
   assign low_half_write = executing & access_write & (is_sig0 | is_sig1) & !access_addr[2] & !refused;
   assign engine_start = executing & is_window & !refused & !low_half_write;
   assign run_start = register_write & run_request & !cfg_run;
+  assign peak_clear = run_start;
   assign status_clear = {3{register_write & is_status & access_strobe[0]}} & access_data[3:1];
 
   // a taken request whose axi side was reset completes without an answer
@@ -417,6 +422,9 @@ module pcl_regs #(
       WORD_BIST_FAILS: begin
         register_data = 32'(bist_fail_map);
       end
+      WORD_QUEUE_PEAK: begin
+        register_data = {27'b0, queue_peak};
+      end
       default: begin
         register_data = '0;
       end
