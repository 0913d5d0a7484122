// Host packets wait in a two-entry buffer, and every cycle one slot enters the table stage T, where it reads or
// writes the client table. Move-ins go first, then a bubble, a move-out and the oldest host packet. At S1 the TID
// mask is selected and reduced by the high-water rule, and the slot is admitted when the queues in its mask have
// room. A slot that is not admitted holds S1 and keeps every other slot out of T.
module tse_ingress (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         engine_ready,
  input  wire         init_active,
  input  wire [5:0]   init_addr,

  // host stream
  input  wire         host_tvalid,
  output wire         host_ready,
  input  wire [1:0]   host_opcode,
  input  wire [79:0]  host_fields,

  // move-in slot
  input  wire         movein_request,
  input  wire [4:0]   movein_client,
  input  wire [3:0]   movein_tid,
  input  wire [11:0]  movein_first,
  input  wire [11:0]  movein_last,
  input  wire [1:0]   movein_source,
  input  wire [1:0]   movein_dest,
  output wire         movein_taken,

  // bubble slot
  input  wire         bubble_request,
  output wire         bubble_taken,

  // move-out slot
  input  wire         moveout_request,
  input  wire [4:0]   moveout_client,
  input  wire [3:0]   moveout_tid,
  input  wire [11:0]  moveout_first,
  input  wire [10:0]  moveout_count,
  input  wire [7:0]   moveout_tag,
  input  wire [1:0]   moveout_source,
  output wire         moveout_taken,

  // queues
  input  wire [2:0]   queue_write,
  input  wire [2:0]   queue_transfer,
  input  wire [3:0]   cfg_high_water,
  output wire [2:0]   link_room,

  // admission cycle, to the loop
  output wire         s1_admit,
  output wire [2:0]   s1_kind,
  output wire [4:0]   s1_client,
  output reg  [1:0]   s1_ac,
  output wire [13:0]  s1_length,
  output reg  [2:0]   s1_mask,
  output wire [1:0]   s1_link,
  output wire         s1_stats_read,
  output wire [1:0]   s1_stats_link,
  output wire [6:0]   s1_stats_addr,

  // register write at S1
  output wire         cfg_write,
  output wire [15:0]  cfg_write_address,
  output wire [17:0]  cfg_write_data,

  // register read at S2
  output wire [15:0]  s2_address,
  input  wire [63:0]  reg_read_data,
  input  wire [63:0]  s2_stats_word,

  // slot in S5, for the range match
  output wire [4:0]   s5_client,
  output wire [3:0]   s5_tid,
  output wire [11:0]  s5_seq,

  // slot in S6
  output reg          s6_descriptor,
  output reg          s6_read,
  output reg          s6_moveout,
  output reg          s6_movein,
  output reg  [79:0]  s6_payload,
  output reg  [1:0]   s6_link,
  output reg          s6_dropped
);

  localparam [2:0] KIND_DESCRIPTOR = 3'd0;
  localparam [2:0] KIND_READ       = 3'd1;
  localparam [2:0] KIND_WRITE      = 3'd2;
  localparam [2:0] KIND_MOVEOUT    = 3'd3;
  localparam [2:0] KIND_MOVEIN     = 3'd4;
  localparam [2:0] KIND_BUBBLE     = 3'd5;

  localparam [1:0] SOURCE_REGISTER = 2'd0;
  localparam [1:0] SOURCE_TABLE    = 2'd1;
  localparam [1:0] SOURCE_STATS    = 2'd2;

  localparam [27:0] TABLE_RESET = 28'h0FFFFFF;

  wire stall;
  wire t_enter = !stall;

  // Host buffer
  reg  [81:0] buffer0;
  reg  [81:0] buffer1;
  reg         buffer_write_ptr;
  reg         buffer_read_ptr;
  reg  [1:0]  buffer_count;

  wire        host_push = host_tvalid && host_ready;
  wire        host_taken;
  wire [81:0] buffer_head = buffer_read_ptr ? buffer1 : buffer0;

  assign host_ready = engine_ready && !buffer_count[1];

  always @(posedge clk) begin
    if (!rst_n) begin
      buffer_write_ptr <= 1'b0;
      buffer_read_ptr <= 1'b0;
      buffer_count <= 2'd0;
    end else begin
      if (host_push)
        buffer_write_ptr <= !buffer_write_ptr;
      if (host_taken)
        buffer_read_ptr <= !buffer_read_ptr;
      buffer_count <= buffer_count + {1'b0, host_push} - {1'b0, host_taken};
    end
  end

  always @(posedge clk) begin
    if (host_push && !buffer_write_ptr)
      buffer0 <= {host_opcode, host_fields};
    if (host_push && buffer_write_ptr)
      buffer1 <= {host_opcode, host_fields};
  end

  // Slot at T
  reg         t_valid;
  reg  [2:0]  t_kind;
  reg  [79:0] t_payload;
  reg  [1:0]  t_link;
  reg         t_write;
  reg         t_table_read;
  reg         t_table_write;
  reg  [5:0]  t_table_addr;

  wire [1:0]  head_opcode = buffer_head[81:80];
  wire [79:0] head_payload = buffer_head[79:0];
  wire        head_table = (head_payload[79:70] == 10'd0);
  wire [11:0] moveout_last = moveout_first + {1'b0, moveout_count};

  always @* begin
    t_valid = 1'b0;
    t_kind = KIND_BUBBLE;
    t_payload = 80'd0;
    t_link = 2'd0;
    t_write = 1'b0;
    t_table_read = 1'b0;
    t_table_write = 1'b0;
    t_table_addr = head_payload[69:64];
    if (movein_request) begin
      t_valid = 1'b1;
      t_kind = KIND_MOVEIN;
      t_payload[11:0] = movein_first;
      t_payload[23:12] = movein_last;
      t_payload[25:24] = movein_source;
      t_payload[61:58] = movein_tid;
      t_payload[66:62] = movein_client;
      t_link = movein_dest;
    end else if (bubble_request) begin
      t_valid = 1'b1;
    end else if (moveout_request) begin
      t_valid = 1'b1;
      t_kind = KIND_MOVEOUT;
      t_payload[11:0] = moveout_first;
      t_payload[23:12] = moveout_last;
      t_payload[61:58] = moveout_tid;
      t_payload[66:62] = moveout_client;
      t_payload[74:67] = moveout_tag;
      t_link = moveout_source;
      t_table_read = 1'b1;
      t_table_addr = {moveout_client, moveout_tid[3]};
    end else if (buffer_count != 2'd0) begin
      t_valid = 1'b1;
      t_payload = head_payload;
      case (head_opcode)
        2'b00: begin
          t_kind = KIND_DESCRIPTOR;
          t_table_read = 1'b1;
          t_table_addr = {head_payload[66:62], head_payload[61]};
        end
        2'b01: begin
          t_kind = KIND_WRITE;
          t_write = 1'b1;
          t_table_write = head_table;
        end
        2'b10: begin
          t_kind = KIND_READ;
          t_table_read = head_table;
        end
        default: begin
          t_kind = KIND_WRITE;
        end
      endcase
    end
  end

  assign movein_taken = t_enter && movein_request;
  assign bubble_taken = t_enter && !movein_request && bubble_request;
  assign moveout_taken = t_enter && !movein_request && !bubble_request && moveout_request;
  assign host_taken = t_enter && !movein_request && !bubble_request && !moveout_request && (buffer_count != 2'd0);

  // Client table
  // Initialization owns the port for 128 cycles, in which no slot can reach T.
  wire [27:0] table_word;

  tse_ram_64x28 client_table (
    .clk   (clk),
    .ce    (init_active || (t_enter && (t_table_read || t_table_write))),
    .we    (init_active || (t_enter && t_table_write)),
    .addr  (init_active ? init_addr : t_table_addr),
    .wdata (init_active ? TABLE_RESET : t_payload[27:0]),
    .rdata (table_word)
  );

  // S1 registers
  reg         s1_valid;
  reg  [2:0]  s1_kind_q;
  reg  [79:0] s1_payload;
  reg  [1:0]  s1_link_q;
  reg         s1_write;

  always @(posedge clk) begin
    if (!rst_n)
      s1_valid <= 1'b0;
    else if (t_enter)
      s1_valid <= t_valid;
  end

  always @(posedge clk) begin
    if (t_enter) begin
      s1_kind_q <= t_kind;
      s1_payload <= t_payload;
      s1_link_q <= t_link;
      s1_write <= t_write;
    end
  end

  // S1 fields
  wire [2:0]  s1_tid = s1_payload[60:58];
  wire [15:0] s1_address = s1_payload[79:64];
  wire        s1_stats_range = (s1_address[15:9] == 7'b0001000) && (s1_address[8:7] != 2'b11);
  wire        s1_table_range = (s1_address[15:6] == 10'd0);

  assign s1_kind = s1_kind_q;
  assign s1_client = s1_payload[66:62];
  assign s1_length = s1_payload[45:32];
  assign s1_link = s1_link_q;
  assign s1_stats_read = s1_valid && (s1_kind_q == KIND_READ) && s1_stats_range;
  assign s1_stats_link = s1_address[8:7];
  assign s1_stats_addr = s1_address[6:0];

  // 802.1D access category
  always @* begin
    case (s1_tid)
      3'd1, 3'd2: s1_ac = 2'd0;
      3'd0, 3'd3: s1_ac = 2'd1;
      3'd4, 3'd5: s1_ac = 2'd2;
      default:    s1_ac = 2'd3;
    endcase
  end

  // Occupancy plus pending of each queue, taken at the start of the cycle
  reg  [3:0] load0;
  reg  [3:0] load1;
  reg  [3:0] load2;

  wire [2:0] room_host = {load2 < 4'd8, load1 < 4'd8, load0 < 4'd8};
  wire [2:0] room_move = {load2 < 4'd9, load1 < 4'd9, load0 < 4'd9};
  wire [2:0] above_high_water = {load2 >= cfg_high_water, load1 >= cfg_high_water, load0 >= cfg_high_water};

  assign link_room = room_host;

  // Mask select and high-water reduction
  wire [2:0] table_mask = table_word[3 * s1_tid +: 3];
  wire [2:0] below_mask = table_mask & ~above_high_water;
  wire [2:0] reduced_mask = (below_mask != 3'd0) ? below_mask : table_mask;
  wire [2:0] link_onehot = 3'd1 << s1_link_q;

  // Admission
  reg  [2:0] admitted_mask;
  reg        admit;

  always @* begin
    case (s1_kind_q)
      KIND_DESCRIPTOR: begin
        admitted_mask = reduced_mask;
        admit = ((reduced_mask & ~room_host) == 3'd0);
        s1_mask = reduced_mask;
      end
      KIND_READ: begin
        admitted_mask = 3'b001;
        admit = room_host[0];
        s1_mask = 3'd0;
      end
      KIND_MOVEOUT: begin
        admitted_mask = link_onehot;
        admit = ((link_onehot & ~room_move) == 3'd0);
        s1_mask = table_mask;
      end
      KIND_MOVEIN: begin
        admitted_mask = link_onehot;
        admit = ((link_onehot & ~room_move) == 3'd0);
        s1_mask = link_onehot;
      end
      default: begin
        admitted_mask = 3'd0;
        admit = 1'b1;
        s1_mask = 3'd0;
      end
    endcase
  end

  assign stall = s1_valid && !admit;
  assign s1_admit = s1_valid && admit;

  // Register write at the end of the admission cycle
  assign cfg_write = s1_valid && s1_write;
  assign cfg_write_address = s1_address;
  assign cfg_write_data = s1_payload[17:0];

  // S2 to S6
  reg         s2_valid;
  reg  [2:0]  s2_kind;
  reg  [79:0] s2_payload;
  reg  [1:0]  s2_link;
  reg  [2:0]  s2_mask;
  reg  [1:0]  s2_source;
  reg         s3_valid;
  reg  [2:0]  s3_kind;
  reg  [79:0] s3_payload;
  reg  [1:0]  s3_link;
  reg  [2:0]  s3_mask;
  reg         s4_valid;
  reg  [2:0]  s4_kind;
  reg  [79:0] s4_payload;
  reg  [1:0]  s4_link;
  reg  [2:0]  s4_mask;
  reg         s5_valid;
  reg  [2:0]  s5_kind;
  reg  [79:0] s5_payload;
  reg  [1:0]  s5_link;
  reg  [2:0]  s5_mask;
  reg         s6_slot_valid;
  reg  [2:0]  s6_mask;

  reg  [1:0]  s1_source;
  reg  [63:0] s2_read_data;

  always @* begin
    if (s1_table_range)
      s1_source = SOURCE_TABLE;
    else if (s1_stats_range)
      s1_source = SOURCE_STATS;
    else
      s1_source = SOURCE_REGISTER;
  end

  always @* begin
    case (s2_source)
      SOURCE_TABLE: s2_read_data = s2_payload[63:0];
      SOURCE_STATS: s2_read_data = s2_stats_word;
      default:      s2_read_data = reg_read_data;
    endcase
  end

  assign s2_address = s2_payload[79:64];

  always @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_slot_valid <= 1'b0;
      s6_descriptor <= 1'b0;
      s6_read <= 1'b0;
      s6_moveout <= 1'b0;
      s6_movein <= 1'b0;
      s6_dropped <= 1'b0;
    end else begin
      s2_valid <= s1_admit;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_slot_valid <= s5_valid;
      s6_descriptor <= s5_valid && (s5_kind == KIND_DESCRIPTOR);
      s6_read <= s5_valid && (s5_kind == KIND_READ);
      s6_moveout <= s5_valid && (s5_kind == KIND_MOVEOUT);
      s6_movein <= s5_valid && (s5_kind == KIND_MOVEIN);
      s6_dropped <= s5_valid && (s5_kind == KIND_DESCRIPTOR) && (s5_mask == 3'd0);
    end
  end

  // Table read data is the RAM output at S1, and register and statistics data are sampled during S2
  always @(posedge clk) begin
    s2_kind <= s1_kind_q;
    s2_link <= s1_link_q;
    s2_mask <= admitted_mask;
    s2_source <= s1_source;
    s2_payload <= s1_payload;
    if ((s1_kind_q == KIND_READ) && s1_table_range)
      s2_payload[63:0] <= {36'd0, table_word};

    s3_kind <= s2_kind;
    s3_link <= s2_link;
    s3_mask <= s2_mask;
    s3_payload <= s2_payload;
    if (s2_kind == KIND_READ)
      s3_payload[63:0] <= s2_read_data;

    s4_kind <= s3_kind;
    s4_link <= s3_link;
    s4_mask <= s3_mask;
    s4_payload <= s3_payload;

    s5_kind <= s4_kind;
    s5_link <= s4_link;
    s5_mask <= s4_mask;
    s5_payload <= s4_payload;

    s6_link <= s5_link;
    s6_mask <= s5_mask;
    s6_payload <= s5_payload;
  end

  assign s5_client = s5_payload[66:62];
  assign s5_tid = s5_payload[61:58];
  assign s5_seq = s5_payload[57:46];

  // Load counts
  // A slot counts on the links of its admitted mask from S2 until it leaves S6. The record it writes there stays
  // counted as occupancy, so only the links it did not write are released.
  wire [2:0] admit_links = s1_admit ? admitted_mask : 3'd0;
  wire [2:0] release_links = s6_slot_valid ? (s6_mask & ~queue_write) : 3'd0;

  always @(posedge clk) begin
    if (!rst_n) begin
      load0 <= 4'd0;
      load1 <= 4'd0;
      load2 <= 4'd0;
    end else begin
      load0 <= load0 + {3'd0, admit_links[0]} - {3'd0, release_links[0]} - {3'd0, queue_transfer[0]};
      load1 <= load1 + {3'd0, admit_links[1]} - {3'd0, release_links[1]} - {3'd0, queue_transfer[1]};
      load2 <= load2 + {3'd0, admit_links[2]} - {3'd0, release_links[2]} - {3'd0, queue_transfer[2]};
    end
  end

endmodule
