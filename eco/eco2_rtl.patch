ECO 2: the core's reply word keeps its value through a core reset

--- a/rtl/top_status.sv
+++ b/rtl/top_status.sv
@@ -145,10 +145,15 @@
   end
 
   // The reply word changes only with its toggle, so it is stable while the
-  // toggle crosses.
+  // toggle crosses. A core reset sets the toggle back to 0, which the
+  // register domain may take as a reply, so the word keeps its value
+  // through the reset: the gate stays shut while the core is in reset, and
+  // the word changes again only at the first transfer after it. The reset
+  // branch below is kept, so that the edit leaves the word's input logic as
+  // it is, but the gate never opens with rst_n low.
   ldpc_clock_gate u_reply_gate (
     .clk         (clk),
-    .enable      (take | ~rst_n),
+    .enable      (take & rst_n),
     .test_enable (scan_en),
     .gated_clk   (reply_clk)
   );
