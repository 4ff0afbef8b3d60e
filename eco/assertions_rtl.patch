The collector's assertions that look back a cycle judge only a cycle whose previous cycle was out of reset

--- a/rtl/top_collector.sv
+++ b/rtl/top_collector.sv
@@ -83,12 +83,15 @@
   a_quiet_output: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || armed !== 1'b1)
     !dec_valid |-> !dec_first && dec_data == 32'h0);
 
-  // A block's words form one run of 64 that begins with word 0
+  // A block's words form one run of 64 that begins with word 0. A reset
+  // may last one clk cycle, so the checks that look back a cycle judge only
+  // a cycle whose previous cycle was out of reset: a change that the reset
+  // itself makes, such as the fall of dec_valid, ends no run.
   a_run_start: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || armed !== 1'b1)
-    dec_valid && !$past(dec_valid) |-> dec_first);
+    $past(rst_n) === 1'b1 && dec_valid && !$past(dec_valid) |-> dec_first);
 
   a_first_starts_run: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || armed !== 1'b1)
-    dec_first |-> !$past(dec_valid));
+    $past(rst_n) === 1'b1 && dec_first |-> !$past(dec_valid));
 
   // The run's words are counted from its first word, because a 64-cycle
   // history would reach back into the power-up state
@@ -104,6 +107,6 @@
   end
 
   a_run_length: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || armed !== 1'b1)
-    $fell(dec_valid) |-> run_words == 7'd64);
+    $past(rst_n) === 1'b1 && $fell(dec_valid) |-> run_words == 7'd64);
 
 endmodule
