diff -ruN a/tb/isabela_cpr_tb.sv b/tb/isabela_cpr_tb.sv
--- a/tb/isabela_cpr_tb.sv	2026-12-20 14:55:04.946070314 +0000
+++ b/tb/isabela_cpr_tb.sv	2026-12-20 14:55:04.949015870 +0000
@@ -144,8 +144,13 @@
 
   always @(posedge clk_dsp) cycle <= cycle + 1;
 
+  // Each test moves the deadline to WATCHDOG_NS after its own start.
+  realtime watchdog_due = WATCHDOG_NS;
+
   initial begin
     #(WATCHDOG_NS);
+    while (watchdog_due - $realtime > 0.001)
+      #(watchdog_due - $realtime);
     $display("ERROR watchdog: run still going at %0.1f ns", $realtime);
     $display("BENCH FAIL");
     $finish;
@@ -216,7 +221,7 @@
   endfunction
 
   // STIMULUS SETTINGS
-  typedef enum int {SIGNAL_QAM, SIGNAL_CLEAN, SIGNAL_NOISE, SIGNAL_ZERO} signal_t;
+  typedef enum int {SIGNAL_QAM, SIGNAL_CLEAN, SIGNAL_NOISE, SIGNAL_ZERO, SIGNAL_BALANCED} signal_t;
   typedef enum int {GAPS_NONE, GAPS_17, GAPS_BY_FRAME} gaps_t;
 
   signal_t signal_kind = SIGNAL_QAM;
@@ -225,6 +230,7 @@
   int      traffic_from = 0;          // first frame number that may carry traffic
   real     snr_db = 25.0;             // Es/N0 per polarization
   real     slope = 0.0;               // frequency offset, turns per symbol
+  real     block_step = 0.0;          // phase step at the start of every block, turns
   real     wiener = 0.0;              // phase noise deviation, turns per symbol
   real     carrier = 0.0;             // carrier phase in turns, unwrapped
   bit      carrier_in_gaps = 1'b0;    // empty cycles use up symbols of the carrier
@@ -312,6 +318,8 @@
           if (wiener > 0.0)
             carrier += wiener * signal_gauss();
           carrier += slope;
+          if (s % 4 == 0)
+            carrier += block_step;
           bits = signal_bits();
           cosine = $cos(TWO_PI * carrier);
           sine = $sin(TWO_PI * carrier);
@@ -338,6 +346,15 @@
           for (int k = 0; k < 4; k++)
             sample[k] = quantise(NOISE_ONLY_SIGMA * signal_gauss());
         end
+        // the points of the clean signal with noise at snr_db, so that only the noise spreads the estimate
+        SIGNAL_BALANCED: begin
+          point = ((frame >> 1) + s) & 15;
+          sample[0] = quantise(level(point) + sigma * signal_gauss());
+          sample[1] = quantise(level(point >> 2) + sigma * signal_gauss());
+          point = ((frame >> 1) + s + 5) & 15;
+          sample[2] = quantise(level(point) + sigma * signal_gauss());
+          sample[3] = quantise(level(point >> 2) + sigma * signal_gauss());
+        end
         default: begin
           for (int k = 0; k < 4; k++)
             sample[k] = 0;
@@ -546,9 +563,10 @@
   real   worst_frame [2] = '{0.0, 0.0};
 
   // statistics of accepted frames by interval, intervals of 2^10 frames
-  longint bucket_nv [8];
-  longint bucket_s2 [8];
-  longint bucket_s4 [8];
+  localparam int BUCKETS = 64;
+  longint bucket_nv [BUCKETS];
+  longint bucket_s2 [BUCKETS];
+  longint bucket_s4 [BUCKETS];
 
   function automatic real magnitude(input real value);
     return value < 0.0 ? -value : value;
@@ -659,7 +677,7 @@
       valid_count[n]++;
       if (hist_track[h] && hist_kind[(h + DEPTH - 1) % DEPTH] == hist_kind[h] && hist_kind[(h + 1) % DEPTH] == hist_kind[h])
         track(n, h, phase);
-      if (n == 0 && hist_frame[h] >= 0 && hist_frame[h] < 8192) begin
+      if (n == 0 && hist_frame[h] >= 0 && hist_frame[h] < 1024 * BUCKETS) begin
         bucket_nv[hist_frame[h] >> 10]++;
         bucket_s2[hist_frame[h] >> 10] += hist_p2[h];
         bucket_s4[hist_frame[h] >> 10] += hist_p4[h];
@@ -711,6 +729,7 @@
   // APB MASTER
   real apb_free_time = -1.0;
   real reset_asserted_at = 0.0;
+  logic [31:0] release_read;
 
   task automatic apb_begin(input bit write, input logic [11:0] address, input logic [31:0] data);
     if ($realtime != apb_free_time) begin
@@ -813,8 +832,9 @@
                                 '{63, 52, 40, 30, 22}, '{63, 46, 32, 20, 0}, '{63, 40, 24, 12, 0},
                                 '{63, 32, 14, 0, 0}, '{63, 20, 0, 0, 0}};
 
