// The configuration registers take a write from the slot in S1 at the end of its admission cycle. Reads are
// sampled during S2 from the current values. Table and statistics addresses read 0 here, and the ingress fills
// in their data.
module tse_config #(
  parameter REBALANCE_ENTRIES = 16
) (
  input  wire        clk,
  input  wire        rst_n,

  // write from S1
  input  wire        write,
  input  wire [15:0] write_address,
  input  wire [17:0] write_data,

  // read at S2
  input  wire [15:0] read_address,
  output reg  [63:0] read_data,

  // status
  input  wire [17:0] status_backlog0,
  input  wire [17:0] status_backlog1,
  input  wire [17:0] status_backlog2,
  input  wire [15:0] status_in_flight0,
  input  wire [15:0] status_in_flight1,
  input  wire [15:0] status_in_flight2,
  input  wire [17:0] status_link_delay0,
  input  wire [17:0] status_link_delay1,
  input  wire [17:0] status_link_delay2,
  input  wire [7:0]  status_link_loss0,
  input  wire [7:0]  status_link_loss1,
  input  wire [7:0]  status_link_loss2,
  input  wire [2:0]  degraded,
  input  wire [2:0]  pass_pending,
  input  wire [1:0]  pass_link,
  input  wire        pass_active,
  input  wire [8:0]  live_ranges0,
  input  wire [8:0]  live_ranges1,
  input  wire [8:0]  live_ranges2,
  input  wire        dropped,

  // register values
  output reg  [17:0] cfg_delay_threshold,
  output reg  [7:0]  cfg_loss_threshold,
  output reg  [3:0]  cfg_weight_delay,
  output reg  [3:0]  cfg_weight_apb,
  output reg  [3:0]  cfg_weight_loss,
  output reg  [3:0]  cfg_high_water,
  output reg         cfg_rebalance_enable,
  output reg  [5:0]  cfg_rebalance_limit
);

  localparam [5:0] LIMIT_RESET = REBALANCE_ENTRIES;

  reg [15:0] dropped_count;

  // Read-write registers
  always @(posedge clk) begin
    if (!rst_n) begin
      cfg_delay_threshold <= 18'd3125;
      cfg_loss_threshold <= 8'd64;
      cfg_weight_delay <= 4'd4;
      cfg_weight_apb <= 4'd4;
      cfg_weight_loss <= 4'd4;
      cfg_high_water <= 4'd8;
      cfg_rebalance_enable <= 1'b1;
      cfg_rebalance_limit <= LIMIT_RESET;
    end else if (write) begin
      case (write_address)
        16'h0100: begin
          cfg_delay_threshold <= write_data[17:0];
        end
        16'h0101: begin
          cfg_loss_threshold <= write_data[7:0];
        end
        16'h0102: begin
          cfg_weight_delay <= write_data[3:0];
          cfg_weight_apb <= write_data[7:4];
          cfg_weight_loss <= write_data[11:8];
        end
        16'h0103: begin
          cfg_high_water <= write_data[3:0];
        end
        // HYST_MARGIN, reserved in this revision
        16'h0104: begin
        end
        16'h0105: begin
          cfg_rebalance_enable <= write_data[0];
          cfg_rebalance_limit <= write_data[13:8];
        end
        default: begin
        end
      endcase
    end
  end

  // Dropped descriptors
  always @(posedge clk) begin
    if (!rst_n)
      dropped_count <= 16'd0;
    else if (dropped)
      dropped_count <= dropped_count + 16'd1;
  end

  // Read mux
  always @* begin
    read_data = 64'd0;
    case (read_address)
      16'h0100: read_data[17:0] = cfg_delay_threshold;
      16'h0101: read_data[7:0] = cfg_loss_threshold;
      16'h0102: read_data[11:0] = {cfg_weight_loss, cfg_weight_apb, cfg_weight_delay};
      16'h0103: read_data[3:0] = cfg_high_water;
      16'h0104: read_data = 64'd0;
      16'h0105: read_data[13:0] = {cfg_rebalance_limit, 7'd0, cfg_rebalance_enable};
      16'h0200: read_data[17:0] = status_backlog0;
      16'h0201: read_data[17:0] = status_backlog1;
      16'h0202: read_data[17:0] = status_backlog2;
      16'h0204: read_data[15:0] = status_in_flight0;
      16'h0205: read_data[15:0] = status_in_flight1;
      16'h0206: read_data[15:0] = status_in_flight2;
      16'h0208: read_data[8:0] = {pass_active, pass_link, pass_pending, degraded};
      16'h020C: read_data = {{46{status_link_delay0[17]}}, status_link_delay0};
      16'h020D: read_data = {{46{status_link_delay1[17]}}, status_link_delay1};
      16'h020E: read_data = {{46{status_link_delay2[17]}}, status_link_delay2};
      16'h0210: read_data[7:0] = status_link_loss0;
      16'h0211: read_data[7:0] = status_link_loss1;
      16'h0212: read_data[7:0] = status_link_loss2;
      16'h0214: read_data[8:0] = live_ranges0;
      16'h0215: read_data[8:0] = live_ranges1;
      16'h0216: read_data[8:0] = live_ranges2;
      16'h0218: read_data[15:0] = dropped_count;
      default: read_data = 64'd0;
    endcase
  end

endmodule
