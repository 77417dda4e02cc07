// Quarter-turn unwrap: local increments, the ring prefix over the increment buses, frame carry and phases.
module cpr_unwrap #(
  parameter int NB = 2
) (
  input  logic             clk,
  input  logic             tile_reset,
  input  logic [3:0]       slot,
  input  logic             accept_15,     // acceptance of frame c - 15
  input  logic [NB*12-1:0] angle,         // block angles of frame c - 14
  input  logic [11:0]      pred_last,     // predecessor's last raw estimate, frame c - 15
  output logic [NB*12-1:0] increment,     // r[k] - r[k-1] of frame c - 15, wrapped to 12 bits
  output logic [1:0]       dq_eb_launch,  // D of frame c - 16
  output logic [1:0]       dq_wb_launch,
  input  logic [29:0]      dq_eb_in,
  input  logic [29:0]      dq_wb_in,
  output logic [1:0]       frame_carry,   // Q of frame c - 18
  output logic [NB*12-1:0] phase          // phases of frame c - 20
);

  // RAW ESTIMATES
  logic [11:0] raw [NB];

  always_ff @(posedge clk) begin
    for (int b = 0; b < NB; b++) begin
      raw[b] <= {~angle[b*12+11], angle[b*12 +: 11]};
    end
  end

  // HELD ESTIMATE
  // Only logical tile 0 compares with the last accepted frame, which it hears from tile 15 a frame early.
  logic        first_tile;
  logic [11:0] held_last;

  always_ff @(posedge clk) begin
    first_tile <= (slot == 4'd0);
  end

  always_ff @(posedge clk) begin
    if (tile_reset) begin
      held_last <= '0;
    end else if (accept_15) begin
      held_last <= pred_last;
    end
  end

  // LOCAL UNWRAP
  logic signed [11:0] previous [NB];
  logic signed [12:0] difference [NB];
  logic        [1:0]  step [NB];
  logic        [1:0]  local_sum [NB];
  logic        [11:0] base [NB];
  logic        [1:0]  running;

  always_comb begin
    running = 2'd0;
    for (int b = 0; b < NB; b++) begin
      if (b == 0) begin
        previous[b] = first_tile ? held_last : pred_last;
      end else begin
        previous[b] = raw[b-1];
      end
      difference[b] = 13'(previous[b]) - 13'($signed(raw[b]));
      if (difference[b] >= 13'sd2048) begin
        step[b] = 2'd1;
      end else if (difference[b] < -13'sd2048) begin
        step[b] = 2'd3;
      end else begin
        step[b] = 2'd0;
      end
      running = running + step[b];
      local_sum[b] = running;
      base[b] = 12'(($signed({raw[b][11], raw[b]}) + 13'sd2) >>> 2) + {local_sum[b], 10'd0};
      increment[b*12 +: 12] = raw[b] - previous[b];
    end
  end

  // INCREMENT LAUNCH
  logic [1:0] own_increment;

  assign own_increment = accept_15 ? local_sum[NB-1] : 2'd0;

  always_ff @(posedge clk) begin
    dq_eb_launch <= own_increment;
    dq_wb_launch <= own_increment;
  end

  // BASE PHASES
  logic [11:0] base_d1 [NB];
  logic [11:0] base_d2 [NB];
  logic [11:0] base_d3 [NB];
  logic [11:0] base_d4 [NB];

  always_ff @(posedge clk) begin
    base_d1 <= base;
    base_d2 <= base_d1;
    base_d3 <= base_d2;
    base_d4 <= base_d3;
  end

  // INCREMENT BUSES
  // Slots 0 to 7 arrive a cycle before slots 8 to 14, so the near half waits a cycle to line up with frame c - 18.
  logic [29:0] eb_captured;
  logic [29:0] wb_captured;
  logic [15:0] eb_near;
  logic [15:0] wb_near;
  logic [1:0]  own_d1;
  logic [1:0]  own_d2;

  always_ff @(posedge clk) begin
    eb_captured <= dq_eb_in;
    wb_captured <= dq_wb_in;
    eb_near <= eb_captured[15:0];
    wb_near <= wb_captured[15:0];
    own_d1 <= dq_eb_launch;
    own_d2 <= own_d1;
  end

  // SLOT MASKS
  // Eastbound slot j carries physical slot p - 1 - j and westbound slot j slot p + 1 + j.
  function automatic logic [3:0] logical_tile(input logic [3:0] physical);
    return physical[0] ? {1'b1, ~physical[3:1]} : {1'b0, physical[3:1]};
  endfunction

  logic [14:0] eb_present;
  logic [14:0] wb_present;
  logic [14:0] eb_before;
  logic [14:0] wb_before;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 15; j++) begin
      eb_present[j] <= 5'(j) < {1'b0, slot};
      wb_present[j] <= 5'(j) < 5'd15 - {1'b0, slot};
      eb_before[j] <= (5'(j) < {1'b0, slot}) && (logical_tile(slot - 4'(j) - 4'd1) < logical_tile(slot));
      wb_before[j] <= (5'(j) < 5'd15 - {1'b0, slot}) && (logical_tile(slot + 4'(j) + 4'd1) < logical_tile(slot));
    end
  end

  // RING PREFIX AND FRAME CARRY
  // Sums of 32 two-bit terms, modulo 4, as a balanced tree.
  function automatic logic [1:0] sum_mod4(input logic [63:0] terms);
    logic [1:0] level [32];
    for (int n = 0; n < 32; n++) begin
      level[n] = terms[2*n +: 2];
    end
    for (int width = 16; width >= 1; width = width / 2) begin
      for (int n = 0; n < width; n++) begin
        level[n] = level[2*n] + level[2*n+1];
      end
    end
    return level[0];
  endfunction

  logic [29:0] eb_aligned;
  logic [29:0] wb_aligned;
  logic [29:0] eb_before_terms;
  logic [29:0] wb_before_terms;
  logic [29:0] eb_present_terms;
  logic [29:0] wb_present_terms;
  logic [1:0]  quarter;

  assign eb_aligned = {eb_captured[29:16], eb_near};
  assign wb_aligned = {wb_captured[29:16], wb_near};

  for (genvar j = 0; j < 15; j++) begin : g_terms
    assign eb_before_terms[2*j +: 2] = eb_before[j] ? eb_aligned[2*j +: 2] : 2'd0;
    assign wb_before_terms[2*j +: 2] = wb_before[j] ? wb_aligned[2*j +: 2] : 2'd0;
    assign eb_present_terms[2*j +: 2] = eb_present[j] ? eb_aligned[2*j +: 2] : 2'd0;
    assign wb_present_terms[2*j +: 2] = wb_present[j] ? wb_aligned[2*j +: 2] : 2'd0;
  end

  always_ff @(posedge clk) begin
    if (tile_reset) begin
      frame_carry <= '0;
    end else begin
      frame_carry <= sum_mod4({frame_carry, own_d2, wb_present_terms, eb_present_terms});
    end
  end

  always_ff @(posedge clk) begin
    quarter <= sum_mod4({frame_carry, 2'd0, wb_before_terms, eb_before_terms});
  end

  // PHASES
  always_ff @(posedge clk) begin
    for (int b = 0; b < NB; b++) begin
      phase[b*12 +: 12] <= base_d4[b] + {quarter, 10'd0};
    end
  end

endmodule
