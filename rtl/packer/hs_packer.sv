// Packing engine
// Beats of admitted frames are read from the port FIFOs round robin, one a cycle, and share
// one pipeline with the flush scanner's closes. P1 reads the context state, P2 applies the
// packing rule with a bypass from P3, P3 writes the state back, and P4 and P5 place the bytes
// in one of the context's two cell slots. The drain reads each closed slot out to hs_buffer.
module hs_packer
  import hs_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               core_rst,

  // admitted frames
  input  logic                               frm_valid,
  output logic                               frm_ready,
  input  logic [2:0]                         frm_port,
  input  logic [6:0]                         frm_ctx,
  input  logic [10:0]                        frm_len,
  input  logic [5:0]                         frm_resv,
  input  logic [TS_BITS-1:0]                 frm_ts,

  output logic [NUM_PORTS-1:0]               port_busy,
  output logic [NUM_CONTEXTS-1:0]            ctx_busy,
  output logic                               release_valid,
  output logic [6:0]                         release_ctx,
  output logic                               ret_valid,
  output logic [4:0]                         ret_dest,
  output logic [5:0]                         ret_count,

  // port FIFOs
  output logic [NUM_PORTS-1:0]               rd_en,
  input  logic [NUM_PORTS-1:0][127:0]        rd_data,

  // cell writes
  output logic                               cw_valid,
  input  logic                               cw_ready,
  output logic [6:0]                         cw_ctx,
  output logic                               cw_half,
  output logic [255:0]                       cw_data,
  output logic [TS_BITS-1:0]                 cw_deadline,
  output logic [7:0]                         cw_tag,

  input  logic                               idle_close_req,
  input  logic [11:0]                        sendable_cells,
  input  logic                               queue_valid,
  input  logic                               queue_take,
  input  logic [TS_BITS-5:0]                 queue_bucket,
  input  logic                               queue_blocked,
  input  logic [11:0]                        moved_change,
  input  logic [11:0]                        moved_visit,
  input  logic [NUM_DESTS-1:0]               xoff_eff,
  input  logic [7*NUM_DESTS-1:0]             hold_epoch,
  input  logic [TS_BITS-1:0]                 now_ts,

  input  logic [8:0]                         cfg_budget,
  input  logic [8:0]                         cfg_close_margin,
  input  logic [6:0]                         cfg_fill_threshold,
  input  logic [35:0]                        cfg_hold,

  output logic                               ev_close_full,
  output logic                               ev_close_deadline,
  output logic                               ev_close_idle,
  output logic                               ev_drain_stall
);

  localparam int QUEUE_DEPTH = 16;

  // The tag sits above the release 1.1 fields, so they keep their bits
  typedef struct packed {
    logic [7:0]          tag;
    logic [5:0]          fill;
    logic                slot;
    logic                in_frame;
    logic [TS_BITS-1:0]  deadline;
  } ctx_state_t;

  typedef struct packed {
    logic [2:0]          port;
    logic [6:0]          ctx;
    logic [10:0]         left;
    logic                first;
    logic [TS_BITS-1:0]  deadline;
    logic [5:0]          resv;
    logic [4:0]          bytes;
    logic                last;
    logic [4:0]          span;
    logic [5:0]          limit;
  } beat_t;

  logic stall;
  logic advance;

  // The state memory is cleared after reset, one context a cycle
  logic       state_clear;
  logic [6:0] state_clear_ctx;

  assign advance = !stall;

  // Frame table
  logic [NUM_PORTS-1:0] frame_active;
  logic [NUM_PORTS-1:0] frame_first;
  logic [6:0]           frame_ctx      [NUM_PORTS];
  logic [10:0]          frame_left     [NUM_PORTS];
  logic [TS_BITS-1:0]   frame_deadline [NUM_PORTS];
  logic [5:0]           frame_resv     [NUM_PORTS];
  logic [7:0]           frame_tag      [NUM_PORTS];
  logic                 admit;

  // The classifier offers a frame only when its port and context are free here
  // (it checks ctx_busy itself and guards its last hand-over), so frm_ready is
  // not gated by the frame table. Checking it again would put the 128-way
  // ctx_busy lookup of frm_ctx between the classifier and the table.
  assign frm_ready = !core_rst;
  assign admit     = frm_valid && frm_ready;
  assign port_busy = frame_active;

  // Issue arbiter
  logic [4:0] beats_out;
  logic       queue_open;
  logic [7:0] rr_mask;
  logic [7:0] frame_last;
  logic [7:0] eligible_high;
  logic       issue;
  logic [2:0] issue_port;
  logic       issue_last;

  function automatic logic [2:0] lowest_set(logic [7:0] bits);
    lowest_set = 3'd0;
    for (int k = 7; k >= 0; k--)
      if (bits[k])
        lowest_set = 3'(k);
  endfunction

  assign eligible_high = frame_active & rr_mask;
  assign issue         = frame_active != 0 && queue_open;
  assign issue_port    = eligible_high != 0 ? lowest_set(eligible_high) : lowest_set(frame_active);
  assign issue_last    = frame_last[issue_port];

  // ctx_busy is released a cycle after the last beat issues, to keep the context lookup
  // out of the arbiter path
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      frame_active  <= '0;
      ctx_busy      <= '0;
      rr_mask       <= '1;
      rd_en         <= '0;
      release_valid <= 1'b0;
    end else begin
      rd_en         <= issue ? NUM_PORTS'(1) << issue_port : '0;
      release_valid <= issue && issue_last;
      if (release_valid)
        ctx_busy[release_ctx] <= 1'b0;
      if (issue) begin
        rr_mask <= 8'hFE << issue_port;
        if (issue_last)
          frame_active[issue_port] <= 1'b0;
      end
      if (admit) begin
        frame_active[frm_port] <= 1'b1;
        ctx_busy[frm_ctx]      <= 1'b1;
      end
    end

  always_ff @(posedge core_clk)
    release_ctx <= frame_ctx[issue_port];

  // Each port counts down its own frame, so no subtractor sits behind the arbiter
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_frame
    always_ff @(posedge core_clk)
      if (admit && frm_port == 3'(p)) begin
        frame_left[p]  <= frm_len;
        frame_last[p]  <= frm_len <= 11'd16;
        frame_first[p] <= 1'b1;
      end else if (issue && issue_port == 3'(p)) begin
        frame_left[p]  <= frame_left[p] - 11'd16;
        frame_last[p]  <= frame_left[p] <= 11'd32;
        frame_first[p] <= 1'b0;
      end
  end

  always_ff @(posedge core_clk)
    if (admit) begin
      frame_ctx[frm_port]      <= frm_ctx;
      frame_deadline[frm_port] <= frm_ts + TS_BITS'(cfg_budget);
      frame_resv[frm_port]     <= frm_resv;
      frame_tag[frm_port]      <= {!xoff_eff[frm_ctx[6:2]], hold_epoch[7*frm_ctx[6:2] +: 7]};
    end

  // Beat terms of each port's next beat
  // Worked out per port beside the arbiter, selected at issue and queued with
  // the beat, so SEL copies them from the beat queue. Deriving them at SEL put
  // a compare and two adders behind the queue read, on the way into p1_limit.
  logic [NUM_PORTS-1:0][4:0] port_bytes;
  logic [NUM_PORTS-1:0][4:0] port_span;
  logic [NUM_PORTS-1:0][5:0] port_limit;
  beat_t                     issue_beat;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_terms
    assign port_bytes[p] = frame_last[p] ? frame_left[p][4:0] : 5'd16;
    assign port_span[p]  = port_bytes[p] + (frame_first[p] ? 5'd2 : 5'd0);
    assign port_limit[p] = 6'(7'd64 - 7'(port_span[p]));
  end

  always_comb begin
    issue_beat.port     = issue_port;
    issue_beat.ctx      = frame_ctx[issue_port];
    issue_beat.left     = frame_left[issue_port];
    issue_beat.first    = frame_first[issue_port];
    issue_beat.deadline = frame_deadline[issue_port];
    issue_beat.resv     = frame_resv[issue_port];
    issue_beat.bytes    = port_bytes[issue_port];
    issue_beat.last     = issue_last;
    issue_beat.span     = port_span[issue_port];
    issue_beat.limit    = port_limit[issue_port];
  end

  // Beat queue and data queue
  beat_t          beat_mem [QUEUE_DEPTH];
  logic [127:0]   data_mem [QUEUE_DEPTH];
  logic [3:0]     beat_wr;
  logic [3:0]     beat_rd;
  logic [4:0]     beat_count;
  logic [3:0]     data_wr;
  logic [3:0]     data_rd;
  logic [2:0]     arrive_valid;
  logic [2:0]     arrive_port [3];
  logic           beat_pop;
  logic           data_pop;

  // Tag queue
  // The tag of a beat is written a cycle after its issue, from registered
  // copies of the port and the slot, to keep it off the issue select that
  // limits the packer. The frame table still holds the frame's tag in that
  // cycle, because a new frame on the port is admitted at the earliest in
  // it and written at its end. P1 reads the tag by the slot that SEL popped,
  // which is at least a cycle after the write.
  logic [7:0] tag_mem [QUEUE_DEPTH];
  logic       tag_write;
  logic [2:0] tag_write_port;
  logic [3:0] tag_write_slot;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst)
      tag_write <= 1'b0;
    else
      tag_write <= issue;

  always_ff @(posedge core_clk) begin
    tag_write_port <= issue_port;
    tag_write_slot <= beat_wr;
    if (tag_write)
      tag_mem[tag_write_slot] <= frame_tag[tag_write_port];
  end

  always_ff @(posedge core_clk) begin
    if (issue)
      beat_mem[beat_wr] <= issue_beat;
    if (arrive_valid[2])
      data_mem[data_wr] <= rd_data[arrive_port[2]];
    arrive_port[0] <= issue_port;
    arrive_port[1] <= arrive_port[0];
    arrive_port[2] <= arrive_port[1];
  end

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      beat_wr      <= '0;
      beat_rd      <= '0;
      beat_count   <= '0;
      data_wr      <= '0;
      data_rd      <= '0;
      beats_out    <= '0;
      queue_open   <= 1'b0;
      arrive_valid <= '0;
    end else begin
      beat_wr      <= beat_wr + 4'(issue);
      beat_rd      <= beat_rd + 4'(beat_pop);
      beat_count   <= beat_count + 5'(issue) - 5'(beat_pop);
      data_wr      <= data_wr + 4'(arrive_valid[2]);
      data_rd      <= data_rd + 4'(data_pop);
      beats_out    <= beats_out + 5'(issue) - 5'(data_pop);
      queue_open   <= beats_out + 5'(issue) - 5'(data_pop) < 5'(QUEUE_DEPTH - 1) && !state_clear;
      arrive_valid <= {arrive_valid[1:0], issue};
    end

  // Select
  logic       scan_valid;
  logic       scan_idle;
  logic [6:0] scan_ctx;
  logic [TS_BITS-1:0] scan_deadline;
  logic [5:0]         scan_fill;
  logic       scan_take;
  logic       queue_room;
  logic       last_was_beat;
  logic       select_close;
  logic       select_beat;
  beat_t      beat_head;

  assign beat_head    = beat_mem[beat_rd];
  assign select_close = queue_room && scan_valid && (beat_count == 0 || last_was_beat);
  assign select_beat  = queue_room && beat_count != 0 && !select_close;
  assign beat_pop     = advance && select_beat;
  assign scan_take    = advance && select_close;

  // An idle close made for one cell must not close a younger one that opened
  // in its context meanwhile, but only where a hold can keep a cell open
  // (threshold and class hold both set). Elsewhere every cell is eligible and
  // the close acts as in release 1.0, whatever cell it finds. The scanner
  // derives the class flags from its registered settings.
  logic [3:0] hold_active;

  // P1: read
  logic               p1_valid;
  logic               p1_close;
  logic               p1_idle;
  logic               p1_check;
  logic [5:0]         p1_check_fill;
  beat_t              p1_beat;
  logic [3:0]         p1_slot;
  logic [4:0]         p1_bytes;
  logic               p1_last;
  logic [4:0]         p1_span;
  logic [5:0]         p1_limit;
  ctx_state_t         p1_state;
  ctx_state_t         p1_memory;
  logic               p1_same;
  logic [1:0]         p1_full;

  // LUT RAM, because an EBR output would sit inside the P2 update loop.
  // Every entry is cleared before the first op enters P1, so P1 takes the
  // memory output as it is and no select of per-context flags lies between
  // P1 and P2.
  (* ram_style = "distributed" *)
  ctx_state_t         state_mem [NUM_CONTEXTS];
  logic [2*NUM_CONTEXTS-1:0] slot_full;
  logic               drain_clear_valid;
  logic [7:0]         drain_clear_slot_id;

  logic               p2_valid;
  logic [6:0]         p2_ctx;
  logic               p3_valid;
  logic [6:0]         p3_ctx;
  ctx_state_t         p3_state;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      p1_valid      <= 1'b0;
      last_was_beat <= 1'b0;
    end else if (advance) begin
      p1_valid <= select_beat || select_close;
      if (select_beat)
        last_was_beat <= 1'b1;
      else if (select_close)
        last_was_beat <= 1'b0;
    end

  always_ff @(posedge core_clk)
    if (advance) begin
      p1_close <= select_close;
      p1_idle  <= scan_idle;
      p1_check <= scan_idle && hold_active[scan_ctx[1:0]];
      p1_check_fill <= scan_fill;
      p1_beat  <= beat_head;
      p1_slot  <= beat_rd;
      if (select_close) begin
        p1_beat.ctx      <= scan_ctx;
        p1_beat.deadline <= scan_deadline;
      end
    end

  assign p1_bytes = p1_beat.bytes;
  assign p1_last  = p1_beat.last;
  assign p1_span  = p1_beat.span;
  assign p1_limit = p1_beat.limit;

  assign p1_memory = state_mem[p1_beat.ctx];

  always_comb begin
    if (p3_valid && p3_ctx == p1_beat.ctx)
      p1_state = p3_state;
    else
      p1_state = p1_memory;

    p1_same = p2_valid && p2_ctx == p1_beat.ctx;
    p1_full = full_copy(p1_beat.ctx);
  end

  // P2: update
  logic               p2_close;
  logic               p2_idle;
  logic               p2_check;
  logic [5:0]         p2_check_fill;
  logic [2:0]         p2_port;
  logic [10:0]        p2_left;
  logic               p2_first;
  logic               p2_last;
  logic [4:0]         p2_bytes;
  logic [5:0]         p2_span;
  logic [5:0]         p2_span_wrap;
  logic [5:0]         p2_open_fill;
  logic [5:0]         p2_limit;
  logic [5:0]         p2_limit_last;
  logic [5:0]         p2_follow_limit;
  logic [TS_BITS-1:0] p2_deadline;
  logic [7:0]         p2_tag;
  logic [5:0]         p2_resv;
  ctx_state_t         p2_state;
  logic               p2_same;
  logic [1:0]         p2_full;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst)
      p2_valid <= 1'b0;
    else if (advance)
      p2_valid <= p1_valid;

  ctx_state_t current;

  assign current = p2_same ? p3_state : p2_state;

  always_ff @(posedge core_clk)
    if (advance) begin
      p2_close      <= p1_close;
      p2_idle       <= p1_idle;
      p2_check      <= p1_check;
      p2_check_fill <= p1_check_fill;
      p2_ctx        <= p1_beat.ctx;
      p2_port       <= p1_beat.port;
      p2_left       <= p1_beat.left;
      p2_first      <= p1_beat.first;
      p2_last       <= p1_last;
      p2_bytes      <= p1_bytes;
      p2_span       <= 6'(p1_span);
      p2_span_wrap  <= 6'(p1_span) - 6'd58;
      p2_open_fill  <= 6'd6 + 6'(p1_bytes);
      p2_limit      <= p1_limit;
      p2_limit_last <= 6'(7'd62 - 7'(p1_span));
      // p1_limit holds 64 - p1_span already, and 64 wraps to 0 for a close
      p2_follow_limit <= (p1_close ? 6'd0 : p1_limit) - 6'(beat_head.span);
      p2_deadline   <= p1_beat.deadline;
      p2_tag        <= tag_mem[p1_slot];
      p2_resv       <= p1_beat.resv;
      p2_state      <= p1_state;
      p2_same       <= p1_same;
      p2_full       <= p1_full;
    end else begin
      // Held op: keep the state it selected, since P3 now holds a bubble
      p2_state <= current;
      p2_same  <= 1'b0;
      p2_full  <= full_copy(p2_ctx);
    end

  // Slot stall
  // The slots that the P2 beat needs are registered a cycle ahead, once for
  // each bypass candidate, so stall is two LUTs from flops. It gates the whole
  // pipeline and the scanner's sweep, and the fill compare behind it had
  // made it the slowest core path.
  logic [1:0] ahead_needs;
  logic [1:0] held_needs;
  logic [1:0] p1_needs;
  logic [1:0] follow_needs_pair [2];

  function automatic logic [1:0] slot_needs(logic [5:0] fill, logic slot, logic [5:0] limit);
    slot_needs = 2'b00;
    if (fill == 6'd0)
      slot_needs[slot] = 1'b1;
    else if (fill > limit)
      slot_needs[!slot] = 1'b1;
  endfunction

  // Compare each source of the P1 state before the bypass select, so the
  // compare does not wait for the select
  assign p1_needs  = p3_valid && p3_ctx == p1_beat.ctx ? slot_needs(p3_state.fill, p3_state.slot, p1_limit)
                   : slot_needs(p1_memory.fill, p1_memory.slot, p1_limit);

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      ahead_needs <= 2'b00;
      held_needs  <= 2'b00;
    end else begin
      ahead_needs <= p1_valid && !p1_close ? follow_needs_pair[p2_same] : 2'b00;
      if (advance)
        held_needs <= p1_valid && !p1_close ? p1_needs : 2'b00;
      else if (p2_same)
        held_needs <= ahead_needs;
    end

  assign stall = ((p2_same ? ahead_needs : held_needs) & p2_full) != 2'b00;

  ctx_state_t         next_ahead;
  ctx_state_t         next_held;
  logic [1:0]         closes_pair;
  logic [1:0]         overflow_pair;
  logic [1:0]         opens_pair;
  logic [1:0][6:0]    closed_fill_pair;
  logic [1:0][15:0]   closed_deadline_pair;
  logic [1:0][7:0]    closed_tag_pair;
  logic [1:0][5:0]    base_pair;

  hs_packer_update u_update_ahead (
    .fill            (p3_state.fill),
    .slot            (p3_state.slot),
    .in_frame        (p3_state.in_frame),
    .deadline        (p3_state.deadline),
    .tag             (p3_state.tag),
    .close           (p2_close),
    .check_deadline  (p2_check),
    .check_fill      (p2_check_fill),
    .first           (p2_first),
    .last            (p2_last),
    .frame_deadline  (p2_deadline),
    .frame_tag       (p2_tag),
    .span            (p2_span),
    .span_wrap       (p2_span_wrap),
    .open_fill       (p2_open_fill),
    .limit           (p2_limit),
    .limit_last      (p2_limit_last),
    .follow_limit    (p2_follow_limit),
    .next_fill       (next_ahead.fill),
    .next_slot       (next_ahead.slot),
    .next_in_frame   (next_ahead.in_frame),
    .next_deadline   (next_ahead.deadline),
    .next_tag        (next_ahead.tag),
    .closes          (closes_pair[1]),
    .overflow        (overflow_pair[1]),
    .opens           (opens_pair[1]),
    .closed_fill     (closed_fill_pair[1]),
    .closed_deadline (closed_deadline_pair[1]),
    .closed_tag      (closed_tag_pair[1]),
    .base            (base_pair[1]),
    .follow_needs    (follow_needs_pair[1])
  );

  hs_packer_update u_update_held (
    .fill            (p2_state.fill),
    .slot            (p2_state.slot),
    .in_frame        (p2_state.in_frame),
    .deadline        (p2_state.deadline),
    .tag             (p2_state.tag),
    .close           (p2_close),
    .check_deadline  (p2_check),
    .check_fill      (p2_check_fill),
    .first           (p2_first),
    .last            (p2_last),
    .frame_deadline  (p2_deadline),
    .frame_tag       (p2_tag),
    .span            (p2_span),
    .span_wrap       (p2_span_wrap),
    .open_fill       (p2_open_fill),
    .limit           (p2_limit),
    .limit_last      (p2_limit_last),
    .follow_limit    (p2_follow_limit),
    .next_fill       (next_held.fill),
    .next_slot       (next_held.slot),
    .next_in_frame   (next_held.in_frame),
    .next_deadline   (next_held.deadline),
    .next_tag        (next_held.tag),
    .closes          (closes_pair[0]),
    .overflow        (overflow_pair[0]),
    .opens           (opens_pair[0]),
    .closed_fill     (closed_fill_pair[0]),
    .closed_deadline (closed_deadline_pair[0]),
    .closed_tag      (closed_tag_pair[0]),
    .base            (base_pair[0]),
    .follow_needs    (follow_needs_pair[0])
  );

  ctx_state_t next;
  logic       closes;

  assign next   = p2_same ? next_ahead : next_held;
  assign closes = closes_pair[p2_same];

  // P3: commit
  logic               p3_close;
  logic               p3_idle;
  logic [2:0]         p3_port;
  logic [10:0]        p3_left;
  logic               p3_first;
  logic               p3_last;
  logic [4:0]         p3_bytes;
  logic [5:0]         p3_resv;
  logic               p3_closes;
  logic               p3_slot;
  logic [6:0]         p3_closed_fill;
  logic [TS_BITS-1:0] p3_closed_deadline;
  logic [7:0]         p3_closed_tag;
  logic               p3_opens;
  logic               p3_overflow;
  logic               p3_segment;
  logic [5:0]         p3_base;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst)
      p3_valid <= 1'b0;
    else
      p3_valid <= p2_valid && advance;

  always_ff @(posedge core_clk) begin
    p3_close           <= p2_close;
    p3_idle            <= p2_idle;
    p3_ctx             <= p2_ctx;
    p3_port            <= p2_port;
    p3_left            <= p2_left;
    p3_first           <= p2_first;
    p3_last            <= p2_last;
    p3_bytes           <= p2_bytes;
    p3_resv            <= p2_resv;
    p3_state           <= next;
    p3_closes          <= closes;
    p3_slot            <= current.slot;
    p3_closed_fill     <= closed_fill_pair[p2_same];
    p3_closed_deadline <= closed_deadline_pair[p2_same];
    p3_closed_tag      <= closed_tag_pair[p2_same];
    p3_opens           <= opens_pair[p2_same];
    p3_overflow        <= overflow_pair[p2_same];
    p3_segment         <= current.fill == 6'd0 || p2_first;
    p3_base            <= base_pair[p2_same];
  end

  // Flags of one context as they will be after this cycle: the drain release and the P3
  // close of this cycle are applied at once.
  function automatic logic [1:0] full_copy(logic [6:0] ctx);
    full_copy = slot_full[2*ctx +: 2];
    if (drain_clear_valid && drain_clear_slot_id[7:1] == ctx)
      full_copy[drain_clear_slot_id[0]] = 1'b0;
    if (p3_valid && p3_closes && p3_ctx == ctx)
      full_copy[p3_slot] = 1'b1;
  endfunction

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst)
      slot_full <= '0;
    else begin
      if (drain_clear_valid)
        slot_full[drain_clear_slot_id] <= 1'b0;
      if (p3_valid && p3_closes)
        slot_full[{p3_ctx, p3_slot}] <= 1'b1;
    end

  logic p3_beat;

  assign p3_beat  = p3_valid && !p3_close;
  assign data_pop = p3_beat;

  always_ff @(posedge core_clk)
    if (state_clear)
      state_mem[state_clear_ctx] <= '0;
    else if (p3_valid)
      state_mem[p3_ctx] <= p3_state;

  // The clear takes 128 cycles after reset. The issue arbiter keeps the
  // beat queue shut meanwhile, and the scanner raises no close before P3
  // has opened a cell, so P3 writes nothing during the clear.
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      state_clear     <= 1'b1;
      state_clear_ctx <= '0;
    end else if (state_clear) begin
      state_clear     <= state_clear_ctx != 7'(NUM_CONTEXTS - 1);
      state_clear_ctx <= state_clear_ctx + 7'd1;
    end

  // Cells opened per frame and the reservation surplus
  logic [5:0] frame_cells [NUM_PORTS];
  logic [5:0] cells_so_far;

  assign cells_so_far = (p3_first ? 6'd0 : frame_cells[p3_port]) + 6'(p3_opens);

  always_ff @(posedge core_clk)
    if (p3_beat)
      frame_cells[p3_port] <= cells_so_far;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      ret_valid         <= 1'b0;
      ev_close_full     <= 1'b0;
      ev_close_deadline <= 1'b0;
      ev_close_idle     <= 1'b0;
      ev_drain_stall    <= 1'b0;
    end else begin
      ret_valid         <= p3_beat && p3_last;
      ev_close_full     <= p3_beat && p3_closes;
      ev_close_deadline <= p3_valid && p3_close && p3_closes && !p3_idle;
      ev_close_idle     <= p3_valid && p3_close && p3_closes && p3_idle;
      ev_drain_stall    <= stall;
    end

  always_ff @(posedge core_clk) begin
    ret_dest  <= p3_ctx[6:2];
    ret_count <= p3_resv - cells_so_far;
  end

  // Close thresholds by deadline, from the cells handed to the buffer and
  // the queue events it reports. A cell counts from its first half, which
  // the buffer accepts only with a free cell, so the second always follows.
  logic [15:0][12:0] near_thr;
  logic [16:0]       near_due;
  logic [3:0]        near_base;
  logic [12:0]       full_thr;

  hs_packer_ahead u_ahead (
    .clk              (core_clk),
    .rst              (core_rst),
    .now_ts           (now_ts),
    .sendable_cells   (sendable_cells),
    .cfg_close_margin (cfg_close_margin),
    .enq_valid        (cw_valid && cw_ready && !cw_half),
    .enq_bucket       (cw_deadline[15:4]),
    .queue_valid      (queue_valid),
    .queue_take       (queue_take),
    .queue_bucket     (queue_bucket),
    .queue_blocked    (queue_blocked),
    .moved_change     (moved_change),
    .moved_visit      (moved_visit),
    .near_thr         (near_thr),
    .near_due         (near_due),
    .near_base        (near_base),
    .full_thr         (full_thr)
  );

  // Flush scanner
  // The scanner's copy is written a cycle after P3, so that no logic of the
  // P3 state is shared between the pipeline and the far side of the scanner
  logic               copy_we;
  logic [6:0]         copy_ctx;
  logic               copy_open;
  logic [TS_BITS-1:0] copy_deadline;
  logic [5:0]         copy_fill;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst)
      copy_we <= 1'b0;
    else
      copy_we <= p3_valid;

  always_ff @(posedge core_clk) begin
    copy_ctx      <= p3_ctx;
    copy_open     <= p3_state.fill != 6'd0 && !p3_state.in_frame;
    copy_deadline <= p3_state.deadline;
    copy_fill     <= p3_state.fill;
  end

  hs_packer_scan u_scan (
    .clk              (core_clk),
    .rst              (core_rst),
    .copy_we          (copy_we),
    .copy_ctx         (copy_ctx),
    .copy_open        (copy_open),
    .copy_deadline    (copy_deadline),
    .copy_fill        (copy_fill),
    .now_ts           (now_ts),
    .near_thr         (near_thr),
    .near_due         (near_due),
    .near_base        (near_base),
    .full_thr         (full_thr),
    .cfg_budget       (cfg_budget),
    .cfg_fill_threshold (cfg_fill_threshold),
    .cfg_hold         (cfg_hold),
    .xoff_eff         (xoff_eff),
    .idle_close_req   (idle_close_req),
    .close_valid      (scan_valid),
    .close_idle       (scan_idle),
    .close_ctx        (scan_ctx),
    .close_deadline   (scan_deadline),
    .close_fill       (scan_fill),
    .close_take       (scan_take),
    .hold_active      (hold_active)
  );

  // P4 and P5: placement
  logic [7:0]       col_we;
  logic [7:0][3:0]  col_be;
  logic [7:0][8:0]  col_addr;
  logic [7:0][31:0] col_data;
  logic             col_seal;
  logic [7:0]       col_seal_id;

  hs_packer_place u_place (
    .clk         (core_clk),
    .rst         (core_rst),
    .in_valid    (p3_beat),
    .in_ctx      (p3_ctx),
    .in_slot     (p3_slot),
    .in_overflow (p3_overflow),
    .in_segment  (p3_segment),
    .in_first    (p3_first),
    .in_port     (p3_port),
    .in_base     (p3_base),
    .in_bytes    (p3_bytes),
    .in_left     (p3_left),
    .in_data     (data_mem[data_rd]),
    .in_seal     (p3_valid && p3_closes),
    .in_seal_id  ({p3_ctx, p3_slot}),
    .col_we      (col_we),
    .col_be      (col_be),
    .col_addr    (col_addr),
    .col_data    (col_data),
    .col_seal    (col_seal),
    .col_seal_id (col_seal_id)
  );

  // Drain
  hs_packer_drain u_drain (
    .clk           (core_clk),
    .rst           (core_rst),
    .push_valid    (p3_valid && p3_closes),
    .push_ctx      (p3_ctx),
    .push_slot     (p3_slot),
    .push_fill     (p3_closed_fill),
    .push_deadline (p3_closed_deadline),
    .push_tag      (p3_closed_tag),
    .queue_room    (queue_room),
    .col_we        (col_we),
    .col_be        (col_be),
    .col_addr      (col_addr),
    .col_data      (col_data),
    .clear_valid   (drain_clear_valid),
    .clear_slot_id (drain_clear_slot_id),
    .cw_valid      (cw_valid),
    .cw_ready      (cw_ready),
    .cw_ctx        (cw_ctx),
    .cw_half       (cw_half),
    .cw_data       (cw_data),
    .cw_deadline   (cw_deadline),
    .cw_tag        (cw_tag)
  );

