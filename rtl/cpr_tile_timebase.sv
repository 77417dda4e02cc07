// Slot chain, reset chain and frame counter of a tile.
module cpr_tile_timebase (
  input  logic        clk,
  input  logic [3:0]  pos_in,
  output logic [3:0]  pos_out,
  input  logic        rst_in_n,
  output logic        rst_out_n,
  output logic [3:0]  slot,
  output logic        tile_reset,
  output logic [15:0] frame_count
);

  // SLOT CHAIN
  always_ff @(posedge clk) begin
    slot <= pos_in;
    pos_out <= pos_in + 4'd1;
  end

  // RESET CHAIN
  logic [3:0] hold_count;  // cycles since rst_in_n rose, saturating

  always_ff @(posedge clk) begin
    rst_out_n <= rst_in_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_in_n) begin
      hold_count <= '0;
    end else if (hold_count != 4'd15) begin
      hold_count <= hold_count + 4'd1;
    end
  end

  // Slot p leaves reset once hold_count reaches 15 - p, which is ~p in four bits.
  always_ff @(posedge clk) begin
    tile_reset <= !(rst_in_n && (hold_count >= ~slot));
  end

  // FRAME COUNTER
  always_ff @(posedge clk) begin
    if (tile_reset) begin
      frame_count <= '0;
    end else begin
      frame_count <= frame_count + 16'd1;
    end
  end

endmodule
