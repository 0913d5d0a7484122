// Link-choice loop, stage S5
//
// Every cycle the loop ranks base[k] + C[k] over the three pairs of links in the kept compare module and
// picks the allowed link with the smallest prediction, the lower link on a tie. Both write-back values of
// each backlog, both next in-flight counts and every stamp are formed beside the compare, so the one-hot
// choice only drives the final muxes. The base is registered beside the backlog, already zero when
// IN_FLIGHT[k] is zero, and the drains of the three statistics units are summed a cycle ahead into D[k]. Each
// lane also counts its bytes in flight Y[k] for the drain rate, from the S6 assignment and the drained bytes,
// which are all registered, so that count stays off the choice.
module tse_loop (
  input             clk,
  input             rst_n_core,
  input      [17:0] now,

  input             s5_descriptor,
  input             s5_move_out,
  input      [2:0]  s5_mask,
  input      [2:0]  s5_last_used,
  input      [53:0] charge,
  input      [59:0] prediction,
  input      [2:0]  degraded,

  input      [2:0]  drain_own,
  input      [2:0]  drain_moved,
  input      [5:0]  drain_dest,
  input      [53:0] drain_amount,
  input      [53:0] drain_moved_amount,
  input      [41:0] drain_bytes,

  input             s6_descriptor,
  input      [13:0] s6_length,

  output     [2:0]  s5_choice,
  output reg        s6_valid,
  output reg [1:0]  s6_link,
  output reg [17:0] s6_stamp,
  output reg        s6_changed,

  output     [53:0] backlog,
  output     [47:0] in_flight,
  output     [47:0] in_flight_next,
  output     [89:0] bytes_sample
);

  function [17:0] clamp_backlog;
    input [20:0] value;
    begin
      if (value[20])
        clamp_backlog = 18'd0;
      else if (value[19:18] != 2'b00)
        clamp_backlog = 18'h3ffff;
      else
        clamp_backlog = value[17:0];
    end
  endfunction

  function [29:0] clamp_bytes;
    input [31:0] value;
    begin
      if (value[31])
        clamp_bytes = 30'd0;
      else if (value[30])
        clamp_bytes = 30'h3fffffff;
      else
        clamp_bytes = value[29:0];
    end
  endfunction

  function [15:0] saturate_count;
    input [17:0] value;
    begin
      if (value[17])
        saturate_count = 16'd0;
      else if (value[16])
        saturate_count = 16'hffff;
      else
        saturate_count = value[15:0];
    end
  endfunction

  wire [53:0] base;
  wire [53:0] stamp;

  genvar k;
  generate
    for (k = 0; k < 3; k = k + 1) begin : lane
      localparam [1:0] LINK = k;

      reg [17:0] backlog_q;
      reg [17:0] base_q;
      reg [15:0] count_q;
      reg [19:0] drain_q;
      reg [2:0]  count_change_q;

      wire [17:0] a = charge[18*k +: 18];

      assign base[18*k +: 18] = base_q;

      // Write-back values, base - D and base + A - D with one carry-save level. The adders of this cycle
      // stay modules of their own, because flat mapping turned them into ripple chains and used up the
      // margin of the loop.
      wire [20:0] base_wide = {3'b000, base[18*k +: 18]};
      wire [20:0] a_wide = {3'b000, a};
      wire [20:0] drain_inverted = ~{drain_q[19], drain_q};
      wire [20:0] charge_sum = base_wide ^ a_wide ^ drain_inverted;
      wire [20:0] charge_carry = (base_wide & a_wide) | (base_wide & drain_inverted) | (a_wide & drain_inverted);
      wire [20:0] plain_total;
      wire [20:0] charged_total;

      (* keep_hierarchy *)
      tse_prefix_adder #(
        .WIDTH (21)
      ) plain_add (
        .a        (base_wide),
        .b        (drain_inverted),
        .carry_in (1'b1),
        .sum      (plain_total)
      );

      (* keep_hierarchy *)
      tse_prefix_adder #(
        .WIDTH (21)
      ) charged_add (
        .a        (charge_sum),
        .b        ({charge_carry[19:0], 1'b0}),
        .carry_in (1'b1),
        .sum      (charged_total)
      );

      wire [17:0] plain_next = clamp_backlog(plain_total);
      wire [17:0] charged_next = clamp_backlog(charged_total);

      // Next in-flight counts, the new MSDU enters as the carry
      wire [17:0] count_wide = {2'b00, count_q};
      wire [17:0] count_change_wide = {{15{count_change_q[2]}}, count_change_q};
      wire [17:0] count_plain_total;
      wire [17:0] count_charged_total;

      (* keep_hierarchy *)
      tse_prefix_adder #(
        .WIDTH (18)
      ) count_plain_add (
        .a        (count_wide),
        .b        (count_change_wide),
        .carry_in (1'b0),
        .sum      (count_plain_total)
      );

      (* keep_hierarchy *)
      tse_prefix_adder #(
        .WIDTH (18)
      ) count_charged_add (
        .a        (count_wide),
        .b        (count_change_wide),
        .carry_in (s5_descriptor),
        .sum      (count_charged_total)
      );

      wire [15:0] count_plain = saturate_count(count_plain_total);
      wire [15:0] count_charged = saturate_count(count_charged_total);
      wire        idle_plain = count_plain == 16'd0;
      wire        idle_charged = count_charged == 16'd0;

      // Base of the next cycle, zero when nothing will be in flight
      wire [17:0] base_plain = plain_next & {18{~idle_plain}};
      wire [17:0] base_charged = charged_next & {18{~idle_charged}};

      // Stamp, now + base + A
      wire [17:0] stamp_sum = now ^ base[18*k +: 18] ^ a;
      wire [17:0] stamp_carry = (now & base[18*k +: 18]) | (now & a) | (base[18*k +: 18] & a);

      (* keep_hierarchy *)
      tse_prefix_adder #(
        .WIDTH (18)
      ) stamp_add (
        .a        (stamp_sum),
        .b        ({stamp_carry[16:0], 1'b0}),
        .carry_in (1'b0),
        .sum      (stamp[18*k +: 18])
      );

      always @(posedge clk) begin
        if (!rst_n_core) begin
          backlog_q <= 18'd0;
          base_q <= 18'd0;
          count_q <= 16'd0;
        end else if (s5_choice[k]) begin
          backlog_q <= charged_next;
          base_q <= base_charged;
          count_q <= count_charged;
        end else begin
          backlog_q <= plain_next;
          base_q <= base_plain;
          count_q <= count_plain;
        end
      end

      // Drain of the next cycle
      wire        into0 = drain_moved[0] & (drain_dest[1:0] == LINK);
      wire        into1 = drain_moved[1] & (drain_dest[3:2] == LINK);
      wire        into2 = drain_moved[2] & (drain_dest[5:4] == LINK);
      wire [19:0] own_drain = drain_own[k] ? {2'b00, drain_amount[18*k +: 18]} : 20'd0;
      wire [19:0] moved_in0 = into0 ? {2'b00, drain_moved_amount[17:0]} : 20'd0;
      wire [19:0] moved_in1 = into1 ? {2'b00, drain_moved_amount[35:18]} : 20'd0;
      wire [19:0] moved_in2 = into2 ? {2'b00, drain_moved_amount[53:36]} : 20'd0;

      always @(posedge clk) begin
        if (!rst_n_core) begin
          drain_q <= 20'd0;
          count_change_q <= 3'd0;
        end else begin
          drain_q <= own_drain - moved_in0 - moved_in1 - moved_in2;
          count_change_q <= {2'b00, into0} + {2'b00, into1} + {2'b00, into2} - {2'b00, drain_own[k]};
        end
      end

      // Bytes in flight
      // An assignment counts here at the end of its S6 cycle, one cycle after IN_FLIGHT, and the drained
      // bytes are summed a cycle ahead like D[k]. Only the other two links can move MSDUs onto this one.
      reg [29:0] bytes_q;
      reg [15:0] bytes_drain_q;

      wire [13:0] assigned = (s6_descriptor && s6_valid && (s6_link == LINK)) ? s6_length : 14'd0;
      wire [29:0] bytes_base = (count_q == 16'd0) ? 30'd0 : bytes_q;
      wire [31:0] bytes_total = {2'b00, bytes_base} + {18'd0, assigned} - {{16{bytes_drain_q[15]}}, bytes_drain_q};
      wire [29:0] bytes_next = clamp_bytes(bytes_total);

      wire [15:0] own_bytes = drain_own[k] ? {2'b00, drain_bytes[14*k +: 14]} : 16'd0;
      wire [15:0] moved_bytes0 = (into0 && (k != 0)) ? {2'b00, drain_bytes[13:0]} : 16'd0;
      wire [15:0] moved_bytes1 = (into1 && (k != 1)) ? {2'b00, drain_bytes[27:14]} : 16'd0;
      wire [15:0] moved_bytes2 = (into2 && (k != 2)) ? {2'b00, drain_bytes[41:28]} : 16'd0;

      always @(posedge clk) begin
        if (!rst_n_core) begin
          bytes_q <= 30'd0;
          bytes_drain_q <= 16'd0;
        end else begin
          bytes_q <= bytes_next;
          bytes_drain_q <= own_bytes - moved_bytes0 - moved_bytes1 - moved_bytes2;
        end
      end

      assign backlog[18*k +: 18] = backlog_q;
      assign in_flight[16*k +: 16] = count_q;
      assign in_flight_next[16*k +: 16] = s5_choice[k] ? count_charged : count_plain;
      // The drain rate samples Y with the S6 length that joins it in the same cycle, so that it counts the same
      // MSDUs as the backlog, which took that one at S5
      wire [30:0] bytes_with_assigned = {1'b0, bytes_q} + {17'd0, assigned};

      assign bytes_sample[30*k +: 30] = bytes_with_assigned[30] ? 30'h3fffffff : bytes_with_assigned[29:0];
    end
  endgenerate

  // Pairwise ranking
  wire lower01;
  wire lower02;
  wire lower12;

  tse_loop_compare compare (
    .base       (base),
    .prediction (prediction),
    .lower01    (lower01),
    .lower02    (lower02),
    .lower12    (lower12)
  );

  // One-hot choice
  wire [2:0] allowed = s5_mask & ~(degraded & {3{s5_move_out}});

  assign s5_choice[0] = allowed[0] & (~allowed[1] | lower01) & (~allowed[2] | lower02);
  assign s5_choice[1] = allowed[1] & (~allowed[0] | ~lower01) & (~allowed[2] | lower12);
  assign s5_choice[2] = allowed[2] & (~allowed[0] | ~lower02) & (~allowed[1] | ~lower12);

  // Slot result for S6
  always @(posedge clk) begin
    if (!rst_n_core) begin
      s6_valid <= 1'b0;
      s6_link <= 2'd0;
      s6_changed <= 1'b0;
    end else begin
      s6_valid <= allowed != 3'b000;
      s6_link <= {s5_choice[2], s5_choice[1]};
      s6_changed <= (s5_choice & s5_last_used) == 3'b000;
    end
  end

  always @(posedge clk) begin
    s6_stamp <= (stamp[17:0] & {18{s5_choice[0]}})
              | (stamp[35:18] & {18{s5_choice[1]}})
              | (stamp[53:36] & {18{s5_choice[2]}});
  end

endmodule
