// Last-used link of every client, read at S4 with forwards from S5 and S6
//
// Each client holds a two-bit link, 3 meaning none since reset. The table is written at the end of S6 from
// registers, so the read at S4 forwards the choice being made in S5 and the one waiting in S6 for the same
// client. The result is registered one-hot for S5, where it sits beside B and C.
module tse_last_used (
  input            clk,
  input            rst_n_core,
  input      [4:0] s4_client,
  input            s5_write,
  input      [4:0] s5_client,
  input      [2:0] s5_choice,
  input            s6_write,
  input      [4:0] s6_client,
  input      [1:0] s6_link,
  output reg [2:0] s5_last_used
);

  wire [63:0] table_bits;

  genvar client;
  generate
    for (client = 0; client < 32; client = client + 1) begin : entry
      localparam [4:0] CLIENT = client;

      reg [1:0] link_q;

      always @(posedge clk) begin
        if (!rst_n_core)
          link_q <= 2'b11;
        else if (s6_write && s6_client == CLIENT)
          link_q <= s6_link;
      end

      assign table_bits[2*client +: 2] = link_q;
    end
  endgenerate

  // Read with forwards
  wire [1:0] stored = table_bits[2*s4_client +: 2];
  wire [1:0] read_link = (s6_write && s6_client == s4_client) ? s6_link : stored;
  wire [2:0] read_one_hot = {read_link == 2'd2, read_link == 2'd1, read_link == 2'd0};

  always @(posedge clk) begin
    if (!rst_n_core)
      s5_last_used <= 3'b000;
    else if (s5_write && s5_client == s4_client)
      s5_last_used <= s5_choice;
    else
      s5_last_used <= read_one_hot;
  end

endmodule
