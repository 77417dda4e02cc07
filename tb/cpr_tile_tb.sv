`timescale 1ns/1ps

module cpr_tile_tb #(
  parameter int BLOCK_SYMBOLS = 4     // of the models; the tile takes the default of its RTL
);

  // CONSTANTS
  localparam int SYMBOLS = 128;
  localparam int NEVER = 1 << 30;
  localparam int TURN = 65536;
  localparam real TWO_PI = 6.283185307179586;
  localparam real SYMBOL_ENERGY = 10240.0;

  // PORTS OF THE MODEL
  logic          clk_dsp = 1'b0;
  logic          pclk = 1'b0;
  logic          rst_dsp_n = 1'b0;
  logic          presetn = 1'b0;
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [11:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          eq_valid = 1'b0;
  logic [4095:0] eq_data = '0;
  logic          dr_valid;
  logic [383:0]  dr_phase;
  logic [9:0]    scan_out;
  logic          model_defined;

  // MODE
  // With +solo the bench drives the tile itself and compares it with a tile model of its own, so that the
  // inputs take values that the interface allows but the array never sends: nonzero bus slots that the
  // tile must ignore, idle announcement words with content, and sums in the taps of frames that were not
  // accepted. +wrap adds a whole turn of T without announcements. The array model is not clocked then.
  bit solo = 1'b0;
  bit wrap_run = 1'b0;

  wire array_clk = clk_dsp & !solo;
  wire array_pclk = pclk & !solo;
  wire solo_clk = clk_dsp & solo;

  isabela_cpr_model #(.BLOCK_SYMBOLS (BLOCK_SYMBOLS)) model (
    .clk_dsp       (array_clk),
    .rst_dsp_n     (rst_dsp_n),
    .pclk          (array_pclk),
    .presetn       (presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .eq_valid      (eq_valid),
    .eq_data       (eq_data),
    .dr_valid      (dr_valid),
    .dr_phase      (dr_phase),
    .scan_en       (1'b0),
    .scan_in       (10'h0),
    .scan_out      (scan_out),
    .model_defined (model_defined)
  );

  // TILE MODEL OF THE SOLO RUNS
  logic [255:0] solo_sym_data = '0;
  logic [91:0]  solo_eb_t0_in = '0;
  logic [91:0]  solo_eb_t1_in = '0;
  logic [91:0]  solo_wb_t0_in = '0;
  logic [91:0]  solo_wb_t1_in = '0;
  logic [29:0]  solo_dq_eb_in = '0;
  logic [29:0]  solo_dq_wb_in = '0;
  logic [15:0]  solo_vb_in = '0;
  logic [50:0]  solo_bc_in = '0;
  logic [31:0]  solo_st_in = '0;
  logic [3:0]   solo_pos_in = '0;
  logic         solo_rst_in_n = 1'b0;

  logic [23:0]  solo_phase_data;
  logic [91:0]  solo_eb_t0_out;
  logic [91:0]  solo_eb_t1_out;
  logic [91:0]  solo_wb_t0_out;
  logic [91:0]  solo_wb_t1_out;
  logic [29:0]  solo_dq_eb_out;
  logic [29:0]  solo_dq_wb_out;
  logic [15:0]  solo_vb_out;
  logic [50:0]  solo_bc_out;
  logic [31:0]  solo_st_out;
  logic [3:0]   solo_pos_out;
  logic         solo_rst_out_n;
  logic         solo_scan_en_out;
  logic [7:0]   solo_scan_out;
  logic [15:0]  solo_frame;
  logic         solo_defined;

  cpr_tile_model #(.BLOCK_SYMBOLS (BLOCK_SYMBOLS)) solo_tile (
    .clk_dsp           (solo_clk),
    .sym_data          (solo_sym_data),
    .phase_data        (solo_phase_data),
    .eb_t0_in          (solo_eb_t0_in),
    .eb_t1_in          (solo_eb_t1_in),
    .eb_t0_out         (solo_eb_t0_out),
    .eb_t1_out         (solo_eb_t1_out),
    .wb_t0_in          (solo_wb_t0_in),
    .wb_t1_in          (solo_wb_t1_in),
    .wb_t0_out         (solo_wb_t0_out),
    .wb_t1_out         (solo_wb_t1_out),
    .dq_eb_in          (solo_dq_eb_in),
    .dq_eb_out         (solo_dq_eb_out),
    .dq_wb_in          (solo_dq_wb_in),
    .dq_wb_out         (solo_dq_wb_out),
    .vb_in             (solo_vb_in),
    .vb_out            (solo_vb_out),
    .bc_in             (solo_bc_in),
    .bc_out            (solo_bc_out),
    .st_in             (solo_st_in),
    .st_out            (solo_st_out),
    .pos_in            (solo_pos_in),
    .pos_out           (solo_pos_out),
    .rst_in_n          (solo_rst_in_n),
    .rst_out_n         (solo_rst_out_n),
    .scan_en_in        (1'b0),
    .scan_en_out       (solo_scan_en_out),
    .scan_in           (8'h0),
    .scan_out          (solo_scan_out),
    .model_frame_count (solo_frame),
    .model_defined     (solo_defined)
  );

  // TILE INPUTS AND EXPECTED OUTPUTS
  // Taken from the model tile in the chosen slot of the array, or from the solo tile model.
  int slot = 7;

  logic [255:0] sym_data;
  logic [91:0]  eb_t0_in;
  logic [91:0]  eb_t1_in;
  logic [91:0]  wb_t0_in;
  logic [91:0]  wb_t1_in;
  logic [29:0]  dq_eb_in;
  logic [29:0]  dq_wb_in;
  logic [15:0]  vb_in;
  logic [50:0]  bc_in;
  logic [31:0]  st_in;
  logic [3:0]   pos_in;
  logic         rst_in_n;
  logic         scan_en_in;
  logic [7:0]   scan_in;

  logic [23:0]  expected_phase_data;
  logic [91:0]  expected_eb_t0_out;
  logic [91:0]  expected_eb_t1_out;
  logic [91:0]  expected_wb_t0_out;
  logic [91:0]  expected_wb_t1_out;
  logic [29:0]  expected_dq_eb_out;
  logic [29:0]  expected_dq_wb_out;
  logic [15:0]  expected_vb_out;
  logic [50:0]  expected_bc_out;
  logic [31:0]  expected_st_out;
  logic [3:0]   expected_pos_out;
  logic         expected_rst_out_n;
  logic         expected_scan_en_out;
  logic         tile_defined;
  logic [15:0]  tile_frame;

`define TILE_SLOT(N) \
      N: begin \
        sym_data = model.u_tile_``N.sym_data; \
        eb_t0_in = model.u_tile_``N.eb_t0_in; \
        eb_t1_in = model.u_tile_``N.eb_t1_in; \
        wb_t0_in = model.u_tile_``N.wb_t0_in; \
        wb_t1_in = model.u_tile_``N.wb_t1_in; \
        dq_eb_in = model.u_tile_``N.dq_eb_in; \
        dq_wb_in = model.u_tile_``N.dq_wb_in; \
        vb_in = model.u_tile_``N.vb_in; \
        bc_in = model.u_tile_``N.bc_in; \
        st_in = model.u_tile_``N.st_in; \
        pos_in = model.u_tile_``N.pos_in; \
        rst_in_n = model.u_tile_``N.rst_in_n; \
        scan_en_in = model.u_tile_``N.scan_en_in; \
        scan_in = model.u_tile_``N.scan_in; \
        expected_phase_data = model.u_tile_``N.phase_data; \
        expected_eb_t0_out = model.u_tile_``N.eb_t0_out; \
        expected_eb_t1_out = model.u_tile_``N.eb_t1_out; \
        expected_wb_t0_out = model.u_tile_``N.wb_t0_out; \
        expected_wb_t1_out = model.u_tile_``N.wb_t1_out; \
        expected_dq_eb_out = model.u_tile_``N.dq_eb_out; \
        expected_dq_wb_out = model.u_tile_``N.dq_wb_out; \
        expected_vb_out = model.u_tile_``N.vb_out; \
        expected_bc_out = model.u_tile_``N.bc_out; \
        expected_st_out = model.u_tile_``N.st_out; \
        expected_pos_out = model.u_tile_``N.pos_out; \
        expected_rst_out_n = model.u_tile_``N.rst_out_n; \
        expected_scan_en_out = model.u_tile_``N.scan_en_out; \
        tile_defined = model.u_tile_``N.model_defined; \
        tile_frame = model.u_tile_``N.model_frame_count; \
      end

  always_comb begin
    sym_data = '0;
    eb_t0_in = '0;
    eb_t1_in = '0;
    wb_t0_in = '0;
    wb_t1_in = '0;
    dq_eb_in = '0;
    dq_wb_in = '0;
    vb_in = '0;
    bc_in = '0;
    st_in = '0;
    pos_in = '0;
    rst_in_n = 1'b0;
    scan_en_in = 1'b0;
    scan_in = '0;
    expected_phase_data = '0;
    expected_eb_t0_out = '0;
    expected_eb_t1_out = '0;
    expected_wb_t0_out = '0;
    expected_wb_t1_out = '0;
    expected_dq_eb_out = '0;
    expected_dq_wb_out = '0;
    expected_vb_out = '0;
    expected_bc_out = '0;
    expected_st_out = '0;
    expected_pos_out = '0;
    expected_rst_out_n = 1'b0;
    expected_scan_en_out = 1'b0;
    tile_defined = 1'b0;
    tile_frame = '0;
    if (solo) begin
      sym_data = solo_sym_data;
      eb_t0_in = solo_eb_t0_in;
      eb_t1_in = solo_eb_t1_in;
      wb_t0_in = solo_wb_t0_in;
      wb_t1_in = solo_wb_t1_in;
      dq_eb_in = solo_dq_eb_in;
      dq_wb_in = solo_dq_wb_in;
      vb_in = solo_vb_in;
      bc_in = solo_bc_in;
      st_in = solo_st_in;
      pos_in = solo_pos_in;
      rst_in_n = solo_rst_in_n;
      expected_phase_data = solo_phase_data;
      expected_eb_t0_out = solo_eb_t0_out;
      expected_eb_t1_out = solo_eb_t1_out;
      expected_wb_t0_out = solo_wb_t0_out;
      expected_wb_t1_out = solo_wb_t1_out;
      expected_dq_eb_out = solo_dq_eb_out;
      expected_dq_wb_out = solo_dq_wb_out;
      expected_vb_out = solo_vb_out;
      expected_bc_out = solo_bc_out;
      expected_st_out = solo_st_out;
      expected_pos_out = solo_pos_out;
      expected_rst_out_n = solo_rst_out_n;
      expected_scan_en_out = solo_scan_en_out;
      tile_defined = solo_defined;
      tile_frame = solo_frame;
    end else begin
      case (slot)
        `TILE_SLOT(00)
        `TILE_SLOT(01)
        `TILE_SLOT(02)
        `TILE_SLOT(03)
        `TILE_SLOT(04)
        `TILE_SLOT(05)
        `TILE_SLOT(06)
        `TILE_SLOT(07)
        `TILE_SLOT(08)
        `TILE_SLOT(09)
        `TILE_SLOT(10)
        `TILE_SLOT(11)
        `TILE_SLOT(12)
        `TILE_SLOT(13)
        `TILE_SLOT(14)
        `TILE_SLOT(15)
        default: ;
      endcase
    end
  end

