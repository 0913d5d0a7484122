// Behavioural model of the fakeram7_64x28 macro (one read/write port)
module fakeram7_64x28 (
  input         clk,
  input         ce_in,
  input         we_in,
  input  [5:0]  addr_in,
  input  [27:0] wd_in,
  output [27:0] rd_out
);

  reg [27:0] words [0:63];
  reg [27:0] read_word;

  // A write leaves the read data unchanged
  always @(posedge clk) begin
    if (ce_in && we_in)
      words[addr_in] <= wd_in;
    if (ce_in && !we_in)
      read_word <= words[addr_in];
  end

  assign rd_out = read_word;

endmodule
