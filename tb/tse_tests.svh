// Test sequences of tse_tb, included inside the module

  // ---------------------------------------------------------------------------------------------
  // Shared pieces
  // ---------------------------------------------------------------------------------------------

  function automatic void fast_macs();
    for (int k = 0; k < LINKS; k++) begin
      asg_pct[k] = 100;
      mac_cap[k] = 100000;
      svc_window[k] = 64;
      svc_gap_lo[k] = 0;
      svc_gap_hi[k] = 0;
      svc_lat_lo[k] = 16;
      svc_lat_hi[k] = 48;
    end
  endfunction

  // MACs that complete each MSDU near its stamp, so the delay averages mean something
  function automatic void stamped_macs(int apb);
    for (int k = 0; k < LINKS; k++) begin
      stamp_mode[k] = 1'b1;
      air_apb[k] = apb;
      mac_cap[k] = 96;
      svc_window[k] = 96;
      svc_gap_lo[k] = 0;
      svc_gap_hi[k] = 2;
      svc_lat_lo[k] = 2;
      svc_lat_hi[k] = 8;
      late_wait[k] = 6000;
    end
  endfunction

  function automatic void random_knobs(bit allow_holds);
    host_pct = $urandom_range(100, 30);
    gen_pct = $urandom_range(100, 40);
    burst_max = $urandom_range(12, 1);
    rotate = $urandom_range(4, 0) == 0;
    seq_jump_pct = $urandom_range(4, 0);
    client_lo = $urandom_range(16, 0);
    client_hi = client_lo + $urandom_range(15, 0);
    tid_lo = $urandom_range(7, 0);
    tid_hi = tid_lo + $urandom_range(8, 0);
    len_lo = ($urandom_range(3, 0) == 0) ? 0 : 64;
    len_hi = ($urandom_range(5, 0) == 0) ? 16383 : $urandom_range(3000, 100);
    for (int k = 0; k < LINKS; k++) begin
      asg_pct[k] = $urandom_range(100, 20);
      asg_hold[k] = allow_holds && $urandom_range(19, 0) == 0;
      mac_cap[k] = $urandom_range(96, 4);
      svc_stop[k] = 1'b0;
      svc_budget[k] = -1;
      svc_window[k] = $urandom_range(16, 1);
      svc_gap_lo[k] = $urandom_range(2, 0);
      svc_gap_hi[k] = svc_gap_lo[k] + $urandom_range(6, 0);
      svc_lat_lo[k] = $urandom_range(20, 1);
      svc_lat_hi[k] = svc_lat_lo[k] + $urandom_range(60, 0);
      stamp_mode[k] = $urandom_range(4, 0) == 0;
      late_lo[k] = $urandom_range(60, 0) - 20;
      late_hi[k] = late_lo[k] + $urandom_range(80, 0);
      late_wait[k] = $urandom_range(3000, 200);
      air_apb[k] = $urandom_range(512, 32);
      fail_pct[k] = ($urandom_range(5, 0) == 0) ? $urandom_range(50, 10) : $urandom_range(3, 0);
      cpl_gap_pct[k] = ($urandom_range(2, 0) == 0) ? $urandom_range(70, 0) : 0;
      cpl_hold[k] = 1'b0;
    end
  endfunction

  function automatic void push_descriptor(int client, int tid, int len);
    host_q.push_back(make_descriptor(5'(client), 4'(tid), 14'(len)));
  endfunction

  function automatic logic [31:0] push_probe(int client, int len);
    host_packet_t p;
    p = make_descriptor(5'(client), 4'd0, 14'(len));
    host_q.push_back(p);
    return p.data[31:0];
  endfunction

  task automatic expect_link(string what, logic [31:0] handle, int link);
    if (!desc_tab.exists(handle) || desc_tab[handle].state != ST_ASSIGNED) begin
      fail($sformatf("%s: handle 0x%08h has no assignment", what, handle));
      return;
    end
    $display("%s: link %0d", what, desc_tab[handle].link);
    if (int'(desc_tab[handle].link) != link) fail($sformatf("%s went to link %0d, expected link %0d", what,
                                                            desc_tab[handle].link, link));
  endtask

  task automatic expect_in_range(string what, logic [15:0] addr, longint lo, longint hi);
    logic [63:0] v;
    longint value;
    read_now(addr, v);
    value = longint'(signed'(v));
    $display("%s = %0d", what, value);
    if (value < lo || value > hi) fail($sformatf("%s reads %0d, expected %0d to %0d", what, value, lo, hi));
  endtask

  // Every readable register after a core reset
  task automatic check_reset_values();
    for (int k = 0; k < LINKS; k++) begin
      cfg_expect(A_BACKLOG + 16'(k), 64'd0);
      cfg_expect(A_IN_FLIGHT + 16'(k), 64'd0);
      cfg_expect(A_LINK_DELAY + 16'(k), 64'd0);
      cfg_expect(A_LINK_LOSS + 16'(k), 64'd0);
      cfg_expect(A_LIVE_RANGES + 16'(k), 64'd0);
    end
    cfg_expect(A_LINK_STATE, 64'd0);
    cfg_expect(A_DROPPED, 64'd0);
    for (logic [15:0] a = A_DELAY_THRESHOLD; a <= A_REBALANCE_CTRL; a++) cfg_read(a);
    for (int w = 0; w < 64; w += 7) cfg_read(16'(w));
    for (int i = 0; i < 6; i++) cfg_expect(A_STATS + 16'($urandom_range(383, 0)), STATS_RESET);
    wait_host_empty();
    while (read_expect.size() > 0) step(1);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Power workload and throughput figure
  // ---------------------------------------------------------------------------------------------

  task automatic test_workload();
    longint first_cycle;
    longint first_count;
    real rate;
    max_cycles = 40000;
    bring_up();
    fast_macs();
    tid_hi = 7;
    burst_max = 8;
    gen_on = 1'b1;
    step(100);
    first_cycle = cyc;
    first_count = n_desc;
    step(20000);
    rate = real'(n_desc - first_count) * 1000.0 / real'(cyc - first_cycle);
    $display("FIGURE msdu_per_kcycle %0.1f", rate);
    drain(64);
    check_quiet();
  endtask

  // ---------------------------------------------------------------------------------------------
  // DR-1: sustained traffic on every link, backlogs bounded and read back
  // ---------------------------------------------------------------------------------------------

  task automatic test_sustained();
    int cycles;
    int planted;
    longint traffic_cycles;
    longint traffic_count;
    longint start_count;
    longint start_cycle;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 600000;
    max_cycles = cycles + 200000;
    bring_up();
    poll_addr = {A_BACKLOG, A_BACKLOG + 16'd1, A_BACKLOG + 16'd2, A_IN_FLIGHT, A_IN_FLIGHT + 16'd1, A_IN_FLIGHT + 16'd2,
                 A_LINK_DELAY, A_LINK_DELAY + 16'd1, A_LINK_DELAY + 16'd2};
    poll_period = 300;
    tid_hi = 7;
    burst_max = 6;
    len_lo = 64;
    len_hi = 1500;

    // Heavy traffic first, with completions a few cycles after each start. Every queue stays busy, so no
    // backlog is cleared by an idle link; each is bounded only if drains keep up with charges.
    fast_macs();
    for (int k = 0; k < LINKS; k++) begin
      mac_cap[k] = 48;
      svc_window[k] = 8;
      svc_gap_hi[k] = k + 1;
      air_apb[k] = 240 + 16 * k;
    end
    backlog_bound = 2 * (48 + 16) * (1500 * 288 / 1024);
    if ($value$plusargs("backlog_bound=%d", planted)) backlog_bound = planted;
    gen_on = 1'b1;
    start_count = n_desc;
    start_cycle = cyc;
    step(cycles / 2);
    traffic_cycles = cyc - start_cycle;
    traffic_count = n_desc - start_count;
    $display("heavy phase: %0d descriptors, worst backlog %0d", n_desc, backlog_worst);
    drain(64);
    check_quiet();
    poll_period = 300;
    gen_on = 1'b1;

    // Then MACs that deliver near the stamp, so the queue wait is real time
    stamped_macs(256);
    for (int k = 0; k < LINKS; k++) begin
      late_lo[k] = 10 * k - 10;
      late_hi[k] = 10 * k + 30;
      mac_cap[k] = 32;
      late_wait[k] = 60000;
    end
    len_lo = 16;
    len_hi = 200;
    start_cycle = cyc;
    start_count = n_desc;
    step(cycles - cycles / 2);
    traffic_cycles += cyc - start_cycle;
    traffic_count += n_desc - start_count;
    $display("stamped phase: %0d descriptors, worst backlog %0d", n_desc, backlog_worst);
    drain(64);
    check_quiet();
    $display("sustained: %0d traffic cycles, %0d descriptors, msdu_per_kcycle %0.1f, worst backlog %0d %0d %0d",
             traffic_cycles, traffic_count, real'(traffic_count) * 1000.0 / real'(traffic_cycles), backlog_link_worst[0],
             backlog_link_worst[1], backlog_link_worst[2]);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Random traffic, random backpressure and interleaved configuration packets
  // ---------------------------------------------------------------------------------------------

  task automatic test_random();
    int epochs;
    if (!$value$plusargs("epochs=%d", epochs)) epochs = 30;
    max_cycles = 64'(epochs) * 6000 + 400000;
    bring_up();
    poll_addr = {A_BACKLOG, A_IN_FLIGHT + 16'd1, A_LINK_STATE, A_BACKLOG + 16'd2, A_IN_FLIGHT, A_LIVE_RANGES + 16'd1};
    poll_period = 500;
    cfg_pct = 5;
    reserved_pct = 1;
    gen_on = 1'b1;
    for (int e = 0; e < epochs; e++) begin
      random_knobs(1'b1);
      step($urandom_range(6000, 1000));
      if (e == epochs / 2) begin
        drain(64);
        check_quiet();
        poll_period = 500;
        gen_on = 1'b1;
      end
    end
    drain(64);
    check_quiet();
  endtask

  // ---------------------------------------------------------------------------------------------
  // DR-2 and second-review case 4: one assignment stream held for thousands of cycles
  // ---------------------------------------------------------------------------------------------

  task automatic hold_phase(int link, int cycles, int limited_lo, int limited_hi);
    longint start_count;
    longint start_cycle;
    longint limited_before;
    longint limited_after;
    real rate;
    limited_before = 0;
    for (int c = limited_lo; c <= limited_hi; c++) limited_before += accepted_by_client[c];
    asg_hold[link] = 1'b1;
    step(500);
    start_count = n_desc;
    start_cycle = cyc;
    step(cycles);
    rate = real'(n_desc - start_count) / real'(cyc - start_cycle);
    limited_after = 0;
    for (int c = limited_lo; c <= limited_hi; c++) limited_after += accepted_by_client[c];
    $display("link %0d held: %0.3f descriptors a cycle, %0d from clients %0d to %0d", link, rate,
             limited_after - limited_before, limited_lo, limited_hi);
    if (rate < 0.5) fail($sformatf("host rate %0.3f while link %0d is held", rate, link));
    if (limited_after - limited_before < 100)
      fail($sformatf("clients %0d to %0d, which may avoid link %0d, were not admitted while it was held", limited_lo,
                     limited_hi, link));
    asg_hold[link] = 1'b0;
  endtask

  task automatic test_stall();
    longint count_before;
    max_cycles = 60000;
    bring_up();
    fast_macs();

    // Clients 0-7 links 1 and 2, 8-15 all, 16-23 links 0 and 1, 24-27 link 1 alone, 28-31 links 0 and 2
    for (int c = 0; c < 32; c++) begin
      if (c < 8) set_client_mask(c, 3'b110);
      else if (c < 16) set_client_mask(c, 3'b111);
      else if (c < 24) set_client_mask(c, 3'b011);
      else if (c < 28) set_client_mask(c, 3'b010);
      else set_client_mask(c, 3'b101);
    end
    wait_host_empty();
    client_pool = {0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23, 28, 29, 30, 31};
    burst_max = 3;
    gen_on = 1'b1;
    step(1000);
    hold_phase(1, 6000, 0, 7);

    // Link 0 carries read responses too, so no reads while it is held
    client_pool = {0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15};
    step(500);
    hold_phase(0, 4000, 0, 7);
    client_pool = {8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23};
    step(500);
    hold_phase(2, 4000, 16, 23);

    // Descriptors for link 1 alone stop the host once link 1 holds eight records: eight are admitted, one waits
    // in S1 and two in the ingress buffer
    gen_on = 1'b0;
    wait_host_empty();
    step(200);
    asg_hold[1] = 1'b1;
    count_before = n_desc;
    for (int i = 0; i < 20; i++) push_descriptor(24 + i % 4, 0, 300);
    for (int i = 0; i < 40; i++) push_descriptor(8 + i % 4, i % 8, 200);
    step(3000);
    $display("link 1 held with link-1-only descriptors waiting: %0d descriptors taken", n_desc - count_before);
    if (n_desc - count_before != 11)
      fail($sformatf("%0d descriptors taken while link-1-only descriptors wait for held link 1, expected 11",
                     n_desc - count_before));
    asg_hold[1] = 1'b0;
    wait_host_empty();
    drain(64);
    check_quiet();
  endtask

  // ---------------------------------------------------------------------------------------------
  // DR-3, DR-4, DR-6 and second-review cases 1 and 5: rebalance passes
  // ---------------------------------------------------------------------------------------------

  // One failed MSDU degrades the link while LOSS_THRESHOLD is 0; the MAC then sends slowly, so the
  // first move-outs of the pass still find unsent MSDUs.
  task automatic degrade_link(int link);
    trigger_cyc[link] = -1;
    pass_moveouts[link] = 0;
    pass_moveends[link] = 0;
    arm_trigger[link] = 1'b1;
    fail_force[link] = 1;
    svc_window[link] = 1;
    svc_budget[link] = 1;
    svc_stop[link] = 1'b0;
    while (arm_trigger[link]) step(1);
    svc_budget[link] = -1;
    svc_gap_lo[link] = 40;
    svc_gap_hi[link] = 60;
    svc_lat_lo[link] = 4;
    svc_lat_hi[link] = 8;
  endtask

  task automatic test_rebalance();
    int range_order [6] = '{3, 0, 4, 5, 1, 2};
    longint moveouts;
    longint movedagain;
    max_cycles = 80000;
    bring_up();
    cfg_write(A_LOSS_THRESHOLD, 64'd0);
    cfg_write(A_DELAY_THRESHOLD, 64'h1FFFF);
    for (int c = 0; c < 6; c++) set_client_mask(c, 3'b001);
    for (int c = 10; c < 12; c++) set_client_mask(c, 3'b100);
    wait_host_empty();
    fast_macs();
    for (int k = 0; k < 2; k++) svc_stop[k] = 1'b1;
    step(20);

    // Twelve ranges of six MSDUs on link 0; the last stays open. Clients 3 to 5 come first, so that most of
    // the ranges that still have unsent MSDUs go to link 1.
    for (int r = 0; r < 2; r++) begin
      foreach (range_order[i]) begin
        for (int j = 0; j < 6; j++) push_descriptor(range_order[i], range_order[i] % 4, 200 + 40 * range_order[i]);
      end
    end
    wait_host_empty();
    step(40);
    for (int c = 0; c < 3; c++) set_client_mask(c, 3'b101);
    for (int c = 3; c < 6; c++) set_client_mask(c, 3'b111);
    wait_host_empty();
    step(20);

    // Link 2 saturated by clients 10 and 11, backlogs read all along
    client_pool = {10, 11};
    burst_max = 4;
    gen_on = 1'b1;
    poll_addr = {A_BACKLOG, A_BACKLOG + 16'd1, A_BACKLOG + 16'd2, A_IN_FLIGHT, A_IN_FLIGHT + 16'd1, A_IN_FLIGHT + 16'd2,
                 A_LINK_STATE};
    poll_period = 12;
    step(400);

    // First pass: link 0. Every move-out of the pass may be unanswered, and a move-end comes only after
    // every record ahead of its move-out, so the pass is judged once all eleven are answered.
    degrade_link(0);
    while (pass_moveends[0] < 11 && cyc - trigger_cyc[0] < 20000) step(10);
    step(200);
    $display("pass on link 0: %0d move-outs, %0d MSDUs moved, %0d onto an open range, worst move-out %0d, worst move-in %0d",
             n_moveouts, n_moved_msdus, n_onto_open, moveout_worst, movein_worst);
    if (n_moveouts != 11) fail($sformatf("pass on link 0 issued %0d move-outs, expected 11", n_moveouts));
    if (n_moved_msdus < 12) fail($sformatf("pass on link 0 moved only %0d MSDUs", n_moved_msdus));
    if (n_onto_open < 1) fail("no move-in closed an open range on its destination");
    if (moveout_worst > 100) fail($sformatf("a move-out left %0d cycles after it could", moveout_worst));
    if (movein_worst > 64) fail($sformatf("a move-in left %0d cycles after its move-end", movein_worst));
    moveouts = n_moveouts;

    // Second pass: link 1, whose ranges all came from link 0
    svc_stop[1] = 1'b1;
    step(200);
    degrade_link(1);
    while (n_moveouts - moveouts < 2 && cyc - trigger_cyc[1] < 20000) step(10);
    step(3000);
    movedagain = n_moved_again;
    $display("pass on link 1: %0d move-outs, %0d of moved ranges", n_moveouts - moveouts, movedagain);
    if (movedagain < 1) fail("no moved range was moved again");
    if (moveout_worst > 100) fail($sformatf("a move-out left %0d cycles after it could", moveout_worst));
    if (movein_worst > 64) fail($sformatf("a move-in left %0d cycles after its move-end", movein_worst));

    // Recovery
    step(500);
    drain(64);
    check_quiet();
    moved_charge_passes();
  endtask

  // Passes on links 1 and 2 after a core reset. Link 1 gives up MSDUs of a word whose eff is 255, so the moved
  // charges reach the low carries of the multiplier, while MSDUs of a word whose eff is clamped at 65535 hold its
  // backlog at the clamp. Link 2 then moves its ranges onto link 0.
  task automatic moved_charge_passes();
    logic [63:0] v;
    longint moveouts;
    longint moved;
    core_reset(4);
    wait_ready();
    fast_macs();
    for (int k = 0; k < LINKS; k++) begin
      stamp_mode[k] = 1'b0;
      fail_pct[k] = 0;
    end
    cfg_write(A_DELAY_THRESHOLD, 64'h1FFFF);
    for (int c = 20; c < 32; c++) begin
      if (c < 24 || c > 25) set_client_mask(c, 3'b010);
    end
    set_client_mask(24, 3'b100);
    set_client_mask(25, 3'b100);

    // Airtime per byte weighted 0 while two words of link 1 are set up. Client 22, AC 1 gets apb 65535 from one
    // byte in 8191 units, then a failure for loss 15. Client 20, AC 1 gets apb and eff 255 from 1001 bytes in
    // 250 units, and at the usual weight the later samples of 256 leave it there.
    cfg_write(A_AVG_WEIGHTS, 64'h404);
    for (int i = 0; i < 4; i++) begin
      air_apb[1] = (i < 2) ? 1 << 23 : 256;
      fail_force[1] = (i == 1) ? 1 : 0;
      push_descriptor((i < 2) ? 22 : 20, 0, (i < 2) ? 1 : 1001);
      while (host_q.size() > 0 || host_tvalid || desc_tab.size() > 0) step(1);
      step(40);
    end
    cfg_write(A_AVG_WEIGHTS, 64'h444);

    // Closed ranges on links 1 and 2 while their MACs send nothing, then an open range on each. The lengths of
    // client 20 have bit 8 set and bit 6 clear, and its ranges come first, because a pass loads the oldest.
    svc_stop[1] = 1'b1;
    svc_stop[2] = 1'b1;
    for (int r = 0; r < 3; r++) begin
      for (int j = 0; j < 3; j++) push_descriptor(20, 0, 300 + j % 2);
      for (int j = 0; j < 3; j++) push_descriptor(20, 3, 260 + j % 2);
    end
    for (int j = 0; j < 2; j++) push_descriptor(22, 0, 16383);
    for (int r = 0; r < 4; r++) begin
      for (int j = 0; j < 3; j++) push_descriptor(24, 3 * (r % 2), 500 + 20 * j);
    end
    push_descriptor(23, 0, 100);
    push_descriptor(25, 0, 100);
    wait_host_empty();
    step(40);
    set_client_mask(20, 3'b111);
    set_client_mask(22, 3'b111);
    set_client_mask(24, 3'b101);
    wait_host_empty();
    step(20);

    // Link 1 degrades when the loss threshold drops below its loss average. Around that write a new range a cycle
    // on link 1 refuses the pass's reads, so it loads through bubble slots. The MAC resumes once four move-outs are
    // out, so the four oldest ranges are given up whole.
    poll_addr = {A_BACKLOG, A_BACKLOG + 16'd1, A_BACKLOG + 16'd2, A_IN_FLIGHT, A_IN_FLIGHT + 16'd2, A_LINK_STATE};
    poll_period = 16;
    moveouts = n_moveouts;
    moved = n_moved_msdus;
    for (int i = 0; i < 48; i++) begin
      if (i == 8) cfg_write(A_LOSS_THRESHOLD, 64'd0);
      push_descriptor(26 + i % 6, 0, 64);
    end
    while (n_moveouts - moveouts < 4 && cyc < max_cycles) step(1);
    svc_stop[1] = 1'b0;
    step(3000);
    $display("pass on link 1: %0d move-outs, %0d MSDUs moved, worst backlog %0d", n_moveouts - moveouts,
             n_moved_msdus - moved, backlog_worst);
    if (n_moved_msdus - moved < 8) fail($sformatf("pass on link 1 moved only %0d MSDUs", n_moved_msdus - moved));
    read_now(A_STATS + 16'(128 + 4 * 20 + 1), v);
    if (v[57:42] != 16'd255) fail($sformatf("client 20 on link 1 has eff %0d after the pass, expected 255", v[57:42]));

    // Link 2 degrades on a failed MSDU
    moveouts = n_moveouts;
    moved = n_moved_msdus;
    degrade_link(2);
    step(3000);
    $display("pass on link 2: %0d move-outs, %0d MSDUs moved", n_moveouts - moveouts, n_moved_msdus - moved);
    if (n_moved_msdus - moved < 3) fail($sformatf("pass on link 2 moved only %0d MSDUs", n_moved_msdus - moved));
    drain(64);
    check_quiet();
  endtask

  // ---------------------------------------------------------------------------------------------
  // DR-5: a client's mask narrowed while its ranges are in flight
  // ---------------------------------------------------------------------------------------------

  task automatic test_narrow();
    max_cycles = 60000;
    bring_up();
    cfg_write(A_LOSS_THRESHOLD, 64'd0);
    cfg_write(A_DELAY_THRESHOLD, 64'h1FFFF);
    wait_host_empty();
    fast_macs();
    for (int k = 0; k < LINKS; k++) svc_stop[k] = 1'b1;
    step(20);
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        for (int i = 0; i < 5; i++) push_descriptor(c, 5, 300 + 100 * r);
      end
    end
    wait_host_empty();
    step(60);

    // Client 0 to links 0 and 1, client 1 to link 0 alone, client 2 to links 0 and 2, client 3 to links 1 and 2
    set_client_mask(0, 3'b011);
    set_client_mask(1, 3'b001);
    set_client_mask(2, 3'b101);
    set_client_mask(3, 3'b110);
    wait_host_empty();
    step(20);
    degrade_link(0);
    step(2000);
    $display("narrowed pass on link 0: move-outs by client %0d %0d %0d %0d", moveouts_by_client[0],
             moveouts_by_client[1], moveouts_by_client[2], moveouts_by_client[3]);
    if (moveouts_by_client[1] != 0) fail("a range of client 1, allowed only on link 0, was moved");
    if (moveouts_by_client[0] > 0 && moveout_dest_by_client[0] != 1) fail("client 0 moved outside links 0 and 1");
    if (n_moveouts == 0) fail("no range left link 0");

    // Narrow again during traffic, then degrade link 1
    set_client_mask(3, 3'b100);
    wait_host_empty();
    step(20);
    degrade_link(1);
    step(2000);
    $display("pass on link 1: %0d move-outs in all", n_moveouts);
    drain(64);
    check_quiet();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Resets, second-review case 6
  // ---------------------------------------------------------------------------------------------

  // Two mutants that weaken a reset have no test, because no port can show them under the reset rules of the
  // interface specification (Resets and initialization).
  //
  // An init address counter that keeps running after initialization is read only through muxes that init_active
  // selects, and init_active and engine_ready still change exactly as before. It would show only before the first
  // core reset, which the specification leaves undefined (from all zeros it sets engine_ready with no reset).
  //
  // Without their reset, w_writer and w_moved load f_writer and f_moved, which the first reset edge clears, so a
  // completion or move in flight reaches them for one reset cycle at most. In that cycle init_active owns the
  // memory write port, drain_own and drain_moved are still held in reset, and the stale forward select changes
  // only data words that no flag reads before traffic resumes. The core reset spans at least four clk edges,
  // through its synchronizer or directly in test mode, and scan_en only opens clock gates that these flops do not
  // use. Only a core reset of a single edge would leave a drain behind, and the specification allows none.

  task automatic random_traffic(int cycles);
    random_knobs(1'b0);
    cfg_pct = 4;
    gen_on = 1'b1;
    step(cycles);
  endtask

  // A core reset in mid-traffic; the host keeps a packet waiting, so it is taken in the first ready cycle
  task automatic core_reset_mid_traffic(int cycles);
    rst_hold = cycles;
    step(2);
    gen_on = 1'b0;
    poll_period = 0;
    host_flush();
    step(1);
    cfg_expect(A_DROPPED, 64'd0);
    host_pct = 100;
    host_pause = 1'b0;
    step(cycles);
    wait_ready();
    step(2);
    if (first_host_after_reset != ready_rise_cyc)
      fail($sformatf("first host transfer after reset in cycle %0d, host_tready rose in cycle %0d",
                     first_host_after_reset, ready_rise_cyc));
    check_reset_values();
  endtask

  // Both resets asserted in one cycle, each released after its own length
  task automatic both_resets(int core_cycles, longint tsf_ps);
    rst_hold = core_cycles;
    tsf_assert_slot = -1;
    tsf_release_slot = -1;
    tsf_min_ps = tsf_ps;
    tsf_go = 1'b1;
    step(2);
    gen_on = 1'b0;
    poll_period = 0;
    host_flush();
    while (tsf_go || tsf_active) step(1);
    wait_ready();
    check_reset_values();
  endtask

  // A TSF reset with a host transfer and completions waiting for the first cycle after it ends
  task automatic tsf_reset_with_access(int assert_slot, int release_slot, longint min_ps);
    longint count_before;
    host_pct = 100;
    gen_pct = 100;
    gen_on = 1'b1;
    // No random completion gaps, so that every MAC with a completion offers it in the first cycle
    for (int k = 0; k < LINKS; k++) begin
      asg_hold[k] = 1'b0;
      svc_stop[k] = 1'b0;
      cpl_gap_pct[k] = 0;
    end
    for (int k = 0; k < LINKS; k++) stamp_mode[k] = 1'b0;
    step(200);
    for (int k = 0; k < LINKS; k++) cpl_hold[k] = 1'b1;
    host_pause = 1'b1;
    gen_on = 1'b0;
    step(4);
    if (host_q.size() == 0) push_descriptor(1, 1, 100);
    step(80);
    count_before = access_after_tsf;
    tsf_release_access = 1'b1;
    tsf_reset(assert_slot, release_slot, min_ps);
    step(2);
    if (access_after_tsf - count_before < 2)
      fail($sformatf("%0d transfers in the first cycle after the TSF reset", access_after_tsf - count_before));
  endtask

  task automatic test_resets();
    max_cycles = 300000;
    bring_up();

    // Core reset alone, minimum length
    random_traffic(3000);
    core_reset_mid_traffic(4);

    // TSF reset alone, minimum length
    random_traffic(3000);
    fast_macs();
    tsf_reset_with_access(-1, -1, 20000);

    // Both at minimum length together
    random_traffic(3000);
    both_resets(4, 20000);

    // Core reset again during initialization
    random_traffic(2000);
    core_reset(4);
    step(60);
    core_reset_mid_traffic(4);

    // Long resets, and a core reset inside a TSF reset
    random_traffic(3000);
    core_reset_mid_traffic(300);
    random_traffic(3000);
    tsf_reset(-1, -1, 400000);
    random_traffic(2000);
    tsf_go = 1'b1;
    tsf_assert_slot = -1;
    tsf_release_slot = -1;
    tsf_min_ps = 60000;
    step(3);
    core_reset_mid_traffic(4);
    while (tsf_go || tsf_active) step(1);

    // Random start states, then each kind of reset in test mode, where both resets bypass their synchronizers,
    // and three of a random kind in functional mode. The mode changes in mid-traffic.
    for (int i = 0; i < 6; i++) begin
      random_traffic($urandom_range(5000, 500));
      test_mode = i < 3;
      case ((i < 3) ? i : $urandom_range(2, 0))
        0: core_reset_mid_traffic($urandom_range(12, 4));
        1: begin
          fast_macs();
          tsf_reset_with_access(-1, -1, 20000 + $urandom_range(20000, 0));
        end
        default: both_resets($urandom_range(8, 4), 20000 + $urandom_range(30000, 0));
      endcase
    end
    random_traffic(2000);
    drain(64);
    check_quiet();
  endtask

  // ---------------------------------------------------------------------------------------------
  // DR-7: TSF reset swept over the clk cycles of a tsf_clk period
  // ---------------------------------------------------------------------------------------------

  // A TSF count that wraps at 2^25 instead of 2^32 has no test. The core keeps only bits 21:0 of the count (now
  // is count * 5 >> 4 modulo 2^18), the two counts agree in those bits at every tsf_clk edge, and the Gray code of
  // either changes one bit an edge, so no port can tell them apart.

  task automatic check_link_delays(longint bound);
    logic [63:0] v;
    longint value;
    for (int k = 0; k < LINKS; k++) begin
      read_now(A_LINK_DELAY + 16'(k), v);
      value = longint'(signed'(v));
      if (value > bound || value < -bound) fail($sformatf("LINK_DELAY[%0d] reads %0d after a TSF reset", k, value));
    end
    for (int i = 0; i < 4; i++) cfg_read(A_STATS + 16'($urandom_range(383, 0)));
  endtask

  // Charges of a few units that match the airtime reported from reset on, and MACs that deliver near the
  // stamp at about 60% load; MSDUs stamped before a TSF reset wait at most 3000 cycles
  function automatic void tsf_macs();
    stamped_macs(256);
    for (int k = 0; k < LINKS; k++) begin
      late_lo[k] = 20 * k - 10;
      late_hi[k] = 20 * k + 40;
      late_wait[k] = 3000;
    end
  endfunction

  task automatic test_tsf();
    int fill;
    max_cycles = 200000;
    bring_up();

    tsf_macs();
    client_lo = 0;
    client_hi = 7;
    tid_hi = 7;
    len_lo = 16;
    len_hi = 32;
    gen_pct = 1;
    gen_on = 1'b1;
    poll_addr = {A_LINK_DELAY, A_LINK_DELAY + 16'd1, A_LINK_DELAY + 16'd2, A_LINK_LOSS};
    poll_period = 150;
    step(6000);
    check_link_delays(500);

    // Assertion in every clk cycle of a tsf_clk period, release swept too
    for (int slot = 0; slot < 9; slot++) begin
      tsf_reset(slot, (slot * 5 + 3) % 9, 20000);
      step(4000);
      check_link_delays(500);
    end

    // A long TSF reset, and one with accesses in the first cycle after it
    tsf_reset(-1, -1, 1000000);
    step(3000);
    check_link_delays(500);
    tsf_reset_with_access(4, 7, 20000);
    tsf_macs();
    step(3000);
    check_link_delays(500);

    // More MSDUs in flight on link 0 than IN_FLIGHT counts, across a TSF reset. The fence loads the saturated
    // count, IN_FLIGHT reaches 0 with twelve MSDUs still out, and only those twelve fold a delay sample. Each
    // client and TID of clients 9 to 11 takes 2048 of them, so no sequence number is in flight twice.
    max_cycles = cyc + 400000;
    gen_on = 1'b0;
    for (int c = 9; c < 12; c++) set_client_mask(c, 3'b001);
    for (int k = 0; k < LINKS; k++) stamp_mode[k] = 1'b0;
    svc_stop[0] = 1'b1;
    mac_cap[0] = MAC_DEPTH;
    step(100);
    fill = 65535 + 12 - in_flight[0];
    for (int i = 0; i < fill; i++) begin
      while (host_q.size() >= 16) step(1);
      push_descriptor(9 + i / 2048 / 16, i / 2048 % 16, 64);
    end
    while (in_flight[0] < 65535 + 12) step(10);
    cfg_expect(A_IN_FLIGHT, 64'hFFFF);
    tsf_reset(-1, -1, 20000);
    svc_stop[0] = 1'b0;
    while (in_flight[0] > 12) step(10);
    step(40);
    cfg_expect(A_IN_FLIGHT, 64'd0);
    drain(64);
    check_quiet();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Second-review case 2: 32 clients in rotation fill the range memory of link 2
  // ---------------------------------------------------------------------------------------------

  task automatic test_tags();
    longint first_cycle;
    longint first_count;
    longint taken;
    logic [63:0] v;
    max_cycles = 60000;
    bring_up();
    for (int c = 0; c < 32; c++) set_client_mask(c, 3'b100);
    wait_host_empty();
    fast_macs();
    svc_stop[2] = 1'b1;
    step(20);

    // One new range a descriptor, one descriptor a cycle
    for (int i = 0; i < 400; i++) push_descriptor(i % 32, 0, 100 + i);
    while (host_q.size() == 400) step(1);
    first_cycle = cyc;
    first_count = n_desc;
    while (host_q.size() > 0) step(1);
    taken = n_desc - first_count;
    $display("400 descriptors to link 2: %0d taken in %0d cycles, %0d with tag 255", taken + 1, cyc - first_cycle + 1,
             n_tag255);
    if (cyc - first_cycle > taken + 2) fail($sformatf("%0d descriptors took %0d cycles", taken, cyc - first_cycle));
    step(100);
    if (n_tag255 != 400 - 255) fail($sformatf("%0d assignments with tag 255, expected %0d", n_tag255, 400 - 255));
    read_now(A_LIVE_RANGES + 16'd2, v);
    if (v != 64'd255) fail($sformatf("LIVE_RANGES[2] reads %0d with the range memory full", v));

    // An untracked range still extends
    for (int i = 0; i < 10; i++) push_descriptor(3, 0, 64);
    wait_host_empty();
    step(100);

    // Let link 2 finish, then use tags again
    svc_stop[2] = 1'b0;
    drain(64);
    check_quiet();
    for (int i = 0; i < 40; i++) push_descriptor(i % 4, 0, 100);
    drain(64);
    check_quiet();

    // A range closes at 2048 MSDUs, and sequence numbers wrap
    set_mask(5, 1, 3'b010);
    wait_host_empty();
    seq_next[5][1] = 12'd4000;
    for (int i = 0; i < 2100; i++) push_descriptor(5, 1, 64);
    drain(64);
    check_quiet();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Loop trace and second-review case 3
  // ---------------------------------------------------------------------------------------------

  task automatic test_trace();
    int cycles;
    logic [63:0] v;
    logic [31:0] handle;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 250000;
    max_cycles = cycles + 200000;
    bring_up();

    // Link 0 always 400 units late for client 7, access category 1
    set_client_mask(7, 3'b001);
    wait_host_empty();
    stamp_mode[0] = 1'b1;
    late_lo[0] = 400;
    late_hi[0] = 400;
    late_wait[0] = 1000000;
    svc_window[0] = 128;
    svc_gap_lo[0] = 0;
    svc_gap_hi[0] = 0;
    svc_lat_lo[0] = 1;
    svc_lat_hi[0] = 1;
    mac_cap[0] = 1000;
    for (int i = 0; i < 80; i++) push_descriptor(7, 0, 8);
    drain(32);
    expect_in_range("LINK_DELAY[0]", A_LINK_DELAY, 380, 420);
    read_now(A_STATS + 16'(4 * 7 + 1), v);
    $display("statistics word of link 0, client 7, AC 1: delay %0d apb %0d loss %0d eff %0d", signed'(v[17:0]),
             v[33:18], v[41:34], v[57:42]);
    if (signed'(v[17:0]) < 380 || signed'(v[17:0]) > 420) fail("delay average of client 7 on link 0 is not near 400");
    if (v[57:42] != 16'd256) fail("client 7 on link 0 does not have eff 256");

    // Backlogs 0 and 300 with equal charge: link 1 wins
    set_client_mask(7, 3'b010);
    wait_host_empty();
    svc_stop[1] = 1'b1;
    push_descriptor(7, 0, 1200);
    wait_host_empty();
    step(40);
    cfg_expect(A_BACKLOG, 64'd0);
    cfg_expect(A_BACKLOG + 16'd1, 64'd300);
    cfg_expect(A_IN_FLIGHT, 64'd0);
    cfg_expect(A_IN_FLIGHT + 16'd1, 64'd1);
    set_client_mask(7, 3'b011);
    push_descriptor(7, 0, 1200);
    handle = handle_count * 32'h9E3779B1;
    wait_host_empty();
    step(40);
    if (last_assigned_handle != handle || last_assigned_link != 1)
      fail($sformatf("with backlogs 0 and 300 and link 0 late by 400, the descriptor went to link %0d", last_assigned_link));
    svc_stop[1] = 1'b0;
    stamp_mode[0] = 1'b0;
    drain(32);

    // Clients whose choice alternates between links
    stamped_macs(64);
    for (int k = 0; k < LINKS; k++) begin
      late_lo[k] = -5;
      late_hi[k] = 25;
      mac_cap[k] = 64;
    end
    for (int c = 0; c < 8; c++) set_client_mask(c, (c % 3 == 0) ? 3'b011 : 3'b111);
    client_lo = 0;
    client_hi = 7;
    tid_hi = 7;
    burst_max = 3;
    len_lo = 200;
    len_hi = 1600;
    gen_pct = 60;
    cfg_pct = 1;
    gen_on = 1'b1;
    poll_addr = {A_BACKLOG, A_BACKLOG + 16'd1, A_BACKLOG + 16'd2, A_LINK_DELAY, A_LINK_DELAY + 16'd1,
                 A_LINK_DELAY + 16'd2};
    poll_period = 400;
    for (int i = 0; i < 10; i++) begin
      step(cycles / 10);
      for (int k = 0; k < LINKS; k++) asg_pct[k] = $urandom_range(100, 40);
    end
    $display("trace: %0d assignments, %0d with changed set", n_assigned, n_changed);
    if (n_changed * 20 < n_assigned) fail("fewer than one assignment in 20 changed link");
    drain(64);
    check_quiet();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Registers, table ordering, reserved opcodes and DROPPED
  // ---------------------------------------------------------------------------------------------

  task automatic test_registers();
    logic [15:0] unlisted [] = '{16'h0040, 16'h00FF, 16'h0106, 16'h01FF, 16'h0203, 16'h0207, 16'h020B, 16'h020F,
                                 16'h0213, 16'h0217, 16'h0219, 16'h0FFF, 16'h1180, 16'h8000, 16'hFFFF};
    max_cycles = 200000;
    bring_up();
    check_reset_values();
    cfg_expect(A_HYST_MARGIN, 64'd0);
    foreach (unlisted[i]) cfg_expect(unlisted[i], 64'd0);
    for (int a = 0; a < 384; a++) cfg_expect(A_STATS + 16'(a), STATS_RESET);
    for (int w = 0; w < 64; w++) cfg_read(16'(w));
    wait_host_empty();

    // Writes with junk in the ignored bits
    for (int w = 0; w < 64; w++) cfg_write(16'(w), {$urandom, $urandom});
    cfg_write(A_DELAY_THRESHOLD, {$urandom, $urandom});
    cfg_write(A_LOSS_THRESHOLD, {$urandom, $urandom});
    cfg_write(A_AVG_WEIGHTS, {$urandom, $urandom});
    cfg_write(A_HIGH_WATER, {$urandom, $urandom});
    cfg_write(A_HYST_MARGIN, {$urandom, $urandom});
    cfg_write(A_REBALANCE_CTRL, {$urandom, $urandom} & ~64'h3F00 | 64'h1000);
    for (logic [15:0] a = A_BACKLOG; a <= A_DROPPED; a++) cfg_write(a, {$urandom, $urandom});
    for (int i = 0; i < 8; i++) cfg_write(A_STATS + 16'($urandom_range(383, 0)), {$urandom, $urandom});
    foreach (unlisted[i]) cfg_write(unlisted[i], {$urandom, $urandom});
    for (int i = 0; i < 20; i++) push_packet(pack_config(2'b11, 16'($urandom), {$urandom, $urandom}), 1'b0, 64'd0);
    for (int w = 0; w < 64; w++) cfg_read(16'(w));
    for (logic [15:0] a = A_DELAY_THRESHOLD; a <= A_REBALANCE_CTRL; a++) cfg_read(a);
    check_reset_values_ro();
    foreach (unlisted[i]) cfg_expect(unlisted[i], 64'd0);
    for (int i = 0; i < 16; i++) cfg_expect(A_STATS + 16'($urandom_range(383, 0)), STATS_RESET);
    wait_host_empty();
    while (read_expect.size() > 0) step(1);

    // Back to the reset configuration, with weights at their extremes
    core_reset(4);
    wait_ready();
    fast_macs();
    tid_hi = 7;
    len_lo = 0;
    len_hi = 3000;
    foreach (fail_pct[k]) fail_pct[k] = 10;
    gen_on = 1'b1;
    step(2000);
    drain(32);
    cfg_write(A_AVG_WEIGHTS, 64'h000);
    gen_on = 1'b1;
    step(2000);
    drain(32);
    check_stats_sample(24);
    check_quiet();
    cfg_write(A_AVG_WEIGHTS, 64'hFFF);
    gen_on = 1'b1;
    step(2000);
    drain(32);
    check_stats_sample(24);
    cfg_write(A_AVG_WEIGHTS, 64'h1B7);
    gen_on = 1'b1;
    step(2000);
    drain(32);
    check_stats_sample(24);
    check_quiet();

    // Table writes between descriptors of the same client, one packet a cycle
    foreach (fail_pct[k]) fail_pct[k] = 0;
    for (int i = 0; i < 600; i++) begin
      set_mask(9, 3, 3'($urandom_range(7, 1)));
      push_descriptor(9, 3, 100);
      if (i % 5 == 0) push_descriptor(9, 3, 100);
      if (i % 7 == 0) set_mask(9, 3, 3'd0);
    end
    drain(32);
    check_quiet();

    // High-water mark at both ends with link 1 held
    for (int hw = 0; hw < 16; hw += 15) begin
      cfg_write(A_HIGH_WATER, 64'(hw));
      gen_on = 1'b1;
      asg_hold[1] = 1'b1;
      step(1500);
      asg_hold[1] = 1'b0;
      step(500);
      drain(32);
    end
    cfg_write(A_HIGH_WATER, 64'd8);

    // REBALANCE_CTRL beyond the table's limit reads back as written
    cfg_write(A_REBALANCE_CTRL, 64'h3F01);
    cfg_read(A_REBALANCE_CTRL);

    // DROPPED counts empty masks and wraps
    set_client_mask(31, 3'b000);
    wait_host_empty();
    client_pool = {31};
    gen_on = 1'b1;
    while (n_drops < 65536 + 40) step(100);
    gen_on = 1'b0;
    drain(32);
    check_quiet();
  endtask

  task automatic check_reset_values_ro();
    for (int k = 0; k < LINKS; k++) begin
      cfg_expect(A_BACKLOG + 16'(k), 64'd0);
      cfg_expect(A_IN_FLIGHT + 16'(k), 64'd0);
      cfg_expect(A_LINK_DELAY + 16'(k), 64'd0);
      cfg_expect(A_LINK_LOSS + 16'(k), 64'd0);
      cfg_expect(A_LIVE_RANGES + 16'(k), 64'd0);
    end
    cfg_expect(A_LINK_STATE, 64'd0);
    cfg_expect(A_DROPPED, 64'd0);
  endtask

  // ---------------------------------------------------------------------------------------------
  // Backlog creep: a MAC that reports less airtime per byte than the average that charged it
  // ---------------------------------------------------------------------------------------------

  // Each MSDU costs a fixed overhead plus a time per byte, so the averaged airtime per byte (a mean of ratios)
  // overstates long MSDUs, and the failed ones add loss to eff as well. Clients 0 to 11 are bound to one link
  // each, so every link keeps traffic whatever its backlog, and no link may empty after the start.
  task automatic test_creep();
    int cycles;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 30000;
    max_cycles = cycles + 100000;
    bring_up();
    cfg_write(A_LOSS_THRESHOLD, 64'd255);
    cfg_write(A_DELAY_THRESHOLD, 64'h3FFFF);
    for (int c = 0; c < 16; c++) set_client_mask(c, (c < 12) ? 3'b001 << (c / 4) : 3'b111);
    wait_host_empty();
    fast_macs();
    for (int k = 0; k < LINKS; k++) begin
      air_fixed[k] = 24 + 8 * k;
      air_apb[k] = 192 + 32 * k;
      fail_pct[k] = 4;
      svc_lat_lo[k] = 64;
      svc_lat_hi[k] = 128;
    end
    rotate = 1'b1;
    client_lo = 0;
    client_hi = 15;
    tid_hi = 7;
    burst_max = 3;
    len_lo = 64;
    len_hi = 1500;
    poll_addr = {A_BACKLOG, A_BACKLOG + 16'd1, A_BACKLOG + 16'd2, A_IN_FLIGHT, A_IN_FLIGHT + 16'd1, A_IN_FLIGHT + 16'd2};
    poll_period = 40;
    charge_bound_on = 1'b1;
    gen_on = 1'b1;
    step(1000);
    for (int i = 0; i < cycles; i++) begin
      step(1);
      for (int k = 0; k < LINKS; k++) begin
        if (in_flight[k] == 0) fail($sformatf("link %0d emptied, so its backlog restarted from 0", k));
      end
      if (i % 5000 == 4999)
        $display("creep: cycle %0d, backlogs %0d %0d %0d, bounds %0d %0d %0d", cyc, backlog_last[0], backlog_last[1],
                 backlog_last[2], charge_bound(0), charge_bound(1), charge_bound(2));
    end
    $display("creep: %0d descriptors, worst backlog %0d, largest excess over the bound %0d", n_desc,
             backlog_worst, backlog_excess);
    drain(64);
    check_quiet();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Move-outs of one pass against a MAC that gives up unsent MSDUs at once
  // ---------------------------------------------------------------------------------------------

  // Seventeen ranges of six MSDUs wait on link 0, so a pass loads sixteen. The MAC takes every record at once,
  // sends one MSDU every 40 to 60 cycles, and a move-out takes the range's unsent MSDUs off its queue when it
  // arrives, while their moved completions and the move-end still come at the move-out's place. Every move-out
  // that reaches the MAC before the MAC reaches its range finds MSDUs to give up. Links 1 and 2 send at the pace
  // of their charges, so the moved MSDUs' delay samples show the move-in stamp's bias.
  task automatic test_moveout_pass();
    int found;
    string counts;
    logic [63:0] v;
    max_cycles = 150000;
    bring_up();
    cfg_write(A_LOSS_THRESHOLD, 64'd0);
    cfg_write(A_DELAY_THRESHOLD, 64'h1FFFF);
    for (int c = 0; c < 8; c++) set_client_mask(c, 3'b001);
    wait_host_empty();
    fast_macs();
    svc_stop[0] = 1'b1;
    step(20);
    for (int r = 0; r < 17; r++) begin
      for (int j = 0; j < 6; j++) push_descriptor(r % 8, 4 * (r / 8) + j % 2 * 0, 16 + 4 * j + r);
    end
    wait_host_empty();
    step(40);
    for (int c = 0; c < 8; c++) set_client_mask(c, 3'b111);
    wait_host_empty();
    step(20);
    for (int k = 1; k < LINKS; k++) begin
      paced[k] = 1'b1;
      svc_window[k] = 4096;
    end
    bias_check_on = 1'b1;
    bias_links = 3'b110;
    poll_addr = {A_LINK_DELAY + 16'd1, A_LINK_DELAY + 16'd2, A_BACKLOG + 16'd1, A_BACKLOG + 16'd2, A_LINK_STATE};
    poll_period = 50;

    degrade_link(0);
    while (pass_moveends[0] < 16 && cyc - trigger_cyc[0] < 60000) step(10);
    step(100);
    found = 0;
    counts = "";
    for (int i = 0; i < pass_moveends[0] && i < 64; i++) begin
      counts = {counts, $sformatf(" %0d", moveend_counts[0][i])};
      if (moveend_counts[0][i] > 0) found++;
    end
    $display("pass on link 0: %0d move-outs, %0d move-ends, %0d found unsent MSDUs; moved counts:%s", n_moveouts,
             pass_moveends[0], found, counts);
    if (n_moveouts != 16) fail($sformatf("the pass on link 0 issued %0d move-outs, expected 16", n_moveouts));
    if (found != 16) fail($sformatf("only %0d of the pass's 16 move-outs found unsent MSDUs", found));
    drain(64);
    for (int k = 1; k < LINKS; k++) begin
      read_now(A_LINK_DELAY + 16'(k), v);
      $display("LINK_DELAY[%0d] = %0d after the pass", k, longint'(signed'(v)));
    end
    check_quiet();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Drains by share of the backlog: bursts of short and long MSDUs on one link
  // ---------------------------------------------------------------------------------------------

  // One client on link 0, one MSDU every 6 cycles, in bursts of forty 64-byte and forty 1500-byte MSDUs. The MAC
  // takes 30 units plus 0.25 units a byte and completes 40 cycles after it starts, so a short MSDU samples an apb
  // of 736 and a long one 276, and each burst moves the word most of the way. A long MSDU priced just after short
  // ones completes after the long ones ahead have lowered the word, which is where a drain taken from the word at
  // the completion loses count. The backlog is read at the end of every burst.
  task automatic test_backlog_bursts();
    int unsigned ids [60];
    longint charges [60];
    longint bytes [60];
    longint backlog [60];
    longint bound;
    max_cycles = 40000;
    bring_up();
    cfg_write(A_LOSS_THRESHOLD, 64'd255);
    cfg_write(A_DELAY_THRESHOLD, 64'h3FFFF);
    cfg_write(A_AVG_WEIGHTS, 64'h444);
    set_client_mask(0, 3'b001);
    wait_host_empty();
    air_fixed[0] = 30;
    air_apb[0] = 256;
    mac_cap[0] = 100000;
    svc_window[0] = 8;
    svc_gap_lo[0] = 0;
    svc_gap_hi[0] = 0;
    svc_lat_lo[0] = 40;
    svc_lat_hi[0] = 40;
    step(20);

    for (int b = 0; b < 60; b++) begin
      for (int i = 0; i < 40; i++) begin
        push_descriptor(0, 0, (b % 2 == 0) ? 64 : 1500);
        step(6);
        if (i == 39) begin
          read_ids++;
          ids[b] = read_ids;
          charges[b] = flight_charge[0];
          bytes[b] = flight_bytes[0];
          push_packet(pack_config(2'b10, A_BACKLOG, {$urandom, $urandom}), 1'b0, 64'd0, ids[b]);
        end
        if (b > 0 && in_flight[0] == 0) fail("link 0 emptied, so its backlog restarted from 0");
      end
    end
    step(40);
    for (int b = 0; b < 60; b++) begin
      if (!read_values.exists(ids[b])) begin
        fail($sformatf("no response to the read of BACKLOG[0] after burst %0d", b + 1));
        return;
      end
      backlog[b] = longint'(read_values[ids[b]]);
      read_values.delete(ids[b]);
    end

    // At a burst end every MSDU in flight has the burst's length. The share rule holds B/Y at a mean of the prices
    // per byte of the MSDUs priced so far, weighted toward the last twenty of the burst (each assignment takes
    // about a tenth). The earlier burst keeps under 1% of the weight at the end of a long burst and about 7% at
    // the end of a short one, where its price is the lower. Over those twenty the eff moves 1/16 of its distance
    // to 276 or 736 a completion, so their mean is within a tenth of the nine in flight. A quarter and 64 units
    // on top cover the rate's lag of up to 20 cycles and the bench's view, which may count one MSDU more.
    for (int b = 0; b < 60; b++) begin
      bound = charges[b] + charges[b] / 4 + 64;
      if (b % 10 == 9 || b >= 60 - 2)
        $display("backlog_bursts: burst %0d (%0d bytes): BACKLOG[0] %0d, charges in flight %0d, %0d bytes in flight",
                 b + 1, (b % 2 == 0) ? 64 : 1500, backlog[b], charges[b], bytes[b]);
      if (backlog[b] > bound)
        fail($sformatf("BACKLOG[0] reads %0d after burst %0d, above the %0d units of charges in flight by more than a quarter and 64",
                       backlog[b], b + 1, charges[b]));
    end

    // The traffic repeats every two bursts, so with no build-up the backlog after bursts 19 to 60 stays within one
    // MSDU's charge at eff 736 (46 and 1078 units) of its value after bursts 9 and 10
    for (int b = 18; b < 60; b++) begin
      if (backlog[b] > backlog[8 + b % 2] + ((b % 2 == 0) ? 46 : 1078))
        fail($sformatf("BACKLOG[0] grows: %0d after burst %0d against %0d after burst %0d", backlog[b], b + 1,
                       backlog[8 + b % 2], 9 + b % 2));
    end
    drain(64);
    check_quiet();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Drains by share of the backlog: MSDUs moved between links of different airtime per byte
  // ---------------------------------------------------------------------------------------------

  // Client 1's word is trained to eff 2033 on one of links 0 and 2 and to eff 128 on the other (2.0 and 0.125
  // units a byte). Link 1 holds ten 8000-byte MSDUs of client 8, 20,000 units that are really queued. Link 2
  // carries one 400-byte MSDU of client 2 every 20 cycles with a MAC latency of 60, so it never empties. Link 0
  // holds sixteen ranges of four 1500-byte MSDUs of client 1 and one MSDU of client 30; its first MSDU fails and
  // its pass moves the other 63 to link 2. Each moved MSDU takes its share of link 0's backlog off link 0 and is
  // charged on link 2 at link 2's own drain rate.
  bit stream_on;

  task automatic client_2_stream();
    while (stream_on) begin
      push_descriptor(2, 0, 400);
      step(20);
    end
  endtask

  task automatic moved_backlog(bit reverse);
    logic [63:0] v;
    logic [31:0] handle;
    longint bound;
    int eff_source;
    int eff_dest;
    max_cycles = 60000;
    bring_up();
    cfg_write(A_LOSS_THRESHOLD, 64'd255);
    cfg_write(A_DELAY_THRESHOLD, 64'h3FFFF);
    set_client_mask(1, 3'b001);
    wait_host_empty();
    fast_macs();
    air_apb[0] = reverse ? 128 : 2048;
    air_apb[2] = reverse ? 2048 : 128;
    eff_source = reverse ? 128 : 2033;
    eff_dest = reverse ? 2033 : 128;

    // 120 MSDUs of 1024 bytes to each link bring apb to 2033 (the shift leaves 15 below 2048) and to 128
    for (int k = 0; k < 3; k += 2) begin
      set_client_mask(1, 3'b001 << k);
      for (int i = 0; i < 120; i++) begin
        push_descriptor(1, 0, 1024);
        step(8);
      end
      drain(32);
    end
    read_now(A_STATS + 16'(4 * 1 + 1), v);
    if (v[57:42] != 16'(eff_source)) fail($sformatf("client 1 has eff %0d on link 0, expected %0d", v[57:42], eff_source));
    read_now(A_STATS + 16'(256 + 4 * 1 + 1), v);
    if (v[57:42] != 16'(eff_dest)) fail($sformatf("client 1 has eff %0d on link 2, expected %0d", v[57:42], eff_dest));

    // Link 1: 20,000 units held
    set_client_mask(8, 3'b010);
    set_client_mask(2, 3'b100);
    set_client_mask(30, 3'b001);
    set_client_mask(1, 3'b001);
    set_client_mask(9, 3'b110);
    wait_host_empty();
    svc_stop[1] = 1'b1;
    for (int i = 0; i < 10; i++) push_descriptor(8, 0, 8000);

    // Link 0: sixteen ranges of four, then client 30
    svc_stop[0] = 1'b1;
    for (int r = 0; r < 16; r++) begin
      seq_next[1][0] = seq_next[1][0] + 12'd5;
      for (int i = 0; i < 4; i++) push_descriptor(1, 0, 1500);
    end
    push_descriptor(30, 0, 100);
    wait_host_empty();

    // Link 2: the stream of client 2
    mac_cap[2] = 100000;
    svc_window[2] = 64;
    svc_lat_lo[2] = 60;
    svc_lat_hi[2] = 60;
    stream_on = 1'b1;
    fork
      client_2_stream();
    join_none
    step(400);
    expect_in_range("BACKLOG[1]", A_BACKLOG + 16'd1, 20000, 20000);

    // Link 0 degrades on its first MSDU, and the pass moves the other 63 to link 2
    charge_bound_on = 1'b1;
    backlog_floor_on = 3'b100;
    poll_addr = {A_BACKLOG + 16'd2, A_IN_FLIGHT + 16'd2, A_BACKLOG, A_BACKLOG + 16'd2, A_BACKLOG + 16'd1};
    poll_period = 6;
    set_client_mask(1, 3'b101);
    cfg_write(A_LOSS_THRESHOLD, 64'd0);
    wait_host_empty();
    fail_force[0] = 1;
    svc_budget[0] = 1;
    svc_stop[0] = 1'b0;
    while (n_moveouts < 16 && cyc - test_start < 40000) step(1);
    if (n_moveouts != 16) fail($sformatf("the pass on link 0 issued %0d move-outs, expected 16", n_moveouts));
    svc_budget[0] = -1;
    while (moved_completed[2] < 63 && cyc - test_start < 50000) step(1);
    $display("backlog_moves%s: %0d MSDUs moved, %0d completed on link 2 by cycle %0d", reverse ? " (reverse)" : "",
             n_moved_msdus, moved_completed[2], cyc);
    if (n_moved_msdus != 63 || moved_completed[2] != 63)
      fail($sformatf("%0d MSDUs moved and %0d completed on link 2, expected 63", n_moved_msdus, moved_completed[2]));

    // Every moved MSDU has completed on link 2. Each read of its backlog is held to the bench's bound, its bytes
    // in flight at the highest price per byte that the link has taken. Whatever the moved MSDUs leave above client
    // 2's charges is shared by client 2's 1600 bytes in flight, and each of its completions takes a quarter of it,
    // so after ten (200 cycles) less than 6% is left and the backlog is within a quarter and 64 units of the
    // charges in flight.
    step(20);
    for (int i = 0; i < 6; i++) begin
      read_now(A_BACKLOG + 16'd2, v);
      bound = charge_peak(2);
      $display("backlog_moves%s: BACKLOG[2] %0d, %0d bytes in flight, charges in flight %0d (largest in 64 cycles %0d)",
               reverse ? " (reverse)" : "", v, flight_bytes[2], flight_charge[2], bound);
      if (i >= 4 && longint'(v) > bound + bound / 4 + 64)
        fail($sformatf("BACKLOG[2] reads %0d %0d cycles after the last moved MSDU, above the %0d units of charges in flight",
                       v, 20 + 40 * i, bound));
      step(40);
    end
    handle = push_probe(9, 1000);
    wait_host_empty();
    step(40);
    expect_link("client 9 with 20,000 units queued on link 1", handle, 2);
    poll_period = 0;
    stream_on = 1'b0;
    backlog_floor_on = 3'b000;
    step(100);
    drain(64);
    check_quiet();
  endtask

  task automatic test_backlog_moves();
    moved_backlog(1'b0);
  endtask

  task automatic test_backlog_moves_back();
    moved_backlog(1'b1);
  endtask

  // ---------------------------------------------------------------------------------------------
  // rst_n falling inside a clk period with traffic on every port
  // ---------------------------------------------------------------------------------------------

  // Streams and completions are held for 40 cycles and let go together, so that for a few cycles a record waits
  // on every assignment stream, a completion on every completion stream and a descriptor on the host stream, each
  // taken at every edge. rst_n then falls at a chosen time after one such edge, and no port may take a transfer at
  // the next edge, the first at which rst_n is low.
  task automatic reset_inside_cycle(longint offset_ps, int cycles);
    bit found;
    longint edges;
    found = 1'b0;
    for (int attempt = 0; attempt < 20 && !found; attempt++) begin
      for (int k = 0; k < LINKS; k++) begin
        asg_hold[k] = 1'b1;
        cpl_hold[k] = 1'b1;
      end
      step(40);
      for (int k = 0; k < LINKS; k++) begin
        asg_hold[k] = 1'b0;
        cpl_hold[k] = 1'b0;
      end
      for (int i = 0; i < 16 && !found; i++) begin
        @(posedge clk);
        #(0.001);
        found = edge_traffic;
      end
    end
    if (!found) begin
      fail("no clk edge with a transfer on every port");
      return;
    end
    edges = reset_edges;
    #(real'(offset_ps - 1) / 1000.0);
    rst_n <= 1'b0;
    rst_hold = cycles;
    step(2);
    gen_on = 1'b0;
    host_flush();
    $display("reset_edges: rst_n fell %0d ps after a clk edge with traffic on every port", offset_ps);
    if (reset_edges == edges) fail("no clk edge sampled with rst_n low");
    if (!reset_entry_inputs) fail("the inputs of a port fell before the first clk edge of the reset");
    step(cycles);
    wait_ready();
    check_reset_values();
  endtask

  task automatic test_reset_edges();
    longint offsets [7] = '{50, 250, 500, 554, 700, 900, 1050};
    max_cycles = 60000;
    bring_up();
    fast_macs();
    foreach (offsets[i]) begin
      len_lo = 64;
      len_hi = 200;
      gen_pct = 100;
      host_pct = 100;
      gen_on = 1'b1;
      step(200);
      reset_inside_cycle(offsets[i], 4 + i % 3);
    end
    gen_on = 1'b1;
    step(500);
    drain(64);
    check_quiet();
  endtask

  // ---------------------------------------------------------------------------------------------
  // A pass on a link whose 255 tags are all live
  // ---------------------------------------------------------------------------------------------

  // Link 0 holds tags 6 to 254 and 0 to 4 behind live tag 5, whose MSDU has failed, and an untracked open range,
  // so the next free tag is the oldest live one. Tags 0 to 4 have been allocated twice since reset.
  task automatic fill_window();
    bring_up();
    cfg_write(A_LOSS_THRESHOLD, 64'd255);
    cfg_write(A_DELAY_THRESHOLD, 64'h3FFFF);
    for (int c = 0; c < 32; c++) set_client_mask(c, 3'b001);
    wait_host_empty();
    fast_macs();
    mac_cap[0] = 100000;

    // Tags 0 to 5; five delivered and the sixth failed retire tags 0 to 4
    svc_stop[0] = 1'b1;
    for (int i = 0; i < 6; i++) push_descriptor(i, 0, 100);
    wait_host_empty();
    step(20);
    svc_budget[0] = 5;
    svc_stop[0] = 1'b0;
    while (n_completed < 5) step(1);
    fail_force[0] = 1;
    svc_budget[0] = 1;
    while (n_completed < 6) step(1);
    step(20);
    cfg_expect(A_LIVE_RANGES, 64'd1);

    // 254 ranges of 100 bytes held, tags 6 to 254 and 0 to 4, then an untracked open range
    for (int i = 0; i < 254; i++) begin
      seq_next[i % 32][0] = 12'(1000 + 2 * i);
      push_descriptor(i % 32, 0, 100);
    end
    push_descriptor(7, 0, 100);
    wait_host_empty();
    step(20);
    cfg_expect(A_LIVE_RANGES, 64'd255);
    if (n_tag255 != 1) fail($sformatf("%0d assignments with tag 255, expected the last one alone", n_tag255));
  endtask

  // A pass with every link allowed and the given limit; returns the move-out tags in order
  task automatic full_window_pass(int limit, int count, output string tags);
    for (int c = 0; c < 32; c++) set_client_mask(c, 3'b111);
    cfg_write(A_REBALANCE_CTRL, 64'(limit << 8 | 1));
    cfg_write(A_LOSS_THRESHOLD, 64'd0);
    wait_host_empty();
    while (n_moveouts < count && cyc - test_start < 50000) step(1);
    step(200);
    tags = "";
    for (int i = 0; i < moveout_log_count[0] && i < 64; i++) tags = {tags, $sformatf(" %0d", moveout_log[0][i])};
  endtask

  // No mark is held after reset, so the pass starts at the oldest live tag 5 and loads tags 5
  // to 12, and tag 5's move-out is the oldest blocked range. MAC 0 gives up the MSDUs of tags 6 to 12 and delivers
  // the next one, of tag 13. Nothing may retire while tag 5's move-out is unanswered, so LIVE_RANGES stays 255 and
  // a new range stays untracked.
  task automatic test_wrapped_pass();
    logic [63:0] v;
    logic [31:0] handle;
    string tags;
    max_cycles = 60000;
    fill_window();
    full_window_pass(8, 8, tags);
    $display("wrapped_pass: move-outs of tags%s", tags);
    if (moveout_log_count[0] != 8) fail($sformatf("the pass wrote %0d move-outs, expected 8", moveout_log_count[0]));
    for (int i = 0; i < 8 && i < moveout_log_count[0]; i++) begin
      if (moveout_log[0][i] != 8'(5 + i))
        fail($sformatf("move-out %0d of the pass names tag %0d, expected tag %0d", i, moveout_log[0][i], 5 + i));
    end

    svc_budget[0] = 1;
    while (n_completed < 7) step(1);
    step(20);
    read_now(A_LIVE_RANGES, v);
    $display("wrapped_pass: LIVE_RANGES[0] %0d after the MSDU of tag 13, with tag 5's move-out unanswered", v);
    if (v != 64'd255) fail($sformatf("LIVE_RANGES[0] reads %0d while tag 5's move-out is unanswered, expected 255", v));
    set_client_mask(31, 3'b001);
    handle = push_probe(31, 100);
    wait_host_empty();
    step(20);
    if (n_tag255 != 2) fail("a new range on link 0 got a tag while tag 5's move-out is unanswered");

    // MAC 0 sends the rest and answers the move-outs
    svc_budget[0] = -1;
    drain(64);
    check_quiet();
  endtask

  // Link 0 holds nine ranges of two MSDUs, tags 0 to 8, the last open. The first MSDU fails, so a pass with a limit
  // of 8 loads tags 0 to 7, while MAC 0 has already started every MSDU of tags 0 to 3 and none after. Their
  // completions meet tag 0's unanswered move-out and retire nothing, and their move-ends report no moved MSDU. The
  // oldest blocked range is then tag 4, four positions after the oldest live tag, and tag 4's moved completions
  // must retire tags 0 to 3.
  task automatic test_retire_stop();
    logic [63:0] v;
    string counts;
    max_cycles = 40000;
    bring_up();
    cfg_write(A_LOSS_THRESHOLD, 64'd0);
    cfg_write(A_DELAY_THRESHOLD, 64'h1FFFF);
    cfg_write(A_REBALANCE_CTRL, 64'(8 << 8 | 1));
    for (int c = 0; c < 9; c++) set_client_mask(c, 3'b001);
    wait_host_empty();
    fast_macs();
    svc_stop[0] = 1'b1;
    step(20);
    for (int r = 0; r < 9; r++) begin
      for (int j = 0; j < 2; j++) push_descriptor(r, 0, 100);
    end
    wait_host_empty();
    step(40);
    cfg_expect(A_LIVE_RANGES, 64'd9);
    for (int c = 0; c < 9; c++) set_client_mask(c, 3'b111);
    wait_host_empty();
    step(20);

    // The failed MSDU degrades the link, and the seven behind it complete long after the move-outs
    fail_force[0] = 1;
    svc_lat_lo[0] = 4;
    svc_lat_hi[0] = 4;
    svc_budget[0] = 1;
    svc_stop[0] = 1'b0;
    while (svc_budget[0] != 0) step(1);
    svc_lat_lo[0] = 300;
    svc_lat_hi[0] = 300;
    svc_budget[0] = 7;
    while (n_moveouts < 8 && cyc - test_start < 20000) step(1);
    if (n_moveouts != 8) fail($sformatf("the pass on link 0 wrote %0d move-outs, expected 8", n_moveouts));
    for (int i = 0; i < 8 && i < moveout_log_count[0]; i++) begin
      if (moveout_log[0][i] != 8'(i))
        fail($sformatf("move-out %0d of the pass names tag %0d, expected tag %0d", i, moveout_log[0][i], i));
    end
    svc_budget[0] = -1;

    // Held after tag 2's move-end, so tag 3's move-end alone is taken before the read
    while (pass_moveends[0] < 3 && cyc - test_start < 20000) step(1);
    cpl_hold[0] = 1'b1;
    step(20);
    read_now(A_LIVE_RANGES, v);
    $display("retire_stop: LIVE_RANGES[0] %0d after the move-ends of tags 0 to 3", v);
    if (v != 64'd9) fail($sformatf("LIVE_RANGES[0] reads %0d before tag 4's moved completions, expected 9", v));

    // Held after tag 4's second moved completion, so its move-end alone follows
    cpl_hold[0] = 1'b0;
    while (n_moved_msdus < 2 && cyc - test_start < 20000) step(1);
    cpl_hold[0] = 1'b1;
    step(20);
    counts = "";
    for (int i = 0; i < pass_moveends[0] && i < 64; i++) counts = {counts, $sformatf(" %0d", moveend_counts[0][i])};
    $display("retire_stop: moved counts of the move-ends so far:%s", counts);
    if (pass_moveends[0] != 5 || n_moved_msdus != 2)
      fail($sformatf("%0d move-ends and %0d moved MSDUs taken, expected 5 and 2", pass_moveends[0], n_moved_msdus));
    for (int i = 0; i < 5 && i < pass_moveends[0]; i++) begin
      if (moveend_counts[0][i] != (i < 4 ? 0 : 2))
        fail($sformatf("the move-end of tag %0d reports %0d moved MSDUs, expected %0d", i, moveend_counts[0][i],
                       i < 4 ? 0 : 2));
    end
    read_now(A_LIVE_RANGES, v);
    $display("retire_stop: LIVE_RANGES[0] %0d after tag 4's moved completions", v);
    if (v != 64'd5)
      fail($sformatf("LIVE_RANGES[0] reads %0d after tag 4's moved completions, expected 5 (tags 4 to 8)", v));

    cpl_hold[0] = 1'b0;
    drain(64);
    check_quiet();
  endtask

  // Passes whose move-outs find no destination move the load mark along the full window until it stands at tag
  // 0, within reach of the newest tag 4. The next pass from the mark stops at the next free tag, which is the
  // oldest live tag 5, so it loads tags 0 to 4 and never walks on into ranges that earlier passes loaded. Its mark
  // is then ahead of every live range, so one more pass loads nothing.
  task automatic chain_pass(int limit);
    logic [63:0] v;
    int waited;
    cfg_write(A_REBALANCE_CTRL, 64'(limit << 8 | 1));
    cfg_write(A_LOSS_THRESHOLD, 64'd0);
    wait_host_empty();
    step(20);
    cfg_write(A_LOSS_THRESHOLD, 64'd255);
    waited = 0;
    do begin
      read_now(A_LINK_STATE, v);
      waited++;
      if (waited > 100) begin
        fail($sformatf("a pass on link 0 did not end (LINK_STATE 0x%0h)", v));
        return;
      end
    end while (v[8] || v[5:3] != 3'd0);
  endtask

  task automatic test_mark_wrap();
    string tags;
    max_cycles = 60000;
    fill_window();

    // Fifteen passes of 16 and one of 10 from the oldest tag 5 leave the mark at tag 0
    for (int p = 0; p < 16; p++) chain_pass(p < 15 ? 16 : 10);
    if (n_moveouts != 0) fail($sformatf("%0d move-outs written with no other link allowed", n_moveouts));

    full_window_pass(8, 5, tags);
    $display("mark_wrap: move-outs of tags%s", tags);
    if (moveout_log_count[0] != 5) fail($sformatf("the pass from the mark wrote %0d move-outs, expected 5", moveout_log_count[0]));
    for (int i = 0; i < 5 && i < moveout_log_count[0]; i++) begin
      if (moveout_log[0][i] != 8'(i))
        fail($sformatf("move-out %0d of the pass from the mark names tag %0d, expected tag %0d", i, moveout_log[0][i], i));
    end

    // MAC 0 sends the rest, failing each MSDU so that the link can degrade again, and answers the move-outs. Every
    // live range left has been loaded, so one more pass loads nothing.
    cfg_write(A_LOSS_THRESHOLD, 64'd255);
    fail_force[0] = 1000000;
    svc_budget[0] = -1;
    drain(64);
    moveout_log_count[0] = 0;
    cfg_write(A_LOSS_THRESHOLD, 64'd0);
    wait_host_empty();
    step(400);
    if (moveout_log_count[0] != 0)
      fail($sformatf("a pass with every live range loaded before wrote %0d move-outs, the first naming tag %0d",
                     moveout_log_count[0], moveout_log[0][0]));
    fail_force[0] = 0;
    drain(64);
    check_quiet();
  endtask

  // Link 0's last seven ranges, tags 248 to 254, stay live behind an untracked open range, so the next free tag 0
  // is not allocated. A pass whose move-outs find no destination loads the seven and stops at tag 0, ahead of every
  // live range. A second pass, with every link allowed, then has nothing to load. Once tags 0 and 1 are allocated
  // the mark is held at tag 0, and a third pass loads tag 0 alone, before the open range.
  task automatic mark_pass(int limit);
    logic [63:0] v;
    int waited;
    cfg_write(A_REBALANCE_CTRL, 64'(limit << 8 | 1));
    cfg_write(A_LOSS_THRESHOLD, 64'd0);
    wait_host_empty();
    step(300);
    cfg_write(A_LOSS_THRESHOLD, 64'd255);
    waited = 0;
    do begin
      read_now(A_LINK_STATE, v);
      waited++;
      if (waited > 100) begin
        fail($sformatf("a pass on link 0 did not end (LINK_STATE 0x%0h)", v));
        return;
      end
    end while (v[8] || v[5:3] != 3'd0);
  endtask

  task automatic test_mark_ahead();
    max_cycles = 60000;
    bring_up();
    cfg_write(A_LOSS_THRESHOLD, 64'd255);
    cfg_write(A_DELAY_THRESHOLD, 64'h3FFFF);
    for (int c = 0; c < 32; c++) set_client_mask(c, 3'b001);
    wait_host_empty();
    fast_macs();
    mac_cap[0] = 100000;

    // Tags 0 to 254 and an untracked open range; the MSDUs of tags 0 to 248 complete, the last as failed
    svc_stop[0] = 1'b1;
    for (int i = 0; i < 255; i++) begin
      seq_next[i % 32][0] = 12'(1000 + 2 * i);
      push_descriptor(i % 32, 0, 100);
    end
    push_descriptor(7, 0, 100);
    wait_host_empty();
    step(20);
    svc_budget[0] = 248;
    svc_stop[0] = 1'b0;
    while (n_completed < 248) step(1);
    fail_force[0] = 1;
    svc_budget[0] = 1;
    while (n_completed < 249) step(1);
    step(20);
    cfg_expect(A_LIVE_RANGES, 64'd7);

    mark_pass(16);
    if (n_moveouts != 0) fail($sformatf("%0d move-outs written with no other link allowed", n_moveouts));
    for (int c = 0; c < 32; c++) set_client_mask(c, 3'b111);
    mark_pass(16);
    $display("mark_ahead: the pass with the mark ahead of every live range wrote %0d move-outs", moveout_log_count[0]);
    if (moveout_log_count[0] != 0)
      fail($sformatf("a pass with every live range loaded before wrote %0d move-outs, the first naming tag %0d",
                     moveout_log_count[0], moveout_log[0][0]));

    // Tags 0 and 1 allocated, 1 open
    set_client_mask(20, 3'b001);
    set_client_mask(21, 3'b001);
    push_descriptor(20, 0, 100);
    push_descriptor(21, 0, 100);
    wait_host_empty();
    set_client_mask(20, 3'b111);
    set_client_mask(21, 3'b111);
    mark_pass(16);
    $display("mark_ahead: the pass from the mark held at tag 0 wrote %0d move-outs, the first naming tag %0d",
             moveout_log_count[0], moveout_log_count[0] > 0 ? int'(moveout_log[0][0]) : -1);
    if (moveout_log_count[0] != 1 || moveout_log[0][0] != 8'd0)
      fail($sformatf("the pass from the mark held at tag 0 wrote %0d move-outs, the first naming tag %0d, expected tag 0 alone",
                     moveout_log_count[0], moveout_log[0][0]));
    svc_budget[0] = -1;
    drain(64);
    check_quiet();
  endtask

  // ---------------------------------------------------------------------------------------------
  // Passes on a full link that meet a range write
  // ---------------------------------------------------------------------------------------------

  // Link 0 holds tag 0, whose MSDU has failed, and a one-MSDU range in each of the next tags, the last one open.
  // With the default 254 ranges all 255 tags are live and the next free tag is the oldest one. No mark is kept since
  // no pass has run. TID 1 of client 0 stays on link 0 alone, and every MAC completes an MSDU in the cycle after it
  // starts it.
  task automatic failed_window(int limit, int ranges = 254);
    logic [63:0] v;
    bring_up();
    cfg_write(A_LOSS_THRESHOLD, 64'd255);
    cfg_write(A_DELAY_THRESHOLD, 64'h3FFFF);
    cfg_write(A_REBALANCE_CTRL, 64'(limit << 8 | 1));
    for (int c = 0; c < 32; c++) set_client_mask(c, 3'b001);
    wait_host_empty();
    fast_macs();
    for (int k = 0; k < LINKS; k++) begin
      svc_lat_lo[k] = 1;
      svc_lat_hi[k] = 1;
    end

    // Tag 0 fails
    svc_stop[0] = 1'b1;
    push_descriptor(0, 0, 100);
    wait_host_empty();
    step(20);
    fail_force[0] = 1;
    svc_budget[0] = 1;
    svc_stop[0] = 1'b0;
    while (n_completed < 1) step(1);
    svc_stop[0] = 1'b1;
    svc_budget[0] = -1;
    step(20);
    cfg_expect(A_LIVE_RANGES, 64'd1);
    read_now(A_LINK_LOSS, v);
    if (v == 64'd0) fail("LINK_LOSS[0] reads 0 after a failed MSDU");

    // One range a tag from tag 1
    for (int i = 0; i < ranges; i++) begin
      seq_next[1 + i % 31][0] = 12'(1000 + 2 * i);
      push_descriptor(1 + i % 31, 0, 100);
    end
    wait_host_empty();
    step(20);
    cfg_expect(A_LIVE_RANGES, 64'(ranges + 1));
    if (n_tag255 != 0 || open_tag[0] != 8'(ranges))
      fail($sformatf("link 0's open range has tag %0d after %0d untracked ranges, expected tag %0d and none",
                     open_tag[0], n_tag255, ranges));
    for (int c = 0; c < 32; c++) set_mask(c, 0, 3'b111);
    wait_host_empty();
    step(20);
  endtask

  // Cycle in which a handle's assignment leaves, polled every cycle
  task automatic wait_assignment(logic [31:0] handle, output longint cycle);
    int waited;
    waited = 0;
    cycle = -1;
    while (!(desc_tab.exists(handle) && desc_tab[handle].state == ST_ASSIGNED)) begin
      step(1);
      waited++;
      if (waited > 400) begin
        fail($sformatf("handle 0x%08h got no assignment", handle));
        return;
      end
    end
    cycle = cyc;
  endtask

  // Move-outs on link 0 over the next 400 cycles and the cycle in which the first leaves
  task automatic watch_moveouts(output longint first, output string tags);
    first = -1;
    for (int i = 0; i < 400; i++) begin
      step(1);
      if (first < 0 && moveout_log_count[0] > 0) first = cyc;
    end
    tags = "";
    for (int i = 0; i < moveout_log_count[0] && i < 64; i++) tags = {tags, $sformatf(" %0d", moveout_log[0][i])};
  endtask

  // The pass on link 0 becomes active in the cycle in which tag 1's completion is taken, so it starts at tag 0,
  // which retires at the end of the pass's first load cycle. While the pass loads tags 0 to 15, a descriptor of
  // client 0, TID 1 closes range 254 and takes tag 0 again. Tag 0's move-out then names a range that is no longer
  // live and blocks nothing, so tag 1 is the oldest blocked range, and the MSDU of tag 16 that MAC 0 delivers
  // before any move-out is answered must retire nothing.
  task automatic test_reused_tag();
    logic [63:0] v;
    logic [31:0] handle;
    host_packet_t p;
    longint hosts;
    longint write_taken;
    longint active;
    longint assigned;
    longint first_moveout;
    longint delivered;
    string tags;
    max_cycles = 60000;
    failed_window(16);

    // The write, three reads across the degraded edge and the descriptor, in consecutive cycles
    hosts = n_host;
    cfg_write(A_LOSS_THRESHOLD, 64'd0);
    cfg_expect(A_LINK_STATE, 64'h001);
    cfg_expect(A_LINK_STATE, 64'h009);
    cfg_expect(A_LINK_STATE, 64'h101);
    p = make_descriptor(5'd0, 4'd1, 14'd100);
    handle = p.data[31:0];
    host_q.push_back(p);
    while (n_host == hosts) step(1);
    write_taken = cyc;

    // The write taken in cycle h is admitted in h + 2, so the pass becomes active at the end of h + 5, and the
    // reads see LINK_STATE in h + 4 to h + 6. MAC 0 starts tag 1's MSDU at the end of h + 3, so that its
    // completion is taken in h + 5.
    active = write_taken + 5;
    step(2);
    svc_budget[0] = 1;
    svc_stop[0] = 1'b0;
    while (n_completed < 2 && cyc < active + 20) step(1);
    if (n_completed != 2 || last_cpl_cyc != active)
      fail($sformatf("tag 1's completion was taken in cycle %0d, expected cycle %0d", last_cpl_cyc, active));

    // Taken in h + 4, the descriptor reaches S6 in h + 11, after tag 0 retired at the end of h + 6
    wait_assignment(handle, assigned);
    $display("reused_tag: the descriptor of client 0, TID 1 left in cycle %0d with tag %0d, the pass became active in cycle %0d",
             assigned, open_tag[0], active);
    if (assigned != active + 7 || open_tag[0] != 8'd0)
      fail($sformatf("the descriptor of client 0, TID 1 left in cycle %0d with tag %0d, expected cycle %0d and tag 0",
                     assigned, open_tag[0], active + 7));

    // Reads of tags 0 to 15 from h + 6, with the one in h + 11 refused for the range write, so the last entry
    // loads at the end of h + 23 and the first move-out enters T in h + 24
    watch_moveouts(first_moveout, tags);
    $display("reused_tag: move-outs of tags%s, the first leaving in cycle %0d", tags, first_moveout);
    if (moveout_log_count[0] != 16) fail($sformatf("the pass wrote %0d move-outs, expected 16", moveout_log_count[0]));
    for (int i = 0; i < 16 && i < moveout_log_count[0]; i++) begin
      if (moveout_log[0][i] != 8'(i))
        fail($sformatf("move-out %0d of the pass names tag %0d, expected tag %0d", i, moveout_log[0][i], i));
    end
    if (first_moveout != active + 26)
      fail($sformatf("the first move-out left in cycle %0d, expected cycle %0d after one refused read", first_moveout,
                     active + 26));

    // MAC 0 gave up the MSDUs of tags 2 to 15 and delivers the one of tag 16, answering no move-out
    if (give_size[0] != 14) fail($sformatf("MAC 0 gave up %0d MSDUs, expected 14 (tags 2 to 15)", give_size[0]));
    svc_budget[0] = 1;
    delivered = cyc;
    while (n_completed < 3 && cyc < delivered + 100) step(1);
    if (n_completed != 3 || cpl_data[0][25:18] != 8'd16 || cpl_data[0][63:62] != CPL_DELIVERED)
      fail($sformatf("MAC 0's last completion has tag %0d and status %0d, expected tag 16 delivered", cpl_data[0][25:18],
                     cpl_data[0][63:62]));
    step(20);
    read_now(A_LIVE_RANGES, v);
    $display("reused_tag: LIVE_RANGES[0] %0d after the MSDU of tag 16, with tag 1's move-out unanswered", v);
    if (v != 64'd255)
      fail($sformatf("LIVE_RANGES[0] reads %0d after the MSDU of tag 16 while tag 1's move-out is unanswered, expected 255",
                     v));

    svc_budget[0] = -1;
    drain(64);
    check_quiet();
  endtask

  // A descriptor of client 0, TID 1 reaches S6 in the first load cycle of the pass on link 0 and closes range 254,
  // so the pass's first read, of tag 0, is refused. The refusal only delays the read, and the pass must still load
  // tags 0 to 7 and write their move-outs in order.
  task automatic test_refused_start();
    logic [31:0] handle;
    host_packet_t p;
    longint hosts;
    longint taken;
    longint assigned;
    longint first_moveout;
    string tags;
    max_cycles = 60000;
    failed_window(8);

    // The descriptor, the write and three reads across the degraded edge, in consecutive cycles
    hosts = n_host;
    p = make_descriptor(5'd0, 4'd1, 14'd100);
    handle = p.data[31:0];
    host_q.push_back(p);
    cfg_write(A_LOSS_THRESHOLD, 64'd0);
    cfg_expect(A_LINK_STATE, 64'h001);
    cfg_expect(A_LINK_STATE, 64'h009);
    cfg_expect(A_LINK_STATE, 64'h101);
    while (n_host == hosts) step(1);
    taken = cyc;

    // The descriptor taken in cycle h reaches S6 in h + 7. The write is admitted in h + 3, so the pass becomes
    // active at the end of h + 6 and h + 7 is its first load cycle, as the reads of LINK_STATE in h + 5 to h + 7
    // show. All 255 tags are live, so the descriptor opens an untracked range.
    wait_assignment(handle, assigned);
    $display("refused_start: the descriptor of client 0, TID 1 taken in cycle %0d left in cycle %0d with tag %0d", taken,
             assigned, open_tag[0]);
    if (assigned != taken + 8 || open_tag[0] != 8'd255)
      fail($sformatf("the descriptor of client 0, TID 1 left in cycle %0d with tag %0d, expected cycle %0d and tag 255",
                     assigned, open_tag[0], taken + 8));

    // Reads of tags 0 to 7 in h + 8 to h + 15, so the first move-out enters T in h + 17
    watch_moveouts(first_moveout, tags);
    $display("refused_start: move-outs of tags%s, the first leaving in cycle %0d", tags, first_moveout);
    if (moveout_log_count[0] != 8) fail($sformatf("the pass wrote %0d move-outs, expected 8", moveout_log_count[0]));
    for (int i = 0; i < 8 && i < moveout_log_count[0]; i++) begin
      if (moveout_log[0][i] != 8'(i))
        fail($sformatf("move-out %0d of the pass names tag %0d, expected tag %0d", i, moveout_log[0][i], i));
    end
    if (first_moveout != taken + 24)
      fail($sformatf("the first move-out left in cycle %0d, expected cycle %0d after one refused read", first_moveout,
                     taken + 24));

    svc_budget[0] = -1;
    drain(64);
    check_quiet();
  endtask

  // Link 0 holds tags 0 to 39, the last open. Tag 1's completion is taken as the pass on link 0 becomes active and
  // retires tag 0 at the end of the pass's first load cycle, in which a descriptor of client 0, TID 1 closes range
  // 39 at S6, so the first read, of tag 0, is refused. A completion retires only the tags older than its own, so
  // tag 1 stays live as the oldest. The refusal must only delay the pass, which then loads tags 1 to 8 and writes
  // their move-outs in order.
  task automatic test_retired_start();
    logic [63:0] v;
    logic [31:0] handle;
    host_packet_t p;
    longint hosts;
    longint taken;
    longint active;
    longint assigned;
    longint first_moveout;
    string tags;
    max_cycles = 60000;
    failed_window(8, 39);

    // The descriptor, the write and three reads across the degraded edge, in consecutive cycles
    hosts = n_host;
    p = make_descriptor(5'd0, 4'd1, 14'd100);
    handle = p.data[31:0];
    host_q.push_back(p);
    cfg_write(A_LOSS_THRESHOLD, 64'd0);
    cfg_expect(A_LINK_STATE, 64'h001);
    cfg_expect(A_LINK_STATE, 64'h009);
    cfg_expect(A_LINK_STATE, 64'h101);
    while (n_host == hosts) step(1);
    taken = cyc;
    step(1);
    if (n_host != hosts + 2) fail($sformatf("the write of LOSS_THRESHOLD was not taken in cycle %0d", taken + 1));

    // The descriptor taken in cycle h reaches S6 in h + 7. The write taken in h + 1 is admitted in h + 3, so the
    // pass becomes active at the end of h + 6, as the reads of LINK_STATE in h + 5 to h + 7 show. MAC 0 starts tag
    // 1's MSDU at the end of h + 4, so that its completion is taken in h + 6.
    active = taken + 6;
    step(2);
    svc_budget[0] = 1;
    svc_stop[0] = 1'b0;
    while (n_completed < 2 && cyc < active + 20) step(1);
    $display("retired_start: tag 1's completion taken in cycle %0d, the pass active at the end of cycle %0d",
             last_cpl_cyc, active);
    if (n_completed != 2 || last_cpl_cyc != active)
      fail($sformatf("tag 1's completion was taken in cycle %0d, expected cycle %0d", last_cpl_cyc, active));

    // The descriptor closes range 39 and opens range 40
    wait_assignment(handle, assigned);
    $display("retired_start: the descriptor of client 0, TID 1 taken in cycle %0d left in cycle %0d with tag %0d",
             taken, assigned, open_tag[0]);
    if (assigned != active + 2 || open_tag[0] != 8'd40)
      fail($sformatf("the descriptor of client 0, TID 1 left in cycle %0d with tag %0d, expected cycle %0d and tag 40",
                     assigned, open_tag[0], active + 2));

    // The read of tag 0 in h + 7 is refused, and reads of tags 1 to 8 follow in h + 8 to h + 15, so the first
    // move-out enters T in h + 17
    watch_moveouts(first_moveout, tags);
    $display("retired_start: move-outs of tags%s, the first leaving in cycle %0d", tags, first_moveout);
    if (moveout_log_count[0] != 8) fail($sformatf("the pass wrote %0d move-outs, expected 8", moveout_log_count[0]));
    for (int i = 0; i < 8 && i < moveout_log_count[0]; i++) begin
      if (moveout_log[0][i] != 8'(1 + i))
        fail($sformatf("move-out %0d of the pass names tag %0d, expected tag %0d", i, moveout_log[0][i], 1 + i));
    end
    if (first_moveout != active + 18)
      fail($sformatf("the first move-out left in cycle %0d, expected cycle %0d after one refused read", first_moveout,
                     active + 18));

    // Tag 1's MSDU was delivered, so MAC 0 gave up those of tags 2 to 8 alone
    if (give_size[0] != 7) fail($sformatf("MAC 0 gave up %0d MSDUs, expected 7 (tags 2 to 8)", give_size[0]));
    read_now(A_LIVE_RANGES, v);
    $display("retired_start: LIVE_RANGES[0] %0d with the move-outs unanswered", v);
    if (v != 64'd40)
      fail($sformatf("LIVE_RANGES[0] reads %0d with the move-outs unanswered, expected 40 (tags 1 to 40)", v));

    svc_budget[0] = -1;
    drain(64);
    check_quiet();
  endtask

  // ---------------------------------------------------------------------------------------------
  // A load mark whose tag has retired and been allocated again
  // ---------------------------------------------------------------------------------------------

  // Link s holds one-MSDU ranges of tags 0 to first - 1, the last one open, and the MSDUs of the first failed ones
  // complete, so the oldest live tag is failed - 1. Pass 1 loads limit ranges from there and leaves its mark held at
  // the open range's tag. That tag retires, tags wrap round, and ranges held from tag 3 on take it again. Pass 2
  // must start at the oldest live tag 3 and load limit ranges from there, so the held MSDU of tag 4 is moved.
  task automatic stale_mark(int link, int first, int failed, int limit);
    int first_client;
    int moved;
    int start;
    max_cycles = 80000;
    bring_up();
    cfg_write(A_LOSS_THRESHOLD, 64'd255);
    cfg_write(A_DELAY_THRESHOLD, 64'h3FFFF);
    cfg_write(A_REBALANCE_CTRL, 64'(limit << 8 | 1));
    first_client = 6;
    for (int c = first_client; c < first_client + 6; c++) set_client_mask(c, 3'b001 << link);
    wait_host_empty();
    fast_macs();
    mac_cap[link] = 100000;

    // Tags 0 to first - 1 held, the first failed ones completed
    svc_stop[link] = 1'b1;
    for (int i = 0; i < first; i++) push_descriptor(first_client + i % 6, 0, 50);
    wait_host_empty();
    step(20);
    fail_force[link] = failed;
    svc_budget[link] = failed;
    svc_stop[link] = 1'b0;
    while (n_completed < failed) step(1);
    step(20);
    cfg_expect(A_LIVE_RANGES + 16'(link), 64'(first - failed + 1));

    // Pass 1 from the oldest live tag, failed - 1
    for (int c = first_client; c < first_client + 6; c++) set_client_mask(c, 3'b111);
    cfg_write(A_LOSS_THRESHOLD, 64'd0);
    wait_host_empty();
    while (n_moveouts < limit && cyc - test_start < 40000) step(1);
    step(20);
    start = failed - 1;
    for (int i = 0; i < limit; i++) begin
      if (i >= moveout_log_count[link] || moveout_log[link][i] != 8'(start + i))
        fail($sformatf("pass 1 on link %0d: move-out %0d names tag %0d, expected tag %0d", link, i,
                       (i < moveout_log_count[link]) ? moveout_log[link][i] : -1, start + i));
    end
    svc_budget[link] = -1;
    drain(64);
    cfg_write(A_LOSS_THRESHOLD, 64'd255);
    for (int c = first_client; c < first_client + 6; c++) set_client_mask(c, 3'b001 << link);
    wait_host_empty();
    step(20);

    // Ranges up to tag 2 completed as they come, so the mark's tag retires and comes round again
    fail_force[link] = 1000000;
    for (int i = 0; i < 255 - first + 3; i++) begin
      push_descriptor(first_client + i % 6, 0, 50);
      while (host_q.size() > 8) step(1);
    end
    drain(64);
    fail_force[link] = 0;

    // Tags 3 to 40 held, the MSDU of tag 3 completed
    svc_stop[link] = 1'b1;
    for (int i = 0; i < 38; i++) push_descriptor(first_client + i % 6, 0, 50);
    wait_host_empty();
    step(20);
    svc_budget[link] = 1;
    svc_stop[link] = 1'b0;
    step(100);
    cfg_expect(A_LIVE_RANGES + 16'(link), 64'd38);

    // Pass 2
    moveout_log_count[link] = 0;
    for (int t = 0; t < 256; t++) moved_by_tag[link][t] = -1;
    for (int c = first_client; c < first_client + 6; c++) set_client_mask(c, 3'b111);
    cfg_write(A_LOSS_THRESHOLD, 64'd0);
    wait_host_empty();
    step(400);
    $display("stale_mark: pass 2 on link %0d wrote %0d move-outs, the first naming tag %0d", link, moveout_log_count[link],
             moveout_log_count[link] > 0 ? int'(moveout_log[link][0]) : -1);
    if (moveout_log_count[link] != limit)
      fail($sformatf("pass 2 on link %0d wrote %0d move-outs, expected %0d", link, moveout_log_count[link], limit));
    for (int i = 0; i < limit && i < moveout_log_count[link]; i++) begin
      if (moveout_log[link][i] != 8'(3 + i))
        fail($sformatf("pass 2 on link %0d: move-out %0d names tag %0d, expected tag %0d", link, i, moveout_log[link][i],
                       3 + i));
    end
    svc_budget[link] = -1;
    drain(64);
    moved = 0;
    for (int t = 4; t < 3 + limit; t++) if (moved_by_tag[link][t] == 1) moved++;
    $display("stale_mark: %0d of the %0d held ranges from tag 4 on gave up their MSDU", moved, limit - 1);
    if (moved != limit - 1) fail($sformatf("pass 2 moved the MSDUs of %0d of tags 4 to %0d", moved, 2 + limit));
    check_quiet();
  endtask

  task automatic test_stale_mark();
    stale_mark(1, 39, 23, 16);
  endtask

  task automatic test_stale_mark_small();
    stale_mark(2, 6, 1, 5);
  endtask
