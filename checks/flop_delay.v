// Flops of the kit with 10 ps from clock to output
// The netlists' clock trees have no delay in simulation, so a flop behind more buffers than its neighbour would
// otherwise take the neighbour's new value. The checks' netlist copies use these in place of the flops.
`timescale 1ns/1ps

`define DELAYED_FLOP(cell) \
module cell``_delayed (output QN, input D, input CLK); \
  wire QN_cell; \
  cell flop (.QN(QN_cell), .D(D), .CLK(CLK)); \
  assign #0.01 QN = QN_cell; \
endmodule

`define DELAYED_SCAN_FLOP(cell) \
module cell``_delayed (output QN, input D, input SE, input SI, input CLK); \
  wire QN_cell; \
  cell flop (.QN(QN_cell), .D(D), .SE(SE), .SI(SI), .CLK(CLK)); \
  assign #0.01 QN = QN_cell; \
endmodule

`DELAYED_FLOP(DFFHQNx1_ASAP7_75t_R)
`DELAYED_FLOP(DFFHQNx2_ASAP7_75t_R)
`DELAYED_FLOP(DFFHQNx3_ASAP7_75t_R)
`DELAYED_SCAN_FLOP(SDFHx1_ASAP7_75t_R)
`DELAYED_SCAN_FLOP(SDFHx2_ASAP7_75t_R)
`DELAYED_SCAN_FLOP(SDFHx3_ASAP7_75t_R)
`DELAYED_SCAN_FLOP(SDFHx4_ASAP7_75t_R)

module DFFASRHQNx1_ASAP7_75t_R_delayed (output QN, input D, input RESETN, input SETN, input CLK);
  wire QN_cell;
  DFFASRHQNx1_ASAP7_75t_R flop (.QN(QN_cell), .D(D), .RESETN(RESETN), .SETN(SETN), .CLK(CLK));
  assign #0.01 QN = QN_cell;
endmodule
