// Initialization sequencer after core reset
module tse_init (
  input  wire       clk,
  input  wire       rst_n,
  output reg        init_active,
  output reg  [6:0] init_addr,
  output reg        engine_ready
);

  always @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_addr <= 7'd0;
      engine_ready <= 1'b0;
    end else if (init_active) begin
      init_addr <= init_addr + 7'd1;
      if (init_addr == 7'd127) begin
        init_active <= 1'b0;
        engine_ready <= 1'b1;
      end
    end
  end

endmodule