`undef TILE_SLOT

  // DUT
  logic [23:0] phase_data;
  logic [91:0] eb_t0_out;
  logic [91:0] eb_t1_out;
  logic [91:0] wb_t0_out;
  logic [91:0] wb_t1_out;
  logic [29:0] dq_eb_out;
  logic [29:0] dq_wb_out;
  logic [15:0] vb_out;
  logic [50:0] bc_out;
  logic [31:0] st_out;
  logic [3:0]  pos_out;
  logic        rst_out_n;
  logic        scan_en_out;
  logic [7:0]  scan_out_tile;

  cpr_tile dut (
    .clk_dsp     (clk_dsp),
    .sym_data    (sym_data),
    .phase_data  (phase_data),
    .eb_t0_in    (eb_t0_in),
    .eb_t1_in    (eb_t1_in),
    .eb_t0_out   (eb_t0_out),
    .eb_t1_out   (eb_t1_out),
    .wb_t0_in    (wb_t0_in),
    .wb_t1_in    (wb_t1_in),
    .wb_t0_out   (wb_t0_out),
    .wb_t1_out   (wb_t1_out),
    .dq_eb_in    (dq_eb_in),
    .dq_eb_out   (dq_eb_out),
    .dq_wb_in    (dq_wb_in),
    .dq_wb_out   (dq_wb_out),
    .vb_in       (vb_in),
    .vb_out      (vb_out),
    .bc_in       (bc_in),
    .bc_out      (bc_out),
    .st_in       (st_in),
    .st_out      (st_out),
    .pos_in      (pos_in),
    .pos_out     (pos_out),
    .rst_in_n    (rst_in_n),
    .rst_out_n   (rst_out_n),
    .scan_en_in  (scan_en_in),
    .scan_en_out (scan_en_out),
    .scan_in     (scan_in),
    .scan_out    (scan_out_tile)
  );

  // CLOCKS
  real period_ns = 0.941;
  int  cycle = 0;

  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk_dsp = 1'b1;
      #(high_ns) clk_dsp = 1'b0;
    end
  end

  initial begin
    #3.3;
    forever begin
      pclk = 1'b1;
      #5.0;
      pclk = 1'b0;
      #5.0;
    end
  end

  always @(posedge clk_dsp) cycle <= cycle + 1;

  // The wrap run lasts about 69,000 cycles, the others under 4,000.
  initial begin
    real limit_ns;
    limit_ns = $test$plusargs("wrap") ? 80000.0 : 6000.0;
    #(limit_ns);
    $display("ERROR watchdog: run still going at %0.1f ns", $realtime);
    $display("BENCH FAIL");
    $finish;
  end

  // REPORTING
  int errors = 0;

  function automatic void report_error(input string text);
    errors++;
    $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, text);
    if (errors >= 30) begin
      $display("BENCH FAIL: %0d errors, stopped early", errors);
      $finish;
    end
  endfunction

  // COMPARISON
  // pos_out, rst_out_n and the wires are defined in reset too, the rest from T = 24 on. scan_out is
  // left out: the model has no scan chains.
  int mismatch_count [16];
  int compared_cycles = 0;
  int defined_cycles = 0;
  string output_name [16] = '{"phase_data", "eb_t0_out", "eb_t1_out", "wb_t0_out", "wb_t1_out", "dq_eb_out",
                              "dq_wb_out", "vb_out", "bc_out", "st_out", "pos_out", "rst_out_n", "scan_en_out",
                              "", "", ""};

  function automatic void compare(input int index, input logic [91:0] expected, input logic [91:0] got);
    if (got !== expected) begin
      mismatch_count[index]++;
      if (mismatch_count[index] <= 3)
        report_error($sformatf("MISMATCH %s in cycle %0d (tile T %0d): expected 0x%0h got 0x%0h",
                               output_name[index], cycle, tile_frame, expected, got));
    end
  endfunction

  always @(negedge clk_dsp) begin
    if (cycle >= 20) begin
      compared_cycles++;
      compare(10, 92'(expected_pos_out), 92'(pos_out));
      compare(11, 92'(expected_rst_out_n), 92'(rst_out_n));
      compare(12, 92'(expected_scan_en_out), 92'(scan_en_out));
      compare(1, expected_eb_t0_out, eb_t0_out);
      compare(3, expected_wb_t0_out, wb_t0_out);
    end
    if (tile_defined === 1'b1) begin
      defined_cycles++;
      compare(0, 92'(expected_phase_data), 92'(phase_data));
      compare(2, expected_eb_t1_out, eb_t1_out);
      compare(4, expected_wb_t1_out, wb_t1_out);
      compare(5, 92'(expected_dq_eb_out), 92'(dq_eb_out));
      compare(6, 92'(expected_dq_wb_out), 92'(dq_wb_out));
      compare(7, 92'(expected_vb_out), 92'(vb_out));
      compare(8, 92'(expected_bc_out), 92'(bc_out));
      compare(9, 92'(expected_st_out), 92'(st_out));
    end
  end

  // ACTIVITY
  // Counted on the chosen tile, so that a run cannot pass on idle buses. A class row counts as near a latch
  // when it reaches the tile, or applies, between a latch announcement and the frame of the latch.
  int class_rows_seen = 0;
  int latches_seen = 0;
  int statistics_words = 0;
  int words_since_restart = 0;
  int valid_frames_seen = 0;
  int rows_near_latch = 0;
  int idle_words_with_content = 0;
  int latch_close = -1;                // frame of the pending latch, -1 with none
  int row_apply = -1;                  // frame of the last class row

  always @(negedge clk_dsp) begin
    int frame;
    if (tile_defined === 1'b1) begin
      frame = int'(tile_frame);
      if (latch_close >= 0 && frame == latch_close)
        latch_close = -1;
      if (latch_close >= 0 && frame == row_apply)
        rows_near_latch++;
      if (bc_in[0] === 1'b1 && bc_in[1] === 1'b0) begin
        class_rows_seen++;
        if (latch_close >= 0)
          rows_near_latch++;
        row_apply = int'(bc_in[17:2]);
      end
      if (bc_in[0] === 1'b1 && bc_in[1] === 1'b1) begin
        latches_seen++;
        latch_close = int'(bc_in[17:2]);
      end
      if (bc_in[0] === 1'b0 && bc_in[50:1] != '0)
        idle_words_with_content++;
      if (st_out != 32'h0) begin
        statistics_words++;
        words_since_restart++;
      end
      if (vb_in[15] === 1'b1)
        valid_frames_seen++;
    end
  end

  // RANDOM NUMBERS
  longint unsigned signal_state = 0;
  longint unsigned solo_state = 0;
  real gauss_spare = 0.0;
  bit  gauss_ready = 1'b0;

  function automatic longint unsigned mix64(input longint unsigned value);
    longint unsigned z;
    z = value;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic longint unsigned signal_bits();
    signal_state += 64'h9E37_79B9_7F4A_7C15;
    return mix64(signal_state);
  endfunction

  function automatic longint unsigned solo_bits();
    solo_state += 64'h9E37_79B9_7F4A_7C15;
    return mix64(solo_state);
  endfunction

  function automatic int solo_below(input int limit);
    return int'(solo_bits() % longint'(limit));
  endfunction

  function automatic real signal_uniform();
    return real'(signal_bits() >> 11) / 9007199254740992.0;
  endfunction

  // Box-Muller pairs
  function automatic real signal_gauss();
    real radius;
    real angle;
    if (gauss_ready) begin
      gauss_ready = 1'b0;
      return gauss_spare;
    end
    radius = $sqrt(-2.0 * $ln(1.0 - signal_uniform()));
    angle = TWO_PI * signal_uniform();
    gauss_spare = radius * $sin(angle);
    gauss_ready = 1'b1;
    return radius * $cos(angle);
  endfunction

  // ARRAY STIMULUS
  bit  traffic_on = 1'b0;
  bit  gaps_17 = 1'b0;
  int  gap_count = 0;
  int  idle_left = 0;
  real snr_db = 20.0;
  real slope = 3.0e-4;
  real wiener = 3.0e-5;
  real carrier = 0.0;

  function automatic int quantise(input real value);
    int q;
    q = $rtoi(value >= 0.0 ? value + 0.5 : value - 0.5);
    if (q > 127)
      q = 127;
    if (q < -128)
      q = -128;
    return q;
  endfunction

  function automatic real level(input int index);
    case (index & 3)
      0: return -96.0;
      1: return -32.0;
      2: return 32.0;
      default: return 96.0;
    endcase
  endfunction

  function automatic void drive_cycle();
    bit valid;
    real sigma;
    real cosine;
    real sine;
    real symbol [4];
    longint unsigned bits;

    valid = traffic_on;
    if (valid && idle_left > 0) begin
      idle_left--;
      valid = 1'b0;
    end
    if (valid && gaps_17) begin
      gap_count = (gap_count + 1) % 17;
      if (gap_count == 0)
        valid = 1'b0;
    end

    if (valid) begin
      sigma = $sqrt(SYMBOL_ENERGY / $pow(10.0, snr_db / 10.0) / 2.0);
      for (int s = 0; s < SYMBOLS; s++) begin
        carrier += slope + wiener * signal_gauss();
        cosine = $cos(TWO_PI * carrier);
        sine = $sin(TWO_PI * carrier);
        bits = signal_bits();
        for (int k = 0; k < 4; k++)
          symbol[k] = level(int'(bits >> (2 * k)));
        eq_data[32 * s +: 8] = 8'(quantise(symbol[0] * cosine - symbol[1] * sine + sigma * signal_gauss()));
        eq_data[32 * s + 8 +: 8] = 8'(quantise(symbol[0] * sine + symbol[1] * cosine + sigma * signal_gauss()));
        eq_data[32 * s + 16 +: 8] = 8'(quantise(symbol[2] * cosine - symbol[3] * sine + sigma * signal_gauss()));
        eq_data[32 * s + 24 +: 8] = 8'(quantise(symbol[2] * sine + symbol[3] * cosine + sigma * signal_gauss()));
      end
    end else begin
      for (int w = 0; w < 64; w++)
        eq_data[64 * w +: 64] = signal_bits();
    end
    eq_valid = valid;
  endfunction

  // SOLO STIMULUS
  // Announcements follow the timing of the array: a word on bc_in in cycle T of a tile in slot p names frame
  // T - p + 32. Class rows are at least 49 cycles apart and latches at least 100, as the control sends them.
  int  solo_age = -1;                  // T without the wrap, -1 while the tile is in reset
  bit  announcing = 1'b0;
  int  next_row_at = NEVER;
  int  next_latch_at = NEVER;
  int  last_row_at = -NEVER;
  int  last_latch_frame = -NEVER;
  int  turns_seen = 0;

  function automatic logic [9:0] block_sum(input int bound);
    return 10'(solo_below(2 * bound + 1) - bound);
  endfunction

  // four block sums of one payload, all within the range that eight unit vectors can reach
  function automatic logic [39:0] four_sums();
    int bound;
    case (solo_below(4))
      0: bound = 504;
      1: bound = 64;
      2: bound = 8;
      default: bound = 0;
    endcase
    return {block_sum(bound), block_sum(bound), block_sum(bound), block_sum(bound)};
  endfunction

  // At eight symbols a block the payload has 56 bits, and the tile has no wires above them.
  localparam logic [91:0] PAYLOAD_BITS = {92{1'b1}} >> (BLOCK_SYMBOLS == 8 ? 36 : 0);

  function automatic logic [91:0] tap_payload();
    return {12'(solo_bits()), four_sums(), four_sums()};
  endfunction

  // Every fourth row keeps only a small centre weight, so that the block CORDIC sees window sums of a few
  // units in every octant.
  function automatic logic [32:0] random_row();
    logic [32:0] row;
    row = 33'(solo_bits());
    if (solo_below(4) == 0) begin
      row[2:0] = 3'd0;
      row[8:3] = 6'(1 + solo_below(2));
    end
    return row;
  endfunction

  bit accept_of [64];

  function automatic bit accepted_frame(input int frame);
    return frame >= 8 && accept_of[frame & 63];
  endfunction

  function automatic void solo_cycle();
    logic [50:0] word;
    logic [15:0] named;
    longint unsigned bits;

    if (solo_tile.running) begin
      if (solo_age >= 0 && solo_frame == 16'hFFFF)
        turns_seen++;
      solo_age = solo_age < 0 ? 0 : solo_age + 1;
    end else begin
      solo_age = -1;
    end

    // announcements
    word = '0;
    named = 16'(solo_age - slot + 32);
    if (solo_age >= 0 && announcing) begin
      if (solo_age >= next_latch_at) begin
        word = {33'd0, named, 2'b11};
        last_latch_frame = solo_age - slot + 32;
        next_latch_at = solo_age + 100 + solo_below(300);
        // now and then the next class row follows the latch a cycle later
        if (solo_below(3) == 0 && solo_age + 1 >= last_row_at + 49)
          next_row_at = solo_age + 1;
      end else if (solo_age >= next_row_at) begin
        word = {random_row(), named, 2'b01};
        last_row_at = solo_age;
        next_row_at = solo_age + 49 + solo_below(150);
      end
    end
    if (word[0] == 1'b0 && solo_below(2) == 0)
      word = {33'(solo_bits()), 16'(named + 16'(solo_below(8))), 1'(solo_bits()), 1'b0};
    solo_bc_in = word;

    // data, taps and chain
    for (int w = 0; w < 4; w++)
      solo_sym_data[64 * w +: 64] = solo_bits();
    solo_eb_t0_in = tap_payload() & PAYLOAD_BITS;
    solo_wb_t0_in = tap_payload() & PAYLOAD_BITS;
    solo_eb_t1_in = {28'(solo_bits()), solo_bits()} & PAYLOAD_BITS;
    solo_wb_t1_in = {28'(solo_bits()), solo_bits()} & PAYLOAD_BITS;
    solo_st_in = 32'(solo_bits());

    // Acceptance of the frame on sym_data, which vb_in[15] carries one cycle later in slots 0 to 7 and two
    // cycles later in the others. Frames that entered during the reset are never accepted.
    bits = solo_bits();
    accept_of[solo_age & 63] = solo_age >= 8 && bits[2:0] != 3'd0;
    solo_vb_in = {accepted_frame(solo_age - (slot <= 7 ? 1 : 2)), bits[18:4]};

    // The other tiles of the array send a zero increment for a frame that is not accepted. Slots past the
    // end of the row take any value.
    bits = solo_bits();
    solo_dq_eb_in = bits[29:0];
    solo_dq_wb_in = bits[59:30];
    for (int j = 0; j < 15; j++) begin
      if (j < slot && !accepted_frame(solo_age - (j <= 7 ? 16 : 17)))
        solo_dq_eb_in[2 * j +: 2] = 2'd0;
      if (j < 15 - slot && !accepted_frame(solo_age - (j <= 7 ? 16 : 17)))
        solo_dq_wb_in[2 * j +: 2] = 2'd0;
    end
  endfunction

  always @(negedge clk_dsp) begin
    if (solo)
      solo_cycle();
    else
      drive_cycle();
  end

  // APB WRITES TO THE MODEL
  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge pclk);
    #1.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge pclk);
    #1.0;
    apb_penable = 1'b1;
    do
      @(posedge pclk);
    while (apb_pready !== 1'b1);
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  function automatic logic [31:0] ctrl_word(input bit enable, input bit automatic_class, input int manual, input int exponent);
    return {19'h0, 5'(exponent), 1'b0, 3'(manual), 2'b00, automatic_class, enable};
  endfunction

  // SEQUENCES
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk_dsp);
  endtask

  task automatic wait_frame(input int frame);
    int waited;
    waited = 0;
    while (!(model.u_tile_00.model_defined === 1'b1 && int'(model.u_tile_00.model_frame_count) >= frame)) begin
      @(negedge clk_dsp);
      waited++;
      if (waited > 3000) begin
        report_error($sformatf("frame %0d never came", frame));
        return;
      end
    end
  endtask

  task automatic wait_age(input int age);
    int waited;
    waited = 0;
    while (solo_age < age) begin
      @(negedge clk_dsp);
      waited++;
      if (waited > 2 * TURN) begin
        report_error($sformatf("T %0d never came", age));
        return;
      end
    end
  endtask

  task automatic pulse_dsp_reset(input int length);
    @(negedge clk_dsp);
    #0.2;
    rst_dsp_n = 1'b0;
    wait_cycles(length);
    rst_dsp_n = 1'b1;
  endtask

  task automatic restart_in_traffic();
    pulse_dsp_reset(5);
    wait_cycles(60);
    while (tile_defined !== 1'b1)
      @(negedge clk_dsp);
    words_since_restart = 0;
  endtask

  // The control launches the row of a new class 35 or 36 cycles after the pclk edge that starts the write.
  // Started in frame B - 66, the row goes out between cycles B - 31 and B - 19, after the latch of frame B
  // (launched in cycle B - 32), so that it reaches every slot while that latch is pending.
  task automatic class_near_latch(input int boundary, input int manual);
    wait_frame(boundary - 66);
    apb_write(12'h000, ctrl_word(1, 0, manual, 10));
  endtask

  task automatic array_sequence();
    // configuration written in reset, then a restart so that the first interval is 2^10 frames
    repeat (3) @(posedge pclk);
    #2.0;
    presetn = 1'b1;
    apb_write(12'h000, ctrl_word(1, 0, 1, 10));
    @(negedge clk_dsp);
    rst_dsp_n = 1'b1;
    wait_cycles(90);
    pulse_dsp_reset(40);

    // traffic with empty cycles and class switches
    traffic_on = 1'b1;
    gaps_17 = 1'b1;
    wait_frame(300);
    apb_write(12'h080 + 12'(8 * 5), {2'b00, 6'd4, 6'd12, 6'd30, 6'd41, 6'd63});
    apb_write(12'h084 + 12'(8 * 5), 32'd4);
    apb_write(12'h000, ctrl_word(1, 0, 5, 10));
    wait_frame(400);

    // two class changes back to back: the second row is announced as soon as the frame of the first is reached
    apb_write(12'h000, ctrl_word(1, 0, 2, 10));
    apb_write(12'h000, ctrl_word(1, 0, 6, 10));
    wait_frame(500);
    idle_left = 60;
    wait_frame(700);
    apb_write(12'h000, ctrl_word(1, 0, 7, 10));

    // the statistics latch of frame 1024 with a class switch while it is pending
    class_near_latch(1024, 3);
    wait_frame(1140);

    // restart of the tiles in traffic, then a second interval of 2^10 frames
    restart_in_traffic();
    wait_frame(300);
    apb_write(12'h000, ctrl_word(1, 0, 4, 10));
    class_near_latch(1024, 0);
    wait_frame(1130);
  endtask

  // The first period has two latches with a class row between and rows in random places; the restart
  // leaves a non-default row active, which the tile must clear.
  task automatic solo_sequence();
    solo_pos_in = 4'(slot);
    solo_rst_in_n = 1'b0;
    wait_cycles(24);
    solo_rst_in_n = 1'b1;
    wait_age(100);
    next_row_at = 100;
    next_latch_at = 160;
    announcing = 1'b1;
    wait_age(2400);
    announcing = 1'b0;

    wait_cycles(10);
    solo_rst_in_n = 1'b0;
    wait_cycles(6);
    solo_rst_in_n = 1'b1;
    words_since_restart = 0;
    wait_age(120);
    next_row_at = 120;
    next_latch_at = 200;
    announcing = 1'b1;
    wait_age(wrap_run ? 700 : 1200);
    announcing = 1'b0;

    // A latch fires only for an announcement. Without one for a whole turn of T, the statistics must stay
    // open through the frame of the last latch and the chain must keep shifting.
    if (wrap_run) begin
      wait_age(last_latch_frame + 3 + TURN + 40);
      if (turns_seen < 1)
        report_error("T did not wrap in the wrap run");
    end
    wait_cycles(60);
  endtask

  // MAIN
  int seed;

  initial begin
    solo = $test$plusargs("solo");
    wrap_run = $test$plusargs("wrap");
    if (!$value$plusargs("slot=%d", slot))
      slot = 7;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    signal_state = mix64(64'(seed) * 64'd104729 + 64'(slot));
    solo_state = mix64(signal_state ^ 64'h3C3C_A5A5_3C3C_A5A5);
    for (int k = 0; k < 16; k++)
      mismatch_count[k] = 0;
    $display("tile in slot %0d, seed %0d, %s, clk_dsp period %0.4f ns", slot, seed,
             solo ? (wrap_run ? "driven by the bench, with a turn of T" : "driven by the bench") : "inside the array model",
             period_ns);
    if (slot < 0 || slot > 15)
      report_error("slot out of range");

    if (solo)
      solo_sequence();
    else
      array_sequence();

    $display("compared %0d cycles, %0d with the tile defined; %0d valid frames, %0d class rows, %0d latches, %0d class rows near a latch",
             compared_cycles, defined_cycles, valid_frames_seen, class_rows_seen, latches_seen, rows_near_latch);
    $display("%0d statistics words, %0d since the last restart; %0d idle announcement words with content, %0d turns of T",
             statistics_words, words_since_restart, idle_words_with_content, turns_seen);
    if (defined_cycles < 1000 || class_rows_seen < 6 || latches_seen < 2 || rows_near_latch < 2 || words_since_restart < 2
        || valid_frames_seen < 1000)
      report_error("the run did not reach the tile with traffic, class rows, latches and statistics words after the restart");
    if (solo && idle_words_with_content < 500)
      report_error("too few idle announcement words with content");
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
