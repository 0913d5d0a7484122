// Core view of the TSF and the now register
//
// The Gray code crosses through a two-flop synchronizer, is converted to binary in the next register and
// scaled to 32 ns units, (count * 5) >> 4, in a fourth, so now in cycle n reflects the Gray code at edge
// n - 4. The TSF reset state crosses on a synchronizer of its own.
module tse_time (
  input             clk,
  input      [21:0] tsf_gray,
  input             tsf_reset_state,
  output reg [17:0] now,
  output            tsf_seen
);

  wire [21:0] gray_sync;

  tse_sync #(
    .WIDTH (22)
  ) gray_crossing (
    .clk (clk),
    .d   (tsf_gray),
    .q   (gray_sync)
  );

  tse_sync #(
    .WIDTH (1)
  ) state_crossing (
    .clk (clk),
    .d   (tsf_reset_state),
    .q   (tsf_seen)
  );

  // Gray to binary
  reg  [21:0] gray_fold;
  reg  [21:0] count;
  integer bit_index;

  always @(*) begin
    gray_fold[21] = gray_sync[21];
    for (bit_index = 20; bit_index >= 0; bit_index = bit_index - 1)
      gray_fold[bit_index] = gray_fold[bit_index+1] ^ gray_sync[bit_index];
  end

  wire [23:0] count_times5 = {count, 2'b00} + {2'b00, count};

  always @(posedge clk) begin
    count <= gray_fold;
    now <= count_times5[21:4];
  end

endmodule
