// Tile statistics S2, S4 and SI, their latch and the five-word chain segment.
module cpr_tile_stats #(
  parameter int NB = 2
) (
  input  logic             clk,
  input  logic             tile_reset,
  input  logic             scan_en,
  input  logic [19:3]      accept,        // accept[k]: acceptance of frame c - k
  input  logic             latch_pulse,   // cycle F + 3 for a latch at frame F
  input  logic [15:0]      power2,        // frame c - 2
  input  logic [23:0]      power4,        // frame c - 3
  input  logic [NB*12-1:0] increment,     // frame c - 15
  input  logic [31:0]      st_in,
  output logic [31:0]      st_out
);

  // SAMPLE POWERS
  logic [15:0] power2_d;

  always_ff @(posedge clk) begin
    power2_d <= power2;
  end

  // S2 AND S4
  // Frame F adds at the edge that ends cycle F + 3. A latch at F closes the sums at that edge and starts over with F.
  logic        power_clk;
  logic [31:0] sum2;
  logic [39:0] sum4;

  cpr_clock_gate u_power_gate (
    .clk         (clk),
    .enable      (tile_reset || accept[3] || latch_pulse),
    .test_enable (scan_en),
    .gated_clk   (power_clk)
  );

  always_ff @(posedge power_clk) begin
    if (tile_reset) begin
      sum2 <= '0;
      sum4 <= '0;
    end else if (latch_pulse) begin
      sum2 <= 32'(power2_d) & {32{accept[3]}};
      sum4 <= 40'(power4) & {40{accept[3]}};
    end else begin
      sum2 <= sum2 + 32'(power2_d);
      sum4 <= sum4 + 40'(power4);
    end
  end

  // CLOSED SUMS
  logic        closed_clk;
  logic [31:0] closed2;
  logic [39:0] closed4;

  cpr_clock_gate u_closed_gate (
    .clk         (clk),
    .enable      (latch_pulse),
    .test_enable (scan_en),
    .gated_clk   (closed_clk)
  );

  always_ff @(posedge closed_clk) begin
    closed2 <= sum2;
    closed4 <= sum4;
  end

  // INCREMENT SQUARES
  // The square is split at bit 6 over two stages: delta^2 = high^2 * 4096 + high * low * 128 + low^2.
  logic               delta_clk;
  logic               part_clk;
  logic               term_clk;
  logic               term_d_clk;
  logic signed [11:0] delta [NB];
  logic        [10:0] high_square [NB];
  logic signed [11:0] cross_term [NB];
  logic        [11:0] low_square [NB];
  logic        [23:0] term;
  logic        [23:0] term_d;
  logic        [23:0] term_sum;

  cpr_clock_gate u_delta_gate (
    .clk         (clk),
    .enable      (accept[15]),
    .test_enable (scan_en),
    .gated_clk   (delta_clk)
  );

  cpr_clock_gate u_part_gate (
    .clk         (clk),
    .enable      (accept[16]),
    .test_enable (scan_en),
    .gated_clk   (part_clk)
  );

  cpr_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (accept[17]),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  cpr_clock_gate u_term_d_gate (
    .clk         (clk),
    .enable      (accept[18]),
    .test_enable (scan_en),
    .gated_clk   (term_d_clk)
  );

  always_ff @(posedge delta_clk) begin
    for (int b = 0; b < NB; b++) begin
      delta[b] <= increment[b*12 +: 12];
    end
  end

  always_ff @(posedge part_clk) begin
    for (int b = 0; b < NB; b++) begin
      high_square[b] <= 11'($signed(delta[b][11:6]) * $signed(delta[b][11:6]));
      cross_term[b] <= 12'($signed(delta[b][11:6]) * $signed({1'b0, delta[b][5:0]}));
      low_square[b] <= 12'(delta[b][5:0] * delta[b][5:0]);
    end
  end

  // An increment of -2048 stands for +2048; both have the same square.
  always_comb begin
    term_sum = '0;
    for (int b = 0; b < NB; b++) begin
      term_sum = term_sum + {1'b0, high_square[b], 12'd0} + 24'({{5{cross_term[b][11]}}, cross_term[b], 7'd0})
               + 24'(low_square[b]);
    end
  end

  always_ff @(posedge term_clk) begin
    term <= term_sum;
  end

  always_ff @(posedge term_d_clk) begin
    term_d <= term;
  end

  // SI
  // Frame F adds at the edge that ends cycle F + 19, where the chain loads for a latch at F.
  logic        chain_load;
  logic        increment_clk;
  logic [39:0] sum_increment;

  cpr_clock_gate u_increment_gate (
    .clk         (clk),
    .enable      (tile_reset || accept[19] || chain_load),
    .test_enable (scan_en),
    .gated_clk   (increment_clk)
  );

  always_ff @(posedge increment_clk) begin
    if (tile_reset) begin
      sum_increment <= '0;
    end else if (chain_load) begin
      sum_increment <= 40'(term_d) & {40{accept[19]}};
    end else begin
      sum_increment <= sum_increment + 40'(term_d);
    end
  end

  // LATCH COUNTDOWN
  logic [4:0] countdown;

  always_ff @(posedge clk) begin
    if (tile_reset) begin
      countdown <= '0;
    end else if (latch_pulse) begin
      countdown <= 5'd16;
    end else if (countdown != 5'd0) begin
      countdown <= countdown - 5'd1;
    end
  end

  assign chain_load = (countdown == 5'd1);

  // CHAIN SEGMENT
  logic [31:0] word [5];

  always_ff @(posedge clk) begin
    if (tile_reset) begin
      for (int w = 0; w < 5; w++) begin
        word[w] <= '0;
      end
    end else if (chain_load) begin
      word[0] <= closed2;
      word[1] <= closed4[31:0];
      word[2] <= {24'd0, closed4[39:32]};
      word[3] <= sum_increment[31:0];
      word[4] <= {24'd0, sum_increment[39:32]};
    end else begin
      for (int w = 0; w < 4; w++) begin
        word[w] <= word[w+1];
      end
      word[4] <= st_in;
    end
  end

  assign st_out = word[0];

endmodule
