// Statistics of one link: completions, statistics words, link averages and drains
//
// A completion taken in cycle t is decoded in t+1, where it drives the retire and move-end outputs, forms
// its delay sample and meets the fence. Its apb sample is divided out by t+9 while the rest waits in a delay
// line. The word is read from copy B in t+8, averaged in t+9 with forwarding from the three updates still in
// flight, given its new eff in t+10 and written to both copies at the end of t+11. Every delivered, failed or
// moved completion is charged its bytes at the link's drain rate as it stands in t+9, a moved one also at its
// destination's rate, multiplied out in t+10 and t+11, and the charges and bytes reach the loop in t+13.
module tse_stats (
  input             clk,
  input             rst_n_core,

  input             cpl_valid,
  output            cpl_ready,
  input      [63:0] cpl_data,
  input             engine_ready,

  input             init_active,
  input      [6:0]  init_addr,

  input             lookup_read,
  input      [6:0]  lookup_addr,
  output     [63:0] lookup_word,

  input      [17:0] now,
  input             tsf_seen,
  input      [15:0] in_flight_next,
  input      [15:0] drain_rate,
  input      [47:0] link_rates,

  input      [3:0]  weight_delay,
  input      [3:0]  weight_apb,
  input      [3:0]  weight_loss,
  input      [3:0]  weight_delay_last,
  input      [3:0]  weight_loss_last,
  input      [17:0] delay_threshold,
  input      [7:0]  loss_threshold,

  output            ret_valid,
  output     [7:0]  ret_tag,
  output            me_valid,
  output     [4:0]  me_client,
  output     [3:0]  me_tid,
  output     [11:0] me_first,
  output     [13:0] me_count,
  output     [1:0]  me_dest,

  output reg        drain_own,
  output reg        drain_moved,
  output reg [1:0]  drain_dest,
  output reg [17:0] drain_amount,
  output reg [17:0] drain_moved_amount,
  output reg [13:0] drain_bytes,

  output reg [17:0] link_delay,
  output reg [7:0]  link_loss,
  output reg        degraded
);

  // delay 0, apb 256, loss 0, eff 256
  localparam [63:0] RESET_WORD = {6'd0, 16'd256, 8'd0, 16'd256, 18'd0};

  // Completion register, cycle t+1
  reg        taken;
  reg [63:0] completion;

  assign cpl_ready = engine_ready;

  always @(posedge clk) begin
    if (!rst_n_core)
      taken <= 1'b0;
    else
      taken <= cpl_valid & cpl_ready;
    completion <= cpl_data;
  end

  wire [1:0]  status = completion[63:62];
  wire [17:0] stamp = completion[17:0];
  wire [7:0]  tag = completion[25:18];
  wire [3:0]  tid = completion[29:26];
  wire [4:0]  client = completion[34:30];
  wire [13:0] bytes = completion[48:35];
  wire [12:0] airtime = completion[61:49];

  wire delivered = taken & (status == 2'b00);
  wire failed = taken & (status == 2'b01);
  wire moved = taken & (status == 2'b10);
  wire move_end = taken & (status == 2'b11);

  // Access category from tid[2:0]
  reg [1:0] access_category;

  always @(*) begin
    case (tid[2:0])
      3'd1, 3'd2: access_category = 2'd0;
      3'd0, 3'd3: access_category = 2'd1;
      3'd4, 3'd5: access_category = 2'd2;
      default:    access_category = 2'd3;
    endcase
  end

  // Retire and move-end
  assign ret_valid = delivered | failed | moved;
  assign ret_tag = tag;
  assign me_valid = move_end;
  assign me_client = client;
  assign me_tid = tid;
  assign me_first = completion[11:0];
  assign me_count = bytes;
  assign me_dest = airtime[1:0];

  // Fence
  reg [15:0] fence;

  wire fence_clear = fence == 16'd0;

  always @(posedge clk) begin
    if (!rst_n_core)
      fence <= 16'd0;
    else if (tsf_seen)
      fence <= in_flight_next;
    else if (ret_valid && !fence_clear)
      fence <= fence - 16'd1;
  end

  // Samples
  wire        delay_fold = delivered & ~tsf_seen & fence_clear;
  wire        apb_fold = delivered & (bytes != 14'd0);
  wire        writer = delivered | failed;
  wire [17:0] delay_sample = now - stamp;

  // Delay line, t+2 to t+9, with the destination of a moved completion in the airtime field's low bits
  localparam FLAG_BITS = 5;
  localparam DATA_BITS = 27;

  reg [8*FLAG_BITS-1:0] flag_line;
  reg [8*DATA_BITS-1:0] data_line;

  always @(posedge clk) begin
    if (!rst_n_core)
      flag_line <= {8*FLAG_BITS{1'b0}};
    else
      flag_line <= {flag_line[7*FLAG_BITS-1:0], moved, apb_fold, delay_fold, failed, writer};
    data_line <= {data_line[7*DATA_BITS-1:0], airtime[1:0], delay_sample, client, access_category};
  end

  wire [15:0] apb_sample;
  wire [13:0] e_bytes;

  tse_divide divide (
    .clk      (clk),
    .airtime  (airtime),
    .bytes    (bytes),
    .quotient (apb_sample),
    .divisor  (e_bytes)
  );

  // Copy-B read, t+8
  wire [FLAG_BITS-1:0] read_flags = flag_line[6*FLAG_BITS +: FLAG_BITS];
  wire [6:0]           read_addr = data_line[6*DATA_BITS +: 7];
  wire                 read_enable = read_flags[0] | read_flags[4];

  // Stage registers after the average, t+10 to t+12
  reg        f_writer;
  reg [6:0]  f_addr;
  reg [17:0] f_delay;
  reg [15:0] f_apb;
  reg [7:0]  f_loss;
  reg        w_writer;
  reg [6:0]  w_addr;
  reg [57:0] w_word;
  reg [41:0] h_word;

  // Forward selects for t+9, against the updates one, two and three cycles ahead
  wire [FLAG_BITS-1:0] e_flags = flag_line[7*FLAG_BITS +: FLAG_BITS];
  wire [DATA_BITS-1:0] e_data = data_line[7*DATA_BITS +: DATA_BITS];
  wire [6:0]           e_addr = e_data[6:0];

  reg use_f;
  reg use_w;
  reg use_h;

  always @(posedge clk) begin
    use_f <= e_flags[0] & (e_addr == read_addr);
    use_w <= f_writer & (f_addr == read_addr);
    use_h <= w_writer & (w_addr == read_addr);
  end

  // Statistics memories
  wire [63:0] copy_b_word;
  wire        write_enable = init_active | w_writer;
  wire [6:0]  write_addr = init_active ? init_addr : w_addr;
  wire [63:0] write_word = init_active ? RESET_WORD : {6'd0, w_word};

  tse_regfile_128x64 copy_a (
    .clk     (clk),
    .rd_en   (lookup_read),
    .rd_addr (lookup_addr),
    .rd_data (lookup_word),
    .wr_en   (write_enable),
    .wr_addr (write_addr),
    .wr_data (write_word)
  );

  tse_regfile_128x64 copy_b (
    .clk     (clk),
    .rd_en   (read_enable),
    .rd_addr (read_addr),
    .rd_data (copy_b_word),
    .wr_en   (write_enable),
    .wr_addr (write_addr),
    .wr_data (write_word)
  );

  // Average, t+9
  reg  [17:0] source_delay;
  reg  [15:0] source_apb;
  reg  [7:0]  source_loss;

  always @(*) begin
    if (use_f) begin
      source_delay = f_delay;
      source_apb = f_apb;
      source_loss = f_loss;
    end else if (use_w) begin
      source_delay = w_word[17:0];
      source_apb = w_word[33:18];
      source_loss = w_word[41:34];
    end else if (use_h) begin
      source_delay = h_word[17:0];
      source_apb = h_word[33:18];
      source_loss = h_word[41:34];
    end else begin
      source_delay = copy_b_word[17:0];
      source_apb = copy_b_word[33:18];
      source_loss = copy_b_word[41:34];
    end
  end

  wire        e_writer = e_flags[0];
  wire        e_failed = e_flags[1];
  wire        e_delay_fold = e_flags[2];
  wire        e_apb_fold = e_flags[3];
  wire        e_moved = e_flags[4];
  wire [17:0] e_sample = e_data[24:7];
  wire [1:0]  e_dest = e_data[26:25];

  wire [17:0] delay_average;
  wire [15:0] apb_average;
  wire [7:0]  loss_average;

  tse_average #(
    .WIDTH  (18),
    .SIGNED (1)
  ) word_delay (
    .old_value (source_delay),
    .sample    (e_sample),
    .weight    (weight_delay),
    .new_value (delay_average)
  );

  tse_average #(
    .WIDTH  (16),
    .SIGNED (0)
  ) word_apb (
    .old_value (source_apb),
    .sample    (apb_sample),
    .weight    (weight_apb),
    .new_value (apb_average)
  );

  tse_average #(
    .WIDTH  (8),
    .SIGNED (0)
  ) word_loss (
    .old_value (source_loss),
    .sample    ({8{e_failed}}),
    .weight    (weight_loss),
    .new_value (loss_average)
  );

  reg        f_failed;
  reg        f_delay_fold;
  reg        f_moved;
  reg [17:0] f_sample;
  reg [1:0]  f_dest;
  reg [13:0] f_bytes;
  reg [15:0] f_rate;
  reg [15:0] f_dest_rate;
  reg [15:0] dest_rate;

  // Destination 3 breaks the MAC rules and is charged nothing
  always @(*) begin
    case (e_dest)
      2'd0: dest_rate = link_rates[15:0];
      2'd1: dest_rate = link_rates[31:16];
      2'd2: dest_rate = link_rates[47:32];
      default: dest_rate = 16'd0;
    endcase
  end

  always @(posedge clk) begin
    if (!rst_n_core) begin
      f_writer <= 1'b0;
      f_delay_fold <= 1'b0;
      f_moved <= 1'b0;
    end else begin
      f_writer <= e_writer;
      f_delay_fold <= e_delay_fold;
      f_moved <= e_moved;
    end
    f_failed <= e_failed;
    f_addr <= e_addr;
    f_delay <= e_delay_fold ? delay_average : source_delay;
    f_apb <= e_apb_fold ? apb_average : source_apb;
    f_loss <= e_writer ? loss_average : source_loss;
    f_sample <= e_sample;
    f_dest <= e_dest;
    f_bytes <= e_bytes;
    f_rate <= drain_rate;
    f_dest_rate <= dest_rate;
  end

  // New eff, t+10
  wire [24:0] eff_product = f_apb * {1'b1, f_loss};
  wire [15:0] f_eff = eff_product[24] ? 16'hffff : eff_product[23:8];

  // Link averages, t+10
  wire [17:0] link_delay_average;
  wire [7:0]  link_loss_average;

  tse_average #(
    .WIDTH  (18),
    .SIGNED (1)
  ) link_delay_step (
    .old_value (link_delay),
    .sample    (f_sample),
    .weight    (weight_delay_last),
    .new_value (link_delay_average)
  );

  tse_average #(
    .WIDTH  (8),
    .SIGNED (0)
  ) link_loss_step (
    .old_value (link_loss),
    .sample    ({8{f_failed}}),
    .weight    (weight_loss_last),
    .new_value (link_loss_average)
  );

  always @(posedge clk) begin
    if (!rst_n_core) begin
      link_delay <= 18'd0;
      link_loss <= 8'd0;
    end else begin
      if (f_delay_fold)
        link_delay <= link_delay_average;
      if (f_writer)
        link_loss <= link_loss_average;
    end
  end

  // Charge to drain, t+10 and t+11
  wire [17:0] w_charge;

  tse_charge_multiply charge_multiply (
    .clk    (clk),
    .count  (f_bytes),
    .eff    (f_rate),
    .charge (w_charge)
  );

  // A moved MSDU is charged on its destination at the destination's own rate
  wire [17:0] w_moved_charge;

  tse_charge_multiply moved_charge_multiply (
    .clk    (clk),
    .count  (f_bytes),
    .eff    (f_dest_rate),
    .charge (w_moved_charge)
  );

  reg        w_moved;
  reg [1:0]  w_dest;
  reg [13:0] w_bytes;

  always @(posedge clk) begin
    if (!rst_n_core) begin
      w_writer <= 1'b0;
      w_moved <= 1'b0;
    end else begin
      w_writer <= f_writer;
      w_moved <= f_moved;
    end
    w_addr <= f_addr;
    w_word <= {f_eff, f_loss, f_apb, f_delay};
    w_dest <= f_dest;
    w_bytes <= f_bytes;
  end

  // Write in t+11, drain out in t+12
  always @(posedge clk) begin
    if (!rst_n_core) begin
      drain_own <= 1'b0;
      drain_moved <= 1'b0;
    end else begin
      drain_own <= w_writer | w_moved;
      drain_moved <= w_moved;
    end
    drain_dest <= w_dest;
    drain_amount <= w_charge;
    drain_moved_amount <= w_moved_charge;
    drain_bytes <= w_bytes;
    h_word <= w_word[41:0];
  end

  // Degraded flag, the unsigned threshold against a signed average
  wire delay_over = ~link_delay[17] & ({1'b0, link_delay[16:0]} > delay_threshold);

  always @(posedge clk) begin
    if (!rst_n_core)
      degraded <= 1'b0;
    else
      degraded <= delay_over | (link_loss > loss_threshold);
  end

endmodule
