// The slot in S6 writes at most one record, into one queue. An assignment goes to the chosen link, a move-out to
// its source link when the loop found a destination, a move-in to its destination and a read response to link 0.
// The record build also tells the range tracking of one link to extend or open a range.
module tse_record (
  // slot in S6
  input  wire        slot_descriptor,
  input  wire        slot_read,
  input  wire        slot_moveout,
  input  wire        slot_movein,
  input  wire [79:0] slot_payload,
  input  wire [1:0]  slot_link,

  // loop result
  input  wire        s6_valid,
  input  wire [1:0]  s6_link,
  input  wire [17:0] s6_stamp,
  input  wire        s6_changed,

  // range tags
  input  wire [7:0]  range_tag0,
  input  wire [7:0]  range_tag1,
  input  wire [7:0]  range_tag2,
  output wire [2:0]  range_open,
  output wire        range_movein,

  // move-outs leaving S6, by source link
  output wire [2:0]  moveout_written,
  output wire [2:0]  moveout_stayed,

  output wire [2:0]  queue_write,
  output reg  [95:0] record
);

  wire assignment = slot_descriptor && s6_valid;
  wire read = slot_read;
  wire moveout = slot_moveout && s6_valid;
  wire movein = slot_movein;

  // Target queue
  // A move-out goes to its source link and a move-in to its destination, both carried with the slot.
  wire [1:0] target = assignment ? s6_link : (read ? 2'd0 : slot_link);
  wire       writes = assignment || read || moveout || movein;

  assign queue_write = writes ? (3'd1 << target) : 3'd0;

  // Range tracking
  assign range_open[0] = (assignment || movein) && (target == 2'd0);
  assign range_open[1] = (assignment || movein) && (target == 2'd1);
  assign range_open[2] = (assignment || movein) && (target == 2'd2);
  assign range_movein = movein;

  // Move-out outcome
  // A written move-out blocks retirement on its source link until its move-end. One that found no destination
  // leaves no record and is answered here.
  wire [2:0] source = 3'd1 << slot_link;

  assign moveout_written = moveout ? source : 3'd0;
  assign moveout_stayed = (slot_moveout && !s6_valid) ? source : 3'd0;

  reg [7:0] tag;

  always @* begin
    case (target)
      2'd1: tag = range_tag1;
      2'd2: tag = range_tag2;
      default: tag = range_tag0;
    endcase
  end

  // Record fields
  always @* begin
    record = 96'd0;
    if (slot_descriptor) begin
      record[66:0] = slot_payload[66:0];
      record[74:67] = tag;
      record[92:75] = s6_stamp;
      record[93] = s6_changed;
      record[95:94] = 2'b00;
    end else if (slot_moveout) begin
      record[23:0] = slot_payload[23:0];
      record[25:24] = s6_link;
      record[74:58] = slot_payload[74:58];
      record[95:94] = 2'b01;
    end else if (slot_movein) begin
      record[25:0] = slot_payload[25:0];
      record[66:58] = slot_payload[66:58];
      record[74:67] = tag;
      record[92:75] = s6_stamp;
      record[95:94] = 2'b10;
    end else begin
      record[79:0] = slot_payload[79:0];
      record[95:94] = 2'b11;
    end
  end

endmodule
