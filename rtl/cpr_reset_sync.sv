// Reset synchronizer: asynchronous assertion, release after two clock edges.
module cpr_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  output logic sync_reset_n
);

  logic stage1_n;
  logic stage2_n;

  // QN outputs, so each stage stores the inverse and RESETN clears Q to 0
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (async_reset_n),
    .SETN   (1'b1),
    .QN     (stage1_n)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK    (clk),
    .D      (~stage1_n),
    .RESETN (async_reset_n),
    .SETN   (1'b1),
    .QN     (stage2_n)
  );

  assign sync_reset_n = ~stage2_n;

endmodule
