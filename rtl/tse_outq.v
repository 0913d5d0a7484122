// Each assignment stream has an output register with eight entries behind it. A record written at S6 goes
// straight into the output register when the entries are empty and the register is empty or transfers in that
// cycle. Otherwise it joins the entries, which refill the register in order. Each entry has its own clock gate.
module tse_outq (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        write,
  input  wire [95:0] write_data,
  output reg         out_valid,
  input  wire        out_ready,
  output reg  [95:0] out_data
);

  reg  [2:0] write_ptr;
  reg  [2:0] read_ptr;
  reg  [3:0] count;

  wire [767:0] entry_flat;
  wire [95:0]  head = entry_flat[read_ptr * 96 +: 96];
  wire         out_load = !out_valid || out_ready;
  wire         bypass = write && (count == 4'd0) && out_load;
  wire         refill = out_load && (count != 4'd0);
  wire         enqueue = write && !bypass;

  // Entry storage
  // Every record is written into the entry at write_ptr, even when it bypasses, to keep the queue's late
  // out_ready off the clock gate enables. With eight entries queued that entry is the head, but admission then
  // allows a write only in a cycle in which the output register transfers, and the head moves out at that edge.
  genvar index;
  generate
    for (index = 0; index < 8; index = index + 1) begin : entry
      wire       entry_clk;
      reg [95:0] data;

      tse_clock_gate gate (
        .clk         (clk),
        .enable      (write && (write_ptr == index)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk)
        data <= write_data;

      assign entry_flat[index * 96 +: 96] = data;
    end
  endgenerate

  // Pointers and count
  always @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
      read_ptr <= 3'd0;
      count <= 4'd0;
    end else begin
      if (enqueue)
        write_ptr <= write_ptr + 3'd1;
      if (refill)
        read_ptr <= read_ptr + 3'd1;
      count <= count + {3'd0, enqueue} - {3'd0, refill};
    end
  end

  // Output register
  always @(posedge clk) begin
    if (!rst_n)
      out_valid <= 1'b0;
    else if (out_load)
      out_valid <= refill || write;
  end

  always @(posedge clk) begin
    if (refill)
      out_data <= head;
    else if (bypass)
      out_data <= write_data;
  end

endmodule
