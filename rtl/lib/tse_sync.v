// Two-flop synchronizer, one chain a bit
module tse_sync #(
  parameter WIDTH = 1
) (
  input              clk,
  input  [WIDTH-1:0] d,
  output [WIDTH-1:0] q
);

  // Plain kit flops, so that scan replacement and chain stitching pass them by.
  // Each stage inverts (QN), so two stages give the input's polarity.
  genvar index;
  generate
    for (index = 0; index < WIDTH; index = index + 1) begin : sync_bit
      wire stage1_n;

      DFFHQNx1_ASAP7_75t_R sync_stage1 (
        .CLK (clk),
        .D   (d[index]),
        .QN  (stage1_n)
      );

      DFFHQNx1_ASAP7_75t_R sync_stage2 (
        .CLK (clk),
        .D   (stage1_n),
        .QN  (q[index])
      );
    end
  endgenerate

endmodule
