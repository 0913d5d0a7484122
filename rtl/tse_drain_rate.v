// Drain rate of one link, R = min(65535, floor(B * 1024 / Y)), kept as it was when Y is 0
//
// In every cycle of phase 0 the rate of the last sample is loaded and the backlog and bytes in flight of this
// cycle are sampled. Each later cycle, and the next cycle of phase 0, finds two quotient bits by restoring
// division in radix 4, so the sixteen bits take eight cycles. As in the airtime divider, the quotient saturates
// exactly when B >> 6 is at least Y, and otherwise B >> 6 is a valid first remainder. A divisor of 2^28 or more
// exceeds every dividend, so the rate is then 0 and the steps need only 28 bits of it. An empty link keeps its
// last rate, 256 after reset as the reset eff, so that its next drains and moves in have a price.
module tse_drain_rate (
  input             clk,
  input             rst_n_core,
  input             sample,
  input      [17:0] backlog,
  input      [29:0] bytes_in_flight,
  output reg [15:0] rate
);

  reg [27:0] remainder_q;
  reg [15:0] work_q;
  reg [27:0] divisor_q;
  reg        saturate_q;
  reg        empty_q;
  reg        wide_q;

  // Trials x - d, x - 2d and x - 3d of the shifted remainder x
  // Chaining two restoring steps would put two 29-bit carry trees in one cycle, so the three trials that both
  // steps can need are formed side by side, x - 3d through one carry-save row. The remainder stays below the
  // divisor d, so x is below 4d and every trial lies within plus or minus 2^30, with bit 30 as its sign.
  wire [30:0] shifted = {1'b0, remainder_q, work_q[15:14]};
  wire [30:0] divisor_once = {3'b000, divisor_q};
  wire [30:0] divisor_twice = {2'b00, divisor_q, 1'b0};
  wire [30:0] trial_sum = shifted ^ ~divisor_once ^ ~divisor_twice;
  wire [29:0] trial_carry = (shifted[29:0] & ~divisor_once[29:0]) | (shifted[29:0] & ~divisor_twice[29:0])
                           | (~divisor_once[29:0] & ~divisor_twice[29:0]);

  // A chosen trial is the new remainder, below 2^28, so bits 29 and 28 of the trials are never read
  /* verilator lint_off UNUSEDSIGNAL */
  wire [30:0] minus_once;
  wire [30:0] minus_twice;
  wire [30:0] minus_thrice;
  /* verilator lint_on UNUSEDSIGNAL */

  tse_prefix_adder #(
    .WIDTH (31)
  ) once_subtract (
    .a        (shifted),
    .b        (~divisor_once),
    .carry_in (1'b1),
    .sum      (minus_once)
  );

  tse_prefix_adder #(
    .WIDTH (31)
  ) twice_subtract (
    .a        (shifted),
    .b        (~divisor_twice),
    .carry_in (1'b1),
    .sum      (minus_twice)
  );

  tse_prefix_adder #(
    .WIDTH (31)
  ) thrice_subtract (
    .a        (trial_sum),
    .b        ({trial_carry[29:0], 1'b1}),
    .carry_in (1'b1),
    .sum      (minus_thrice)
  );

  // Quotient digit and remainder
  wire        fits_once = ~minus_once[30];
  wire        fits_twice = ~minus_twice[30];
  wire        fits_thrice = ~minus_thrice[30];
  wire [1:0]  digit = {fits_twice, fits_thrice | (fits_once & ~fits_twice)};
  reg  [27:0] remainder_next;

  always @(*) begin
    case (digit)
      2'd3:    remainder_next = minus_thrice[27:0];
      2'd2:    remainder_next = minus_twice[27:0];
      2'd1:    remainder_next = minus_once[27:0];
      default: remainder_next = shifted[27:0];
    endcase
  end

  // The work register shifts dividend bits out at the top and quotient bits in at the bottom
  wire [15:0] quotient = {work_q[13:0], digit};

  // Sample and result
  always @(posedge clk) begin
    if (!rst_n_core) begin
      rate <= 16'd256;
      saturate_q <= 1'b0;
      empty_q <= 1'b1;
      wide_q <= 1'b0;
    end else if (sample) begin
      if (empty_q)
        rate <= rate;
      else if (wide_q)
        rate <= 16'd0;
      else if (saturate_q)
        rate <= 16'hffff;
      else
        rate <= quotient;
      saturate_q <= {18'd0, backlog[17:6]} >= bytes_in_flight;
      empty_q <= bytes_in_flight == 30'd0;
      wide_q <= bytes_in_flight[29:28] != 2'd0;
    end
  end

  always @(posedge clk) begin
    if (sample) begin
      remainder_q <= {16'd0, backlog[17:6]};
      work_q <= {backlog[5:0], 10'd0};
      divisor_q <= bytes_in_flight[27:0];
    end else begin
      remainder_q <= remainder_next;
      work_q <= quotient;
    end
  end

endmodule
