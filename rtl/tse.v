// Traffic steering engine, top level
module tse #(
  parameter REBALANCE_ENTRIES = 16
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         tsf_clk,
  input  wire         tsf_rst_n,

  input  wire         host_tvalid,
  output wire         host_tready,
  // no packet has a field in bits 125:80
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [127:0] host_tdata,
  /* verilator lint_on UNUSEDSIGNAL */

  input  wire         cpl0_valid,
  output wire         cpl0_ready,
  input  wire [63:0]  cpl0_data,
  input  wire         cpl1_valid,
  output wire         cpl1_ready,
  input  wire [63:0]  cpl1_data,
  input  wire         cpl2_valid,
  output wire         cpl2_ready,
  input  wire [63:0]  cpl2_data,

  output wire         asg0_valid,
  input  wire         asg0_ready,
  output wire [95:0]  asg0_data,
  output wire         asg1_valid,
  input  wire         asg1_ready,
  output wire [95:0]  asg1_data,
  output wire         asg2_valid,
  input  wire         asg2_ready,
  output wire [95:0]  asg2_data,

  input  wire         scan_en,
  input  wire         test_mode,
  // scan is stitched in layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [8:0]   scan_out
);

  // Scan chains are stitched in layout
  assign scan_out = 9'd0;

  // Core reset
  wire rst_n_core;

  tse_reset_sync core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (rst_n_core)
  );

  // Initialization
  wire       init_active;
  wire [6:0] init_addr;
  wire       engine_ready;

  tse_init init (
    .clk          (clk),
    .rst_n        (rst_n_core),
    .init_active  (init_active),
    .init_addr    (init_addr),
    .engine_ready (engine_ready)
  );

  // Nets between the units
  wire         host_ready;
  wire         movein_request;
  wire [4:0]   movein_client;
  wire [3:0]   movein_tid;
  wire [11:0]  movein_first;
  wire [11:0]  movein_last;
  wire [1:0]   movein_source;
  wire [1:0]   movein_dest;
  wire         movein_taken;
  wire         bubble_request;
  wire         bubble_taken;
  wire         moveout_request;
  wire [4:0]   moveout_client;
  wire [3:0]   moveout_tid;
  wire [11:0]  moveout_first;
  wire [10:0]  moveout_count;
  wire [7:0]   moveout_tag;
  wire [1:0]   moveout_source;
  wire         moveout_taken;

  wire         s1_admit;
  wire [2:0]   s1_kind;
  wire [4:0]   s1_client;
  wire [1:0]   s1_ac;
  wire [13:0]  s1_length;
  wire [2:0]   s1_mask;
  wire [1:0]   s1_link;
  wire         s1_stats_read;
  wire [1:0]   s1_stats_link;
  wire [6:0]   s1_stats_addr;

  wire         cfg_write;
  wire [15:0]  cfg_write_address;
  wire [17:0]  cfg_write_data;
  wire [15:0]  s2_address;
  wire [63:0]  reg_read_data;
  wire [63:0]  s2_stats_word;
  wire [17:0]  cfg_delay_threshold;
  wire [7:0]   cfg_loss_threshold;
  wire [3:0]   cfg_weight_delay;
  wire [3:0]   cfg_weight_apb;
  wire [3:0]   cfg_weight_loss;
  wire [3:0]   cfg_high_water;
  wire         cfg_rebalance_enable;
  wire [5:0]   cfg_rebalance_limit;

  wire [4:0]   s5_client;
  wire [3:0]   s5_tid;
  wire [11:0]  s5_seq;
  wire         slot_descriptor;
  wire         slot_read;
  wire         slot_moveout;
  wire         slot_movein;
  wire [79:0]  slot_payload;
  wire [1:0]   slot_link;
  wire         slot_dropped;

  wire         s6_valid;
  wire [1:0]   s6_link;
  wire [17:0]  s6_stamp;
  wire         s6_changed;

  wire [17:0]  status_backlog0;
  wire [17:0]  status_backlog1;
  wire [17:0]  status_backlog2;
  wire [15:0]  status_in_flight0;
  wire [15:0]  status_in_flight1;
  wire [15:0]  status_in_flight2;
  wire [17:0]  status_link_delay0;
  wire [17:0]  status_link_delay1;
  wire [17:0]  status_link_delay2;
  wire [7:0]   status_link_loss0;
  wire [7:0]   status_link_loss1;
  wire [7:0]   status_link_loss2;
  wire [2:0]   degraded;

  wire [2:0]   me_valid;
  wire [11:0]  me0_first;
  wire [13:0]  me0_count;
  wire [1:0]   me0_dest;
  wire [11:0]  me1_first;
  wire [13:0]  me1_count;
  wire [1:0]   me1_dest;
  wire [11:0]  me2_first;
  wire [13:0]  me2_count;
  wire [1:0]   me2_dest;
  wire [2:0]   ret_valid;
  wire [7:0]   ret0_tag;
  wire [7:0]   ret1_tag;
  wire [7:0]   ret2_tag;

  wire [2:0]   pass_pending;
  wire [1:0]   pass_link;
  wire         pass_active;

  wire [2:0]   range_open;
  wire         range_movein;
  wire [7:0]   range_tag0;
  wire [7:0]   range_tag1;
  wire [7:0]   range_tag2;
  wire [2:0]   range_write;
  wire [2:0]   moveout_written;
  wire [2:0]   moveout_stayed;
  wire [2:0]   block_valid;
  wire [7:0]   block_tag;
  wire [2:0]   range_read_request;
  wire [7:0]   range_read_tag;
  wire [31:0]  range_read_data0;
  wire [31:0]  range_read_data1;
  wire [31:0]  range_read_data2;
  wire [8:0]   live_ranges0;
  wire [8:0]   live_ranges1;
  wire [8:0]   live_ranges2;
  wire [7:0]   oldest_tag0;
  wire [7:0]   oldest_tag1;
  wire [7:0]   oldest_tag2;
  wire [7:0]   next_tag0;
  wire [7:0]   next_tag1;
  wire [7:0]   next_tag2;
  wire [2:0]   open_valid;
  wire [7:0]   open_tag0;
  wire [7:0]   open_tag1;
  wire [7:0]   open_tag2;

  wire [2:0]   link_room;
  wire [2:0]   queue_write;
  wire [95:0]  record;
  wire [2:0]   queue_valid;
  wire [2:0]   queue_transfer = queue_valid & {asg2_ready, asg1_ready, asg0_ready};
  wire [2:0]   cpl_ready;

  // Ingress, table stage and admission
  tse_ingress ingress (
    .clk               (clk),
    .rst_n             (rst_n_core),
    .engine_ready      (engine_ready),
    .init_active       (init_active),
    .init_addr         (init_addr[5:0]),
    .host_tvalid       (host_tvalid),
    .host_ready        (host_ready),
    .host_opcode       (host_tdata[127:126]),
    .host_fields       (host_tdata[79:0]),
    .movein_request    (movein_request),
    .movein_client     (movein_client),
    .movein_tid        (movein_tid),
    .movein_first      (movein_first),
    .movein_last       (movein_last),
    .movein_source     (movein_source),
    .movein_dest       (movein_dest),
    .movein_taken      (movein_taken),
    .bubble_request    (bubble_request),
    .bubble_taken      (bubble_taken),
    .moveout_request   (moveout_request),
    .moveout_client    (moveout_client),
    .moveout_tid       (moveout_tid),
    .moveout_first     (moveout_first),
    .moveout_count     (moveout_count),
    .moveout_tag       (moveout_tag),
    .moveout_source    (moveout_source),
    .moveout_taken     (moveout_taken),
    .queue_write       (queue_write),
    .queue_transfer    (queue_transfer),
    .cfg_high_water    (cfg_high_water),
    .link_room         (link_room),
    .s1_admit          (s1_admit),
    .s1_kind           (s1_kind),
    .s1_client         (s1_client),
    .s1_ac             (s1_ac),
    .s1_length         (s1_length),
    .s1_mask           (s1_mask),
    .s1_link           (s1_link),
    .s1_stats_read     (s1_stats_read),
    .s1_stats_link     (s1_stats_link),
    .s1_stats_addr     (s1_stats_addr),
    .cfg_write         (cfg_write),
    .cfg_write_address (cfg_write_address),
    .cfg_write_data    (cfg_write_data),
    .s2_address        (s2_address),
    .reg_read_data     (reg_read_data),
    .s2_stats_word     (s2_stats_word),
    .s5_client         (s5_client),
    .s5_tid            (s5_tid),
    .s5_seq            (s5_seq),
    .s6_descriptor     (slot_descriptor),
    .s6_read           (slot_read),
    .s6_moveout        (slot_moveout),
    .s6_movein         (slot_movein),
    .s6_payload        (slot_payload),
    .s6_link           (slot_link),
    .s6_dropped        (slot_dropped)
  );

  // Configuration registers
  tse_config #(
    .REBALANCE_ENTRIES (REBALANCE_ENTRIES)
  ) config_registers (
    .clk                  (clk),
    .rst_n                (rst_n_core),
    .write                (cfg_write),
    .write_address        (cfg_write_address),
    .write_data           (cfg_write_data),
    .read_address         (s2_address),
    .read_data            (reg_read_data),
    .status_backlog0      (status_backlog0),
    .status_backlog1      (status_backlog1),
    .status_backlog2      (status_backlog2),
    .status_in_flight0    (status_in_flight0),
    .status_in_flight1    (status_in_flight1),
    .status_in_flight2    (status_in_flight2),
    .status_link_delay0   (status_link_delay0),
    .status_link_delay1   (status_link_delay1),
    .status_link_delay2   (status_link_delay2),
    .status_link_loss0    (status_link_loss0),
    .status_link_loss1    (status_link_loss1),
    .status_link_loss2    (status_link_loss2),
    .degraded             (degraded),
    .pass_pending         (pass_pending),
    .pass_link            (pass_link),
    .pass_active          (pass_active),
    .live_ranges0         (live_ranges0),
    .live_ranges1         (live_ranges1),
    .live_ranges2         (live_ranges2),
    .dropped              (slot_dropped),
    .cfg_delay_threshold  (cfg_delay_threshold),
    .cfg_loss_threshold   (cfg_loss_threshold),
    .cfg_weight_delay     (cfg_weight_delay),
    .cfg_weight_apb       (cfg_weight_apb),
    .cfg_weight_loss      (cfg_weight_loss),
    .cfg_high_water       (cfg_high_water),
    .cfg_rebalance_enable (cfg_rebalance_enable),
    .cfg_rebalance_limit  (cfg_rebalance_limit)
  );

  // Statistics, cost, loop and time
  tse_steer steer (
    .clk                 (clk),
    .rst_n_core          (rst_n_core),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .tsf_clk             (tsf_clk),
    .tsf_rst_n           (tsf_rst_n),
    .cpl0_valid          (cpl0_valid),
    .cpl0_ready          (cpl_ready[0]),
    .cpl0_data           (cpl0_data),
    .cpl1_valid          (cpl1_valid),
    .cpl1_ready          (cpl_ready[1]),
    .cpl1_data           (cpl1_data),
    .cpl2_valid          (cpl2_valid),
    .cpl2_ready          (cpl_ready[2]),
    .cpl2_data           (cpl2_data),
    .engine_ready        (engine_ready),
    .init_active         (init_active),
    .init_addr           (init_addr),
    .s1_admit            (s1_admit),
    .s1_kind             (s1_kind),
    .s1_client           (s1_client),
    .s1_ac               (s1_ac),
    .s1_length           (s1_length),
    .s1_mask             (s1_mask),
    .s1_link             (s1_link),
    .s1_stats_read       (s1_stats_read),
    .s1_stats_link       (s1_stats_link),
    .s1_stats_addr       (s1_stats_addr),
    .s6_length           (slot_payload[45:32]),
    .cfg_delay_threshold (cfg_delay_threshold),
    .cfg_loss_threshold  (cfg_loss_threshold),
    .cfg_weight_delay    (cfg_weight_delay),
    .cfg_weight_apb      (cfg_weight_apb),
    .cfg_weight_loss     (cfg_weight_loss),
    .s6_valid            (s6_valid),
    .s6_link             (s6_link),
    .s6_stamp            (s6_stamp),
    .s6_changed          (s6_changed),
    .s2_stats_word       (s2_stats_word),
    .status_backlog0     (status_backlog0),
    .status_backlog1     (status_backlog1),
    .status_backlog2     (status_backlog2),
    .status_in_flight0   (status_in_flight0),
    .status_in_flight1   (status_in_flight1),
    .status_in_flight2   (status_in_flight2),
    .status_link_delay0  (status_link_delay0),
    .status_link_delay1  (status_link_delay1),
    .status_link_delay2  (status_link_delay2),
    .status_link_loss0   (status_link_loss0),
    .status_link_loss1   (status_link_loss1),
    .status_link_loss2   (status_link_loss2),
    .degraded            (degraded),
    .me_valid            (me_valid),
    .me0_client          (),
    .me0_tid             (),
    .me0_first           (me0_first),
    .me0_count           (me0_count),
    .me0_dest            (me0_dest),
    .me1_client          (),
    .me1_tid             (),
    .me1_first           (me1_first),
    .me1_count           (me1_count),
    .me1_dest            (me1_dest),
    .me2_client          (),
    .me2_tid             (),
    .me2_first           (me2_first),
    .me2_count           (me2_count),
    .me2_dest            (me2_dest),
    .ret_valid           (ret_valid),
    .ret0_tag            (ret0_tag),
    .ret1_tag            (ret1_tag),
    .ret2_tag            (ret2_tag)
  );

  // Record build at S6
  tse_record record_build (
    .slot_descriptor (slot_descriptor),
    .slot_read       (slot_read),
    .slot_moveout    (slot_moveout),
    .slot_movein     (slot_movein),
    .slot_payload    (slot_payload),
    .slot_link       (slot_link),
    .s6_valid        (s6_valid),
    .s6_link         (s6_link),
    .s6_stamp        (s6_stamp),
    .s6_changed      (s6_changed),
    .range_tag0      (range_tag0),
    .range_tag1      (range_tag1),
    .range_tag2      (range_tag2),
    .range_open      (range_open),
    .range_movein    (range_movein),
    .moveout_written (moveout_written),
    .moveout_stayed  (moveout_stayed),
    .queue_write     (queue_write),
    .record          (record)
  );

  // Range tracking, one unit a link
  tse_range range0 (
    .clk          (clk),
    .rst_n        (rst_n_core),
    .s5_client    (s5_client),
    .s5_tid       (s5_tid),
    .s5_seq       (s5_seq),
    .s6_open      (range_open[0]),
    .s6_movein    (range_movein),
    .s6_client    (slot_payload[66:62]),
    .s6_tid       (slot_payload[61:58]),
    .s6_seq       (slot_payload[57:46]),
    .s6_first     (slot_payload[11:0]),
    .s6_last      (slot_payload[23:12]),
    .s6_tag       (range_tag0),
    .range_write  (range_write[0]),
    .block_valid  (block_valid[0]),
    .block_tag    (block_tag),
    .ret_valid    (ret_valid[0]),
    .ret_tag      (ret0_tag),
    .read_request (range_read_request[0]),
    .read_tag     (range_read_tag),
    .read_data    (range_read_data0),
    .live_ranges  (live_ranges0),
    .oldest_tag   (oldest_tag0),
    .next_tag     (next_tag0),
    .open_valid   (open_valid[0]),
    .open_tag     (open_tag0)
  );

  tse_range range1 (
    .clk          (clk),
    .rst_n        (rst_n_core),
    .s5_client    (s5_client),
    .s5_tid       (s5_tid),
    .s5_seq       (s5_seq),
    .s6_open      (range_open[1]),
    .s6_movein    (range_movein),
    .s6_client    (slot_payload[66:62]),
    .s6_tid       (slot_payload[61:58]),
    .s6_seq       (slot_payload[57:46]),
    .s6_first     (slot_payload[11:0]),
    .s6_last      (slot_payload[23:12]),
    .s6_tag       (range_tag1),
    .range_write  (range_write[1]),
    .block_valid  (block_valid[1]),
    .block_tag    (block_tag),
    .ret_valid    (ret_valid[1]),
    .ret_tag      (ret1_tag),
    .read_request (range_read_request[1]),
    .read_tag     (range_read_tag),
    .read_data    (range_read_data1),
    .live_ranges  (live_ranges1),
    .oldest_tag   (oldest_tag1),
    .next_tag     (next_tag1),
    .open_valid   (open_valid[1]),
    .open_tag     (open_tag1)
  );

  tse_range range2 (
    .clk          (clk),
    .rst_n        (rst_n_core),
    .s5_client    (s5_client),
    .s5_tid       (s5_tid),
    .s5_seq       (s5_seq),
    .s6_open      (range_open[2]),
    .s6_movein    (range_movein),
    .s6_client    (slot_payload[66:62]),
    .s6_tid       (slot_payload[61:58]),
    .s6_seq       (slot_payload[57:46]),
    .s6_first     (slot_payload[11:0]),
    .s6_last      (slot_payload[23:12]),
    .s6_tag       (range_tag2),
    .range_write  (range_write[2]),
    .block_valid  (block_valid[2]),
    .block_tag    (block_tag),
    .ret_valid    (ret_valid[2]),
    .ret_tag      (ret2_tag),
    .read_request (range_read_request[2]),
    .read_tag     (range_read_tag),
    .read_data    (range_read_data2),
    .live_ranges  (live_ranges2),
    .oldest_tag   (oldest_tag2),
    .next_tag     (next_tag2),
    .open_valid   (open_valid[2]),
    .open_tag     (open_tag2)
  );

  // Rebalancer and move-in requests
  tse_rebalancer #(
    .REBALANCE_ENTRIES (REBALANCE_ENTRIES)
  ) rebalancer (
    .clk                  (clk),
    .rst_n                (rst_n_core),
    .scan_en              (scan_en),
    .degraded             (degraded),
    .cfg_rebalance_enable (cfg_rebalance_enable),
    .cfg_rebalance_limit  (cfg_rebalance_limit),
    .link_room            (link_room),
    .live_ranges0         (live_ranges0),
    .live_ranges1         (live_ranges1),
    .live_ranges2         (live_ranges2),
    .oldest_tag0          (oldest_tag0),
    .next_tag0            (next_tag0),
    .oldest_tag1          (oldest_tag1),
    .next_tag1            (next_tag1),
    .oldest_tag2          (oldest_tag2),
    .next_tag2            (next_tag2),
    .open_valid           (open_valid),
    .open_tag0            (open_tag0),
    .open_tag1            (open_tag1),
    .open_tag2            (open_tag2),
    .range_write          (range_write),
    .range_read_request   (range_read_request),
    .range_read_tag       (range_read_tag),
    .range_read_data0     (range_read_data0),
    .range_read_data1     (range_read_data1),
    .range_read_data2     (range_read_data2),
    .me_valid             (me_valid),
    .me0_first            (me0_first),
    .me0_count            (me0_count),
    .me0_dest             (me0_dest),
    .me1_first            (me1_first),
    .me1_count            (me1_count),
    .me1_dest             (me1_dest),
    .me2_first            (me2_first),
    .me2_count            (me2_count),
    .me2_dest             (me2_dest),
    .moveout_written      (moveout_written),
    .moveout_stayed       (moveout_stayed),
    .moveout_s6_tag       (slot_payload[74:67]),
    .block_valid          (block_valid),
    .block_tag            (block_tag),
    .movein_request       (movein_request),
    .movein_client        (movein_client),
    .movein_tid           (movein_tid),
    .movein_first         (movein_first),
    .movein_last          (movein_last),
    .movein_source        (movein_source),
    .movein_dest          (movein_dest),
    .movein_taken         (movein_taken),
    .bubble_request       (bubble_request),
    .bubble_taken         (bubble_taken),
    .moveout_request      (moveout_request),
    .moveout_client       (moveout_client),
    .moveout_tid          (moveout_tid),
    .moveout_first        (moveout_first),
    .moveout_count        (moveout_count),
    .moveout_tag          (moveout_tag),
    .moveout_source       (moveout_source),
    .moveout_taken        (moveout_taken),
    .pass_pending         (pass_pending),
    .pass_link            (pass_link),
    .pass_active          (pass_active)
  );

  // Output queues
  tse_outq queue0 (
    .clk        (clk),
    .rst_n      (rst_n_core),
    .scan_en    (scan_en),
    .write      (queue_write[0]),
    .write_data (record),
    .out_valid  (queue_valid[0]),
    .out_ready  (asg0_ready),
    .out_data   (asg0_data)
  );

  tse_outq queue1 (
    .clk        (clk),
    .rst_n      (rst_n_core),
    .scan_en    (scan_en),
    .write      (queue_write[1]),
    .write_data (record),
    .out_valid  (queue_valid[1]),
    .out_ready  (asg1_ready),
    .out_data   (asg1_data)
  );

  tse_outq queue2 (
    .clk        (clk),
    .rst_n      (rst_n_core),
    .scan_en    (scan_en),
    .write      (queue_write[2]),
    .write_data (record),
    .out_valid  (queue_valid[2]),
    .out_ready  (asg2_ready),
    .out_data   (asg2_data)
  );

  // Stream handshakes closed in reset
  // The registers behind these outputs see a reset only at the next clk edge, so the reset port gates them
  // directly and no stream transfers at an edge at which rst_n is low. On release those registers are still in
  // reset, so the gates never open early.
  assign host_tready = host_ready & rst_n;
  assign cpl0_ready = cpl_ready[0] & rst_n;
  assign cpl1_ready = cpl_ready[1] & rst_n;
  assign cpl2_ready = cpl_ready[2] & rst_n;
  assign asg0_valid = queue_valid[0] & rst_n;
  assign asg1_valid = queue_valid[1] & rst_n;
  assign asg2_valid = queue_valid[2] & rst_n;

endmodule
