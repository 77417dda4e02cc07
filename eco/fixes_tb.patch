--- a/tb/isabela_cpr_tb.sv
+++ b/tb/isabela_cpr_tb.sv
@@ -144,7 +144,7 @@
 
   always @(posedge clk_dsp) cycle <= cycle + 1;
 
-  // Each test moves the deadline to WATCHDOG_NS after its own start.
+  // Each test moves the deadline to WATCHDOG_NS after its own start, and a test of long intervals moves it further.
   realtime watchdog_due = WATCHDOG_NS;
 
   initial begin
@@ -242,6 +242,8 @@
   // frame schedule of the signal kind, the gap pattern and a replay
   int      kind_from [4] = '{NEVER, NEVER, NEVER, NEVER};
   signal_t kind_of [4] = '{SIGNAL_QAM, SIGNAL_QAM, SIGNAL_QAM, SIGNAL_QAM};
+  int      snr_from [8] = '{NEVER, NEVER, NEVER, NEVER, NEVER, NEVER, NEVER, NEVER};
+  real     snr_of [8];
   int      pattern_from = NEVER;
   int      long_gap_from = NEVER;
   int      long_gap_to = NEVER;
@@ -259,8 +261,7 @@
   logic [4095:0] frame_data;
   logic [4095:0] filler_data;
   real     block_phase [BLOCKS];
-  longint  frame_p2;
-  longint  frame_p4;
+  longint  frame_sample [16];         // p2 of the statistics sample of each logical tile
   real     last_block_phase = 0.0;
   bit      last_block_known = 1'b0;
   bit      previous_valid = 1'b0;
@@ -279,6 +280,35 @@
     return q;
   endfunction
 
+  // outer points are 0, 3, 12 and 15
+  int inner_middle [12] = '{1, 2, 4, 5, 6, 7, 8, 9, 10, 11, 13, 14};
+
+  function automatic int balanced_step(input int frame, input int offset);
+    return (((frame >> 1) + offset) % 12 + 12) % 12;
+  endfunction
+
+  // Frames F and F + 24 of every 48 put the same point on the statistics symbol of a tile. The second takes the
+  // noise of the first negated, which takes about a third off the spread of the estimate. A frame whose partner was
+  // not driven draws its own noise.
+  real mirror_noise [24][16][4];
+  int  mirror_frame [24];
+
+  function automatic real balanced_noise(input int frame, input int s, input int k);
+    int  slot;
+    real noise;
+    if (s % 8 != 0)
+      return signal_gauss();
+    slot = (frame % 48 + 48) % 48;
+    if (slot >= 24 && mirror_frame[slot - 24] == frame - 24)
+      return -mirror_noise[slot - 24][s / 8][k];
+    noise = signal_gauss();
+    if (slot < 24) begin
+      mirror_frame[slot] = frame;
+      mirror_noise[slot][s / 8][k] = noise;
+    end
+    return noise;
+  endfunction
+
   function automatic real level(input int index);
     case (index & 3)
       0: return -96.0;
@@ -304,11 +334,8 @@
     int  sample [4];
     int  point;
     longint unsigned bits;
-    longint p2;
 
     sigma = $sqrt(SYMBOL_ENERGY / $pow(10.0, snr_db / 10.0) / 2.0);
-    frame_p2 = 0;
-    frame_p4 = 0;
     for (int b = 0; b < BLOCKS; b++)
       block_phase[b] = 0.0;
 
@@ -346,14 +373,16 @@
           for (int k = 0; k < 4; k++)
             sample[k] = quantise(NOISE_ONLY_SIGMA * signal_gauss());
         end
-        // the points of the clean signal with noise at snr_db, so that only the noise spreads the estimate
+        // The points of the clean signal with noise at snr_db, so that only the noise spreads the estimate. The
+        // statistics symbol of a tile walks through the twelve inner and middle points alone, because an outer
+        // point there would be replaced by a repeat of the held sample and unbalance the rings.
         SIGNAL_BALANCED: begin
