// TSF domain, free-running count of tsf_clk cycles and its Gray code
//
// The reset state is set while the synchronized TSF reset is asserted. The count clears one cycle after the
// state is set and counts again from the edge after it clears. The Gray register is loaded from the next
// count at the same edge as the count, so the two always agree and the core sees one bit change at a time.
// The count is 22 bits, the fewest that now uses. It wraps at 2^22 ticks, which scale to exactly 5 * 2^18
// units of now, so now runs on through the wrap and the Gray code still changes one bit there.
module tse_tsf (
  input             tsf_clk,
  input             tsf_rst_n,
  input             test_mode,
  output reg [21:0] tsf_gray,
  output reg        tsf_reset_state
);

  wire tsf_rst_n_sync;

  tse_reset_sync reset_sync (
    .clk        (tsf_clk),
    .rst_n      (tsf_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (tsf_rst_n_sync)
  );

  reg  [21:0] count;
  wire [21:0] count_next = tsf_reset_state ? 22'd0 : count + 22'd1;

  always @(posedge tsf_clk) begin
    tsf_reset_state <= ~tsf_rst_n_sync;
    count <= count_next;
    tsf_gray <= count_next ^ {1'b0, count_next[21:1]};
  end

endmodule
