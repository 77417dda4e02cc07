// Second and fourth power of the statistics sample.
module cpr_sample_power (
  input  logic              clk,
  input  logic signed [7:0] sample_i,
  input  logic signed [7:0] sample_q,
  output logic       [15:0] power2,
  output logic       [23:0] power4
);

  logic [31:0] square;

  always_ff @(posedge clk) begin
    power2 <= 16'(sample_i) * 16'(sample_i) + 16'(sample_q) * 16'(sample_q);
  end

  assign square = power2 * power2;

  always_ff @(posedge clk) begin
    power4 <= square[30:7];
  end

endmodule
