diff -ruN a/rtl/cpr_acceptance.sv b/rtl/cpr_acceptance.sv
--- a/rtl/cpr_acceptance.sv	2026-12-22 01:46:02.891481359 +0000
+++ b/rtl/cpr_acceptance.sv	2026-12-22 01:46:30.385838394 +0000
@@ -26,6 +26,7 @@
     end
   end
 
-  assign dr_valid = valid_delay[18];
+  // Gated with the asynchronous reset so that dr_valid is already low at the first edge after rst_dsp_n falls.
+  assign dr_valid = valid_delay[18] && !reset;
 
 endmodule
diff -ruN a/rtl/cpr_control.sv b/rtl/cpr_control.sv
--- a/rtl/cpr_control.sv	2026-12-22 01:46:02.891622263 +0000
+++ b/rtl/cpr_control.sv	2026-12-22 01:46:24.849785826 +0000
@@ -40,7 +40,7 @@
     6'd32, 6'd40, 6'd48, 6'd56, 6'd63, 3'd4,
     6'd44, 6'd50, 6'd56, 6'd60, 6'd63, 3'd4,
     6'd63, 6'd63, 6'd63, 6'd63, 6'd63, 3'd4,
-    12'd2536, 12'd1600, 12'd1010, 12'd637, 12'd402, 12'd254, 12'd160,
+    12'd2055, 12'd1291, 12'd865, 12'd619, 12'd472, 12'd381, 12'd330,
     5'd12, 3'd0, 1'b1, 1'b1
   };
 
diff -ruN a/rtl/cpr_sample_power.sv b/rtl/cpr_sample_power.sv
--- a/rtl/cpr_sample_power.sv	2026-12-22 01:46:02.892122350 +0000
+++ b/rtl/cpr_sample_power.sv	2026-12-22 01:46:30.386635517 +0000
@@ -1,12 +1,16 @@
-// Second and fourth power of the statistics sample.
+// Second and fourth power of the held statistics sample.
 module cpr_sample_power (
   input  logic              clk,
+  input  logic              tile_reset,
+  input  logic              scan_en,
+  input  logic              accept,        // acceptance of frame c - 2
   input  logic signed [7:0] sample_i,
   input  logic signed [7:0] sample_q,
-  output logic       [15:0] power2,
-  output logic       [23:0] power4
+  output logic       [15:0] held_power2,   // held sample after frame c - 3
+  output logic       [23:0] held_power4
 );
 
+  logic [15:0] power2;
   logic [31:0] square;
 
   always_ff @(posedge clk) begin
@@ -15,8 +19,26 @@
 
   assign square = power2 * power2;
 
