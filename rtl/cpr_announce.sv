// Statistics interval timing and the class row and latch announcements on the bc chain.
module cpr_announce (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         tiles_running,
  input  logic [15:0]  frame_count,
  input  logic         ready,
  input  logic         enable,
  input  logic         auto_mode,
  input  logic [2:0]   manual_class,
  input  logic [4:0]   exponent,
  input  logic [263:0] rows,              // row k at 33k+32:33k, len in the low bits
  input  logic [2:0]   auto_class,

  output logic [50:0]  tile_bc,
  output logic         row_live,          // an announced row has reached its frame since enable rose
  output logic [2:0]   active_class,
  output logic         interval_start,    // cycle 0 and every boundary
  output logic         interval_end,      // boundaries B1, B2, ...
  output logic [4:0]   ended_exponent     // exponent of the interval that ends, with interval_end
);

  // INTERVAL BOUNDARIES
  logic [15:0] frames_left;               // next boundary minus frame_count, 0 on a boundary
  logic        started;
  logic [4:0]  interval_exponent;
  logic        latch_next;

  assign interval_start = tiles_running && (frames_left == 16'd0);
  assign interval_end   = interval_start && started;
  assign ended_exponent = interval_exponent;
  assign latch_next     = tiles_running && (frames_left == 16'd33);

  always_ff @(posedge clk) begin
    if (reset) begin
      frames_left       <= '0;
      started           <= 1'b0;
      interval_exponent <= '0;
    end else if (interval_start) begin
      frames_left       <= 16'((17'd1 << exponent) - 17'd1);
      started           <= 1'b1;
      interval_exponent <= exponent;
    end else if (tiles_running) begin
      frames_left <= frames_left - 16'd1;
    end
  end

  // WANTED CLASS
  logic [2:0]  wanted_class;
  logic [32:0] wanted_row;
  logic [2:0]  last_class;
  logic [32:0] last_row;
  logic        announced;
  logic [5:0]  outstanding;
  logic        class_next;

  assign wanted_class = auto_mode ? auto_class : manual_class;
  assign wanted_row   = rows[33*wanted_class +: 33];

  assign class_next = ready && enable
                    && (!announced || (wanted_class != last_class) || (wanted_row != last_row))
                    && (outstanding == 6'd0)
                    && !latch_next;

  // ANNOUNCEMENT WORD
  logic [15:0] announce_frame;

  assign announce_frame = frame_count + 16'd33;

  always_ff @(posedge clk) begin
    if (reset) begin
      tile_bc <= '0;
    end else if (latch_next) begin
      tile_bc <= {33'd0, announce_frame, 1'b1, 1'b1};
    end else if (class_next) begin
      tile_bc <= {wanted_row, announce_frame, 1'b0, 1'b1};
    end else begin
      tile_bc <= '0;
    end
  end

  // LAST ANNOUNCED ROW
  logic last_clk;

  cpr_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (class_next || reset),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk) begin
    if (reset) begin
      last_class <= '0;
      last_row   <= '0;
    end else begin
      last_class <= wanted_class;
      last_row   <= wanted_row;
    end
  end

  // OUTSTANDING ANNOUNCEMENT
  // A row announced in cycle c applies from frame c + 32, which is on eq_data in cycle c + 32. The next row waits
  // 16 more cycles, so that slot 0 has moved the first one to its window before the second arrives.
  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding  <= '0;
      announced    <= 1'b0;
      row_live     <= 1'b0;
      active_class <= '0;
    end else begin
      if (class_next) begin
        outstanding <= 6'd48;
        announced   <= 1'b1;
      end else if (outstanding != 6'd0) begin
        outstanding <= outstanding - 6'd1;
      end
      if (outstanding == 6'd17) begin
        active_class <= last_class;
        if (announced) begin
          row_live <= 1'b1;
        end
      end
      if (!enable) begin
        announced <= 1'b0;
        row_live  <= 1'b0;
      end
    end
  end

endmodule
