// Steering datapath: statistics, cost, link-choice loop and time
//
// Slots admitted at S1 issue their copy-A reads here and carry kind, mask and client down to the loop at
// S5, which registers its result for S6. The three statistics units fold the completions of their links and
// hand their drains to the loop, and each link's drain rate is divided out of the loop's backlog and bytes in
// flight every eight cycles. The TSF domain and the core's view of it live here as well.
module tse_steer (
  input         clk,
  input         rst_n_core,
  input         scan_en,
  input         test_mode,
  input         tsf_clk,
  input         tsf_rst_n,

  input         cpl0_valid,
  output        cpl0_ready,
  input  [63:0] cpl0_data,
  input         cpl1_valid,
  output        cpl1_ready,
  input  [63:0] cpl1_data,
  input         cpl2_valid,
  output        cpl2_ready,
  input  [63:0] cpl2_data,

  input         engine_ready,
  input         init_active,
  input  [6:0]  init_addr,

  input         s1_admit,
  input  [2:0]  s1_kind,
  input  [4:0]  s1_client,
  input  [1:0]  s1_ac,
  input  [13:0] s1_length,
  input  [2:0]  s1_mask,
  input  [1:0]  s1_link,
  input         s1_stats_read,
  input  [1:0]  s1_stats_link,
  input  [6:0]  s1_stats_addr,
  input  [13:0] s6_length,

  input  [17:0] cfg_delay_threshold,
  input  [7:0]  cfg_loss_threshold,
  input  [3:0]  cfg_weight_delay,
  input  [3:0]  cfg_weight_apb,
  input  [3:0]  cfg_weight_loss,

  output        s6_valid,
  output [1:0]  s6_link,
  output [17:0] s6_stamp,
  output        s6_changed,
  output [63:0] s2_stats_word,

  output [17:0] status_backlog0,
  output [17:0] status_backlog1,
  output [17:0] status_backlog2,
  output [15:0] status_in_flight0,
  output [15:0] status_in_flight1,
  output [15:0] status_in_flight2,
  output [17:0] status_link_delay0,
  output [17:0] status_link_delay1,
  output [17:0] status_link_delay2,
  output [7:0]  status_link_loss0,
  output [7:0]  status_link_loss1,
  output [7:0]  status_link_loss2,
  output [2:0]  degraded,

  output [2:0]  me_valid,
  output [4:0]  me0_client,
  output [3:0]  me0_tid,
  output [11:0] me0_first,
  output [13:0] me0_count,
  output [1:0]  me0_dest,
  output [4:0]  me1_client,
  output [3:0]  me1_tid,
  output [11:0] me1_first,
  output [13:0] me1_count,
  output [1:0]  me1_dest,
  output [4:0]  me2_client,
  output [3:0]  me2_tid,
  output [11:0] me2_first,
  output [13:0] me2_count,
  output [1:0]  me2_dest,

  output [2:0]  ret_valid,
  output [7:0]  ret0_tag,
  output [7:0]  ret1_tag,
  output [7:0]  ret2_tag
);

  localparam [2:0] KIND_DESCRIPTOR = 3'd0;
  localparam [2:0] KIND_MOVE_OUT = 3'd3;
  localparam [2:0] KIND_MOVE_IN = 3'd4;

  // S1 decode
  wire s1_descriptor = s1_admit & (s1_kind == KIND_DESCRIPTOR);
  wire s1_move_out = s1_admit & (s1_kind == KIND_MOVE_OUT);
  wire s1_move_in = s1_admit & (s1_kind == KIND_MOVE_IN);

  wire [2:0] s1_source = {s1_link == 2'd2, s1_link == 2'd1, s1_link == 2'd0};

  reg [2:0] s1_loop_mask;

  always @(*) begin
    if (s1_descriptor || s1_move_in)
      s1_loop_mask = s1_mask;
    else if (s1_move_out)
      s1_loop_mask = s1_mask & ~s1_source;
    else
      s1_loop_mask = 3'b000;
  end

  // Copy-A lookups
  wire [6:0] lookup_addr = s1_stats_read ? s1_stats_addr : {s1_client, s1_ac};
  wire       stats_read = s1_admit & s1_stats_read;
  wire [2:0] lookup_read = {3{s1_descriptor}}
                         | ({3{stats_read}} & {s1_stats_link == 2'd2, s1_stats_link == 2'd1, s1_stats_link == 2'd0});

  // Slot pipeline, S2 to S6
  reg        s2_descriptor;
  reg        s2_move_out;
  reg [2:0]  s2_mask;
  reg [4:0]  s2_client;
  reg [13:0] s2_length;
  reg [1:0]  s2_stats_link;
  reg        s3_descriptor;
  reg        s3_move_out;
  reg [2:0]  s3_mask;
  reg [4:0]  s3_client;
  reg [13:0] s3_length;
  reg        s4_descriptor;
  reg        s4_move_out;
  reg [2:0]  s4_mask;
  reg [4:0]  s4_client;
  reg        s5_descriptor;
  reg        s5_move_out;
  reg [2:0]  s5_mask;
  reg [4:0]  s5_client;
  reg        s6_descriptor;
  reg [4:0]  s6_client;

  always @(posedge clk) begin
    if (!rst_n_core) begin
      s2_descriptor <= 1'b0;
      s2_move_out <= 1'b0;
      s2_mask <= 3'b000;
      s3_descriptor <= 1'b0;
      s3_move_out <= 1'b0;
      s3_mask <= 3'b000;
      s4_descriptor <= 1'b0;
      s4_move_out <= 1'b0;
      s4_mask <= 3'b000;
      s5_descriptor <= 1'b0;
      s5_move_out <= 1'b0;
      s5_mask <= 3'b000;
      s6_descriptor <= 1'b0;
    end else begin
      s2_descriptor <= s1_descriptor;
      s2_move_out <= s1_move_out;
      s2_mask <= s1_loop_mask;
      s3_descriptor <= s2_descriptor;
      s3_move_out <= s2_move_out;
      s3_mask <= s2_mask;
      s4_descriptor <= s3_descriptor;
      s4_move_out <= s3_move_out;
      s4_mask <= s3_mask;
      s5_descriptor <= s4_descriptor;
      s5_move_out <= s4_move_out;
      s5_mask <= s4_mask;
      s6_descriptor <= s5_descriptor;
    end
    s2_client <= s1_client;
    s2_length <= s1_length;
    s2_stats_link <= s1_stats_link;
    s3_client <= s2_client;
    s3_length <= s2_length;
    s4_client <= s3_client;
    s5_client <= s4_client;
    s6_client <= s5_client;
  end

  // Averaging weights one cycle late, for the link averages of t+10
  reg [3:0] weight_delay_last;
  reg [3:0] weight_loss_last;

  always @(posedge clk) begin
    weight_delay_last <= cfg_weight_delay;
    weight_loss_last <= cfg_weight_loss;
  end

  // Time
  wire [21:0] tsf_gray;
  wire        tsf_reset_state;
  wire [17:0] now;
  wire        tsf_seen;

  tse_tsf tsf (
    .tsf_clk         (tsf_clk),
    .tsf_rst_n       (tsf_rst_n),
    .test_mode       (test_mode),
    .tsf_gray        (tsf_gray),
    .tsf_reset_state (tsf_reset_state)
  );

  tse_time time_base (
    .clk             (clk),
    .tsf_gray        (tsf_gray),
    .tsf_reset_state (tsf_reset_state),
    .now             (now),
    .tsf_seen        (tsf_seen)
  );

  // Statistics, one unit a link
  wire [2:0]   cpl_valid = {cpl2_valid, cpl1_valid, cpl0_valid};
  wire [191:0] cpl_data = {cpl2_data, cpl1_data, cpl0_data};
  wire [2:0]   cpl_ready;
  wire [191:0] lookup_word;
  wire [47:0]  in_flight;
  wire [47:0]  in_flight_next;
  wire [53:0]  link_delay;
  wire [23:0]  link_loss;
  wire [14:0]  me_client;
  wire [11:0]  me_tid;
  wire [35:0]  me_first;
  wire [41:0]  me_count;
  wire [5:0]   me_dest;
  wire [23:0]  ret_tag;
  wire [2:0]   drain_own;
  wire [2:0]   drain_moved;
  wire [5:0]   drain_dest;
  wire [53:0]  drain_amount;
  wire [53:0]  drain_moved_amount;
  wire [41:0]  drain_bytes;
  wire [53:0]  backlog;
  wire [89:0]  bytes_sample;
  wire [47:0]  drain_rate;

  // Drain rate phase, one sample every eight cycles
  reg [2:0] rate_phase;

  always @(posedge clk) begin
    if (!rst_n_core)
      rate_phase <= 3'd0;
    else
      rate_phase <= rate_phase + 3'd1;
  end

  wire rate_sample = rate_phase == 3'd0;

  genvar k;
  generate
    for (k = 0; k < 3; k = k + 1) begin : link
      tse_stats stats (
        .clk               (clk),
        .rst_n_core        (rst_n_core),
        .cpl_valid         (cpl_valid[k]),
        .cpl_ready         (cpl_ready[k]),
        .cpl_data          (cpl_data[64*k +: 64]),
        .engine_ready      (engine_ready),
        .init_active       (init_active),
        .init_addr         (init_addr),
        .lookup_read       (lookup_read[k]),
        .lookup_addr       (lookup_addr),
        .lookup_word       (lookup_word[64*k +: 64]),
        .now               (now),
        .tsf_seen          (tsf_seen),
        .in_flight_next    (in_flight_next[16*k +: 16]),
        .drain_rate        (drain_rate[16*k +: 16]),
        .link_rates        (drain_rate),
        .weight_delay      (cfg_weight_delay),
        .weight_apb        (cfg_weight_apb),
        .weight_loss       (cfg_weight_loss),
        .weight_delay_last (weight_delay_last),
        .weight_loss_last  (weight_loss_last),
        .delay_threshold   (cfg_delay_threshold),
        .loss_threshold    (cfg_loss_threshold),
        .ret_valid         (ret_valid[k]),
        .ret_tag           (ret_tag[8*k +: 8]),
        .me_valid          (me_valid[k]),
        .me_client         (me_client[5*k +: 5]),
        .me_tid            (me_tid[4*k +: 4]),
        .me_first          (me_first[12*k +: 12]),
        .me_count          (me_count[14*k +: 14]),
        .me_dest           (me_dest[2*k +: 2]),
        .drain_own         (drain_own[k]),
        .drain_moved       (drain_moved[k]),
        .drain_dest        (drain_dest[2*k +: 2]),
        .drain_amount      (drain_amount[18*k +: 18]),
        .drain_moved_amount (drain_moved_amount[18*k +: 18]),
        .drain_bytes       (drain_bytes[14*k +: 14]),
        .link_delay        (link_delay[18*k +: 18]),
        .link_loss         (link_loss[8*k +: 8]),
        .degraded          (degraded[k])
      );

      tse_drain_rate rate_divide (
        .clk             (clk),
        .rst_n_core      (rst_n_core),
        .sample          (rate_sample),
        .backlog         (backlog[18*k +: 18]),
        .bytes_in_flight (bytes_sample[30*k +: 30]),
        .rate            (drain_rate[16*k +: 16])
      );
    end
  endgenerate

  assign {cpl2_ready, cpl1_ready, cpl0_ready} = cpl_ready;

  // Statistics word of a configuration read, S2
  assign s2_stats_word = (s2_stats_link == 2'd0) ? lookup_word[63:0]
                       : (s2_stats_link == 2'd1) ? lookup_word[127:64]
                       : lookup_word[191:128];

  // Cost, S2 to S4
  wire [53:0] charge;
  wire [59:0] prediction;

  generate
    for (k = 0; k < 3; k = k + 1) begin : cost
      tse_lookup lookup (
        .clk           (clk),
        .s2_word       (lookup_word[64*k +: 64]),
        .s3_length     (s3_length),
        .s4_descriptor (s4_descriptor),
        .charge        (charge[18*k +: 18]),
        .prediction    (prediction[20*k +: 20])
      );
    end
  endgenerate

  // Last-used link, read at S4
  wire [2:0] s5_choice;
  wire [2:0] s5_last_used;

  tse_last_used last_used (
    .clk          (clk),
    .rst_n_core   (rst_n_core),
    .s4_client    (s4_client),
    .s5_write     (s5_descriptor & (s5_mask != 3'b000)),
    .s5_client    (s5_client),
    .s5_choice    (s5_choice),
    .s6_write     (s6_descriptor & s6_valid),
    .s6_client    (s6_client),
    .s6_link      (s6_link),
    .s5_last_used (s5_last_used)
  );

  // Link-choice loop, S5
  tse_loop loop (
    .clk           (clk),
    .rst_n_core    (rst_n_core),
    .now           (now),
    .s5_descriptor (s5_descriptor),
    .s5_move_out   (s5_move_out),
    .s5_mask       (s5_mask),
    .s5_last_used  (s5_last_used),
    .charge        (charge),
    .prediction    (prediction),
    .degraded      (degraded),
    .drain_own     (drain_own),
    .drain_moved   (drain_moved),
    .drain_dest    (drain_dest),
    .drain_amount  (drain_amount),
    .drain_moved_amount (drain_moved_amount),
    .drain_bytes   (drain_bytes),
    .s6_descriptor (s6_descriptor),
    .s6_length     (s6_length),
    .s5_choice     (s5_choice),
    .s6_valid      (s6_valid),
    .s6_link       (s6_link),
    .s6_stamp      (s6_stamp),
    .s6_changed    (s6_changed),
    .backlog       (backlog),
    .in_flight     (in_flight),
    .in_flight_next (in_flight_next),
    .bytes_sample  (bytes_sample)
  );

  // Status registers
  assign status_backlog0 = backlog[17:0];
  assign status_backlog1 = backlog[35:18];
  assign status_backlog2 = backlog[53:36];
  assign status_in_flight0 = in_flight[15:0];
  assign status_in_flight1 = in_flight[31:16];
  assign status_in_flight2 = in_flight[47:32];
  assign status_link_delay0 = link_delay[17:0];
  assign status_link_delay1 = link_delay[35:18];
  assign status_link_delay2 = link_delay[53:36];
  assign status_link_loss0 = link_loss[7:0];
  assign status_link_loss1 = link_loss[15:8];
  assign status_link_loss2 = link_loss[23:16];

  // Move-end and retire, t+1
  assign me0_client = me_client[4:0];
  assign me0_tid = me_tid[3:0];
  assign me0_first = me_first[11:0];
  assign me0_count = me_count[13:0];
  assign me0_dest = me_dest[1:0];
  assign me1_client = me_client[9:5];
  assign me1_tid = me_tid[7:4];
  assign me1_first = me_first[23:12];
  assign me1_count = me_count[27:14];
  assign me1_dest = me_dest[3:2];
  assign me2_client = me_client[14:10];
  assign me2_tid = me_tid[11:8];
  assign me2_first = me_first[35:24];
  assign me2_count = me_count[41:28];
  assign me2_dest = me_dest[5:4];
  assign ret0_tag = ret_tag[7:0];
  assign ret1_tag = ret_tag[15:8];
  assign ret2_tag = ret_tag[23:16];

endmodule
