diff --git a/rtl/mle_formatter.sv b/rtl/mle_formatter.sv
index f2a8a86..5d1aefb 100644
--- a/rtl/mle_formatter.sv
+++ b/rtl/mle_formatter.sv
@@ -69,7 +69,7 @@ module mle_formatter (
   assign word_first = sending & (index == 3'd0);
   assign fit_sent = sending & (index == 3'd5);
   assign fit_slot = slot;
-  assign fit_flagged = flags != 4'd0;
+  assign fit_flagged = flags[0] | flags[2];
 
   result_spacing: assert property (
     @(posedge clk) disable iff (!rst_n)
