diff --git a/design.json b/design.json
index 988b16e..f8ea6c4 100644
--- a/design.json
+++ b/design.json
@@ -61,6 +61,7 @@
     "top": "tse_tb",
     "files": [
       "model/tse_model.sv",
+      "model/tse_base_model.sv",
       "tb/tse_tb.sv"
     ],
     "inc": [
@@ -73,13 +74,13 @@
       "+test=workload",
       "+test=sustained",
       "+test=random +seed=1",
-      "+test=random +seed=2",
+      "+test=random,hysteresis +seed=2 +margin_zero=random",
       "+test=stall",
       "+test=rebalance",
       "+test=narrow,tags,registers",
       "+test=resets,reset_edges",
       "+test=tsf",
-      "+test=trace",
+      "+test=trace +margin_zero=trace",
       "+test=creep,backlog_bursts,backlog_moves,backlog_moves_back",
       "+test=moveout_pass,wrapped_pass,mark_wrap,mark_ahead,stale_mark,stale_mark_small,retire_stop,reused_tag,refused_start,retired_start"
     ]
diff --git a/tb/tse_tb.sv b/tb/tse_tb.sv
index 6d7f158..99cca2c 100644
--- a/tb/tse_tb.sv
+++ b/tb/tse_tb.sv
@@ -219,6 +219,45 @@ module tse_tb;
     .scan_out(mdl_scan_out)
   );
 
+  // Base revision's model, compared with the engine while the margin has stayed 0 since reset
+  wire base_host_tready;
+  wire [2:0] base_cpl_ready;
+  wire [2:0] base_asg_valid;
+  wire [95:0] base_asg_data [LINKS];
+  wire [8:0] base_scan_out;
+
+  tse_base_model base_model (
+    .clk(clk),
+    .rst_n(rst_n),
+    .tsf_clk(tsf_clk),
+    .tsf_rst_n(tsf_rst_n),
+    .host_tvalid(host_tvalid),
+    .host_tready(base_host_tready),
+    .host_tdata(host_tdata),
+    .cpl0_valid(cpl_valid[0]),
+    .cpl0_ready(base_cpl_ready[0]),
+    .cpl0_data(cpl_data[0]),
+    .cpl1_valid(cpl_valid[1]),
+    .cpl1_ready(base_cpl_ready[1]),
+    .cpl1_data(cpl_data[1]),
+    .cpl2_valid(cpl_valid[2]),
+    .cpl2_ready(base_cpl_ready[2]),
+    .cpl2_data(cpl_data[2]),
+    .asg0_valid(base_asg_valid[0]),
+    .asg0_ready(asg_ready[0]),
+    .asg0_data(base_asg_data[0]),
+    .asg1_valid(base_asg_valid[1]),
+    .asg1_ready(asg_ready[1]),
+    .asg1_data(base_asg_data[1]),
+    .asg2_valid(base_asg_valid[2]),
+    .asg2_ready(asg_ready[2]),
+    .asg2_data(base_asg_data[2]),
+    .scan_en(scan_en),
+    .test_mode(test_mode),
+    .scan_in(scan_in),
+    .scan_out(base_scan_out)
+  );
+
   // ---------------------------------------------------------------------------------------------
   // Run state
   // ---------------------------------------------------------------------------------------------
@@ -265,6 +304,12 @@ module tse_tb;
   int seq_jump_pct;
   int poll_period;
   int poll_next;
+  bit margin_random;
+  // +margin_zero=TESTS: in the tests named (comma-separated) the margin stays 0, so every compared cycle of them is
+  // compared with the base model too
+  string margin_zero_tests;
+  bit margin_zero;
+  longint n_base_skipped;
   logic [15:0] poll_addr [$];
   int client_pool [$];
 
@@ -429,6 +474,9 @@ module tse_tb;
   logic [11:0] sh_weights;
   logic [3:0] sh_high_water;
   logic [13:0] sh_rebalance;
+  logic [7:0] sh_margin;
+  bit base_same;
+  longint n_base_cycles;
 
   // Counters
   longint n_host;
@@ -619,6 +667,8 @@ module tse_tb;
     sh_weights = 12'h444;
     sh_high_water = 4'd8;
     sh_rebalance = {6'(REBALANCE_ENTRIES), 8'h01};
+    sh_margin = 8'd0;
+    base_same = 1'b1;
     for (int k = 0; k < LINKS; k++) begin
       mac_size[k] = 0;
       give_size[k] = 0;
@@ -678,6 +728,20 @@ module tse_tb;
     end
   endfunction
 
