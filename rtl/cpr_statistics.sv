// Interval totals from the statistics chain, valid frame count and the automatic class.
module cpr_statistics (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        interval_start,
  input  logic        interval_end,     // cycle Bn
  input  logic [4:0]  ended_exponent,
  input  logic        accepted,         // acceptance of frame F in cycle F + 1
  input  logic [31:0] tile_st,
  input  logic [83:0] thresholds,

  output logic [2:0]  auto_class,
  output logic [15:0] interval_count,
  output logic [16:0] valid_frames,
  output logic [35:0] total_s2,
  output logic [43:0] total_s4,
  output logic [43:0] total_si
);

  // TIMELINE AFTER A BOUNDARY
  // gather_count is k in cycle Bn + k. Slot s word w is on tile_st at k = 20 + 5s + w, the engine starts
  // at k = 100 and the results apply from k = 512.
  logic [9:0] gather_count;
  logic       gathering;
  logic       collecting;
  logic       engine_start;
  logic       apply;
  logic [2:0] word_index;

  assign collecting   = gathering && (gather_count >= 10'd20) && (gather_count <= 10'd99);
  assign engine_start = gathering && (gather_count == 10'd100);
  assign apply        = gathering && (gather_count == 10'd511);

  always_ff @(posedge clk) begin
    if (reset) begin
      gather_count <= '0;
      gathering    <= 1'b0;
      word_index   <= '0;
    end else begin
      if (interval_end) begin
        gather_count <= 10'd1;
        gathering    <= 1'b1;
      end else if (gathering) begin
        gather_count <= gather_count + 10'd1;
        if (apply) begin
          gathering <= 1'b0;
        end
      end
      if (interval_end) begin
        word_index <= '0;
      end else if (collecting) begin
        word_index <= (word_index == 3'd4) ? 3'd0 : word_index + 3'd1;
      end
    end
  end

  // CHAIN TOTALS
  logic [35:0] sum_s2;
  logic [43:0] sum_s4;
  logic [43:0] sum_si;
  logic        s2_clk;
  logic        s4_clk;
  logic        si_clk;

  cpr_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (interval_end || (collecting && (word_index == 3'd0))),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  cpr_clock_gate u_s4_gate (
    .clk         (clk),
    .enable      (interval_end || (collecting && ((word_index == 3'd1) || (word_index == 3'd2)))),
    .test_enable (scan_en),
    .gated_clk   (s4_clk)
  );

  cpr_clock_gate u_si_gate (
    .clk         (clk),
    .enable      (interval_end || (collecting && ((word_index == 3'd3) || (word_index == 3'd4)))),
    .test_enable (scan_en),
    .gated_clk   (si_clk)
  );

  always_ff @(posedge s2_clk) begin
    if (interval_end) begin
      sum_s2 <= '0;
    end else begin
      sum_s2 <= sum_s2 + 36'(tile_st);
    end
  end

  always_ff @(posedge s4_clk) begin
    if (interval_end) begin
      sum_s4 <= '0;
    end else if (word_index == 3'd1) begin
      sum_s4 <= sum_s4 + 44'(tile_st);
    end else begin
      sum_s4 <= sum_s4 + 44'({tile_st[7:0], 32'd0});
    end
  end

  always_ff @(posedge si_clk) begin
    if (interval_end) begin
      sum_si <= '0;
    end else if (word_index == 3'd3) begin
      sum_si <= sum_si + 44'(tile_st);
    end else begin
      sum_si <= sum_si + 44'({tile_st[7:0], 32'd0});
    end
  end

  // VALID FRAMES
  logic [16:0] frames_counted;
  logic [16:0] frames_ended;
  logic [4:0]  exponent_ended;
  logic        count_clk;
  logic        ended_clk;

  cpr_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (interval_start || accepted || reset),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (reset || interval_start) begin
      frames_counted <= '0;
    end else begin
      frames_counted <= frames_counted + 17'd1;
    end
  end

  // The acceptance seen in cycle Bn is that of frame Bn - 1, the last one of the interval.
  cpr_clock_gate u_ended_gate (
    .clk         (clk),
    .enable      (interval_end),
    .test_enable (scan_en),
    .gated_clk   (ended_clk)
  );

  always_ff @(posedge ended_clk) begin
    frames_ended   <= frames_counted + 17'(accepted);
    exponent_ended <= ended_exponent;
  end

  // CLASS ENGINE
  logic [2:0] snr_class;
  logic       snr_busy;

  cpr_snr u_snr (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .start        (engine_start),
    .total_s2     (sum_s2),
    .total_s4     (sum_s4),
    .valid_frames (frames_ended),
    .exponent     (exponent_ended),
    .thresholds   (thresholds),
    .snr_class    (snr_class),
    .busy         (snr_busy)
  );

  // LIVE STATUS
  logic status_clk;

  cpr_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (apply || reset),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (reset) begin
      auto_class     <= '0;
      interval_count <= '0;
      valid_frames   <= '0;
      total_s2       <= '0;
      total_s4       <= '0;
      total_si       <= '0;
    end else begin
      if (frames_ended != 17'd0) begin
        auto_class <= snr_class;
      end
      interval_count <= interval_count + 16'd1;
      valid_frames   <= frames_ended;
      total_s2       <= sum_s2;
      total_s4       <= sum_s4;
      total_si       <= sum_si;
    end
  end

  engine_done: assert property (@(posedge clk) disable iff (reset) !(apply && snr_busy));

endmodule
