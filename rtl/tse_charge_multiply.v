// Charge multiply, min(2^18 - 1, (count * eff) >> 10), over two cycles
//
// The first cycle forms the 14 partial products of count and eff and reduces them to a sum row and a carry
// row with six levels of carry-save adders, which are registered. The second cycle adds the two rows and
// clamps the product, shifted right by 10, to 18 bits. The caller registers the result.
module tse_charge_multiply (
  input         clk,
  input  [13:0] count,
  input  [15:0] eff,
  output [17:0] charge
);

  function [29:0] csa_sum;
    input [29:0] a;
    input [29:0] b;
    input [29:0] c;
    begin
      csa_sum = a ^ b ^ c;
    end
  endfunction

  // The product is below 2^30, so carries out of bit 29 are always zero
  function [29:0] csa_carry;
    input [29:0] a;
    input [29:0] b;
    input [29:0] c;
    begin
      csa_carry = {(a[28:0] & b[28:0]) | (a[28:0] & c[28:0]) | (b[28:0] & c[28:0]), 1'b0};
    end
  endfunction

  // Partial products
  wire [419:0] rows;

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 14; bit_index = bit_index + 1) begin : partial
      assign rows[30*bit_index +: 30] = count[bit_index] ? ({14'd0, eff} << bit_index) : 30'd0;
    end
  endgenerate

  // Level 1, 14 rows to 10
  wire [29:0] sum1a = csa_sum(rows[0 +: 30], rows[30 +: 30], rows[60 +: 30]);
  wire [29:0] carry1a = csa_carry(rows[0 +: 30], rows[30 +: 30], rows[60 +: 30]);
  wire [29:0] sum1b = csa_sum(rows[90 +: 30], rows[120 +: 30], rows[150 +: 30]);
  wire [29:0] carry1b = csa_carry(rows[90 +: 30], rows[120 +: 30], rows[150 +: 30]);
  wire [29:0] sum1c = csa_sum(rows[180 +: 30], rows[210 +: 30], rows[240 +: 30]);
  wire [29:0] carry1c = csa_carry(rows[180 +: 30], rows[210 +: 30], rows[240 +: 30]);
  wire [29:0] sum1d = csa_sum(rows[270 +: 30], rows[300 +: 30], rows[330 +: 30]);
  wire [29:0] carry1d = csa_carry(rows[270 +: 30], rows[300 +: 30], rows[330 +: 30]);

  // Level 2, 10 rows to 7
  wire [29:0] sum2a = csa_sum(sum1a, carry1a, sum1b);
  wire [29:0] carry2a = csa_carry(sum1a, carry1a, sum1b);
  wire [29:0] sum2b = csa_sum(carry1b, sum1c, carry1c);
  wire [29:0] carry2b = csa_carry(carry1b, sum1c, carry1c);
  wire [29:0] sum2c = csa_sum(sum1d, carry1d, rows[360 +: 30]);
  wire [29:0] carry2c = csa_carry(sum1d, carry1d, rows[360 +: 30]);

  // Level 3, 7 rows to 5
  wire [29:0] sum3a = csa_sum(sum2a, carry2a, sum2b);
  wire [29:0] carry3a = csa_carry(sum2a, carry2a, sum2b);
  wire [29:0] sum3b = csa_sum(carry2b, sum2c, carry2c);
  wire [29:0] carry3b = csa_carry(carry2b, sum2c, carry2c);

  // Levels 4 to 6, 5 rows to 2
  wire [29:0] sum4 = csa_sum(sum3a, carry3a, sum3b);
  wire [29:0] carry4 = csa_carry(sum3a, carry3a, sum3b);
  wire [29:0] sum5 = csa_sum(sum4, carry4, carry3b);
  wire [29:0] carry5 = csa_carry(sum4, carry4, carry3b);
  wire [29:0] sum6 = csa_sum(sum5, carry5, rows[390 +: 30]);
  wire [29:0] carry6 = csa_carry(sum5, carry5, rows[390 +: 30]);

  reg [29:0] sum_row;
  reg [29:0] carry_row;

  always @(posedge clk) begin
    sum_row <= sum6;
    carry_row <= carry6;
  end

  // Final add and clamp
  wire [29:0] product;

  tse_prefix_adder #(
    .WIDTH (30)
  ) final_add (
    .a        (sum_row),
    .b        (carry_row),
    .carry_in (1'b0),
    .sum      (product)
  );

  assign charge = (product[29:28] != 2'd0) ? 18'h3ffff : product[27:10];

endmodule