+  // At margin 0 the revisions agree cycle for cycle
+  function automatic void compare_base();
+    n_base_cycles++;
+    if (dut_host_tready !== base_host_tready) mismatch("host_tready, base model", 96'(dut_host_tready), 96'(base_host_tready));
+    for (int k = 0; k < LINKS; k++) begin
+      if (dut_cpl_ready[k] !== base_cpl_ready[k])
+        mismatch(link_port("cpl", k, "ready, base model"), 96'(dut_cpl_ready[k]), 96'(base_cpl_ready[k]));
+      if (dut_asg_valid[k] !== base_asg_valid[k])
+        mismatch(link_port("asg", k, "valid, base model"), 96'(dut_asg_valid[k]), 96'(base_asg_valid[k]));
+      if (dut_asg_valid[k] && dut_asg_data[k] !== base_asg_data[k])
+        mismatch(link_port("asg", k, "data, base model"), dut_asg_data[k], base_asg_data[k]);
+    end
+  endfunction
+
   // Stream rules seen from the engine side
   function automatic void check_streams(bit in_reset);
     for (int k = 0; k < LINKS; k++) begin
@@ -724,6 +788,12 @@ module tse_tb;
         end
         A_HIGH_WATER: sh_high_water = data[3:0];
         A_REBALANCE_CTRL: sh_rebalance = {data[13:8], 7'd0, data[0]};
+        A_HYST_MARGIN: begin
+          sh_margin = data[7:0];
+          if (data[7:0] != 8'd0) base_same = 1'b0;
+          if (data[7:0] != 8'd0 && margin_zero)
+            fail($sformatf("margin %0d written in test %s under +margin_zero", data[7:0], test_name));
+        end
         default: ;
       endcase
     end
@@ -737,7 +807,7 @@ module tse_tb;
       A_LOSS_THRESHOLD: return 64'(sh_loss_thr);
       A_AVG_WEIGHTS: return 64'(sh_weights);
       A_HIGH_WATER: return 64'(sh_high_water);
-      A_HYST_MARGIN: return 64'd0;
+      A_HYST_MARGIN: return 64'(sh_margin);
       A_REBALANCE_CTRL: return 64'(sh_rebalance);
       default: ;
     endcase
@@ -865,7 +935,10 @@ module tse_tb;
         2: addr = A_AVG_WEIGHTS;
         3: addr = A_HIGH_WATER;
         4: begin addr = A_REBALANCE_CTRL; data[13:8] = 6'($urandom_range(32, 0)); end
-        default: addr = A_HYST_MARGIN;
+        default: begin
+          addr = A_HYST_MARGIN;
+          if (!margin_random) data[7:0] = 8'd0;
+        end
       endcase
       p.data = pack_config(2'b01, addr, data);
     end else if (pick < 97) begin
@@ -1880,6 +1953,8 @@ module tse_tb;
                      read_expect.size()));
     if (in_reset && cyc >= 3) compare_on = 1'b1;
     if (compare_on) compare_outputs();
+    if (compare_on && base_same) compare_base();
+    if (compare_on && !base_same) n_base_skipped++;
     if (compare_on) check_streams(in_reset);
 
     // Reset ends
@@ -2197,6 +2272,11 @@ module tse_tb;
              test_name, n_reads, n_changed, n_tag255, movein_worst, moveout_worst, backlog_worst);
     $display("summary %s: %0d TSF edges moved by 1 ps off a clk edge, clk period %0d ps", test_name, tsf_nudges,
              clk_period_ps);
+    $display("summary %s: %0d cycles compared with the base model at margin 0, %0d compared with the patched model alone",
+             test_name, n_base_cycles, n_base_skipped);
+    if (margin_zero && (n_base_skipped != 0 || n_base_cycles == 0))
+      fail($sformatf("+margin_zero: %0d cycles of test %s compared with the base model, %0d not", n_base_cycles,
+                     test_name, n_base_skipped));
     if (latency_checked == 0)
       $display("summary %s: latency: no descriptor met the no-contention conditions, none checked", test_name);
     else
@@ -2210,9 +2290,23 @@ module tse_tb;
                backlog_excess);
   endfunction
 
+  // Whether a name is one of a comma-separated list
+  function automatic bit in_list(string name, string list);
+    int start;
+    start = 0;
+    for (int i = 0; i <= list.len(); i++) begin
+      if (i == list.len() || list[i] == ",") begin
+        if (i > start && list.substr(start, i - 1) == name) return 1'b1;
+        start = i + 1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
   task automatic pass();
     if (failed) return;
     summary();
+    if (failed) return;
     passed = 1'b1;
     $display("BENCH PASS");
     $finish;
@@ -2220,6 +2314,8 @@ module tse_tb;
 
   // Counters and knobs back to their start, between the tests of one run
   function automatic void restart_counters();
+    n_base_cycles = 0;
+    n_base_skipped = 0;
     n_host = 0;
     n_desc = 0;
     n_assigned = 0;
@@ -2361,6 +2457,7 @@ module tse_tb;
     ready_rise_cyc = -1;
     first_host_after_reset = -1;
     poll_next = 0;