-  function automatic logic [31:0] ctrl_word(input bit enable, input bit automatic_class, input int manual, input int exponent);
-    return {19'h0, 5'(exponent), 1'b0, 3'(manual), 2'b00, automatic_class, enable};
+  function automatic logic [31:0] ctrl_word(input bit enable, input bit automatic_class, input int manual, input int exponent,
+                                            input int hyst = 0);
+    return {12'h0, 4'(hyst), 3'h0, 5'(exponent), 1'b0, 3'(manual), 2'b00, automatic_class, enable};
   endfunction
 
   function automatic logic [31:0] row_word(input int w0, input int w1, input int w2, input int w3, input int w4);
@@ -958,6 +978,53 @@
     $display("interval from frame %0d: NV %0d TS2 %0d TS4 %0d TSI %0d", 1024 * first, nv, s2, s4, si);
   endtask
 
+  // Terms of the class decision over the interval of 2^exponent frames that starts with bucket first, from the frames
+  // that were accepted
+  function automatic void interval_terms(input int first, input int exponent, output longint a, output longint f,
+                                         output longint c);
+    longint nv;
+    longint s2;
+    longint s4;
+    nv = 0;
+    s2 = 0;
+    s4 = 0;
+    for (int n = first; n < first + (1 << (exponent - 10)); n++) begin
+      nv += bucket_nv[n];
+      s2 += bucket_s2[n];
+      s4 += bucket_s4[n];
+    end
+    a = s2 >> (exponent + 4);
+    f = nv >> (exponent - 10);
+    c = s4 >> (exponent + 4);
+  endfunction
+
+  // whether the estimate of that interval reaches threshold t itself, as it would with hyst 0
+  function automatic bit reaches(input int first, input int exponent, input int t);
+    longint a;
+    longint f;
+    longint c;
+    logic signed [127:0] g;
+    logic signed [127:0] u;
+    interval_terms(first, exponent, a, f, c);
+    g = 128'(16 * a * a - c * f);
+    u = 128'(t);
+    return 128'sd32 * g * (128'sd16 + u) * (128'sd16 + u) >= 128'sd174 * u * u * 128'(a * a);
+  endfunction
+
+  function automatic string estimate_text(input int first, input int exponent);
+    longint a;
+    longint f;
+    longint c;
+    real root;
+    interval_terms(first, exponent, a, f, c);
+    if (a == 0 || 16 * a * a < c * f)
+      return "no estimate";
+    root = $sqrt(32.0 * real'(16 * a * a - c * f));
+    if (root >= $sqrt(174.0) * real'(a))
+      return "no noise";
+    return $sformatf("%0.2f dB", 10.0 * $log10(root / ($sqrt(174.0) * real'(a) - root)));
+  endfunction
+
   // TESTS
   task automatic test_workload();
     int active_a;
@@ -1057,7 +1124,9 @@
     logic error;
     real edge_time;
     apb_begin(1'b0, address, 32'h0);
-    edge_time = pclk_rise + 10.0;
+    // The access completes at the next rising pclk edge, and apb_finish takes its data at the falling edge before
+    // it, so the release goes ahead of that falling edge.
+    edge_time = pclk_rise + 5.0;
     if (length > 0) begin
       while (edge_time - $realtime > (real'(length) + 1.5) * period_ns)
         @(negedge clk_dsp);
@@ -1073,9 +1142,10 @@
       report_error("could not place the release of rst_dsp_n before the APB edge");
     rst_dsp_n = 1'b1;
     note_dsp_release();
-    $display("rst_dsp_n low for %0.3f ns, released %0.3f ns before the pclk edge that completes the read of 0x%03h",
+    $display("rst_dsp_n low for %0.3f ns, released %0.3f ns before the read data of 0x%03h is taken",
              $realtime - reset_asserted_at, edge_time - $realtime, address);
     apb_finish(data, error);
+    release_read = data;
   endtask
 
   task automatic test_reset_apb();
@@ -1328,7 +1398,7 @@
 
     // every field all ones and all zeros
     apb_write(CTRL, 32'hFFFF_FFFF);
-    expect_read(CTRL, 32'h0000_1073, "CTRL all ones, exponent lowered to 16");
+    expect_read(CTRL, 32'h000F_1073, "CTRL all ones, exponent lowered to 16");
     apb_write(CTRL, 32'h0000_0000);
     expect_read(CTRL, 32'h0000_0A00, "CTRL all zeros, exponent raised to 10");
     apb_write(CTRL, ctrl_word(1, 1, 5, 9));
@@ -1421,44 +1491,700 @@
     poll_status(32'h77, 32'h00, 10, "class 0 for noise only");
   endtask
 
-  // MAIN
-  string test_name;
-  int seed;
+  // HYSTERESIS
+  // The tests below take intervals of 2^10 frames of the balanced signal. Its estimate reads within 0.4 dB of snr_db
+  // from 13 to 19 dB and 1 dB above it at 11 dB, with a deviation of 0.15 dB near 14 dB and 0.3 dB near 16 dB. The
+  // levels put it above the band of t2 at hyst 15 (12.84 to 14.91 dB) but below that of t3 (16.91 dB), in the band on
+  // either side of t2 (14 dB), and below the band. With hyst 0, ABOVE_T2_DB stays clear of t2 and t3 themselves.
+  localparam real ABOVE_BAND_DB = 16.0;
+  localparam real ABOVE_T2_DB = 14.9;
+  localparam real BAND_HIGH_DB = 14.35;
+  localparam real BAND_LOW_DB = 13.1;
+  localparam real BELOW_BAND_DB = 11.0;
+  localparam int  INTERVAL = 1024;
+
+  // Wait for the result of interval n, which ends at frame boundary, and check the automatic and the active class
+  task automatic check_classes(input int n, input int boundary, input int exponent, input int automatic_class,
+                               input int active, input string what);
+    wait_frame(boundary + 560);
+    poll_intcnt(n, 10);
+    poll_status(32'h77, 32'((automatic_class << 4) | active), 10, what);
+    $display("interval %0d: estimate %s, %s", n, estimate_text((boundary >> 10) - (1 << (exponent - 10)), exponent),
+             what);
+  endtask
+
+  task automatic expect_classes(input int n, input int automatic_class, input int active, input string what);
+    check_classes(n, INTERVAL * n, 10, automatic_class, active, what);
+  endtask
+
+  task automatic start_hysteresis(input int hyst, input real level);
+    start_up(ctrl_word(1, 1, 0, 10, hyst));
+    expect_read(CTRL, ctrl_word(1, 1, 0, 10, hyst), "CTRL.hyst after the start");
+    signal_kind = SIGNAL_BALANCED;
+    snr_db = level;
+    traffic_from = 40;
+    traffic_on = 1'b1;
+  endtask
 
-  initial begin
-    if (!$value$plusargs("test=%s", test_name))
-      test_name = "workload";
-    if (!$value$plusargs("seed=%d", seed))
-      seed = 1;
-    signal_state = mix64(64'(seed) * 64'd7919 + 64'd17);
+  task automatic test_hyst_dither();
+    real level [7] = '{ABOVE_BAND_DB, BAND_LOW_DB, BAND_HIGH_DB, BAND_LOW_DB, BELOW_BAND_DB, BAND_HIGH_DB, ABOVE_BAND_DB};
+    bit  above_t2 [7] = '{1, 0, 1, 0, 0, 1, 1};
+    int  expected [7] = '{3, 3, 3, 3, 2, 2, 3};
+    int  active;
+    int  auto_class;
+    int  previous;
+    int  changes;
+    int  held_changes;
+    int  plain_changes;
+
+    start_hysteresis(15, level[0]);
+    previous = 0;
+    changes = 0;
+    held_changes = 0;
+    plain_changes = 0;
+    for (int n = 1; n <= 7; n++) begin
+      wait_frame(INTERVAL * n);
+      if (n < 7)
+        snr_db = level[n];
+      expect_classes(n, expected[n - 1], expected[n - 1], $sformatf("snr_db %0.2f", level[n - 1]));
+      read_class(active, auto_class);
+
+      // the dither crosses t2 itself
+      if (reaches(n - 1, 10, 402) != above_t2[n - 1])
+        report_error($sformatf("interval %0d: the estimate %s is on the wrong side of t2 for this test", n,
+                               estimate_text(n - 1, 10)));
+      if (n > 1 && reaches(n - 1, 10, 402) != reaches(n - 2, 10, 402))
+        plain_changes++;
+      if (n > 1 && auto_class != previous) begin
+        changes++;
+        if (n <= 4)
+          held_changes++;
+      end
+      previous = auto_class;
+    end
+    $display("class changes: %0d with hyst 15, %0d at t2 itself", changes, plain_changes);
+    if (held_changes != 0)
+      report_error($sformatf("the class changed %0d times while the estimate dithered around t2", held_changes));
+    if (changes != 2)
+      report_error($sformatf("the class changed %0d times, expected 2", changes));
+  endtask
+
+  task automatic test_hyst_limits();
+    int limit [7] = '{0, 4095, 0, 4095, 3700, 3600, 637};
+
+    start_hysteresis(15, 19.0);
+    for (int j = 0; j < 7; j++)
+      apb_write(thresh_address(j), 32'(limit[j]));
+    for (int j = 0; j < 7; j++)
+      expect_read(thresh_address(j), 32'(limit[j]), $sformatf("THRESH%0d", j));
+
+    // With no saturation 4095, 4095, 3700 and 3600 would be tested at 958, 958, 471 and 347 (17.8 to 13.4 dB).
+    wait_frame(INTERVAL);
+    signal_kind = SIGNAL_CLEAN;
+    expect_classes(1, 3, 3, "thresholds at 0 pass, the high ones stay at 4095");
+
+    // an interval with no accepted frame keeps the class and the bits
+    wait_frame(2 * INTERVAL);
+    traffic_on = 1'b0;
+    expect_classes(2, 7, 7, "clean signal");
+    wait_frame(3 * INTERVAL);
+    traffic_on = 1'b1;
+    signal_kind = SIGNAL_BALANCED;
+    snr_db = 15.5;
+    expect_classes(3, 7, 7, "interval without accepted frames");
+    expect_read(NVALID, 32'd0, "NVALID of an interval without accepted frames");
+
+    // t6 passes with its bit from the clean interval (at 518), and would not at 637 or 786 without it
+    wait_frame(4 * INTERVAL);
+    signal_kind = SIGNAL_ZERO;
+    expect_classes(4, 3, 3, "bits of the clean interval");
+    if (reaches(3, 10, 637))
+      report_error("interval 4 reaches t6 (637) itself, so the kept bits are not tested");
+    wait_frame(5 * INTERVAL);
+    signal_kind = SIGNAL_BALANCED;
+    expect_classes(5, 0, 0, "zero input");
+    expect_classes(6, 2, 2, "bits cleared by zero input");
+  endtask
+
+  task automatic test_hyst_order();
+    int  order [7] = '{637, 160, 2536, 254, 1010, 402, 1600};
+    real level [5] = '{BAND_LOW_DB, ABOVE_BAND_DB, BAND_LOW_DB, 17.85, 10.0};
+    int  expected [5] = '{2, 3, 3, 4, 2};
+
+    start_hysteresis(15, level[0]);
+    for (int j = 0; j < 7; j++)
+      apb_write(thresh_address(j), 32'(order[j]));
+
+    // Each threshold keeps its own bit. A bit taken from the class count instead would pass t0 (637) in interval 2
+    // at 488.
+    for (int n = 1; n <= 5; n++) begin
+      wait_frame(INTERVAL * n);
+      if (n < 5)
+        snr_db = level[n];
+      expect_classes(n, expected[n - 1], expected[n - 1], "thresholds out of order");
+    end
+    if (reaches(2, 10, 402))
+      report_error("interval 3 reaches t5 (402) itself, so the hold is not tested");
+    if (reaches(4, 10, 254))
+      report_error("interval 5 reaches t3 (254) itself, so the hold is not tested");
+  endtask
+
+  task automatic test_hyst_change();
+    start_hysteresis(0, ABOVE_T2_DB);
+
+    // hyst 15 written in the middle of interval 2 applies to its decision, with the bits decided at hyst 0
+    wait_frame(INTERVAL);
+    snr_db = BAND_LOW_DB;
+    expect_classes(1, 3, 3, "above t2 at hyst 0");
+    wait_frame(INTERVAL + 700);
+    apb_write(CTRL, ctrl_word(1, 1, 0, 10, 15));
+    expect_read(CTRL, ctrl_word(1, 1, 0, 10, 15), "CTRL.hyst 15");
+
+    // hyst 0 written after the decision of interval 2 started applies from interval 3
+    wait_frame(2 * INTERVAL + 250);
+    apb_write(CTRL, ctrl_word(1, 1, 0, 10, 0));
+    expect_read(CTRL, ctrl_word(1, 1, 0, 10, 0), "CTRL.hyst 0");
+    expect_classes(2, 3, 3, "hyst 15 in the decision of interval 2");
+    wait_frame(3 * INTERVAL);
+    snr_db = BAND_HIGH_DB;
+    expect_classes(3, 2, 2, "hyst 0 in the decision of interval 3");
+
+    // hyst 15 written after interval 4 ended reaches the clk_dsp side before cycle B4 + 100
+    wait_frame(4 * INTERVAL);
+    snr_db = ABOVE_BAND_DB;
+    wait_frame(4 * INTERVAL + 20);
+    apb_write(CTRL, ctrl_word(1, 1, 0, 10, 15));
+    expect_classes(4, 2, 2, "hyst 15 written just after the end of interval 4");
+
+    // a new t2 keeps its passed bit
+    wait_frame(5 * INTERVAL);
+    snr_db = BAND_HIGH_DB;
+    expect_classes(5, 3, 3, "above the band");
+    wait_frame(5 * INTERVAL + 700);
+    apb_write(thresh_address(2), 32'd520);
+    expect_classes(6, 3, 3, "t2 raised to 520 with its bit set");
+    if (reaches(5, 10, 520))
+      report_error("interval 6 reaches the new t2 itself, so the hold is not tested");
+  endtask
+
+  task automatic test_hyst_manual();
+    start_hysteresis(15, ABOVE_BAND_DB);
+
+    // the automatic decision goes on in manual mode
+    wait_frame(INTERVAL);
+    snr_db = BAND_LOW_DB;
+    expect_classes(1, 3, 3, "above the band");
+    wait_frame(INTERVAL + 700);
+    apb_write(CTRL, ctrl_word(1, 0, 6, 10, 15));
+    expect_read(CTRL, ctrl_word(1, 0, 6, 10, 15), "CTRL manual class 6 with hyst 15");
+    wait_frame(2 * INTERVAL);
+    snr_db = BELOW_BAND_DB;
+    expect_classes(2, 3, 6, "automatic class held in manual mode");
+    wait_frame(3 * INTERVAL);
+    snr_db = BAND_HIGH_DB;
+    expect_classes(3, 2, 6, "automatic class below the band in manual mode");
+
+    // back to automatic mode from the state of the last decision
+    wait_frame(3 * INTERVAL + 700);
+    apb_write(CTRL, ctrl_word(1, 1, 6, 10, 15));
+    poll_status(32'h77, 32'h22, 10, "class 2 on the return to automatic mode");
+    wait_frame(4 * INTERVAL);
+    snr_db = ABOVE_BAND_DB;
+    expect_classes(4, 2, 2, "in the band with the bits decided in manual mode");
+    expect_classes(5, 3, 3, "above the band");
+  endtask
+
+  task automatic test_hyst_reset_dsp();
+    start_hysteresis(15, ABOVE_BAND_DB);
+    wait_frame(INTERVAL);
+    expect_classes(1, 3, 3, "above the band");
+
+    // reset in mid-traffic, CTRL read in the first cycle after it
+    wait_frame(INTERVAL + 700);
+    assert_dsp_reset();
+    wait_cycles(60);
+    snr_db = BAND_HIGH_DB;
+    release_with_access(CTRL, 0);
+    if (release_read !== ctrl_word(1, 1, 0, 10, 15))
+      report_error($sformatf("CTRL read 0x%08h as rst_dsp_n was released, expected hyst 15 kept", release_read));
+    poll_status(32'h177, 32'h100, 12, "ready with the classes cleared");
+    expect_read(CTRL, ctrl_word(1, 1, 0, 10, 15), "CTRL.hyst after the reset of clk_dsp");
+
+    // the cleared bits raise t2 to 496 for the first decision, frames counted afresh
+    for (int n = 0; n < BUCKETS; n++) begin
+      bucket_nv[n] = 0;
+      bucket_s2[n] = 0;
+      bucket_s4[n] = 0;
+    end
+    expect_classes(1, 2, 2, "in the band above t2 after the reset");
+    if (!reaches(0, 10, 402))
+      report_error("the first interval after the reset does not reach t2 itself, so the cleared bits are not tested");
+  endtask
+
+  // Pulse presetn with a read of CTRL set up in the first pclk cycle after it
+  task automatic pulse_apb_reset(input string what);
+    logic [31:0] data;
+    logic error;
+    @(posedge pclk);
+    #3.0;
+    presetn = 1'b0;
+    repeat (3) @(posedge pclk);
+    #1.0;
+    presetn = 1'b1;
+    apb_free_time = $realtime;
+    apb_begin(1'b0, CTRL, 32'h0);
+    apb_finish(data, error);
+    if (data !== CTRL_DEFAULT || error !== 1'b0)
+      report_error($sformatf("%s: first read of CTRL gave 0x%08h (pslverr %b), expected hyst 0", what, data, error));
+  endtask
+
+  task automatic test_hyst_reset_apb();
+    start_hysteresis(15, ABOVE_BAND_DB);
+    wait_frame(INTERVAL);
+    snr_db = BAND_LOW_DB;
+    expect_classes(1, 3, 3, "above the band");
+
+    // The defaults take hyst 0 to the clk_dsp side, and their exponent of 12 makes interval 3 end at frame 6144.
+    wait_frame(INTERVAL + 700);
+    pulse_apb_reset("first reset of the APB side");
+    wait_frame(2 * INTERVAL);
+    snr_db = ABOVE_T2_DB;
+    expect_classes(2, 2, 2, "in the band below t2 with hyst 0 from the defaults");
+    apb_write(CTRL, ctrl_word(1, 1, 0, 10, 0));
+
+    // bits kept through the reset and hyst 15 written again at once
+    wait_frame(6144);
+    snr_db = BAND_LOW_DB;
+    check_classes(3, 6144, 12, 3, 3, "above t2 at hyst 0");
+    wait_frame(6144 + 700);
+    pulse_apb_reset("second reset of the APB side");
+    apb_write(CTRL, ctrl_word(1, 1, 0, 10, 15));
+    expect_read(CTRL, ctrl_word(1, 1, 0, 10, 15), "CTRL.hyst written after the APB reset");
+    check_classes(4, 7168, 10, 3, 3, "in the band below t2 with the bits kept");
+  endtask
+
+  // Class that the decision gives interval first at the default thresholds with bits p0 to p6, and the bits it writes
+  function automatic int decide_class(input int first, input int exponent, input int hyst, input logic [6:0] bits,
+                                      output logic [6:0] passed);
+    longint a;
+    longint f;
+    longint c;
+    int     t;
+    int     count;
+    logic signed [127:0] g;
+    logic signed [127:0] u;
+    interval_terms(first, exponent, a, f, c);
+    g = 128'(16 * a * a - c * f);
+    if (a == 0 || g < 0) begin
+      passed = '0;
+      return 0;
+    end
+    if (128'sd32 * g >= 128'sd174 * 128'(a * a)) begin
+      passed = '1;
+      return 7;
+    end
+    count = 0;
+    for (int j = 0; j < 7; j++) begin
+      t = thresh_default[j];
+      if (bits[j])
+        u = 128'(t - t * hyst / 64);
+      else
+        u = 128'(t + t * hyst / 64 > 4095 ? 4095 : t + t * hyst / 64);
+      passed[j] = 128'sd32 * g * (128'sd16 + u) * (128'sd16 + u) >= 128'sd174 * u * u * 128'(a * a);
+      count += int'(passed[j]);
+    end
+    return count;
+  endfunction
+
+  task automatic test_hyst_sparse();
+    logic [6:0] bits;
+    logic [6:0] unused;
+    int     first_class;
+    int     sparse_class;
+    int     kept_class;
+    int     ones_class;
+    longint nv;
+    longint a;
+    longint f;
+    longint c;
+
+    // Interval 1 at 2^10 frames sets the bits. Intervals of 2^12 frames all through would outlast the watchdog,
+    // so only the sparse interval 2 takes exponent 12 and interval 3 returns to 10.
+    start_hysteresis(15, BAND_HIGH_DB);
+    wait_frame(700);
+    apb_write(CTRL, ctrl_word(1, 1, 0, 12, 15));
+    wait_frame(INTERVAL - 8);
+    traffic_on = 1'b0;
+    wait_frame(INTERVAL + 40);
+    first_class = decide_class(0, 10, 15, 7'h00, bits);
+    if (first_class == decide_class(0, 10, 15, 7'h7F, unused))
+      report_error("interval 1 lies outside the band of every threshold, so its bits are not tested");
+    expect_classes(1, first_class, first_class, "in the band of t2 with the bits cleared");
+    $display("bits after interval 1: %07b", bits);
+
+    // three accepted frames in interval 2, so F = NV >> 2 is 0
+    wait_frame(INTERVAL + 700);
+    apb_write(CTRL, ctrl_word(1, 1, 0, 10, 15));
+    wait_frame(3000);
+    traffic_on = 1'b1;
+    wait_cycles(3);
+    traffic_on = 1'b0;
+    wait_frame(3100);
+    nv = 0;
+    for (int n = 1; n < 5; n++)
+      nv += bucket_nv[n];
+    interval_terms(1, 12, a, f, c);
+    if (nv == 0 || f != 0)
+      report_error($sformatf("interval 2 has NV %0d and F %0d, expected NV of 1 to 3 and F = 0", nv, f));
+    if (a == 0)
+      report_error("interval 2 has A = 0, so its class does not show the rule of release 1.0");
+    sparse_class = (a == 0) ? 0 : 7;
+    wait_frame(5 * INTERVAL);
+    traffic_on = 1'b1;
+    check_classes(2, 5 * INTERVAL, 12, sparse_class, sparse_class, "F = 0 decided as in release 1.0");
+    check_interval(1, 4, "interval with F = 0");
+
+    // the bits of interval 1 hold t2 above the estimate, where all-ones bits would pass it
+    wait_frame(6 * INTERVAL + 40);
+    kept_class = decide_class(5, 10, 15, bits, unused);
+    ones_class = decide_class(5, 10, 15, 7'h7F, unused);
+    $display("interval 3: class %0d with the bits of interval 1, %0d with every bit set", kept_class, ones_class);
+    if (kept_class == ones_class)
+      report_error("interval 3 gives the same class with every bit set, so the kept bits are not tested");
+    check_classes(3, 6 * INTERVAL, 10, kept_class, kept_class, "bits of interval 1 kept through F = 0");
+  endtask
+
+  // CONFIGURATION COPY OF THE MODEL
+  // Cycle M of the bench starts at the rising edge of clk_dsp that sets cycle to M.
+  realtime dsp_rise = 0.0;
+  realtime request_time = -1.0;
+  logic    request_before = 1'b0;
+  int      copy_cycle = -1;
+  longint  copy_frame = -1;
+  logic [$bits(model.u_control.dsp_cfg)-1:0] copy_before;
+
+  always @(posedge clk_dsp)
+    dsp_rise = $realtime;
+
+  always @(posedge pclk) begin
+    #0.5;
+    if (model.u_control.cfg_req !== request_before)
+      request_time = $realtime - 0.5;
+    request_before = model.u_control.cfg_req;
+  end
+
+  always @(negedge clk_dsp) begin
+    if (model.u_control.dsp_cfg !== copy_before) begin
+      copy_cycle = cycle;
+      copy_frame = model.u_control.frame_index;
+    end
+    copy_before = model.u_control.dsp_cfg;
+  end
+
+  // First cycle that starts after time, counted from the last rising edge of clk_dsp
+  function automatic int cycle_after(input realtime time_ns);
+    return cycle + int'($floor((time_ns - dsp_rise) / period_ns)) + 1;
+  endfunction
+
+  function automatic realtime rise_of(input int target);
+    return dsp_rise + real'(target - cycle) * period_ns;
+  endfunction
+
+  // Pick the pclk edge whose request toggle makes the copy land in cycle target, after the given number of clk_dsp
+  // edges. The edge must clear the clk_dsp edges by 0.1 ns, so that neither simulator nor model meets a race.
+  function automatic bit request_edge(input int target, input int sync_edges, output realtime edge_time);
+    realtime early;
+    realtime late;
+    early = rise_of(target - sync_edges) + 0.1;
+    late = rise_of(target - sync_edges + 1) - 0.1;
+    edge_time = pclk_rise + 10.0 * $ceil((early - pclk_rise) / 10.0);
+    return edge_time < late;
+  endfunction
+
+  // Class at hyst 0 of the interval that starts with bucket first
+  function automatic int plain_class(input int first, input int thresholds [7]);
+    int count;
+    count = 0;
+    for (int j = 0; j < 7; j++)
+      count += int'(reaches(first, 10, thresholds[j]));
+    return count;
+  endfunction
+
+  // The decision of interval n takes the thresholds of cycle Bn + 100. A new t6 is timed to reach the clk_dsp copy in
+  // cycle Bn + 101, so that a decision started a cycle late would count it.
+  task automatic test_engine_start();
+    localparam int ATTEMPTS = 3;
+    int      thresholds [7];
+    int      release_cycle;
+    int      start_offset;
+    int      request_edges;
+    int      sync_edges;
+    int      target;
+    int      expected;
+    int      written;
+    int      in_force;
+    int      class_old;
+    int      class_new;
+    bit      landed;
+    bit      wrote;
+    realtime reference;
+    realtime edge_time;
+
+    // FIRST START, TO MEASURE THE CROSSING
+    rst_dsp_n = 1'b0;
+    presetn = 1'b0;
+    repeat (3) @(posedge pclk);
+    #2.0;
+    presetn = 1'b1;
+    repeat (2) @(posedge pclk);
+    pready_compare = 1'b1;
+    apb_write(CTRL, ctrl_word(1, 1, 0, 10, 0));
+    release_dsp_reset();
+    release_cycle = cycle;
+    poll_status(32'h100, 32'h100, 12, "ready after the first release");
+    @(negedge clk_dsp);
+    start_offset = cycle - int'(model.u_control.frame_index) - release_cycle;
+
+    @(posedge pclk);
+    reference = $realtime;
+    apb_write(thresh_address(6), 32'd4095);
+    wait_cycles(60);
+    request_edges = $rtoi((request_time - reference) / 10.0 + 0.5);
+    sync_edges = copy_cycle - cycle_after(request_time) + 1;
+    $display("request toggled %0d pclk edges after the write started, copy %0d clk_dsp edges later, T = 0 %0d cycles after the release",
+             request_edges, sync_edges, start_offset);
+    if (request_time < reference || copy_cycle < 0 || sync_edges < 1)
+      report_error("the write of THRESH6 did not reach the clk_dsp copy of the model");
+
+    // SECOND START, PLACED SO THAT A PCLK EDGE MEETS CYCLE B1 + 101
+    assert_dsp_reset();
+    release_cycle = cycle + 40;
+    while (!request_edge(release_cycle + start_offset + INTERVAL + 101, sync_edges, edge_time))
+      release_cycle++;
+    while (cycle < release_cycle)
+      @(negedge clk_dsp);
+    rst_dsp_n = 1'b1;
+    note_dsp_release();
+    signal_kind = SIGNAL_BALANCED;
+    snr_db = ABOVE_T2_DB;
+    traffic_from = 40;
+    traffic_on = 1'b1;
+    wait_frame(100);
+    @(negedge clk_dsp);
+    if (cycle - int'(model.u_control.frame_index) != release_cycle + start_offset)
+      report_error("T = 0 of the second start is not where the first start put it");
+
+    // TIMED WRITES, REPEATED UNTIL ONE LANDS IN CYCLE BN + 101
+    for (int j = 0; j < 7; j++)
+      thresholds[j] = thresh_default[j];
+    in_force = 4095;
+    written = 0;
+    landed = 1'b0;
+    for (int n = 1; n <= ATTEMPTS && !landed; n++) begin
+      @(negedge clk_dsp);
+      target = cycle + INTERVAL * n + 101 - int'(model.u_control.frame_index);
+      wrote = 1'b0;
+      if (request_edge(target, sync_edges, edge_time)) begin
+        while ($realtime < edge_time - 10.0 * request_edges - 0.01)
+          @(posedge pclk);
+        if ($realtime > edge_time - 10.0 * request_edges + 0.01)
+          report_error("the timed write of THRESH6 started late");
+        apb_write(thresh_address(6), 32'(written));
+        wrote = 1'b1;
+        wait_frame(INTERVAL * n + 110);
+        $display("interval %0d: THRESH6 %0d reached the clk_dsp copy in cycle B%0d + %0d", n, written, n,
+                 copy_frame - INTERVAL * n);
+        if (copy_frame == INTERVAL * n + 101) begin
+          landed = 1'b1;
+          thresholds[6] = 0;
+          class_new = plain_class(n - 1, thresholds);
+          thresholds[6] = 4095;
+          class_old = plain_class(n - 1, thresholds);
+          if (class_new == class_old)
+            report_error($sformatf("interval %0d gives class %0d with t6 at 0 and at 4095, so the timing is not tested",
+                                   n, class_old));
+        end
+        if (copy_frame <= INTERVAL * n + 100)
+          in_force = written;
+      end
+      thresholds[6] = in_force;
+      expected = plain_class(n - 1, thresholds);
+      expect_classes(n, expected, expected, $sformatf("THRESH6 %0d in cycle B%0d + 100", in_force, n));
+      if (wrote) begin
+        in_force = written;
+        written = 4095 - written;
+      end
+    end
+    if (!landed)
+      report_error($sformatf("no write of THRESH6 reached the clk_dsp copy in cycle Bn + 101 in %0d intervals",
+                             ATTEMPTS));
+  endtask
+
+  // SLOTS WITH AN INCREMENT SUM OF 2^32 OR MORE
+  // Counted on the fifth statistics word of every slot that the model's control adds.
+  int increment_high_words = 0;
+
+  always @(negedge clk_dsp) begin
+    longint offset;
+    if (model.u_control.have_boundary === 1'b1) begin
+      offset = model.u_control.boundary_offset;
+      if (offset >= 20 && offset < 100 && (offset - 20) % 5 == 4 && model.u_control.tile_st[7:0] !== 8'd0)
+        increment_high_words++;
+    end
+  end
+
+  // A carrier step of 0.11 turn at every block makes each tile's SI near 5.7 * 10^9 over an interval, so the fifth
+  // word of every slot is nonzero. The window of the manual class 7 is cut to its own block, because a neighbour
+  // half a turn away in the fourth power would pull the estimate and shrink the increments. At 17 dB the tracking
+  // checks stay off.
+  task automatic test_increment_sum();
+    logic [31:0] high;
+    logic        error;
+
+    start_up(ctrl_word(1, 0, 7, 10));
+    apb_write(row_l_address(7), 32'd0);
+    snr_db = 17.0;
+    block_step = 0.11;
+    traffic_from = 40;
+    traffic_on = 1'b1;
+
+    wait_frame(INTERVAL + 560);
+    poll_intcnt(1, 10);
+    check_interval(0, 1, "carrier steps of 0.11 turn");
+    apb_read(INC_HIGH, high, error);
+    $display("slots with an increment sum of 2^32 or more: %0d", increment_high_words);
+    if (increment_high_words == 0)
+      report_error("no slot reached an increment sum of 2^32, so the upper words of SI are not tested");
+    if (high == 32'd0)
+      report_error("TSI stayed below 2^32");
+  endtask
+
+  // PER-TEST STATE
+  function automatic void reset_test_state(input int run_seed);
+    signal_state = mix64(64'(run_seed) * 64'd7919 + 64'd17);
     aux_state = mix64(signal_state ^ 64'h5555_AAAA_5555_AAAA);
+    gauss_spare = 0.0;
+    gauss_ready = 1'b0;
+
+    signal_kind = SIGNAL_QAM;
+    gap_rule = GAPS_NONE;
+    traffic_on = 1'b0;
+    traffic_from = 0;
+    snr_db = 25.0;
+    slope = 0.0;
+    block_step = 0.0;
+    wiener = 0.0;
+    carrier = 0.0;
+    carrier_in_gaps = 1'b0;
+    gap_at_crossing = 1'b0;
+    idle_left = 0;
+    gap_count = 0;
+    rebase_request = 1'b1;
+    kind_from = '{NEVER, NEVER, NEVER, NEVER};
+    kind_of = '{SIGNAL_QAM, SIGNAL_QAM, SIGNAL_QAM, SIGNAL_QAM};
+    pattern_from = NEVER;
+    long_gap_from = NEVER;
+    long_gap_to = NEVER;
+    replay_save_frame = NEVER;
+    replay_load_frame = NEVER;
+    replay_snr_db = 15.0;
+    replay_carrier = 0.02;
+
+    last_block_phase = 0.0;
+    last_block_known = 1'b0;
+    previous_valid = 1'b0;
+    first_traffic_cycle = -1;
     for (int b = 0; b < BLOCKS; b++)
       crossings[b] = 0;
-    for (int n = 0; n < 8; n++) begin
+    crossings_at_gaps = 0;
+    latch_named = -1;
+    rows_near_latch = 0;
+    increment_high_words = 0;
+
+    for (int n = 0; n < 2; n++) begin
+      stream_live[n] = 1'b0;
+      hold_until[n] = NEVER;
+      first_valid_cycle[n] = -1;
+      valid_count[n] = 0;
+      live_cycles[n] = 0;
+      restart_count[n] = 0;
+      needs_base[n] = 1'b1;
+      base_offset[n] = 0.0;
+      tracked_frames[n] = 0;
+      worst_block[n] = 0.0;
+      worst_frame[n] = 0.0;
+    end
+    track_full_turn = 1'b0;
+
+    for (int n = 0; n < BUCKETS; n++) begin
       bucket_nv[n] = 0;
       bucket_s2[n] = 0;
       bucket_s4[n] = 0;
     end
-    $display("test %s seed %0d, clk_dsp period %0.4f ns", test_name, seed, period_ns);
+  endfunction
 
-    case (test_name)
-      "workload": test_workload();
-      "reset_dsp": test_reset_dsp();
-      "reset_apb": test_reset_apb();
-      "gaps": test_gaps();
-      "class_switch": test_class_switch();
-      "crossings": test_crossings();
-      "apb_map": test_apb_map();
-      "snr_edges": test_snr_edges();
-      default: report_error($sformatf("unknown test %s", test_name));
-    endcase
+  // MAIN
+  string test_list;
+  string test_name;
+  string test_names [$];
+  int seed;
+
+  initial begin
+    int start;
+
+    if (!$value$plusargs("test=%s", test_list))
+      test_list = "workload";
+    if (!$value$plusargs("seed=%d", seed))
+      seed = 1;
+    start = 0;
+    for (int k = 0; k <= test_list.len(); k++)
+      if (k == test_list.len() || test_list[k] == ",") begin
+        test_names.push_back(test_list.substr(start, k - 1));
+        start = k + 1;
+      end
+
+    foreach (test_names[t]) begin
+      test_name = test_names[t];
+
+      // later tests start from a reset with no traffic
+      if (t > 0) begin
+        traffic_on = 1'b0;
+        assert_dsp_reset();
+      end
+      reset_test_state(seed);
+      watchdog_due = $realtime + WATCHDOG_NS;
+      $display("test %s seed %0d, clk_dsp period %0.4f ns", test_name, seed, period_ns);
+
+      case (test_name)
+        "workload": test_workload();
+        "reset_dsp": test_reset_dsp();
+        "reset_apb": test_reset_apb();
+        "gaps": test_gaps();
+        "class_switch": test_class_switch();
+        "crossings": test_crossings();
+        "apb_map": test_apb_map();
+        "snr_edges": test_snr_edges();
+        "hyst_dither": test_hyst_dither();
+        "hyst_limits": test_hyst_limits();
+        "hyst_order": test_hyst_order();
+        "hyst_change": test_hyst_change();
+        "hyst_manual": test_hyst_manual();
+        "hyst_reset_dsp": test_hyst_reset_dsp();
+        "hyst_reset_apb": test_hyst_reset_apb();
+        "hyst_sparse": test_hyst_sparse();
+        "engine_start": test_engine_start();
+        "increment_sum": test_increment_sum();
+        default: report_error($sformatf("unknown test %s", test_name));
+      endcase
+
+      wait_cycles(30);
+      for (int n = 0; n < 2; n++)
+        $display("%s: %0d dr_valid, %0d starts, %0d frames tracked, worst block %0.4f turn, worst frame %0.4f turn rms",
+                 stream_name[n], valid_count[n], restart_count[n], tracked_frames[n], worst_block[n], worst_frame[n]);
+      if (valid_count[0] == 0 && test_name != "apb_map")
+        report_error($sformatf("no dr_valid in the whole of test %s", test_name));
+    end
 
-    wait_cycles(30);
-    for (int n = 0; n < 2; n++)
-      $display("%s: %0d dr_valid, %0d starts, %0d frames tracked, worst block %0.4f turn, worst frame %0.4f turn rms",
-               stream_name[n], valid_count[n], restart_count[n], tracked_frames[n], worst_block[n], worst_frame[n]);
-    if (valid_count[0] == 0 && test_name != "apb_map")
-      report_error("no dr_valid in the whole run");
     $display("FIGURE cycles %0d", cycle);
     if (errors == 0)
       $display("BENCH PASS");
