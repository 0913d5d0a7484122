// Reset synchronizer, asserted asynchronously and released on the second clock edge
module tse_reset_sync (
  input  clk,
  input  rst_n,
  input  test_mode,
  output sync_rst_n
);

  wire stage1_n;
  wire stage2_n;

  // Stage 1 is cleared by RESETN (QN high in reset) and stage 2 by SETN (QN low in reset).
  // Each stage inverts, so the pair needs no inverter between them.
  DFFASRHQNx1_ASAP7_75t_R reset_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (stage1_n)
  );

  DFFASRHQNx1_ASAP7_75t_R reset_stage2 (
    .CLK    (clk),
    .D      (stage1_n),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (stage2_n)
  );

  // In test mode the tester drives the reset directly
  assign sync_rst_n = test_mode ? rst_n : stage2_n;

endmodule