-          point = ((frame >> 1) + s) & 15;
-          sample[0] = quantise(level(point) + sigma * signal_gauss());
-          sample[1] = quantise(level(point >> 2) + sigma * signal_gauss());
-          point = ((frame >> 1) + s + 5) & 15;
-          sample[2] = quantise(level(point) + sigma * signal_gauss());
-          sample[3] = quantise(level(point >> 2) + sigma * signal_gauss());
+          point = (s % 8 == 0) ? inner_middle[balanced_step(frame, s / 8)] : ((frame >> 1) + s) & 15;
+          sample[0] = quantise(level(point) + sigma * balanced_noise(frame, s, 0));
+          sample[1] = quantise(level(point >> 2) + sigma * balanced_noise(frame, s, 1));
+          point = (s % 8 == 0) ? inner_middle[balanced_step(frame, s / 8 + 5)] : ((frame >> 1) + s + 5) & 15;
+          sample[2] = quantise(level(point) + sigma * balanced_noise(frame, s, 2));
+          sample[3] = quantise(level(point >> 2) + sigma * balanced_noise(frame, s, 3));
         end
         default: begin
           for (int k = 0; k < 4; k++)
@@ -366,11 +395,9 @@
 
       if (s % 8 == 0) begin
         if (frame[0])
-          p2 = longint'(sample[2] * sample[2] + sample[3] * sample[3]);
+          frame_sample[s / 8] = longint'(sample[2] * sample[2] + sample[3] * sample[3]);
         else
-          p2 = longint'(sample[0] * sample[0] + sample[1] * sample[1]);
-        frame_p2 += p2;
-        frame_p4 += (p2 * p2) >> 7;
+          frame_sample[s / 8] = longint'(sample[0] * sample[0] + sample[1] * sample[1]);
       end
     end
   endfunction
@@ -408,8 +435,7 @@
   int     hist_kind [DEPTH];
   int     hist_frame [DEPTH];
   real    hist_phase [DEPTH][BLOCKS];
-  longint hist_p2 [DEPTH];
-  longint hist_p4 [DEPTH];
+  longint hist_sample [DEPTH][16];
 
   function automatic void drive_cycle();
     int  slot;
@@ -424,6 +450,9 @@
     for (int k = 0; k < 4; k++)
       if (known && frame == kind_from[k])
         signal_kind = kind_of[k];
+    for (int k = 0; k < 8; k++)
+      if (known && frame == snr_from[k])
+        snr_db = snr_of[k];
 
     if (known && frame == replay_save_frame) begin
       snr_db = replay_snr_db;
@@ -480,8 +509,7 @@
       rebase_request = 1'b0;
       for (int b = 0; b < BLOCKS; b++)
         hist_phase[slot][b] = (signal_kind == SIGNAL_QAM) ? block_phase[b] : 0.0;
-      hist_p2[slot] = frame_p2;
-      hist_p4[slot] = frame_p4;
+      hist_sample[slot] = frame_sample;
     end else begin
       eq_data = filler_data;
     end
@@ -564,9 +592,11 @@
 
   // statistics of accepted frames by interval, intervals of 2^10 frames
   localparam int BUCKETS = 64;
+  localparam longint HELD_BOUND = 14336;
   longint bucket_nv [BUCKETS];
   longint bucket_s2 [BUCKETS];
   longint bucket_s4 [BUCKETS];
+  longint held_sample [16];
 
   function automatic real magnitude(input real value);
     return value < 0.0 ? -value : value;
@@ -677,15 +707,31 @@
       valid_count[n]++;
       if (hist_track[h] && hist_kind[(h + DEPTH - 1) % DEPTH] == hist_kind[h] && hist_kind[(h + 1) % DEPTH] == hist_kind[h])
         track(n, h, phase);