+    if (!$value$plusargs("margin_zero=%s", margin_zero_tests)) margin_zero_tests = "";
     tsf_count = 0;
     clear_core_state();
     defaults();
@@ -2397,6 +2494,8 @@ module tse_tb;
       test_name = (comma < 0) ? tests : tests.substr(0, comma - 1);
       tests = (comma < 0) ? "" : tests.substr(comma + 1, tests.len() - 1);
       restart_counters();
+      margin_zero = in_list(test_name, margin_zero_tests);
+      margin_random = !margin_zero;
       run_one();
       if (tests.len() > 0) summary();
     end
@@ -2416,6 +2515,7 @@ module tse_tb;
       "tags": test_tags();
       "trace": test_trace();
       "registers": test_registers();
+      "hysteresis": test_hysteresis();
       "creep": test_creep();
       "moveout_pass": test_moveout_pass();
       "backlog_bursts": test_backlog_bursts();
diff --git a/tb/tse_tests.svh b/tb/tse_tests.svh
index 21721d7..c34ecc6 100644
--- a/tb/tse_tests.svh
+++ b/tb/tse_tests.svh
@@ -2133,3 +2133,189 @@
   task automatic test_stale_mark_small();
     stale_mark(2, 6, 1, 5);
   endtask
+
+  // ---------------------------------------------------------------------------------------------
+  // Hysteresis: margin boundaries, a margin written in mid-traffic, held links that the mask or a
+  // degraded flag takes away, and random traffic under changing margins
+  // ---------------------------------------------------------------------------------------------
+
+  // Charges are exact at eff 256 (a fresh client), a quarter of the length
+  int hyst_client;
+
+  task automatic settle();
+    wait_host_empty();
+    step(24);
+  endtask
+
+  // Hold one MSDU of a fresh client in flight on link held, so that its backlog is held_len / 4
+  task automatic hold_on(int held, int held_len);
+    svc_stop[held] = 1'b1;
+    set_client_mask(hyst_client, 3'b001 << held);
+    push_descriptor(hyst_client, 0, held_len);
+    settle();
+  endtask
+
+  task automatic release_all();
+    for (int k = 0; k < LINKS; k++) svc_stop[k] = 1'b0;
+    drain(32);
+    hyst_client++;
+  endtask
+
+  // The held link's prediction is later than the other link's by delta; a margin decides
+  task automatic probe_margin(int held, int other, int delta, int margin, int link);
+    logic [31:0] handle;
+    cfg_write(A_HYST_MARGIN, 64'(margin) | ({$urandom, $urandom} & ~64'hFF));
+    svc_stop[other] = 1'b1;
+    hold_on(held, 4 * delta);
+    set_client_mask(hyst_client, (3'b001 << held) | (3'b001 << other));
+    handle = push_probe(hyst_client, 200);
+    settle();
+    expect_link($sformatf("held link %0d, link %0d earlier by %0d, margin %0d", held, other, delta, margin), handle, link);
+    release_all();
+  endtask
+
+  task automatic test_hysteresis();
+    logic [31:0] handle_old;
+    logic [31:0] handle_new;
+    logic [31:0] handle;
+    logic [63:0] v;
+    int client_a;
+    int client_b;
+    longint base_cycles;
+    max_cycles = 200000;
+    bring_up();
+    fast_macs();
+    hyst_client = 0;
+
+    // Margin at reset, read back in bits 7:0
+    cfg_expect(A_HYST_MARGIN, 64'd0);
+    cfg_write(A_HYST_MARGIN, {$urandom, $urandom} | 64'hFF);
+    cfg_read(A_HYST_MARGIN);
+    settle();
+    while (read_expect.size() > 0) step(1);
+
+    // Just below, at and just above the difference: a lower link wins the tie, the held link 0 keeps it
+    probe_margin(1, 0, 50, 49, 0);
+    probe_margin(1, 0, 50, 50, 0);
+    probe_margin(1, 0, 50, 51, 1);
+    probe_margin(0, 1, 50, 49, 1);
+    probe_margin(0, 1, 50, 50, 0);
+    probe_margin(0, 1, 50, 51, 0);
+    probe_margin(2, 1, 254, 253, 1);
+    probe_margin(2, 1, 254, 254, 1);
+    probe_margin(2, 1, 254, 255, 2);
+    probe_margin(1, 2, 255, 254, 2);
+    probe_margin(1, 2, 255, 255, 1);
+    probe_margin(1, 2, 1, 0, 2);
+    probe_margin(1, 2, 1, 1, 1);
+
+    // No last-used link yet: link 0 is busier, so the first MSDU of a fresh client goes to link 1
+    cfg_write(A_HYST_MARGIN, 64'd255);
+    hold_on(0, 200);
+    hyst_client++;
+    set_client_mask(hyst_client, 3'b011);
+    handle = push_probe(hyst_client, 200);
+    settle();
+    expect_link("first MSDU of a client, margin 255", handle, 1);
+    release_all();
+
+    // The table takes the held link away
+    svc_stop[0] = 1'b1;
+    svc_stop[1] = 1'b1;
+    hold_on(2, 400);
+    client_a = hyst_client;
+    hyst_client++;
+    hold_on(0, 160);
+    set_client_mask(client_a, 3'b011);
+    handle = push_probe(client_a, 200);
+    settle();
+    expect_link("held link 2 outside the mask, margin 255", handle, 1);
+    release_all();
+
+    // Admission takes the held link away: its stream is held above the high-water mark
+    cfg_write(A_HIGH_WATER, 64'd1);
+    hold_on(1, 400);
+    asg_hold[1] = 1'b1;
+    svc_stop[1] = 1'b0;
+    client_a = hyst_client;
+    set_client_mask(client_a, 3'b010);
+    push_descriptor(client_a, 0, 64);
+    settle();
+    set_client_mask(client_a, 3'b011);
+    handle = push_probe(client_a, 200);
+    settle();
+    expect_link("held link 1 above high water, margin 255", handle, 0);
+    asg_hold[1] = 1'b0;
+    cfg_write(A_HIGH_WATER, 64'd8);
+    release_all();
+
+    // A degraded held link keeps nothing: one failed MSDU degrades link 1 while LOSS_THRESHOLD is 0
+    cfg_write(A_REBALANCE_CTRL, 64'h1000);
+    cfg_write(A_LOSS_THRESHOLD, 64'd0);
+    set_client_mask(hyst_client, 3'b010);
+    fail_force[1] = 1;
+    push_descriptor(hyst_client, 0, 64);
+    drain(32);
+    read_now(A_LINK_STATE, v);
+    if (v[2:0] != 3'b010) fail($sformatf("LINK_STATE 0x%0h after a failed MSDU on link 1", v));
+    svc_stop[0] = 1'b1;
+    hold_on(1, 200);
+    set_client_mask(hyst_client, 3'b011);
+    handle = push_probe(hyst_client, 200);
+    settle();
+    expect_link("held link 1 degraded, margin 255", handle, 0);
+    release_all();
+    core_reset(4);
+    wait_ready();
+    fast_macs();
+    hyst_client = 0;
+
+    // Margin written in mid-traffic: it acts from the write's admission on, so a descriptor three slots
+    // ahead of the write already uses it and one four slots ahead does not
+    svc_stop[0] = 1'b1;
+    svc_stop[1] = 1'b1;
+    client_a = hyst_client;
+    hold_on(1, 100);
+    hyst_client++;
+    client_b = hyst_client;
+    hold_on(1, 100);
+    set_client_mask(client_a, 3'b011);
+    set_client_mask(client_b, 3'b011);
+    settle();
+    handle_old = push_probe(client_a, 64);
+    handle_new = push_probe(client_b, 64);
+    for (int i = 0; i < 2; i++) push_packet(pack_config(2'b11, 16'($urandom), {$urandom, $urandom}), 1'b0, 64'd0);
+    cfg_write(A_HYST_MARGIN, 64'd255);
+    settle();
+    expect_link("four slots ahead of the write of margin 255", handle_old, 0);
+    expect_link("three slots ahead of the write of margin 255", handle_new, 1);
+    release_all();
+
+    // Random traffic at margin 0 against the base model, then under margins written at random
+    core_reset(4);
+    wait_ready();
+    base_cycles = n_base_cycles;
+    margin_random = 1'b0;
+    poll_addr = {A_BACKLOG, A_IN_FLIGHT + 16'd1, A_HYST_MARGIN, A_BACKLOG + 16'd2, A_LINK_STATE};
+    poll_period = 500;
+    cfg_pct = 5;
+    gen_on = 1'b1;
+    for (int e = 0; e < 4; e++) begin
+      random_knobs(1'b1);
+      cfg_write(A_HYST_MARGIN, 64'd0);
+      step($urandom_range(3000, 1000));
+    end
+    drain(64);
+    check_quiet();
+    $display("hysteresis: %0d cycles at margin 0 compared with the base model", n_base_cycles - base_cycles);
+    if (!base_same || n_base_cycles - base_cycles < 4000) fail("the margin-0 traffic was not compared with the base model");
+    margin_random = 1'b1;
+    for (int e = 0; e < 8; e++) begin
+      random_knobs(1'b1);
+      cfg_write(A_HYST_MARGIN, 64'($urandom_range(255, 0)));
+      gen_on = 1'b1;
+      step($urandom_range(3000, 1000));
+    end
+    drain(64);
+    check_quiet();
+  endtask
