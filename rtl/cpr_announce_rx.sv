// Announcement register, pending class row and latch, and the active row.
module cpr_announce_rx #(
  parameter int ROW_LEAD = 8,    // cycles from the start of a frame to the load of its row
  parameter int LATCH_LEAD = 3   // cycles from the start of a frame to its latch pulse
) (
  input  logic        clk,
  input  logic        tile_reset,
  input  logic        scan_en,
  input  logic [15:0] frame_count,
  input  logic [50:0] bc_in,
  output logic [50:0] bc_out,
  output logic [32:0] active_row,   // row of frame c - ROW_LEAD - 1 in cycle c
  output logic        latch_pulse   // in cycle F + LATCH_LEAD for a latch at frame F
);

  // ANNOUNCEMENT REGISTER
  logic [50:0] bc_q;

  always_ff @(posedge clk) begin
    bc_q <= bc_in;
  end

  assign bc_out = bc_q;

  // DECODE
  logic        row_arrives;
  logic        latch_arrives;
  logic [15:0] row_due;
  logic [15:0] latch_due;

  assign row_arrives = bc_q[0] && !bc_q[1];
  assign latch_arrives = bc_q[0] && bc_q[1];
  assign row_due = bc_q[17:2] + 16'(ROW_LEAD);
  assign latch_due = bc_q[17:2] + 16'(LATCH_LEAD);

  // PENDING ANNOUNCEMENTS
  logic        row_pending;
  logic [32:0] row_next;
  logic [15:0] row_time;
  logic        row_apply;
  logic        latch_pending;
  logic [15:0] latch_time;
  logic        pending_enable;
  logic        pending_clk;

  assign row_apply = row_pending && (row_time == frame_count);
  assign latch_pulse = latch_pending && (latch_time == frame_count);
  assign pending_enable = tile_reset || bc_q[0] || row_apply || latch_pulse;

  cpr_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (pending_enable),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  // A newer row replaces one that is still pending; a row that applies in the same cycle goes to the active row.
  always_ff @(posedge pending_clk) begin
    if (tile_reset) begin
      row_pending <= 1'b0;
      row_next <= '0;
      row_time <= '0;
      latch_pending <= 1'b0;
      latch_time <= '0;
    end else begin
      if (row_arrives) begin
        row_pending <= 1'b1;
        row_next <= bc_q[50:18];
        row_time <= row_due;
      end else if (row_apply) begin
        row_pending <= 1'b0;
      end
      if (latch_arrives) begin
        latch_pending <= 1'b1;
        latch_time <= latch_due;
      end else if (latch_pulse) begin
        latch_pending <= 1'b0;
      end
    end
  end

  // ACTIVE ROW
  logic active_clk;

  cpr_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (tile_reset || row_apply),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (tile_reset) begin
      active_row <= '0;
    end else begin
      active_row <= row_next;
    end
  end

endmodule
