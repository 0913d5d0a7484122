// A rebalance pass becomes pending when a link turns degraded and starts when no other pass runs. It loads
// closed ranges from the link's range memory into flop entries, one read a cycle in tag order, and then requests
// one move-out slot for each entry, holding back while four move-outs of the link are unanswered. Move-ends that
// report moved MSDUs queue move-in requests, which are served lowest source link first.
module tse_rebalancer #(
  parameter REBALANCE_ENTRIES = 16
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  input  wire [2:0]  degraded,
  input  wire        cfg_rebalance_enable,
  input  wire [5:0]  cfg_rebalance_limit,

  // links whose occupancy plus pending is below 8
  input  wire [2:0]  link_room,

  // range tracking of each link
  input  wire [8:0]  live_ranges0,
  input  wire [8:0]  live_ranges1,
  input  wire [8:0]  live_ranges2,
  input  wire [7:0]  oldest_tag0,
  input  wire [7:0]  oldest_tag1,
  input  wire [7:0]  oldest_tag2,
  input  wire [7:0]  next_tag0,
  input  wire [7:0]  next_tag1,
  input  wire [7:0]  next_tag2,
  input  wire [2:0]  open_valid,
  input  wire [7:0]  open_tag0,
  input  wire [7:0]  open_tag1,
  input  wire [7:0]  open_tag2,
  input  wire [2:0]  range_write,
  output wire [2:0]  range_read_request,
  output wire [7:0]  range_read_tag,
  input  wire [31:0] range_read_data0,
  input  wire [31:0] range_read_data1,
  input  wire [31:0] range_read_data2,

  // move-ends in cycle t + 1
  input  wire [2:0]  me_valid,
  input  wire [4:0]  me0_client,
  input  wire [3:0]  me0_tid,
  input  wire [11:0] me0_first,
  input  wire [13:0] me0_count,
  input  wire [1:0]  me0_dest,
  input  wire [4:0]  me1_client,
  input  wire [3:0]  me1_tid,
  input  wire [11:0] me1_first,
  input  wire [13:0] me1_count,
  input  wire [1:0]  me1_dest,
  input  wire [4:0]  me2_client,
  input  wire [3:0]  me2_tid,
  input  wire [11:0] me2_first,
  input  wire [13:0] me2_count,
  input  wire [1:0]  me2_dest,

  // move-outs leaving S6, by source link
  input  wire [2:0]  moveout_stayed,

  // slot requests
  output wire        movein_request,
  output reg  [4:0]  movein_client,
  output reg  [3:0]  movein_tid,
  output reg  [11:0] movein_first,
  output reg  [11:0] movein_last,
  output reg  [1:0]  movein_source,
  output reg  [1:0]  movein_dest,
  input  wire        movein_taken,
  output reg         bubble_request,
  input  wire        bubble_taken,
  output wire        moveout_request,
  output wire [4:0]  moveout_client,
  output wire [3:0]  moveout_tid,
  output wire [11:0] moveout_first,
  output wire [10:0] moveout_count,
  output wire [7:0]  moveout_tag,
  output wire [1:0]  moveout_source,
  input  wire        moveout_taken,

  // LINK_STATE
  output reg  [2:0]  pass_pending,
  output reg  [1:0]  pass_link,
  output reg         pass_active
);

  localparam [5:0] ENTRIES = REBALANCE_ENTRIES;

  // A tag is live when it lies in the window from the oldest tag up to, but not including, the next free tag
  function is_live;
    input [7:0] tag;
    input [7:0] oldest;
    input [7:0] next;
    input [8:0] live;
    begin
      if (live == 9'd255)
        is_live = 1'b1;
      else if (live == 9'd0)
        is_live = 1'b0;
      else if (next <= oldest)
        is_live = (tag >= oldest) || (tag < next);
      else
        is_live = (tag >= oldest) && (tag < next);
    end
  endfunction

  function has_room;
    input [1:0] link;
    begin
      case (link)
        2'd0: has_room = link_room[0];
        2'd1: has_room = link_room[1];
        2'd2: has_room = link_room[2];
        default: has_room = 1'b0;
      endcase
    end
  endfunction

  // Pass pending and activation
  reg  [2:0] degraded_before;
  reg        loading;
  reg        first_load;
  reg  [7:0] scan_tag;
  reg  [5:0] reads;
  reg  [5:0] filled;
  reg        read_wait;
  reg  [7:0] read_tag_q;
  reg  [1:0] refusals;
  reg  [7:0] load_mark0;
  reg  [7:0] load_mark1;
  reg  [7:0] load_mark2;

  wire       activate = cfg_rebalance_enable && !pass_active && (pass_pending != 3'd0);
  wire [1:0] first_pending = pass_pending[0] ? 2'd0 : (pass_pending[1] ? 2'd1 : 2'd2);
  wire [2:0] activate_mask = activate ? (3'd1 << first_pending) : 3'd0;

  // Per-link window tests
  // Every test is made on all three links from their own registers and then picked by the one-hot pass link,
  // which keeps the link select off the front of the path to the range memory port.
  reg  [2:0]  pass_select;

  wire [2:0]  mark_live_each = {is_live(load_mark2, oldest_tag2, next_tag2, live_ranges2),
                                is_live(load_mark1, oldest_tag1, next_tag1, live_ranges1),
                                is_live(load_mark0, oldest_tag0, next_tag0, live_ranges0)};
  wire [2:0]  scan_live_each = {is_live(scan_tag, oldest_tag2, next_tag2, live_ranges2),
                                is_live(scan_tag, oldest_tag1, next_tag1, live_ranges1),
                                is_live(scan_tag, oldest_tag0, next_tag0, live_ranges0)};
  wire [2:0]  empty_each = {live_ranges2 == 9'd0, live_ranges1 == 9'd0, live_ranges0 == 9'd0};
  wire [2:0]  open_mark_each = open_valid & {open_tag2 == load_mark2, open_tag1 == load_mark1, open_tag0 == load_mark0};
  wire [2:0]  open_oldest_each = open_valid & {open_tag2 == oldest_tag2, open_tag1 == oldest_tag1, open_tag0 == oldest_tag0};
  wire [2:0]  open_scan_each = open_valid & {open_tag2 == scan_tag, open_tag1 == scan_tag, open_tag0 == scan_tag};

  wire        mark_live = |(pass_select & mark_live_each);
  wire        scan_live = |(pass_select & scan_live_each);
  wire        link_empty = |(pass_select & empty_each);
  wire        open_mark = |(pass_select & open_mark_each);
  wire        open_oldest = |(pass_select & open_oldest_each);
  wire        open_scan = |(pass_select & open_scan_each);
  wire        link_write = |(pass_select & range_write);

  wire [7:0]  link_mark = ({8{pass_select[0]}} & load_mark0) | ({8{pass_select[1]}} & load_mark1)
                          | ({8{pass_select[2]}} & load_mark2);
  wire [7:0]  link_oldest = ({8{pass_select[0]}} & oldest_tag0) | ({8{pass_select[1]}} & oldest_tag1)
                            | ({8{pass_select[2]}} & oldest_tag2);
  wire [31:0] link_read_data = ({32{pass_select[0]}} & range_read_data0) | ({32{pass_select[1]}} & range_read_data1)
                               | ({32{pass_select[2]}} & range_read_data2);

  // Load phase
  // The first load cycle picks the start tag from the window as it stands then. The start tag is live whenever
  // the window is not empty, so its stop test needs no second window compare.
  wire [5:0]  limit = (cfg_rebalance_limit > ENTRIES) ? ENTRIES : cfg_rebalance_limit;
  wire        limit_reached = (reads >= limit);
  wire        first_stop = mark_live ? open_mark : (link_empty || open_oldest);
  wire        later_stop = open_scan || !scan_live;
  wire        load_stop = limit_reached || (first_load ? first_stop : later_stop);
  wire [7:0]  cursor = first_load ? (mark_live ? link_mark : link_oldest) : scan_tag;
  wire        load_cycle = pass_active && loading;
  wire        want_read = load_cycle && !load_stop;
  wire        granted = want_read && !link_write;
  wire        refused = want_read && link_write;
  wire        stop = load_cycle && load_stop;

  assign range_read_request = want_read ? pass_select : 3'd0;
  assign range_read_tag = cursor;

  // Issue phase
  wire       issue_cycle = pass_active && !loading;
  wire       shift = moveout_taken;

  always @(posedge clk) begin
    if (!rst_n) begin
      degraded_before <= 3'd0;
      pass_pending <= 3'd0;
      pass_active <= 1'b0;
      pass_link <= 2'd0;
      pass_select <= 3'b001;
      loading <= 1'b1;
      first_load <= 1'b0;
      scan_tag <= 8'd0;
      reads <= 6'd0;
      filled <= 6'd0;
      read_wait <= 1'b0;
      read_tag_q <= 8'd0;
      refusals <= 2'd0;
      bubble_request <= 1'b0;
    end else begin
      degraded_before <= degraded;
      pass_pending <= (pass_pending & ~activate_mask) | (degraded & ~degraded_before);

      // activation
      if (activate) begin
        pass_active <= 1'b1;
        pass_link <= first_pending;
        pass_select <= activate_mask;
        loading <= 1'b1;
        first_load <= 1'b1;
        reads <= 6'd0;
        filled <= 6'd0;
        refusals <= 2'd0;
      end

      // reads and refusals
      // The fourth refusal in a row requests a bubble and starts the count again. A request that is still
      // waiting for T absorbs a new one.
      if (load_cycle)
        first_load <= 1'b0;
      if (load_cycle)
        scan_tag <= cursor;
      read_wait <= granted;
      if (granted) begin
        scan_tag <= (cursor == 8'd254) ? 8'd0 : cursor + 8'd1;
        reads <= reads + 6'd1;
        read_tag_q <= cursor;
        refusals <= 2'd0;
      end
      if (refused)
        refusals <= refusals + 2'd1;
      bubble_request <= (bubble_request && !bubble_taken) || (refused && (refusals == 2'd3));

      // entry loads one cycle after each read
      if (read_wait)
        filled <= filled + 6'd1;

      // end of loading
      if (stop) begin
        if (reads == 6'd0)
          pass_active <= 1'b0;
        else
          loading <= 1'b0;
      end

      // move-outs
      if (shift) begin
        filled <= filled - 6'd1;
        if (filled == 6'd1) begin
          pass_active <= 1'b0;
          loading <= 1'b1;
        end
      end
    end
  end

  // Load marks
  always @(posedge clk) begin
    if (!rst_n) begin
      load_mark0 <= 8'd0;
      load_mark1 <= 8'd0;
      load_mark2 <= 8'd0;
    end else if (stop && (reads != 6'd0)) begin
      case (pass_link)
        2'd1: load_mark1 <= cursor;
        2'd2: load_mark2 <= cursor;
        default: load_mark0 <= cursor;
      endcase
    end
  end

  // Unanswered move-outs
  // A move-out counts on its source link from the cycle after it takes T. It is answered when its move-in takes
  // T, at the end of cycle t + 1 of a move-end that makes no move-in request, or at the end of its S5 cycle when
  // the loop finds no destination. The loop result is only registered for S6, so the S5 answer is taken off the
  // count during S6 and the register follows one cycle later.
  wire [2:0] moveout_taken_links = moveout_taken ? pass_select : 3'd0;
  wire [2:0] movein_taken_links;
  wire [2:0] moveend_answered = me_valid & {(me2_count == 14'd0) || (me2_dest == 2'd3),
                                            (me1_count == 14'd0) || (me1_dest == 2'd3),
                                            (me0_count == 14'd0) || (me0_dest == 2'd3)};
  wire [2:0] moveout_limit;

  genvar link;
  generate
    for (link = 0; link < 3; link = link + 1) begin : outstanding
      reg  [2:0] count;
      wire [2:0] held = (moveout_stayed[link] && (count != 3'd0)) ? (count - 3'd1) : count;
      wire [2:0] entered = held + {2'd0, moveout_taken_links[link]};
      wire [2:0] moved_in = (movein_taken_links[link] && (entered != 3'd0)) ? (entered - 3'd1) : entered;
      wire [2:0] ended = (moveend_answered[link] && (moved_in != 3'd0)) ? (moved_in - 3'd1) : moved_in;

      always @(posedge clk) begin
        if (!rst_n)
          count <= 3'd0;
        else
          count <= ended;
      end

      assign moveout_limit[link] = (held >= 3'd4);
    end
  endgenerate

  assign moveout_request = issue_cycle && ((pass_select & link_room & ~moveout_limit) != 3'd0);

  // Entries
  // Entry 0 is the head. Loads fill the entries in order, and each move-out shifts them down by one.
  wire [39:0] load_entry = {read_tag_q, link_read_data};
  wire [40*REBALANCE_ENTRIES-1:0] entry_flat;

  genvar index;
  generate
    for (index = 0; index < REBALANCE_ENTRIES; index = index + 1) begin : entry
      localparam [5:0] POSITION = index;
      wire        entry_clk;
      wire        load_here = read_wait && (filled == POSITION);
      reg  [39:0] data;

      tse_clock_gate gate (
        .clk         (clk),
        .enable      (load_here || shift),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      if (index == REBALANCE_ENTRIES - 1) begin : last
        always @(posedge entry_clk)
          data <= load_entry;
      end else begin : inner
        always @(posedge entry_clk)
          data <= load_here ? load_entry : entry_flat[(index + 1) * 40 +: 40];
      end

      assign entry_flat[index * 40 +: 40] = data;
    end
  endgenerate

  // Head entry: tag, then the range record (count, first, tid, client)
  assign moveout_tag = entry_flat[39:32];
  assign moveout_count = entry_flat[31:21];
  assign moveout_first = entry_flat[20:9];
  assign moveout_tid = entry_flat[8:5];
  assign moveout_client = entry_flat[4:0];
  assign moveout_source = pass_link;

  // Move-in request buffers
  wire [2:0]  movein_pending;
  wire [4:0]  head_client0;
  wire [4:0]  head_client1;
  wire [4:0]  head_client2;
  wire [3:0]  head_tid0;
  wire [3:0]  head_tid1;
  wire [3:0]  head_tid2;
  wire [11:0] head_first0;
  wire [11:0] head_first1;
  wire [11:0] head_first2;
  wire [11:0] head_last0;
  wire [11:0] head_last1;
  wire [11:0] head_last2;
  wire [1:0]  head_dest0;
  wire [1:0]  head_dest1;
  wire [1:0]  head_dest2;
  // A move-in waits while its destination queue could not admit it at S1 in the next cycle
  wire [2:0]  movein_ready = movein_pending & {has_room(head_dest2), has_room(head_dest1), has_room(head_dest0)};
  wire [1:0]  movein_select = movein_ready[0] ? 2'd0 : (movein_ready[1] ? 2'd1 : 2'd2);

  assign movein_taken_links = movein_taken ? (3'd1 << movein_select) : 3'd0;

  tse_movein_buffer movein0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .me_valid    (me_valid[0]),
    .me_client   (me0_client),
    .me_tid      (me0_tid),
    .me_first    (me0_first),
    .me_count    (me0_count),
    .me_dest     (me0_dest),
    .request     (movein_pending[0]),
    .head_client (head_client0),
    .head_tid    (head_tid0),
    .head_first  (head_first0),
    .head_last   (head_last0),
    .head_dest   (head_dest0),
    .taken       (movein_taken_links[0])
  );

  tse_movein_buffer movein1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .me_valid    (me_valid[1]),
    .me_client   (me1_client),
    .me_tid      (me1_tid),
    .me_first    (me1_first),
    .me_count    (me1_count),
    .me_dest     (me1_dest),
    .request     (movein_pending[1]),
    .head_client (head_client1),
    .head_tid    (head_tid1),
    .head_first  (head_first1),
    .head_last   (head_last1),
    .head_dest   (head_dest1),
    .taken       (movein_taken_links[1])
  );

  tse_movein_buffer movein2 (
    .clk         (clk),
    .rst_n       (rst_n),
    .me_valid    (me_valid[2]),
    .me_client   (me2_client),
    .me_tid      (me2_tid),
    .me_first    (me2_first),
    .me_count    (me2_count),
    .me_dest     (me2_dest),
    .request     (movein_pending[2]),
    .head_client (head_client2),
    .head_tid    (head_tid2),
    .head_first  (head_first2),
    .head_last   (head_last2),
    .head_dest   (head_dest2),
    .taken       (movein_taken_links[2])
  );

  assign movein_request = (movein_ready != 3'd0);

  always @* begin
    movein_source = movein_select;
    case (movein_select)
      2'd0: begin
        movein_client = head_client0;
        movein_tid = head_tid0;
        movein_first = head_first0;
        movein_last = head_last0;
        movein_dest = head_dest0;
      end
      2'd1: begin
        movein_client = head_client1;
        movein_tid = head_tid1;
        movein_first = head_first1;
        movein_last = head_last1;
        movein_dest = head_dest1;
      end
      default: begin
        movein_client = head_client2;
        movein_tid = head_tid2;
        movein_first = head_first2;
        movein_last = head_last2;
        movein_dest = head_dest2;
      end
    endcase
  end

endmodule
