// Reference model of isabela-cpr: the control and sixteen tile models in folded order.
module isabela_cpr_model #(parameter int BLOCK_SYMBOLS = 4) (
  input  logic          clk_dsp,
  input  logic          rst_dsp_n,
  input  logic          pclk,
  input  logic          presetn,
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,
  input  logic          eq_valid,
  input  logic [4095:0] eq_data,
  output logic          dr_valid,
  output logic [383:0]  dr_phase,
  input  logic          scan_en,
  input  logic [9:0]    scan_in,
  output logic [9:0]    scan_out,
  output logic          model_defined
);

  // TILE NETS BY PHYSICAL SLOT
  logic [15:0][91:0] eb_t0_in;
  logic [15:0][91:0] eb_t1_in;
  logic [15:0][91:0] eb_t0_out;
  logic [15:0][91:0] eb_t1_out;
  logic [15:0][91:0] wb_t0_in;
  logic [15:0][91:0] wb_t1_in;
  logic [15:0][91:0] wb_t0_out;
  logic [15:0][91:0] wb_t1_out;
  logic [15:0][29:0] dq_eb_in;
  logic [15:0][29:0] dq_eb_out;
  logic [15:0][29:0] dq_wb_in;
  logic [15:0][29:0] dq_wb_out;
  logic [15:0][15:0] vb_in;
  logic [15:0][15:0] vb_out;
  logic [15:0][50:0] bc_in;
  logic [15:0][50:0] bc_out;
  logic [15:0][31:0] st_in;
  logic [15:0][31:0] st_out;
  logic [15:0][3:0]  pos_in;
  logic [15:0][3:0]  pos_out;
  logic [15:0]       rst_in_n;
  logic [15:0]       rst_out_n;
  logic [15:0]       scan_en_in;
  logic [15:0]       scan_en_out;
  logic [15:0][7:0]  scan_chain_in;
  logic [15:0][7:0]  scan_chain_out;
  logic [15:0]       tile_defined;

  logic [15:0]       control_vb;
  logic [50:0]       control_bc;
  logic              control_rst_n;
  logic              control_scan_en;

  // CONTROL
  cpr_control_model u_control (
    .clk_dsp      (clk_dsp),
    .rst_dsp_n    (rst_dsp_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .eq_valid     (eq_valid),
    .dr_valid     (dr_valid),
    .scan_en      (scan_en),
    .scan_in      (scan_in[9:8]),
    .scan_out     (scan_out[9:8]),
    .tile_vb      (control_vb),
    .tile_bc      (control_bc),
    .tile_rst_n   (control_rst_n),
    .tile_scan_en (control_scan_en),
    .tile_st      (st_out[0])
  );

  // WEST END
  assign eb_t0_in[0] = wb_t0_out[0];
  assign eb_t1_in[0] = wb_t1_out[0];
  assign dq_eb_in[0] = '0;
  assign pos_in[0] = '0;
  assign vb_in[0] = control_vb;
  assign bc_in[0] = control_bc;
  assign rst_in_n[0] = control_rst_n;
  assign scan_en_in[0] = control_scan_en;
  assign scan_chain_in[0] = scan_in[7:0];

  // EAST END
  assign wb_t0_in[15] = eb_t0_out[15];
  assign wb_t1_in[15] = eb_t1_out[15];
  assign dq_wb_in[15] = '0;
  assign st_in[15] = '0;
  assign scan_out[7:0] = scan_chain_out[15];

  // ABUTMENT
  for (genvar p = 1; p < 16; p++) begin : g_abut
    assign eb_t0_in[p] = eb_t0_out[p-1];
    assign eb_t1_in[p] = eb_t1_out[p-1];
    assign wb_t0_in[p-1] = wb_t0_out[p];
    assign wb_t1_in[p-1] = wb_t1_out[p];
    assign dq_eb_in[p] = dq_eb_out[p-1];
    assign dq_wb_in[p-1] = dq_wb_out[p];
    assign vb_in[p] = vb_out[p-1];
    assign bc_in[p] = bc_out[p-1];
    assign st_in[p-1] = st_out[p];
    assign pos_in[p] = pos_out[p-1];
    assign rst_in_n[p] = rst_out_n[p-1];
    assign scan_en_in[p] = scan_en_out[p-1];
    assign scan_chain_in[p] = scan_chain_out[p-1];
  end

  // TILES

  cpr_tile_model #(.BLOCK_SYMBOLS(BLOCK_SYMBOLS)) u_tile_00 (
    .clk_dsp           (clk_dsp),
    .sym_data          (eq_data[255:0]),
    .phase_data        (dr_phase[23:0]),
    .eb_t0_in          (eb_t0_in[0]),
    .eb_t1_in          (eb_t1_in[0]),
    .eb_t0_out         (eb_t0_out[0]),
    .eb_t1_out         (eb_t1_out[0]),
    .wb_t0_in          (wb_t0_in[0]),
    .wb_t1_in          (wb_t1_in[0]),
    .wb_t0_out         (wb_t0_out[0]),
    .wb_t1_out         (wb_t1_out[0]),
    .dq_eb_in          (dq_eb_in[0]),
    .dq_eb_out         (dq_eb_out[0]),
    .dq_wb_in          (dq_wb_in[0]),
    .dq_wb_out         (dq_wb_out[0]),
    .vb_in             (vb_in[0]),
    .vb_out            (vb_out[0]),
    .bc_in             (bc_in[0]),
    .bc_out            (bc_out[0]),
    .st_in             (st_in[0]),
    .st_out            (st_out[0]),
    .pos_in            (pos_in[0]),
    .pos_out           (pos_out[0]),
    .rst_in_n          (rst_in_n[0]),
    .rst_out_n         (rst_out_n[0]),
    .scan_en_in        (scan_en_in[0]),
    .scan_en_out       (scan_en_out[0]),
    .scan_in           (scan_chain_in[0]),
    .scan_out          (scan_chain_out[0]),
    .model_frame_count (),
    .model_defined     (tile_defined[0])
  );

  cpr_tile_model #(.BLOCK_SYMBOLS(BLOCK_SYMBOLS)) u_tile_01 (
    .clk_dsp           (clk_dsp),
    .sym_data          (eq_data[4095:3840]),
    .phase_data        (dr_phase[383:360]),
    .eb_t0_in          (eb_t0_in[1]),
    .eb_t1_in          (eb_t1_in[1]),
    .eb_t0_out         (eb_t0_out[1]),
    .eb_t1_out         (eb_t1_out[1]),
    .wb_t0_in          (wb_t0_in[1]),
    .wb_t1_in          (wb_t1_in[1]),
    .wb_t0_out         (wb_t0_out[1]),
    .wb_t1_out         (wb_t1_out[1]),
    .dq_eb_in          (dq_eb_in[1]),
    .dq_eb_out         (dq_eb_out[1]),
    .dq_wb_in          (dq_wb_in[1]),
    .dq_wb_out         (dq_wb_out[1]),
    .vb_in             (vb_in[1]),
    .vb_out            (vb_out[1]),
    .bc_in             (bc_in[1]),
    .bc_out            (bc_out[1]),
    .st_in             (st_in[1]),
    .st_out            (st_out[1]),
    .pos_in            (pos_in[1]),
    .pos_out           (pos_out[1]),
    .rst_in_n          (rst_in_n[1]),
    .rst_out_n         (rst_out_n[1]),
    .scan_en_in        (scan_en_in[1]),
    .scan_en_out       (scan_en_out[1]),
    .scan_in           (scan_chain_in[1]),
    .scan_out          (scan_chain_out[1]),
    .model_frame_count (),
    .model_defined     (tile_defined[1])
  );

  cpr_tile_model #(.BLOCK_SYMBOLS(BLOCK_SYMBOLS)) u_tile_02 (
    .clk_dsp           (clk_dsp),
    .sym_data          (eq_data[511:256]),
    .phase_data        (dr_phase[47:24]),
    .eb_t0_in          (eb_t0_in[2]),
    .eb_t1_in          (eb_t1_in[2]),
    .eb_t0_out         (eb_t0_out[2]),
    .eb_t1_out         (eb_t1_out[2]),
    .wb_t0_in          (wb_t0_in[2]),
    .wb_t1_in          (wb_t1_in[2]),
    .wb_t0_out         (wb_t0_out[2]),
    .wb_t1_out         (wb_t1_out[2]),
    .dq_eb_in          (dq_eb_in[2]),
    .dq_eb_out         (dq_eb_out[2]),
    .dq_wb_in          (dq_wb_in[2]),
    .dq_wb_out         (dq_wb_out[2]),
    .vb_in             (vb_in[2]),
    .vb_out            (vb_out[2]),
    .bc_in             (bc_in[2]),
    .bc_out            (bc_out[2]),
    .st_in             (st_in[2]),
    .st_out            (st_out[2]),
    .pos_in            (pos_in[2]),
    .pos_out           (pos_out[2]),
    .rst_in_n          (rst_in_n[2]),
    .rst_out_n         (rst_out_n[2]),
    .scan_en_in        (scan_en_in[2]),
    .scan_en_out       (scan_en_out[2]),
    .scan_in           (scan_chain_in[2]),
    .scan_out          (scan_chain_out[2]),
    .model_frame_count (),
    .model_defined     (tile_defined[2])
  );

  cpr_tile_model #(.BLOCK_SYMBOLS(BLOCK_SYMBOLS)) u_tile_03 (
    .clk_dsp           (clk_dsp),
    .sym_data          (eq_data[3839:3584]),
    .phase_data        (dr_phase[359:336]),
    .eb_t0_in          (eb_t0_in[3]),
    .eb_t1_in          (eb_t1_in[3]),
    .eb_t0_out         (eb_t0_out[3]),
    .eb_t1_out         (eb_t1_out[3]),
    .wb_t0_in          (wb_t0_in[3]),
    .wb_t1_in          (wb_t1_in[3]),
    .wb_t0_out         (wb_t0_out[3]),
    .wb_t1_out         (wb_t1_out[3]),
    .dq_eb_in          (dq_eb_in[3]),
    .dq_eb_out         (dq_eb_out[3]),
    .dq_wb_in          (dq_wb_in[3]),
    .dq_wb_out         (dq_wb_out[3]),
    .vb_in             (vb_in[3]),
    .vb_out            (vb_out[3]),
    .bc_in             (bc_in[3]),
    .bc_out            (bc_out[3]),
    .st_in             (st_in[3]),
    .st_out            (st_out[3]),
    .pos_in            (pos_in[3]),
    .pos_out           (pos_out[3]),
    .rst_in_n          (rst_in_n[3]),
    .rst_out_n         (rst_out_n[3]),
    .scan_en_in        (scan_en_in[3]),
    .scan_en_out       (scan_en_out[3]),
    .scan_in           (scan_chain_in[3]),
    .scan_out          (scan_chain_out[3]),
    .model_frame_count (),
    .model_defined     (tile_defined[3])
  );

  cpr_tile_model #(.BLOCK_SYMBOLS(BLOCK_SYMBOLS)) u_tile_04 (
    .clk_dsp           (clk_dsp),
    .sym_data          (eq_data[767:512]),
    .phase_data        (dr_phase[71:48]),
    .eb_t0_in          (eb_t0_in[4]),
    .eb_t1_in          (eb_t1_in[4]),
    .eb_t0_out         (eb_t0_out[4]),
    .eb_t1_out         (eb_t1_out[4]),
    .wb_t0_in          (wb_t0_in[4]),
    .wb_t1_in          (wb_t1_in[4]),
    .wb_t0_out         (wb_t0_out[4]),
    .wb_t1_out         (wb_t1_out[4]),
    .dq_eb_in          (dq_eb_in[4]),
    .dq_eb_out         (dq_eb_out[4]),
    .dq_wb_in          (dq_wb_in[4]),
    .dq_wb_out         (dq_wb_out[4]),
    .vb_in             (vb_in[4]),
    .vb_out            (vb_out[4]),
    .bc_in             (bc_in[4]),
    .bc_out            (bc_out[4]),
    .st_in             (st_in[4]),
    .st_out            (st_out[4]),
    .pos_in            (pos_in[4]),
    .pos_out           (pos_out[4]),
    .rst_in_n          (rst_in_n[4]),
    .rst_out_n         (rst_out_n[4]),
    .scan_en_in        (scan_en_in[4]),
    .scan_en_out       (scan_en_out[4]),
    .scan_in           (scan_chain_in[4]),
    .scan_out          (scan_chain_out[4]),
    .model_frame_count (),
    .model_defined     (tile_defined[4])
  );

  cpr_tile_model #(.BLOCK_SYMBOLS(BLOCK_SYMBOLS)) u_tile_05 (
    .clk_dsp           (clk_dsp),
    .sym_data          (eq_data[3583:3328]),
    .phase_data        (dr_phase[335:312]),
    .eb_t0_in          (eb_t0_in[5]),
    .eb_t1_in          (eb_t1_in[5]),
    .eb_t0_out         (eb_t0_out[5]),
    .eb_t1_out         (eb_t1_out[5]),
    .wb_t0_in          (wb_t0_in[5]),
    .wb_t1_in          (wb_t1_in[5]),
    .wb_t0_out         (wb_t0_out[5]),
    .wb_t1_out         (wb_t1_out[5]),
    .dq_eb_in          (dq_eb_in[5]),
    .dq_eb_out         (dq_eb_out[5]),
    .dq_wb_in          (dq_wb_in[5]),
    .dq_wb_out         (dq_wb_out[5]),
    .vb_in             (vb_in[5]),
    .vb_out            (vb_out[5]),
    .bc_in             (bc_in[5]),
    .bc_out            (bc_out[5]),
    .st_in             (st_in[5]),
    .st_out            (st_out[5]),
    .pos_in            (pos_in[5]),
    .pos_out           (pos_out[5]),
    .rst_in_n          (rst_in_n[5]),
    .rst_out_n         (rst_out_n[5]),
    .scan_en_in        (scan_en_in[5]),
    .scan_en_out       (scan_en_out[5]),
    .scan_in           (scan_chain_in[5]),
    .scan_out          (scan_chain_out[5]),
    .model_frame_count (),
    .model_defined     (tile_defined[5])
  );

  cpr_tile_model #(.BLOCK_SYMBOLS(BLOCK_SYMBOLS)) u_tile_06 (
    .clk_dsp           (clk_dsp),
    .sym_data          (eq_data[1023:768]),
    .phase_data        (dr_phase[95:72]),
    .eb_t0_in          (eb_t0_in[6]),
    .eb_t1_in          (eb_t1_in[6]),
    .eb_t0_out         (eb_t0_out[6]),
    .eb_t1_out         (eb_t1_out[6]),
    .wb_t0_in          (wb_t0_in[6]),
    .wb_t1_in          (wb_t1_in[6]),
    .wb_t0_out         (wb_t0_out[6]),
    .wb_t1_out         (wb_t1_out[6]),
    .dq_eb_in          (dq_eb_in[6]),
    .dq_eb_out         (dq_eb_out[6]),
    .dq_wb_in          (dq_wb_in[6]),
    .dq_wb_out         (dq_wb_out[6]),
    .vb_in             (vb_in[6]),
    .vb_out            (vb_out[6]),
    .bc_in             (bc_in[6]),
    .bc_out            (bc_out[6]),
    .st_in             (st_in[6]),
    .st_out            (st_out[6]),
    .pos_in            (pos_in[6]),
    .pos_out           (pos_out[6]),
    .rst_in_n          (rst_in_n[6]),
    .rst_out_n         (rst_out_n[6]),
    .scan_en_in        (scan_en_in[6]),
    .scan_en_out       (scan_en_out[6]),
    .scan_in           (scan_chain_in[6]),
    .scan_out          (scan_chain_out[6]),
    .model_frame_count (),
    .model_defined     (tile_defined[6])
  );

  cpr_tile_model #(.BLOCK_SYMBOLS(BLOCK_SYMBOLS)) u_tile_07 (
    .clk_dsp           (clk_dsp),
    .sym_data          (eq_data[3327:3072]),
    .phase_data        (dr_phase[311:288]),
    .eb_t0_in          (eb_t0_in[7]),
    .eb_t1_in          (eb_t1_in[7]),
    .eb_t0_out         (eb_t0_out[7]),
    .eb_t1_out         (eb_t1_out[7]),
    .wb_t0_in          (wb_t0_in[7]),
    .wb_t1_in          (wb_t1_in[7]),
    .wb_t0_out         (wb_t0_out[7]),
    .wb_t1_out         (wb_t1_out[7]),
    .dq_eb_in          (dq_eb_in[7]),
    .dq_eb_out         (dq_eb_out[7]),
    .dq_wb_in          (dq_wb_in[7]),
    .dq_wb_out         (dq_wb_out[7]),
    .vb_in             (vb_in[7]),
    .vb_out            (vb_out[7]),
    .bc_in             (bc_in[7]),
    .bc_out            (bc_out[7]),
    .st_in             (st_in[7]),
    .st_out            (st_out[7]),
    .pos_in            (pos_in[7]),
    .pos_out           (pos_out[7]),
    .rst_in_n          (rst_in_n[7]),
    .rst_out_n         (rst_out_n[7]),
    .scan_en_in        (scan_en_in[7]),
    .scan_en_out       (scan_en_out[7]),
    .scan_in           (scan_chain_in[7]),
    .scan_out          (scan_chain_out[7]),
    .model_frame_count (),
    .model_defined     (tile_defined[7])
  );

  cpr_tile_model #(.BLOCK_SYMBOLS(BLOCK_SYMBOLS)) u_tile_08 (
    .clk_dsp           (clk_dsp),
    .sym_data          (eq_data[1279:1024]),
    .phase_data        (dr_phase[119:96]),
    .eb_t0_in          (eb_t0_in[8]),
    .eb_t1_in          (eb_t1_in[8]),
    .eb_t0_out         (eb_t0_out[8]),
    .eb_t1_out         (eb_t1_out[8]),
    .wb_t0_in          (wb_t0_in[8]),
    .wb_t1_in          (wb_t1_in[8]),
    .wb_t0_out         (wb_t0_out[8]),
    .wb_t1_out         (wb_t1_out[8]),
    .dq_eb_in          (dq_eb_in[8]),
    .dq_eb_out         (dq_eb_out[8]),
    .dq_wb_in          (dq_wb_in[8]),
    .dq_wb_out         (dq_wb_out[8]),
    .vb_in             (vb_in[8]),
    .vb_out            (vb_out[8]),
    .bc_in             (bc_in[8]),
    .bc_out            (bc_out[8]),
    .st_in             (st_in[8]),
    .st_out            (st_out[8]),
    .pos_in            (pos_in[8]),
    .pos_out           (pos_out[8]),
    .rst_in_n          (rst_in_n[8]),
    .rst_out_n         (rst_out_n[8]),
    .scan_en_in        (scan_en_in[8]),
    .scan_en_out       (scan_en_out[8]),
    .scan_in           (scan_chain_in[8]),
    .scan_out          (scan_chain_out[8]),
    .model_frame_count (),
    .model_defined     (tile_defined[8])
  );

  cpr_tile_model #(.BLOCK_SYMBOLS(BLOCK_SYMBOLS)) u_tile_09 (
    .clk_dsp           (clk_dsp),
    .sym_data          (eq_data[3071:2816]),
    .phase_data        (dr_phase[287:264]),
    .eb_t0_in          (eb_t0_in[9]),
    .eb_t1_in          (eb_t1_in[9]),
    .eb_t0_out         (eb_t0_out[9]),
    .eb_t1_out         (eb_t1_out[9]),
    .wb_t0_in          (wb_t0_in[9]),
    .wb_t1_in          (wb_t1_in[9]),
    .wb_t0_out         (wb_t0_out[9]),
    .wb_t1_out         (wb_t1_out[9]),
    .dq_eb_in          (dq_eb_in[9]),
    .dq_eb_out         (dq_eb_out[9]),
    .dq_wb_in          (dq_wb_in[9]),
    .dq_wb_out         (dq_wb_out[9]),
    .vb_in             (vb_in[9]),
    .vb_out            (vb_out[9]),
    .bc_in             (bc_in[9]),
    .bc_out            (bc_out[9]),
    .st_in             (st_in[9]),
    .st_out            (st_out[9]),
    .pos_in            (pos_in[9]),
    .pos_out           (pos_out[9]),
    .rst_in_n          (rst_in_n[9]),
    .rst_out_n         (rst_out_n[9]),
    .scan_en_in        (scan_en_in[9]),
    .scan_en_out       (scan_en_out[9]),
    .scan_in           (scan_chain_in[9]),
    .scan_out          (scan_chain_out[9]),
    .model_frame_count (),
    .model_defined     (tile_defined[9])
  );

  cpr_tile_model #(.BLOCK_SYMBOLS(BLOCK_SYMBOLS)) u_tile_10 (
    .clk_dsp           (clk_dsp),
    .sym_data          (eq_data[1535:1280]),
    .phase_data        (dr_phase[143:120]),
    .eb_t0_in          (eb_t0_in[10]),
    .eb_t1_in          (eb_t1_in[10]),
    .eb_t0_out         (eb_t0_out[10]),
    .eb_t1_out         (eb_t1_out[10]),
    .wb_t0_in          (wb_t0_in[10]),
    .wb_t1_in          (wb_t1_in[10]),
    .wb_t0_out         (wb_t0_out[10]),
    .wb_t1_out         (wb_t1_out[10]),
    .dq_eb_in          (dq_eb_in[10]),
    .dq_eb_out         (dq_eb_out[10]),
    .dq_wb_in          (dq_wb_in[10]),
    .dq_wb_out         (dq_wb_out[10]),
    .vb_in             (vb_in[10]),
    .vb_out            (vb_out[10]),
    .bc_in             (bc_in[10]),
    .bc_out            (bc_out[10]),
    .st_in             (st_in[10]),
    .st_out            (st_out[10]),
    .pos_in            (pos_in[10]),
    .pos_out           (pos_out[10]),
    .rst_in_n          (rst_in_n[10]),
    .rst_out_n         (rst_out_n[10]),
    .scan_en_in        (scan_en_in[10]),
    .scan_en_out       (scan_en_out[10]),
    .scan_in           (scan_chain_in[10]),
    .scan_out          (scan_chain_out[10]),
    .model_frame_count (),
    .model_defined     (tile_defined[10])
  );

  cpr_tile_model #(.BLOCK_SYMBOLS(BLOCK_SYMBOLS)) u_tile_11 (
    .clk_dsp           (clk_dsp),
    .sym_data          (eq_data[2815:2560]),
    .phase_data        (dr_phase[263:240]),
    .eb_t0_in          (eb_t0_in[11]),
    .eb_t1_in          (eb_t1_in[11]),
    .eb_t0_out         (eb_t0_out[11]),
    .eb_t1_out         (eb_t1_out[11]),
    .wb_t0_in          (wb_t0_in[11]),
    .wb_t1_in          (wb_t1_in[11]),
    .wb_t0_out         (wb_t0_out[11]),
    .wb_t1_out         (wb_t1_out[11]),
    .dq_eb_in          (dq_eb_in[11]),
    .dq_eb_out         (dq_eb_out[11]),
    .dq_wb_in          (dq_wb_in[11]),
    .dq_wb_out         (dq_wb_out[11]),
    .vb_in             (vb_in[11]),
    .vb_out            (vb_out[11]),
    .bc_in             (bc_in[11]),
    .bc_out            (bc_out[11]),
    .st_in             (st_in[11]),
    .st_out            (st_out[11]),
    .pos_in            (pos_in[11]),
    .pos_out           (pos_out[11]),
    .rst_in_n          (rst_in_n[11]),
    .rst_out_n         (rst_out_n[11]),
    .scan_en_in        (scan_en_in[11]),
    .scan_en_out       (scan_en_out[11]),
    .scan_in           (scan_chain_in[11]),
    .scan_out          (scan_chain_out[11]),
    .model_frame_count (),
    .model_defined     (tile_defined[11])
  );

  cpr_tile_model #(.BLOCK_SYMBOLS(BLOCK_SYMBOLS)) u_tile_12 (
    .clk_dsp           (clk_dsp),
    .sym_data          (eq_data[1791:1536]),
    .phase_data        (dr_phase[167:144]),
    .eb_t0_in          (eb_t0_in[12]),
    .eb_t1_in          (eb_t1_in[12]),
    .eb_t0_out         (eb_t0_out[12]),
    .eb_t1_out         (eb_t1_out[12]),
    .wb_t0_in          (wb_t0_in[12]),
    .wb_t1_in          (wb_t1_in[12]),
    .wb_t0_out         (wb_t0_out[12]),
    .wb_t1_out         (wb_t1_out[12]),
    .dq_eb_in          (dq_eb_in[12]),
    .dq_eb_out         (dq_eb_out[12]),
    .dq_wb_in          (dq_wb_in[12]),
    .dq_wb_out         (dq_wb_out[12]),
    .vb_in             (vb_in[12]),
    .vb_out            (vb_out[12]),
    .bc_in             (bc_in[12]),
    .bc_out            (bc_out[12]),
    .st_in             (st_in[12]),
    .st_out            (st_out[12]),
    .pos_in            (pos_in[12]),
    .pos_out           (pos_out[12]),
    .rst_in_n          (rst_in_n[12]),
    .rst_out_n         (rst_out_n[12]),
    .scan_en_in        (scan_en_in[12]),
    .scan_en_out       (scan_en_out[12]),
    .scan_in           (scan_chain_in[12]),
    .scan_out          (scan_chain_out[12]),
    .model_frame_count (),
    .model_defined     (tile_defined[12])
  );

  cpr_tile_model #(.BLOCK_SYMBOLS(BLOCK_SYMBOLS)) u_tile_13 (
    .clk_dsp           (clk_dsp),
    .sym_data          (eq_data[2559:2304]),
    .phase_data        (dr_phase[239:216]),
    .eb_t0_in          (eb_t0_in[13]),
    .eb_t1_in          (eb_t1_in[13]),
    .eb_t0_out         (eb_t0_out[13]),
    .eb_t1_out         (eb_t1_out[13]),
    .wb_t0_in          (wb_t0_in[13]),
    .wb_t1_in          (wb_t1_in[13]),
    .wb_t0_out         (wb_t0_out[13]),
    .wb_t1_out         (wb_t1_out[13]),
    .dq_eb_in          (dq_eb_in[13]),
    .dq_eb_out         (dq_eb_out[13]),
    .dq_wb_in          (dq_wb_in[13]),
    .dq_wb_out         (dq_wb_out[13]),
    .vb_in             (vb_in[13]),
    .vb_out            (vb_out[13]),
    .bc_in             (bc_in[13]),
    .bc_out            (bc_out[13]),
    .st_in             (st_in[13]),
    .st_out            (st_out[13]),
    .pos_in            (pos_in[13]),
    .pos_out           (pos_out[13]),
    .rst_in_n          (rst_in_n[13]),
    .rst_out_n         (rst_out_n[13]),
    .scan_en_in        (scan_en_in[13]),
    .scan_en_out       (scan_en_out[13]),
    .scan_in           (scan_chain_in[13]),
    .scan_out          (scan_chain_out[13]),
    .model_frame_count (),
    .model_defined     (tile_defined[13])
  );

  cpr_tile_model #(.BLOCK_SYMBOLS(BLOCK_SYMBOLS)) u_tile_14 (
    .clk_dsp           (clk_dsp),
    .sym_data          (eq_data[2047:1792]),
    .phase_data        (dr_phase[191:168]),
    .eb_t0_in          (eb_t0_in[14]),
    .eb_t1_in          (eb_t1_in[14]),
    .eb_t0_out         (eb_t0_out[14]),
    .eb_t1_out         (eb_t1_out[14]),
    .wb_t0_in          (wb_t0_in[14]),
    .wb_t1_in          (wb_t1_in[14]),
    .wb_t0_out         (wb_t0_out[14]),
    .wb_t1_out         (wb_t1_out[14]),
    .dq_eb_in          (dq_eb_in[14]),
    .dq_eb_out         (dq_eb_out[14]),
    .dq_wb_in          (dq_wb_in[14]),
    .dq_wb_out         (dq_wb_out[14]),
    .vb_in             (vb_in[14]),
    .vb_out            (vb_out[14]),
    .bc_in             (bc_in[14]),
    .bc_out            (bc_out[14]),
    .st_in             (st_in[14]),
    .st_out            (st_out[14]),
    .pos_in            (pos_in[14]),
    .pos_out           (pos_out[14]),
    .rst_in_n          (rst_in_n[14]),
    .rst_out_n         (rst_out_n[14]),
    .scan_en_in        (scan_en_in[14]),
    .scan_en_out       (scan_en_out[14]),
    .scan_in           (scan_chain_in[14]),
    .scan_out          (scan_chain_out[14]),
    .model_frame_count (),
    .model_defined     (tile_defined[14])
  );

  cpr_tile_model #(.BLOCK_SYMBOLS(BLOCK_SYMBOLS)) u_tile_15 (
    .clk_dsp           (clk_dsp),
    .sym_data          (eq_data[2303:2048]),
    .phase_data        (dr_phase[215:192]),
    .eb_t0_in          (eb_t0_in[15]),
    .eb_t1_in          (eb_t1_in[15]),
    .eb_t0_out         (eb_t0_out[15]),
    .eb_t1_out         (eb_t1_out[15]),
    .wb_t0_in          (wb_t0_in[15]),
    .wb_t1_in          (wb_t1_in[15]),
    .wb_t0_out         (wb_t0_out[15]),
    .wb_t1_out         (wb_t1_out[15]),
    .dq_eb_in          (dq_eb_in[15]),
    .dq_eb_out         (dq_eb_out[15]),
    .dq_wb_in          (dq_wb_in[15]),
    .dq_wb_out         (dq_wb_out[15]),
    .vb_in             (vb_in[15]),
    .vb_out            (vb_out[15]),
    .bc_in             (bc_in[15]),
    .bc_out            (bc_out[15]),
    .st_in             (st_in[15]),
    .st_out            (st_out[15]),
    .pos_in            (pos_in[15]),
    .pos_out           (pos_out[15]),
    .rst_in_n          (rst_in_n[15]),
    .rst_out_n         (rst_out_n[15]),
    .scan_en_in        (scan_en_in[15]),
    .scan_en_out       (scan_en_out[15]),
    .scan_in           (scan_chain_in[15]),
    .scan_out          (scan_chain_out[15]),
    .model_frame_count (),
    .model_defined     (tile_defined[15])
  );

  // DEFINED OUTPUTS
  // Tiles define their outputs from T = 24; dr_phase follows 20 cycles later, at T = 44.
  logic [4:0] defined_count;

  always_ff @(posedge clk_dsp)
    if (!(&tile_defined))
      defined_count <= '0;
    else if (defined_count != 5'd20)
      defined_count <= defined_count + 5'd1;

  assign model_defined = (&tile_defined) && defined_count == 5'd20;

endmodule
