// Control of the tile row: APB registers, crossings, reset sequence, acceptance, announcements and statistics.
module cpr_control (
  input  logic        clk_dsp,
  input  logic        rst_dsp_n,
  input  logic        pclk,
  input  logic        presetn,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        eq_valid,
  output logic        dr_valid,

  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,

  output logic [15:0] tile_vb,
  output logic [50:0] tile_bc,
  output logic        tile_rst_n,
  output logic        tile_scan_en,
  input  logic [31:0] tile_st
);

  // Configuration word: enable 0, auto 1, manual class 4:2, exponent 9:5, threshold j at 10+12j,
  // row k at 94+33k (len in 2:0, then w0 to w4 in 6-bit fields).
  localparam logic [357:0] CONFIG_DEFAULT = {
    6'd0,  6'd0,  6'd0,  6'd20, 6'd63, 3'd1,
    6'd0,  6'd0,  6'd14, 6'd32, 6'd63, 3'd2,
    6'd0,  6'd12, 6'd24, 6'd40, 6'd63, 3'd3,
    6'd0,  6'd20, 6'd32, 6'd46, 6'd63, 3'd3,
    6'd22, 6'd30, 6'd40, 6'd52, 6'd63, 3'd4,
    6'd32, 6'd40, 6'd48, 6'd56, 6'd63, 3'd4,
    6'd44, 6'd50, 6'd56, 6'd60, 6'd63, 3'd4,
    6'd63, 6'd63, 6'd63, 6'd63, 6'd63, 3'd4,
    12'd2536, 12'd1600, 12'd1010, 12'd637, 12'd402, 12'd254, 12'd160,
    5'd12, 3'd0, 1'b1, 1'b1
  };

  // Status word: active class 2:0, automatic class 5:3, frames accepted 6, intervals 22:7, NV 39:23,
  // TS2 75:40, TS4 119:76, TSI 163:120.

  // RESETS
  logic dsp_reset_n;
  logic dsp_reset;
  logic pclk_reset_n;
  logic pclk_reset;

  cpr_reset_sync u_dsp_reset_sync (
    .clk           (clk_dsp),
    .async_reset_n (rst_dsp_n),
    .sync_reset_n  (dsp_reset_n)
  );

  cpr_reset_sync u_pclk_reset_sync (
    .clk           (pclk),
    .async_reset_n (presetn),
    .sync_reset_n  (pclk_reset_n)
  );

  assign dsp_reset  = !dsp_reset_n;
  assign pclk_reset = !pclk_reset_n;

  // SCAN
  assign tile_scan_en = scan_en;
  assign scan_out     = 2'b00;

  // APB REGISTERS
  logic [357:0] config_value;
  logic         config_written;
  logic [163:0] status;
  logic         ready_seen;

  cpr_apb_regs #(
    .CONFIG_DEFAULT (CONFIG_DEFAULT)
  ) u_apb_regs (
    .pclk           (pclk),
    .reset          (pclk_reset),
    .scan_en        (scan_en),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .status         (status),
    .ready          (ready_seen),
    .config_value   (config_value),
    .config_written (config_written)
  );

  // CONFIGURATION CROSSING
  logic [357:0] config_copy;
  logic         configured;
  logic         config_loaded;

  cpr_config_cdc #(
    .WIDTH   (358),
    .DEFAULT (CONFIG_DEFAULT)
  ) u_config_cdc (
    .pclk           (pclk),
    .pclk_reset     (pclk_reset),
    .config_value   (config_value),
    .config_written (config_written),
    .clk_dsp        (clk_dsp),
    .dsp_reset      (dsp_reset),
    .config_copy    (config_copy),
    .configured     (configured),
    .config_loaded  (config_loaded),
    .scan_en        (scan_en)
  );

  logic         enable;
  logic         auto_mode;
  logic [2:0]   manual_class;
  logic [4:0]   exponent;
  logic [83:0]  thresholds;
  logic [263:0] rows;

  assign enable       = config_copy[0];
  assign auto_mode    = config_copy[1];
  assign manual_class = config_copy[4:2];
  assign exponent     = config_copy[9:5];
  assign thresholds   = config_copy[93:10];
  assign rows         = config_copy[357:94];

  // RESET SEQUENCE
  logic        tiles_running;
  logic [15:0] frame_count;
  logic        ready;

  cpr_reset_sequencer u_sequencer (
    .clk           (clk_dsp),
    .reset         (dsp_reset),
    .tile_rst_n    (tile_rst_n),
    .tiles_running (tiles_running),
    .frame_count   (frame_count)
  );

  assign ready = tiles_running && configured;

  // ANNOUNCEMENTS
  logic       row_live;
  logic [2:0] active_class;
  logic [2:0] auto_class;
  logic       interval_start;
  logic       interval_end;
  logic [4:0] ended_exponent;

  cpr_announce u_announce (
    .clk            (clk_dsp),
    .reset          (dsp_reset),
    .scan_en        (scan_en),
    .tiles_running  (tiles_running),
    .frame_count    (frame_count),
    .ready          (ready),
    .enable         (enable),
    .auto_mode      (auto_mode),
    .manual_class   (manual_class),
    .exponent       (exponent),
    .rows           (rows),
    .auto_class     (auto_class),
    .tile_bc        (tile_bc),
    .row_live       (row_live),
    .active_class   (active_class),
    .interval_start (interval_start),
    .interval_end   (interval_end),
    .ended_exponent (ended_exponent)
  );

  // ACCEPTANCE
  logic accept_open;
  logic accepted;

  assign accept_open = ready && enable && row_live;

  cpr_acceptance u_acceptance (
    .clk         (clk_dsp),
    .reset       (dsp_reset),
    .eq_valid    (eq_valid),
    .accept_open (accept_open),
    .tile_vb     (tile_vb),
    .accepted    (accepted),
    .dr_valid    (dr_valid)
  );

  // STATISTICS
  logic [15:0] interval_count;
  logic [16:0] valid_frames;
  logic [35:0] total_s2;
  logic [43:0] total_s4;
  logic [43:0] total_si;

  cpr_statistics u_statistics (
    .clk            (clk_dsp),
    .reset          (dsp_reset),
    .scan_en        (scan_en),
    .interval_start (interval_start),
    .interval_end   (interval_end),
    .ended_exponent (ended_exponent),
    .accepted       (accepted),
    .tile_st        (tile_st),
    .thresholds     (thresholds),
    .auto_class     (auto_class),
    .interval_count (interval_count),
    .valid_frames   (valid_frames),
    .total_s2       (total_s2),
    .total_s4       (total_s4),
    .total_si       (total_si)
  );

  // STATUS CROSSING
  logic [163:0] live_status;

  assign live_status = {total_si, total_s4, total_s2, valid_frames, interval_count,
                        accept_open, auto_class, active_class};

  // A configuration arrives after either side has been reset, and sending the status again then
  // refreshes APB status registers that a reset cleared while the live status stayed the same.
  cpr_status_cdc #(
    .WIDTH (164)
  ) u_status_cdc (
    .clk_dsp     (clk_dsp),
    .dsp_reset   (dsp_reset),
    .live_status (live_status),
    .refresh     (config_loaded),
    .ready       (ready),
    .pclk        (pclk),
    .pclk_reset  (pclk_reset),
    .status      (status),
    .ready_seen  (ready_seen),
    .scan_en     (scan_en)
  );

endmodule
