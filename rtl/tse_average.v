// Running average step, new = old + ((sample - old) >>> weight)
module tse_average #(
  parameter WIDTH  = 18,
  parameter SIGNED = 1
) (
  input  [WIDTH-1:0] old_value,
  input  [WIDTH-1:0] sample,
  input  [3:0]       weight,
  output [WIDTH-1:0] new_value
);

  wire old_top = (SIGNED != 0) ? old_value[WIDTH-1] : 1'b0;
  wire sample_top = (SIGNED != 0) ? sample[WIDTH-1] : 1'b0;

  wire [WIDTH:0] difference;

  // Both adders stay modules of their own, because the forwarded update repeats every cycle and flat
  // mapping turned them into ripple chains
  (* keep_hierarchy *)
  tse_prefix_adder #(
    .WIDTH (WIDTH + 1)
  ) subtract (
    .a        ({sample_top, sample}),
    .b        (~{old_top, old_value}),
    .carry_in (1'b1),
    .sum      (difference)
  );

  // Arithmetic shift by at most 15, which rounds toward minus infinity and keeps the result between old
  // and sample
  wire [WIDTH+15:0] difference_extended = {{15{difference[WIDTH]}}, difference};
  wire [WIDTH+15:0] step = difference_extended >> weight;

  (* keep_hierarchy *)
  tse_prefix_adder #(
    .WIDTH (WIDTH)
  ) accumulate (
    .a        (old_value),
    .b        (step[WIDTH-1:0]),
    .carry_in (1'b0),
    .sum      (new_value)
  );

endmodule
