diff -ruN a/rtl/cpr_apb_regs.sv b/rtl/cpr_apb_regs.sv
--- a/rtl/cpr_apb_regs.sv	2026-12-20 12:40:02.300530026 +0000
+++ b/rtl/cpr_apb_regs.sv	2026-12-20 12:40:04.560529775 +0000
@@ -1,6 +1,6 @@
 // APB register file of the control, pclk side.
 module cpr_apb_regs #(
-  parameter logic [357:0] CONFIG_DEFAULT = '0
+  parameter logic [361:0] CONFIG_DEFAULT = '0
 ) (
   input  logic         pclk,
   input  logic         reset,
@@ -17,7 +17,7 @@
 
   input  logic [163:0] status,          // pclk copy, layout as in cpr_control
   input  logic         ready,           // synchronized
-  output logic [357:0] config_value,
+  output logic [361:0] config_value,
   output logic         config_written   // completed write to CTRL, THRESH or ROW_L
 );
 
@@ -26,6 +26,7 @@
   logic         auto_mode;
   logic [2:0]   manual_class;
   logic [4:0]   exponent;
+  logic [3:0]   hysteresis;
   logic [11:0]  threshold [7];
   logic [2:0]   row_len [8];
   logic [29:0]  row_weights [8];
@@ -122,6 +123,14 @@
     end
   end
 
+  always_ff @(posedge ctrl_clk) begin
+    if (reset) begin
+      hysteresis <= CONFIG_DEFAULT[361:358];
+    end else begin
+      hysteresis <= apb_pwdata[19:16];
+    end
+  end
+
   // THRESHOLDS
   for (genvar j = 0; j < 7; j++) begin : g_thresh
     logic        thresh_clk;
@@ -216,6 +225,7 @@
       config_value[94 + 33*k +: 3]  = row_len[k];
       config_value[97 + 33*k +: 30] = row_weights[k];
     end
+    config_value[361:358] = hysteresis;
   end
 
   // READ DATA
@@ -224,10 +234,11 @@
   always_comb begin
     read_value = '0;
     if (is_ctrl) begin
-      read_value[0]    = enable;
-      read_value[1]    = auto_mode;
-      read_value[6:4]  = manual_class;
-      read_value[12:8] = exponent;
+      read_value[0]     = enable;
+      read_value[1]     = auto_mode;
+      read_value[6:4]   = manual_class;
+      read_value[12:8]  = exponent;
+      read_value[19:16] = hysteresis;
     end
     if (is_status) begin
       read_value[2:0] = status[2:0];
diff -ruN a/rtl/cpr_control.sv b/rtl/cpr_control.sv
--- a/rtl/cpr_control.sv	2026-12-20 12:40:02.307119476 +0000
+++ b/rtl/cpr_control.sv	2026-12-20 12:40:14.429871596 +0000
@@ -29,8 +29,9 @@
 );
 
   // Configuration word: enable 0, auto 1, manual class 4:2, exponent 9:5, threshold j at 10+12j,
