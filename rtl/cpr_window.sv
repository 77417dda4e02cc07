// Symmetric Wiener window over the block sums around each of the tile's blocks.
module cpr_window #(
  parameter int BLOCK_SYMBOLS = 4,
  localparam int NB = 8 / BLOCK_SYMBOLS,
  localparam int H = 16 / BLOCK_SYMBOLS,
  localparam int VW = (BLOCK_SYMBOLS == 4) ? 10 : 11
) (
  input  logic                    clk,
  input  logic [(NB+2*H)*VW-1:0]  blocks_i,
  input  logic [(NB+2*H)*VW-1:0]  blocks_q,
  input  logic [32:0]             row,
  output logic [NB*15-1:0]        window_i,
  output logic [NB*15-1:0]        window_q
);

  // Taps below NEAR_TAPS form one partial sum, the rest the other. Either stays below 2^18
  // in magnitude at both block sizes, and their sum below 2^19.
  localparam int NEAR_TAPS = (H + 1) / 2 + 1;

  // TAP WEIGHTS
  logic [5:0] weight [H+1];

  for (genvar j = 0; j <= H; j++) begin : tap
    localparam int DISTANCE = (BLOCK_SYMBOLS == 4) ? j : 2 * j;
    assign weight[j] = (DISTANCE <= row[2:0]) ? row[3 + 6*DISTANCE +: 6] : 6'd0;
  end

  // CHANNELS
  // Channel 2b is VI of block b, channel 2b + 1 is VQ.
  for (genvar c = 0; c < 2 * NB; c++) begin : channel
    localparam int CENTER = H + c / 2;

    logic [(NB+2*H)*VW-1:0] blocks;
    logic signed [VW:0]     pair [H+1];
    logic signed [18:0]     near_next;
    logic signed [18:0]     far_next;
    logic signed [18:0]     near_sum;
    logic signed [18:0]     far_sum;
    logic signed [19:0]     total;
    logic        [14:0]     result;

    assign blocks = (c % 2 == 0) ? blocks_i : blocks_q;

    // Pair sums
    assign pair[0] = (VW+1)'(signed'(blocks[CENTER*VW +: VW]));
    for (genvar j = 1; j <= H; j++) begin : pairs
      assign pair[j] = (VW+1)'(signed'(blocks[(CENTER-j)*VW +: VW])) + (VW+1)'(signed'(blocks[(CENTER+j)*VW +: VW]));
    end

    // Partial sums of products
    always_comb begin
      near_next = '0;
      far_next = '0;
      for (int j = 0; j <= H; j++) begin
        if (j < NEAR_TAPS) begin
          near_next = near_next + 19'(pair[j]) * 19'(signed'({1'b0, weight[j]}));
        end else begin
          far_next = far_next + 19'(pair[j]) * 19'(signed'({1'b0, weight[j]}));
        end
      end
    end

    always_ff @(posedge clk) begin
      near_sum <= near_next;
      far_sum <= far_next;
    end

    // Final sum
    assign total = 20'(near_sum) + 20'(far_sum);

    always_ff @(posedge clk) begin
      result <= total[19:5];
    end

    if (c % 2 == 0) begin : to_i
      assign window_i[(c/2)*15 +: 15] = result;
    end else begin : to_q
      assign window_q[(c/2)*15 +: 15] = result;
    end
  end

endmodule
