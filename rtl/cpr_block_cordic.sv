// Twelve-step vectoring CORDIC turning a window sum into its block angle.
module cpr_block_cordic (
  input  logic               clk,
  input  logic signed [14:0] window_i,
  input  logic signed [14:0] window_q,
  output logic        [11:0] angle
);

  // Width of v before step i. u stays below 2^16 for every input.
  localparam int V_WIDTH [12] = '{16, 16, 15, 14, 13, 13, 12, 11, 10, 9, 8, 7};

  // 2 a[i] in units of 2^-16 turn
  localparam logic [15:0] TURN_WEIGHT [12] = '{16'd16384, 16'd9672, 16'd5110, 16'd2594, 16'd1302, 16'd652,
                                               16'd326, 16'd162, 16'd82, 16'd40, 16'd20, 16'd10};

  // FOLD AND STEPS 0 TO 1
  // Closed forms of the first two steps, with |W| kept as its ones' complement plus the sign bit:
  // u2 = (3 max + min + 1) >> 1, v2 = (3 min - max) >>> 1, or -max when |WI| = |WQ|.
  logic                     sign_i;
  logic                     sign_q;
  logic              [13:0] flip_i;     // |WI| - sign_i
  logic              [13:0] flip_q;
  logic signed       [15:0] difference; // |WI| - |WQ|
  logic signed       [15:0] reverse;    // |WQ| - |WI|
  logic                     swap;
  logic                     mirror;
  logic                     d1;
  logic              [16:0] straight_sum;
  logic              [16:0] swapped_sum;
  logic              [15:0] straight_gap;
  logic              [15:0] swapped_gap;
  logic              [14:0] level_v;
  logic              [15:0] u2;
  logic signed       [14:0] v2;
  logic              [1:0]  quadrant;

  assign sign_i = window_i[14];
  assign sign_q = window_q[14];
  assign flip_i = window_i[13:0] ^ {14{sign_i}};
  assign flip_q = window_q[13:0] ^ {14{sign_q}};

  assign difference = 16'(flip_i) + 16'(sign_i) - 16'(flip_q) - 16'(sign_q);
  assign reverse = 16'(flip_q) + 16'(sign_q) - 16'(flip_i) - 16'(sign_i);
  assign swap = difference[15];
  assign d1 = ~difference[15] & ~reverse[15];

  assign straight_sum = 17'({flip_i, 1'b0}) + 17'(flip_i) + 17'(flip_q) + 17'({sign_i, sign_i}) + 17'(sign_q) + 17'd1;
  assign swapped_sum = 17'({flip_q, 1'b0}) + 17'(flip_q) + 17'(flip_i) + 17'({sign_q, sign_q}) + 17'(sign_i) + 17'd1;
  assign straight_gap = 16'({flip_q, 1'b0}) + 16'(flip_q) + 16'({sign_q, sign_q}) - 16'(flip_i) - 16'(sign_i);
  assign swapped_gap = 16'({flip_i, 1'b0}) + 16'(flip_i) + 16'({sign_i, sign_i}) - 16'(flip_q) - 16'(sign_q);
  assign level_v = -(15'(flip_i) + 15'(sign_i));

  assign u2 = swap ? swapped_sum[16:1] : straight_sum[16:1];
  assign v2 = swap ? swapped_gap[15:1] : (d1 ? level_v : straight_gap[15:1]);

  // Octant fold and quadrant reduce to a sign on every later turn and a quarter-turn offset.
  assign mirror = sign_i ^ sign_q ^ swap;
  assign quadrant = {sign_i, 1'b0} + {1'b0, swap} - {swap & (sign_i ^ sign_q), 1'b0} - {1'b0, mirror};

  // STEP 2
  logic                     d2;
  logic              [15:0] step2_u;
  logic signed       [13:0] step2_v;

  assign d2 = ~v2[14];
  assign step2_u = d2 ? u2 + 16'(v2 >>> 2) : u2 - 16'(v2 >>> 2);
  assign step2_v = d2 ? 14'(v2) - 14'(u2 >> 2) : 14'(v2) + 14'(u2 >> 2);

  logic              [15:0] u3;
  logic signed       [13:0] v3;
  logic              [2:1]  turns_b;
  logic                     mirror_b;
  logic              [1:0]  quadrant_b;

  always_ff @(posedge clk) begin
    u3 <= step2_u;
    v3 <= step2_v;
    turns_b[1] <= d1;
    turns_b[2] <= d2;
    mirror_b <= mirror;
    quadrant_b <= quadrant;
  end

  // STEPS 3 TO 6
  logic              [15:0] u [3:7];
  logic signed       [15:0] v [3:7];   // V_WIDTH[i] bits used
  logic              [6:3]  direction;

  assign u[3] = u3;
  assign v[3] = 16'(v3);

  for (genvar i = 3; i <= 6; i++) begin : middle
    localparam int WIDTH = V_WIDTH[i];
    localparam int NEXT_WIDTH = V_WIDTH[i+1];

    logic signed      [WIDTH-1:0] value;
    logic signed [NEXT_WIDTH-1:0] next_value;

    assign value = WIDTH'(v[i]);
    assign direction[i] = ~value[WIDTH-1];
    assign u[i+1] = direction[i] ? u[i] + 16'(value >>> i) : u[i] - 16'(value >>> i);
    assign next_value = direction[i] ? NEXT_WIDTH'(value) - NEXT_WIDTH'(u[i] >> i) : NEXT_WIDTH'(value) + NEXT_WIDTH'(u[i] >> i);
    assign v[i+1] = 16'(next_value);
  end

  logic              [15:0] u7;
  logic signed       [10:0] v7;
  logic              [6:1]  turns_c;
  logic                     mirror_c;
  logic              [1:0]  quadrant_c;

  always_ff @(posedge clk) begin
    u7 <= u[7];
    v7 <= 11'(v[7]);
    turns_c[2:1] <= turns_b;
    turns_c[6:3] <= direction;
    mirror_c <= mirror_b;
    quadrant_c <= quadrant_b;
  end

  // STEPS 7 TO 11
  // From step 7 on u grows by at most 8, so u[i] >> i is u7 >> i plus the carry out of the
  // low i bits of u7 and that growth. This takes the 16-bit u adders off the v chain.
  logic signed       [10:0] w [7:11];   // v, V_WIDTH[i] bits used
  logic              [3:0]  growth [7:10];
  logic              [11:7] late_turns;

  assign w[7] = v7;
  assign growth[7] = 4'd0;

  for (genvar i = 7; i <= 10; i++) begin : late
    localparam int WIDTH = V_WIDTH[i];
    localparam int NEXT_WIDTH = V_WIDTH[i+1];

    logic signed      [WIDTH-1:0] value;
    logic signed [NEXT_WIDTH-1:0] next_value;
    logic        [NEXT_WIDTH-1:0] high;
    logic                         carry;

    assign value = WIDTH'(w[i]);
    assign late_turns[i] = ~value[WIDTH-1];
    assign high = NEXT_WIDTH'(u7 >> i);
    assign carry = (i == 7) ? 1'b0 : (((i+1)'(u7[i-1:0]) + (i+1)'(growth[i])) >> i) != 0;
    assign next_value = late_turns[i] ? NEXT_WIDTH'(value) - high - NEXT_WIDTH'(carry) : NEXT_WIDTH'(value) + high + NEXT_WIDTH'(carry);
    assign w[i+1] = 11'(next_value);

    if (i < 10) begin : grow
      assign growth[i+1] = late_turns[i] ? growth[i] + 4'(value >>> i) : growth[i] - 4'(value >>> i);
    end
  end

  assign late_turns[11] = ~w[11][V_WIDTH[11]-1];

  // ANGLE
  // A = (16384 quadrant - 1785 + sum of 2 a[i] over the turns that differ from mirror) >> 4, mod 4096
  logic [11:1] turns;
  logic [15:0] angle_low;
  logic [15:0] angle_high;

  assign turns = {late_turns, turns_c} ^ {11{mirror_c}};

  always_comb begin
    angle_low = {quadrant_c, 14'd0} - 16'd1785;
    for (int i = 1; i <= 10; i++) begin
      angle_low = angle_low + (turns[i] ? TURN_WEIGHT[i] : 16'd0);
    end
  end
  assign angle_high = angle_low + TURN_WEIGHT[11];

  always_ff @(posedge clk) begin
    angle <= turns[11] ? angle_high[15:4] : angle_low[15:4];
  end

endmodule
