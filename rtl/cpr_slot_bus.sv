// Slot bus stage: slot j moves to slot j + 1, slot 7 through a register.
module cpr_slot_bus #(
  parameter int SLOTS = 15,
  parameter int WIDTH = 2
) (
  input  logic                   clk,
  input  logic [WIDTH-1:0]       launch,   // output slot 0, from a register
  input  logic [SLOTS*WIDTH-1:0] bus_in,
  output logic [SLOTS*WIDTH-1:0] bus_out
);

  logic [WIDTH-1:0] slot7_q;

  always_ff @(posedge clk) begin
    slot7_q <= bus_in[7*WIDTH +: WIDTH];
  end

  assign bus_out[WIDTH-1:0] = launch;

  for (genvar j = 0; j < SLOTS - 1; j++) begin : g_pass
    if (j == 7) begin : g_reg
      assign bus_out[(j+1)*WIDTH +: WIDTH] = slot7_q;
    end else begin : g_wire
      assign bus_out[(j+1)*WIDTH +: WIDTH] = bus_in[j*WIDTH +: WIDTH];
    end
  end

endmodule
