// Acceptance bit of each frame, aligned across slots and carried down the pipeline.
module cpr_accept_pipe #(
  parameter int LAST = 19
) (
  input  logic          clk,
  input  logic          tile_reset,
  input  logic [3:0]    slot,
  input  logic          valid_in,   // vb_in[15]
  output logic [LAST:3] accept      // accept[k]: acceptance of frame c - k in cycle c
);

  logic valid_q;
  logic valid_d;
  logic [LAST:4] accept_q;

  // Slots 0 to 7 see the bit in cycle F + 1 and slots 8 to 15 in F + 2, so the low half takes one more register.
  always_ff @(posedge clk) begin
    if (tile_reset) begin
      valid_q <= 1'b0;
      valid_d <= 1'b0;
      accept_q <= '0;
    end else begin
      valid_q <= valid_in;
      valid_d <= valid_q;
      accept_q <= {accept_q[LAST-1:4], accept[3]};
    end
  end

  assign accept[3] = slot[3] ? valid_q : valid_d;
  assign accept[LAST:4] = accept_q;

endmodule
