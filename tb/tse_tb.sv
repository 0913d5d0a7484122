// Top-level testbench of the traffic steering engine
`timescale 1ns/1ps

module tse_tb;

  localparam int LINKS = 3;
  localparam int TSF_HALF_PS = 5000;
  localparam longint TSF_OFFSET_PS = 2357;

  // Record types and completion status
  localparam logic [1:0] REC_ASSIGN = 2'b00;
  localparam logic [1:0] REC_MOVE_OUT = 2'b01;
  localparam logic [1:0] REC_MOVE_IN = 2'b10;
  localparam logic [1:0] REC_READ = 2'b11;
  localparam logic [1:0] CPL_DELIVERED = 2'b00;
  localparam logic [1:0] CPL_FAILED = 2'b01;
  localparam logic [1:0] CPL_MOVED = 2'b10;
  localparam logic [1:0] CPL_MOVE_END = 2'b11;

  // Register map
  localparam logic [15:0] A_DELAY_THRESHOLD = 16'h0100;
  localparam logic [15:0] A_LOSS_THRESHOLD = 16'h0101;
  localparam logic [15:0] A_AVG_WEIGHTS = 16'h0102;
  localparam logic [15:0] A_HIGH_WATER = 16'h0103;
  localparam logic [15:0] A_HYST_MARGIN = 16'h0104;
  localparam logic [15:0] A_REBALANCE_CTRL = 16'h0105;
  localparam logic [15:0] A_BACKLOG = 16'h0200;
  localparam logic [15:0] A_IN_FLIGHT = 16'h0204;
  localparam logic [15:0] A_LINK_STATE = 16'h0208;
  localparam logic [15:0] A_LINK_DELAY = 16'h020C;
  localparam logic [15:0] A_LINK_LOSS = 16'h0210;
  localparam logic [15:0] A_LIVE_RANGES = 16'h0214;
  localparam logic [15:0] A_DROPPED = 16'h0218;
  localparam logic [15:0] A_STATS = 16'h1000;

  // Moves per pass after reset, the engine's REBALANCE_ENTRIES
  localparam int REBALANCE_ENTRIES = 16;

  localparam logic [27:0] TABLE_RESET = 28'h0FFFFFF;
  localparam logic [63:0] STATS_RESET = (64'd256 << 18) | (64'd256 << 42);

  // ---------------------------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------------------------

  logic clk;
  logic tsf_clk;
  longint clk_period_ps;
  longint clk_high_ps;
  longint clk_rise_ps;
  longint clk_edge_ps;
  longint tsf_rise_ps;
  longint tsf_edge_ps;
  longint tsf_nudges;

  function automatic longint period_from_plusargs();
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    return longint'($rtoi(period_ns * 1000.0 + 0.5));
  endfunction

  // Edges are scheduled on an integer picosecond grid, so the period does not drift.
  initial begin : core_clock
    longint now;
    longint next;
    clk = 1'b0;
    clk_period_ps = period_from_plusargs();
    clk_high_ps = clk_period_ps / 2;
    clk_rise_ps = -1;
    clk_edge_ps = -1;
    now = 0;
    next = clk_period_ps - clk_high_ps;
    forever begin
      #(real'(next - now) / 1000.0);
      now = next;
      clk_edge_ps = now;
      if (!clk) begin
        clk_rise_ps = now;
        next = now + clk_high_ps;
      end else begin
        next = now + clk_period_ps - clk_high_ps;
      end
      clk = !clk;
    end
  end

  // The TSF clock starts at an odd offset. Because 10 ns and the core period share no factor, an
  // edge still lands on a core edge now and then; that edge alone is moved by 1 ps.
  function automatic bit on_core_edge(longint t);
    longint period;
    longint phase;
    period = period_from_plusargs();
    phase = t % period;
    return phase == 0 || phase == period - period / 2;
  endfunction

  initial begin : tsf_clock
    longint now;
    longint nominal;
    longint next;
    tsf_clk = 1'b0;
    tsf_rise_ps = -1;
    tsf_edge_ps = -1;
    tsf_nudges = 0;
    now = 0;
    nominal = TSF_OFFSET_PS;
    forever begin
      next = nominal;
      if (on_core_edge(next)) begin
        next = next + 1;
        tsf_nudges = tsf_nudges + 1;
      end
      #(real'(next - now) / 1000.0);
      now = next;
      tsf_edge_ps = now;
      if (!tsf_clk) tsf_rise_ps = now;
      tsf_clk = !tsf_clk;
      nominal = nominal + TSF_HALF_PS;
    end
  end

  // Edge coincidence check
  // A clock's first assignment at time 0 can count as an edge when the simulator starts it from 1, before either
  // clock has made a real edge, so only real edges (at or after 0 ps) are compared.
  always @(posedge clk or negedge clk) begin
    if (clk_edge_ps >= 0 && clk_edge_ps == tsf_edge_ps) fail($sformatf("clk and tsf_clk edges coincide at %0d ps", clk_edge_ps));
  end
  always @(posedge tsf_clk or negedge tsf_clk) begin
    if (tsf_edge_ps >= 0 && clk_edge_ps == tsf_edge_ps) fail($sformatf("clk and tsf_clk edges coincide at %0d ps", tsf_edge_ps));
  end

  // ---------------------------------------------------------------------------------------------
  // Engine and reference model
  // ---------------------------------------------------------------------------------------------

  logic rst_n;
  logic tsf_rst_n;
  logic host_tvalid;
  logic [127:0] host_tdata;
  logic [2:0] cpl_valid;
  logic [63:0] cpl_data [LINKS];
  logic [2:0] asg_ready;
  logic scan_en;
  logic test_mode;
  logic [8:0] scan_in;

  wire dut_host_tready;
  wire [2:0] dut_cpl_ready;
  wire [2:0] dut_asg_valid;
  wire [95:0] dut_asg_data [LINKS];
  wire [8:0] dut_scan_out;
  wire mdl_host_tready;
  wire [2:0] mdl_cpl_ready;
  wire [2:0] mdl_asg_valid;
  wire [95:0] mdl_asg_data [LINKS];
  wire [8:0] mdl_scan_out;

  tse dut (
    .clk(clk),
    .rst_n(rst_n),
    .tsf_clk(tsf_clk),
    .tsf_rst_n(tsf_rst_n),
    .host_tvalid(host_tvalid),
    .host_tready(dut_host_tready),
    .host_tdata(host_tdata),
    .cpl0_valid(cpl_valid[0]),
    .cpl0_ready(dut_cpl_ready[0]),
    .cpl0_data(cpl_data[0]),
    .cpl1_valid(cpl_valid[1]),
    .cpl1_ready(dut_cpl_ready[1]),
    .cpl1_data(cpl_data[1]),
    .cpl2_valid(cpl_valid[2]),
    .cpl2_ready(dut_cpl_ready[2]),
    .cpl2_data(cpl_data[2]),
    .asg0_valid(dut_asg_valid[0]),
    .asg0_ready(asg_ready[0]),
    .asg0_data(dut_asg_data[0]),
    .asg1_valid(dut_asg_valid[1]),
    .asg1_ready(asg_ready[1]),
    .asg1_data(dut_asg_data[1]),
    .asg2_valid(dut_asg_valid[2]),
    .asg2_ready(asg_ready[2]),
    .asg2_data(dut_asg_data[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(dut_scan_out)
  );

  tse_model model (
    .clk(clk),
    .rst_n(rst_n),
    .tsf_clk(tsf_clk),
    .tsf_rst_n(tsf_rst_n),
    .host_tvalid(host_tvalid),
    .host_tready(mdl_host_tready),
    .host_tdata(host_tdata),
    .cpl0_valid(cpl_valid[0]),
    .cpl0_ready(mdl_cpl_ready[0]),
    .cpl0_data(cpl_data[0]),
    .cpl1_valid(cpl_valid[1]),
    .cpl1_ready(mdl_cpl_ready[1]),
    .cpl1_data(cpl_data[1]),
    .cpl2_valid(cpl_valid[2]),
    .cpl2_ready(mdl_cpl_ready[2]),
    .cpl2_data(cpl_data[2]),
    .asg0_valid(mdl_asg_valid[0]),
    .asg0_ready(asg_ready[0]),
    .asg0_data(mdl_asg_data[0]),
    .asg1_valid(mdl_asg_valid[1]),
    .asg1_ready(asg_ready[1]),
    .asg1_data(mdl_asg_data[1]),
    .asg2_valid(mdl_asg_valid[2]),
    .asg2_ready(asg_ready[2]),
    .asg2_data(mdl_asg_data[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(mdl_scan_out)
  );

  // ---------------------------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------------------------

  longint cyc;
  longint max_cycles;
  longint test_start;
  bit compare_on;
  bit failed;
  bit passed;
  string test_name;

  function automatic void fail(string msg);
    if (!failed && !passed) begin
      failed = 1'b1;
      $display("BENCH FAIL cycle %0d: %s", cyc, msg);
      $finish;
    end
  endfunction

  function automatic string link_port(string stem, int k, string field);
    return $sformatf("%s%0d_%s", stem, k, field);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Test knobs
  // ---------------------------------------------------------------------------------------------

  // Host
  bit gen_on;
  int gen_pct;
  int host_pct;
  bit host_pause;
  int cfg_pct;
  int reserved_pct;
  int client_lo;
  int client_hi;
  int tid_lo;
  int tid_hi;
  int len_lo;
  int len_hi;
  int burst_max;
  bit rotate;
  int seq_jump_pct;
  int poll_period;
  int poll_next;
  logic [15:0] poll_addr [$];
  int client_pool [$];

  // Lower MACs
  int asg_pct [LINKS];
  bit asg_hold [LINKS];
  int mac_cap [LINKS];
  bit svc_stop [LINKS];
  int svc_budget [LINKS];
  int svc_window [LINKS];
  int svc_gap_lo [LINKS];
  int svc_gap_hi [LINKS];
  int svc_lat_lo [LINKS];
  int svc_lat_hi [LINKS];
  bit stamp_mode [LINKS];
  int late_lo [LINKS];
  int late_hi [LINKS];
  int late_wait [LINKS];
  int air_apb [LINKS];
  int fail_pct [LINKS];
  int fail_force [LINKS];
  int cpl_gap_pct [LINKS];
  bit cpl_hold [LINKS];
  int air_fixed [LINKS];
  bit paced [LINKS];

  // Reset requests
  int rst_hold;
  longint reset_edges;
  bit edge_traffic;
  bit edge_inputs;
  bit reset_low;
  bit reset_entry_inputs;
  bit tsf_go;
  bit tsf_active;
  int tsf_assert_slot;
  int tsf_release_slot;
  longint tsf_min_ps;
  longint tsf_assert_ps;
  longint tsf_release_cyc;
  longint rst_release_cyc;
  longint ready_rise_cyc;
  longint first_host_after_reset;

  // Bounds that some tests set
  longint backlog_bound;
  bit charge_bound_on;
  int latency_delay;
  bit bias_check_on;
  logic [2:0] backlog_floor_on;
  logic [2:0] bias_links;

  // ---------------------------------------------------------------------------------------------
  // Bookkeeping
  // ---------------------------------------------------------------------------------------------

  typedef struct packed {
    logic [127:0] data;
    logic exact;
    logic [63:0] value;
    logic [31:0] id;
  } host_packet_t;

  typedef struct packed {
    logic [4:0] client;
    logic [3:0] tid;
    logic [11:0] seq;
    logic [13:0] len;
    logic [2:0] mask;
    logic [1:0] state;
    logic [1:0] link;
  } descriptor_t;

  localparam logic [1:0] ST_ACCEPTED = 2'd0;
  localparam logic [1:0] ST_ASSIGNED = 2'd1;
  localparam logic [1:0] ST_MOVED = 2'd2;

  typedef struct packed {
    logic marker;
    logic started;
    logic [31:0] handle;
    logic [4:0] client;
    logic [3:0] tid;
    logic [11:0] seq;
    logic [13:0] len;
    logic [17:0] stamp;
    logic [7:0] tag;
    logic [1:0] dest;
    logic [11:0] count;
    logic [17:0] late;
    logic [63:0] due;
    logic [63:0] limit;
    logic [17:0] charge;
    logic [23:0] movein_charge;
    logic [63:0] finish;
  } mac_entry_t;

  typedef struct packed {
    logic [1:0] source;
    logic [1:0] dest;
    logic [4:0] client;
    logic [3:0] tid;
    logic [11:0] first;
    logic [11:0] count;
    logic [63:0] cycle;
  } movein_expect_t;

  typedef struct packed {
    logic [15:0] addr;
    logic exact;
    logic [63:0] value;
    logic known;
    logic [63:0] shadow;
    logic [31:0] id;
  } read_expect_t;

  typedef struct packed {
    logic [31:0] handle;
    logic [1:0] dest;
    logic [17:0] charge;
  } moved_msdu_t;

  host_packet_t host_q [$];
  descriptor_t desc_tab [int unsigned];
  // Ring buffers stand in for queues, since arrays of queues are not reliable in every simulator
  // A MAC holds more records than IN_FLIGHT can count, so that its saturation can be reached
  localparam int MAC_DEPTH = 69632;
  localparam int GIVE_DEPTH = 8192;
  mac_entry_t mac_mem [LINKS][MAC_DEPTH];
  int mac_head [LINKS];
  int mac_size [LINKS];
  mac_entry_t give_mem [LINKS][GIVE_DEPTH];
  int give_head [LINKS];
  int give_size [LINKS];
  int start_index [LINKS];
  int started_count [LINKS];
  longint next_start [LINKS];
  int moved_sent [LINKS];
  movein_expect_t movein_expect [$];
  moved_msdu_t moved_wait [int unsigned];
  read_expect_t read_expect [$];

  // Presented completion
  bit cpl_busy [LINKS];
  logic [1:0] cpl_kind [LINKS];

  // Handles and sequence numbers
  int unsigned handle_count;
  logic [11:0] seq_next [32][16];
  int burst_left;
  logic [4:0] burst_client;
  logic [3:0] burst_tid;
  int rotate_next;

  // Shadow registers, updated in packet order
  logic [27:0] sh_table [64];
  logic [27:0] sh_table_old [64];
  longint sh_table_cyc [64];
  logic [27:0] fut_table [64];
  logic [17:0] sh_delay_thr;
  logic [7:0] sh_loss_thr;
  logic [11:0] sh_weights;
  logic [3:0] sh_high_water;
  logic [13:0] sh_rebalance;

  // Counters
  longint n_host;
  longint n_desc;
  longint n_assigned;
  longint n_completed;
  longint n_moveouts;
  longint n_moveins;
  longint n_moved_msdus;
  longint n_moved_again;
  longint n_onto_open;
  longint n_tag255;
  longint n_changed;
  longint n_reads;
  longint n_drops;
  logic [15:0] drops;
  int in_flight [LINKS];
  longint last_cpl_cyc;
  int unsigned read_ids;
  logic [63:0] read_values [int unsigned];
  longint movein_worst;
  longint movein_sum_worst;
  longint moveout_worst;
  longint backlog_worst;
  longint trigger_cyc [LINKS];
  int pass_moveouts [LINKS];
  longint last_moveout_cyc [LINKS];
  longint moveend_cycles [LINKS][64];
  int moveend_counts [LINKS][64];
  int pass_moveends [LINKS];
  int moveouts_by_client [32];
  logic [7:0] moveout_log [LINKS][64];
  int moveout_log_count [LINKS];
  int moved_by_tag [LINKS][256];
  int moved_completed [LINKS];
  int moveout_dest_by_client [32];
  longint accepted_by_client [32];
  bit arm_trigger [LINKS];
  logic [31:0] last_assigned_handle;
  int last_assigned_link;
  longint access_after_tsf;
  bit tsf_release_access;

  // Last-used link, checked in packet order
  localparam int ORDER_DEPTH = 4096;
  int unsigned order_mem [32][ORDER_DEPTH];
  int order_head [32];
  int order_size [32];
  logic [2:0] assigned_info [int unsigned];
  bit last_used_valid [32];
  logic [1:0] last_used [32];

  // Range tracking replica
  bit open_valid [LINKS];
  logic [4:0] open_client [LINKS];
  logic [3:0] open_tid [LINKS];
  logic [11:0] open_last [LINKS];
  int open_count [LINKS];
  logic [7:0] open_tag [LINKS];
  bit open_moved [LINKS];
  int last_alloc [LINKS];
  int live_oldest [LINKS];
  int live_count [LINKS];
  longint last_retire_cyc [LINKS];
  bit range_valid [LINKS][255];
  logic [4:0] range_client [LINKS][255];
  logic [3:0] range_tid [LINKS][255];
  logic [11:0] range_first [LINKS][255];
  int range_count [LINKS][255];
  bit range_moved [LINKS][255];
  bit moveout_open [LINKS][255];
  bit earlier_valid [LINKS][255];
  logic [4:0] earlier_client [LINKS][255];
  logic [3:0] earlier_tid [LINKS][255];
  logic [11:0] earlier_first [LINKS][255];
  int earlier_count [LINKS][255];
  bit earlier_moved [LINKS][255];
  bit moves_since_reset;

  // Statistics replica (airtime per byte and loss only)
  bit stats_exact [LINKS];
  bit stats_fresh [LINKS];
  int rep_apb [LINKS][128];
  int rep_loss [LINKS][128];
  int rep_link_loss [LINKS];

  // Output checks
  bit asg_held [LINKS];
  logic [95:0] asg_held_data [LINKS];
  longint asg_valid_since [LINKS];
  bit prev_asg_valid [LINKS];

  // TSF replica for the MAC models
  longint tsf_count;

  always @(posedge tsf_clk) begin
    if (!tsf_rst_n) tsf_count <= 0;
    else tsf_count <= tsf_count + 1;
  end

  function automatic logic [17:0] bench_now();
    return 18'((tsf_count * 5) >> 4);
  endfunction

  // The same time without the modulo, for paced MACs
  function automatic longint bench_time();
    return (tsf_count * 5) >> 4;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Field helpers
  // ---------------------------------------------------------------------------------------------

  function automatic logic [1:0] access_category(logic [3:0] tid);
    case (tid[2:0])
      3'd1, 3'd2: return 2'd0;
      3'd0, 3'd3: return 2'd1;
      3'd4, 3'd5: return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  function automatic logic [2:0] mask_of(logic [27:0] word, logic [3:0] tid);
    return word[3 * tid[2:0] +: 3];
  endfunction

  function automatic logic [2:0] table_mask(logic [4:0] client, logic [3:0] tid);
    return mask_of(sh_table[{client, tid[3]}], tid);
  endfunction

  function automatic logic [11:0] seq_offset(logic [11:0] seq, logic [11:0] first);
    return seq - first;
  endfunction

  function automatic logic [58:0] garbage59();
    return 59'({$urandom, $urandom});
  endfunction

  function automatic logic [127:0] pack_descriptor(logic [4:0] client, logic [3:0] tid, logic [11:0] seq,
                                                   logic [13:0] len, logic [31:0] handle);
    logic [127:0] p;
    p = {2'b00, garbage59(), client, tid, seq, len, handle};
    return p;
  endfunction

  function automatic logic [127:0] pack_config(logic [1:0] opcode, logic [15:0] addr, logic [63:0] data);
    logic [127:0] p;
    p = {$urandom, $urandom, $urandom, $urandom};
    p[127:126] = opcode;
    p[79:64] = addr;
    p[63:0] = data;
    return p;
  endfunction

  function automatic int unsigned new_handle();
    handle_count = handle_count + 1;
    return handle_count * 32'h9E3779B1;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Bench reset
  // ---------------------------------------------------------------------------------------------

  function automatic void clear_core_state();
    desc_tab.delete();
    moved_wait.delete();
    movein_expect.delete();
    read_expect.delete();
    assigned_info.delete();
    drops = 0;
    moves_since_reset = 1'b0;
    for (int c = 0; c < 32; c++) begin
      order_head[c] = 0;
      order_size[c] = 0;
      last_used_valid[c] = 1'b0;
    end
    for (int w = 0; w < 64; w++) begin
      sh_table[w] = TABLE_RESET;
      sh_table_old[w] = TABLE_RESET;
      fut_table[w] = TABLE_RESET;
    end
    foreach (host_q[i]) begin
      if (host_q[i].data[127:126] == 2'b01 && host_q[i].data[79:64] < 16'h0040)
        fut_table[host_q[i].data[69:64]] = host_q[i].data[27:0];
    end
    sh_delay_thr = 18'd3125;
    sh_loss_thr = 8'd64;
    sh_weights = 12'h444;
    sh_high_water = 4'd8;
    sh_rebalance = {6'(REBALANCE_ENTRIES), 8'h01};
    for (int k = 0; k < LINKS; k++) begin
      mac_size[k] = 0;
      give_size[k] = 0;
      start_index[k] = 0;
      started_count[k] = 0;
      moved_sent[k] = 0;
      cpl_busy[k] = 1'b0;
      in_flight[k] = 0;
      open_valid[k] = 1'b0;
      last_alloc[k] = 254;
      live_count[k] = 0;
      live_oldest[k] = 0;
      for (int t = 0; t < 255; t++) begin
        range_valid[k][t] = 1'b0;
        earlier_valid[k][t] = 1'b0;
        moveout_open[k][t] = 1'b0;
      end
      stats_exact[k] = 1'b1;
      stats_fresh[k] = 1'b1;
      rep_link_loss[k] = 0;
      for (int i = 0; i < 128; i++) begin
        rep_apb[k][i] = 256;
        rep_loss[k][i] = 0;
      end
      asg_held[k] = 1'b0;
      trigger_cyc[k] = -1;
      flight_charge[k] = 0;
      flight_bytes[k] = 0;
      price_top[k] = 0;
      price_ever[k] = 256;
      pace_free[k] = 0;
      for (int i = 0; i < CHARGE_WINDOW; i++) begin
        priced_ring[k][i] = 0;
        charged_ring[k][i] = 0;
      end
    end
    flight_later.delete();
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Output comparison against the model
  // ---------------------------------------------------------------------------------------------

  function automatic void mismatch(string port, logic [95:0] dut_value, logic [95:0] model_value);
    fail($sformatf("port %s dut=0x%0h model=0x%0h", port, dut_value, model_value));
  endfunction

  function automatic void compare_outputs();
    if (dut_host_tready !== mdl_host_tready) mismatch("host_tready", 96'(dut_host_tready), 96'(mdl_host_tready));
    for (int k = 0; k < LINKS; k++) begin
      if (dut_cpl_ready[k] !== mdl_cpl_ready[k])
        mismatch(link_port("cpl", k, "ready"), 96'(dut_cpl_ready[k]), 96'(mdl_cpl_ready[k]));
      if (dut_asg_valid[k] !== mdl_asg_valid[k])
        mismatch(link_port("asg", k, "valid"), 96'(dut_asg_valid[k]), 96'(mdl_asg_valid[k]));
      if (dut_asg_valid[k] && dut_asg_data[k] !== mdl_asg_data[k])
        mismatch(link_port("asg", k, "data"), dut_asg_data[k], mdl_asg_data[k]);
    end
  endfunction

  // Stream rules seen from the engine side
  function automatic void check_streams(bit in_reset);
    for (int k = 0; k < LINKS; k++) begin
      if (asg_held[k] && !in_reset) begin
        if (!dut_asg_valid[k]) fail($sformatf("asg%0d_valid fell before the transfer", k));
        else if (dut_asg_data[k] !== asg_held_data[k]) fail($sformatf("asg%0d_data changed before the transfer", k));
      end
      asg_held[k] = dut_asg_valid[k] && !asg_ready[k] && !in_reset;
      asg_held_data[k] = dut_asg_data[k];
      if (dut_asg_valid[k] && !prev_asg_valid[k]) asg_valid_since[k] = cyc;
      prev_asg_valid[k] = dut_asg_valid[k];
    end
  endfunction

  // No port takes a transfer at a clk edge at which rst_n is low, the first edge of a reset included, and from
  // power-up on, so the ports are sampled at every such edge whatever the comparison does
  function automatic void check_reset_ports();
    if (dut_host_tready) fail("host_tready high at a clk edge while rst_n is asserted");
    for (int k = 0; k < LINKS; k++) begin
      if (dut_cpl_ready[k]) fail($sformatf("cpl%0d_ready high at a clk edge while rst_n is asserted", k));
      if (dut_asg_valid[k]) fail($sformatf("asg%0d_valid high at a clk edge while rst_n is asserted", k));
    end
    reset_edges++;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Host side
  // ---------------------------------------------------------------------------------------------

  function automatic void shadow_write(logic [15:0] addr, logic [63:0] data);
    if (addr < 16'h0040) begin
      sh_table_old[addr] = sh_table[addr];
      sh_table[addr] = data[27:0];
      sh_table_cyc[addr] = cyc;
    end else begin
      case (addr)
        A_DELAY_THRESHOLD: sh_delay_thr = data[17:0];
        A_LOSS_THRESHOLD: sh_loss_thr = data[7:0];
        A_AVG_WEIGHTS: begin
          if (data[11:0] != sh_weights && !mac_idle()) begin
            for (int k = 0; k < LINKS; k++) stats_exact[k] = 1'b0;
          end
          sh_weights = data[11:0];
        end
        A_HIGH_WATER: sh_high_water = data[3:0];
        A_REBALANCE_CTRL: sh_rebalance = {data[13:8], 7'd0, data[0]};
        default: ;
      endcase
    end
  endfunction

  function automatic logic [63:0] shadow_read(logic [15:0] addr, output bit known);
    known = 1'b1;
    if (addr < 16'h0040) return 64'(sh_table[addr]);
    case (addr)
      A_DELAY_THRESHOLD: return 64'(sh_delay_thr);
      A_LOSS_THRESHOLD: return 64'(sh_loss_thr);
      A_AVG_WEIGHTS: return 64'(sh_weights);
      A_HIGH_WATER: return 64'(sh_high_water);
      A_HYST_MARGIN: return 64'd0;
      A_REBALANCE_CTRL: return 64'(sh_rebalance);
      default: ;
    endcase
    if (addr >= A_BACKLOG && addr <= A_DROPPED) begin
      if (addr == 16'h0203 || addr == 16'h0207 || addr == 16'h020B || addr == 16'h020F || addr == 16'h0213 ||
          addr == 16'h0217) return 64'd0;
      known = 1'b0;
      return 64'd0;
    end
    if (addr >= A_STATS && addr < 16'h1180) begin
      known = 1'b0;
      return 64'd0;
    end
    return 64'd0;
  endfunction

  function automatic void host_accept(host_packet_t p);
    logic [1:0] opcode;
    logic [15:0] addr;
    read_expect_t r;
    descriptor_t d;
    logic [31:0] handle;
    bit known;
    opcode = p.data[127:126];
    addr = p.data[79:64];
    n_host++;
    if (first_host_after_reset < 0) first_host_after_reset = cyc;
    case (opcode)
      2'b00: begin
        handle = p.data[31:0];
        d.client = p.data[66:62];
        d.tid = p.data[61:58];
        d.seq = p.data[57:46];
        d.len = p.data[45:32];
        d.mask = table_mask(d.client, d.tid);
        d.state = ST_ACCEPTED;
        d.link = 2'd0;
        n_desc++;
        accepted_by_client[d.client]++;
        if (cyc == tsf_release_cyc + 1) access_after_tsf++;
        if (d.mask == 3'b000) begin
          n_drops++;
          drops = drops + 16'd1;
        end else begin
          if (desc_tab.exists(handle)) fail($sformatf("bench reused handle 0x%08h", handle));
          desc_tab[handle] = d;
          latency_watch(handle, d.mask);
          if (order_size[d.client] == ORDER_DEPTH) fail("bench order buffer full");
          order_mem[d.client][(order_head[d.client] + order_size[d.client]) % ORDER_DEPTH] = handle;
          order_size[d.client]++;
        end
      end
      2'b01: shadow_write(addr, p.data[63:0]);
      2'b10: begin
        r.addr = addr;
        r.exact = p.exact;
        r.value = p.value;
        r.id = p.id;
        r.shadow = shadow_read(addr, known);
        r.known = known;
        read_expect.push_back(r);
      end
      default: ;
    endcase
  endfunction

  function automatic void next_burst();
    burst_left = (burst_max <= 1) ? 1 : int'($urandom_range(burst_max, 1));
    if (client_pool.size() > 0) begin
      burst_client = 5'(client_pool[$urandom_range(client_pool.size() - 1, 0)]);
    end else if (rotate) begin
      burst_client = 5'(rotate_next);
      rotate_next = (rotate_next >= client_hi) ? client_lo : rotate_next + 1;
    end else begin
      burst_client = 5'($urandom_range(client_hi, client_lo));
    end
    burst_tid = 4'($urandom_range(tid_hi, tid_lo));
  endfunction

  function automatic logic [13:0] random_length();
    int pick;
    pick = $urandom_range(99, 0);
    if (len_lo == 0 && pick < 2) return 14'd0;
    if (len_hi == 16383 && pick >= 98) return 14'd16383;
    return 14'($urandom_range(len_hi, len_lo));
  endfunction

  function automatic host_packet_t make_descriptor(logic [4:0] client, logic [3:0] tid, logic [13:0] len);
    host_packet_t p;
    logic [11:0] seq;
    seq = seq_next[client][tid];
    if (seq_jump_pct > 0 && int'($urandom_range(99, 0)) < seq_jump_pct) seq = seq + 12'($urandom_range(40, 2));
    seq_next[client][tid] = seq + 12'd1;
    p.data = pack_descriptor(client, tid, seq, len, new_handle());
    p.exact = 1'b0;
    p.value = 64'd0;
    p.id = 0;
    return p;
  endfunction

  function automatic host_packet_t random_config();
    host_packet_t p;
    logic [15:0] addr;
    logic [63:0] data;
    int pick;
    int word;
    p.exact = 1'b0;
    p.value = 64'd0;
    p.id = 0;
    pick = $urandom_range(99, 0);
    data = {$urandom, $urandom};
    if (pick < 30) begin
      word = $urandom_range(63, 0);
      // Mostly non-empty masks, now and then an empty TID
      for (int i = 0; i < 8; i++) begin
        data[3 * i +: 3] = 3'($urandom_range(7, 1));
        if ($urandom_range(99, 0) < 3) data[3 * i +: 3] = 3'd0;
      end
      fut_table[word] = data[27:0];
      p.data = pack_config(2'b01, 16'(word), data);
    end else if (pick < 40) begin
      case ($urandom_range(5, 0))
        0: begin addr = A_DELAY_THRESHOLD; data[17:0] = 18'($urandom_range(20000, 200)); end
        1: begin addr = A_LOSS_THRESHOLD; data[7:0] = 8'($urandom_range(255, 16)); end
        2: addr = A_AVG_WEIGHTS;
        3: addr = A_HIGH_WATER;
        4: begin addr = A_REBALANCE_CTRL; data[13:8] = 6'($urandom_range(32, 0)); end
        default: addr = A_HYST_MARGIN;
      endcase
      p.data = pack_config(2'b01, addr, data);
    end else if (pick < 97) begin
      p.data = pack_config(2'b10, random_read_address(), data);
    end else begin
      p.data = pack_config(2'b11, 16'($urandom), data);
    end
    return p;
  endfunction

  function automatic logic [15:0] random_read_address();
    case ($urandom_range(7, 0))
      0: return 16'($urandom_range(63, 0));
      1: return 16'($urandom_range(5, 0)) + 16'h0100;
      2, 3: return 16'($urandom_range(24, 0)) + 16'h0200;
      4, 5: return 16'($urandom_range(16'h117F, 16'h1000));
      6: return 16'($urandom);
      default: return A_BACKLOG + 16'($urandom_range(2, 0));
    endcase
  endfunction

  function automatic void generate_packet();
    int pick;
    pick = $urandom_range(99, 0);
    if (pick < cfg_pct) begin
      host_q.push_back(random_config());
    end else if (pick < cfg_pct + reserved_pct) begin
      host_packet_t p;
      p.data = pack_config(2'b11, 16'($urandom), {$urandom, $urandom});
      p.exact = 1'b0;
      p.value = 64'd0;
      p.id = 0;
      host_q.push_back(p);
    end else begin
      if (burst_left <= 0) next_burst();
      burst_left--;
      host_q.push_back(make_descriptor(burst_client, burst_tid, random_length()));
    end
  endfunction

  function automatic void host_side(bit in_reset);
    bit holding;
    holding = 1'b0;
    if (host_tvalid) begin
      if (dut_host_tready && !in_reset) begin
        host_accept(host_q.pop_front());
      end else begin
        holding = 1'b1;
      end
    end
    if (!holding) begin
      if (poll_period > 0 && poll_addr.size() > 0 && cyc >= poll_next && host_q.size() < 4) begin
        host_packet_t p;
        p.data = pack_config(2'b10, poll_addr[0], {$urandom, $urandom});
        p.exact = 1'b0;
        p.value = 64'd0;
        p.id = 0;
        host_q.push_back(p);
        poll_addr.push_back(poll_addr.pop_front());
        poll_next = int'(cyc) + poll_period;
      end
      if (host_q.size() == 0 && gen_on && !host_pause && int'($urandom_range(99, 0)) < gen_pct) generate_packet();
      if (host_q.size() > 0 && !host_pause && int'($urandom_range(99, 0)) < host_pct) begin
        host_tvalid <= 1'b1;
        host_tdata <= host_q[0].data;
      end else begin
        host_tvalid <= 1'b0;
        host_tdata <= {$urandom, $urandom, $urandom, $urandom};
      end
    end
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Range tracking replica
  // ---------------------------------------------------------------------------------------------

  function automatic void range_allocate(int k, logic [7:0] tag, string what);
    int expected;
    if (tag == 8'd255) begin
      n_tag255++;
      return;
    end
    expected = (last_alloc[k] + 1) % 255;
    if (int'(tag) != expected) fail($sformatf("%s on link %0d has tag %0d, tag %0d is next in turn", what, k, tag, expected));
    if (live_count[k] >= 255) fail($sformatf("%s on link %0d was given tag %0d with 255 tags live", what, k, tag));
    last_alloc[k] = tag;
    if (live_count[k] == 0) live_oldest[k] = tag;
    live_count[k]++;
  endfunction

  // Retirement stops at a range whose move-out is unanswered
  function automatic void range_retire(int k, logic [7:0] tag);
    int age;
    int stop;
    if (tag == 8'd255 || live_count[k] == 0) return;
    age = (int'(tag) - live_oldest[k] + 255) % 255;
    if (age == 0 || age >= live_count[k]) return;
    stop = 0;
    while (stop < age && !moveout_open[k][(live_oldest[k] + stop) % 255]) stop++;
    if (stop == 0) return;
    live_count[k] -= stop;
    live_oldest[k] = (live_oldest[k] + stop) % 255;
    last_retire_cyc[k] = cyc;
  endfunction

  // The range that a tag held before it was allocated again
  function automatic void keep_earlier(int k, logic [7:0] tag);
    earlier_valid[k][tag] = range_valid[k][tag];
    earlier_client[k][tag] = range_client[k][tag];
    earlier_tid[k][tag] = range_tid[k][tag];
    earlier_first[k][tag] = range_first[k][tag];
    earlier_count[k][tag] = range_count[k][tag];
    earlier_moved[k][tag] = range_moved[k][tag];
  endfunction

  function automatic void range_assignment(int k, logic [4:0] client, logic [3:0] tid, logic [11:0] seq, logic [7:0] tag);
    if (open_valid[k] && open_client[k] == client && open_tid[k] == tid && seq == open_last[k] + 12'd1 &&
        open_count[k] < 2048) begin
      if (tag != open_tag[k])
        fail($sformatf("assignment on link %0d extends the open range of tag %0d but has tag %0d", k, open_tag[k], tag));
      open_last[k] = seq;
      open_count[k]++;
      if (tag != 8'd255) range_count[k][tag] = open_count[k];
      return;
    end
    if (open_valid[k] && tag != 8'd255 && tag == open_tag[k])
      fail($sformatf("assignment on link %0d opens a range with the closed range's tag %0d", k, tag));
    range_allocate(k, tag, "new range");
    open_valid[k] = 1'b1;
    open_client[k] = client;
    open_tid[k] = tid;
    open_last[k] = seq;
    open_count[k] = 1;
    open_tag[k] = tag;
    open_moved[k] = 1'b0;
    if (tag != 8'd255) begin
      keep_earlier(k, tag);
      range_valid[k][tag] = 1'b1;
      range_client[k][tag] = client;
      range_tid[k][tag] = tid;
      range_first[k][tag] = seq;
      range_count[k][tag] = 1;
      range_moved[k][tag] = 1'b0;
    end
  endfunction

  function automatic void range_move_in(int k, logic [4:0] client, logic [3:0] tid, logic [11:0] first, int count,
                                        logic [7:0] tag);
    if (open_valid[k] && tag != 8'd255 && tag == open_tag[k])
      fail($sformatf("move-in on link %0d reuses the open range's tag %0d", k, tag));
    if (open_valid[k] && !open_moved[k]) n_onto_open++;
    range_allocate(k, tag, "move-in");
    open_valid[k] = 1'b1;
    open_client[k] = client;
    open_tid[k] = tid;
    open_last[k] = first + 12'(count - 1);
    open_count[k] = count;
    open_tag[k] = tag;
    open_moved[k] = 1'b1;
    if (tag != 8'd255) begin
      keep_earlier(k, tag);
      range_valid[k][tag] = 1'b1;
      range_client[k][tag] = client;
      range_tid[k][tag] = tid;
      range_first[k][tag] = first;
      range_count[k][tag] = count;
      range_moved[k][tag] = 1'b1;
    end
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Statistics replica
  // ---------------------------------------------------------------------------------------------

  function automatic int average(int old, int sample, int weight);
    return old + ((sample - old) >>> weight);
  endfunction

  function automatic int eff_of(int apb, int loss);
    longint e;
    e = (longint'(apb) * longint'(256 + loss)) >> 8;
    return (e > 65535) ? 65535 : int'(e);
  endfunction

  // Charge of an MSDU on link k from the replica's word, as S4 forms it
  function automatic logic [17:0] charge_of(int k, logic [4:0] client, logic [3:0] tid, logic [13:0] len);
    longint a;
    a = (longint'(len) * longint'(eff_of(rep_apb[k][{client, access_category(tid)}], rep_loss[k][{client, access_category(tid)}]))) >>> 10;
    return (a > 262143) ? 18'h3FFFF : 18'(a);
  endfunction

  function automatic longint clamp_charge(longint charge);
    return (charge > 262143) ? 262143 : charge;
  endfunction

  // Price per byte of an MSDU on link k, the replica's eff
  function automatic int price_of(int k, logic [4:0] client, logic [3:0] tid);
    return eff_of(rep_apb[k][{client, access_category(tid)}], rep_loss[k][{client, access_category(tid)}]);
  endfunction

  function automatic void stats_fold(int k, logic [63:0] c);
    int word;
    int sample;
    logic [1:0] status;
    int bytes;
    int airtime;
    status = c[63:62];
    if (status == CPL_MOVED || status == CPL_MOVE_END) return;
    stats_fresh[k] = 1'b0;
    word = {c[34:30], access_category(c[29:26])};
    bytes = c[48:35];
    airtime = c[61:49];
    if (status == CPL_DELIVERED) begin
      if (bytes > 0) begin
        sample = (airtime << 10) / bytes;
        if (sample > 65535) sample = 65535;
        rep_apb[k][word] = average(rep_apb[k][word], sample, sh_weights[7:4]);
      end
      rep_loss[k][word] = average(rep_loss[k][word], 0, sh_weights[11:8]);
      rep_link_loss[k] = average(rep_link_loss[k], 0, sh_weights[11:8]);
    end else begin
      rep_loss[k][word] = average(rep_loss[k][word], 255, sh_weights[11:8]);
      rep_link_loss[k] = average(rep_link_loss[k], 255, sh_weights[11:8]);
    end
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Assignment streams
  // ---------------------------------------------------------------------------------------------

  function automatic void check_zero(int k, logic [95:0] d, logic [95:0] defined, string what);
    if ((d & ~defined) != 96'd0) fail($sformatf("%s on asg%0d_data has undefined bits set: 0x%0h", what, k, d));
  endfunction

  function automatic logic [95:0] field_mask(int hi, int lo);
    logic [95:0] m;
    m = '0;
    for (int i = lo; i <= hi; i++) m[i] = 1'b1;
    return m;
  endfunction

  function automatic void check_last_used(logic [4:0] client);
    int unsigned h;
    logic [2:0] info;
    bit expected;
    while (order_size[client] > 0 && assigned_info.exists(order_mem[client][order_head[client]])) begin
      h = order_mem[client][order_head[client]];
      order_head[client] = (order_head[client] + 1) % ORDER_DEPTH;
      order_size[client]--;
      info = assigned_info[h];
      assigned_info.delete(h);
      expected = !last_used_valid[client] || last_used[client] != info[1:0];
      if (info[2] != expected)
        fail($sformatf("assignment of handle 0x%08h to link %0d has changed=%0d, client %0d last used %s", h, info[1:0],
                       info[2], client, last_used_valid[client] ? $sformatf("link %0d", last_used[client]) : "none"));
      last_used_valid[client] = 1'b1;
      last_used[client] = info[1:0];
    end
  endfunction

  // MAC queue access
  function automatic mac_entry_t mac_at(int k, int i);
    return mac_mem[k][(mac_head[k] + i) % MAC_DEPTH];
  endfunction

  function automatic void mac_set(int k, int i, mac_entry_t e);
    mac_mem[k][(mac_head[k] + i) % MAC_DEPTH] = e;
  endfunction

  function automatic void mac_push(int k, mac_entry_t e);
    if (mac_size[k] == MAC_DEPTH) fail($sformatf("MAC model of link %0d is full", k));
    mac_mem[k][(mac_head[k] + mac_size[k]) % MAC_DEPTH] = e;
    mac_size[k]++;
  endfunction

  function automatic mac_entry_t mac_pop(int k);
    mac_entry_t e;
    e = mac_mem[k][mac_head[k]];
    mac_head[k] = (mac_head[k] + 1) % MAC_DEPTH;
    mac_size[k]--;
    return e;
  endfunction

  function automatic void mac_delete(int k, int i);
    for (int j = i; j < mac_size[k] - 1; j++) mac_set(k, j, mac_at(k, j + 1));
    mac_size[k]--;
  endfunction

  function automatic void give_push(int k, mac_entry_t e);
    give_mem[k][(give_head[k] + give_size[k]) % GIVE_DEPTH] = e;
    give_size[k]++;
  endfunction

  function automatic mac_entry_t give_pop(int k);
    mac_entry_t e;
    e = give_mem[k][give_head[k]];
    give_head[k] = (give_head[k] + 1) % GIVE_DEPTH;
    give_size[k]--;
    return e;
  endfunction

  function automatic void push_msdu(int k, logic [31:0] handle, descriptor_t d, logic [17:0] stamp, logic [7:0] tag,
                                    logic [17:0] charge, logic [23:0] movein_charge);
    mac_entry_t e;
    e = '0;
    e.handle = handle;
    e.client = d.client;
    e.tid = d.tid;
    e.seq = d.seq;
    e.len = d.len;
    e.stamp = stamp;
    e.tag = tag;
    e.charge = charge;
    e.movein_charge = movein_charge;
    mac_push(k, e);
    in_flight[k]++;
  endfunction

  function automatic void record_assignment(int k, logic [95:0] r);
    logic [31:0] handle;
    descriptor_t d;
    handle = r[31:0];
    if (!desc_tab.exists(handle)) begin
      fail($sformatf("asg%0d carries an assignment for handle 0x%08h that is not waiting for one", k, handle));
      return;
    end
    d = desc_tab[handle];
    if (d.state != ST_ACCEPTED) begin
      fail($sformatf("handle 0x%08h assigned a second time, on link %0d", handle, k));
      return;
    end
    if (r[45:32] != d.len || r[57:46] != d.seq || r[61:58] != d.tid || r[66:62] != d.client)
      fail($sformatf("assignment of handle 0x%08h on link %0d has fields 0x%0h, descriptor client %0d tid %0d seq %0d len %0d",
                     handle, k, r, d.client, d.tid, d.seq, d.len));
    if (!d.mask[k]) fail($sformatf("handle 0x%08h assigned to link %0d outside its mask %03b", handle, k, d.mask));
    d.state = ST_ASSIGNED;
    d.link = 2'(k);
    desc_tab[handle] = d;
    n_assigned++;
    last_assigned_handle = handle;
    last_assigned_link = k;
    if (r[93]) n_changed++;
    range_assignment(k, d.client, d.tid, d.seq, r[74:67]);
    assigned_info[handle] = {r[93], 2'(k)};
    check_last_used(d.client);
    push_msdu(k, handle, d, r[92:75], r[74:67], charge_of(k, d.client, d.tid, d.len), 24'd0);
    flight_add(k, longint'(charge_of(k, d.client, d.tid, d.len)), longint'(d.len), 0);
    price_take(k, price_of(k, d.client, d.tid));
  endfunction

  // A move-out reads the mask at its T, which can be well before its record leaves a stalled queue, so a
  // mask replaced in the last 4000 cycles is accepted too
  function automatic bit mask_allows(logic [4:0] client, logic [3:0] tid, int link);
    int word;
    word = {client, tid[3]};
    if (mask_of(sh_table[word], tid)[link]) return 1'b1;
    return cyc - sh_table_cyc[word] < 4000 && mask_of(sh_table_old[word], tid)[link];
  endfunction

  function automatic void record_move_out(int k, logic [95:0] r);
    logic [11:0] first;
    logic [11:0] last;
    logic [1:0] dest;
    logic [3:0] tid;
    logic [4:0] client;
    logic [7:0] tag;
    logic [11:0] span;
    bit current;
    bit earlier;
    mac_entry_t taken [$];
    mac_entry_t e;
    mac_entry_t marker;
    first = r[11:0];
    last = r[23:12];
    dest = r[25:24];
    tid = r[61:58];
    client = r[66:62];
    tag = r[74:67];
    span = last - first;
    check_zero(k, r, field_mask(25, 0) | field_mask(74, 58) | field_mask(95, 94), "move-out");
    if (dest == 2'd3 || int'(dest) == k) fail($sformatf("move-out on link %0d names destination %0d", k, dest));
    if (!mask_allows(client, tid, dest))
      fail($sformatf("move-out of client %0d tid %0d on link %0d to link %0d, outside the client's mask", client, tid, k, dest));
    if (tag == 8'd255 || !range_valid[k][tag]) begin
      fail($sformatf("move-out on link %0d names tag %0d, which holds no range", k, tag));
      return;
    end

    // A range that retires after the pass loads it can see its tag allocated again before its move-out is written.
    // The move-out then names the tag's earlier range, which has nothing left to move and blocks nothing.
    current = range_client[k][tag] == client && range_tid[k][tag] == tid && range_first[k][tag] == first &&
              int'(span) + 1 == range_count[k][tag];
    earlier = !current && earlier_valid[k][tag] && earlier_client[k][tag] == client && earlier_tid[k][tag] == tid &&
              earlier_first[k][tag] == first && int'(span) + 1 == earlier_count[k][tag];
    if (!earlier && open_valid[k] && open_tag[k] == tag)
      fail($sformatf("move-out on link %0d names the open range, tag %0d", k, tag));
    if (!current && !earlier)
      fail($sformatf("move-out on link %0d tag %0d names client %0d tid %0d seq %0d..%0d, range is client %0d tid %0d seq %0d count %0d",
                     k, tag, client, tid, first, last, range_client[k][tag], range_tid[k][tag], range_first[k][tag],
                     range_count[k][tag]));
    n_moveouts++;
    moves_since_reset = 1'b1;
    if (!earlier) moveout_open[k][tag] = 1'b1;
    if (moveout_log_count[k] < 64) moveout_log[k][moveout_log_count[k]] = tag;
    moveout_log_count[k]++;
    moveouts_by_client[client]++;
    moveout_dest_by_client[client] = dest;
    if (earlier ? earlier_moved[k][tag] : range_moved[k][tag]) n_moved_again++;
    if (trigger_cyc[k] >= 0) begin
      longint since;
      // Every move-out of a pass may be unanswered, so each can leave once the one before it has
      since = (pass_moveouts[k] == 0) ? trigger_cyc[k] : last_moveout_cyc[k];
      if (asg_valid_since[k] - since > moveout_worst) moveout_worst = asg_valid_since[k] - since;
      last_moveout_cyc[k] = asg_valid_since[k];
      pass_moveouts[k]++;
    end

    // The MAC gives up the range's MSDUs that it has not started, in sequence order
    for (int i = mac_size[k] - 1; i >= start_index[k]; i--) begin
      e = mac_at(k, i);
      if (!e.marker && e.tag == tag && e.client == client && e.tid == tid && seq_offset(e.seq, first) <= span) begin
        taken.push_front(e);
        mac_delete(k, i);
      end
    end
    for (int i = 1; i < taken.size(); i++) begin
      for (int j = i; j > 0 && seq_offset(taken[j].seq, first) < seq_offset(taken[j - 1].seq, first); j--) begin
        e = taken[j];
        taken[j] = taken[j - 1];
        taken[j - 1] = e;
      end
    end
    for (int i = 0; i < taken.size(); i++) begin
      if (seq_offset(taken[i].seq, first) != span - 12'(taken.size() - 1 - i))
        fail($sformatf("unsent MSDUs of move-out range tag %0d on link %0d are not the last of the range", tag, k));
      give_push(k, taken[i]);
    end
    marker = '0;
    marker.marker = 1'b1;
    marker.client = client;
    marker.tid = tid;
    marker.tag = tag;
    marker.dest = dest;
    marker.count = 12'(taken.size());
    marker.seq = (taken.size() > 0) ? taken[0].seq : last + 12'd1;
    mac_push(k, marker);
  endfunction

  function automatic void record_move_in(int k, logic [95:0] r);
    logic [11:0] first;
    logic [11:0] last;
    logic [1:0] source;
    logic [3:0] tid;
    logic [4:0] client;
    logic [7:0] tag;
    int count;
    int found;
    int unsigned key;
    int moved_sum;
    moved_msdu_t m;
    descriptor_t d;
    first = r[11:0];
    last = r[23:12];
    source = r[25:24];
    tid = r[61:58];
    client = r[66:62];
    tag = r[74:67];
    count = int'(12'(last - first)) + 1;
    check_zero(k, r, field_mask(25, 0) | field_mask(92, 58) | field_mask(95, 94), "move-in");
    found = -1;
    for (int i = 0; i < movein_expect.size(); i++) begin
      if (movein_expect[i].dest == 2'(k) && movein_expect[i].source == source && movein_expect[i].client == client &&
          movein_expect[i].tid == tid && movein_expect[i].first == first && int'(movein_expect[i].count) == count) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      fail($sformatf("move-in on link %0d from link %0d client %0d tid %0d seq %0d..%0d follows no move-end", k, source,
                     client, tid, first, last));
      return;
    end
    if (asg_valid_since[k] - longint'(movein_expect[found].cycle) > movein_worst)
      movein_worst = asg_valid_since[k] - longint'(movein_expect[found].cycle);
    movein_expect.delete(found);
    n_moveins++;
    range_move_in(k, client, tid, first, count, tag);
    moved_sum = 0;
    for (int i = 0; i < count; i++) begin
      key = {client, tid, 12'(first + 12'(i))};
      if (moved_wait.exists(key)) moved_sum += int'(moved_wait[key].charge);
    end
    if (moved_sum > movein_sum_worst) movein_sum_worst = moved_sum;
    for (int i = 0; i < count; i++) begin
      key = {client, tid, 12'(first + 12'(i))};
      if (!moved_wait.exists(key)) begin
        fail($sformatf("move-in on link %0d names seq %0d of client %0d tid %0d, which was not moved", k,
                       12'(first + 12'(i)), client, tid));
        return;
      end
      m = moved_wait[key];
      moved_wait.delete(key);
      if (int'(m.dest) != k) fail($sformatf("MSDU moved to link %0d arrives by move-in on link %0d", m.dest, k));
      d = desc_tab[m.handle];
      d.state = ST_ASSIGNED;
      d.link = 2'(k);
      desc_tab[m.handle] = d;
      push_msdu(k, m.handle, d, r[92:75], tag, m.charge, 24'(moved_sum));
      in_flight[k]--;
    end
  endfunction

  function automatic void read_format(logic [15:0] addr, logic [63:0] v);
    int k;
    int word;
    if (addr < 16'h0040 && v[63:28] != 0) fail($sformatf("client table word 0x%0h reads 0x%0h", addr, v));
    if (addr >= A_BACKLOG && addr < A_BACKLOG + 3 && v[63:18] != 0) fail($sformatf("BACKLOG reads 0x%0h", v));
    if (addr >= A_IN_FLIGHT && addr < A_IN_FLIGHT + 3 && v[63:16] != 0) fail($sformatf("IN_FLIGHT reads 0x%0h", v));
    if (addr == A_LINK_STATE && (v[63:9] != 0 || v[7:6] == 2'd3)) fail($sformatf("LINK_STATE reads 0x%0h", v));
    if (addr >= A_LINK_DELAY && addr < A_LINK_DELAY + 3 && v[63:17] != {47{v[17]}})
      fail($sformatf("LINK_DELAY reads 0x%0h, not sign-extended", v));
    if (addr >= A_LINK_LOSS && addr < A_LINK_LOSS + 3 && v[63:8] != 0) fail($sformatf("LINK_LOSS reads 0x%0h", v));
    if (addr >= A_LIVE_RANGES && addr < A_LIVE_RANGES + 3 && v > 64'd255) fail($sformatf("LIVE_RANGES reads 0x%0h", v));
    if (addr == A_DROPPED && v[63:16] != 0) fail($sformatf("DROPPED reads 0x%0h", v));
    if (addr >= A_STATS && addr < 16'h1180) begin
      if (v[63:58] != 0) fail($sformatf("statistics word 0x%0h reads 0x%0h", addr, v));
      if (int'(v[57:42]) != eff_of(v[33:18], v[41:34]))
        fail($sformatf("statistics word 0x%0h reads 0x%0h: eff %0d, apb %0d and loss %0d give %0d", addr, v, v[57:42],
                       v[33:18], v[41:34], eff_of(v[33:18], v[41:34])));
    end
    if (addr >= A_BACKLOG && addr < A_BACKLOG + 3 && longint'(v) > backlog_worst) backlog_worst = longint'(v);
    if (addr >= A_BACKLOG && addr < A_BACKLOG + 3) begin
      backlog_last[addr - A_BACKLOG] = longint'(v);
      if (longint'(v) > backlog_link_worst[addr - A_BACKLOG]) backlog_link_worst[addr - A_BACKLOG] = longint'(v);
    end
    if (bias_check_on && addr >= A_LINK_DELAY && addr < A_LINK_DELAY + 3 && bias_links[addr - A_LINK_DELAY] &&
        longint'(signed'(v)) < bias_floor - 1)
      fail($sformatf("LINK_DELAY[%0d] reads %0d, below minus the largest move-in charge sum so far (%0d)", addr - A_LINK_DELAY,
                     longint'(signed'(v)), -bias_floor));
    if (addr >= A_BACKLOG && addr < A_BACKLOG + 3) check_charge_bound(int'(addr - A_BACKLOG), longint'(v));
    if (addr >= A_BACKLOG && addr < A_BACKLOG + 3 && backlog_floor_on[addr - A_BACKLOG] && v == 64'd0)
      fail($sformatf("BACKLOG[%0d] reads 0 while MSDUs are in flight on the link", addr - A_BACKLOG));
    if (addr >= A_IN_FLIGHT && addr < A_IN_FLIGHT + 3 && backlog_floor_on[addr - A_IN_FLIGHT] && v == 64'd0)
      fail($sformatf("IN_FLIGHT[%0d] reads 0, but the test keeps MSDUs in flight there", addr - A_IN_FLIGHT));
    if (addr >= A_BACKLOG && addr < A_BACKLOG + 3 && longint'(v) > backlog_bound)
      fail($sformatf("BACKLOG[%0d] reads %0d, above the bound %0d", addr - A_BACKLOG, v, backlog_bound));
  endfunction

  function automatic void record_read(int k, logic [95:0] r);
    read_expect_t x;
    logic [15:0] addr;
    logic [63:0] value;
    check_zero(k, r, field_mask(79, 0) | field_mask(95, 94), "read response");
    if (k != 0) fail($sformatf("read response on link %0d", k));
    if (read_expect.size() == 0) begin
      fail("read response with no read outstanding");
      return;
    end
    x = read_expect.pop_front();
    addr = r[79:64];
    value = r[63:0];
    if (addr != x.addr) fail($sformatf("read response for address 0x%04h, expected 0x%04h", addr, x.addr));
    read_format(addr, value);
    if (x.known && value != x.shadow) fail($sformatf("register 0x%04h reads 0x%0h, expected 0x%0h", addr, value, x.shadow));
    if (x.exact && value != x.value) fail($sformatf("register 0x%04h reads 0x%0h, expected 0x%0h", addr, value, x.value));
    if (x.id != 0) read_values[x.id] = value;
    n_reads++;
  endfunction

  function automatic void asg_side(int k);
    logic [95:0] r;
    if (!(dut_asg_valid[k] && asg_ready[k])) return;
    r = dut_asg_data[k];
    if (trace_records) $display("cycle %0d asg%0d %024h", cyc, k, r);
    case (r[95:94])
      REC_ASSIGN: record_assignment(k, r);
      REC_MOVE_OUT: record_move_out(k, r);
      REC_MOVE_IN: record_move_in(k, r);
      default: record_read(k, r);
    endcase
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Completion streams
  // ---------------------------------------------------------------------------------------------

  function automatic void completion_taken(int k);
    logic [63:0] c;
    mac_entry_t e;
    moved_msdu_t m;
    movein_expect_t x;
    descriptor_t d;
    int unsigned key;
    c = cpl_data[k];
    last_cpl_cyc = cyc;
    if (trace_records) $display("cycle %0d cpl%0d %016h now %0d tsf_release %0d", cyc, k, c, bench_now(), tsf_release_cyc);
    if (cyc == tsf_release_cyc + 1) access_after_tsf++;
    if (arm_trigger[k] && c[63:62] == CPL_FAILED) begin
      arm_trigger[k] = 1'b0;
      trigger_cyc[k] = cyc;
    end
    case (cpl_kind[k])
      2'd0: begin
        e = mac_pop(k);
        start_index[k]--;
        started_count[k]--;
        if (!desc_tab.exists(e.handle) || desc_tab[e.handle].state != ST_ASSIGNED || int'(desc_tab[e.handle].link) != k)
          fail($sformatf("completion of handle 0x%08h on link %0d, which is not in flight there", e.handle, k));
        desc_tab.delete(e.handle);
        n_completed++;
        in_flight[k]--;
        range_retire(k, e.tag);
        flight_add(k, -longint'(e.charge), -longint'(e.len), 16);
        if (e.movein_charge != 0) begin
          movein_sample(k, e, c);
          moved_completed[k]++;
        end
        stats_fold(k, c);
      end
      2'd1: begin
        e = give_pop(k);
        moved_sent[k]++;
        key = {e.client, e.tid, e.seq};
        if (moved_wait.exists(key)) fail($sformatf("seq %0d of client %0d tid %0d moved twice", e.seq, e.client, e.tid));
        m.handle = e.handle;
        m.dest = c[50:49];
        m.charge = 18'(clamp_charge((longint'(e.len) * longint'(price_ever[c[50:49]])) >> 10));
        moved_wait[key] = m;
        flight_add(k, -longint'(e.charge), -longint'(e.len), 16);
        flight_add(int'(c[50:49]), longint'(m.charge), longint'(e.len), 16);
        price_take(int'(c[50:49]), price_ever[c[50:49]]);
        d = desc_tab[e.handle];
        d.state = ST_MOVED;
        desc_tab[e.handle] = d;
        in_flight[k]--;
        in_flight[c[50:49]]++;
        n_moved_msdus++;
        range_retire(k, e.tag);
      end
      default: begin
        e = mac_pop(k);
        start_index[k]--;
        moved_sent[k] = 0;
        moveout_open[k][e.tag] = 1'b0;
        moved_by_tag[k][e.tag] = int'(e.count);
        if (pass_moveends[k] < 64) moveend_cycles[k][pass_moveends[k]] = cyc;
        if (pass_moveends[k] < 64) moveend_counts[k][pass_moveends[k]] = int'(e.count);
        pass_moveends[k]++;
        if (e.count > 0) begin
          x.source = 2'(k);
          x.dest = e.dest;
          x.client = e.client;
          x.tid = e.tid;
          x.first = e.seq;
          x.count = e.count;
          x.cycle = 64'(cyc);
          movein_expect.push_back(x);
        end
      end
    endcase
  endfunction

  function automatic bit due(int k, mac_entry_t e);
    logic [17:0] lateness;
    if (!e.started || cyc < longint'(e.due)) return 1'b0;
    if (paced[k]) return bench_time() >= longint'(e.finish);
    if (!stamp_mode[k] || cyc >= longint'(e.limit)) return 1'b1;
    lateness = bench_now() - e.stamp - e.late;
    return !lateness[17];
  endfunction

  function automatic int airtime_of(int k, logic [13:0] len);
    int a;
    a = air_fixed[k] + ((int'(len) * air_apb[k]) >> 10);
    return (a > 8191) ? 8191 : a;
  endfunction

  function automatic void mac_service(int k);
    mac_entry_t e;
    logic [63:0] c;
    bit failing;

    // Start the next MSDU
    while (start_index[k] < mac_size[k] && mac_at(k, start_index[k]).marker) begin
      e = mac_at(k, start_index[k]);
      e.started = 1'b1;
      mac_set(k, start_index[k], e);
      start_index[k]++;
    end
    if (!svc_stop[k] && svc_budget[k] != 0 && start_index[k] < mac_size[k] && cyc >= next_start[k] &&
        started_count[k] < svc_window[k]) begin
      e = mac_at(k, start_index[k]);
      e.started = 1'b1;
      e.due = 64'(cyc + longint'($urandom_range(svc_lat_hi[k], svc_lat_lo[k])));
      e.limit = 64'(cyc + longint'(late_wait[k]));
      e.late = 18'(int'($urandom_range(late_hi[k] - late_lo[k], 0)) + late_lo[k]);
      // A paced MAC sends one MSDU after another, each for its charge
      if (paced[k]) begin
        if (pace_free[k] < bench_time()) pace_free[k] = bench_time();
        pace_free[k] += longint'(e.charge);
        e.finish = 64'(pace_free[k]);
      end
      mac_set(k, start_index[k], e);
      start_index[k]++;
      started_count[k]++;
      if (svc_budget[k] > 0) svc_budget[k]--;
      next_start[k] = cyc + longint'($urandom_range(svc_gap_hi[k], svc_gap_lo[k]));
    end

    // Present the next completion
    if (cpl_busy[k] || cpl_hold[k] || mac_size[k] == 0) return;
    if (cpl_gap_pct[k] > 0 && int'($urandom_range(99, 0)) < cpl_gap_pct[k]) return;
    e = mac_at(k, 0);
    c = '0;
    if (e.marker) begin
      if (moved_sent[k] < int'(e.count)) begin
        e = give_mem[k][give_head[k]];
        c[17:0] = e.stamp;
        c[25:18] = e.tag;
        c[29:26] = e.tid;
        c[34:30] = e.client;
        c[48:35] = e.len;
        c[50:49] = mac_at(k, 0).dest;
        c[63:62] = CPL_MOVED;
        cpl_kind[k] = 2'd1;
      end else begin
        c[11:0] = (e.count > 0) ? e.seq : 12'($urandom);
        c[25:18] = e.tag;
        c[29:26] = e.tid;
        c[34:30] = e.client;
        c[48:35] = 14'(e.count);
        c[50:49] = e.dest;
        c[63:62] = CPL_MOVE_END;
        cpl_kind[k] = 2'd2;
      end
    end else begin
      if (!due(k, e)) return;
      failing = fail_force[k] > 0 || (fail_pct[k] > 0 && int'($urandom_range(99, 0)) < fail_pct[k]);
      if (fail_force[k] > 0) fail_force[k]--;
      c[17:0] = e.stamp;
      c[25:18] = e.tag;
      c[29:26] = e.tid;
      c[34:30] = e.client;
      c[48:35] = e.len;
      c[61:49] = paced[k] ? 13'((e.charge > 8191) ? 8191 : e.charge) : 13'(airtime_of(k, e.len));
      c[63:62] = failing ? CPL_FAILED : CPL_DELIVERED;
      cpl_kind[k] = 2'd0;
    end
    cpl_busy[k] = 1'b1;
    cpl_valid[k] <= 1'b1;
    cpl_data[k] <= c;
  endfunction

  function automatic void cpl_side(int k, bit in_reset);
    if (in_reset) begin
      cpl_busy[k] = 1'b0;
      cpl_valid[k] <= 1'b0;
      return;
    end
    if (cpl_valid[k] && dut_cpl_ready[k]) begin
      completion_taken(k);
      cpl_busy[k] = 1'b0;
      cpl_valid[k] <= 1'b0;
    end
    mac_service(k);
  endfunction

  function automatic bit mac_idle();
    for (int k = 0; k < LINKS; k++) begin
      if (mac_size[k] != 0 || cpl_busy[k]) return 1'b0;
    end
    return cyc - last_cpl_cyc > 24;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Backlog against the bytes and charges in flight
  // ---------------------------------------------------------------------------------------------

  // The loop adds each MSDU's charge when it is assigned and drains each completion's bytes at the link's drain
  // rate R, the backlog per byte in flight sampled at most 20 cycles before. While R is current a drain leaves
  // B/Y where it was, and an assignment moves it toward the new MSDU's price per byte, so B stays within Y times
  // the highest price per byte that the link has taken since it last emptied. A moved MSDU is charged on its
  // destination at the destination's R, which an empty link keeps from before (256 after reset), so it counts at
  // the highest price that the destination has taken since reset. The bench keeps the bytes and the charges in
  // flight as it sees them at the ports, counting those completed in the last 13 cycles with a lag of 16, and
  // bounds BACKLOG[k] by the largest Y times that price over the last 64 cycles. The eighth and the 64 units on
  // top cover the lag of R and the drift of eff between the lookup and the bench's estimate of it.
  localparam int CHARGE_WINDOW = 64;

  typedef struct packed {
    logic [63:0] due;
    logic [1:0] link;
    logic signed [31:0] charge;
    logic signed [31:0] bytes;
  } flight_change_t;

  longint flight_charge [LINKS];
  longint flight_bytes [LINKS];
  int price_top [LINKS];
  int price_ever [LINKS];
  longint priced_ring [LINKS][CHARGE_WINDOW];
  longint charged_ring [LINKS][CHARGE_WINDOW];
  flight_change_t flight_later [$];
  longint backlog_excess;
  longint backlog_last [LINKS];
  longint backlog_link_worst [LINKS];
  longint pace_free [LINKS];

  function automatic void flight_add(int k, longint charge, longint bytes, int lag);
    flight_change_t change;
    if (lag == 0) begin
      flight_charge[k] += charge;
      flight_bytes[k] += bytes;
    end else begin
      change.due = 64'(cyc + lag);
      change.link = 2'(k);
      change.charge = 32'(charge);
      change.bytes = 32'(bytes);
      flight_later.push_back(change);
    end
  endfunction

  function automatic void price_take(int k, int price);
    if (price > price_top[k]) price_top[k] = price;
    if (price > price_ever[k]) price_ever[k] = price;
  endfunction

  function automatic void charge_tick();
    flight_change_t change;
    while (flight_later.size() > 0 && longint'(flight_later[0].due) <= cyc) begin
      change = flight_later.pop_front();
      flight_charge[change.link] += longint'(change.charge);
      flight_bytes[change.link] += longint'(change.bytes);
    end
    for (int k = 0; k < LINKS; k++) begin
      priced_ring[k][cyc % CHARGE_WINDOW] = (flight_bytes[k] * longint'(price_top[k])) >> 10;
      charged_ring[k][cyc % CHARGE_WINDOW] = flight_charge[k];
    end
  endfunction

  // Largest charges in flight over the window, as priced
  function automatic longint charge_peak(int k);
    longint peak;
    peak = 0;
    for (int i = 0; i < CHARGE_WINDOW; i++) if (charged_ring[k][i] > peak) peak = charged_ring[k][i];
    return peak;
  endfunction

  function automatic longint charge_bound(int k);
    longint peak;
    peak = 0;
    for (int i = 0; i < CHARGE_WINDOW; i++) if (priced_ring[k][i] > peak) peak = priced_ring[k][i];
    return peak + peak / 8 + 64;
  endfunction

  function automatic void check_charge_bound(int k, longint value);
    longint bound;
    bound = charge_bound(k);
    if (value - bound > backlog_excess) backlog_excess = value - bound;
    if (charge_bound_on && value > bound)
      fail($sformatf("BACKLOG[%0d] reads %0d, above its bytes in flight at their highest price (bound %0d)", k, value, bound));
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Move-in stamp bias (SP-8)
  // ---------------------------------------------------------------------------------------------

  // A move-in is stamped now + base of its destination, and base already holds the charges of all its moved
  // MSDUs. A MAC that sends them in order, each for its charge, finishes the first one the other charges before
  // the stamp, so no moved MSDU can give a sample below minus the sum of its move-in's charges. One unit more is
  // allowed, because the core's now lags the bench's TSF replica by four cycles.
  longint bias_worst;
  longint bias_samples;
  longint bias_floor;

  function automatic void movein_sample(int k, mac_entry_t e, logic [63:0] c);
    logic [17:0] lateness;
    longint sample;
    lateness = bench_now() - e.stamp;
    sample = lateness[17] ? longint'(lateness) - 262144 : longint'(lateness);
    bias_samples++;
    if (sample < bias_worst) bias_worst = sample;
    if (-longint'(e.movein_charge) < bias_floor) bias_floor = -longint'(e.movein_charge);
    if (bias_check_on && sample < -longint'(e.movein_charge) - 1)
      fail($sformatf("moved MSDU seq %0d of client %0d on link %0d gives a delay sample of %0d, below minus its move-in's charges (%0d)",
                     e.seq, e.client, k, sample, e.movein_charge));
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Latency of descriptors that meet no contention
  // ---------------------------------------------------------------------------------------------

  // A descriptor taken from the host in cycle c meets no contention when
  //   - at the start of c + 1 the ingress buffer holds it alone and S1 is empty or admits its slot in c + 1, and no
  //     move-in, bubble or move-out takes T in c + 1 ahead of it;
  //   - at the start of c + 2 every link of its table mask has occupancy + pending below 8 (admitted at once);
  //   - at the start of c + 7 every queue of its table mask is empty, or holds only the output register and that
  //     transfers in c + 7 (its record goes straight to the output register).
  // It must then be valid on its stream in cycle c + 8. The start-of-cycle quantities are the interface's, read
  // from the reference model in the middle of each cycle. +latency_delay=N shifts the bench's view of the streams
  // by N cycles.
  localparam int LATENCY_RING = 16;
  bit lat_front [LATENCY_RING];
  bit lat_rebalancer [LATENCY_RING];
  bit [2:0] lat_room [LATENCY_RING];
  bit [2:0] lat_out [LATENCY_RING];
  longint lat_taken [int unsigned];
  longint lat_first [int unsigned];
  longint lat_due [$];
  logic [2:0] lat_mask [int unsigned];
  longint latency_checked;
  longint latency_worst;

  always @(negedge clk) begin : latency_view
    int x;
    int room [LINKS];
    logic [2:0] s1_kind;
    logic [2:0] s1_mask;
    logic [1:0] s1_link;
    bit admits;
    x = int'((cyc + 1) % LATENCY_RING);
    room[0] = model.queue_count[0];
    room[1] = model.queue_count[1];
    room[2] = model.queue_count[2];
    for (int k = 0; k < LINKS; k++) begin
      room[k] += int'(model.slot_s2.mask[k]) + int'(model.slot_s3.mask[k]) + int'(model.slot_s4.mask[k]) +
                 int'(model.slot_s5.mask[k]) + int'(model.slot_s6.mask[k]);
      lat_room[x][k] = room[k] < 8;
      lat_out[x][k] = model.queue_count[k] == 0 || (model.queue_count[k] == 1 && asg_ready[k]);
    end
    s1_kind = model.slot_s1.kind;
    s1_mask = model.slot_s1.table_mask;
    s1_link = model.slot_s1.link;
    case (s1_kind)
      3'd1: admits = !((s1_mask[0] && room[0] >= 8) || (s1_mask[1] && room[1] >= 8) || (s1_mask[2] && room[2] >= 8));
      3'd3: admits = room[0] < 8;
      3'd5, 3'd6: admits = room[s1_link] < 9;
      default: admits = 1'b1;
    endcase
    lat_front[x] = model.ingress_count == 1 && admits;
    for (int k = 0; k < LINKS; k++) if (model.in_flight[k] == 16'd0) price_top[k] = 0;
    lat_rebalancer[(x + LATENCY_RING - 1) % LATENCY_RING] = model.slot_at_t.kind >= 3'd5;
  end

  function automatic void latency_watch(logic [31:0] handle, logic [2:0] mask);
    lat_taken[handle] = cyc;
    lat_mask[handle] = mask;
    lat_due.push_back((cyc << 32) | longint'(handle));
  endfunction

  function automatic void latency_tick(bit in_reset);
    int unsigned h;
    longint c;
    longint seen;
    bit clear;
    if (in_reset) begin
      lat_taken.delete();
      lat_first.delete();
      lat_mask.delete();
      lat_due.delete();
      return;
    end
    for (int k = 0; k < LINKS; k++) begin
      if (dut_asg_valid[k] && dut_asg_data[k][95:94] == REC_ASSIGN) begin
        h = dut_asg_data[k][31:0];
        if (lat_taken.exists(h) && !lat_first.exists(h)) lat_first[h] = cyc + latency_delay;
      end
    end
    while (lat_due.size() > 0 && (lat_due[0] >> 32) + 8 <= cyc) begin
      h = 32'(lat_due[0]);
      c = lat_due.pop_front() >> 32;
      clear = lat_front[(c + 1) % LATENCY_RING] && !lat_rebalancer[(c + 1) % LATENCY_RING];
      for (int k = 0; k < LINKS; k++) begin
        if (lat_mask[h][k] && !(lat_room[(c + 2) % LATENCY_RING][k] && lat_out[(c + 7) % LATENCY_RING][k])) clear = 1'b0;
      end
      if (clear) begin
        seen = lat_first.exists(h) ? lat_first[h] - c : 9999;
        latency_checked++;
        if (seen > latency_worst) latency_worst = seen;
        if (seen > 8)
          fail($sformatf("descriptor 0x%08h taken in cycle %0d met no contention but was not on its stream %0d cycles later (%s)",
                         h, c, 8, seen == 9999 ? "not yet" : $sformatf("%0d cycles", seen)));
      end
      lat_taken.delete(h);
      lat_first.delete(h);
      lat_mask.delete(h);
    end
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Per-cycle process
  // ---------------------------------------------------------------------------------------------

  bit trace_records;
  bit trace_ready;

  always @(posedge clk) begin
    bit in_reset;
    longint offset;
    int slot;
    cyc = cyc + 1;
    in_reset = !rst_n;
    edge_traffic = dut_host_tready && host_tvalid && dut_cpl_ready == 3'b111 && cpl_valid == 3'b111 &&
                   dut_asg_valid == 3'b111 && asg_ready == 3'b111;
    edge_inputs = host_tvalid && cpl_valid == 3'b111 && asg_ready == 3'b111;
    if (in_reset) check_reset_ports();
    if (in_reset && !reset_low) reset_entry_inputs = edge_inputs;
    reset_low = in_reset;
    if (cyc - test_start > max_cycles)
      fail($sformatf("watchdog: %0d cycles, %0d descriptors waiting, %0d/%0d/%0d queued at the MACs, %0d host packets, %0d reads",
                     max_cycles, desc_tab.size(), mac_size[0], mac_size[1], mac_size[2], host_q.size(),
                     read_expect.size()));
    if (in_reset && cyc >= 3) compare_on = 1'b1;
    if (compare_on) compare_outputs();
    if (compare_on) check_streams(in_reset);

    // Reset ends
    if (in_reset) begin
      clear_core_state();
      rst_release_cyc = -1;
      ready_rise_cyc = -1;
      first_host_after_reset = -1;
    end else if (rst_release_cyc < 0) begin
      rst_release_cyc = cyc;
    end
    if (!in_reset && ready_rise_cyc < 0 && dut_host_tready) begin
      ready_rise_cyc = cyc;
      if (cyc - rst_release_cyc < 128) fail($sformatf("host_tready rose %0d cycles after reset", cyc - rst_release_cyc));
      if (cyc - rst_release_cyc > 140) fail($sformatf("host_tready rose only %0d cycles after reset", cyc - rst_release_cyc));
    end

    // Resets
    if (rst_hold > 0) begin
      rst_n <= 1'b0;
      rst_hold--;
    end else begin
      rst_n <= 1'b1;
    end
    offset = clk_rise_ps - tsf_rise_ps;
    slot = int'(offset / clk_period_ps);
    if (tsf_go && !tsf_active && (tsf_assert_slot < 0 || slot == tsf_assert_slot)) begin
      tsf_rst_n <= 1'b0;
      tsf_active = 1'b1;
      tsf_go = 1'b0;
      tsf_assert_ps = clk_rise_ps;
    end else if (tsf_active && clk_rise_ps - tsf_assert_ps >= tsf_min_ps &&
                 (tsf_release_slot < 0 || slot == tsf_release_slot)) begin
      tsf_rst_n <= 1'b1;
      tsf_active = 1'b0;
      tsf_release_cyc = cyc;
      if (tsf_release_access) begin
        tsf_release_access = 1'b0;
        host_pause = 1'b0;
        for (int k = 0; k < LINKS; k++) cpl_hold[k] = 1'b0;
      end
    end

    if (trace_ready && host_tvalid && !dut_host_tready && !in_reset && ready_rise_cyc >= 0)
      $display("cycle %0d host_tready low", cyc);
    host_side(in_reset);
    if (!in_reset) begin
      for (int k = 0; k < LINKS; k++) asg_side(k);
    end
    for (int k = 0; k < LINKS; k++) cpl_side(k, in_reset);
    latency_tick(in_reset || !compare_on);
    charge_tick();
    if (in_reset) begin
      for (int k = 0; k < LINKS; k++) begin
        mac_size[k] = 0;
        give_size[k] = 0;
      end
    end

    // Assignment stream ready
    for (int k = 0; k < LINKS; k++) begin
      asg_ready[k] <= !asg_hold[k] && (mac_size[k] + give_size[k] < mac_cap[k]) &&
                      int'($urandom_range(99, 0)) < asg_pct[k];
    end

  end

  // ---------------------------------------------------------------------------------------------
  // Sequencing helpers
  // ---------------------------------------------------------------------------------------------

  task automatic step(int n);
    repeat (n) @(negedge clk);
  endtask

  function automatic void defaults();
    gen_on = 1'b0;
    gen_pct = 100;
    host_pct = 100;
    host_pause = 1'b0;
    cfg_pct = 0;
    reserved_pct = 0;
    client_lo = 0;
    client_hi = 31;
    tid_lo = 0;
    tid_hi = 15;
    len_lo = 64;
    len_hi = 1500;
    burst_max = 4;
    rotate = 1'b0;
    seq_jump_pct = 0;
    poll_period = 0;
    for (int k = 0; k < LINKS; k++) begin
      asg_pct[k] = 100;
      asg_hold[k] = 1'b0;
      mac_cap[k] = 64;
      svc_stop[k] = 1'b0;
      svc_budget[k] = -1;
      svc_window[k] = 16;
      svc_gap_lo[k] = 1;
      svc_gap_hi[k] = 3;
      svc_lat_lo[k] = 8;
      svc_lat_hi[k] = 40;
      stamp_mode[k] = 1'b0;
      late_lo[k] = 0;
      late_hi[k] = 0;
      late_wait[k] = 4000;
      air_apb[k] = 256;
      fail_pct[k] = 0;
      fail_force[k] = 0;
      cpl_gap_pct[k] = 0;
      cpl_hold[k] = 1'b0;
      air_fixed[k] = 0;
      paced[k] = 1'b0;
    end
  endfunction

  // Core reset of a given length
  task automatic core_reset(int cycles);
    rst_hold = cycles;
    step(cycles + 1);
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (!dut_host_tready) begin
      step(1);
      waited++;
      if (waited > 400) fail("host_tready did not rise after reset");
    end
  endtask

  task automatic tsf_reset(int assert_slot, int release_slot, longint min_ps);
    tsf_assert_slot = assert_slot;
    tsf_release_slot = release_slot;
    tsf_min_ps = min_ps;
    tsf_go = 1'b1;
    step(1);
    while (tsf_go || tsf_active) step(1);
  endtask

  // Drop what the host has queued; used only while rst_n is asserted
  function automatic void host_flush();
    host_q.delete();
    host_tvalid <= 1'b0;
  endfunction

  function automatic void push_packet(logic [127:0] data, bit exact, logic [63:0] value, int unsigned id = 0);
    host_packet_t p;
    p.data = data;
    p.exact = exact;
    p.value = value;
    p.id = id;
    host_q.push_back(p);
  endfunction

  task automatic cfg_write(logic [15:0] addr, logic [63:0] data);
    if (addr < 16'h0040) fut_table[addr] = data[27:0];
    push_packet(pack_config(2'b01, addr, data), 1'b0, 64'd0);
  endtask

  task automatic cfg_read(logic [15:0] addr);
    push_packet(pack_config(2'b10, addr, {$urandom, $urandom}), 1'b0, 64'd0);
  endtask

  task automatic cfg_expect(logic [15:0] addr, logic [63:0] value);
    push_packet(pack_config(2'b10, addr, {$urandom, $urandom}), 1'b1, value);
  endtask

  // Read one register and wait for its response
  task automatic read_now(logic [15:0] addr, output logic [63:0] value);
    int unsigned id;
    int waited;
    read_ids++;
    id = read_ids;
    push_packet(pack_config(2'b10, addr, {$urandom, $urandom}), 1'b0, 64'd0, id);
    waited = 0;
    while (!read_values.exists(id)) begin
      step(1);
      waited++;
      if (waited > 50000) begin
        fail($sformatf("read of 0x%04h got no response", addr));
        return;
      end
    end
    value = read_values[id];
    read_values.delete(id);
  endtask

  task automatic set_mask(int client, int tid, logic [2:0] mask);
    int word;
    logic [27:0] w;
    word = client * 2 + tid / 8;
    w = fut_table[word];
    w[3 * (tid % 8) +: 3] = mask;
    cfg_write(16'(word), 64'(w) | ({$urandom, $urandom} & 64'hFFFF_FFFF_F000_0000));
  endtask

  task automatic set_client_mask(int client, logic [2:0] mask);
    logic [27:0] w;
    w = {4'($urandom), {8{mask}}};
    cfg_write(16'(client * 2), 64'(w));
    cfg_write(16'(client * 2 + 1), 64'(w));
  endtask

  task automatic wait_host_empty();
    int waited;
    waited = 0;
    while (host_q.size() > 0 || host_tvalid) begin
      step(1);
      waited++;
      if (waited > 200000) fail("host packets not taken");
    end
  endtask

  function automatic bit drained();
    if (host_q.size() != 0 || host_tvalid || desc_tab.size() != 0 || movein_expect.size() != 0 || moved_wait.size() != 0 ||
        read_expect.size() != 0)
      return 1'b0;
    for (int k = 0; k < LINKS; k++) begin
      if (mac_size[k] != 0 || give_size[k] != 0 || cpl_busy[k] || dut_asg_valid[k]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Stop traffic, let every MAC finish and wait until nothing moves
  task automatic drain(int quiet);
    int waited;
    int still;
    gen_on = 1'b0;
    poll_period = 0;
    host_pause = 1'b0;
    host_pct = 100;
    for (int k = 0; k < LINKS; k++) begin
      asg_hold[k] = 1'b0;
      asg_pct[k] = 100;
      mac_cap[k] = 100000;
      svc_stop[k] = 1'b0;
      svc_budget[k] = -1;
      if (svc_window[k] < 1) svc_window[k] = 1;
      cpl_hold[k] = 1'b0;
    end
    waited = 0;
    still = 0;
    while (still < quiet) begin
      step(1);
      waited++;
      still = drained() ? still + 1 : 0;
      if (waited > 400000) begin
        fail($sformatf("traffic did not drain: %0d descriptors, %0d/%0d/%0d queued, %0d move-ins expected",
                       desc_tab.size(), mac_size[0], mac_size[1], mac_size[2], movein_expect.size()));
        return;
      end
    end
  endtask

  // Registers that the bench can predict once traffic has drained
  task automatic check_quiet();
    logic [63:0] v;
    logic [63:0] delay [LINKS];
    logic [63:0] loss [LINKS];
    for (int k = 0; k < LINKS; k++) begin
      cfg_expect(A_IN_FLIGHT + 16'(k), 64'(in_flight[k]));
      if (in_flight[k] == 0) cfg_expect(A_BACKLOG + 16'(k), 64'd0);
      else cfg_read(A_BACKLOG + 16'(k));
      if (!moves_since_reset) cfg_expect(A_LIVE_RANGES + 16'(k), 64'(live_count[k]));
      else cfg_read(A_LIVE_RANGES + 16'(k));
      if (stats_exact[k]) cfg_expect(A_LINK_LOSS + 16'(k), 64'(rep_link_loss[k]));
      else cfg_read(A_LINK_LOSS + 16'(k));
    end
    cfg_expect(A_DROPPED, 64'(drops));

    // Degraded bits against the averages read back
    for (int k = 0; k < LINKS; k++) begin
      read_now(A_LINK_DELAY + 16'(k), delay[k]);
      read_now(A_LINK_LOSS + 16'(k), loss[k]);
    end
    read_now(A_LINK_STATE, v);
    for (int k = 0; k < LINKS; k++) begin
      bit degraded;
      degraded = loss[k] > 64'(sh_loss_thr) || (!delay[k][63] && delay[k] > 64'(sh_delay_thr));
      if (v[k] != degraded)
        fail($sformatf("LINK_STATE 0x%0h, link %0d has delay %0d loss %0d against thresholds %0d and %0d", v, k,
                       signed'(delay[k]), loss[k], sh_delay_thr, sh_loss_thr));
    end
    check_stats_sample(12);
    wait_host_empty();
    while (read_expect.size() > 0) step(1);
  endtask

  // Statistics words against the replica of airtime per byte and loss
  task automatic check_stats_sample(int count);
    logic [63:0] v;
    int k;
    int word;
    for (int i = 0; i < count; i++) begin
      k = $urandom_range(2, 0);
      word = $urandom_range(127, 0);
      read_now(A_STATS + 16'(128 * k + word), v);
      if (stats_fresh[k] && v != STATS_RESET)
        fail($sformatf("statistics word %0d of link %0d reads 0x%0h with no completion since reset", word, k, v));
      if (stats_exact[k] && (int'(v[33:18]) != rep_apb[k][word] || int'(v[41:34]) != rep_loss[k][word]))
        fail($sformatf("statistics word %0d of link %0d reads apb %0d loss %0d, expected apb %0d loss %0d", word, k,
                       v[33:18], v[41:34], rep_apb[k][word], rep_loss[k][word]));
    end
  endtask

  function automatic void summary();
    $display("summary %s: %0d cycles, %0d host packets, %0d descriptors, %0d assigned, %0d completed, %0d dropped",
             test_name, cyc, n_host, n_desc, n_assigned, n_completed, n_drops);
    $display("summary %s: %0d move-outs, %0d move-ins, %0d MSDUs moved, %0d moved again, %0d onto an open range",
             test_name, n_moveouts, n_moveins, n_moved_msdus, n_moved_again, n_onto_open);
    $display("summary %s: %0d reads, %0d changed, %0d tag 255, worst move-in %0d, worst move-out %0d, worst backlog %0d",
             test_name, n_reads, n_changed, n_tag255, movein_worst, moveout_worst, backlog_worst);
    $display("summary %s: %0d TSF edges moved by 1 ps off a clk edge, clk period %0d ps", test_name, tsf_nudges,
             clk_period_ps);
    if (latency_checked == 0)
      $display("summary %s: latency: no descriptor met the no-contention conditions, none checked", test_name);
    else
      $display("summary %s: latency: %0d descriptors with no contention checked, worst %0d cycles", test_name,
               latency_checked, latency_worst);
    if (bias_samples > 0)
      $display("summary %s: move-in bias: %0d moved samples, lowest %0d, bound %0d (largest move-in charge sum %0d)",
               test_name, bias_samples, bias_worst, bias_floor - 1, movein_sum_worst);
    if (backlog_excess > -64'sd1000000000)
      $display("summary %s: backlog against the bytes in flight at their highest price: largest excess %0d units", test_name,
               backlog_excess);
  endfunction

  task automatic pass();
    if (failed) return;
    summary();
    passed = 1'b1;
    $display("BENCH PASS");
    $finish;
  endtask

  // Counters and knobs back to their start, between the tests of one run
  function automatic void restart_counters();
    n_host = 0;
    n_desc = 0;
    n_assigned = 0;
    n_completed = 0;
    n_moveouts = 0;
    n_moveins = 0;
    n_moved_msdus = 0;
    n_moved_again = 0;
    n_onto_open = 0;
    n_tag255 = 0;
    n_changed = 0;
    n_reads = 0;
    n_drops = 0;
    movein_worst = 0;
    moveout_worst = 0;
    backlog_worst = 0;
    backlog_bound = 64'h7FFF_FFFF;
    backlog_excess = -64'sd1000000000;
    charge_bound_on = 1'b0;
    bias_check_on = 1'b0;
    bias_links = 3'b000;
    backlog_floor_on = 3'b000;
    bias_worst = 0;
    bias_samples = 0;
    bias_floor = 0;
    movein_sum_worst = 0;
    latency_checked = 0;
    latency_worst = 0;
    poll_period = 0;
    poll_addr.delete();
    client_pool.delete();
    for (int k = 0; k < LINKS; k++) begin
      arm_trigger[k] = 1'b0;
      pass_moveouts[k] = 0;
      pass_moveends[k] = 0;
      backlog_last[k] = 0;
      backlog_link_worst[k] = 0;
      moveout_log_count[k] = 0;
      moved_completed[k] = 0;
      for (int t = 0; t < 256; t++) moved_by_tag[k][t] = -1;
    end
    for (int c = 0; c < 32; c++) begin
      accepted_by_client[c] = 0;
      moveouts_by_client[c] = 0;
      moveout_dest_by_client[c] = 0;
    end
    defaults();
    test_start = cyc;
  endfunction

  // Start of every run: reset, initialization, first checks
  task automatic bring_up();
    rst_hold = 8;
    step(10);
    wait_ready();
  endtask

  `include "tse_tests.svh"

  // ---------------------------------------------------------------------------------------------
  // Run selection
  // ---------------------------------------------------------------------------------------------

  initial begin : run
    int seed;
    string tests;
    cyc = 0;
    compare_on = 1'b0;
    failed = 1'b0;
    passed = 1'b0;
    reset_edges = 0;
    reset_low = 1'b0;
    rst_n = 1'b1;
    tsf_rst_n = 1'b0;
    host_tvalid = 1'b0;
    host_tdata = '0;
    cpl_valid = '0;
    asg_ready = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    for (int k = 0; k < LINKS; k++) begin
      mac_head[k] = 0;
      give_head[k] = 0;
      cpl_data[k] = '0;
      asg_valid_since[k] = 0;
      prev_asg_valid[k] = 1'b0;
      next_start[k] = 0;
      last_retire_cyc[k] = 0;
    end
    for (int w = 0; w < 64; w++) begin
      fut_table[w] = TABLE_RESET;
      sh_table_cyc[w] = 0;
    end
    access_after_tsf = 0;
    tsf_release_access = 1'b0;
    last_assigned_handle = 0;
    last_assigned_link = -1;
    for (int k = 0; k < LINKS; k++) begin
      arm_trigger[k] = 1'b0;
      pass_moveouts[k] = 0;
      pass_moveends[k] = 0;
    end
    for (int c = 0; c < 32; c++) begin
      order_head[c] = 0;
      order_size[c] = 0;
      accepted_by_client[c] = 0;
      moveouts_by_client[c] = 0;
      moveout_dest_by_client[c] = 0;
      for (int t = 0; t < 16; t++) seq_next[c][t] = 12'($urandom);
    end
    handle_count = 0;
    burst_left = 0;
    rotate_next = 0;
    n_host = 0;
    n_desc = 0;
    n_assigned = 0;
    n_completed = 0;
    n_moveouts = 0;
    n_moveins = 0;
    n_moved_msdus = 0;
    n_moved_again = 0;
    n_onto_open = 0;
    n_tag255 = 0;
    n_changed = 0;
    n_reads = 0;
    n_drops = 0;
    last_cpl_cyc = 0;
    read_ids = 0;
    movein_worst = 0;
    moveout_worst = 0;
    backlog_worst = 0;
    backlog_bound = 64'h7FFF_FFFF;
    rst_hold = 0;
    tsf_go = 1'b0;
    tsf_active = 1'b0;
    tsf_release_cyc = -1;
    rst_release_cyc = -1;
    ready_rise_cyc = -1;
    first_host_after_reset = -1;
    poll_next = 0;
    tsf_count = 0;
    clear_core_state();
    defaults();
    trace_records = $test$plusargs("trace_records");
    trace_ready = $test$plusargs("trace_ready");
    if (!$value$plusargs("latency_delay=%d", latency_delay)) latency_delay = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    max_cycles = 2000000;

    // rst_n falls before the first clk edge, so that power-up asserts it with an edge whatever the start state
    fork
      begin
        #(0.1);
        rst_n = 1'b0;
      end
    join_none

    // TSF reset released once the TSF clock runs
    fork
      begin
        #(35.0);
        @(posedge clk);
        tsf_rst_n <= 1'b1;
      end
    join_none

    tests = test_name;
    while (tests.len() > 0) begin
      int comma;
      comma = -1;
      for (int i = 0; i < tests.len(); i++) if (comma < 0 && tests[i] == ",") comma = i;
      test_name = (comma < 0) ? tests : tests.substr(0, comma - 1);
      tests = (comma < 0) ? "" : tests.substr(comma + 1, tests.len() - 1);
      restart_counters();
      run_one();
      if (tests.len() > 0) summary();
    end
    pass();
  end

  task automatic run_one();
    case (test_name)
      "workload": test_workload();
      "sustained": test_sustained();
      "random": test_random();
      "stall": test_stall();
      "rebalance": test_rebalance();
      "narrow": test_narrow();
      "resets": test_resets();
      "tsf": test_tsf();
      "tags": test_tags();
      "trace": test_trace();
      "registers": test_registers();
      "creep": test_creep();
      "moveout_pass": test_moveout_pass();
      "backlog_bursts": test_backlog_bursts();
      "backlog_moves": test_backlog_moves();
      "backlog_moves_back": test_backlog_moves_back();
      "reset_edges": test_reset_edges();
      "wrapped_pass": test_wrapped_pass();
      "mark_wrap": test_mark_wrap();
      "mark_ahead": test_mark_ahead();
      "stale_mark": test_stale_mark();
      "stale_mark_small": test_stale_mark_small();
      "retire_stop": test_retire_stop();
      "reused_tag": test_reused_tag();
      "refused_start": test_refused_start();
      "retired_start": test_retired_start();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

endmodule
