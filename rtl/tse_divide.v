// Airtime-per-byte sample, min(65535, (airtime << 10) / bytes), in eight stages
//
// The quotient saturates exactly when airtime >> 6 is at least bytes, which the first stage decides by one
// compare. Otherwise airtime >> 6 is a valid first remainder, and each stage runs two steps of restoring
// division on it, so the sixteen quotient bits are ready eight cycles after the inputs. The divisor travels
// with the remainder and is given back beside the quotient.
module tse_divide (
  input         clk,
  input  [12:0] airtime,
  input  [13:0] bytes,
  output [15:0] quotient,
  output [13:0] divisor
);

  localparam STAGES = 8;

  // Stage chains, index 0 is the input
  wire [14*(STAGES+1)-1:0] remainder_chain;
  wire [16*(STAGES+1)-1:0] work_chain;
  wire [14*(STAGES+1)-1:0] divisor_chain;
  wire [STAGES:0]          saturate_chain;

  assign remainder_chain[13:0] = {7'd0, airtime[12:6]};
  assign work_chain[15:0] = {airtime[5:0], 10'd0};
  assign divisor_chain[13:0] = bytes;
  assign saturate_chain[0] = {7'd0, airtime[12:6]} >= bytes;

  genvar stage;
  generate
    for (stage = 0; stage < STAGES; stage = stage + 1) begin : step
      wire [13:0] remainder_in = remainder_chain[14*stage +: 14];
      wire [15:0] work_in = work_chain[16*stage +: 16];
      wire [13:0] divisor_in = divisor_chain[14*stage +: 14];

      // Two restoring steps, each keeping the trial difference when it is not negative
      wire [15:0] first_trial;
      wire [15:0] second_trial;

      tse_prefix_adder #(
        .WIDTH (16)
      ) first_subtract (
        .a        ({1'b0, remainder_in, work_in[15]}),
        .b        (~{2'b00, divisor_in}),
        .carry_in (1'b1),
        .sum      (first_trial)
      );

      wire        first_bit = ~first_trial[15];
      wire [13:0] first_remainder = first_bit ? first_trial[13:0] : {remainder_in[12:0], work_in[15]};

      tse_prefix_adder #(
        .WIDTH (16)
      ) second_subtract (
        .a        ({1'b0, first_remainder, work_in[14]}),
        .b        (~{2'b00, divisor_in}),
        .carry_in (1'b1),
        .sum      (second_trial)
      );

      wire        second_bit = ~second_trial[15];
      wire [13:0] second_remainder = second_bit ? second_trial[13:0] : {first_remainder[12:0], work_in[14]};

      reg [13:0] remainder_q;
      reg [15:0] work_q;
      reg [13:0] divisor_q;
      reg        saturate_q;

      // The work register shifts dividend bits out at the top and quotient bits in at the bottom
      always @(posedge clk) begin
        remainder_q <= second_remainder;
        work_q <= {work_in[13:0], first_bit, second_bit};
        divisor_q <= divisor_in;
        saturate_q <= saturate_chain[stage];
      end

      assign remainder_chain[14*(stage+1) +: 14] = remainder_q;
      assign work_chain[16*(stage+1) +: 16] = work_q;
      assign divisor_chain[14*(stage+1) +: 14] = divisor_q;
      assign saturate_chain[stage+1] = saturate_q;
    end
  endgenerate

  assign quotient = saturate_chain[STAGES] ? 16'hffff : work_chain[16*STAGES +: 16];
  assign divisor = divisor_chain[14*STAGES +: 14];

endmodule
