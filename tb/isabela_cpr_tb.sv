`timescale 1ns/1ps

module isabela_cpr_tb #(
  parameter int BLOCK_SYMBOLS = 4     // of the model and the phase checks; the tiles take the default of their RTL
);

  // CONSTANTS
  localparam int SYMBOLS = 128;
  localparam int BLOCKS = 32;
  localparam int DEPTH = 64;
  localparam int LATENCY = 20;
  localparam int LATENCY_LIMIT = 28;
  localparam int NEVER = 1 << 30;
  localparam real TWO_PI = 6.283185307179586;
  localparam real SYMBOL_ENERGY = 10240.0;     // mean of I^2 + Q^2 over the levels +/-32, +/-96
  localparam real NOISE_ONLY_SIGMA = 30.0;
  localparam real WATCHDOG_NS = 9000.0;

  // Tracking is judged only where the per-block error of the estimate is small against the limits:
  // at 18 dB and the narrowest window (about nine kept samples) the phase error of a block estimate
  // has a deviation near 0.008 turn, so 1/16 turn per block is about eight deviations, while a wrong
  // quarter (1/4 turn) or a one-frame slip of the carrier ramp (0.026 turn or more) exceeds the limits.
  localparam real TRACK_SNR_DB = 18.0;
  localparam real BLOCK_LIMIT = 0.0625;
  localparam real FRAME_LIMIT = 0.015625;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] INTCNT = 12'h008;
  localparam logic [11:0] NVALID = 12'h00C;
  localparam logic [11:0] M2_LOW = 12'h010;
  localparam logic [11:0] M2_HIGH = 12'h014;
  localparam logic [11:0] M4_LOW = 12'h018;
  localparam logic [11:0] M4_HIGH = 12'h01C;
  localparam logic [11:0] INC_LOW = 12'h020;
  localparam logic [11:0] INC_HIGH = 12'h024;
  localparam logic [31:0] CTRL_DEFAULT = 32'h0000_0C03;

  // PORTS
  logic          clk_dsp = 1'b0;
  logic          pclk = 1'b0;
  logic          rst_dsp_n = 1'b0;
  logic          presetn = 1'b0;
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [11:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
  logic          eq_valid = 1'b0;
  logic [4095:0] eq_data = '0;
  logic          scan_en = 1'b0;
  logic [9:0]    scan_in = '0;

  logic [31:0]   dut_prdata;
  logic          dut_pready;
  logic          dut_pslverr;
  logic          dut_dr_valid;
  logic [383:0]  dut_dr_phase;
  logic [9:0]    dut_scan_out;

  logic [31:0]   model_prdata;
  logic          model_pready;
  logic          model_pslverr;
  logic          model_dr_valid;
  logic [383:0]  model_dr_phase;
  logic [9:0]    model_scan_out;
  logic          model_defined;

  isabela_cpr dut (
    .clk_dsp     (clk_dsp),
    .rst_dsp_n   (rst_dsp_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (dut_prdata),
    .apb_pready  (dut_pready),
    .apb_pslverr (dut_pslverr),
    .eq_valid    (eq_valid),
    .eq_data     (eq_data),
    .dr_valid    (dut_dr_valid),
    .dr_phase    (dut_dr_phase),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (dut_scan_out)
  );

  isabela_cpr_model #(.BLOCK_SYMBOLS (BLOCK_SYMBOLS)) model (
    .clk_dsp       (clk_dsp),
    .rst_dsp_n     (rst_dsp_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (model_prdata),
    .apb_pready    (model_pready),
    .apb_pslverr   (model_pslverr),
    .eq_valid      (eq_valid),
    .eq_data       (eq_data),
    .dr_valid      (model_dr_valid),
    .dr_phase      (model_dr_phase),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (model_scan_out),
    .model_defined (model_defined)
  );

  // The frame counter of the model's first tile schedules stimulus by frame number. It is never
  // used as an expected value.
  wire [15:0] frame_now = model.u_tile_00.model_frame_count;
  wire        frame_known = model.u_tile_00.model_defined;

  // CLOCKS
  real period_ns = 0.941;
  int  cycle = 0;
  real pclk_rise = 0.0;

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
      pclk_rise = $realtime;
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
  int mismatches = 0;

  function automatic void report_error(input string text);
    errors++;
    $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, text);
    if (errors >= 30) begin
      $display("BENCH FAIL: %0d errors, stopped early", errors);
      $finish;
    end
  endfunction

  function automatic void report_mismatch(input string text);
    mismatches++;
    if (mismatches <= 12)
      report_error({"MISMATCH ", text});
  endfunction

  // RANDOM NUMBERS
  // Two private streams keep the stimulus identical in every simulator: the signal stream can be
  // saved and replayed, the auxiliary one draws filler data for empty cycles.
  longint unsigned signal_state = 0;
  longint unsigned aux_state = 0;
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

  function automatic longint unsigned aux_bits();
    aux_state += 64'h9E37_79B9_7F4A_7C15;
    return mix64(aux_state);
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

  // STIMULUS SETTINGS
  typedef enum int {SIGNAL_QAM, SIGNAL_CLEAN, SIGNAL_NOISE, SIGNAL_ZERO} signal_t;
  typedef enum int {GAPS_NONE, GAPS_17, GAPS_BY_FRAME} gaps_t;

  signal_t signal_kind = SIGNAL_QAM;
  gaps_t   gap_rule = GAPS_NONE;
  bit      traffic_on = 1'b0;
  int      traffic_from = 0;          // first frame number that may carry traffic
  real     snr_db = 25.0;             // Es/N0 per polarization
  real     slope = 0.0;               // frequency offset, turns per symbol
  real     wiener = 0.0;              // phase noise deviation, turns per symbol
  real     carrier = 0.0;             // carrier phase in turns, unwrapped
  bit      carrier_in_gaps = 1'b0;    // empty cycles use up symbols of the carrier
  bit      gap_at_crossing = 1'b0;    // leave a cycle empty where the unwrap boundary falls between frames
  int      idle_left = 0;
  int      gap_count = 0;
  bit      rebase_request = 1'b1;

  // frame schedule of the signal kind, the gap pattern and a replay
  int      kind_from [4] = '{NEVER, NEVER, NEVER, NEVER};
  signal_t kind_of [4] = '{SIGNAL_QAM, SIGNAL_QAM, SIGNAL_QAM, SIGNAL_QAM};
  int      pattern_from = NEVER;
  int      long_gap_from = NEVER;
  int      long_gap_to = NEVER;
  int      replay_save_frame = NEVER;
  int      replay_load_frame = NEVER;
  real     replay_snr_db = 15.0;
  real     replay_carrier = 0.02;

  longint unsigned saved_state;
  real     saved_spare;
  bit      saved_ready;
  real     saved_carrier;

  // FRAME GENERATOR
  logic [4095:0] frame_data;
  logic [4095:0] filler_data;
  real     block_phase [BLOCKS];
  longint  frame_p2;
  longint  frame_p4;
  real     last_block_phase = 0.0;
  bit      last_block_known = 1'b0;
  bit      previous_valid = 1'b0;
  int      first_traffic_cycle = -1;

  int      crossings [BLOCKS];
  int      crossings_at_gaps = 0;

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

  // r of the estimator wraps where four times the phase crosses half a turn
  function automatic int unwrap_cell(input real phase);
    return $rtoi($floor(4.0 * phase + 0.5));
  endfunction

  function automatic void make_frame(input int frame);
    real sigma;
    real cosine;
    real sine;
    real x_i;
    real x_q;
    real y_i;
    real y_q;
    int  sample [4];
    int  point;
    longint unsigned bits;
    longint p2;

    sigma = $sqrt(SYMBOL_ENERGY / $pow(10.0, snr_db / 10.0) / 2.0);
    frame_p2 = 0;
    frame_p4 = 0;
    for (int b = 0; b < BLOCKS; b++)
      block_phase[b] = 0.0;

    for (int s = 0; s < SYMBOLS; s++) begin
      case (signal_kind)
        SIGNAL_QAM: begin
          if (wiener > 0.0)
            carrier += wiener * signal_gauss();
          carrier += slope;
          bits = signal_bits();
          cosine = $cos(TWO_PI * carrier);
          sine = $sin(TWO_PI * carrier);
          x_i = level(int'(bits[1:0]));
          x_q = level(int'(bits[3:2]));
          y_i = level(int'(bits[5:4]));
          y_q = level(int'(bits[7:6]));
          sample[0] = quantise(x_i * cosine - x_q * sine + sigma * signal_gauss());
          sample[1] = quantise(x_i * sine + x_q * cosine + sigma * signal_gauss());
          sample[2] = quantise(y_i * cosine - y_q * sine + sigma * signal_gauss());
          sample[3] = quantise(y_i * sine + y_q * cosine + sigma * signal_gauss());
          block_phase[s / 4] += 0.25 * carrier;
        end
        SIGNAL_CLEAN: begin
          // every point equally often on the sampled symbol of each tile over 32 frames
          point = ((frame >> 1) + s) & 15;
          sample[0] = $rtoi(level(point));
          sample[1] = $rtoi(level(point >> 2));
          point = ((frame >> 1) + s + 5) & 15;
          sample[2] = $rtoi(level(point));
          sample[3] = $rtoi(level(point >> 2));
        end
        SIGNAL_NOISE: begin
          for (int k = 0; k < 4; k++)
            sample[k] = quantise(NOISE_ONLY_SIGMA * signal_gauss());
        end
        default: begin
          for (int k = 0; k < 4; k++)
            sample[k] = 0;
        end
      endcase

      for (int k = 0; k < 4; k++)
        frame_data[32 * s + 8 * k +: 8] = 8'(sample[k]);

      if (s % 8 == 0) begin
        if (frame[0])
          p2 = longint'(sample[2] * sample[2] + sample[3] * sample[3]);
        else
          p2 = longint'(sample[0] * sample[0] + sample[1] * sample[1]);
        frame_p2 += p2;
        frame_p4 += (p2 * p2) >> 7;
      end
    end
  endfunction

  function automatic bit choose_valid(input bit known, input int frame);
    if (!traffic_on)
      return 1'b0;
    if (traffic_from > 0 && !(known && frame >= traffic_from))
      return 1'b0;
    if (idle_left > 0) begin
      idle_left--;
      return 1'b0;
    end
    if (gap_rule == GAPS_17) begin
      gap_count = (gap_count + 1) % 17;
      if (gap_count == 0)
        return 1'b0;
    end
    if (gap_rule == GAPS_BY_FRAME && known && frame >= pattern_from && frame < pattern_from + 1024) begin
      if ((frame - pattern_from) % 17 == 16)
        return 1'b0;
      if (frame >= long_gap_from && frame < long_gap_to)
        return 1'b0;
    end
    if (gap_at_crossing && previous_valid && last_block_known && signal_kind == SIGNAL_QAM)
      if (unwrap_cell(carrier + 2.5 * slope) != unwrap_cell(last_block_phase))
        return 1'b0;
    return 1'b1;
  endfunction

  // HISTORY OF DRIVEN FRAMES
  bit     hist_valid [DEPTH];
  bit     hist_track [DEPTH];
  bit     hist_rebase [DEPTH];
  int     hist_kind [DEPTH];
  int     hist_frame [DEPTH];
  real    hist_phase [DEPTH][BLOCKS];
  longint hist_p2 [DEPTH];
  longint hist_p4 [DEPTH];

  function automatic void drive_cycle();
    int  slot;
    int  frame;
    bit  known;
    bit  valid;

    slot = cycle % DEPTH;
    known = (frame_known === 1'b1);
    frame = known ? int'(frame_now) : -1;

    for (int k = 0; k < 4; k++)
      if (known && frame == kind_from[k])
        signal_kind = kind_of[k];

    if (known && frame == replay_save_frame) begin
      snr_db = replay_snr_db;
      slope = 0.0;
      wiener = 0.0;
      carrier = replay_carrier;
      gap_at_crossing = 1'b0;
      carrier_in_gaps = 1'b1;
      gap_rule = GAPS_BY_FRAME;
      saved_state = signal_state;
      saved_spare = gauss_spare;
      saved_ready = gauss_ready;
      saved_carrier = carrier;
    end
    if (known && frame == replay_load_frame) begin
      signal_state = saved_state;
      gauss_spare = saved_spare;
      gauss_ready = saved_ready;
      carrier = saved_carrier;
    end

    valid = choose_valid(known, frame);
    if (valid || (traffic_on && carrier_in_gaps))
      make_frame(frame);
    for (int w = 0; w < 64; w++)
      filler_data[64 * w +: 64] = aux_bits();

    hist_valid[slot] = valid;
    hist_frame[slot] = frame;
    hist_track[slot] = 1'b0;
    hist_rebase[slot] = 1'b0;
    hist_kind[slot] = int'(signal_kind);

    if (valid) begin
      if (first_traffic_cycle < 0)
        first_traffic_cycle = cycle;
      eq_data = frame_data;

      if (signal_kind == SIGNAL_QAM) begin
        if (last_block_known && unwrap_cell(block_phase[0]) != unwrap_cell(last_block_phase)) begin
          crossings[0]++;
          if (!previous_valid)
            crossings_at_gaps++;
        end
        for (int b = 1; b < BLOCKS; b++)
          if (unwrap_cell(block_phase[b]) != unwrap_cell(block_phase[b - 1]))
            crossings[b]++;
        last_block_phase = block_phase[BLOCKS - 1];
        last_block_known = 1'b1;
      end

      hist_track[slot] = (signal_kind == SIGNAL_QAM && snr_db >= TRACK_SNR_DB) || signal_kind == SIGNAL_CLEAN;
      hist_rebase[slot] = rebase_request;
      rebase_request = 1'b0;
      for (int b = 0; b < BLOCKS; b++)
        hist_phase[slot][b] = (signal_kind == SIGNAL_QAM) ? block_phase[b] : 0.0;
      hist_p2[slot] = frame_p2;
      hist_p4[slot] = frame_p4;
    end else begin
      eq_data = filler_data;
    end
    eq_valid = valid;
    previous_valid = valid;
  endfunction

  always @(negedge clk_dsp)
    drive_cycle();

  // MODEL COMPARISON
  bit compare_valid = 1'b0;

  always @(negedge clk_dsp) begin
    if (model_defined === 1'b1)
      compare_valid = 1'b1;
    if (compare_valid && dut_dr_valid !== model_dr_valid)
      report_mismatch($sformatf("dr_valid in cycle %0d: expected %b got %b", cycle, model_dr_valid, dut_dr_valid));
    if (model_defined === 1'b1 && dut_dr_phase !== model_dr_phase) begin
      string blocks;
      int shown;
      blocks = "";
      shown = 0;
      for (int k = 0; k < BLOCKS; k++)
        if (dut_dr_phase[12 * k +: 12] !== model_dr_phase[12 * k +: 12]) begin
          if (shown < 8)
            blocks = {blocks, $sformatf(" %0d:%03h/%03h", k, model_dr_phase[12 * k +: 12], dut_dr_phase[12 * k +: 12])};
          else if (shown == 8)
            blocks = {blocks, " ..."};
          shown++;
        end
      report_mismatch($sformatf("dr_phase in cycle %0d (frame %0d, dr_valid %b), %0d blocks, block:expected/got%s",
                                cycle, int'(frame_now) - LATENCY, model_dr_valid, shown, blocks));
    end
  end

  bit pready_compare = 1'b0;

  always @(negedge pclk) begin
    #1.0;
    if (pready_compare && dut_pready !== model_pready)
      report_mismatch($sformatf("apb_pready at %0.1f ns: expected %b got %b", $realtime, model_pready, dut_pready));
  end

  // CLASS ROWS NEAR A LATCH
  // A class row launched by the control between a latch and 17 cycles before the frame of that latch reaches
  // every tile while the latch is pending there.
  int latch_named = -1;
  int rows_near_latch = 0;

  always @(negedge clk_dsp) begin
    logic [50:0] word;
    word = model.u_control.tile_bc;
    if (frame_known === 1'b1) begin
      if (latch_named >= 0 && int'(frame_now) >= latch_named - 16)
        latch_named = -1;
      if (word[0] === 1'b1 && word[1] === 1'b1)
        latch_named = int'(word[17:2]);
      else if (word[0] === 1'b1 && latch_named >= 0)
        rows_near_latch++;
    end
  end

  // CHECKS OF THE OUTPUT STREAMS
  // Index 0 judges the DUT and index 1 the model against the same expectations.
  string stream_name [2] = '{"dut", "model"};
  bit    stream_live [2] = '{1'b0, 1'b0};
  int    hold_until [2] = '{NEVER, NEVER};
  int    free_until [2] = '{0, 0};
  int    first_valid_cycle [2] = '{-1, -1};
  int    valid_count [2] = '{0, 0};
  int    live_cycles [2] = '{0, 0};
  int    restart_count [2] = '{0, 0};
  bit    needs_base [2] = '{1'b1, 1'b1};
  bit    track_full_turn = 1'b0;
  real   base_offset [2] = '{0.0, 0.0};
  int    tracked_frames [2] = '{0, 0};
  real   worst_block [2] = '{0.0, 0.0};
  real   worst_frame [2] = '{0.0, 0.0};

  // statistics of accepted frames by interval, intervals of 2^10 frames
  longint bucket_nv [8];
  longint bucket_s2 [8];
  longint bucket_s4 [8];

  function automatic real magnitude(input real value);
    return value < 0.0 ? -value : value;
  endfunction

  function automatic real wrap(input real value, input real modulus);
    return value - modulus * $floor(value / modulus + 0.5);
  endfunction

  // A tile puts its 8 / BLOCK_SYMBOLS estimates in the low bits of its 24. Each is judged against the mean carrier
  // of the four-symbol blocks that it spans.
  localparam int TILE_ESTIMATES = 8 / BLOCK_SYMBOLS;
  localparam int ESTIMATES = 16 * TILE_ESTIMATES;
  localparam int SPAN = BLOCK_SYMBOLS / 4;

  function automatic logic [11:0] estimate(input logic [383:0] phase, input int k);
    return phase[24 * (k / TILE_ESTIMATES) + 12 * (k % TILE_ESTIMATES) +: 12];
  endfunction

  function automatic real carrier_of(input int h, input int k);
    real sum;
    sum = 0.0;
    for (int j = 0; j < SPAN; j++)
      sum += hist_phase[h][SPAN * k + j];
    return sum / SPAN;
  endfunction

  function automatic void track(input int n, input int h, input logic [383:0] phase);
    real modulus;
    real difference [BLOCKS];
    real sum_sine;
    real sum_cosine;
    real offset;
    real error;
    real squares;
    real rms;
    int  worst;

    modulus = track_full_turn ? 1.0 : 0.25;
    for (int b = 0; b < ESTIMATES; b++)
      difference[b] = real'(estimate(phase, b)) / 4096.0 - carrier_of(h, b);

    if (needs_base[n] || hist_rebase[h]) begin
      sum_sine = 0.0;
      sum_cosine = 0.0;
      for (int b = 0; b < ESTIMATES; b++) begin
        sum_sine += $sin(TWO_PI * difference[b] / modulus);
        sum_cosine += $cos(TWO_PI * difference[b] / modulus);
      end
      offset = $atan2(sum_sine, sum_cosine) * modulus / TWO_PI;
      // r = A - 2048 puts a zero carrier at zero phase, so only whole quarters may be left
      if (magnitude(wrap(offset, 0.25)) > FRAME_LIMIT)
        report_error($sformatf("%s phase offset %0.4f turn is not a whole quarter (frame %0d)",
                               stream_name[n], offset, hist_frame[h]));
      base_offset[n] = offset;
      needs_base[n] = 1'b0;
    end

    squares = 0.0;
    worst = -1;
    for (int b = 0; b < ESTIMATES; b++) begin
      error = wrap(difference[b] - base_offset[n], modulus);
      squares += error * error;
      if (magnitude(error) > worst_block[n])
        worst_block[n] = magnitude(error);
      if (magnitude(error) > BLOCK_LIMIT && worst < 0)
        worst = b;
    end
    rms = $sqrt(squares / ESTIMATES);
    if (rms > worst_frame[n])
      worst_frame[n] = rms;
    if (worst >= 0)
      report_error($sformatf("%s phase of block %0d, frame %0d: 0x%03h against carrier %0.4f turn, error %0.4f turn",
                             stream_name[n], worst, hist_frame[h], estimate(phase, worst), carrier_of(h, worst),
                             wrap(difference[worst] - base_offset[n], modulus)));
    else if (rms > FRAME_LIMIT)
      report_error($sformatf("%s phase error of frame %0d is %0.4f turn rms", stream_name[n], hist_frame[h], rms));
    tracked_frames[n]++;
  endfunction

  function automatic void check_stream(input int n, input logic valid, input logic [383:0] phase);
    int h;
    if (cycle < LATENCY || cycle < free_until[n])
      return;
    h = (cycle - LATENCY) % DEPTH;
    if (!stream_live[n]) begin
      if (valid === 1'b1) begin
        if (cycle < hold_until[n])
          report_error($sformatf("%s dr_valid in cycle %0d, before any frame can be accepted (cycle %0d at the earliest)",
                                 stream_name[n], cycle, hold_until[n]));
        if (!hist_valid[h])
          report_error($sformatf("%s first dr_valid in cycle %0d belongs to an empty cycle", stream_name[n], cycle));
        stream_live[n] = 1'b1;
        restart_count[n]++;
        if (first_valid_cycle[n] < 0)
          first_valid_cycle[n] = cycle;
      end
    end else if (valid !== hist_valid[h]) begin
      report_error($sformatf("%s dr_valid %b in cycle %0d, but eq_valid was %b %0d cycles before",
                             stream_name[n], valid, cycle, hist_valid[h], LATENCY));
    end
    if (stream_live[n])
      live_cycles[n]++;

    // A window that reaches into a frame of another kind of signal is not judged: zero samples, for
    // one, fall in the inner ring and take part in the estimate.
    if (valid === 1'b1) begin
      valid_count[n]++;
      if (hist_track[h] && hist_kind[(h + DEPTH - 1) % DEPTH] == hist_kind[h] && hist_kind[(h + 1) % DEPTH] == hist_kind[h])
        track(n, h, phase);
      if (n == 0 && hist_frame[h] >= 0 && hist_frame[h] < 8192) begin
        bucket_nv[hist_frame[h] >> 10]++;
        bucket_s2[hist_frame[h] >> 10] += hist_p2[h];
        bucket_s4[hist_frame[h] >> 10] += hist_p4[h];
      end
    end
  endfunction

  always @(negedge clk_dsp) begin
    check_stream(0, dut_dr_valid, dut_dr_phase);
    check_stream(1, model_dr_valid, model_dr_phase);
  end

  // Between the release of rst_dsp_n and the first possible dr_valid lie the two synchronizer stages,
  // 32 cycles of chain reset, 16 cycles to T = 0, one cycle to the first announcement, 32 cycles to
  // the frame it names and the latency of 20, 103 cycles in all. Three are left for edge counting.
  function automatic void note_dsp_reset();
    latch_named = -1;
    for (int n = 0; n < 2; n++) begin
      stream_live[n] = 1'b0;
      free_until[n] = cycle + 2;
      hold_until[n] = NEVER;
      needs_base[n] = 1'b1;
    end
    last_block_known = 1'b0;
  endfunction

  function automatic void note_dsp_release();
    for (int n = 0; n < 2; n++)
      hold_until[n] = cycle + 100;
  endfunction

  // the new CTRL reaches the clk_dsp side within a few pclk cycles, and frames in flight drain in 20
  function automatic void note_enable_off();
    for (int n = 0; n < 2; n++) begin
      stream_live[n] = 1'b0;
      free_until[n] = cycle + 60;
      hold_until[n] = NEVER;
    end
  endfunction

  function automatic void note_enable_on();
    for (int n = 0; n < 2; n++) begin
      hold_until[n] = cycle + 33 + LATENCY;
      needs_base[n] = 1'b1;
    end
    last_block_known = 1'b0;
  endfunction

  // APB MASTER
  real apb_free_time = -1.0;
  real reset_asserted_at = 0.0;

  task automatic apb_begin(input bit write, input logic [11:0] address, input logic [31:0] data);
    if ($realtime != apb_free_time) begin
      @(posedge pclk);
      #1.0;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    @(posedge pclk);
    #1.0;
    apb_penable = 1'b1;
  endtask

  // STATUS COPY TIMING
  // The specification bounds the status crossing, not the edge at which a copy lands, so a status read within
  // 100 ns of a change of the model's APB status may return the value on either side of it.
  realtime model_status_changed = -1.0e9;
  logic [$bits(model.u_control.status)-1:0] model_status_before;

  always @(posedge pclk) begin
    #0.5;
    if (model.u_control.status !== model_status_before)
      model_status_changed = $realtime;
    model_status_before = model.u_control.status;
  end

  function automatic bit status_in_flight(input logic [11:0] address);
    return address >= 12'h004 && address <= 12'h024 && $realtime - model_status_changed < 100.0;
  endfunction

  task automatic apb_finish(output logic [31:0] read_data, output logic error);
    int waits;
    waits = 0;
    forever begin
      @(negedge pclk);
      #1.0;
      if (dut_pready !== model_pready)
        report_mismatch($sformatf("apb_pready during the access to 0x%03h: expected %b got %b",
                                  apb_paddr, model_pready, dut_pready));
      if (dut_pready === 1'b1)
        break;
      waits++;
      if (waits > 40) begin
        report_error($sformatf("APB access to 0x%03h never completes", apb_paddr));
        break;
      end
    end
    if (dut_pslverr !== model_pslverr)
      report_mismatch($sformatf("apb_pslverr at 0x%03h (%s): expected %b got %b",
                                apb_paddr, apb_pwrite ? "write" : "read", model_pslverr, dut_pslverr));
    if (!apb_pwrite && dut_prdata !== model_prdata && !status_in_flight(apb_paddr))
      report_mismatch($sformatf("apb_prdata at 0x%03h: expected 0x%08h got 0x%08h", apb_paddr, model_prdata, dut_prdata));
    read_data = dut_prdata;
    error = dut_pslverr;
    @(posedge pclk);
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_free_time = $realtime;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    logic error;
    apb_begin(1'b1, address, data);
    apb_finish(ignored, error);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    apb_begin(1'b0, address, 32'h0);
    apb_finish(data, error);
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic error;
    apb_read(address, data, error);
    if (error !== 1'b0 || data !== expected)
      report_error($sformatf("%s: read 0x%03h gave 0x%08h (pslverr %b), expected 0x%08h", what, address, data, error, expected));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input string what);
    logic [31:0] data;
    logic error;
    apb_begin(write, address, 32'hFFFF_FFFF);
    apb_finish(data, error);
    if (error !== 1'b1 || (!write && data !== 32'h0))
      report_error($sformatf("%s: %s of 0x%03h gave pslverr %b data 0x%08h, expected pslverr 1 and 0",
                             what, write ? "write" : "read", address, error, data));
  endtask

  // REGISTER VALUES
  int thresh_default [7] = '{160, 254, 402, 637, 1010, 1600, 2536};
  int len_default [8] = '{4, 4, 4, 4, 3, 3, 2, 1};
  int weight_default [8][5] = '{'{63, 63, 63, 63, 63}, '{63, 60, 56, 50, 44}, '{63, 56, 48, 40, 32},
                                '{63, 52, 40, 30, 22}, '{63, 46, 32, 20, 0}, '{63, 40, 24, 12, 0},
                                '{63, 32, 14, 0, 0}, '{63, 20, 0, 0, 0}};

  function automatic logic [31:0] ctrl_word(input bit enable, input bit automatic_class, input int manual, input int exponent);
    return {19'h0, 5'(exponent), 1'b0, 3'(manual), 2'b00, automatic_class, enable};
  endfunction

  function automatic logic [31:0] row_word(input int w0, input int w1, input int w2, input int w3, input int w4);
    return {2'b00, 6'(w4), 6'(w3), 6'(w2), 6'(w1), 6'(w0)};
  endfunction

  function automatic logic [31:0] row_default(input int k);
    return row_word(weight_default[k][0], weight_default[k][1], weight_default[k][2], weight_default[k][3],
                    weight_default[k][4]);
  endfunction

  function automatic logic [11:0] thresh_address(input int j);
    return 12'h040 + 12'(4 * j);
  endfunction

  function automatic logic [11:0] row_w_address(input int k);
    return 12'h080 + 12'(8 * k);
  endfunction

  function automatic logic [11:0] row_l_address(input int k);
    return 12'h084 + 12'(8 * k);
  endfunction

  // SEQUENCES
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk_dsp);
  endtask

  task automatic wait_frame(input int frame);
    int waited;
    waited = 0;
    while (!(frame_known === 1'b1 && int'(frame_now) >= frame)) begin
      @(negedge clk_dsp);
      waited++;
      if (waited > 8000) begin
        report_error($sformatf("frame %0d never came", frame));
        return;
      end
    end
  endtask

  task automatic assert_dsp_reset();
    @(negedge clk_dsp);
    #0.2;
    rst_dsp_n = 1'b0;
    note_dsp_reset();
    reset_asserted_at = $realtime;
  endtask

  task automatic release_dsp_reset();
    @(negedge clk_dsp);
    rst_dsp_n = 1'b1;
    note_dsp_release();
  endtask

  task automatic poll_status(input logic [31:0] mask, input logic [31:0] value, input int attempts, input string what);
    logic [31:0] data;
    logic error;
    for (int k = 0; k < attempts; k++) begin
      apb_read(STATUS, data, error);
      if ((data & mask) == value)
        return;
      wait_cycles(20);
    end
    report_error($sformatf("%s: STATUS is 0x%08h, expected 0x%08h under mask 0x%08h", what, data, value, mask));
  endtask

  task automatic poll_intcnt(input int count, input int attempts);
    logic [31:0] data;
    logic error;
    for (int k = 0; k < attempts; k++) begin
      apb_read(INTCNT, data, error);
      if (error === 1'b0 && data == 32'(count))
        return;
      wait_cycles(20);
    end
    report_error($sformatf("INTCNT is %0d (pslverr %b), expected %0d", data, error, count));
  endtask

  task automatic read_class(output int active, output int automatic_class);
    logic [31:0] data;
    logic error;
    apb_read(STATUS, data, error);
    active = int'(data[2:0]);
    automatic_class = int'(data[6:4]);
  endtask

  // Power up with the configuration written while clk_dsp is in reset, then restart the clk_dsp
  // side once the handshake has settled, so that its first interval uses the written exponent.
  task automatic start_up(input logic [31:0] control);
    rst_dsp_n = 1'b0;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #2.0;
    presetn = 1'b1;
    repeat (2) @(posedge pclk);
    pready_compare = 1'b1;
    apb_write(CTRL, control);
    release_dsp_reset();
    poll_status(32'h100, 32'h100, 12, "ready after the first release");
    assert_dsp_reset();
    wait_cycles(40);
    release_dsp_reset();
  endtask

  // Compare the statistics registers with the sums of the frames that were accepted, over the intervals of
  // 2^10 frames from first on. TSI depends on the estimates, so INC is compared with the model alone.
  task automatic check_interval(input int first, input int count, input string what);
    logic [31:0] low;
    logic [31:0] high;
    logic error;
    longint nv;
    longint s2;
    longint s4;
    longint si;
    longint want_s2;
    longint want_s4;
    while ($realtime - model_status_changed < 100.0)
      @(posedge pclk);
    nv = 0;
    want_s2 = 0;
    want_s4 = 0;
    for (int n = first; n < first + count; n++) begin
      nv += bucket_nv[n];
      want_s2 += bucket_s2[n];
      want_s4 += bucket_s4[n];
    end
    expect_read(NVALID, 32'(nv), $sformatf("%s NVALID", what));
    apb_read(M2_LOW, low, error);
    apb_read(M2_HIGH, high, error);
    s2 = longint'({high[3:0], low});
    apb_read(M4_LOW, low, error);
    apb_read(M4_HIGH, high, error);
    s4 = longint'({high[11:0], low});
    apb_read(INC_LOW, low, error);
    apb_read(INC_HIGH, high, error);
    si = longint'({high[11:0], low});
    if (s2 != want_s2 || s4 != want_s4)
      report_error($sformatf("%s: TS2 %0d TS4 %0d, expected %0d and %0d from the accepted frames",
                             what, s2, s4, want_s2, want_s4));
    $display("interval from frame %0d: NV %0d TS2 %0d TS4 %0d TSI %0d", 1024 * first, nv, s2, s4, si);
  endtask

  // TESTS
  task automatic test_workload();
    int active_a;
    int active_b;
    int auto_class;
    int window;
    int delivered;
    int latency;

    start_up(ctrl_word(1, 1, 0, 10));
    snr_db = 12.0;
    slope = 2.0e-4;
    wiener = 5.0e-5;
    traffic_from = 150;
    traffic_on = 1'b1;

    wait_frame(1640);
    read_class(active_a, auto_class);
    $display("class after the first interval: active %0d automatic %0d", active_a, auto_class);
    if (active_a == 0)
      report_error("the automatic class did not move away from 0 after the first interval");
    for (int j = 0; j < 7; j++)
      apb_write(thresh_address(j), 32'hFFF);

    wait_frame(2660);
    read_class(active_b, auto_class);
    $display("class after the second interval: active %0d automatic %0d", active_b, auto_class);
    if (active_b != 0)
      report_error($sformatf("with every threshold at 4095 the class is %0d, expected 0", active_b));

    latency = first_valid_cycle[0] - first_traffic_cycle;
    window = live_cycles[0];
    delivered = valid_count[0] * BLOCKS * 4;
    if (latency != LATENCY || latency > LATENCY_LIMIT)
      report_error($sformatf("latency %0d cycles, expected %0d", latency, LATENCY));
    if (delivered != 128 * window)
      report_error($sformatf("%0d symbols in %0d cycles of full-rate traffic", delivered, window));
    if (delivered % window == 0)
      $display("FIGURE symbols_per_cycle %0d", delivered / window);
    else
      $display("FIGURE symbols_per_cycle %0.3f", real'(delivered) / real'(window));
    $display("FIGURE latency_cycles %0d", latency);
  endtask

  task automatic test_reset_dsp();
    logic [31:0] data;
    logic error;
    int active;
    int auto_class;

    start_up(ctrl_word(1, 1, 0, 10));
    snr_db = 22.0;
    slope = 2.0e-4;
    wiener = 3.0e-5;
    track_full_turn = 1'b1;
    traffic_on = 1'b1;

    // long reset, with statistics reads and a configuration write while it lasts
    wait_frame(400);
    assert_dsp_reset();
    repeat (4) @(posedge pclk);
    expect_error(1'b0, INTCNT, "INTCNT while clk_dsp is in reset");
    expect_error(1'b0, M4_HIGH, "M4 while clk_dsp is in reset");
    apb_read(STATUS, data, error);
    if (data[8] !== 1'b0)
      report_error("STATUS.ready is still set while clk_dsp is in reset");
    apb_write(CTRL, ctrl_word(1, 0, 4, 10));
    release_with_access(STATUS, 0);

    poll_status(32'h100, 32'h100, 12, "ready after the long reset");
    expect_read(INTCNT, 32'h0, "INTCNT after the restart");
    wait_cycles(150);
    read_class(active, auto_class);
    if (active != 4)
      report_error($sformatf("active class %0d after the restart, expected the manual class 4 written in reset", active));

    // short reset, released with a statistics read completing in the first cycle after it
    wait_cycles(200);
    release_with_access(INTCNT, 3);
    wait_cycles(260);

    // reset asserted again while the class row of the restart is still pending
    assert_dsp_reset();
    wait_cycles(5);
    release_dsp_reset();
    wait_cycles(80);
    assert_dsp_reset();
    wait_cycles(3);
    release_dsp_reset();
    wait_cycles(300);
  endtask

  // Release rst_dsp_n at the falling edge of clk_dsp that lies half to one and a half cycles before
  // the pclk edge completing a read. A nonzero length asserts the reset that many cycles earlier.
  task automatic release_with_access(input logic [11:0] address, input int length);
    logic [31:0] data;
    logic error;
    real edge_time;
    apb_begin(1'b0, address, 32'h0);
    edge_time = pclk_rise + 10.0;
    if (length > 0) begin
      while (edge_time - $realtime > (real'(length) + 1.5) * period_ns)
        @(negedge clk_dsp);
      #0.2;
      rst_dsp_n = 1'b0;
      note_dsp_reset();
      reset_asserted_at = $realtime;
      repeat (length) @(negedge clk_dsp);
    end
    while (edge_time - $realtime > 1.5 * period_ns)
      @(negedge clk_dsp);
    if (edge_time - $realtime < 0.5 * period_ns)
      report_error("could not place the release of rst_dsp_n before the APB edge");
    rst_dsp_n = 1'b1;
    note_dsp_release();
    $display("rst_dsp_n low for %0.3f ns, released %0.3f ns before the pclk edge that completes the read of 0x%03h",
             $realtime - reset_asserted_at, edge_time - $realtime, address);
    apb_finish(data, error);
  endtask

  task automatic test_reset_apb();
    logic [31:0] data;
    logic error;
    int active;
    int auto_class;

    start_up(ctrl_word(1, 0, 3, 10));
    apb_write(thresh_address(0), 32'd100);
    apb_write(row_w_address(3), row_word(40, 30, 20, 10, 5));
    apb_write(row_l_address(3), 32'd2);
    snr_db = 22.0;
    slope = 2.0e-4;
    wiener = 3.0e-5;
    track_full_turn = 1'b1;
    traffic_on = 1'b1;

    // reset of the APB side with an access set up in the first pclk cycle after it
    wait_frame(300);
    @(posedge pclk);
    #3.0;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #1.0;
    presetn = 1'b1;
    apb_free_time = $realtime;
    apb_begin(1'b0, CTRL, 32'h0);
    apb_finish(data, error);
    if (data !== CTRL_DEFAULT || error !== 1'b0)
      report_error($sformatf("first read after the APB reset gave 0x%08h (pslverr %b)", data, error));
    expect_read(thresh_address(0), 32'(thresh_default[0]), "THRESH0 after the APB reset");
    expect_read(row_w_address(3), row_default(3), "ROW_W3 after the APB reset");
    expect_read(row_l_address(3), 32'(len_default[3]), "ROW_L3 after the APB reset");
    wait_cycles(300);
    read_class(active, auto_class);
    if (active != auto_class)
      report_error($sformatf("active class %0d is not the automatic class %0d after the APB reset", active, auto_class));

    // reset of the APB side in the middle of a write access
    wait_cycles(100);
    apb_begin(1'b1, thresh_address(1), 32'h123);
    #1.0;
    presetn = 1'b0;
    repeat (2) @(posedge pclk);
    #1.0;
    presetn = 1'b1;
    apb_finish(data, error);
    expect_read(thresh_address(1), 32'h123, "THRESH1 written across the APB reset");

    // the datapath runs on with the default row announced again
    apb_write(CTRL, ctrl_word(1, 0, 6, 10));
    wait_cycles(200);
    poll_status(32'h7, 32'h6, 10, "manual class after the APB resets");
    wait_cycles(100);
  endtask

  task automatic test_gaps();
    int class_full;
    int class_gaps;
    int active;
    logic [31:0] data;
    logic error;

    start_up(ctrl_word(1, 1, 0, 10));
    snr_db = 24.0;
    slope = 1.0e-3;
    wiener = 2.0e-5;
    track_full_turn = 1'b1;
    gap_rule = GAPS_17;
    gap_at_crossing = 1'b1;
    traffic_from = 40;
    traffic_on = 1'b1;

    wait_frame(300);
    idle_left = 40;
    wait_frame(600);
    idle_left = 100;

    // the same signal with and without empty cycles, frame for frame
    replay_save_frame = 1024;
    replay_load_frame = 2048;
    pattern_from = 2048;
    long_gap_from = 2400;
    long_gap_to = 2480;

    wait_frame(1600);
    poll_intcnt(1, 10);
    check_interval(0, 1, "first interval, with empty cycles");
    wait_frame(2600);
    poll_intcnt(2, 10);
    read_class(active, class_full);
    check_interval(1, 1, "interval without empty cycles");
    wait_frame(3620);
    poll_intcnt(3, 10);
    read_class(active, class_gaps);
    check_interval(2, 1, "same signal with empty cycles");
    $display("automatic class %0d without and %0d with empty cycles", class_full, class_gaps);
    if (class_full != class_gaps)
      report_error($sformatf("automatic class %0d with empty cycles, %0d without", class_gaps, class_full));
    $display("unwrap crossings next to empty cycles: %0d", crossings_at_gaps);
    if (crossings_at_gaps < 3)
      report_error("too few unwrap crossings next to empty cycles");
  endtask

  task automatic test_class_switch();
    start_up(ctrl_word(1, 0, 0, 10));
    snr_db = 22.0;
    slope = 2.0e-4;
    wiener = 3.0e-5;
    track_full_turn = 1'b1;
    traffic_from = 40;
    traffic_on = 1'b1;

    // manual class written twice back to back
    wait_frame(150);
    apb_write(CTRL, ctrl_word(1, 0, 3, 10));
    apb_write(CTRL, ctrl_word(1, 0, 5, 10));
    wait_frame(300);
    poll_status(32'h7, 32'h5, 10, "second of two manual classes");

    // new weights and length for the active row
    apb_write(row_w_address(5), row_word(63, 50, 30, 10, 5));
    apb_write(row_l_address(5), 32'd4);
    wait_frame(420);

    // exponent change in the middle of the first interval
    apb_write(CTRL, ctrl_word(1, 0, 5, 11));

    // the row of a class whose switch is pending
    apb_write(row_w_address(2), row_word(60, 40, 20, 0, 0));
    apb_write(CTRL, ctrl_word(1, 0, 2, 11));
    apb_write(row_l_address(2), 32'd2);
    wait_frame(650);
    poll_status(32'h7, 32'h2, 10, "class 2 after its row was written while pending");

    // ROW_W without its ROW_L, then ROW_L of the row alone
    apb_write(row_w_address(6), row_word(1, 2, 3, 4, 5));
    apb_write(row_l_address(4), 32'd2);
    expect_read(row_w_address(6), row_default(6), "ROW_W6 staged but not committed");
    expect_read(row_w_address(4), row_default(4), "ROW_W4 committed with a staging tag of row 6");
    expect_read(row_l_address(4), 32'd2, "ROW_L4");
    apb_write(row_l_address(6), 32'd3);
    expect_read(row_w_address(6), row_default(6), "ROW_W6 after the staging tag was cleared");
    expect_read(row_l_address(6), 32'd3, "ROW_L6");

    // ROW_L alone on the active row
    apb_write(row_l_address(2), 32'd1);
    expect_read(row_w_address(2), row_word(60, 40, 20, 0, 0), "ROW_W2 after ROW_L alone");
    wait_frame(900);
    apb_write(CTRL, ctrl_word(1, 0, 6, 11));

    // The control launches a class row 35 or 36 cycles after the pclk edge that starts the write. Started
    // in frame 958, the row goes out between cycles 993 and 1005, after the latch of frame 1024, and reaches
    // every tile while that latch is pending.
    wait_frame(958);
    apb_write(CTRL, ctrl_word(1, 0, 1, 11));
    wait_frame(1060);
    poll_status(32'h7, 32'h1, 10, "class 1, switched while a latch was pending");

    // enable low, then high again
    apb_write(CTRL, ctrl_word(0, 0, 1, 11));
    note_enable_off();
    wait_frame(1150);
    apb_write(CTRL, ctrl_word(1, 0, 1, 11));
    note_enable_on();
    wait_frame(1300);
    apb_write(CTRL, ctrl_word(1, 1, 1, 11));

    // the first interval ends as scheduled, the second one is 2^11 frames long
    wait_frame(1620);
    poll_intcnt(1, 10);
    check_interval(0, 1, "first interval, with a class switch at its latch");
    if (rows_near_latch < 1)
      report_error("no class row was launched while a latch was pending");
    wait_frame(2700);
    expect_read(INTCNT, 32'd1, "INTCNT before the end of the longer interval");
  endtask

  task automatic test_crossings();
    int active;
    int auto_class;

    start_up(ctrl_word(1, 1, 0, 12));
    snr_db = 26.0;
    slope = 1.0e-3;
    wiener = 2.0e-5;
    track_full_turn = 1'b1;
    traffic_from = 40;
    traffic_on = 1'b1;
    wait_frame(650);
    slope = -1.3e-3;
    wait_frame(1250);
    for (int b = 0; b < BLOCKS; b += 2) begin
      $display("unwrap crossings before block %0d: %0d", b, crossings[b]);
      if (crossings[b] == 0)
        report_error($sformatf("no unwrap crossing at the tile boundary before block %0d", b));
    end

    // the automatic class of an interval of 2^12 frames
    wait_frame(4620);
    poll_intcnt(1, 10);
    wait_cycles(150);
    read_class(active, auto_class);
    $display("class after an interval of 2^12 frames: active %0d automatic %0d", active, auto_class);
    check_interval(0, 4, "interval of 2^12 frames");
  endtask

  task automatic test_apb_map();
    logic [31:0] data;
    logic error;
    logic [11:0] holes [10] = '{12'h028, 12'h02C, 12'h03C, 12'h05C, 12'h07C, 12'h0C0, 12'h100, 12'h3FC, 12'h800, 12'hFFC};
    logic [11:0] unaligned [4] = '{12'h001, 12'h002, 12'h043, 12'h086};

    rst_dsp_n = 1'b0;
    presetn = 1'b0;
    repeat (3) @(posedge pclk);
    #2.0;
    presetn = 1'b1;
    repeat (2) @(posedge pclk);
    pready_compare = 1'b1;

    // reset values
    expect_read(CTRL, CTRL_DEFAULT, "CTRL reset value");
    for (int j = 0; j < 7; j++)
      expect_read(thresh_address(j), 32'(thresh_default[j]), $sformatf("THRESH%0d reset value", j));
    for (int k = 0; k < 8; k++) begin
      expect_read(row_w_address(k), row_default(k), $sformatf("ROW_W%0d reset value", k));
      expect_read(row_l_address(k), 32'(len_default[k]), $sformatf("ROW_L%0d reset value", k));
    end
    apb_read(STATUS, data, error);
    if (data[8] !== 1'b0 || error !== 1'b0)
      report_error($sformatf("STATUS 0x%08h (pslverr %b) with clk_dsp in reset", data, error));
    for (logic [11:0] address = INTCNT; address <= INC_HIGH; address += 4)
      expect_error(1'b0, address, "statistics read while not ready");

    // holes and unaligned addresses
    foreach (holes[k]) begin
      expect_error(1'b0, holes[k], "hole");
      expect_error(1'b1, holes[k], "hole");
    end
    foreach (unaligned[k]) begin
      expect_error(1'b0, unaligned[k], "unaligned");
      expect_error(1'b1, unaligned[k], "unaligned");
    end
    expect_read(CTRL, CTRL_DEFAULT, "CTRL after writes to 0x001 and 0x002");
    expect_read(thresh_address(0), 32'(thresh_default[0]), "THRESH0 after a write to 0x043");
    expect_read(row_l_address(0), 32'(len_default[0]), "ROW_L0 after a write to 0x086");
    expect_read(thresh_address(6), 32'(thresh_default[6]), "THRESH6 after a write to 0x05C");

    // every field all ones and all zeros
    apb_write(CTRL, 32'hFFFF_FFFF);
    expect_read(CTRL, 32'h0000_1073, "CTRL all ones, exponent lowered to 16");
    apb_write(CTRL, 32'h0000_0000);
    expect_read(CTRL, 32'h0000_0A00, "CTRL all zeros, exponent raised to 10");
    apb_write(CTRL, ctrl_word(1, 1, 5, 9));
    expect_read(CTRL, ctrl_word(1, 1, 5, 10), "CTRL exponent 9");
    apb_write(CTRL, ctrl_word(0, 1, 2, 17));
    expect_read(CTRL, ctrl_word(0, 1, 2, 16), "CTRL exponent 17");
    apb_write(CTRL, ctrl_word(1, 0, 6, 16));
    expect_read(CTRL, ctrl_word(1, 0, 6, 16), "CTRL exponent 16");
    apb_write(CTRL, ctrl_word(0, 1, 2, 13));
    expect_read(CTRL, ctrl_word(0, 1, 2, 13), "CTRL exponent 13");

    // writes to read-only registers end without an error and change nothing
    for (logic [11:0] address = STATUS; address <= INC_HIGH; address += 4) begin
      apb_begin(1'b1, address, 32'hFFFF_FFFF);
      apb_finish(data, error);
      if (error !== 1'b0)
        report_error($sformatf("write to the read-only register 0x%03h ended with pslverr", address));
    end
    apb_read(STATUS, data, error);
    if (data !== 32'h0)
      report_error($sformatf("STATUS 0x%08h after writes, with clk_dsp in reset", data));
    for (int j = 0; j < 7; j++) begin
      apb_write(thresh_address(j), 32'hFFFF_FFFF);
      expect_read(thresh_address(j), 32'h0000_0FFF, $sformatf("THRESH%0d all ones", j));
      apb_write(thresh_address(j), 32'h0);
      expect_read(thresh_address(j), 32'h0, $sformatf("THRESH%0d all zeros", j));
    end
    for (int k = 0; k < 8; k++) begin
      apb_write(row_w_address(k), 32'hFFFF_FFFF);
      expect_read(row_w_address(k), row_default(k), $sformatf("ROW_W%0d staged only", k));
      apb_write(row_l_address(k), 32'hFFFF_FFFF);
      expect_read(row_w_address(k), 32'h3FFF_FFFF, $sformatf("ROW_W%0d all ones", k));
      expect_read(row_l_address(k), 32'h7, $sformatf("ROW_L%0d all ones", k));
      apb_write(row_w_address(k), 32'h0);
      apb_write(row_l_address(k), 32'h0);
      expect_read(row_w_address(k), 32'h0, $sformatf("ROW_W%0d all zeros", k));
      expect_read(row_l_address(k), 32'h0, $sformatf("ROW_L%0d all zeros", k));
    end

    // some working values, then the clk_dsp side
    apb_write(CTRL, ctrl_word(1, 0, 3, 10));
    apb_write(thresh_address(2), 32'h2A5);
    apb_write(row_w_address(3), row_word(63, 50, 40, 30, 20));
    apb_write(row_l_address(3), 32'd4);
    snr_db = 20.0;
    slope = 1.0e-4;
    traffic_on = 1'b1;
    release_dsp_reset();
    poll_status(32'h107, 32'h103, 12, "ready with manual class 3");
    for (logic [11:0] address = INTCNT; address <= INC_HIGH; address += 4) begin
      apb_read(address, data, error);
      if (error !== 1'b0)
        report_error($sformatf("statistics read of 0x%03h failed while ready", address));
    end
    expect_read(INTCNT, 32'h0, "INTCNT before the first interval");
    wait_cycles(200);
    assert_dsp_reset();
    poll_status(32'h100, 32'h000, 4, "ready cleared by a reset of clk_dsp");
    expect_error(1'b0, NVALID, "NVALID after ready fell");
    release_dsp_reset();
    wait_cycles(200);
  endtask

  task automatic test_snr_edges();
    int active;
    int auto_class;

    start_up(ctrl_word(1, 1, 0, 10));
    traffic_from = 64;
    traffic_on = 1'b1;
    signal_kind = SIGNAL_CLEAN;
    kind_from = '{1024, 2048, 3072, NEVER};
    kind_of = '{SIGNAL_ZERO, SIGNAL_CLEAN, SIGNAL_NOISE, SIGNAL_QAM};

    wait_frame(1560);
    poll_intcnt(1, 10);
    check_interval(0, 1, "clean signal");
    poll_status(32'h77, 32'h77, 10, "class 7 for a clean signal");
    wait_frame(2580);
    poll_intcnt(2, 10);
    check_interval(1, 1, "zero input");
    poll_status(32'h77, 32'h00, 10, "class 0 for zero input");
    wait_frame(3600);
    poll_intcnt(3, 10);
    check_interval(2, 1, "clean signal again");
    poll_status(32'h77, 32'h77, 10, "class 7 for a clean signal");
    wait_frame(4620);
    poll_intcnt(4, 10);
    check_interval(3, 1, "noise only");
    poll_status(32'h77, 32'h00, 10, "class 0 for noise only");
  endtask

  // MAIN
  string test_name;
  int seed;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    signal_state = mix64(64'(seed) * 64'd7919 + 64'd17);
    aux_state = mix64(signal_state ^ 64'h5555_AAAA_5555_AAAA);
    for (int b = 0; b < BLOCKS; b++)
      crossings[b] = 0;
    for (int n = 0; n < 8; n++) begin
      bucket_nv[n] = 0;
      bucket_s2[n] = 0;
      bucket_s4[n] = 0;
    end
    $display("test %s seed %0d, clk_dsp period %0.4f ns", test_name, seed, period_ns);

    case (test_name)
      "workload": test_workload();
      "reset_dsp": test_reset_dsp();
      "reset_apb": test_reset_apb();
      "gaps": test_gaps();
      "class_switch": test_class_switch();
      "crossings": test_crossings();
      "apb_map": test_apb_map();
      "snr_edges": test_snr_edges();
      default: report_error($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(30);
    for (int n = 0; n < 2; n++)
      $display("%s: %0d dr_valid, %0d starts, %0d frames tracked, worst block %0.4f turn, worst frame %0.4f turn rms",
               stream_name[n], valid_count[n], restart_count[n], tracked_frames[n], worst_block[n], worst_frame[n]);
    if (valid_count[0] == 0 && test_name != "apb_map")
      report_error("no dr_valid in the whole run");
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, %0d mismatches", errors, mismatches);
    $finish;
  end

endmodule
