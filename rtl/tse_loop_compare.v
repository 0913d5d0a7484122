// Pairwise compare of the three link predictions, base[k] + C[k]
//
// For each pair i < j the difference base[j] + C[j] - base[i] - C[i] is compressed from four operands to a
// named sum and carry vector by two carry-save levels, with the +2 of the two negations placed in the free
// low carry bits. Only the sign of the 21-bit difference is needed, so a 20-bit carry tree and two XORs
// finish each compare. The module and each sign are kept through synthesis, so that the sum and carry nets stay
// the only way from the operands to the signs and a later carry-save level can be put between them.
(* keep_hierarchy *)
module tse_loop_compare (
  input  [53:0] base,
  input  [59:0] prediction,
  output        lower01,
  output        lower02,
  output        lower12
);

  // {carry, sum} of base_j + prediction_j - base_i - prediction_i
  function [41:0] compress;
    input [17:0] base_i;
    input [19:0] prediction_i;
    input [17:0] base_j;
    input [19:0] prediction_j;
    reg   [20:0] a;
    reg   [20:0] b;
    reg   [20:0] c;
    reg   [20:0] d;
    reg   [20:0] sum1;
    reg   [20:0] carry1;
    begin
      a = {3'b000, base_j};
      b = {prediction_j[19], prediction_j};
      c = ~{3'b000, base_i};
      d = ~{prediction_i[19], prediction_i};
      sum1 = a ^ b ^ c;
      carry1 = {(a[19:0] & b[19:0]) | (a[19:0] & c[19:0]) | (b[19:0] & c[19:0]), 1'b1};
      compress[20:0] = sum1 ^ carry1 ^ d;
      compress[41:21] = {(sum1[19:0] & carry1[19:0]) | (sum1[19:0] & d[19:0]) | (carry1[19:0] & d[19:0]), 1'b1};
    end
  endfunction

  // Compressed differences
  (* keep *) wire [20:0] sum01;
  (* keep *) wire [20:0] carry01;
  (* keep *) wire [20:0] sum02;
  (* keep *) wire [20:0] carry02;
  (* keep *) wire [20:0] sum12;
  (* keep *) wire [20:0] carry12;

  assign {carry01, sum01} = compress(base[17:0], prediction[19:0], base[35:18], prediction[39:20]);
  assign {carry02, sum02} = compress(base[17:0], prediction[19:0], base[53:36], prediction[59:40]);
  assign {carry12, sum12} = compress(base[35:18], prediction[39:20], base[53:36], prediction[59:40]);

  // Sign of each difference, set when the higher link is strictly smaller
  wire negative01;
  wire negative02;
  wire negative12;

  tse_loop_sign sign01 (.sum (sum01), .carry (carry01), .negative (negative01));
  tse_loop_sign sign02 (.sum (sum02), .carry (carry02), .negative (negative02));
  tse_loop_sign sign12 (.sum (sum12), .carry (carry12), .negative (negative12));

  assign lower01 = ~negative01;
  assign lower02 = ~negative02;
  assign lower12 = ~negative12;

endmodule

// Sign of sum + carry, a 21-bit two's-complement value
(* keep_hierarchy *)
module tse_loop_sign (
  input  [20:0] sum,
  input  [20:0] carry,
  output        negative
);

  // Carry out of a 20-bit add as a five-level generate/propagate tree, padded with propagating bits
  function carry_tree;
    input [19:0] a;
    input [19:0] b;
    reg   [31:0] generate_bits;
    reg   [31:0] propagate_bits;
    integer level;
    integer index;
    begin
      generate_bits = {12'd0, a & b};
      propagate_bits = {12'hfff, a ^ b};
      for (level = 0; level < 5; level = level + 1) begin
        for (index = 0; index < (16 >> level); index = index + 1) begin
          generate_bits[index] = generate_bits[2*index+1] | (propagate_bits[2*index+1] & generate_bits[2*index]);
          propagate_bits[index] = propagate_bits[2*index+1] & propagate_bits[2*index];
        end
      end
      carry_tree = generate_bits[0];
    end
  endfunction

  assign negative = sum[20] ^ carry[20] ^ carry_tree(sum[19:0], carry[19:0]);

endmodule