-  // row k at 94+33k (len in 2:0, then w0 to w4 in 6-bit fields).
-  localparam logic [357:0] CONFIG_DEFAULT = {
+  // row k at 94+33k (len in 2:0, then w0 to w4 in 6-bit fields), hysteresis 361:358.
+  localparam logic [361:0] CONFIG_DEFAULT = {
+    4'd0,
     6'd0,  6'd0,  6'd0,  6'd20, 6'd63, 3'd1,
     6'd0,  6'd0,  6'd14, 6'd32, 6'd63, 3'd2,
     6'd0,  6'd12, 6'd24, 6'd40, 6'd63, 3'd3,
@@ -72,7 +73,7 @@
   assign scan_out     = 2'b00;
 
   // APB REGISTERS
-  logic [357:0] config_value;
+  logic [361:0] config_value;
   logic         config_written;
   logic [163:0] status;
   logic         ready_seen;
@@ -98,12 +99,12 @@
   );
 
   // CONFIGURATION CROSSING
-  logic [357:0] config_copy;
+  logic [361:0] config_copy;
   logic         configured;
   logic         config_loaded;
 
   cpr_config_cdc #(
-    .WIDTH   (358),
+    .WIDTH   (362),
     .DEFAULT (CONFIG_DEFAULT)
   ) u_config_cdc (
     .pclk           (pclk),
@@ -124,6 +125,7 @@
   logic [4:0]   exponent;
   logic [83:0]  thresholds;
   logic [263:0] rows;
+  logic [3:0]   hysteresis;
 
   assign enable       = config_copy[0];
   assign auto_mode    = config_copy[1];
@@ -131,6 +133,7 @@
   assign exponent     = config_copy[9:5];
   assign thresholds   = config_copy[93:10];
   assign rows         = config_copy[357:94];
+  assign hysteresis   = config_copy[361:358];
 
   // RESET SEQUENCE
   logic        tiles_running;
@@ -209,6 +212,7 @@
     .accepted       (accepted),
     .tile_st        (tile_st),
     .thresholds     (thresholds),
+    .hysteresis     (hysteresis),
     .auto_class     (auto_class),
     .interval_count (interval_count),
     .valid_frames   (valid_frames),
diff -ruN a/rtl/cpr_snr.sv b/rtl/cpr_snr.sv
--- a/rtl/cpr_snr.sv	2026-12-20 12:40:02.313697844 +0000
+++ b/rtl/cpr_snr.sv	2026-12-20 12:40:02.327043890 +0000
@@ -9,7 +9,10 @@
   input  logic [16:0] valid_frames,
   input  logic [4:0]  exponent,
   input  logic [83:0] thresholds,     // t0 in the low bits
+  input  logic [3:0]  hysteresis,
+  input  logic [6:0]  passed_last,    // p0 in the low bit
   output logic [2:0]  snr_class,
+  output logic [6:0]  passed,
   output logic        busy
 );
 
@@ -39,6 +42,10 @@
   logic [23:0]        c_value;      // TS4 >> (e + 4)
   logic [10:0]        f_value;      // NV >> (e - 10)
   logic [83:0]        thr_queue;    // current threshold in the low bits
+  logic [3:0]         hyst_value;
+  logic [6:0]         pass_queue;   // bits of the thresholds still to test, results from the top
+  logic [11:0]        thr_used;     // next threshold moved by the band
+  logic               load_second;  // in QUADRATIC_ADD
   logic [2:0]         thr_left;
   logic [2:0]         count;
   logic [30:0]        square;       // A^2
@@ -64,6 +71,21 @@
   assign g_value = 64'({square, 4'd0}) - acc;
   assign margin  = 64'(x_value) - acc;
 
+  // HYSTERESIS
+  // The moved threshold is registered a cycle ahead of each multiplier load to keep the product and the
+  // saturation off the load path. The load in QUADRATIC_DONE takes the second threshold of the queue.
+  logic [11:0] thr_next;
+  logic        pass_next;
+  logic [9:0]  band;           // floor(t h / 64)
+  logic [12:0] thr_moved;
+
+  assign thr_next     = load_second ? thr_queue[23:12] : thr_queue[11:0];
+  assign pass_next    = load_second ? pass_queue[1] : pass_queue[0];
+  assign band         = 10'((16'(thr_next) * 16'(hyst_value)) >> 6);
+  assign thr_moved    = pass_next ? (13'(thr_next) - 13'(band)) : (13'(thr_next) + 13'(band));
+
+  assign passed = pass_queue;
+
   // STATE MACHINE
   logic last_step;
 
@@ -153,13 +175,17 @@
   );
 
   always_ff @(posedge engine_clk) begin
-    adding <= 1'b0;
+    adding      <= 1'b0;
+    thr_used    <= thr_moved[12] ? 12'd4095 : thr_moved[11:0];
+    load_second <= (state == QUADRATIC) && last_step;
     case (state)
       IDLE: begin
         a_value      <= 16'(total_s2 >> (exponent + 5'd4));
         c_value      <= 24'(total_s4 >> (exponent + 5'd4));
         f_value      <= 11'(valid_frames >> (exponent - 5'd10));
         thr_queue    <= thresholds;
