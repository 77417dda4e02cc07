// Frame acceptance onto the valid bus and its 20-cycle copy on dr_valid.
module cpr_acceptance (
  input  logic        clk,
  input  logic        reset,
  input  logic        eq_valid,
  input  logic        accept_open,    // ready, enabled and an announced row reached
  output logic [15:0] tile_vb,        // acceptance of frame F in cycle F + 1
  output logic        accepted,       // same, one copy for the control
  output logic        dr_valid        // acceptance of frame F in cycle F + 20
);

  logic        accept;
  logic [18:0] valid_delay;

  assign accept = eq_valid && accept_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      tile_vb     <= '0;
      accepted    <= 1'b0;
      valid_delay <= '0;
    end else begin
      tile_vb     <= {16{accept}};
      accepted    <= accept;
      valid_delay <= {valid_delay[17:0], accepted};
    end
  end

  assign dr_valid = valid_delay[18];

endmodule
