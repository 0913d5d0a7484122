// A rebalance pass becomes pending when a link turns degraded and starts when no other pass runs and every move
// of the last pass is answered. It loads closed ranges from the link's range memory into flop entries, one read a
// cycle in tag order, and then requests one move-out slot for each entry. An entry stays until its move-in takes
// T: its move-end turns it into a move-in request, and until then its tag holds back retirement on the link.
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
  input  wire [11:0] me0_first,
  input  wire [13:0] me0_count,
  input  wire [1:0]  me0_dest,
  input  wire [11:0] me1_first,
  input  wire [13:0] me1_count,
  input  wire [1:0]  me1_dest,
  input  wire [11:0] me2_first,
  input  wire [13:0] me2_count,
  input  wire [1:0]  me2_dest,

  // move-outs leaving S6, by source link
  input  wire [2:0]  moveout_written,
  input  wire [2:0]  moveout_stayed,
  input  wire [7:0]  moveout_s6_tag,

  // retirement stop of each link
  output wire [2:0]  block_valid,
  output wire [7:0]  block_tag,

  // slot requests
  output wire        movein_request,
  output wire [4:0]  movein_client,
  output wire [3:0]  movein_tid,
  output wire [11:0] movein_first,
  output wire [11:0] movein_last,
  output wire [1:0]  movein_source,
  output wire [1:0]  movein_dest,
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
  localparam       INDEX_BITS = (REBALANCE_ENTRIES > 32) ? 6 : (REBALANCE_ENTRIES > 16) ? 5 : 4;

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
  reg  [5:0] issued;
  reg  [5:0] resolved;
  wire       moves_open;
  reg        read_wait;
  reg  [7:0] read_tag_q;
  reg  [1:0] refusals;
  reg  [7:0] load_mark0;
  reg  [7:0] load_mark1;
  reg  [7:0] load_mark2;
  reg  [2:0] mark_held;
  reg  [2:0] mark_ahead;
  reg  [2:0] mark_was_live;

  wire       activate = cfg_rebalance_enable && !pass_active && (pass_pending != 3'd0) && !moves_open;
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
  wire [2:0]  next_scan_each = {next_tag2 == scan_tag, next_tag1 == scan_tag, next_tag0 == scan_tag};
  wire [2:0]  next_mark_each = {next_tag2 == load_mark2, next_tag1 == load_mark1, next_tag0 == load_mark0};

  wire        mark_live = |(pass_select & mark_held & mark_live_each);
  wire        mark_ahead_link = |(pass_select & mark_ahead);
  wire        scan_live = |(pass_select & scan_live_each);
  wire        scan_next = |(pass_select & next_scan_each);
  wire        link_empty = |(pass_select & empty_each);
  wire        open_mark = |(pass_select & open_mark_each);
  wire        open_oldest = |(pass_select & open_oldest_each);
  wire        open_scan = |(pass_select & open_scan_each);
  wire        link_write = |(pass_select & range_write);

  wire [7:0]  link_mark = ({8{pass_select[0]}} & load_mark0) | ({8{pass_select[1]}} & load_mark1)
                          | ({8{pass_select[2]}} & load_mark2);
  wire [7:0]  link_oldest = ({8{pass_select[0]}} & oldest_tag0) | ({8{pass_select[1]}} & oldest_tag1)
                            | ({8{pass_select[2]}} & oldest_tag2);
  wire [7:0]  link_next = ({8{pass_select[0]}} & next_tag0) | ({8{pass_select[1]}} & next_tag1)
                          | ({8{pass_select[2]}} & next_tag2);
  wire [8:0]  link_live = ({9{pass_select[0]}} & live_ranges0) | ({9{pass_select[1]}} & live_ranges1)
                          | ({9{pass_select[2]}} & live_ranges2);
  wire [31:0] link_read_data = ({32{pass_select[0]}} & range_read_data0) | ({32{pass_select[1]}} & range_read_data1)
                               | ({32{pass_select[2]}} & range_read_data2);

  // Load phase
  // Each load cycle up to the first granted read picks the start tag from the window as it stands then: the mark
  // while it is held and live, nothing while it is ahead, else the oldest tag. So a refused first read only delays
  // the pass, also when its start tag retires meanwhile. The start tag is live whenever the window is not empty,
  // so its stop test needs no second window compare. Once a read is granted, the walk also stops when it comes
  // round to the next free tag from the tag before, so it never passes the newest tag; in a full window the start
  // tag is the next free tag too.
  wire [5:0]  limit = (cfg_rebalance_limit > ENTRIES) ? ENTRIES : cfg_rebalance_limit;
  wire        limit_reached = (reads >= limit);
  wire        first_stop = mark_ahead_link || (mark_live ? open_mark : (link_empty || open_oldest));
  wire        later_stop = open_scan || !scan_live || scan_next;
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
  wire       issue = moveout_taken;
  wire       resolve = ((moveout_written | moveout_stayed) & pass_select) != 3'd0;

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
      issued <= 6'd0;
      resolved <= 6'd0;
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
        issued <= 6'd0;
        resolved <= 6'd0;
        refusals <= 2'd0;
      end

      // reads and refusals
      // The fourth refusal in a row requests a bubble and starts the count again. A request that is still
      // waiting for T absorbs a new one.
      if (granted)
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
      if (issue) begin
        issued <= issued + 6'd1;
        if (issued + 6'd1 == filled) begin
          pass_active <= 1'b0;
          loading <= 1'b1;
        end
      end
      if (resolve)
        resolved <= resolved + 6'd1;
    end
  end

  // Load marks
  // A mark is held when its tag is live as it is set, and ahead when it is the next free tag, in which case every
  // live range has been loaded. An ahead mark is held once its tag is allocated. A held mark is let go when its tag
  // retires, since a range that takes the tag again was never loaded. A mark set on any other tag was overtaken by
  // retirement, so no live range has been loaded and no mark is kept.
  wire       mark_set = stop && (reads != 6'd0);
  wire [2:0] mark_set_each = mark_set ? pass_select : 3'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      load_mark0 <= 8'd0;
      load_mark1 <= 8'd0;
      load_mark2 <= 8'd0;
    end else if (mark_set) begin
      case (pass_link)
        2'd1: load_mark1 <= cursor;
        2'd2: load_mark2 <= cursor;
        default: load_mark0 <= cursor;
      endcase
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      mark_held <= 3'd0;
      mark_ahead <= 3'd0;
      mark_was_live <= 3'd0;
    end else begin
      mark_held <= (mark_set_each & {3{!scan_next && scan_live}})
                   | (~mark_set_each & mark_ahead & ~next_mark_each)
                   | (~mark_set_each & mark_held & ~(mark_was_live & ~mark_live_each));
      mark_ahead <= (mark_set_each & {3{scan_next}}) | (~mark_set_each & mark_ahead & next_mark_each);
      mark_was_live <= (mark_set_each & {3{scan_live}}) | (~mark_set_each & mark_live_each);
    end
  end

  assign moveout_request = issue_cycle && ((pass_select & link_room) != 3'd0);

  // Move-end of the pass link
  wire        answer_valid = (me_valid & pass_select) != 3'd0;
  wire [11:0] answer_first = ({12{pass_select[0]}} & me0_first) | ({12{pass_select[1]}} & me1_first)
                             | ({12{pass_select[2]}} & me2_first);
  wire [13:0] answer_count = ({14{pass_select[0]}} & me0_count) | ({14{pass_select[1]}} & me1_count)
                             | ({14{pass_select[2]}} & me2_count);
  wire [1:0]  answer_dest = ({2{pass_select[0]}} & me0_dest) | ({2{pass_select[1]}} & me1_dest)
                            | ({2{pass_select[2]}} & me2_dest);
  wire [11:0] answer_last = answer_first + answer_count[11:0] - 12'd1;
  // A move-end that names no link breaks the MAC rules and makes no request
  wire        answer_moves = (answer_count != 14'd0) && (answer_dest != 2'd3);

  // Entry states
  // An entry is written from its move-out's S6 cycle to its move-end, and blocking over the same time unless its
  // range retired at some point from its read to the cycle after S6. Such a range has nothing left to move, so it
  // must not block, even when its tag is allocated again. An entry holds a move-in request from its move-end until
  // T.
  reg  [REBALANCE_ENTRIES-1:0] written;
  reg  [REBALANCE_ENTRIES-1:0] blocking;
  reg  [REBALANCE_ENTRIES-1:0] movein;
  reg                          fresh_valid;
  reg  [INDEX_BITS-1:0]        fresh_index;
  reg  [7:0]                   fresh_tag;

  wire [2:0] fresh_live_each = {is_live(fresh_tag, oldest_tag2, next_tag2, live_ranges2),
                                is_live(fresh_tag, oldest_tag1, next_tag1, live_ranges1),
                                is_live(fresh_tag, oldest_tag0, next_tag0, live_ranges0)};
  wire       fresh_live = |(pass_select & fresh_live_each);
  wire       written_s6 = (moveout_written & pass_select) != 3'd0;

  // Retired entries
  // The entries are read in allocation order and retirement goes in that order, so the entries whose ranges
  // retired since their reads are always the first ones. The ranges of the others are consecutive from the first
  // of them, whose tag is start + gone_count, so one window test on that tag tells how many more retired.
  reg  [5:0] gone_count;
  reg  [7:0] gone_tag;
  wire [5:0] gone_pending = reads - gone_count;
  wire       head_live = is_live(gone_tag, link_oldest, link_next, link_live);
  wire [7:0] head_behind = (link_oldest >= gone_tag) ? link_oldest - gone_tag : link_oldest - gone_tag - 8'd1;
  wire       head_all = (link_live == 9'd0) || (head_behind >= {2'b00, gone_pending});
  wire [5:0] gone_step = (head_live || gone_pending == 6'd0) ? 6'd0 : (head_all ? gone_pending : head_behind[5:0]);
  wire [5:0] gone_count_next = gone_count + gone_step;
  wire [8:0] gone_sum = {1'b0, gone_tag} + {3'b000, gone_step};
  wire [7:0] gone_tag_next = (gone_sum >= 9'd255) ? gone_sum[7:0] - 8'd255 : gone_sum[7:0];

  always @(posedge clk) begin
    if (!rst_n || activate)
      gone_count <= 6'd0;
    else
      gone_count <= gone_count_next;
  end

  always @(posedge clk) begin
    if (!rst_n)
      gone_tag <= 8'd0;
    else if (load_cycle && first_load)
      gone_tag <= cursor;
    else
      gone_tag <= gone_tag_next;
  end

  reg  [REBALANCE_ENTRIES-1:0] answer_here;
  reg  [REBALANCE_ENTRIES-1:0] written_here;
  reg  [REBALANCE_ENTRIES-1:0] retired_here;
  reg  [REBALANCE_ENTRIES-1:0] movein_head;
  reg  [REBALANCE_ENTRIES-1:0] written_next;
  reg  [REBALANCE_ENTRIES-1:0] blocking_next;
  reg  [REBALANCE_ENTRIES-1:0] movein_next;
  reg  [REBALANCE_ENTRIES-1:0] gone_now;
  reg                          answer_seen;
  reg                          movein_seen;
  integer                      n;

  always @* begin
    answer_seen = 1'b0;
    movein_seen = 1'b0;
    for (n = 0; n < REBALANCE_ENTRIES; n = n + 1) begin
      answer_here[n] = answer_valid && written[n] && !answer_seen;
      answer_seen = answer_seen || written[n];
      movein_head[n] = movein[n] && !movein_seen;
      movein_seen = movein_seen || movein[n];
      written_here[n] = written_s6 && (resolved[INDEX_BITS-1:0] == n[INDEX_BITS-1:0]);
      retired_here[n] = fresh_valid && (fresh_index == n[INDEX_BITS-1:0]) && !fresh_live;
      gone_now[n] = n < gone_count_next;
      written_next[n] = (written[n] && !answer_here[n]) || written_here[n];
      blocking_next[n] = (blocking[n] && !answer_here[n] && !retired_here[n]) || (written_here[n] && !gone_now[n]);
      movein_next[n] = (movein[n] && !(movein_taken && movein_head[n])) || (answer_here[n] && answer_moves);
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      written <= {REBALANCE_ENTRIES{1'b0}};
      blocking <= {REBALANCE_ENTRIES{1'b0}};
      movein <= {REBALANCE_ENTRIES{1'b0}};
      fresh_valid <= 1'b0;
    end else begin
      written <= written_next;
      blocking <= blocking_next;
      movein <= movein_next;
      fresh_valid <= written_s6;
    end
  end

  always @(posedge clk) begin
    if (written_s6) begin
      fresh_index <= resolved[INDEX_BITS-1:0];
      fresh_tag <= moveout_s6_tag;
    end
  end

  assign moves_open = (resolved != issued) || (written != {REBALANCE_ENTRIES{1'b0}})
                      || (movein != {REBALANCE_ENTRIES{1'b0}});

  // Entries
  // Loads fill the entries in order. A move-end replaces the entry's first sequence number with the first moved
  // one, since the move-out has already taken the range's own.
  wire [39:0] load_entry = {read_tag_q, link_read_data};
  wire [40*REBALANCE_ENTRIES-1:0] entry_flat;
  wire [14*REBALANCE_ENTRIES-1:0] moved_flat;

  genvar index;
  generate
    for (index = 0; index < REBALANCE_ENTRIES; index = index + 1) begin : entry
      localparam [5:0] POSITION = index;
      wire        entry_clk;
      wire        load_here = read_wait && (filled == POSITION);
      reg  [39:0] data;
      reg  [13:0] moved;

      tse_clock_gate gate (
        .clk         (clk),
        .enable      (load_here || answer_here[index]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        if (load_here) begin
          data <= load_entry;
        end else begin
          data[20:9] <= answer_first;
          moved <= {answer_dest, answer_last};
        end
      end

      assign entry_flat[index * 40 +: 40] = data;
      assign moved_flat[index * 14 +: 14] = moved;
    end
  endgenerate

  // Move-out of the next entry: tag, then the range record (count, first, tid, client)
  wire [39:0] issue_entry = entry_flat[issued[INDEX_BITS-1:0] * 40 +: 40];

  assign moveout_tag = issue_entry[39:32];
  assign moveout_count = issue_entry[31:21];
  assign moveout_first = issue_entry[20:9];
  assign moveout_tid = issue_entry[8:5];
  assign moveout_client = issue_entry[4:0];
  assign moveout_source = pass_link;

  // Retirement stop
  // The blocking entries hold ranges that stayed live since their reads, loaded in allocation order by a walk that
  // never passes the next free tag, so the first of them is the oldest. The pick is registered from the next
  // state, so a move-out blocks from the cycle after its S6 cycle.
  reg        stop_valid;
  reg  [7:0] stop_tag;
  reg  [7:0] stop_pick;
  reg        stop_seen;

  always @* begin
    stop_pick = 8'd0;
    stop_seen = 1'b0;
    for (n = 0; n < REBALANCE_ENTRIES; n = n + 1) begin
      if (blocking_next[n] && !stop_seen)
        stop_pick = entry_flat[n * 40 + 32 +: 8];
      stop_seen = stop_seen || blocking_next[n];
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      stop_valid <= 1'b0;
    else
      stop_valid <= stop_seen;
  end

  always @(posedge clk)
    stop_tag <= stop_pick;

  assign block_valid = stop_valid ? pass_select : 3'd0;
  assign block_tag = stop_tag;

  // Move-in request of the first answered entry
  reg  [39:0] movein_entry;
  reg  [13:0] movein_moved;

  always @* begin
    movein_entry = 40'd0;
    movein_moved = 14'd0;
    for (n = 0; n < REBALANCE_ENTRIES; n = n + 1) begin
      movein_entry = movein_entry | ({40{movein_head[n]}} & entry_flat[n * 40 +: 40]);
      movein_moved = movein_moved | ({14{movein_head[n]}} & moved_flat[n * 14 +: 14]);
    end
  end

  assign movein_client = movein_entry[4:0];
  assign movein_tid = movein_entry[8:5];
  assign movein_first = movein_entry[20:9];
  assign movein_last = movein_moved[11:0];
  assign movein_dest = movein_moved[13:12];
  assign movein_source = pass_link;

  // A move-in waits while its destination queue could not admit it at S1 in the next cycle
  assign movein_request = (movein != {REBALANCE_ENTRIES{1'b0}}) && has_room(movein_dest);

endmodule
