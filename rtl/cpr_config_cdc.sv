// Configuration crossing from pclk to clk_dsp as held data and a request toggle.
module cpr_config_cdc #(
  parameter int                WIDTH   = 358,
  parameter logic [WIDTH-1:0]  DEFAULT = '0
) (
  input  logic             pclk,
  input  logic             pclk_reset,
  input  logic [WIDTH-1:0] config_value,     // APB registers
  input  logic             config_written,

  input  logic             clk_dsp,
  input  logic             dsp_reset,
  output logic [WIDTH-1:0] config_copy,
  output logic             configured,
  output logic             config_loaded,    // pulse in the cycle after a copy
  input  logic             scan_en
);

  logic             cfg_req;
  logic [WIDTH-1:0] cfg_held;
  logic             cfg_ack;
  logic             need_cfg;

  // PCLK SIDE
  logic ack_seen;
  logic need_seen;
  logic dirty;
  logic send;
  logic held_clk;

  cpr_sync u_ack_sync (
    .clk      (pclk),
    .reset    (pclk_reset),
    .data_in  (cfg_ack),
    .data_out (ack_seen)
  );

  cpr_sync u_need_sync (
    .clk      (pclk),
    .reset    (pclk_reset),
    .data_in  (need_cfg),
    .data_out (need_seen)
  );

  assign send = dirty && (cfg_req == ack_seen);

  always_ff @(posedge pclk) begin
    if (pclk_reset) begin
      dirty   <= 1'b1;
      cfg_req <= 1'b0;
    end else begin
      if (send) begin
        cfg_req <= !cfg_req;
      end
      dirty <= (dirty && !send) || config_written || need_seen;
    end
  end

  cpr_clock_gate u_held_gate (
    .clk         (pclk),
    .enable      (send || pclk_reset),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (pclk_reset) begin
      cfg_held <= DEFAULT;
    end else begin
      cfg_held <= config_value;
    end
  end

  // CLK_DSP SIDE
  logic req_seen;
  logic take;
  logic copy_clk;

  cpr_sync u_req_sync (
    .clk      (clk_dsp),
    .reset    (dsp_reset),
    .data_in  (cfg_req),
    .data_out (req_seen)
  );

  assign take = (req_seen != cfg_ack);

  always_ff @(posedge clk_dsp) begin
    if (dsp_reset) begin
      cfg_ack       <= 1'b0;
      configured    <= 1'b0;
      need_cfg      <= 1'b1;
      config_loaded <= 1'b0;
    end else begin
      if (take) begin
        cfg_ack    <= req_seen;
        configured <= 1'b1;
        need_cfg   <= 1'b0;
      end
      config_loaded <= take;
    end
  end

  cpr_clock_gate u_copy_gate (
    .clk         (clk_dsp),
    .enable      (take || dsp_reset),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (dsp_reset) begin
      config_copy <= DEFAULT;
    end else begin
      config_copy <= cfg_held;
    end
  end

endmodule
