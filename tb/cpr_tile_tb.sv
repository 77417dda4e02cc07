`timescale 1ns/1ps

module cpr_tile_tb;

  // CONSTANTS
  localparam int SYMBOLS = 128;
  localparam real TWO_PI = 6.283185307179586;
  localparam real SYMBOL_ENERGY = 10240.0;
  localparam real WATCHDOG_NS = 3000.0;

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

  isabela_cpr_model model (
    .clk_dsp       (clk_dsp),
    .rst_dsp_n     (rst_dsp_n),
    .pclk          (pclk),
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

  // TILE INPUTS AND EXPECTED OUTPUTS, TAKEN FROM THE MODEL TILE IN THE CHOSEN SLOT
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

  initial begin
    #(WATCHDOG_NS);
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

  // activity seen on the chosen tile, so that a run cannot pass on idle buses
  int class_rows_seen = 0;
  int latches_seen = 0;
  int statistics_words = 0;
  int valid_frames_seen = 0;

  always @(negedge clk_dsp) begin
    if (tile_defined === 1'b1) begin
      if (bc_in[0] === 1'b1 && bc_in[1] === 1'b0)
        class_rows_seen++;
      if (bc_in[0] === 1'b1 && bc_in[1] === 1'b1)
        latches_seen++;
      if (st_out != 32'h0)
        statistics_words++;
      if (vb_in[15] === 1'b1)
        valid_frames_seen++;
    end
  end

  // RANDOM NUMBERS
  longint unsigned signal_state = 0;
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

  // STIMULUS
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

  always @(negedge clk_dsp)
    drive_cycle();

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

  task automatic pulse_dsp_reset(input int length);
    @(negedge clk_dsp);
    #0.2;
    rst_dsp_n = 1'b0;
    wait_cycles(length);
    rst_dsp_n = 1'b1;
  endtask

  // MAIN
  int seed;

  initial begin
    if (!$value$plusargs("slot=%d", slot))
      slot = 7;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    signal_state = mix64(64'(seed) * 64'd104729 + 64'(slot));
    for (int k = 0; k < 16; k++)
      mismatch_count[k] = 0;
    $display("tile in slot %0d, seed %0d, clk_dsp period %0.4f ns", slot, seed, period_ns);
    if (slot < 0 || slot > 15)
      report_error("slot out of range");

    // configuration written in reset, then a restart so that the first interval is 2^10 frames
    repeat (3) @(posedge pclk);
    #2.0;
    presetn = 1'b1;
    apb_write(12'h000, ctrl_word(1, 0, 1, 10));
    @(negedge clk_dsp);
    rst_dsp_n = 1'b1;
    wait_cycles(90);
    pulse_dsp_reset(40);

    // traffic with empty cycles, a class switch and the statistics latch of frame 1024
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
    wait_frame(1140);

    // restart of the tiles in traffic
    pulse_dsp_reset(5);
    wait_cycles(60);
    while (tile_defined !== 1'b1)
      @(negedge clk_dsp);
    wait_cycles(60);

    $display("compared %0d cycles, %0d with the tile defined; %0d valid frames, %0d class rows, %0d latches, %0d statistics words",
             compared_cycles, defined_cycles, valid_frames_seen, class_rows_seen, latches_seen, statistics_words);
    if (defined_cycles < 1000 || class_rows_seen < 4 || latches_seen < 1 || statistics_words < 2 || valid_frames_seen < 500)
      report_error("the run did not reach the tile with traffic, class rows and a statistics latch");
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
