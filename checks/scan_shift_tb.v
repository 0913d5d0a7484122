// Scan shift of every chain through a gate netlist of tse
`timescale 1ns/1ps
module scan_shift_tb;

  localparam CHAINS = 9;
  localparam ERRORS_SHOWN = 4;

  reg clk = 1'b0;
  reg tsf_clk = 1'b0;
  reg [CHAINS-1:0] scan_in = 0;
  wire [CHAINS-1:0] scan_out;
  wire host_tready, cpl0_ready, cpl1_ready, cpl2_ready, asg0_valid, asg1_valid, asg2_valid;
  wire [95:0] asg0_data, asg1_data, asg2_data;

  tse dut (
    .clk(clk), .rst_n(1'b1), .tsf_clk(tsf_clk), .tsf_rst_n(1'b1),
    .host_tvalid(1'b0), .host_tready(host_tready), .host_tdata(128'd0),
    .cpl0_valid(1'b0), .cpl0_ready(cpl0_ready), .cpl0_data(64'd0),
    .cpl1_valid(1'b0), .cpl1_ready(cpl1_ready), .cpl1_data(64'd0),
    .cpl2_valid(1'b0), .cpl2_ready(cpl2_ready), .cpl2_data(64'd0),
    .asg0_valid(asg0_valid), .asg0_ready(1'b1), .asg0_data(asg0_data),
    .asg1_valid(asg1_valid), .asg1_ready(1'b1), .asg1_data(asg1_data),
    .asg2_valid(asg2_valid), .asg2_ready(1'b1), .asg2_data(asg2_data),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Shift clocks at 100 MHz, in phase
  always #5 clk = ~clk;
  always #5 tsf_clk = ~tsf_clk;

  integer length [0:CHAINS-1];
  integer checked [0:CHAINS-1];
  integer wrong [0:CHAINS-1];
  integer longest, cycles, chain, edge_count, failed, value;

  // Stream bit k (from 1) of a chain repeats every 96 bits: alternating, walking ones, walking zeros. Each chain
  // has its own phase, so that two chains swapped or shorted differ.
  localparam PATTERN = 96;
  function stream_bit(input integer chain_index, input integer k);
    integer phase;
    begin
      phase = (k + 5 * chain_index) % PATTERN;
      if (phase < 32)
        stream_bit = phase % 2;
      else if (phase < 64)
        stream_bit = phase % 8 == 0;
      else
        stream_bit = phase % 8 != 0;
    end
  endfunction

  initial begin
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("FAIL scan_shift: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = value;
      if (length[chain] > longest)
        longest = length[chain];
      checked[chain] = 0;
      wrong[chain] = 0;
    end
    cycles = longest + PATTERN - 1;

    // Bit k is driven before edge k, and after edge k scan_out shows stream bit k - length + 1, inverted once a
    // stage.
    for (edge_count = 1; edge_count <= cycles; edge_count = edge_count + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1)
        scan_in[chain] = stream_bit(chain, edge_count);
      @(posedge clk);
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (edge_count >= length[chain]) begin
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== (stream_bit(chain, edge_count - length[chain] + 1) ^ length[chain][0])) begin
            wrong[chain] = wrong[chain] + 1;
            if (wrong[chain] <= ERRORS_SHOWN)
              $display("chain %0d bit %0d (edge %0d): expected %b, got %b", chain, edge_count - length[chain] + 1,
                       edge_count, stream_bit(chain, edge_count - length[chain] + 1) ^ length[chain][0],
                       scan_out[chain]);
          end
        end
      end
    end

    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %0d length %0d: %0d bits checked, %0d wrong", chain, length[chain], checked[chain],
               wrong[chain]);
      if (wrong[chain] != 0 || checked[chain] < PATTERN)
        failed = 1;
    end
    if (failed)
      $display("FAIL scan_shift");
    else
      $display("PASS scan_shift");
    $finish;
  end

endmodule
