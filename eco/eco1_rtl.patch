ECO 1: iteration-sum register ITERS at address 0x05 of the top

diff --git a/rtl/ldpc_top.sv b/rtl/ldpc_top.sv
index 29fab96..fc38305 100644
--- a/rtl/ldpc_top.sv
+++ b/rtl/ldpc_top.sv
@@ -201,7 +201,7 @@ module ldpc_top (
   logic        request_toggle;
   logic [6:0]  request_ctrl;
   logic        reply_toggle;
-  logic [68:0] reply_status;
+  logic [100:0] reply_status;
 
   top_status u_status (
     .clk            (clk),
diff --git a/rtl/top_regs.sv b/rtl/top_regs.sv
index 2a30c54..bfdb0f4 100644
--- a/rtl/top_regs.sv
+++ b/rtl/top_regs.sv
@@ -20,7 +20,7 @@ module top_regs (
   // Crossing from and to the core
   input  logic        core_rst_n,
   input  logic        reply_toggle,
-  input  logic [68:0] reply_status,
+  input  logic [100:0] reply_status,
   output logic        request_toggle,
   output logic [6:0]  request_ctrl
 );
@@ -34,6 +34,7 @@ module top_regs (
   localparam logic [7:0]  ADDR_BLOCKS = 8'h02;
   localparam logic [7:0]  ADDR_DROPS  = 8'h03;
   localparam logic [7:0]  ADDR_LAST   = 8'h04;
+  localparam logic [7:0]  ADDR_ITERS  = 8'h05;
   localparam logic [31:0] ID_VALUE    = 32'h4C44_5043;
 
   // CTRL reset value
@@ -93,7 +94,7 @@ module top_regs (
   logic        reply_seen;
   logic        complete;
   logic        copy_clk;
-  logic [68:0] status;
+  logic [100:0] status;
 
   ldpc_sync u_reply_sync (
     .clk (reg_clk),
@@ -126,7 +127,7 @@ module top_regs (
 
   always_ff @(posedge copy_clk) begin
     if (!rst_n || !core_rst_seen_n)
-      status <= 69'd0;
+      status <= 101'd0;
     else
       status <= reply_status;
   end
@@ -144,6 +145,7 @@ module top_regs (
       ADDR_BLOCKS: read_value = status[31:0];
       ADDR_DROPS:  read_value = status[63:32];
       ADDR_LAST:   read_value = {23'd0, core_reset, 3'd0, status[68:64]};
+      ADDR_ITERS:  read_value = status[100:69];
       default:     read_value = 32'd0;
     endcase
   end
diff --git a/rtl/top_status.sv b/rtl/top_status.sv
index 0e8435e..2d5cb68 100644
--- a/rtl/top_status.sv
+++ b/rtl/top_status.sv
@@ -18,7 +18,7 @@ module top_status (
   input  logic        request_toggle,
   input  logic [6:0]  request_ctrl,
   output logic        reply_toggle,
-  output logic [68:0] reply_status,
+  output logic [100:0] reply_status,
 
   output logic        ctrl_stop_en,
   output logic [3:0]  ctrl_thresh,
@@ -34,6 +34,7 @@ module top_status (
   logic [15:0] overruns;
   logic [15:0] truncations;
   logic [2:0]  last_iter;
+  logic [31:0] iter_sum;
   logic        last_failed;
   logic        last_stopped;
   logic        update;
@@ -80,12 +81,14 @@ module top_status (
     if (!rst_n) begin
       done         <= 16'd0;
       failed       <= 16'd0;
+      iter_sum     <= 32'd0;
       last_iter    <= 3'd0;
       last_failed  <= 1'b0;
       last_stopped <= 1'b0;
     end else begin
       done         <= done + 16'd1;
       failed       <= failed + {15'd0, update_failed};
+      iter_sum     <= iter_sum + {29'd0, block_iter};
       last_iter    <= block_iter;
       last_failed  <= update_failed;
       last_stopped <= block_stopped;
@@ -152,9 +155,9 @@ module top_status (
 
   always_ff @(posedge reply_clk) begin
     if (!rst_n)
-      reply_status <= 69'd0;
+      reply_status <= 101'd0;
     else
-      reply_status <= {last_stopped, last_failed, last_iter, truncations, overruns, failed, done};
+      reply_status <= {iter_sum, last_stopped, last_failed, last_iter, truncations, overruns, failed, done};
   end
 
 endmodule
