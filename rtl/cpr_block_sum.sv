// Sum of the unit vectors of one block, zero for a frame that is not accepted.
module cpr_block_sum #(
  parameter int BLOCK_SYMBOLS = 4,
  localparam int SAMPLES = 2 * BLOCK_SYMBOLS,
  localparam int WIDTH = (BLOCK_SYMBOLS == 4) ? 10 : 11
) (
  input  logic                     clk,
  input  logic [SAMPLES*7-1:0]     cos_values,
  input  logic [SAMPLES*7-1:0]     sin_values,
  input  logic                     accept,
  output logic signed [WIDTH-1:0]  block_i,
  output logic signed [WIDTH-1:0]  block_q
);

  logic signed [WIDTH-1:0] sum_i;
  logic signed [WIDTH-1:0] sum_q;

  always_comb begin
    sum_i = '0;
    sum_q = '0;
    for (int n = 0; n < SAMPLES; n++) begin
      sum_i = sum_i + WIDTH'(signed'(cos_values[7*n +: 7]));
      sum_q = sum_q + WIDTH'(signed'(sin_values[7*n +: 7]));
    end
  end

  always_ff @(posedge clk) begin
    block_i <= accept ? sum_i : '0;
    block_q <= accept ? sum_q : '0;
  end

endmodule
