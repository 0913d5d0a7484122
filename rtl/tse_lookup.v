// Cost of one link from its copy-A word, charge A and prediction C registered at S4
module tse_lookup (
  input             clk,
  input      [63:0] s2_word,
  input      [13:0] s3_length,
  input             s4_descriptor,
  output reg [17:0] charge,
  output reg [19:0] prediction
);

  // S2 capture
  reg [15:0] s3_eff;
  reg [17:0] s3_delay;
  reg [17:0] s4_delay;

  always @(posedge clk) begin
    s3_eff <= s2_word[57:42];
    s3_delay <= s2_word[17:0];
    s4_delay <= s3_delay;
  end

  // S3 and S4 multiply
  wire [17:0] s4_charge;

  tse_charge_multiply multiply (
    .clk    (clk),
    .count  (s3_length),
    .eff    (s3_eff),
    .charge (s4_charge)
  );

  wire [19:0] s4_prediction;

  tse_prefix_adder #(
    .WIDTH (20)
  ) delay_add (
    .a        ({2'b00, s4_charge}),
    .b        ({{2{s4_delay[17]}}, s4_delay}),
    .carry_in (1'b0),
    .sum      (s4_prediction)
  );

  // Other slots register zero, so a move ranks the links by base alone and charges nothing
  always @(posedge clk) begin
    if (s4_descriptor) begin
      charge <= s4_charge;
      prediction <= s4_prediction;
    end else begin
      charge <= 18'd0;
      prediction <= 20'd0;
    end
  end

endmodule
