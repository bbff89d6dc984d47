--- a/rtl/pcl_regs.sv
+++ b/rtl/pcl_regs.sv
@@ -121,6 +121,7 @@
 
   logic [11:0] pen_enter [4];
   logic [2:0]  error_flags;
+  logic        dropped;
   logic [31:0] well_frames;
   logic [31:0] calls;
   logic [31:0] drops;
@@ -149,6 +150,7 @@
   logic        low_half_write;
   logic        run_start;
   logic [2:0]  status_clear;
+  logic        dropped_clear;
   logic        engine_request;
   logic        respond;
   logic [63:0] signature_word;
@@ -324,6 +326,7 @@
   assign run_start = register_write & run_request & !cfg_run;
   assign peak_clear = run_start;
   assign status_clear = {3{register_write & is_status & access_strobe[0]}} & access_data[3:1];
+  assign dropped_clear = register_write & is_status & access_strobe[0] & access_data[6];
 
   // a taken request whose axi side was reset completes without an answer
   assign respond = axi_ready & !abandoned;
@@ -443,7 +446,7 @@
         register_data = {30'b0, bist_invert, cfg_run};
       end
       WORD_STATUS: begin
-        register_data = {26'b0, bist_fail, bist_done, error_flags, running_status};
+        register_data = {25'b0, dropped, bist_fail, bist_done, error_flags, running_status};
       end
       WORD_BASE_SHIFT: begin
         register_data = {28'b0, cfg_base_shift};
@@ -607,13 +610,14 @@
     end
   end
 
-  // control and sticky status, a framing error wins over a software write
+  // control and sticky status, a framing error or a dropped call wins over a software write
   always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       cfg_run <= 1'b0;
       bist_invert <= 1'b0;
       bist_start <= 1'b0;
       error_flags <= '0;
+      dropped <= 1'b0;
     end else begin
       bist_start <= register_write & is_ctrl & access_strobe[0] & access_data[2];
       if (register_write & is_ctrl & access_strobe[0]) begin
@@ -624,6 +628,7 @@
         cfg_run <= 1'b0;
       end
       error_flags <= (error_flags & ~status_clear) | frame_error;
+      dropped <= (dropped & !dropped_clear) | call_dropped;
     end
   end
 
