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
@@ -108,9 +111,11 @@
   localparam int CREEP = 4;
   localparam int FAINT = 5;
   localparam int MADE = 6;
-  localparam int CASES = 7;
+  localparam int NON_FINITE = 7;
+  localparam int CASES = 8;
   localparam int CASE_WINDOWS = 64;
-  localparam string CASE_NAMES [CASES] = '{"sustained", "short", "degenerate", "applied", "creep", "faint", "made"};
+  localparam string CASE_NAMES [CASES] = '{"sustained", "short", "degenerate", "applied", "creep", "faint", "made",
+                                           "non_finite"};
 
   typedef struct {
     logic [WORDS-1:0][63:0] words;
@@ -326,6 +331,9 @@
     static logic [31:0] applied_settings [SETTINGS];
     static logic [31:0] refused_settings [SETTINGS];
     static logic [31:0] creep_settings [SETTINGS];
+    static logic [31:0] non_finite_settings [SETTINGS];
+    static bit with_non_finite;
+    static string cases_dir;
     static logic [31:0] default_settings [SETTINGS];
     static int case_windows [CASES];
 
@@ -345,20 +353,21 @@
 
     // vector files
     static task load_cases();
-      for (int c = 0; c < MADE; c++) begin
+      for (int c = 0; c < CASES; c++) begin
         int base = c * CASE_WINDOWS;
+        if (c == MADE || (c == NON_FINITE && !with_non_finite)) continue;
 
         // short files leave the markers behind, which two-state simulators would otherwise read as zero
         for (int i = 0; i < CASE_WINDOWS * BEATS; i++) beat_memory[base * BEATS + i] = {1'b0, MISSING_WORD};
         for (int i = 0; i < CASE_WINDOWS * WORDS; i++) result_memory[base * WORDS + i] = MISSING_WORD;
-        $readmemh($sformatf("tests/cases/%s.win.hex", CASE_NAMES[c]), beat_memory, base * BEATS);
-        $readmemh($sformatf("tests/cases/%s.res.hex", CASE_NAMES[c]), result_memory, base * WORDS);
+        $readmemh($sformatf("%s/%s.win.hex", cases_dir, CASE_NAMES[c]), beat_memory, base * BEATS);
+        $readmemh($sformatf("%s/%s.res.hex", cases_dir, CASE_NAMES[c]), result_memory, base * WORDS);
 
         case_windows[c] = 0;
         while (case_windows[c] < CASE_WINDOWS && beat_memory[(base + case_windows[c]) * BEATS][64] === 1'b1) begin
           case_windows[c]++;
         end
-        if (case_windows[c] == 0) fail($sformatf("tests/cases/%s.win.hex holds no window", CASE_NAMES[c]));
+        if (case_windows[c] == 0) fail($sformatf("%s/%s.win.hex holds no window", cases_dir, CASE_NAMES[c]));
 
         for (int w = 0; w < case_windows[c]; w++) begin
           for (int b = 0; b < BEATS; b++) begin
@@ -384,9 +393,9 @@
       foreach (applied_settings[i]) applied_settings[i] = MISSING_WORD[31:0];
       foreach (refused_settings[i]) refused_settings[i] = MISSING_WORD[31:0];
       foreach (creep_settings[i]) creep_settings[i] = MISSING_WORD[31:0];
-      $readmemh("tests/cases/applied.cfg.hex", applied_settings);
-      $readmemh("tests/cases/refused.cfg.hex", refused_settings);
-      $readmemh("tests/cases/creep.cfg.hex", creep_settings);
+      $readmemh({cases_dir, "/applied.cfg.hex"}, applied_settings);
+      $readmemh({cases_dir, "/refused.cfg.hex"}, refused_settings);
+      $readmemh({cases_dir, "/creep.cfg.hex"}, creep_settings);
       for (int i = 0; i < SETTINGS; i++) begin
         default_settings[i] = DEFAULT_SETTINGS[i];
         if ($isunknown(applied_settings[i]) || $isunknown(refused_settings[i]) || $isunknown(creep_settings[i])
@@ -396,6 +405,18 @@
           return;
         end
       end
+
+      // the ECO's case stands in the patched copy alone, so only its own run reads it
+      if (with_non_finite) begin
+        foreach (non_finite_settings[i]) non_finite_settings[i] = MISSING_WORD[31:0];
+        $readmemh({cases_dir, "/non_finite.cfg.hex"}, non_finite_settings);
+        foreach (non_finite_settings[i]) begin
+          if ($isunknown(non_finite_settings[i]) || non_finite_settings[i] == MISSING_WORD[31:0]) begin
+            fail({cases_dir, "/non_finite.cfg.hex is incomplete"});
+            return;
+          end
+        end
+      end
     endtask
 
     static function logic [64:0] case_beat(int case_id, int window, int beat);
@@ -1131,7 +1152,7 @@
       // counters
       foreach (flagged[t]) flagged[t] = 0;
       for (int i = 0; i < windows; i++) begin
-        if (arrivals[i].words[0][3:0] != 4'b0) flagged[i % TILES]++;
+        if ((arrivals[i].words[0][3:0] & COUNTED_FLAGS) != 4'b0) flagged[i % TILES]++;
       end
       refresh_all();
       check_feeder_counters(windows, 0, 0, 0);
@@ -1158,6 +1179,24 @@
       end
     endtask
 
+    // the photon count held at the largest finite value, where some fits are flagged non_finite, which
+    // fits_flagged counts, and the others saturated and clamped, which it leaves out
+    static task run_non_finite();
+      int windows = case_windows[NON_FINITE];
+
+      host_apply(non_finite_settings, 1'b0, 400);
+      check_defaults_flag(1'b0, "after the non-finite set");
+      for (int t = 0; t < TILES; t++) check_settings(t, non_finite_settings, "non-finite set");
+      queue_case(NON_FINITE, 0, windows, 30);
+      wait_results(FIT_TIMEOUT * (windows / SLOTS + 2));
+
+      refresh({1, 2, 3, 4});
+      for (int t = 0; t < TILES; t++) begin
+        ring_check(tile_node(t), TILE_FITS_DONE, 32'(fits_sent(t)), "fits_done");
+        ring_check(tile_node(t), TILE_FITS_FLAGGED, 32'(fits_sent(t, 1'b1)), "fits_flagged");
+      end
+    endtask
+
     static task run_ring();
       int tags [$];
       int tag;
@@ -1354,11 +1393,11 @@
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
@@ -2080,6 +2119,9 @@
 
     static task run(string test_name, int seed);
       rng = new(seed);
+      with_non_finite = test_name == "non_finite";
+      // the case non_finite stands in the copy of the sources alone, which a run from elsewhere names
+      if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
       load_cases();
       start_up(test_name == "credit_release" ? CREDIT_WAIT : 0);
 
@@ -2090,6 +2132,7 @@
         "link_errors": run_link_errors();
         "apply": run_apply();
         "creep": run_creep();
+        "non_finite": run_non_finite();
         "apply_reset": run_apply_reset();
         "compute_reset": run_compute_reset();
         "ring_reset": run_ring_reset();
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