-      if (n == 0 && hist_frame[h] >= 0 && hist_frame[h] < 1024 * BUCKETS) begin
-        bucket_nv[hist_frame[h] >> 10]++;
-        bucket_s2[hist_frame[h] >> 10] += hist_p2[h];
-        bucket_s4[hist_frame[h] >> 10] += hist_p4[h];
-      end
+    end
+  endfunction
+
+  // A sample of p2 below the bound replaces the held sample of its tile, and every accepted frame adds the held one.
+  function automatic void count_statistics(input int h);
+    longint s2;
+    longint s4;
+    s2 = 0;
+    s4 = 0;
+    for (int t = 0; t < 16; t++) begin
+      if (hist_sample[h][t] < HELD_BOUND)
+        held_sample[t] = hist_sample[h][t];
+      s2 += held_sample[t];
+      s4 += (held_sample[t] * held_sample[t]) >> 7;
+    end
+    if (hist_frame[h] >= 0 && hist_frame[h] < 1024 * BUCKETS) begin
+      bucket_nv[hist_frame[h] >> 10]++;
+      bucket_s2[hist_frame[h] >> 10] += s2;
+      bucket_s4[hist_frame[h] >> 10] += s4;
     end
   endfunction
 
   always @(negedge clk_dsp) begin
+    if (cycle >= LATENCY && dut_dr_valid === 1'b1)
+      count_statistics((cycle - LATENCY) % DEPTH);
     check_stream(0, dut_dr_valid, dut_dr_phase);
     check_stream(1, model_dr_valid, model_dr_phase);
   end
@@ -695,6 +741,7 @@
   // the frame it names and the latency of 20, 103 cycles in all. Three are left for edge counting.
   function automatic void note_dsp_reset();
     latch_named = -1;
+    held_sample = '{default: 0};
     for (int n = 0; n < 2; n++) begin
       stream_live[n] = 1'b0;
       free_until[n] = cycle + 2;
@@ -826,7 +873,7 @@
   endtask
 
   // REGISTER VALUES
-  int thresh_default [7] = '{160, 254, 402, 637, 1010, 1600, 2536};
+  int thresh_default [7] = '{330, 381, 472, 619, 865, 1291, 2055};
   int len_default [8] = '{4, 4, 4, 4, 3, 3, 2, 1};
   int weight_default [8][5] = '{'{63, 63, 63, 63, 63}, '{63, 60, 56, 50, 44}, '{63, 56, 48, 40, 32},
                                 '{63, 52, 40, 30, 22}, '{63, 46, 32, 20, 0}, '{63, 40, 24, 12, 0},
@@ -1008,7 +1055,7 @@
     interval_terms(first, exponent, a, f, c);
     g = 128'(16 * a * a - c * f);
     u = 128'(t);
-    return 128'sd32 * g * (128'sd16 + u) * (128'sd16 + u) >= 128'sd174 * u * u * 128'(a * a);
+    return 128'sd32 * g * (128'sd16 + u) * (128'sd16 + u) >= 128'sd188 * u * u * 128'(a * a);
   endfunction
 
   function automatic string estimate_text(input int first, input int exponent);
@@ -1020,9 +1067,9 @@
     if (a == 0 || 16 * a * a < c * f)
       return "no estimate";
     root = $sqrt(32.0 * real'(16 * a * a - c * f));
-    if (root >= $sqrt(174.0) * real'(a))
+    if (root >= $sqrt(188.0) * real'(a))
       return "no noise";
-    return $sformatf("%0.2f dB", 10.0 * $log10(root / ($sqrt(174.0) * real'(a) - root)));
+    return $sformatf("16 R %0.1f", 16.0 * root / ($sqrt(188.0) * real'(a) - root));
   endfunction
 
   // TESTS
@@ -1034,8 +1081,9 @@
     int delivered;
     int latency;
 
+    // At 12 dB 16 R of the short first interval lies only about one deviation above t0, so the signal is at 15 dB.
     start_up(ctrl_word(1, 1, 0, 10));
-    snr_db = 12.0;
+    snr_db = 15.0;
     slope = 2.0e-4;
     wiener = 5.0e-5;
     traffic_from = 150;
@@ -1492,15 +1540,16 @@
   endtask
 
   // HYSTERESIS
-  // The tests below take intervals of 2^10 frames of the balanced signal. Its estimate reads within 0.4 dB of snr_db
-  // from 13 to 19 dB and 1 dB above it at 11 dB, with a deviation of 0.15 dB near 14 dB and 0.3 dB near 16 dB. The
-  // levels put it above the band of t2 at hyst 15 (12.84 to 14.91 dB) but below that of t3 (16.91 dB), in the band on
-  // either side of t2 (14 dB), and below the band. With hyst 0, ABOVE_T2_DB stays clear of t2 and t3 themselves.
-  localparam real ABOVE_BAND_DB = 16.0;
-  localparam real ABOVE_T2_DB = 14.9;
-  localparam real BAND_HIGH_DB = 14.35;
-  localparam real BAND_LOW_DB = 13.1;
-  localparam real BELOW_BAND_DB = 11.0;
+  // The tests below take intervals of 2^10 frames of the balanced signal. Its 16 R reads near 325 at 12.5 dB, 424 at
+  // 14.4 dB, 526 at 15.7 dB, 672 at 17 dB and 908 at 18.5 dB, with a deviation of about 3%. At hyst 15 the bands of
+  // t1, t2 and t3 run from 292 to 470, 362 to 582 and 474 to 764. The levels put the estimate above the band of t2 but
+  // below that of t3, on either side of t2 inside its band (above t1 on the low side), and below the band of t2 but
+  // above the low edge of that of t1. With hyst 0, ABOVE_T2_DB stays clear of t2 and t3 themselves.
+  localparam real ABOVE_BAND_DB = 17.0;
+  localparam real ABOVE_T2_DB = 15.8;
+  localparam real BAND_HIGH_DB = 15.7;
+  localparam real BAND_LOW_DB = 14.4;
+  localparam real BELOW_BAND_DB = 12.5;
   localparam int  INTERVAL = 1024;
 
   // Wait for the result of interval n, which ends at frame boundary, and check the automatic and the active class
@@ -1550,10 +1599,10 @@
       read_class(active, auto_class);
 
       // the dither crosses t2 itself
-      if (reaches(n - 1, 10, 402) != above_t2[n - 1])
+      if (reaches(n - 1, 10, thresh_default[2]) != above_t2[n - 1])
         report_error($sformatf("interval %0d: the estimate %s is on the wrong side of t2 for this test", n,
                                estimate_text(n - 1, 10)));
-      if (n > 1 && reaches(n - 1, 10, 402) != reaches(n - 2, 10, 402))
+      if (n > 1 && reaches(n - 1, 10, thresh_default[2]) != reaches(n - 2, 10, thresh_default[2]))
         plain_changes++;
       if (n > 1 && auto_class != previous) begin
         changes++;
@@ -1572,13 +1621,13 @@
   task automatic test_hyst_limits();
     int limit [7] = '{0, 4095, 0, 4095, 3700, 3600, 637};
 
-    start_hysteresis(15, 19.0);
+    start_hysteresis(15, 20.0);
     for (int j = 0; j < 7; j++)
       apb_write(thresh_address(j), 32'(limit[j]));
     for (int j = 0; j < 7; j++)
       expect_read(thresh_address(j), 32'(limit[j]), $sformatf("THRESH%0d", j));
 
-    // With no saturation 4095, 4095, 3700 and 3600 would be tested at 958, 958, 471 and 347 (17.8 to 13.4 dB).
+    // With no saturation 4095, 4095, 3700 and 3600 would be tested at 958, 958, 471 and 347, all below 16 R at 20 dB.
     wait_frame(INTERVAL);
     signal_kind = SIGNAL_CLEAN;
     expect_classes(1, 3, 3, "thresholds at 0 pass, the high ones stay at 4095");
@@ -1590,11 +1639,11 @@
     wait_frame(3 * INTERVAL);
     traffic_on = 1'b1;
     signal_kind = SIGNAL_BALANCED;
-    snr_db = 15.5;
+    snr_db = 16.0;
     expect_classes(3, 7, 7, "interval without accepted frames");
     expect_read(NVALID, 32'd0, "NVALID of an interval without accepted frames");
 
-    // t6 passes with its bit from the clean interval (at 518), and would not at 637 or 786 without it
+    // t6 passes with its bit from the clean interval (at 488), and would not at 637 or 786 without it
     wait_frame(4 * INTERVAL);
     signal_kind = SIGNAL_ZERO;
     expect_classes(4, 3, 3, "bits of the clean interval");
@@ -1607,26 +1656,26 @@
   endtask
 
   task automatic test_hyst_order();
-    int  order [7] = '{637, 160, 2536, 254, 1010, 402, 1600};
-    real level [5] = '{BAND_LOW_DB, ABOVE_BAND_DB, BAND_LOW_DB, 17.85, 10.0};
+    int  order [7] = '{619, 330, 2055, 381, 865, 472, 1291};
+    real level [5] = '{BAND_HIGH_DB, ABOVE_BAND_DB, BAND_LOW_DB, 18.5, BELOW_BAND_DB};
     int  expected [5] = '{2, 3, 3, 4, 2};
 
     start_hysteresis(15, level[0]);
     for (int j = 0; j < 7; j++)
       apb_write(thresh_address(j), 32'(order[j]));
 
-    // Each threshold keeps its own bit. A bit taken from the class count instead would pass t0 (637) in interval 2
-    // at 488.
+    // Each threshold keeps its own bit. A bit taken from the class count instead would pass t0 (619) in interval 2
+    // at 474.
     for (int n = 1; n <= 5; n++) begin
       wait_frame(INTERVAL * n);
       if (n < 5)
         snr_db = level[n];
       expect_classes(n, expected[n - 1], expected[n - 1], "thresholds out of order");
     end
-    if (reaches(2, 10, 402))
-      report_error("interval 3 reaches t5 (402) itself, so the hold is not tested");
-    if (reaches(4, 10, 254))
-      report_error("interval 5 reaches t3 (254) itself, so the hold is not tested");
+    if (reaches(2, 10, 472))
+      report_error("interval 3 reaches t5 (472) itself, so the hold is not tested");
+    if (reaches(4, 10, 381))
+      report_error("interval 5 reaches t3 (381) itself, so the hold is not tested");
   endtask
 
   task automatic test_hyst_change();
@@ -1661,9 +1710,9 @@
     snr_db = BAND_HIGH_DB;
     expect_classes(5, 3, 3, "above the band");
     wait_frame(5 * INTERVAL + 700);
-    apb_write(thresh_address(2), 32'd520);
-    expect_classes(6, 3, 3, "t2 raised to 520 with its bit set");
-    if (reaches(5, 10, 520))
+    apb_write(thresh_address(2), 32'd600);
+    expect_classes(6, 3, 3, "t2 raised to 600 with its bit set");
+    if (reaches(5, 10, 600))
       report_error("interval 6 reaches the new t2 itself, so the hold is not tested");
   endtask
 
@@ -1710,14 +1759,14 @@
     poll_status(32'h177, 32'h100, 12, "ready with the classes cleared");
     expect_read(CTRL, ctrl_word(1, 1, 0, 10, 15), "CTRL.hyst after the reset of clk_dsp");
 
-    // the cleared bits raise t2 to 496 for the first decision, frames counted afresh
+    // the cleared bits raise t2 to 582 for the first decision, frames counted afresh
     for (int n = 0; n < BUCKETS; n++) begin
       bucket_nv[n] = 0;
       bucket_s2[n] = 0;
       bucket_s4[n] = 0;
     end
     expect_classes(1, 2, 2, "in the band above t2 after the reset");
-    if (!reaches(0, 10, 402))
+    if (!reaches(0, 10, thresh_default[2]))
       report_error("the first interval after the reset does not reach t2 itself, so the cleared bits are not tested");
   endtask
 
@@ -1779,7 +1828,7 @@
       passed = '0;
       return 0;
     end
-    if (128'sd32 * g >= 128'sd174 * 128'(a * a)) begin
+    if (128'sd32 * g >= 128'sd188 * 128'(a * a)) begin
       passed = '1;
       return 7;
     end
@@ -1790,7 +1839,7 @@
         u = 128'(t - t * hyst / 64);
       else
         u = 128'(t + t * hyst / 64 > 4095 ? 4095 : t + t * hyst / 64);
-      passed[j] = 128'sd32 * g * (128'sd16 + u) * (128'sd16 + u) >= 128'sd174 * u * u * 128'(a * a);
+      passed[j] = 128'sd32 * g * (128'sd16 + u) * (128'sd16 + u) >= 128'sd188 * u * u * 128'(a * a);
       count += int'(passed[j]);
     end
     return count;
@@ -2059,6 +2108,124 @@
       report_error("TSI stayed below 2^32");
   endtask
 
+  // RESET BETWEEN TWO EDGES
+  // dr_valid as the derotator takes it at each rising edge of clk_dsp
+  logic derotator_valid [2];
+
+  always @(posedge clk_dsp) begin
+    derotator_valid[0] <= dut_dr_valid;
+    derotator_valid[1] <= model_dr_valid;
+  end
+
+  task automatic wait_valid_run(input int length, input string what);
+    int run;
+    int waited;
+    run = 0;
+    waited = 0;
+    while (run < length) begin
+      @(negedge clk_dsp);
+      run = (dut_dr_valid === 1'b1) ? run + 1 : 0;
+      waited++;
+      if (waited > length + 1000) begin
+        report_error($sformatf("dr_valid never stayed 1 for %0d cycles %s", length, what));
+        return;
+      end
+    end
+  endtask
+
+  function automatic void expect_valid(input logic dut_value, input logic model_value, input logic expected,
+                                      input string when);
+    if (dut_value !== expected)
+      report_error($sformatf("%s dr_valid is %b %s, expected %b", stream_name[0], dut_value, when, expected));
+    if (model_value !== expected)
+      report_error($sformatf("%s dr_valid is %b %s, expected %b", stream_name[1], model_value, when, expected));
+  endfunction
+
+  // Each fall lands in its own tenth of the cycle, so that the eight cover both halves. The tenth around the falling
+  // edge is left out, because a fall there would race the bench's own sampling at that edge.
+  task automatic test_reset_edge();
+    localparam int RESETS = 8;
+    realtime edge_time;
+    real     fraction;
+    int      low_cycles;
+
+    start_up(ctrl_word(1, 1, 0, 10));
+    signal_kind = SIGNAL_CLEAN;
+    traffic_on = 1'b1;
+    wait_valid_run(300, "before the first reset");
+
+    for (int k = 0; k < RESETS; k++) begin
+      fraction = 0.05 + 0.1 * (real'(k) + signal_uniform()) + (k >= RESETS / 2 ? 0.1 : 0.0);
+      @(posedge clk_dsp);
+      edge_time = $realtime;
+      #(fraction * period_ns);
+      expect_valid(dut_dr_valid, model_dr_valid, 1'b1, "as rst_dsp_n falls");
+      rst_dsp_n = 1'b0;
+      note_dsp_reset();
+      reset_asserted_at = $realtime;
+      $display("reset %0d: rst_dsp_n falls %0.3f ns after a rising edge of clk_dsp", k, $realtime - edge_time);
+
+      #0.001;
+      expect_valid(dut_dr_valid, model_dr_valid, 1'b0, "1 ps after rst_dsp_n fell");
+      #(edge_time + period_ns - 0.005 - $realtime);
+      expect_valid(dut_dr_valid, model_dr_valid, 1'b0, "5 ps before the next rising edge");
+      @(posedge clk_dsp);
+      @(negedge clk_dsp);
+      expect_valid(derotator_valid[0], derotator_valid[1], 1'b0, "as taken at the next rising edge");
+
+      low_cycles = 3 + int'(signal_bits() % 6);
+      wait_cycles(low_cycles - 2);
+      release_dsp_reset();
+      wait_valid_run(100, $sformatf("after reset %0d", k));
+    end
+  endtask
+
+  // CLASS AGAINST THE CARRIER PHASE
+  // One Es/N0 for each interval of 2^11 frames. Level k lies between the Es/N0 of the default thresholds t(k-1) and
+  // tk, so its class is k.
+  localparam int SNR_LEVELS = 8;
+  localparam int SNR_INTERVAL = 2048;
+  real snr_level_db [SNR_LEVELS] = '{8.0, 11.0, 13.0, 15.0, 17.0, 19.0, 21.0, 24.0};
+
+  // start_up writes CTRL while clk_dsp is in reset, so the clk_dsp copy holds exponent 11 in cycle T = 0 and the first
+  // interval ends at frame 2^11 like the others.
+  task automatic run_snr_levels(input real phase, input real turns_per_symbol);
+    int active;
+    int auto_class;
+
+    start_up(ctrl_word(1, 1, 0, 11));
+    watchdog_due = $realtime + WATCHDOG_NS + real'(SNR_LEVELS * SNR_INTERVAL) * period_ns;
+    carrier = phase;
+    slope = turns_per_symbol;
+    snr_db = snr_level_db[0];
+    for (int k = 1; k < SNR_LEVELS; k++) begin
+      snr_from[k] = k * SNR_INTERVAL;
+      snr_of[k] = snr_level_db[k];
+    end
+    traffic_on = 1'b1;
+
+    for (int n = 1; n <= SNR_LEVELS; n++) begin
+      wait_frame(n * SNR_INTERVAL + 560);
+      poll_intcnt(n, 10);
+      read_class(active, auto_class);
+      $display("interval %0d at %0.0f dB: automatic class %0d, estimate %s", n, snr_level_db[n - 1], auto_class,
+               estimate_text(2 * (n - 1), 11));
+      if (auto_class < n - 2 || auto_class > n)
+        report_error($sformatf("automatic class %0d at Es/N0 %0.0f dB, expected %0d within one", auto_class,
+                               snr_level_db[n - 1], n - 1));
+    end
+  endtask
+
+  task automatic test_snr_turned();
+    run_snr_levels(30.0 / 360.0, 0.0);
+  endtask
+
+  // 255 turns in each interval of 2^18 symbols. The count is odd, so the statistics symbol of every tile meets each
+  // multiple of 2^-11 turn once in an interval.
+  task automatic test_snr_spin();
+    run_snr_levels(0.0, 255.0 / 262144.0);
+  endtask
+
   // PER-TEST STATE
   function automatic void reset_test_state(input int run_seed);
     signal_state = mix64(64'(run_seed) * 64'd7919 + 64'd17);
@@ -2082,6 +2249,7 @@
     rebase_request = 1'b1;
     kind_from = '{NEVER, NEVER, NEVER, NEVER};
     kind_of = '{SIGNAL_QAM, SIGNAL_QAM, SIGNAL_QAM, SIGNAL_QAM};
+    snr_from = '{NEVER, NEVER, NEVER, NEVER, NEVER, NEVER, NEVER, NEVER};
     pattern_from = NEVER;
     long_gap_from = NEVER;
     long_gap_to = NEVER;
@@ -2121,6 +2289,8 @@
       bucket_s2[n] = 0;
       bucket_s4[n] = 0;
     end
+    held_sample = '{default: 0};
+    mirror_frame = '{default: -1};
   endfunction
 
   // MAIN
@@ -2174,6 +2344,9 @@
         "hyst_sparse": test_hyst_sparse();
         "engine_start": test_engine_start();
         "increment_sum": test_increment_sum();
+        "reset_edge": test_reset_edge();
+        "snr_turned": test_snr_turned();
+        "snr_spin": test_snr_spin();
         default: report_error($sformatf("unknown test %s", test_name));
       endcase
 
