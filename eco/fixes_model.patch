diff -ruN a/model/cpr_control_model.sv b/model/cpr_control_model.sv
--- a/model/cpr_control_model.sv	2026-12-22 01:45:36.422821135 +0000
+++ b/model/cpr_control_model.sv	2026-12-22 01:45:48.985978214 +0000
@@ -76,13 +76,13 @@
     c.manual_class = 3'd0;
     c.exponent = 5'd12;
     c.hyst = 4'd0;
-    c.thresh[0] = 12'd160;
-    c.thresh[1] = 12'd254;
-    c.thresh[2] = 12'd402;
-    c.thresh[3] = 12'd637;
-    c.thresh[4] = 12'd1010;
-    c.thresh[5] = 12'd1600;
-    c.thresh[6] = 12'd2536;
+    c.thresh[0] = 12'd330;
+    c.thresh[1] = 12'd381;
+    c.thresh[2] = 12'd472;
+    c.thresh[3] = 12'd619;
+    c.thresh[4] = 12'd865;
+    c.thresh[5] = 12'd1291;
+    c.thresh[6] = 12'd2055;
     c.row[0] = make_row(4, 63, 63, 63, 63, 63);
     c.row[1] = make_row(4, 63, 60, 56, 50, 44);
     c.row[2] = make_row(4, 63, 56, 48, 40, 32);
@@ -134,12 +134,12 @@
     g = 128'sd16 * a2 - c * f;
     if (a == 0 || g < 0)
       return {7'h00, 3'd0};
-    if (128'sd32 * g >= 128'sd174 * a2)
+    if (128'sd32 * g >= 128'sd188 * a2)
       return {7'h7f, 3'd7};
     count = 0;
     for (int j = 0; j < 7; j++) begin
       t = 128'(moved_threshold(thresh[j], hyst, previous_passed[j]));
-      passing[j] = (128'sd32 * g * (128'sd16 + t) * (128'sd16 + t) >= 128'sd174 * t * t * a2);
+      passing[j] = (128'sd32 * g * (128'sd16 + t) * (128'sd16 + t) >= 128'sd188 * t * t * a2);
       if (passing[j])
         count++;
     end
@@ -556,7 +556,9 @@
   end
 
   // OUTPUTS
-  assign dr_valid = accept_pipe[LATENCY-1];
+  // Gated with the reset synchronizer, which clears asynchronously, so dr_valid falls with
+  // rst_dsp_n itself and not at the next edge, where the pipeline is cleared.
+  assign dr_valid = dsp_live && accept_pipe[LATENCY-1];
   assign tile_vb = vb_q;
   assign tile_bc = bc_q;
   assign tile_rst_n = rst_chain_q;
diff -ruN a/model/cpr_tile_model.sv b/model/cpr_tile_model.sv
--- a/model/cpr_tile_model.sv	2026-12-22 01:45:36.422677626 +0000
+++ b/model/cpr_tile_model.sv	2026-12-22 01:45:48.985452640 +0000
@@ -72,6 +72,7 @@
   bit        valid_late;
   bit [1:0]  carry;
   int        last_raw;
+  int        held_power;                           // p2 of the held statistics sample
   bit [31:0] total2;
   bit [39:0] total4;
   bit [39:0] total_inc;
@@ -197,9 +198,14 @@
       previous = raw[f][b];
     end
 
+    // A sample at or above the bound may have a component saturated at 8 bits, so the
+    // last accepted sample below it is counted again in its place.
+    if (accepted[f] && power[f] < 14336)
+      held_power = power[f];
+
     increment[f] = accepted[f] ? 2'(total) : 2'd0;
-    add2[f] = accepted[f] ? 32'(power[f]) : 32'd0;
-    add4[f] = accepted[f] ? 40'((longint'(power[f]) * power[f]) >> 7) : 40'd0;
+    add2[f] = accepted[f] ? 32'(held_power) : 32'd0;
+    add4[f] = accepted[f] ? 40'((longint'(held_power) * held_power) >> 7) : 40'd0;
     add_inc[f] = accepted[f] ? spread : 40'd0;
 
     // Only logical tile 0 reads it: the estimate heard here then belongs to tile 15.
@@ -315,6 +321,7 @@
       valid_late = 0;
       carry = 0;
       last_raw = 0;
+      held_power = 0;
       total2 = 0;
       total4 = 0;
       total_inc = 0;
