// Four-state reset of a gate netlist of tse from an all-X start
`timescale 1ps/1ps
module reset_x_tb;

  localparam ERRORS_SHOWN = 10;

  reg clk = 1'b0;
  reg tsf_clk = 1'b0;
  reg rst_n = 1'b0;
  reg tsf_rst_n = 1'b0;
  wire host_tready, cpl0_ready, cpl1_ready, cpl2_ready, asg0_valid, asg1_valid, asg2_valid;
  wire [95:0] asg0_data, asg1_data, asg2_data;
  wire [8:0] scan_out;

  tse dut (
    .clk(clk), .rst_n(rst_n), .tsf_clk(tsf_clk), .tsf_rst_n(tsf_rst_n),
    .host_tvalid(1'b0), .host_tready(host_tready), .host_tdata(128'd0),
    .cpl0_valid(1'b0), .cpl0_ready(cpl0_ready), .cpl0_data(64'd0),
    .cpl1_valid(1'b0), .cpl1_ready(cpl1_ready), .cpl1_data(64'd0),
    .cpl2_valid(1'b0), .cpl2_ready(cpl2_ready), .cpl2_data(64'd0),
    .asg0_valid(asg0_valid), .asg0_ready(1'b1), .asg0_data(asg0_data),
    .asg1_valid(asg1_valid), .asg1_ready(1'b1), .asg1_data(asg1_data),
    .asg2_valid(asg2_valid), .asg2_ready(1'b1), .asg2_data(asg2_data),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(9'd0), .scan_out(scan_out)
  );

  // Functional clocks, 1.111 ns and 10 ns
  always begin
    #555 clk = 1'b1;
    #556 clk = 1'b0;
  end
  always #5000 tsf_clk = ~tsf_clk;

  wire [15:0] controls = {scan_out, asg2_valid, asg1_valid, asg0_valid, cpl2_ready, cpl1_ready, cpl0_ready,
                          host_tready};
  function [8*12-1:0] control_name(input integer index);
    case (index)
      0: control_name = "host_tready";
      1: control_name = "cpl0_ready";
      2: control_name = "cpl1_ready";
      3: control_name = "cpl2_ready";
      4: control_name = "asg0_valid";
      5: control_name = "asg1_valid";
      6: control_name = "asg2_valid";
      default: control_name = "scan_out";
    endcase
  endfunction

  integer cycles, cycle, index, unknown, ready_cycle;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 400;

    // Each reset is held for its minimum length with its clock running, then released between edges
    fork
      begin
        repeat (4) @(posedge clk);
        @(negedge clk) rst_n = 1'b1;
      end
      begin
        repeat (2) @(posedge tsf_clk);
        @(negedge tsf_clk) tsf_rst_n = 1'b1;
      end
    join
    $display("resets released at %0d ps", $time);

    // Every control output is sampled in the middle of each cycle
    unknown = 0;
    ready_cycle = -1;
    for (cycle = 1; cycle <= cycles; cycle = cycle + 1) begin
      @(negedge clk);
      for (index = 0; index < 16; index = index + 1) begin
        if (controls[index] === 1'bx || controls[index] === 1'bz) begin
          unknown = unknown + 1;
          if (unknown <= ERRORS_SHOWN) begin
            if (index >= 7)
              $display("cycle %0d: scan_out[%0d] is %b", cycle, index - 7, controls[index]);
            else
              $display("cycle %0d: %0s is %b", cycle, control_name(index), controls[index]);
          end
        end
      end
      if (ready_cycle < 0 && host_tready === 1'b1)
        ready_cycle = cycle;
    end

    $display("%0d cycles after reset, %0d unknown control samples", cycles, unknown);
    if (ready_cycle < 0)
      $display("host_tready stayed low");
    else
      $display("host_tready high from cycle %0d", ready_cycle);
    if (unknown != 0)
      $display("FAIL reset_x");
    else
      $display("PASS reset_x");
    $finish;
  end

endmodule