`ifndef SYNTHESIS
  // Registered slot stall against the compare it replaces
  function automatic logic waits_for_slot(logic [5:0] fill, logic slot, logic [5:0] limit,
                                          logic [1:0] full);
    if (fill == 6'd0)
      return full[slot];
    return fill > limit && full[!slot];
  endfunction

  always @(posedge core_clk or posedge core_rst)
    if (!core_rst && stall !== (p2_valid && !p2_close &&
        (p2_same ? waits_for_slot(p3_state.fill, p3_state.slot, p2_limit, p2_full)
                 : waits_for_slot(p2_state.fill, p2_state.slot, p2_limit, p2_full))))
      $error("slot stall %b differs from the fill compare", stall);

  // No op enters P1 before the state memory is cleared
  always @(posedge core_clk or posedge core_rst)
    if (!core_rst && state_clear && (select_beat || select_close))
      $error("op entered P1 while the state memory was cleared, at context %0d", state_clear_ctx);

  // No idle close of a light cell younger than its hold
  // The check judges the cell with the settings in force when P2 closes it,
  // so it stays quiet for 1,024 cycles after any change of threshold, hold
  // or budget. A candidate is at most two sweeps old when it reaches P2,
  // well inside that window.
  logic [51:0] hold_settings;
  logic [10:0] hold_quiet;

  always @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      hold_settings <= {cfg_fill_threshold, cfg_hold, cfg_budget};
      hold_quiet    <= '0;
    end else begin
      hold_settings <= {cfg_fill_threshold, cfg_hold, cfg_budget};
      if (hold_settings != {cfg_fill_threshold, cfg_hold, cfg_budget})
        hold_quiet <= 11'd1024;
      else if (hold_quiet != '0)
        hold_quiet <= hold_quiet - 11'd1;
    end

  always @(posedge core_clk)
    if (p2_valid && advance && p2_close && p2_idle && closes && hold_quiet == '0) begin
      logic [8:0]  class_hold;
      logic [15:0] slack;
      class_hold = cfg_hold[9*p2_ctx[1:0] +: 9];
      slack      = current.deadline - now_ts;
      if ({1'b0, current.fill} < cfg_fill_threshold && class_hold != 9'd0
          && $signed(slack) > $signed(16'({1'b0, cfg_budget}) - 16'({1'b0, class_hold})))
        $error("idle close of context %0d with fill %0d, slack %0d, before its hold of %0d",
               p2_ctx, current.fill, $signed(slack), class_hold);
    end

  // Offers only for a free port and context
  always @(posedge core_clk)
    if (admit && (frame_active[frm_port] || ctx_busy[frm_ctx]))
      $error("frame offered for busy port %0d or context %0d", frm_port, frm_ctx);

  // A slot is sealed from the write of its closing op until the drain reads its half 1.
  logic [2*NUM_CONTEXTS-1:0] sealed;

  always @(posedge core_clk or posedge core_rst)
    if (core_rst)
      sealed <= '0;
    else begin
      for (int c = 0; c < 8; c++) begin
        logic [7:0] slot_id;
        slot_id = 8'(col_addr[c] >> 1);
        if (col_we[c] && sealed[slot_id])
          $error("packer writes slot %0d while it is full or draining", slot_id);
      end
      if (u_drain.read_go && u_drain.read_addr[0]) begin
        if (!sealed[u_drain.read_addr[8:1]])
          $error("packer drains slot %0d before it was closed", u_drain.read_addr[8:1]);
        sealed[u_drain.read_addr[8:1]] <= 1'b0;
      end
      if (col_seal)
        sealed[col_seal_id] <= 1'b1;
    end
`endif

endmodule
