// Each link keeps its open range in flops and its closed ranges in the range memory at their tag. At S6 an
// assignment either extends the open range or closes it and opens a new one with the next free tag, and a move-in
// always closes it and opens the moved range. Live tags form one window in allocation order, and a completion
// retires every live tag older than its own at the end of its cycle t + 1, stopping at the tag that the
// rebalancer blocks for a move-out that has not had its move-end yet.
module tse_range (
  input  wire        clk,
  input  wire        rst_n,

  // slot in S5
  input  wire [4:0]  s5_client,
  input  wire [3:0]  s5_tid,
  input  wire [11:0] s5_seq,

  // slot in S6
  input  wire        s6_open,
  input  wire        s6_movein,
  input  wire [4:0]  s6_client,
  input  wire [3:0]  s6_tid,
  input  wire [11:0] s6_seq,
  input  wire [11:0] s6_first,
  input  wire [11:0] s6_last,
  output wire [7:0]  s6_tag,
  output wire        range_write,

  // oldest blocked tag
  input  wire        block_valid,
  input  wire [7:0]  block_tag,

  // completion in cycle t + 1
  input  wire        ret_valid,
  input  wire [7:0]  ret_tag,

  // rebalancer read port
  input  wire        read_request,
  input  wire [7:0]  read_tag,
  output wire [31:0] read_data,

  // window state
  output reg  [8:0]  live_ranges,
  output reg  [7:0]  oldest_tag,
  output reg  [7:0]  next_tag,
  output reg         open_valid,
  output reg  [7:0]  open_tag
);

  localparam [7:0] TAG_UNTRACKED = 8'd255;

  reg  [4:0]  open_client;
  reg  [3:0]  open_tid;
  reg  [11:0] open_first;
  reg  [10:0] open_count;
  reg  [11:0] open_next;

  // Range match, one stage ahead
  // The S5 slot is compared both with the open range and with the range that the S6 slot leaves open, and
  // the S6 outcome picks one at the edge. This keeps the compares off the S6 path to the range memory.
  reg         match;
  wire        extend;
  wire [11:0] s6_next = s6_movein ? (s6_last + 12'd1) : (s6_seq + 12'd1);
  wire [10:0] s6_count = s6_last[10:0] - s6_first[10:0];
  wire        match_open = open_valid && (s5_client == open_client) && (s5_tid == open_tid)
                           && (s5_seq == open_next) && (open_count != 11'd2047);
  wire        match_s6 = (s5_client == s6_client) && (s5_tid == s6_tid) && (s5_seq == s6_next);
  wire        room_s6 = extend ? (open_count != 11'd2046) : (!s6_movein || (s6_count != 11'd2047));

  always @(posedge clk) begin
    if (!rst_n)
      match <= 1'b0;
    else
      match <= s6_open ? (match_s6 && room_s6) : match_open;
  end

  // Extend or close at S6
  assign extend = s6_open && !s6_movein && match;
  wire start = s6_open && !extend;
  wire tags_full = (live_ranges == 9'd255);
  wire allocate = start && !tags_full;
  wire [7:0] new_tag = tags_full ? TAG_UNTRACKED : next_tag;

  assign s6_tag = extend ? open_tag : new_tag;
  assign range_write = start && open_valid && (open_tag != TAG_UNTRACKED);

  // Retirement
  // The window test uses two compares against its ends rather than a distance, to keep the path short. The
  // tags left live after a retirement are those from the stop tag up to next_tag, which also holds for a full
  // window.
  wire       window_empty = (live_ranges == 9'd0);
  wire       after_oldest = (ret_tag >= oldest_tag);
  wire       before_next = (ret_tag < next_tag);
  wire       window_wraps = (next_tag <= oldest_tag);
  wire       ret_live = tags_full || (!window_empty && (window_wraps ? (after_oldest || before_next)
                                                                      : (after_oldest && before_next)));
  wire       ret_older = ret_valid && (ret_tag != TAG_UNTRACKED) && ret_live && (ret_tag != oldest_tag);

  // Positions count from the oldest tag in allocation order, modulo 255
  function [7:0] position;
    input [7:0] tag;
    input [7:0] oldest;
    begin
      position = (tag >= oldest) ? (tag - oldest) : (tag - oldest - 8'd1);
    end
  endfunction

  function [7:0] remaining;
    input [7:0] tag;
    input [7:0] next;
    begin
      remaining = (next > tag) ? (next - tag) : (next - tag - 8'd1);
    end
  endfunction

  wire [7:0] ret_position = position(ret_tag, oldest_tag);
  wire [7:0] block_position = position(block_tag, oldest_tag);
  wire       blocked = block_valid && (block_position < ret_position);
  wire [7:0] stop_tag = blocked ? block_tag : ret_tag;
  wire [7:0] stop_remaining = blocked ? remaining(block_tag, next_tag) : remaining(ret_tag, next_tag);

  // A blocked oldest tag stops retirement altogether
  wire       retire = ret_older && (stop_tag != oldest_tag);
  wire [8:0] live_kept = retire ? {1'b0, stop_remaining} : live_ranges;

  // Open range
  always @(posedge clk) begin
    if (!rst_n)
      open_valid <= 1'b0;
    else if (s6_open)
      open_valid <= 1'b1;
  end

  always @(posedge clk) begin
    if (extend) begin
      open_count <= open_count + 11'd1;
      open_next <= open_next + 12'd1;
    end else if (start) begin
      open_client <= s6_client;
      open_tid <= s6_tid;
      open_tag <= new_tag;
      open_next <= s6_next;
      if (s6_movein) begin
        open_first <= s6_first;
        open_count <= s6_count;
      end else begin
        open_first <= s6_seq;
        open_count <= 11'd0;
      end
    end
  end

  // Tag window
  always @(posedge clk) begin
    if (!rst_n) begin
      next_tag <= 8'd0;
      oldest_tag <= 8'd0;
      live_ranges <= 9'd0;
    end else begin
      if (allocate)
        next_tag <= (next_tag == 8'd254) ? 8'd0 : next_tag + 8'd1;
      if (retire)
        oldest_tag <= stop_tag;
      live_ranges <= live_kept + {8'd0, allocate};
    end
  end

  // Range memory
  // A closing range takes the port, and the rebalancer's read waits for a later cycle.
  tse_ram_256x32 memory (
    .clk   (clk),
    .ce    (range_write || read_request),
    .we    (range_write),
    .addr  (range_write ? open_tag : read_tag),
    .wdata ({open_count, open_first, open_tid, open_client}),
    .rdata (read_data)
  );

endmodule
