// Reset chain drive for the tiles and the control's frame counter.
module cpr_reset_sequencer (
  input  logic        clk,
  input  logic        reset,
  output logic        tile_rst_n,
  output logic        tiles_running,   // tiles out of reset, from the cycle with frame_count 0
  output logic [15:0] frame_count
);

  logic [5:0] hold_count;

  // Chain held low for cycles 0 to 31 after reset, tiles out from cycle 48
  always_ff @(posedge clk) begin
    if (reset) begin
      hold_count    <= '0;
      tile_rst_n    <= 1'b0;
      tiles_running <= 1'b0;
    end else begin
      if (!tiles_running) begin
        hold_count <= hold_count + 6'd1;
      end
      if (hold_count == 6'd31) begin
        tile_rst_n <= 1'b1;
      end
      if (hold_count == 6'd47) begin
        tiles_running <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_count <= '0;
    end else if (tiles_running) begin
      frame_count <= frame_count + 16'd1;
    end
  end

endmodule
