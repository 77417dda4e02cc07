// Window track exchange: payload launch, feedthroughs, taps and the window inputs of each frame.
module cpr_exchange #(
  parameter int BLOCK_SYMBOLS = 4,
  localparam int NB = 8 / BLOCK_SYMBOLS,
  localparam int H = 16 / BLOCK_SYMBOLS,
  localparam int VW = (BLOCK_SYMBOLS == 8) ? 11 : 10,
  localparam int OWN = 2 * NB * VW,
  localparam int PAYLOAD = 2 * OWN + 12
) (
  input  logic                    clk,
  input  logic [3:0]              slot,
  input  logic [OWN-1:0]          own_blocks,  // block sums of frame c - 6, VI and VQ of each block in turn
  input  logic [11:0]             r_last,      // raw estimate of the last block, frame c - 14
  input  logic [PAYLOAD-1:0]      eb_t0_in,
  input  logic [PAYLOAD-1:0]      eb_t1_in,
  output logic [PAYLOAD-1:0]      eb_t0_out,
  output logic [PAYLOAD-1:0]      eb_t1_out,
  input  logic [PAYLOAD-1:0]      wb_t0_in,
  input  logic [PAYLOAD-1:0]      wb_t1_in,
  output logic [PAYLOAD-1:0]      wb_t0_out,
  output logic [PAYLOAD-1:0]      wb_t1_out,
  output logic [(NB+2*H)*VW-1:0]  blocks_i,    // window inputs of frame c - 9
  output logic [(NB+2*H)*VW-1:0]  blocks_q,
  output logic [11:0]             pred_last    // predecessor's r_last as heard, frame c - 15
);

  // FEEDTHROUGHS
  assign eb_t0_out = eb_t1_in;
  assign wb_t0_out = wb_t1_in;

  // TAPS
  logic [PAYLOAD-1:0] eb_tap;
  logic [PAYLOAD-1:0] wb_tap;

  always_ff @(posedge clk) begin
    eb_tap <= eb_t0_in;
    wb_tap <= wb_t0_in;
  end

  // PAYLOAD LAUNCH
  assign eb_t1_out = {r_last, eb_tap[OWN-1:0], own_blocks};
  assign wb_t1_out = {r_last, wb_tap[OWN-1:0], own_blocks};

  // FRAME WRAP
  // A tap register holds the own part of frame c - 7 and the forwarded part of frame c - 8 of the tiles it hears.
  // The window registers hold frame F in cycle F + 9, so a block of frame F + x needs 2 - x registers after the tap
  // register, the window register included, if it came as an own part and 1 - x if forwarded. Even slots hear the
  // predecessor side eastbound and odd slots westbound. Registers after the tap register, by logical tile:
  //
  //   tile       predecessor    second predecessor   successor     second successor
  //   0          15, F-1: 3     14, F-1: 2           1, F: 2       2, F: 1
  //   1          0, F: 2        15, F-1: 2           2, F: 2       3, F: 1
  //   2 to 13    i-1, F: 2      i-2, F: 1            i+1, F: 2     i+2, F: 1
  //   14         13, F: 2       12, F: 1             15, F: 2      0, F+1: 0
  //   15         14, F: 2       13, F: 1             0, F+1: 1     1, F+1: 0
  //
  // A count of 0 means that the window register takes the pin, beside the tap register.
  logic [OWN-1:0] eb_own_d1;
  logic [OWN-1:0] eb_own_d2;
  logic [OWN-1:0] eb_forward_d1;
  logic [OWN-1:0] wb_own_d1;
  logic [OWN-1:0] own_d1;
  logic [OWN-1:0] own_d2;

  always_ff @(posedge clk) begin
    eb_own_d1 <= eb_tap[OWN-1:0];
    eb_own_d2 <= eb_own_d1;
    eb_forward_d1 <= eb_tap[2*OWN-1:OWN];
    wb_own_d1 <= wb_tap[OWN-1:0];
    own_d1 <= own_blocks;
    own_d2 <= own_d1;
  end

  // SELECTION BY SLOT
  logic       odd;
  logic [2:0] pick_pred;
  logic [2:0] pick_pred2;
  logic [2:0] pick_succ;
  logic [2:0] pick_succ2;
  logic       pred_from_east;

  assign odd = slot[0];

  always_ff @(posedge clk) begin
    pick_pred <= {odd, !odd && (slot != 4'd0), slot == 4'd0};
    pick_pred2 <= {odd, !odd && (slot != 4'd0) && (slot != 4'd2), (slot == 4'd0) || (slot == 4'd2)};
    pick_succ <= {!odd, odd && (slot != 4'd1), slot == 4'd1};
    pick_succ2 <= {!odd, odd && (slot != 4'd1) && (slot != 4'd3), (slot == 4'd1) || (slot == 4'd3)};
    pred_from_east <= !odd;
  end

  function automatic logic [OWN-1:0] pick(
    input logic [2:0]     select,
    input logic [OWN-1:0] first,
    input logic [OWN-1:0] second,
    input logic [OWN-1:0] third
  );
    return ({OWN{select[0]}} & first) | ({OWN{select[1]}} & second) | ({OWN{select[2]}} & third);
  endfunction

  // WINDOW REGISTERS
  logic [OWN-1:0] window_pred2;
  logic [OWN-1:0] window_pred;
  logic [OWN-1:0] window_own;
  logic [OWN-1:0] window_succ;
  logic [OWN-1:0] window_succ2;

  always_ff @(posedge clk) begin
    window_pred2 <= pick(pick_pred2, eb_forward_d1, eb_tap[2*OWN-1:OWN], wb_tap[2*OWN-1:OWN]);
    window_pred <= pick(pick_pred, eb_own_d2, eb_own_d1, wb_own_d1);
    window_own <= own_d2;
    window_succ <= pick(pick_succ, eb_tap[OWN-1:0], eb_own_d1, wb_own_d1);
    window_succ2 <= pick(pick_succ2, eb_t0_in[2*OWN-1:OWN], eb_tap[2*OWN-1:OWN], wb_tap[2*OWN-1:OWN]);
  end

  // WINDOW INPUTS
  logic [5*OWN-1:0] window_all;

  assign window_all = {window_succ2, window_succ, window_own, window_pred, window_pred2};

  for (genvar n = 0; n < NB + 2 * H; n++) begin : g_block
    assign blocks_i[n*VW +: VW] = window_all[2*n*VW +: VW];
    assign blocks_q[n*VW +: VW] = window_all[(2*n+1)*VW +: VW];
  end

  // PREDECESSOR ESTIMATE
  assign pred_last = pred_from_east ? eb_tap[PAYLOAD-1 -: 12] : wb_tap[PAYLOAD-1 -: 12];

endmodule
