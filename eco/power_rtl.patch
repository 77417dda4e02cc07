diff -ruN a/rtl/cpr_accept_pipe.sv b/rtl/cpr_accept_pipe.sv
--- a/rtl/cpr_accept_pipe.sv
+++ b/rtl/cpr_accept_pipe.sv
@@ -6,7 +6,7 @@
   input  logic          tile_reset,
   input  logic [3:0]    slot,
   input  logic          valid_in,   // vb_in[15]
-  output logic [LAST:3] accept      // accept[k]: acceptance of frame c - k in cycle c
+  output logic [LAST:2] accept      // accept[k]: acceptance of frame c - k in cycle c
 );
 
   logic valid_q;
@@ -26,6 +26,7 @@
     end
   end
 
+  assign accept[2] = slot[3] ? valid_in && !tile_reset : valid_q;
   assign accept[3] = slot[3] ? valid_q : valid_d;
   assign accept[LAST:4] = accept_q;
 
diff -ruN a/rtl/cpr_block_sum.sv b/rtl/cpr_block_sum.sv
--- a/rtl/cpr_block_sum.sv
+++ b/rtl/cpr_block_sum.sv
@@ -1,4 +1,4 @@
-// Sum of the unit vectors of one block, zero for a frame that is not accepted.
+// Sum of the kept unit vectors of one block, zero for a frame that is not accepted.
 module cpr_block_sum #(
   parameter int BLOCK_SYMBOLS = 4,
   localparam int SAMPLES = 2 * BLOCK_SYMBOLS,
@@ -7,6 +7,7 @@
   input  logic                     clk,
   input  logic [SAMPLES*7-1:0]     cos_values,
   input  logic [SAMPLES*7-1:0]     sin_values,
+  input  logic [SAMPLES-1:0]       kept,
   input  logic                     accept,
   output logic signed [WIDTH-1:0]  block_i,
   output logic signed [WIDTH-1:0]  block_q
@@ -19,8 +20,8 @@
     sum_i = '0;
     sum_q = '0;
     for (int n = 0; n < SAMPLES; n++) begin
-      sum_i = sum_i + WIDTH'(signed'(cos_values[7*n +: 7]));
-      sum_q = sum_q + WIDTH'(signed'(sin_values[7*n +: 7]));
+      sum_i = sum_i + (kept[n] ? WIDTH'(signed'(cos_values[7*n +: 7])) : WIDTH'(0));
+      sum_q = sum_q + (kept[n] ? WIDTH'(signed'(sin_values[7*n +: 7])) : WIDTH'(0));
     end
   end
 
