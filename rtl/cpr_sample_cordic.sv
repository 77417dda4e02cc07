// Octant-folded vectoring CORDIC giving a sample's fourth-power angle and ring flag.
module cpr_sample_cordic (
  input  logic              clk,
  input  logic signed [7:0] sample_i,
  input  logic signed [7:0] sample_q,
  output logic        [7:0] psi,
  output logic              keep
);

  // FOLD AND STEPS 0 TO 1
  logic              [7:0] magnitude_i;
  logic              [7:0] magnitude_q;
  logic                    swap;
  logic                    mirror;
  logic              [8:0] u1;
  logic              [7:0] gap;        // -v1
  logic                    d1;
  logic              [8:0] step1_u;
  logic signed       [7:0] step1_v;

  assign magnitude_i = sample_i[7] ? 8'(-sample_i) : 8'(sample_i);
  assign magnitude_q = sample_q[7] ? 8'(-sample_q) : 8'(sample_q);
  assign swap = magnitude_q > magnitude_i;

  // Step 0 always turns down, so u1 and v1 need no swap multiplexer.
  assign u1 = 9'(magnitude_i) + 9'(magnitude_q);
  assign gap = swap ? magnitude_q - magnitude_i : magnitude_i - magnitude_q;

  assign d1 = gap == 8'd0;
  assign step1_u = u1 + 9'((9'(gap) + 9'd1) >> 1);
  assign step1_v = d1 ? -u1[8:1] : u1[8:1] - gap;

  // Negating the angle mod 1024 inverts every turn after step 0, so turns are kept as
  // d ^ mirror and the quadrant costs no adder.
  assign mirror = sample_i[7] ^ sample_q[7] ^ swap;

  logic              [8:0] u2;
  logic signed       [7:0] v2;
  logic                    turn1_b;
  logic                    mirror_b;

  always_ff @(posedge clk) begin
    u2 <= step1_u;
    v2 <= step1_v;
    turn1_b <= d1 ^ mirror;
    mirror_b <= mirror;
  end

  // STEPS 2 TO 4
  logic                    d2;
  logic                    d3;
  logic                    d4;
  logic              [8:0] u3;
  logic              [8:0] u4;
  logic              [8:0] step4_u;
  logic signed       [6:0] v3;
  logic signed       [5:0] v4;
  logic signed       [5:0] step4_v;

  assign d2 = ~v2[7];
  assign u3 = d2 ? u2 + 9'(v2 >>> 2) : u2 - 9'(v2 >>> 2);
  assign v3 = d2 ? 7'(v2) - 7'(u2 >> 2) : 7'(v2) + 7'(u2 >> 2);

  assign d3 = ~v3[6];
  assign u4 = d3 ? u3 + 9'(v3 >>> 3) : u3 - 9'(v3 >>> 3);
  assign v4 = d3 ? 6'(v3) - 6'(u3 >> 3) : 6'(v3) + 6'(u3 >> 3);

  assign d4 = ~v4[5];
  assign step4_u = d4 ? u4 + 9'(v4 >>> 4) : u4 - 9'(v4 >>> 4);
  assign step4_v = d4 ? v4 - 6'(u4 >> 4) : v4 + 6'(u4 >> 4);

  logic              [8:0] u5;
  logic signed       [5:0] v5;
  logic              [4:1] turns_c;
  logic                    mirror_c;

  always_ff @(posedge clk) begin
    u5 <= step4_u;
    v5 <= step4_v;
    turns_c[1] <= turn1_b;
    turns_c[2] <= d2 ^ mirror_b;
    turns_c[3] <= d3 ^ mirror_b;
    turns_c[4] <= d4 ^ mirror_b;
    mirror_c <= mirror_b;
  end

  // STEPS 5 AND 6, RING SELECT
  // |v5| and |v6| stay below 2^5 and 2^6, so steps 5 and 6 add only the borrow of v to u.
  logic                    d5;
  logic                    d6;
  logic signed       [4:0] v6;
  logic              [8:0] u6;
  logic                    keep_level;
  logic                    keep_raised;
  logic              [9:0] angle_low;
  logic              [9:0] angle_high;
  logic                    turn5;
  logic                    turn6;

  assign d5 = ~v5[5];
  assign v6 = d5 ? 5'(v5) - 5'(u5 >> 5) : 5'(v5) + 5'(u5 >> 5);
  assign d6 = ~v6[4];
  assign u6 = u5 + 9'(v5[5]);

  // Thresholds for m = u6 and m = u6 + 1, picked late by the last direction.
  assign keep_level = (u6 < 9'd123) | (u6 >= 9'd198);
  assign keep_raised = (u6 < 9'd122) | (u6 >= 9'd197);

  // psi = (514 + sum of +-a[i] for i = 1..6) mod 1024 >> 2, as 924 plus 2 a[i] per set turn.
  assign turn5 = d5 ^ mirror_c;
  assign turn6 = d6 ^ mirror_c;
  assign angle_low = 10'd924
                   + (turns_c[1] ? 10'd604 : 10'd0)
                   + (turns_c[2] ? 10'd320 : 10'd0)
                   + (turns_c[3] ? 10'd162 : 10'd0)
                   + (turns_c[4] ? 10'd82 : 10'd0)
                   + (turn5 ? 10'd40 : 10'd0);
  assign angle_high = angle_low + 10'd20;

  always_ff @(posedge clk) begin
    psi <= turn6 ? angle_high[9:2] : angle_low[9:2];
    keep <= d6 ? keep_level : keep_raised;
  end

endmodule
