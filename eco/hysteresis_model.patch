diff -ruN a/model/cpr_control_model.sv b/model/cpr_control_model.sv
--- a/model/cpr_control_model.sv	2026-12-20 13:42:13.720065153 +0000
+++ b/model/cpr_control_model.sv	2026-12-20 13:42:14.059845946 +0000
@@ -30,6 +30,7 @@
   typedef struct packed {
     logic [7:0][32:0] row;
     logic [6:0][11:0] thresh;
+    logic [3:0]       hyst;
     logic [4:0]       exponent;
     logic [2:0]       manual_class;
     logic             auto_mode;
@@ -74,6 +75,7 @@
     c.auto_mode = 1'b1;
     c.manual_class = 3'd0;
     c.exponent = 5'd12;
+    c.hyst = 4'd0;
     c.thresh[0] = 12'd160;
     c.thresh[1] = 12'd254;
     c.thresh[2] = 12'd402;
@@ -92,35 +94,56 @@
     return c;
   endfunction
 
-  // Automatic class from the interval totals; the products need up to 80 bits
-  function automatic logic [2:0] snr_class(input logic [35:0] ts2, input logic [43:0] ts4, input logic [16:0] nv,
+  // Threshold moved by the hysteresis band, away from the side it passed on
+  function automatic logic [11:0] moved_threshold(input logic [11:0] thresh, input logic [3:0] hyst,
+                                                  input logic passed);
+    int band;
+    int moved;
+    band = (int'(thresh) * int'(hyst)) / 64;
+    if (passed)
+      moved = int'(thresh) - band;
+    else
+      moved = int'(thresh) + band;
+    if (moved > 4095)
+      moved = 4095;
+    return 12'(moved);
+  endfunction
+
+  // Passed bits and automatic class, {p6..p0, class}, from the interval totals; the products need up to 80 bits
+  function automatic logic [9:0] snr_class(input logic [35:0] ts2, input logic [43:0] ts4, input logic [16:0] nv,
                                            input logic [4:0] e, input logic [6:0][11:0] thresh,
-                                           input logic [2:0] previous);
+                                           input logic [3:0] hyst, input logic [2:0] previous,
+                                           input logic [6:0] previous_passed);
     logic signed [127:0] a;
     logic signed [127:0] f;
     logic signed [127:0] c;
     logic signed [127:0] g;
     logic signed [127:0] t;
     logic signed [127:0] a2;
+    logic [6:0] passing;
     int count;
     if (nv == 0)
-      return previous;
+      return {previous_passed, previous};
     a = 128'(ts2 >> (e + 5'd4));
     f = 128'(nv >> (e - 5'd10));
     c = 128'(ts4 >> (e + 5'd4));
     a2 = a * a;
+    // An interval with F = 0 decides as release 1.0 did and keeps the bits.
+    if (f == 0)
+      return {previous_passed, (a == 0) ? 3'd0 : 3'd7};
     g = 128'sd16 * a2 - c * f;
     if (a == 0 || g < 0)
-      return 3'd0;
+      return {7'h00, 3'd0};
     if (128'sd32 * g >= 128'sd174 * a2)
-      return 3'd7;
+      return {7'h7f, 3'd7};
     count = 0;
     for (int j = 0; j < 7; j++) begin
-      t = 128'(thresh[j]);
-      if (128'sd32 * g * (128'sd16 + t) * (128'sd16 + t) >= 128'sd174 * t * t * a2)
+      t = 128'(moved_threshold(thresh[j], hyst, previous_passed[j]));
+      passing[j] = (128'sd32 * g * (128'sd16 + t) * (128'sd16 + t) >= 128'sd174 * t * t * a2);
+      if (passing[j])
         count++;
     end
-    return 3'(count);
+    return {passing, 3'(count)};
   endfunction
 
   // RESET SYNCHRONIZERS
@@ -190,7 +213,7 @@
     if (apb_paddr[1:0] != 2'b00)
       mapped = 1'b0;
     else if (apb_paddr == 12'h000)
-      read_value = {19'd0, cfg.exponent, 1'b0, cfg.manual_class, 2'b00, cfg.auto_mode, cfg.enable};
+      read_value = {12'd0, cfg.hyst, 3'd0, cfg.exponent, 1'b0, cfg.manual_class, 2'b00, cfg.auto_mode, cfg.enable};
     else if (apb_paddr == 12'h004)
       read_value = {22'd0, status.accepting, ready_sync[1], 1'b0, status.auto_class, 1'b0, status.active_class};
     else if (apb_paddr >= 12'h008 && apb_paddr <= 12'h024) begin
@@ -274,6 +297,7 @@
           cfg.enable <= apb_pwdata[0];
           cfg.auto_mode <= apb_pwdata[1];
           cfg.manual_class <= apb_pwdata[6:4];
+          cfg.hyst <= apb_pwdata[19:16];
           if (written_exponent < 5'd10)
             cfg.exponent <= 5'd10;
           else if (written_exponent > 5'd16)
@@ -349,6 +373,8 @@
   logic [43:0]      ts4_sum;
   logic [43:0]      tsi_sum;
   logic [2:0]       result_class;
+  logic [6:0]       result_passed;
+  logic [6:0]       passed;         // thresholds passed at the last decision
   logic [2:0]       active_class;
   logic [2:0]       auto_class;
   logic [15:0]      interval_count;
@@ -419,6 +445,8 @@
       ts4_sum <= '0;
       tsi_sum <= '0;
       result_class <= 3'd0;
+      result_passed <= 7'h00;
+      passed <= 7'h00;
     end
     else begin
       cfg_req_sync <= {cfg_req_sync[0], cfg_req};
@@ -492,9 +520,11 @@
 
       // class decision and results
       if (have_boundary && boundary_offset == WORDS_END)
-        result_class <= snr_class(ts2_sum, ts4_sum, nv_closed, closed_exponent, dsp_cfg.thresh, auto_class);
+        {result_passed, result_class} <= snr_class(ts2_sum, ts4_sum, nv_closed, closed_exponent, dsp_cfg.thresh,
+                                                   dsp_cfg.hyst, auto_class, passed);
       if (have_boundary && boundary_offset == RESULT_CYCLE - 1) begin
         auto_class <= result_class;
+        passed <= result_passed;
         interval_count <= interval_count + 16'd1;
         nv_status <= nv_closed;
         ts2_status <= ts2_sum;