diff -ruN a/rtl/cpr_sample_cordic.sv b/rtl/cpr_sample_cordic.sv
--- a/rtl/cpr_sample_cordic.sv
+++ b/rtl/cpr_sample_cordic.sv
@@ -1,6 +1,9 @@
 // Octant-folded vectoring CORDIC giving a sample's fourth-power angle and ring flag.
 module cpr_sample_cordic (
   input  logic              clk,
+  input  logic              scan_en,
+  input  logic              accept_b,      // acceptance of the frame in steps 2 to 4
+  input  logic              accept_c,      // acceptance of the frame in steps 5 and 6
   input  logic signed [7:0] sample_i,
   input  logic signed [7:0] sample_q,
   output logic        [7:0] psi,
@@ -34,12 +37,37 @@
   // d ^ mirror and the quadrant costs no adder.
   assign mirror = sample_i[7] ^ sample_q[7] ^ swap;
 
+  // MIDDLE RING
+  // A sample with max(|I|, |Q|) of at least 75 or |I| + |Q| of at least 107, and 2 max + min of at most 239, lies
+  // between radii 75 and 117.5, which the ring select masks at every angle (make lp-sample-sweep runs all 65,536
+  // samples). Such a sample needs no later step: its registers hold, and its keep flag is forced low.
+  logic              [7:0] larger;
+  logic                    middle;
+  logic                    middle_b;
+  logic                    middle_c;
+  logic                    step2_clk;
+
+  assign larger = swap ? magnitude_q : magnitude_i;
+  assign middle = ((larger >= 8'd75) || (u1 >= 9'd107)) && (10'(larger) + 10'(u1) <= 10'd239);
+
+  cpr_clock_gate u_step2_gate (
+    .clk         (clk),
+    .enable      (!middle),
+    .test_enable (scan_en),
+    .gated_clk   (step2_clk)
+  );
+
+  always_ff @(posedge clk) begin
+    middle_b <= middle;
+    middle_c <= middle_b;
+  end
+
   logic              [8:0] u2;
   logic signed       [7:0] v2;
   logic                    turn1_b;
   logic                    mirror_b;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge step2_clk) begin
     u2 <= step1_u;
     v2 <= step1_v;
     turn1_b <= d1 ^ mirror;
@@ -74,7 +102,16 @@
   logic              [4:1] turns_c;
   logic                    mirror_c;
 
-  always_ff @(posedge clk) begin
+  logic                    step3_clk;
+
+  cpr_clock_gate u_step3_gate (
+    .clk         (clk),
+    .enable      (accept_b && !middle_b),
+    .test_enable (scan_en),
+    .gated_clk   (step3_clk)
+  );
+
+  always_ff @(posedge step3_clk) begin
     u5 <= step4_u;
     v5 <= step4_v;
     turns_c[1] <= turn1_b;
@@ -117,9 +154,26 @@
                    + (turn5 ? 10'd40 : 10'd0);
   assign angle_high = angle_low + 10'd20;
 
-  always_ff @(posedge clk) begin
+  // The angle of a sample outside the kept rings, or of a frame that is not accepted, is never read, so its
+  // register holds.
+  logic                    keep_next;
+  logic                    psi_clk;
+
+  assign keep_next = !middle_c && (d6 ? keep_level : keep_raised);
+
+  cpr_clock_gate u_psi_gate (
+    .clk         (clk),
+    .enable      (accept_c && keep_next),
+    .test_enable (scan_en),
+    .gated_clk   (psi_clk)
+  );
+
+  always_ff @(posedge psi_clk) begin
     psi <= turn6 ? angle_high[9:2] : angle_low[9:2];
-    keep <= d6 ? keep_level : keep_raised;
+  end
+
+  always_ff @(posedge clk) begin
+    keep <= keep_next;
   end
 
 endmodule
diff -ruN a/rtl/cpr_tile.sv b/rtl/cpr_tile.sv
--- a/rtl/cpr_tile.sv
+++ b/rtl/cpr_tile.sv
@@ -43,7 +43,7 @@
   logic        tile_reset;
 
   logic [3:0]  slot;
-  logic [19:3] accept;
+  logic [19:2] accept;
 
   // SCAN
   // The chains are stitched in layout.
@@ -114,7 +114,10 @@
 
   for (genvar n = 0; n < 16; n++) begin : g_sample
     cpr_sample_cordic u_cordic (
-      .clk      (clk_dsp),
+      .clk          (clk_dsp),
+      .scan_en      (scan_en_in),
+      .accept_b     (accept[2]),
+      .accept_c     (accept[3]),
       .sample_i (symbols[16*n +: 8]),
       .sample_q (symbols[16*n+8 +: 8]),
       .psi      (psi[n]),
@@ -123,10 +126,11 @@
   end
 
   // UNIT VECTORS
-  // Frames that are not accepted sum to zero, so their unit vectors need not load.
-  logic       vector_clk;
-  logic [6:0] cos_value [16];
-  logic [6:0] sin_value [16];
+  // Frames that are not accepted sum to zero, so their unit vectors and keep flags need not load.
+  logic        vector_clk;
+  logic [6:0]  cos_value [16];
+  logic [6:0]  sin_value [16];
+  logic [15:0] kept;
 
   cpr_clock_gate u_vector_gate (
     .clk         (clk_dsp),
@@ -137,12 +141,18 @@
 
   for (genvar n = 0; n < 16; n++) begin : g_vector
     cpr_unit_vector u_vector (
-      .clk       (vector_clk),
+      .clk       (clk_dsp),
+      .scan_en   (scan_en_in),
+      .accept    (accept[4]),
       .psi       (psi[n]),
       .keep      (keep[n]),
       .cos_value (cos_value[n]),
       .sin_value (sin_value[n])
     );
+
+    always_ff @(posedge vector_clk) begin
+      kept[n] <= keep[n];
+    end
   end
 
   // BLOCK SUMS
@@ -163,6 +173,7 @@
       .clk        (clk_dsp),
       .cos_values (cos_values),
       .sin_values (sin_values),
+      .kept       (kept[2*BLOCK_SYMBOLS*b +: 2*BLOCK_SYMBOLS]),
       .accept     (accept[5]),
       .block_i    (own_blocks[2*b*VW +: VW]),
       .block_q    (own_blocks[(2*b+1)*VW +: VW])
@@ -232,6 +243,7 @@
   ) u_unwrap (
     .clk          (clk_dsp),
     .tile_reset   (tile_reset),
+    .scan_en      (scan_en_in),
     .slot         (slot),
     .accept_15    (accept[15]),
     .angle        (angle),
@@ -289,7 +301,7 @@
     .clk         (clk_dsp),
     .tile_reset  (tile_reset),
     .scan_en     (scan_en_in),
-    .accept      (accept),
+    .accept      (accept[19:3]),
     .latch_pulse (latch_pulse),
     .power2      (power2),
     .power4      (power4),
diff -ruN a/rtl/cpr_tile_stats.sv b/rtl/cpr_tile_stats.sv
--- a/rtl/cpr_tile_stats.sv
+++ b/rtl/cpr_tile_stats.sv
@@ -176,27 +176,52 @@
   assign chain_load = (countdown == 5'd1);
 
   // CHAIN SEGMENT
+  // Between readouts the chain holds the same words for thousands of cycles, so each word loads only when its next
+  // value differs. Word 0 drives st_out and word 4 takes st_in, and both keep the ungated clock for the port budgets.
   logic [31:0] word [5];
+  logic [31:0] word_next [5];
 
-  always_ff @(posedge clk) begin
+  always_comb begin
     if (tile_reset) begin
       for (int w = 0; w < 5; w++) begin
-        word[w] <= '0;
+        word_next[w] = '0;
       end
     end else if (chain_load) begin
-      word[0] <= closed2;
-      word[1] <= closed4[31:0];
-      word[2] <= {24'd0, closed4[39:32]};
-      word[3] <= sum_increment[31:0];
-      word[4] <= {24'd0, sum_increment[39:32]};
+      word_next[0] = closed2;
+      word_next[1] = closed4[31:0];
+      word_next[2] = {24'd0, closed4[39:32]};
+      word_next[3] = sum_increment[31:0];
+      word_next[4] = {24'd0, sum_increment[39:32]};
     end else begin
       for (int w = 0; w < 4; w++) begin
-        word[w] <= word[w+1];
+        word_next[w] = word[w+1];
       end
-      word[4] <= st_in;
+      word_next[4] = st_in;
     end
   end
 
+  for (genvar w = 0; w < 5; w++) begin : g_word
+    logic        word_clk;
+    logic [31:0] held;
+
+    if (w == 0 || w == 4) begin : g_port
+      assign word_clk = clk;
+    end else begin : g_inner
+      cpr_clock_gate u_word_gate (
+        .clk         (clk),
+        .enable      (word_next[w] != held),
+        .test_enable (scan_en),
+        .gated_clk   (word_clk)
+      );
+    end
+
+    always_ff @(posedge word_clk) begin
+      held <= word_next[w];
+    end
+
+    assign word[w] = held;
+  end
+
   assign st_out = word[0];
 
 endmodule
diff -ruN a/rtl/cpr_unit_vector.sv b/rtl/cpr_unit_vector.sv
--- a/rtl/cpr_unit_vector.sv
+++ b/rtl/cpr_unit_vector.sv
@@ -1,6 +1,8 @@
 // Fourth-power unit vector of a kept sample from a quarter-wave sine table.
 module cpr_unit_vector (
   input  logic              clk,
+  input  logic              scan_en,
+  input  logic              accept,
   input  logic        [7:0] psi,
   input  logic              keep,
   output logic signed [6:0] cos_value,
@@ -92,9 +94,20 @@
   assign sin_negative = psi[7];
   assign cos_negative = psi[7] ^ psi[6];
 
-  always_ff @(posedge clk) begin
-    sin_value <= keep ? (sin_negative ? -7'(sin_magnitude) : 7'(sin_magnitude)) : 7'd0;
-    cos_value <= keep ? (cos_negative ? -7'(cos_magnitude) : 7'(cos_magnitude)) : 7'd0;
+  // The vector loads only for a kept sample of an accepted frame. The block sum masks the others by their keep flag,
+  // so the registers hold instead of loading zero.
+  logic vector_clk;
+
+  cpr_clock_gate u_vector_gate (
+    .clk         (clk),
+    .enable      (accept && keep),
+    .test_enable (scan_en),
+    .gated_clk   (vector_clk)
+  );
+
+  always_ff @(posedge vector_clk) begin
+    sin_value <= sin_negative ? -7'(sin_magnitude) : 7'(sin_magnitude);
+    cos_value <= cos_negative ? -7'(cos_magnitude) : 7'(cos_magnitude);
   end
 
 endmodule
diff -ruN a/rtl/cpr_unwrap.sv b/rtl/cpr_unwrap.sv
--- a/rtl/cpr_unwrap.sv
+++ b/rtl/cpr_unwrap.sv
@@ -4,6 +4,7 @@
 ) (
   input  logic             clk,
   input  logic             tile_reset,
+  input  logic             scan_en,
   input  logic [3:0]       slot,
   input  logic             accept_15,     // acceptance of frame c - 15
   input  logic [NB*12-1:0] angle,         // block angles of frame c - 14
@@ -99,18 +100,46 @@
 
   // INCREMENT BUSES
   // Slots 0 to 7 arrive a cycle before slots 8 to 14, so the near half waits a cycle to line up with frame c - 18.
+  // Increments are nonzero only where a phase crosses a quarter turn, so the near half loads only when its input
+  // differs from what it holds. The captured buses keep the ungated clock, since they capture at the end of the
+  // slot buses' cycle.
   logic [29:0] eb_captured;
   logic [29:0] wb_captured;
   logic [15:0] eb_near;
   logic [15:0] wb_near;
   logic [1:0]  own_d1;
   logic [1:0]  own_d2;
+  logic        eb_near_clk;
+  logic        wb_near_clk;
+
+  cpr_clock_gate u_eb_near_gate (
+    .clk         (clk),
+    .enable      (eb_captured[15:0] != eb_near),
+    .test_enable (scan_en),
+    .gated_clk   (eb_near_clk)
+  );
+
+  cpr_clock_gate u_wb_near_gate (
+    .clk         (clk),
+    .enable      (wb_captured[15:0] != wb_near),
+    .test_enable (scan_en),
+    .gated_clk   (wb_near_clk)
+  );
 
   always_ff @(posedge clk) begin
     eb_captured <= dq_eb_in;
     wb_captured <= dq_wb_in;
+  end
+
+  always_ff @(posedge eb_near_clk) begin
     eb_near <= eb_captured[15:0];
+  end
+
+  always_ff @(posedge wb_near_clk) begin
     wb_near <= wb_captured[15:0];
+  end
+
+  always_ff @(posedge clk) begin
     own_d1 <= dq_eb_launch;
     own_d2 <= own_d1;
   end
@@ -121,20 +150,34 @@
     return physical[0] ? {1'b1, ~physical[3:1]} : {1'b0, physical[3:1]};
   endfunction
 
+  // The masks follow the slot, which settles after reset, so they load only when they change.
   logic [14:0] eb_present;
   logic [14:0] wb_present;
   logic [14:0] eb_before;
   logic [14:0] wb_before;
+  logic [59:0] masks_next;
+  logic        masks_clk;
 
-  always_ff @(posedge clk) begin
+  always_comb begin
     for (int j = 0; j < 15; j++) begin
-      eb_present[j] <= 5'(j) < {1'b0, slot};
-      wb_present[j] <= 5'(j) < 5'd15 - {1'b0, slot};
-      eb_before[j] <= (5'(j) < {1'b0, slot}) && (logical_tile(slot - 4'(j) - 4'd1) < logical_tile(slot));
-      wb_before[j] <= (5'(j) < 5'd15 - {1'b0, slot}) && (logical_tile(slot + 4'(j) + 4'd1) < logical_tile(slot));
+      masks_next[j] = 5'(j) < {1'b0, slot};
+      masks_next[15 + j] = 5'(j) < 5'd15 - {1'b0, slot};
+      masks_next[30 + j] = (5'(j) < {1'b0, slot}) && (logical_tile(slot - 4'(j) - 4'd1) < logical_tile(slot));
+      masks_next[45 + j] = (5'(j) < 5'd15 - {1'b0, slot}) && (logical_tile(slot + 4'(j) + 4'd1) < logical_tile(slot));
     end
   end
 
+  cpr_clock_gate u_masks_gate (
+    .clk         (clk),
+    .enable      (masks_next != {wb_before, eb_before, wb_present, eb_present}),
+    .test_enable (scan_en),
+    .gated_clk   (masks_clk)
+  );
+
+  always_ff @(posedge masks_clk) begin
+    {wb_before, eb_before, wb_present, eb_present} <= masks_next;
+  end
+
   // RING PREFIX AND FRAME CARRY
   // Sums of 32 two-bit terms, modulo 4, as a balanced tree.
   function automatic logic [1:0] sum_mod4(input logic [63:0] terms);