+        hyst_value   <= hysteresis;
+        pass_queue   <= passed_last;
         acc          <= '0;
         multiplicand <= 52'(16'(total_s2 >> (exponent + 5'd4)));
         multiplier   <= 16'(total_s2 >> (exponent + 5'd4));
@@ -173,6 +199,9 @@
         steps        <= 5'd11;
       end
       PRODUCT_DONE: begin
+        if ((f_value != 11'd0) && ((a_value == 16'd0) || g_value[63])) begin
+          pass_queue <= '0;
+        end
         x_value      <= {g_value[34:0], 5'd0};
         acc          <= '0;
         multiplicand <= 52'(square);
@@ -180,10 +209,13 @@
         steps        <= 5'd8;
       end
       SIGNAL_DONE: begin
+        if ((f_value != 11'd0) && !margin[63]) begin
+          pass_queue <= '1;
+        end
         d_value      <= margin[41:0];
         acc          <= '0;
         multiplicand <= 52'(signed'(margin[41:0]));
-        multiplier   <= {thr_queue[11:0], 4'd0};
+        multiplier   <= {thr_used, 4'd0};
         steps        <= 5'd12;
         thr_left     <= 3'd7;
         count        <= '0;
@@ -191,7 +223,7 @@
       LINEAR_ADD: begin
         acc          <= '0;
         multiplicand <= acc_next[51:0];
-        multiplier   <= {thr_queue[11:0], 4'd0};
+        multiplier   <= {thr_used, 4'd0};
         steps        <= 5'd12;
       end
       QUADRATIC_ADD: begin
@@ -201,9 +233,10 @@
         count        <= count + 3'(!acc[63]);
         thr_left     <= thr_left - 3'd1;
         thr_queue    <= thr_queue >> 12;
+        pass_queue   <= {!acc[63], pass_queue[6:1]};
         acc          <= '0;
         multiplicand <= 52'(d_value);
-        multiplier   <= {thr_queue[23:12], 4'd0};
+        multiplier   <= {thr_used, 4'd0};
         steps        <= 5'd12;
       end
       default: begin
diff -ruN a/rtl/cpr_statistics.sv b/rtl/cpr_statistics.sv
--- a/rtl/cpr_statistics.sv	2026-12-20 12:40:02.320364764 +0000
+++ b/rtl/cpr_statistics.sv	2026-12-20 12:40:14.429230649 +0000
@@ -10,6 +10,7 @@
   input  logic        accepted,         // acceptance of frame F in cycle F + 1
   input  logic [31:0] tile_st,
   input  logic [83:0] thresholds,
+  input  logic [3:0]  hysteresis,
 
   output logic [2:0]  auto_class,
   output logic [15:0] interval_count,
@@ -150,7 +151,9 @@
 
   // CLASS ENGINE
   logic [2:0] snr_class;
+  logic [6:0] snr_passed;
   logic       snr_busy;
+  logic [6:0] threshold_bits;   // p0 in the low bit
 
   cpr_snr u_snr (
     .clk          (clk),
@@ -162,7 +165,10 @@
     .valid_frames (frames_ended),
     .exponent     (exponent_ended),
     .thresholds   (thresholds),
+    .hysteresis   (hysteresis),
+    .passed_last  (threshold_bits),
     .snr_class    (snr_class),
+    .passed       (snr_passed),
     .busy         (snr_busy)
   );
 
@@ -196,6 +202,14 @@
     end
   end
 
+  always_ff @(posedge status_clk) begin
+    if (reset) begin
+      threshold_bits <= '0;
+    end else if (frames_ended != 17'd0) begin
+      threshold_bits <= snr_passed;
+    end
+  end
+
   engine_done: assert property (@(posedge clk) disable iff (reset) !(apply && snr_busy));
 
 endmodule
