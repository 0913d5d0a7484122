// Move-in request buffer of one source link, four entries in arrival order
module tse_movein_buffer (
  input  wire        clk,
  input  wire        rst_n,

  // move-end in cycle t + 1
  input  wire        me_valid,
  input  wire [4:0]  me_client,
  input  wire [3:0]  me_tid,
  input  wire [11:0] me_first,
  input  wire [13:0] me_count,
  input  wire [1:0]  me_dest,

  // head
  output wire        request,
  output wire [4:0]  head_client,
  output wire [3:0]  head_tid,
  output wire [11:0] head_first,
  output wire [11:0] head_last,
  output wire [1:0]  head_dest,
  input  wire        taken
);

  reg  [2:0]   fill;
  reg  [1:0]   write_ptr;
  reg  [1:0]   read_ptr;
  reg  [34:0]  entries [0:3];

  // A move-end that names no link breaks the MAC rules and makes no request
  wire         enqueue = me_valid && (me_count != 14'd0) && (me_dest != 2'd3);
  wire [11:0]  last = me_first + me_count[11:0] - 12'd1;
  wire [34:0]  head = entries[read_ptr];

  assign request = (fill != 3'd0);
  assign {head_dest, head_client, head_tid, head_last, head_first} = head;

  always @(posedge clk) begin
    if (!rst_n) begin
      fill <= 3'd0;
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
    end else begin
      if (enqueue)
        write_ptr <= write_ptr + 2'd1;
      if (taken)
        read_ptr <= read_ptr + 2'd1;
      fill <= fill + {2'd0, enqueue} - {2'd0, taken};
    end
  end

  always @(posedge clk) begin
    if (enqueue)
      entries[write_ptr] <= {me_dest, me_client, me_tid, last, me_first};
  end

endmodule