-  always_ff @(posedge clk) begin
-    power4 <= square[30:7];
+  // HELD SAMPLE
+  // Only accepted samples below 7 * 2^11 are held, because a larger one may have a component clipped at 8 bits,
+  // which ties the fourth moment to the carrier phase.
+  logic hold_clk;
+
+  cpr_clock_gate u_hold_gate (
+    .clk         (clk),
+    .enable      (tile_reset || (accept && (power2[15:11] < 5'd7))),
+    .test_enable (scan_en),
+    .gated_clk   (hold_clk)
+  );
+
+  always_ff @(posedge hold_clk) begin
+    if (tile_reset) begin
+      held_power2 <= '0;
+      held_power4 <= '0;
+    end else begin
+      held_power2 <= power2;
+      held_power4 <= square[30:7];
+    end
   end
 
 endmodule
diff -ruN a/rtl/cpr_snr.sv b/rtl/cpr_snr.sv
--- a/rtl/cpr_snr.sv	2026-12-22 01:46:02.891869236 +0000
+++ b/rtl/cpr_snr.sv	2026-12-22 01:46:24.849604997 +0000
@@ -16,7 +16,7 @@
   output logic        busy
 );
 
-  // With X = 32 G and D = X - 174 A^2 the test of a threshold t becomes the sign of
+  // With X = 32 G and D = X - 188 A^2 the test of a threshold t becomes the sign of
   // t (D t + 32 X) + 256 X, which needs two multiplications by t and no wide operands.
   typedef enum logic [3:0] {
     IDLE,
@@ -24,7 +24,7 @@
     SQUARE_DONE,
     PRODUCT,          // C * F
     PRODUCT_DONE,
-    SIGNAL,           // 174 * A^2
+    SIGNAL,           // 188 * A^2
     SIGNAL_DONE,
     LINEAR,           // D * t
     LINEAR_ADD,       // + 32 X
@@ -50,7 +50,7 @@
   logic [2:0]         count;
   logic [30:0]        square;       // A^2
   logic [39:0]        x_value;      // X = 32 G, never negative once stored
-  logic signed [41:0] d_value;      // D = X - 174 A^2, negative once stored
+  logic signed [41:0] d_value;      // D = X - 188 A^2, negative once stored
 
   // MULTIPLY AND ADD
   // The two additions of X reuse the multiply step: the multiplicand is loaded with the shifted X and
@@ -66,7 +66,7 @@
 
   // DIFFERENCES
   logic signed [63:0] g_value;      // 16 A^2 - C F
-  logic signed [63:0] margin;       // X - 174 A^2
+  logic signed [63:0] margin;       // X - 188 A^2
 
   assign g_value = 64'({square, 4'd0}) - acc;
   assign margin  = 64'(x_value) - acc;
@@ -205,7 +205,7 @@
         x_value      <= {g_value[34:0], 5'd0};
         acc          <= '0;
         multiplicand <= 52'(square);
-        multiplier   <= {8'd174, 8'd0};
+        multiplier   <= {8'd188, 8'd0};
         steps        <= 5'd8;
       end
       SIGNAL_DONE: begin
diff -ruN a/rtl/cpr_tile.sv b/rtl/cpr_tile.sv
--- a/rtl/cpr_tile.sv	2026-12-22 01:46:02.892069511 +0000
+++ b/rtl/cpr_tile.sv	2026-12-22 01:46:24.849425381 +0000
@@ -281,18 +281,21 @@
   // Symbol 0 gives the power sample, X in even frames and Y in odd ones. frame_count is already one frame ahead.
   logic [7:0]  power_i;
   logic [7:0]  power_q;
-  logic [15:0] power2;
-  logic [23:0] power4;
+  logic [15:0] held_power2;
+  logic [23:0] held_power4;
 
   assign power_i = frame_count[0] ? symbols[7:0] : symbols[23:16];
   assign power_q = frame_count[0] ? symbols[15:8] : symbols[31:24];
 
   cpr_sample_power u_power (
-    .clk      (clk_dsp),
-    .sample_i (power_i),
-    .sample_q (power_q),
-    .power2   (power2),
-    .power4   (power4)
+    .clk         (clk_dsp),
+    .tile_reset  (tile_reset),
+    .scan_en     (scan_en_in),
+    .accept      (accept[2]),
+    .sample_i    (power_i),
+    .sample_q    (power_q),
+    .held_power2 (held_power2),
+    .held_power4 (held_power4)
   );
 
   cpr_tile_stats #(
@@ -303,8 +306,8 @@
     .scan_en     (scan_en_in),
     .accept      (accept[19:3]),
     .latch_pulse (latch_pulse),
-    .power2      (power2),
-    .power4      (power4),
+    .power2      (held_power2),
+    .power4      (held_power4),
     .increment   (increment),
     .st_in       (st_in),
     .st_out      (st_out)
diff -ruN a/rtl/cpr_tile_stats.sv b/rtl/cpr_tile_stats.sv
--- a/rtl/cpr_tile_stats.sv	2026-12-22 01:46:02.892393067 +0000
+++ b/rtl/cpr_tile_stats.sv	2026-12-22 01:46:30.386956689 +0000
@@ -7,20 +7,13 @@
   input  logic             scan_en,
   input  logic [19:3]      accept,        // accept[k]: acceptance of frame c - k
   input  logic             latch_pulse,   // cycle F + 3 for a latch at frame F
-  input  logic [15:0]      power2,        // frame c - 2
-  input  logic [23:0]      power4,        // frame c - 3
+  input  logic [15:0]      power2,        // held sample after frame c - 3
+  input  logic [23:0]      power4,        // held sample after frame c - 3
   input  logic [NB*12-1:0] increment,     // frame c - 15
   input  logic [31:0]      st_in,
   output logic [31:0]      st_out
 );
 
-  // SAMPLE POWERS
-  logic [15:0] power2_d;
-
-  always_ff @(posedge clk) begin
-    power2_d <= power2;
-  end
-
   // S2 AND S4
   // Frame F adds at the edge that ends cycle F + 3. A latch at F closes the sums at that edge and starts over with F.
   logic        power_clk;
@@ -39,10 +32,10 @@
       sum2 <= '0;
       sum4 <= '0;
     end else if (latch_pulse) begin
-      sum2 <= 32'(power2_d) & {32{accept[3]}};
+      sum2 <= 32'(power2) & {32{accept[3]}};
       sum4 <= 40'(power4) & {40{accept[3]}};
     end else begin
-      sum2 <= sum2 + 32'(power2_d);
+      sum2 <= sum2 + 32'(power2);
       sum4 <= sum4 + 40'(power4);
     end
   end
