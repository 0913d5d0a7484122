// Kogge-Stone adder, so that short-cycle paths keep a logarithmic carry whatever the adder mapping
module tse_prefix_adder #(
  parameter WIDTH = 16
) (
  input  [WIDTH-1:0] a,
  input  [WIDTH-1:0] b,
  input              carry_in,
  output [WIDTH-1:0] sum
);

  function integer level_count;
    input integer width;
    integer span;
    begin
      level_count = 0;
      for (span = 1; span < width; span = span * 2)
        level_count = level_count + 1;
    end
  endfunction

  localparam LEVELS = level_count(WIDTH);

  // Group generate and propagate after each level, level 0 first
  wire [WIDTH*(LEVELS+1)-1:0] group_generate;
  wire [WIDTH*(LEVELS+1)-1:0] group_propagate;

  wire [WIDTH-1:0] half_sum = a ^ b;

  assign group_generate[WIDTH-1:0] = (a & b) | {{(WIDTH-1){1'b0}}, half_sum[0] & carry_in};
  assign group_propagate[WIDTH-1:0] = half_sum;

  genvar level;
  genvar position;
  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : prefix_level
      for (position = 0; position < WIDTH; position = position + 1) begin : prefix_bit
        if (position >= (1 << level)) begin : combine
          assign group_generate[WIDTH*(level+1) + position] = group_generate[WIDTH*level + position]
              | (group_propagate[WIDTH*level + position] & group_generate[WIDTH*level + position - (1 << level)]);
          assign group_propagate[WIDTH*(level+1) + position] = group_propagate[WIDTH*level + position]
              & group_propagate[WIDTH*level + position - (1 << level)];
        end else begin : pass
          assign group_generate[WIDTH*(level+1) + position] = group_generate[WIDTH*level + position];
          assign group_propagate[WIDTH*(level+1) + position] = group_propagate[WIDTH*level + position];
        end
      end
    end
  endgenerate

  wire [WIDTH-1:0] carry_out = group_generate[WIDTH*LEVELS +: WIDTH];

  assign sum = half_sum ^ {carry_out[WIDTH-2:0], carry_in};

endmodule
