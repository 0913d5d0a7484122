// Behavioural model of the fakeregfile_128x64 macro (one read port, one write port)
module fakeregfile_128x64 (
  input         rclk,
  input         ren_in,
  input  [6:0]  raddr_in,
  output [63:0] rdata_out,
  input         wclk,
  input         wen_in,
  input  [6:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in
);

  reg [63:0] words [0:127];
  reg [63:0] read_word;

  // Both ports use nonblocking updates, so a read and a write of one address at one edge return the old word.
  always @(posedge rclk) begin
    if (ren_in)
      read_word <= words[raddr_in];
  end

  always @(posedge wclk) begin
    if (wen_in)
      words[waddr_in] <= (words[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  assign rdata_out = read_word;

endmodule
