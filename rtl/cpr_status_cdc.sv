// Status crossing from clk_dsp to pclk as held data and a request toggle, and the ready bit.
module cpr_status_cdc #(
  parameter int WIDTH = 164
) (
  input  logic             clk_dsp,
  input  logic             dsp_reset,
  input  logic [WIDTH-1:0] live_status,
  input  logic             refresh,          // send once more even if unchanged
  input  logic             ready,

  input  logic             pclk,
  input  logic             pclk_reset,
  output logic [WIDTH-1:0] status,
  output logic             ready_seen,
  input  logic             scan_en
);

  logic             sts_req;
  logic [WIDTH-1:0] sts_held;
  logic             sts_ack;
  logic             ready_held;

  // CLK_DSP SIDE
  logic ack_seen;
  logic refresh_pending;
  logic send;
  logic held_clk;

  cpr_sync u_ack_sync (
    .clk      (clk_dsp),
    .reset    (dsp_reset),
    .data_in  (sts_ack),
    .data_out (ack_seen)
  );

  assign send = ((live_status != sts_held) || refresh_pending) && (sts_req == ack_seen);

  always_ff @(posedge clk_dsp) begin
    if (dsp_reset) begin
      sts_req         <= 1'b0;
      refresh_pending <= 1'b0;
      ready_held      <= 1'b0;
    end else begin
      if (send) begin
        sts_req <= !sts_req;
      end
      refresh_pending <= (refresh_pending && !send) || refresh;
      ready_held      <= ready;
    end
  end

  // The held copy keeps its value through a reset of clk_dsp, so that the reset status differs from it
  // and is sent to the APB side.
  cpr_clock_gate u_held_gate (
    .clk         (clk_dsp),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    sts_held <= live_status;
  end

  // PCLK SIDE
  logic req_seen;
  logic take;
  logic status_clk;

  cpr_sync u_req_sync (
    .clk      (pclk),
    .reset    (pclk_reset),
    .data_in  (sts_req),
    .data_out (req_seen)
  );

  cpr_sync u_ready_sync (
    .clk      (pclk),
    .reset    (pclk_reset),
    .data_in  (ready_held),
    .data_out (ready_seen)
  );

  assign take = (req_seen != sts_ack);

  always_ff @(posedge pclk) begin
    if (pclk_reset) begin
      sts_ack <= 1'b0;
    end else if (take) begin
      sts_ack <= req_seen;
    end
  end

  cpr_clock_gate u_status_gate (
    .clk         (pclk),
    .enable      (take || pclk_reset),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (pclk_reset) begin
      status <= '0;
    end else begin
      status <= sts_held;
    end
  end

endmodule
