// Packing rule applied to one context state by one op (P2)
module hs_packer_update (
  // context state
  input  logic [5:0]   fill,
  input  logic         slot,
  input  logic         in_frame,
  input  logic [15:0]  deadline,
  input  logic [7:0]   tag,

  // op, with the sums that do not depend on the state taken in P1
  input  logic         close,
  input  logic         check_deadline,
  input  logic [5:0]   check_fill,
  input  logic         first,
  input  logic         last,
  input  logic [15:0]  frame_deadline,
  input  logic [7:0]   frame_tag,
  input  logic [5:0]   span,
  input  logic [5:0]   span_wrap,
  input  logic [5:0]   open_fill,
  input  logic [5:0]   limit,
  input  logic [5:0]   limit_last,

  // limit of the beat directly behind, less the span of this op if a beat
  input  logic [5:0]   follow_limit,

  output logic [5:0]   next_fill,
  output logic         next_slot,
  output logic         next_in_frame,
  output logic [15:0]  next_deadline,
  output logic [7:0]   next_tag,
  output logic         closes,
  output logic         overflow,
  output logic         opens,
  output logic [6:0]   closed_fill,
  output logic [15:0]  closed_deadline,
  output logic [7:0]   closed_tag,
  output logic [5:0]   base,
  output logic [1:0]   follow_needs
);

  logic        empty;
  logic [5:0]  end_position;
  logic        reaches_end;
  logic        reaches_pad;
  logic [15:0] merged_deadline;
  logic [7:0]  merged_tag;

  assign empty        = fill == 6'd0;
  assign end_position = fill + span;
  assign reaches_end  = fill >= limit;
  assign reaches_pad  = fill >= limit_last;
  assign base         = empty ? 6'd6 : fill + (first ? 6'd2 : 6'd0);

  assign merged_deadline = first && $signed(frame_deadline - deadline) < 0 ? frame_deadline
                                                                            : deadline;

  // A frame joining the cell keeps its ok bit only with the same tag
  assign merged_tag = {tag[7] && (!first || frame_tag == tag), tag[6:0]};

  always_comb begin
    if (close) begin
      // An idle close under a hold carries the deadline and fill of the cell
      // it was made for, in frame_deadline and check_fill, and leaves any
      // other cell open.
      closes          = !empty && !in_frame
                        && (!check_deadline || (deadline == frame_deadline && fill >= check_fill));
      overflow        = 1'b0;
      opens           = 1'b0;
      closed_fill     = {1'b0, fill};
      closed_deadline = deadline;
      closed_tag      = tag;
      next_fill       = closes ? 6'd0 : fill;
      next_in_frame   = in_frame;
      next_deadline   = deadline;
      next_tag        = tag;
    end else begin
      overflow        = !empty && fill > limit;
      closes          = !empty && (reaches_end || (last && reaches_pad));
      opens           = empty || overflow;
      closed_fill     = reaches_end ? 7'd64 : {1'b0, end_position};
      closed_deadline = merged_deadline;
      closed_tag      = merged_tag;
      if (empty)
        next_fill = open_fill;
      else if (overflow)
        next_fill = fill + span_wrap;
      else if (closes)
        next_fill = 6'd0;
      else
        next_fill = end_position;
      next_in_frame = !last;
      next_deadline = opens ? frame_deadline : merged_deadline;
      next_tag      = opens ? frame_tag : merged_tag;
    end
    next_slot = slot ^ closes;
  end

  // Slots that a beat directly behind would need, bit s for slot s
  // We derive them from this op's own terms rather than from next_fill, so
  // the compare runs beside the update and not after it. A cell that this
  // op opens or starts by overflow holds at most 23 bytes and cannot reach
  // the limit of the next beat, which is at least 46.
  logic follow_empty;
  logic follow_over;

  assign follow_empty = close ? closes || empty : closes && !overflow;
  assign follow_over  = !closes && fill > follow_limit;

  always_comb begin
    follow_needs = 2'b00;
    if (follow_empty)
      follow_needs[next_slot] = 1'b1;
    else if (follow_over)
      follow_needs[!next_slot] = 1'b1;
  end

endmodule
