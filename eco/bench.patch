--- a/tb/mle_tb_pkg.sv
+++ b/tb/mle_tb_pkg.sv
@@ -36,6 +36,9 @@
   localparam logic [5:0] TILE_FITS_DONE = 6'h12;
   localparam logic [5:0] TILE_FITS_FLAGGED = 6'h13;
 
+  // header flags that fits_flagged counts, singular and non_finite
+  localparam logic [3:0] COUNTED_FLAGS = 4'b0101;
+
   // collector registers
   localparam logic [5:0] COLLECTOR_SENT = 6'h00;
   localparam logic [5:0] COLLECTOR_STATUS = 6'h01;
@@ -1131,7 +1134,7 @@
       // counters
       foreach (flagged[t]) flagged[t] = 0;
       for (int i = 0; i < windows; i++) begin
-        if (arrivals[i].words[0][3:0] != 4'b0) flagged[i % TILES]++;
+        if ((arrivals[i].words[0][3:0] & COUNTED_FLAGS) != 4'b0) flagged[i % TILES]++;
       end
       refresh_all();
       check_feeder_counters(windows, 0, 0, 0);
@@ -1354,11 +1357,11 @@
       ring_check(COLLECTOR, COLLECTOR_SENT, 32'(received), "results_sent");
     endtask
 
-    // fits that reached a tile, or those with a flag, in a run without a compute reset or a dropped window
+    // fits that reached a tile, or those counted as flagged, in a run without a compute reset or a dropped window
     static function int fits_sent(int tile, bit flagged_only = 1'b0);
       int count = 0;
       foreach (arrivals[i]) begin
-        if (i % TILES == tile && (!flagged_only || arrivals[i].words[0][3:0] != 4'b0)) count++;
+        if (i % TILES == tile && (!flagged_only || (arrivals[i].words[0][3:0] & COUNTED_FLAGS) != 4'b0)) count++;
       end
       return count;
     endfunction
--- a/tests/snapshot/mle_snapshot_tb.sv
+++ b/tests/snapshot/mle_snapshot_tb.sv
@@ -20,6 +20,9 @@
   localparam logic [31:0] REFRESH = 32'h2;
   localparam logic [31:0] STATUS_DONE = 32'h2;
 
+  // header flags that fits_flagged counts, singular and non_finite
+  localparam logic [3:0] COUNTED_FLAGS = 4'b0101;
+
   // acknowledge band and judging
   // a fit may be counted at word 0 or only once word 5 has left, a cycle late
   // at most, so it is surely in the snapshot only when word 0 left
@@ -261,8 +264,8 @@
           end
         end
         departures.push_back(cycle);
-        departed_flagged.push_back(int'(rb_out_data[3:0] != 4'h0));
-        flagged_fits += int'(rb_out_data[3:0] != 4'h0);
+        departed_flagged.push_back(int'((rb_out_data[3:0] & COUNTED_FLAGS) != 4'h0));
+        flagged_fits += int'((rb_out_data[3:0] & COUNTED_FLAGS) != 4'h0);
       end else if (rb_out_valid) begin
         if (word >= 5) fail("result word outside a fit");
         word++;
