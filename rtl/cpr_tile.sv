// One tile of the carrier phase recovery ring: eight symbols in, NB block phases out.
module cpr_tile #(
  parameter int BLOCK_SYMBOLS = 4,
  localparam int NB = 8 / BLOCK_SYMBOLS,
  localparam int H = 16 / BLOCK_SYMBOLS,
  localparam int VW = (BLOCK_SYMBOLS == 8) ? 11 : 10,
  localparam int OWN = 2 * NB * VW,
  localparam int PAYLOAD = 2 * OWN + 12
) (
  input  logic               clk_dsp,
  input  logic [255:0]       sym_data,
  output logic [NB*12-1:0]   phase_data,
  input  logic [PAYLOAD-1:0] eb_t0_in,
  input  logic [PAYLOAD-1:0] eb_t1_in,
  output logic [PAYLOAD-1:0] eb_t0_out,
  output logic [PAYLOAD-1:0] eb_t1_out,
  input  logic [PAYLOAD-1:0] wb_t0_in,
  input  logic [PAYLOAD-1:0] wb_t1_in,
  output logic [PAYLOAD-1:0] wb_t0_out,
  output logic [PAYLOAD-1:0] wb_t1_out,
  input  logic [29:0]        dq_eb_in,
  output logic [29:0]        dq_eb_out,
  input  logic [29:0]        dq_wb_in,
  output logic [29:0]        dq_wb_out,
  input  logic [15:0]        vb_in,
  output logic [15:0]        vb_out,
  input  logic [50:0]        bc_in,
  output logic [50:0]        bc_out,
  input  logic [31:0]        st_in,
  output logic [31:0]        st_out,
  input  logic [3:0]         pos_in,
  output logic [3:0]         pos_out,
  input  logic               rst_in_n,
  output logic               rst_out_n,
  input  logic               scan_en_in,
  output logic               scan_en_out,
  input  logic [7:0]         scan_in,
  output logic [7:0]         scan_out
);

  logic [15:0] frame_count;
  logic [1:0]  frame_carry;
  logic        tile_reset;

  logic [3:0]  slot;
  logic [19:3] accept;

  // SCAN
  // The chains are stitched in layout.
  assign scan_en_out = scan_en_in;
  assign scan_out = '0;

  // TIME BASE
  cpr_tile_timebase u_timebase (
    .clk         (clk_dsp),
    .pos_in      (pos_in),
    .pos_out     (pos_out),
    .rst_in_n    (rst_in_n),
    .rst_out_n   (rst_out_n),
    .slot        (slot),
    .tile_reset  (tile_reset),
    .frame_count (frame_count)
  );

  // VALID BUS AND ACCEPTANCE
  cpr_slot_bus #(
    .SLOTS (16),
    .WIDTH (1)
  ) u_valid_bus (
    .clk     (clk_dsp),
    .launch  (1'b0),
    .bus_in  (vb_in),
    .bus_out (vb_out)
  );

  cpr_accept_pipe #(
    .LAST (19)
  ) u_accept (
    .clk        (clk_dsp),
    .tile_reset (tile_reset),
    .slot       (slot),
    .valid_in   (vb_in[15]),
    .accept     (accept)
  );

  // ANNOUNCEMENTS
  logic [32:0] active_row;
  logic        latch_pulse;

  cpr_announce_rx #(
    .ROW_LEAD   (8),
    .LATCH_LEAD (3)
  ) u_announce (
    .clk         (clk_dsp),
    .tile_reset  (tile_reset),
    .scan_en     (scan_en_in),
    .frame_count (frame_count),
    .bc_in       (bc_in),
    .bc_out      (bc_out),
    .active_row  (active_row),
    .latch_pulse (latch_pulse)
  );

  // INPUT REGISTER
  logic [255:0] symbols;

  always_ff @(posedge clk_dsp) begin
    symbols <= sym_data;
  end

  // SAMPLE ANGLES
  logic [7:0] psi [16];
  logic       keep [16];

  for (genvar n = 0; n < 16; n++) begin : g_sample
    cpr_sample_cordic u_cordic (
      .clk      (clk_dsp),
      .sample_i (symbols[16*n +: 8]),
      .sample_q (symbols[16*n+8 +: 8]),
      .psi      (psi[n]),
      .keep     (keep[n])
    );
  end

  // UNIT VECTORS
  // Frames that are not accepted sum to zero, so their unit vectors need not load.
  logic       vector_clk;
  logic [6:0] cos_value [16];
  logic [6:0] sin_value [16];

  cpr_clock_gate u_vector_gate (
    .clk         (clk_dsp),
    .enable      (accept[4]),
    .test_enable (scan_en_in),
    .gated_clk   (vector_clk)
  );

  for (genvar n = 0; n < 16; n++) begin : g_vector
    cpr_unit_vector u_vector (
      .clk       (vector_clk),
      .psi       (psi[n]),
      .keep      (keep[n]),
      .cos_value (cos_value[n]),
      .sin_value (sin_value[n])
    );
  end

  // BLOCK SUMS
  logic [OWN-1:0] own_blocks;

  for (genvar b = 0; b < NB; b++) begin : g_block
    logic [2*BLOCK_SYMBOLS*7-1:0] cos_values;
    logic [2*BLOCK_SYMBOLS*7-1:0] sin_values;

    for (genvar n = 0; n < 2 * BLOCK_SYMBOLS; n++) begin : g_pack
      assign cos_values[7*n +: 7] = cos_value[2*BLOCK_SYMBOLS*b + n];
      assign sin_values[7*n +: 7] = sin_value[2*BLOCK_SYMBOLS*b + n];
    end

    cpr_block_sum #(
      .BLOCK_SYMBOLS (BLOCK_SYMBOLS)
    ) u_sum (
      .clk        (clk_dsp),
      .cos_values (cos_values),
      .sin_values (sin_values),
      .accept     (accept[5]),
      .block_i    (own_blocks[2*b*VW +: VW]),
      .block_q    (own_blocks[(2*b+1)*VW +: VW])
    );
  end

  // EXCHANGE
  logic [(NB+2*H)*VW-1:0] blocks_i;
  logic [(NB+2*H)*VW-1:0] blocks_q;
  logic [NB*12-1:0]       angle;
  logic [11:0]            r_last;
  logic [11:0]            pred_last;

  assign r_last = {~angle[NB*12-1], angle[NB*12-2 -: 11]};

  cpr_exchange #(
    .BLOCK_SYMBOLS (BLOCK_SYMBOLS)
  ) u_exchange (
    .clk        (clk_dsp),
    .slot       (slot),
    .own_blocks (own_blocks),
    .r_last     (r_last),
    .eb_t0_in   (eb_t0_in),
    .eb_t1_in   (eb_t1_in),
    .eb_t0_out  (eb_t0_out),
    .eb_t1_out  (eb_t1_out),
    .wb_t0_in   (wb_t0_in),
    .wb_t1_in   (wb_t1_in),
    .wb_t0_out  (wb_t0_out),
    .wb_t1_out  (wb_t1_out),
    .blocks_i   (blocks_i),
    .blocks_q   (blocks_q),
    .pred_last  (pred_last)
  );

  // WINDOW AND BLOCK ANGLES
  logic [NB*15-1:0] window_i;
  logic [NB*15-1:0] window_q;

  cpr_window #(
    .BLOCK_SYMBOLS (BLOCK_SYMBOLS)
  ) u_window (
    .clk      (clk_dsp),
    .blocks_i (blocks_i),
    .blocks_q (blocks_q),
    .row      (active_row),
    .window_i (window_i),
    .window_q (window_q)
  );

  for (genvar b = 0; b < NB; b++) begin : g_angle
    cpr_block_cordic u_cordic (
      .clk      (clk_dsp),
      .window_i (window_i[15*b +: 15]),
      .window_q (window_q[15*b +: 15]),
      .angle    (angle[12*b +: 12])
    );
  end

  // UNWRAP
  logic [NB*12-1:0] increment;
  logic [1:0]       dq_eb_launch;
  logic [1:0]       dq_wb_launch;

  cpr_unwrap #(
    .NB (NB)
  ) u_unwrap (
    .clk          (clk_dsp),
    .tile_reset   (tile_reset),
    .slot         (slot),
    .accept_15    (accept[15]),
    .angle        (angle),
    .pred_last    (pred_last),
    .increment    (increment),
    .dq_eb_launch (dq_eb_launch),
    .dq_wb_launch (dq_wb_launch),
    .dq_eb_in     (dq_eb_in),
    .dq_wb_in     (dq_wb_in),
    .frame_carry  (frame_carry),
    .phase        (phase_data)
  );

  cpr_slot_bus #(
    .SLOTS (15),
    .WIDTH (2)
  ) u_increment_east (
    .clk     (clk_dsp),
    .launch  (dq_eb_launch),
    .bus_in  (dq_eb_in),
    .bus_out (dq_eb_out)
  );

  cpr_slot_bus #(
    .SLOTS (15),
    .WIDTH (2)
  ) u_increment_west (
    .clk     (clk_dsp),
    .launch  (dq_wb_launch),
    .bus_in  (dq_wb_in),
    .bus_out (dq_wb_out)
  );

  // STATISTICS
  // Symbol 0 gives the power sample, X in even frames and Y in odd ones. frame_count is already one frame ahead.
  logic [7:0]  power_i;
  logic [7:0]  power_q;
  logic [15:0] power2;
  logic [23:0] power4;

  assign power_i = frame_count[0] ? symbols[7:0] : symbols[23:16];
  assign power_q = frame_count[0] ? symbols[15:8] : symbols[31:24];

  cpr_sample_power u_power (
    .clk      (clk_dsp),
    .sample_i (power_i),
    .sample_q (power_q),
    .power2   (power2),
    .power4   (power4)
  );

  cpr_tile_stats #(
    .NB (NB)
  ) u_stats (
    .clk         (clk_dsp),
    .tile_reset  (tile_reset),
    .scan_en     (scan_en_in),
    .accept      (accept),
    .latch_pulse (latch_pulse),
    .power2      (power2),
    .power4      (power4),
    .increment   (increment),
    .st_in       (st_in),
    .st_out      (st_out)
  );

endmodule
