// Reference model of the traffic steering engine for the testbench, exact at the ports in every cycle.
// The core is advanced one whole clk cycle at a time: slots, ranges, requests and queue entries are records, and
// every effect is applied in the cycle that the interface specification gives. We keep the state private to one
// clocked block and drive the ports through nonblocking assignments, so it samples and updates like the RTL.
module tse_model #(
  parameter int REBALANCE_ENTRIES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tsf_clk,
  input  logic         tsf_rst_n,
  input  logic         host_tvalid,
  output logic         host_tready,
  input  logic [127:0] host_tdata,
  input  logic         cpl0_valid,
  output logic         cpl0_ready,
  input  logic [63:0]  cpl0_data,
  input  logic         cpl1_valid,
  output logic         cpl1_ready,
  input  logic [63:0]  cpl1_data,
  input  logic         cpl2_valid,
  output logic         cpl2_ready,
  input  logic [63:0]  cpl2_data,
  output logic         asg0_valid,
  input  logic         asg0_ready,
  output logic [95:0]  asg0_data,
  output logic         asg1_valid,
  input  logic         asg1_ready,
  output logic [95:0]  asg1_data,
  output logic         asg2_valid,
  input  logic         asg2_ready,
  output logic [95:0]  asg2_data,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // slot kinds
  localparam logic [2:0] SLOT_NONE     = 3'd0;
  localparam logic [2:0] SLOT_DESC     = 3'd1;
  localparam logic [2:0] SLOT_WRITE    = 3'd2;
  localparam logic [2:0] SLOT_READ     = 3'd3;
  localparam logic [2:0] SLOT_RESERVED = 3'd4;
  localparam logic [2:0] SLOT_MOVE_OUT = 3'd5;
  localparam logic [2:0] SLOT_MOVE_IN  = 3'd6;
  localparam logic [2:0] SLOT_BUBBLE   = 3'd7;

  // completion status
  localparam logic [1:0] DELIVERED = 2'b00;
  localparam logic [1:0] FAILED    = 2'b01;
  localparam logic [1:0] MOVED     = 2'b10;
  localparam logic [1:0] MOVE_END  = 2'b11;

  // rebalancer phases
  localparam int PASS_IDLE = 0;
  localparam int PASS_LOAD = 1;
  localparam int PASS_MOVE = 2;

  // load mark states
  localparam logic [1:0] MARK_NONE  = 2'd0;
  localparam logic [1:0] MARK_AHEAD = 2'd1;
  localparam logic [1:0] MARK_HELD  = 2'd2;

  localparam int MAX_18 = 262143;
  localparam longint MAX_30 = 1073741823;
  localparam logic [63:0] RESET_WORD = (64'd256 << 42) | (64'd256 << 18);
  localparam logic [27:0] RESET_MASKS = 28'h0FFFFFF;

  typedef struct packed {
    logic [2:0]   kind;
    logic [127:0] packet;
    logic [2:0]   table_mask;
    logic [2:0]   mask;
    logic [1:0]   link;
    logic [1:0]   peer;
    logic [4:0]   client;
    logic [3:0]   tid;
    logic [11:0]  first;
    logic [13:0]  count;
    logic [7:0]   tag;
    logic [53:0]  charge;
    logic [59:0]  predict;
    logic         captured;
    logic [63:0]  data;
    logic [1:0]   choice;
    logic         has_dest;
    logic [17:0]  stamp;
    logic         changed;
  } slot_t;

  typedef struct packed {
    logic        valid;
    logic [4:0]  client;
    logic [3:0]  tid;
    logic [11:0] first;
    logic [13:0] count;
    logic [7:0]  tag;
  } range_t;

  typedef struct packed {
    logic [1:0]  dest;
    logic [11:0] first;
    logic [13:0] count;
    logic [3:0]  tid;
    logic [4:0]  client;
  } request_t;

  typedef struct packed {
    logic        valid;
    logic [63:0] data;
    logic        fold;
    logic [17:0] sample;
    logic [17:0] charge;
    logic [17:0] charge_moved;
    logic        write;
    logic [6:0]  address;
    logic [63:0] word;
  } completion_t;

  assign scan_out = 9'd0;

  // port vectors
  logic [2:0]  cpl_valid;
  logic [63:0] cpl_data [0:2];
  logic [2:0]  asg_ready;
  assign cpl_valid = {cpl2_valid, cpl1_valid, cpl0_valid};
  assign cpl_data[0] = cpl0_data;
  assign cpl_data[1] = cpl1_data;
  assign cpl_data[2] = cpl2_data;
  assign asg_ready = {asg2_ready, asg1_ready, asg0_ready};

  // reset synchronizers
  logic [1:0] core_sync;
  logic [1:0] tsf_sync;
  logic       core_run;
  logic       tsf_run;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) core_sync <= 2'b00;
    else core_sync <= {core_sync[0], 1'b1};
  end

  always @(posedge tsf_clk or negedge tsf_rst_n) begin
    if (!tsf_rst_n) tsf_sync <= 2'b00;
    else tsf_sync <= {tsf_sync[0], 1'b1};
  end

  assign core_run = test_mode ? rst_n : core_sync[1];
  assign tsf_run = test_mode ? tsf_rst_n : tsf_sync[1];

  // TSF domain
  logic        tsf_state;
  logic [31:0] tsf_count;
  logic [31:0] tsf_gray;

  always @(posedge tsf_clk) begin
    tsf_state <= !tsf_run;
    if (tsf_state) begin
      tsf_count <= 32'd0;
      tsf_gray <= 32'd0;
    end else begin
      tsf_count <= tsf_count + 32'd1;
      tsf_gray <= (tsf_count + 32'd1) ^ ((tsf_count + 32'd1) >> 1);
    end
  end

  // core view of time
  function automatic logic [31:0] gray_to_binary(input logic [31:0] gray);
    logic [31:0] binary;
    binary[31] = gray[31];
    for (int i = 30; i >= 0; i--) binary[i] = binary[i + 1] ^ gray[i];
    return binary;
  endfunction

  function automatic logic [17:0] time_units(input logic [31:0] count);
    logic [63:0] scaled;
    scaled = {32'd0, count} * 64'd5;
    return scaled[21:4];
  endfunction

  logic [31:0] gray_meta;
  logic [31:0] gray_sync;
  logic [31:0] time_binary;
  logic [17:0] now;
  logic        state_meta;
  logic        state_seen;

  always @(posedge clk) begin
    gray_meta <= tsf_gray;
    gray_sync <= gray_meta;
    time_binary <= gray_to_binary(gray_sync);
    now <= time_units(time_binary);
    state_meta <= tsf_state;
    state_seen <= state_meta;
  end

  // arithmetic helpers
  function automatic int sign18(input logic [17:0] value);
    return value[17] ? int'({14'd0, value}) - 262144 : int'({14'd0, value});
  endfunction

  function automatic int clamp(input int value, input int high);
    if (value < 0) return 0;
    if (value > high) return high;
    return value;
  endfunction

  function automatic longint clamp64(input longint value, input longint high);
    if (value < 0) return 0;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int average(input int old, input int sample, input logic [3:0] weight);
    return old + ((sample - old) >>> weight);
  endfunction

  function automatic logic [1:0] access_category(input logic [3:0] tid);
    case (tid[2:0])
      3'd1, 3'd2: return 2'd0;
      3'd0, 3'd3: return 2'd1;
      3'd4, 3'd5: return 2'd2;
      default:    return 2'd3;
    endcase
  endfunction

  function automatic logic [15:0] effective(input int apb, input int loss);
    int value;
    value = (apb * (256 + loss)) >>> 8;
    return 16'(clamp(value, 65535));
  endfunction

  // configuration
  logic [17:0] delay_threshold;
  logic [7:0]  loss_threshold;
  logic [11:0] avg_weights;
  logic [11:0] fold_weights;
  logic [3:0]  high_water;
  logic        rebalance_enable;
  logic [5:0]  rebalance_limit;
  logic [15:0] dropped;

  // memories
  logic [27:0] client_table [0:63];
  logic [63:0] stats_a [0:383];
  logic [63:0] stats_b [0:383];
  logic [31:0] range_mem [0:767];

  // loop
  logic [17:0] backlog [0:2];
  logic [15:0] in_flight [0:2];
  logic [29:0] bytes_flight [0:2];
  logic [15:0] drain_rate [0:2];
  logic [2:0]  rate_phase;
  logic [17:0] sample_backlog [0:2];
  logic [30:0] sample_bytes [0:2];
  logic [1:0]  last_link [0:31];
  logic [31:0] last_valid;

  // statistics and time fence
  logic [17:0] link_delay [0:2];
  logic [7:0]  link_loss [0:2];
  logic [2:0]  degraded;
  logic [2:0]  degraded_prev;
  logic [15:0] fence [0:2];
  completion_t completions [0:47];

  // range tracking
  range_t      open_range [0:2];
  int          oldest [0:2];
  int          live [0:2];
  logic        stop_valid;
  logic [7:0]  stop_tag;

  // rebalancer
  int          pass_phase;
  logic [1:0]  pass_link;
  logic [2:0]  pass_pending;
  int          pass_cursor;
  int          pass_loaded;
  int          pass_next;
  int          pass_refused;
  logic        bubble_request;
  int          load_mark [0:2];
  logic [1:0]  mark_state [0:2];
  logic [2:0]  mark_was_live;
  int          pass_resolved;
  logic [31:0] entry_record [0:REBALANCE_ENTRIES-1];
  logic [7:0]  entry_tag [0:REBALANCE_ENTRIES-1];
  request_t    entry_moved [0:REBALANCE_ENTRIES-1];
  logic [REBALANCE_ENTRIES-1:0] entry_written;
  logic [REBALANCE_ENTRIES-1:0] entry_blocking;
  logic [REBALANCE_ENTRIES-1:0] entry_gone;
  logic [REBALANCE_ENTRIES-1:0] entry_movein;
  logic        fresh_valid;
  int          fresh_index;

  // pipeline, buffers and queues
  slot_t       slot_s1;
  slot_t       slot_s2;
  slot_t       slot_s3;
  slot_t       slot_s4;
  slot_t       slot_s5;
  slot_t       slot_s6;
  logic [127:0] ingress [0:1];
  int          ingress_count;
  logic [95:0] queue [0:26];
  int          queue_head [0:2];
  int          queue_count [0:2];

  // port state
  logic        host_tready_q;
  logic [2:0]  cpl_ready_q;
  logic [2:0]  asg_valid_q;
  int          init_count;
  logic        init_done;
  logic        host_ready;
  logic [2:0]  cpl_ready;
  logic [95:0] out_data [0:2];
  int          cycle;

  // start-of-cycle view and cycle temporaries
  int          base [0:2];
  int          occupancy [0:2];
  int          pending [0:2];
  int          flight_start [0:2];
  int          oldest_start [0:2];
  int          live_start [0:2];
  range_t      open_start [0:2];
  logic [15:0] fence_start [0:2];
  logic [17:0] now_cycle;
  logic        seen_cycle;
  int          drain [0:2];
  int          flight_delta [0:2];
  int          backlog_start [0:2];
  longint      bytes_start [0:2];
  longint      bytes_delta [0:2];
  longint      length_s6 [0:2];
  logic [2:0]  allocated;
  int          allocated_tag [0:2];
  int          charge_now [0:2];
  logic [2:0]  range_write;
  logic        host_take;
  logic [2:0]  cpl_take;
  logic [2:0]  asg_take;
  logic        admitted;
  logic        write_now;
  logic [15:0] write_address;
  logic [63:0] write_data;
  logic        written_push;
  logic        moves_open;
  slot_t       slot_at_t;

  // register reads
  function automatic logic [63:0] register_read(input logic [15:0] address);
    int k;
    logic [63:0] value;
    value = 64'd0;
    if (address == 16'h0100) value = {46'd0, delay_threshold};
    else if (address == 16'h0101) value = {56'd0, loss_threshold};
    else if (address == 16'h0102) value = {52'd0, avg_weights};
    else if (address == 16'h0103) value = {60'd0, high_water};
    else if (address == 16'h0105) value = {50'd0, rebalance_limit, 7'd0, rebalance_enable};
    else if (address >= 16'h0200 && address <= 16'h0202) begin
      k = int'(address) - 'h200;
      value = {46'd0, backlog[k]};
    end else if (address >= 16'h0204 && address <= 16'h0206) begin
      k = int'(address) - 'h204;
      value = {48'd0, in_flight[k]};
    end else if (address == 16'h0208) begin
      value = {55'd0, pass_phase != PASS_IDLE, pass_link, pass_pending, degraded};
    end else if (address >= 16'h020C && address <= 16'h020E) begin
      k = int'(address) - 'h20C;
      value = {{46{link_delay[k][17]}}, link_delay[k]};
    end else if (address >= 16'h0210 && address <= 16'h0212) begin
      k = int'(address) - 'h210;
      value = {56'd0, link_loss[k]};
    end else if (address >= 16'h0214 && address <= 16'h0216) begin
      k = int'(address) - 'h214;
      value = 64'(live[k]);
    end else if (address == 16'h0218) value = {48'd0, dropped};
    return value;
  endfunction

  function automatic logic live_tag(input int link, input int tag);
    if (tag >= 255) return 1'b0;
    return ((tag - oldest_start[link] + 255) % 255) < live_start[link];
  endfunction

  // output queues
  task automatic queue_push(input int link, input logic [95:0] record);
    if (queue_count[link] >= 9) $error("tse_model: output queue %0d overflow", link);
    queue[link * 9 + (queue_head[link] + queue_count[link]) % 9] = record;
    queue_count[link] = queue_count[link] + 1;
  endtask

  // range tracking
  task automatic close_range(input int link);
    range_t range;
    range = open_range[link];
    if (range.valid && range.tag != 8'd255) begin
      range_mem[link * 256 + int'(range.tag)] = {11'(range.count - 14'd1), range.first, range.tid, range.client};
      range_write[link] = 1'b1;
    end
  endtask

  // The decision uses the count at the start of the cycle, before any retirement in the same cycle.
  task automatic allocate_tag(input int link, output logic [7:0] tag);
    if (live_start[link] >= 255) begin
      tag = 8'd255;
    end else begin
      tag = 8'((oldest[link] + live[link]) % 255);
      live[link] = live[link] + 1;
      allocated[link] = 1'b1;
      allocated_tag[link] = int'(tag);
    end
  endtask

  task automatic open_new(input int link, input logic [4:0] client, input logic [3:0] tid, input logic [11:0] first,
                          input logic [13:0] count);
    range_t range;
    close_range(link);
    range.valid = 1'b1;
    range.client = client;
    range.tid = tid;
    range.first = first;
    range.count = count;
    allocate_tag(link, range.tag);
    open_range[link] = range;
  endtask

  // Retirement stops at the oldest range of the pass with a written, unanswered move-out that was still live in the
  // cycle after its S6 cycle. A walk never passes the newest tag, so those ranges are in tag order and the first of
  // them is the oldest.
  task automatic retire(input int link, input logic [7:0] tag);
    int position;
    int blocked;
    int stop;
    position = (int'(tag) - oldest_start[link] + 255) % 255;
    if (tag != 8'd255 && position >= 1 && position < live_start[link]) begin
      stop = position;
      if (stop_valid && link == int'(pass_link)) begin
        blocked = (int'(stop_tag) - oldest_start[link] + 255) % 255;
        if (blocked < stop) stop = blocked;
      end
      oldest[link] = (oldest_start[link] + stop) % 255;
      live[link] = live[link] - stop;
    end
  endtask

  // The averages change in cycle t + 10 with the weights of cycle t + 9, which fold_weights still holds. Copy B
  // holds the word after every earlier completion, which is what the forwarding in the update gives.
  task automatic fold_completion(input int link, inout completion_t entry);
    logic [63:0] word;
    logic [63:0] data;
    logic [1:0]  status;
    int          delay;
    int          apb;
    int          loss;
    int          sample;
    int          bytes;
    logic [15:0] eff;

    data = entry.data;
    status = data[63:62];
    entry.address = {data[34:30], access_category(data[29:26])};
    word = stats_b[link * 128 + int'(entry.address)];
    delay = sign18(word[17:0]);
    apb = int'(word[33:18]);
    loss = int'(word[41:34]);
    bytes = int'(data[48:35]);

    if (status == DELIVERED || status == FAILED) begin
      if (status == DELIVERED) begin
        if (entry.fold) begin
          delay = average(delay, sign18(entry.sample), fold_weights[3:0]);
          link_delay[link] = 18'(average(sign18(link_delay[link]), sign18(entry.sample), fold_weights[3:0]));
        end
        if (bytes > 0) begin
          sample = clamp((int'(data[61:49]) << 10) / bytes, 65535);
          apb = average(apb, sample, fold_weights[7:4]);
        end
        sample = 0;
      end else begin
        sample = 255;
      end
      loss = average(loss, sample, fold_weights[11:8]);
      link_loss[link] = 8'(average(int'(link_loss[link]), sample, fold_weights[11:8]));
      eff = effective(apb, loss);
      word = {6'd0, eff, 8'(loss), 16'(apb), 18'(delay)};
      stats_b[link * 128 + int'(entry.address)] = word;
      entry.word = word;
      entry.write = 1'b1;
    end
  endtask

  // reset
  task automatic reset_core();
    init_count = 0;
    init_done = 1'b0;
    delay_threshold = 18'd3125;
    loss_threshold = 8'd64;
    avg_weights = 12'h444;
    fold_weights = 12'h444;
    high_water = 4'd8;
    rebalance_enable = 1'b1;
    rebalance_limit = 6'(REBALANCE_ENTRIES);
    dropped = 16'd0;
    last_valid = 32'd0;
    degraded = 3'd0;
    degraded_prev = 3'd0;
    rate_phase = 3'd0;
    mark_was_live = 3'd0;
    for (int k = 0; k < 3; k++) begin
      backlog[k] = 18'd0;
      in_flight[k] = 16'd0;
      bytes_flight[k] = 30'd0;
      drain_rate[k] = 16'd256;
      sample_backlog[k] = 18'd0;
      sample_bytes[k] = 31'd0;
      mark_state[k] = MARK_NONE;
      link_delay[k] = 18'd0;
      link_loss[k] = 8'd0;
      fence[k] = 16'd0;
      open_range[k] = '0;
      oldest[k] = 0;
      live[k] = 0;
      load_mark[k] = 0;
      queue_head[k] = 0;
      queue_count[k] = 0;
      out_data[k] = 96'd0;
    end
    for (int i = 0; i < 48; i++) completions[i] = '0;
    pass_phase = PASS_IDLE;
    pass_link = 2'd0;
    pass_pending = 3'd0;
    pass_cursor = 0;
    pass_loaded = 0;
    pass_next = 0;
    pass_refused = 0;
    pass_resolved = 0;
    entry_written = '0;
    entry_blocking = '0;
    entry_gone = '0;
    entry_movein = '0;
    fresh_valid = 1'b0;
    stop_valid = 1'b0;
    bubble_request = 1'b0;
    slot_s1 = '0;
    slot_s2 = '0;
    slot_s3 = '0;
    slot_s4 = '0;
    slot_s5 = '0;
    slot_s6 = '0;
    ingress_count = 0;
    host_ready = 1'b0;
    cpl_ready = 3'd0;
    cycle = 0;
  endtask

  // one core cycle
  task automatic step_core();
    logic [2:0]   above;
    logic [2:0]   reduced;
    logic [2:0]   mask;
    logic [53:0]  charges;
    logic [59:0]  predicts;
    logic [127:0] packet;
    logic [63:0]  word;
    logic [63:0]  data;
    logic [95:0]  record;
    logic [27:0]  masks;
    logic [2:0]   degraded_next;
    logic [2:0]   rise;
    logic         bubble_taken;
    logic         bubble_new;
    logic [2:0]   mark_new;
    logic [2:0]   mark_new_live;
    logic [1:0]   mark_new_state [0:2];
    logic [2:0]   mark_live;
    logic         stop;
    completion_t  entry;
    request_t     request;
    range_t       range;
    slot_t        slot;
    int           phase_start;
    logic [2:0]   pass_pending_start;
    logic         bubble_start;
    int           address;
    int           best;
    int           best_value;
    int           value;
    int           link;
    int           limit;
    int           next_tag;
    logic         starting;
    logic         skip;

    // handshakes
    host_take = host_tvalid && host_ready;
    for (int k = 0; k < 3; k++) begin
      cpl_take[k] = cpl_valid[k] && cpl_ready[k];
      asg_take[k] = asg_ready[k] && queue_count[k] != 0;
    end

    // start of cycle
    for (int k = 0; k < 3; k++) begin
      base[k] = in_flight[k] == 16'd0 ? 0 : int'(backlog[k]);
      backlog_start[k] = int'(backlog[k]);
      bytes_start[k] = longint'(bytes_flight[k]);
      bytes_delta[k] = 0;
      length_s6[k] = 0;
      occupancy[k] = queue_count[k];
      flight_start[k] = int'(in_flight[k]);
      oldest_start[k] = oldest[k];
      live_start[k] = live[k];
      open_start[k] = open_range[k];
      fence_start[k] = fence[k];
      pending[k] = 0;
    end
    for (int stage = 2; stage <= 6; stage++) begin
      case (stage)
        2: mask = slot_s2.mask;
        3: mask = slot_s3.mask;
        4: mask = slot_s4.mask;
        5: mask = slot_s5.mask;
        default: mask = slot_s6.mask;
      endcase
      for (int k = 0; k < 3; k++) pending[k] = pending[k] + int'(mask[k]);
    end
    now_cycle = now;
    seen_cycle = state_seen;
    phase_start = pass_phase;
    pass_pending_start = pass_pending;
    bubble_start = bubble_request;
    moves_open = pass_resolved != pass_next || entry_written != '0 || entry_movein != '0;

    // initialization after reset
    if (!init_done) begin
      if (init_count == 0) begin
        for (int i = 0; i < 384; i++) begin
          stats_a[i] = RESET_WORD;
          stats_b[i] = RESET_WORD;
        end
        for (int i = 0; i < 64; i++) client_table[i] = RESET_MASKS;
      end
      init_count = init_count + 1;
      if (init_count == 128) init_done = 1'b1;
    end

    // Registers are read with their values in the slot's S2 cycle. Table words were read at T and statistics words
    // at admission.
    if (slot_s2.kind == SLOT_READ && !slot_s2.captured) begin
      slot_s2.data = register_read(slot_s2.packet[79:64]);
      slot_s2.captured = 1'b1;
    end

    // S1: admission
    admitted = 1'b0;
    write_now = 1'b0;
    slot = slot_s1;
    case (slot.kind)
      SLOT_NONE: admitted = 1'b0;
      SLOT_DESC: begin
        above = 3'd0;
        for (int k = 0; k < 3; k++) if (occupancy[k] + pending[k] >= int'(high_water)) above[k] = 1'b1;
        reduced = slot.table_mask & ~above;
        if (reduced == 3'd0) reduced = slot.table_mask;
        admitted = 1'b1;
        for (int k = 0; k < 3; k++) if (reduced[k] && occupancy[k] + pending[k] >= 8) admitted = 1'b0;
        if (admitted) begin
          packet = slot.packet;
          address = int'({packet[66:62], access_category(packet[61:58])});
          charges = 54'd0;
          predicts = 60'd0;
          for (int k = 0; k < 3; k++) begin
            word = stats_a[k * 128 + address];
            value = clamp((int'(packet[45:32]) * int'(word[57:42])) >>> 10, MAX_18);
            charges[k * 18 +: 18] = 18'(value);
            predicts[k * 20 +: 20] = 20'(value + sign18(word[17:0]));
          end
          slot.mask = reduced;
          slot.charge = charges;
          slot.predict = predicts;
        end
      end
      SLOT_READ: begin
        admitted = occupancy[0] + pending[0] < 8;
        if (admitted) begin
          slot.mask = 3'b001;
          packet = slot.packet;
          if (packet[79:64] >= 16'h1000 && packet[79:64] <= 16'h117F) begin
            slot.data = stats_a[int'(packet[79:64]) - 'h1000];
            slot.captured = 1'b1;
          end
        end
      end
      SLOT_MOVE_OUT, SLOT_MOVE_IN: begin
        link = int'(slot.link);
        admitted = occupancy[link] + pending[link] < 9;
        if (admitted) slot.mask = 3'b001 << link;
      end
      default: begin
        admitted = 1'b1;
        slot.mask = 3'd0;
        if (slot.kind == SLOT_WRITE) begin
          packet = slot.packet;
          write_now = 1'b1;
          write_address = packet[79:64];
          write_data = packet[63:0];
        end
      end
    endcase
    slot_s1 = slot;

    // S5: link-choice loop
    for (int k = 0; k < 3; k++) begin
      charge_now[k] = 0;
      drain[k] = 0;
      flight_delta[k] = 0;
    end
    slot = slot_s5;
    if (slot.kind == SLOT_DESC && slot.mask != 3'd0) begin
      mask = slot.mask;
      charges = slot.charge;
      predicts = slot.predict;
      best = -1;
      best_value = 0;
      for (int k = 0; k < 3; k++) begin
        if (mask[k]) begin
          value = base[k] + int'($signed(predicts[k * 20 +: 20]));
          if (best < 0 || value < best_value) begin
            best = k;
            best_value = value;
          end
        end
      end
      packet = slot.packet;
      address = int'(packet[66:62]);
      slot.choice = 2'(best);
      charge_now[best] = int'(charges[best * 18 +: 18]);
      slot.stamp = now_cycle + 18'(base[best]) + 18'(charge_now[best]);
      slot.changed = !last_valid[address] || last_link[address] != 2'(best);
      last_link[address] = 2'(best);
      last_valid[address] = 1'b1;
      flight_delta[best] = 1;
    end else if (slot.kind == SLOT_MOVE_OUT) begin
      mask = slot.table_mask & ~degraded & ~(3'b001 << slot.link);
      best = -1;
      best_value = 0;
      for (int k = 0; k < 3; k++) begin
        if (mask[k] && (best < 0 || base[k] < best_value)) begin
          best = k;
          best_value = base[k];
        end
      end
      slot.has_dest = best >= 0;
      slot.choice = best >= 0 ? 2'(best) : 2'd0;
    end else if (slot.kind == SLOT_MOVE_IN) begin
      slot.stamp = now_cycle + 18'(base[slot.link]);
    end
    slot_s5 = slot;

    // drains of completions taken 13 cycles ago, with their bytes in flight
    for (int k = 0; k < 3; k++) begin
      entry = completions[k * 16 + ((cycle - 13) & 15)];
      if (entry.valid) begin
        data = entry.data;
        if (data[63:62] == DELIVERED || data[63:62] == FAILED) begin
          drain[k] = drain[k] + int'(entry.charge);
          flight_delta[k] = flight_delta[k] - 1;
          bytes_delta[k] = bytes_delta[k] - longint'(data[48:35]);
        end else if (data[63:62] == MOVED) begin
          drain[k] = drain[k] + int'(entry.charge);
          flight_delta[k] = flight_delta[k] - 1;
          bytes_delta[k] = bytes_delta[k] - longint'(data[48:35]);
          if (data[50:49] != 2'd3) begin
            drain[data[50:49]] = drain[data[50:49]] - int'(entry.charge_moved);
            flight_delta[data[50:49]] = flight_delta[data[50:49]] + 1;
            bytes_delta[data[50:49]] = bytes_delta[data[50:49]] + longint'(data[48:35]);
          end
        end
      end
    end

    for (int k = 0; k < 3; k++) begin
      backlog[k] = 18'(clamp(base[k] + charge_now[k] - drain[k], MAX_18));
      in_flight[k] = 16'(clamp(flight_start[k] + flight_delta[k], 65535));
    end

    // output transfers
    for (int k = 0; k < 3; k++) begin
      if (asg_take[k]) begin
        queue_head[k] = (queue_head[k] + 1) % 9;
        queue_count[k] = queue_count[k] - 1;
      end
    end

    // S6: records and range tracking
    range_write = 3'd0;
    allocated = 3'd0;
    written_push = 1'b0;
    slot = slot_s6;
    packet = slot.packet;
    record = 96'd0;
    case (slot.kind)
      SLOT_DESC: begin
        if (slot.mask == 3'd0) begin
          dropped = dropped + 16'd1;
        end else begin
          link = int'(slot.choice);
          range = open_range[link];
          if (range.valid && range.client == packet[66:62] && range.tid == packet[61:58]
              && packet[57:46] == range.first + range.count[11:0] && range.count < 14'd2048) begin
            range.count = range.count + 14'd1;
            open_range[link] = range;
          end else begin
            open_new(link, packet[66:62], packet[61:58], packet[57:46], 14'd1);
          end
          range = open_range[link];
          record[66:0] = packet[66:0];
          record[74:67] = range.tag;
          record[92:75] = slot.stamp;
          record[93] = slot.changed;
          record[95:94] = 2'b00;
          queue_push(link, record);
          length_s6[link] = longint'(packet[45:32]);
          bytes_delta[link] = bytes_delta[link] + longint'(packet[45:32]);
        end
      end
      SLOT_MOVE_OUT: begin
        if (slot.has_dest) begin
          record[11:0] = slot.first;
          record[23:12] = slot.first + slot.count[11:0] - 12'd1;
          record[25:24] = slot.choice;
          record[61:58] = slot.tid;
          record[66:62] = slot.client;
          record[74:67] = slot.tag;
          record[95:94] = 2'b01;
          queue_push(int'(slot.link), record);
          written_push = 1'b1;
        end
        pass_resolved = pass_resolved + 1;
      end
      SLOT_MOVE_IN: begin
        link = int'(slot.link);
        open_new(link, slot.client, slot.tid, slot.first, slot.count);
        range = open_range[link];
        record[11:0] = slot.first;
        record[23:12] = slot.first + slot.count[11:0] - 12'd1;
        record[25:24] = slot.peer;
        record[61:58] = slot.tid;
        record[66:62] = slot.client;
        record[74:67] = range.tag;
        record[92:75] = slot.stamp;
        record[95:94] = 2'b10;
        queue_push(link, record);
      end
      SLOT_READ: begin
        record[63:0] = slot.data;
        record[79:64] = packet[79:64];
        record[95:94] = 2'b11;
        queue_push(0, record);
      end
      default: ;
    endcase

    // T: slot selection and client-table access
    bubble_taken = 1'b0;
    slot_at_t = '0;
    if (slot_s1.kind == SLOT_NONE || admitted) begin
      // A move takes T only when its link can admit it at S1 in the next cycle. Move-ins leave in entry order.
      link = -1;
      for (int i = REBALANCE_ENTRIES - 1; i >= 0; i--) begin
        if (entry_movein[i]) link = i;
      end
      slot = '0;
      if (link >= 0 && occupancy[entry_moved[link].dest] + pending[entry_moved[link].dest] < 8) begin
        request = entry_moved[link];
        data[31:0] = entry_record[link];
        entry_movein[link] = 1'b0;
        slot.kind = SLOT_MOVE_IN;
        slot.link = request.dest;
        slot.peer = pass_link;
        slot.client = data[4:0];
        slot.tid = data[8:5];
        slot.first = request.first;
        slot.count = request.count;
      end else if (bubble_start) begin
        slot.kind = SLOT_BUBBLE;
        bubble_taken = 1'b1;
      end else if (phase_start == PASS_MOVE && occupancy[pass_link] + pending[pass_link] < 8) begin
        data[31:0] = entry_record[pass_next];
        slot.kind = SLOT_MOVE_OUT;
        slot.link = pass_link;
        slot.client = data[4:0];
        slot.tid = data[8:5];
        slot.first = data[20:9];
        slot.count = {3'd0, data[31:21]} + 14'd1;
        slot.tag = entry_tag[pass_next];
        pass_next = pass_next + 1;
        if (pass_next >= pass_loaded) pass_phase = PASS_IDLE;
      end else if (ingress_count > 0) begin
        packet = ingress[0];
        ingress[0] = ingress[1];
        ingress_count = ingress_count - 1;
        slot.packet = packet;
        case (packet[127:126])
          2'b00: slot.kind = SLOT_DESC;
          2'b01: slot.kind = SLOT_WRITE;
          2'b10: slot.kind = SLOT_READ;
          default: slot.kind = SLOT_RESERVED;
        endcase
        slot.client = packet[66:62];
        slot.tid = packet[61:58];
      end

      packet = slot.packet;
      if (slot.kind == SLOT_DESC || slot.kind == SLOT_MOVE_OUT) begin
        masks = client_table[{slot.client, slot.tid[3]}];
        slot.table_mask = masks[3 * int'(slot.tid[2:0]) +: 3];
      end else if (slot.kind == SLOT_READ && packet[79:64] < 16'h0040) begin
        slot.data = {36'd0, client_table[packet[69:64]]};
        slot.captured = 1'b1;
      end else if (slot.kind == SLOT_WRITE && packet[79:64] < 16'h0040) begin
        client_table[packet[69:64]] = packet[27:0];
      end
      slot_at_t = slot;
    end

    // completions at t + 1: retirement, delay sample, fence, move-ends
    for (int k = 0; k < 3; k++) begin
      entry = completions[k * 16 + ((cycle - 1) & 15)];
      if (entry.valid) begin
        data = entry.data;
        if (data[63:62] == MOVE_END) begin
          // A move-end answers the first written entry of the pass. One naming link 3 breaks the MAC rules and
          // makes no request.
          link = -1;
          for (int i = REBALANCE_ENTRIES - 1; i >= 0; i--) begin
            if (entry_written[i]) link = i;
          end
          if (k == int'(pass_link) && link >= 0) begin
            entry_written[link] = 1'b0;
            entry_blocking[link] = 1'b0;
            entry_moved[link].dest = data[50:49];
            entry_moved[link].first = data[11:0];
            entry_moved[link].count = data[48:35];
            entry_movein[link] = data[48:35] != 14'd0 && data[50:49] != 2'd3;
          end
        end else begin
          retire(k, data[25:18]);
          entry.fold = data[63:62] == DELIVERED && !seen_cycle && fence_start[k] == 16'd0;
          entry.sample = now_cycle - data[17:0];
          if (!seen_cycle && fence[k] != 16'd0) fence[k] = fence[k] - 16'd1;
          completions[k * 16 + ((cycle - 1) & 15)] = entry;
        end
      end
    end
    if (seen_cycle) for (int k = 0; k < 3; k++) fence[k] = in_flight[k];

    // statistics: degraded flags, word writes at t + 11, averages at t + 10, charges at t + 9 (a moved MSDU is
    // charged on its destination at the destination's rate)
    for (int k = 0; k < 3; k++) begin
      degraded_next[k] = sign18(link_delay[k]) > int'({14'd0, delay_threshold}) || link_loss[k] > loss_threshold;
    end
    for (int k = 0; k < 3; k++) begin
      entry = completions[k * 16 + ((cycle - 11) & 15)];
      if (entry.valid && entry.write) stats_a[k * 128 + int'(entry.address)] = entry.word;
    end
    for (int k = 0; k < 3; k++) begin
      entry = completions[k * 16 + ((cycle - 9) & 15)];
      if (entry.valid) begin
        data = entry.data;
        entry.charge = 18'(clamp((int'(data[48:35]) * int'(drain_rate[k])) >>> 10, MAX_18));
        if (data[63:62] == MOVED && data[50:49] != 2'd3)
          entry.charge_moved = 18'(clamp((int'(data[48:35]) * int'(drain_rate[data[50:49]])) >>> 10, MAX_18));
        completions[k * 16 + ((cycle - 9) & 15)] = entry;
      end
    end
    for (int k = 0; k < 3; k++) begin
      entry = completions[k * 16 + ((cycle - 10) & 15)];
      if (entry.valid) begin
        fold_completion(k, entry);
        completions[k * 16 + ((cycle - 10) & 15)] = entry;
      end
    end

    // rebalancer: loading
    bubble_new = 1'b0;
    mark_new = 3'd0;
    for (int k = 0; k < 3; k++) mark_live[k] = live_tag(k, load_mark[k]);
    if (phase_start == PASS_LOAD) begin
      link = int'(pass_link);
      // Until a read is granted, each load cycle chooses the start tag from the window as it stands then.
      starting = pass_loaded == 0;
      if (starting)
        pass_cursor = mark_state[link] == MARK_HELD && live_tag(link, load_mark[link]) ? load_mark[link]
                                                                                       : oldest_start[link];

      // A mark ahead of every live range has nothing behind it to load. The walk stops when it comes round to the
      // next free tag from the tag before, the oldest one in a full window, so it never passes the newest tag, and
      // a mark set there is ahead even though that tag is live.
      skip = starting && mark_state[link] == MARK_AHEAD;
      next_tag = (oldest_start[link] + live_start[link]) % 255;
      limit = int'(rebalance_limit) < REBALANCE_ENTRIES ? int'(rebalance_limit) : REBALANCE_ENTRIES;
      range = open_start[link];
      stop = skip || !live_tag(link, pass_cursor) || (range.valid && int'(range.tag) == pass_cursor) ||
             pass_loaded >= limit || (pass_loaded > 0 && pass_cursor == next_tag);
      if (stop) begin
        if (pass_loaded > 0) begin
          mark_new[link] = 1'b1;
          mark_new_live[link] = live_tag(link, pass_cursor);
          mark_new_state[link] = pass_cursor == next_tag ? MARK_AHEAD
                                 : live_tag(link, pass_cursor) ? MARK_HELD : MARK_NONE;
          load_mark[link] = pass_cursor;
          pass_phase = PASS_MOVE;
          pass_next = 0;
        end else begin
          pass_phase = PASS_IDLE;
        end
      end else if (range_write[link]) begin
        pass_refused = pass_refused + 1;
        if (pass_refused == 4) begin
          bubble_new = 1'b1;
          pass_refused = 0;
        end
      end else begin
        entry_record[pass_loaded] = range_mem[link * 256 + pass_cursor];
        entry_tag[pass_loaded] = 8'(pass_cursor);
        entry_gone[pass_loaded] = 1'b0;
        pass_loaded = pass_loaded + 1;
        pass_cursor = (pass_cursor + 1) % 255;
        pass_refused = 0;
      end
    end
    bubble_request = (bubble_start && !bubble_taken) || bubble_new;

    // A held mark is forgotten once its tag retires, so a newer range that takes the tag is never taken for it. A
    // mark ahead is held from the allocation of its tag on, also one allocated in the cycle that set it.
    for (int k = 0; k < 3; k++) begin
      if (mark_new[k]) begin
        mark_state[k] = mark_new_state[k];
        mark_was_live[k] = mark_new_live[k];
      end else begin
        if (mark_state[k] == MARK_HELD && !mark_live[k] && mark_was_live[k]) mark_state[k] = MARK_NONE;
        mark_was_live[k] = mark_live[k];
      end
      if (mark_state[k] == MARK_AHEAD && allocated[k] && allocated_tag[k] == load_mark[k]) mark_state[k] = MARK_HELD;
    end

    // rebalancer: pending passes and activation
    rise = degraded & ~degraded_prev;
    pass_pending = pass_pending_start | rise;
    if (phase_start == PASS_IDLE && pass_pending_start != 3'd0 && rebalance_enable && !moves_open) begin
      link = pass_pending_start[0] ? 0 : pass_pending_start[1] ? 1 : 2;
      pass_pending[link] = rise[link];
      pass_phase = PASS_LOAD;
      pass_link = 2'(link);
      pass_loaded = 0;
      pass_next = 0;
      pass_resolved = 0;
      pass_refused = 0;
    end
    degraded_prev = degraded;
    degraded = degraded_next;

    // pipeline advance
    if (slot_s1.kind != SLOT_NONE && !admitted) begin
      slot_s6 = slot_s5;
      slot_s5 = slot_s4;
      slot_s4 = slot_s3;
      slot_s3 = slot_s2;
      slot_s2 = '0;
    end else begin
      slot_s6 = slot_s5;
      slot_s5 = slot_s4;
      slot_s4 = slot_s3;
      slot_s3 = slot_s2;
      slot_s2 = slot_s1;
      slot_s1 = slot_at_t;
    end

    // buffers filled at the end of the cycle
    if (host_take) begin
      ingress[ingress_count] = host_tdata;
      ingress_count = ingress_count + 1;
    end
    // A move-out whose range retired at any time from its read to the end of its S6 cycle has nothing left to
    // move and never blocks, even when its tag has been allocated again since.
    for (int i = 0; i < REBALANCE_ENTRIES; i++) begin
      if (!live_tag(int'(pass_link), int'(entry_tag[i]))) entry_gone[i] = 1'b1;
    end
    if (fresh_valid && !live_tag(int'(pass_link), int'(entry_tag[fresh_index]))) entry_blocking[fresh_index] = 1'b0;
    if (written_push) begin
      entry_written[pass_resolved - 1] = 1'b1;
      entry_blocking[pass_resolved - 1] = !entry_gone[pass_resolved - 1];
      fresh_index = pass_resolved - 1;
    end
    fresh_valid = written_push;

    stop_valid = 1'b0;
    for (int i = REBALANCE_ENTRIES - 1; i >= 0; i--) begin
      if (entry_blocking[i]) begin
        stop_valid = 1'b1;
        stop_tag = entry_tag[i];
      end
    end
    for (int k = 0; k < 3; k++) begin
      entry = '0;
      entry.valid = cpl_take[k];
      entry.data = cpl_data[k];
      completions[k * 16 + (cycle & 15)] = entry;
    end

    // configuration write
    fold_weights = avg_weights;
    if (write_now) begin
      case (write_address)
        16'h0100: delay_threshold = write_data[17:0];
        16'h0101: loss_threshold = write_data[7:0];
        16'h0102: avg_weights = write_data[11:0];
        16'h0103: high_water = write_data[3:0];
        16'h0105: begin
          rebalance_enable = write_data[0];
          rebalance_limit = write_data[13:8];
        end
        default: ;
      endcase
    end

    // bytes in flight, and the drain rate from the sample of eight cycles ago. The sample adds the S6 length to Y,
    // so that it counts the MSDUs that B already holds, and an empty sample leaves the rate as it was.
    for (int k = 0; k < 3; k++) begin
      bytes_flight[k] = 30'(flight_start[k] == 0 ? clamp64(bytes_delta[k], MAX_30)
                                                 : clamp64(bytes_start[k] + bytes_delta[k], MAX_30));
    end
    if (rate_phase == 3'd0) begin
      for (int k = 0; k < 3; k++) begin
        if (sample_bytes[k] != 31'd0)
          drain_rate[k] = 16'(clamp64(longint'(sample_backlog[k]) * 1024 / longint'(sample_bytes[k]), 65535));
        sample_backlog[k] = 18'(backlog_start[k]);
        sample_bytes[k] = 31'(bytes_start[k] + length_s6[k]);
      end
    end
    rate_phase = rate_phase + 3'd1;

    // ready flags for the next cycle
    host_ready = init_done && ingress_count < 2;
    cpl_ready = {3{init_done}};
    for (int k = 0; k < 3; k++) begin
      if (queue_count[k] != 0) out_data[k] = queue[k * 9 + queue_head[k]];
    end
    cycle = cycle + 1;
  endtask

  always @(posedge clk) begin
    if (!core_run) reset_core();
    else step_core();
    host_tready_q <= host_ready;
    cpl_ready_q <= cpl_ready;
    asg_valid_q <= {queue_count[2] != 0, queue_count[1] != 0, queue_count[0] != 0};
    asg0_data <= out_data[0];
    asg1_data <= out_data[1];
    asg2_data <= out_data[2];
  end

  // rst_n closes the ports at once, also in the cycle in which it falls
  assign host_tready = host_tready_q && rst_n;
  assign cpl0_ready = cpl_ready_q[0] && rst_n;
  assign cpl1_ready = cpl_ready_q[1] && rst_n;
  assign cpl2_ready = cpl_ready_q[2] && rst_n;
  assign asg0_valid = asg_valid_q[0] && rst_n;
  assign asg1_valid = asg_valid_q[1] && rst_n;
  assign asg2_valid = asg_valid_q[2] && rst_n;

endmodule
