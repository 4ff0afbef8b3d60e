ECO 2: the core's reply word kept through a core reset, and the copies held clear while CORE_RESET is set

--- a/rtl/top_regs.sv
+++ b/rtl/top_regs.sv
@@ -117,7 +117,10 @@
   end
 
   // The copies clear at the edge at which the core reset is first seen, the
-  // same edge at which CORE_RESET is set, so no read mixes the two.
+  // same edge at which CORE_RESET is set, so no read mixes the two. They
+  // also stay clear while CORE_RESET is set: the core keeps its reply word
+  // through its reset, and a transfer that completes as either reset ends
+  // would otherwise copy the counts from before the core reset.
   ldpc_clock_gate u_copy_gate (
     .clk         (reg_clk),
     .enable      (complete | ~core_rst_seen_n | ~rst_n),
@@ -126,7 +129,7 @@
   );
 
   always_ff @(posedge copy_clk) begin
-    if (!rst_n || !core_rst_seen_n)
+    if (!rst_n || !core_rst_seen_n || core_reset)
       status <= 101'd0;
     else
       status <= reply_status;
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
