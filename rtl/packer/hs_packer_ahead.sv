// Close thresholds by deadline
//
// The scheduler sends the earliest deadline first, so the cells that delay a
// partial cell are the sendable cells with an earlier deadline. This unit
// counts them by deadline, in buckets of 16 ticks, and gives the flush
// scanner a close threshold for each of the 16 buckets from the one that
// holds now_ts:
//
//   near_thr[j] = cfg_close_margin + 5/8 x count[j]
//   count[j]    = min(S, S + F - later[j])
//
// where S is sendable_cells, F the cells handed to the buffer and not yet
// queued, and later[j] the cells known to be later than bucket j. Only an
// upper bound of the count matters for the latency bound, so later[j] may
// lose cells but must never gain one.
//
// A cell is binned by its deadline when it is handed over, and its bucket
// index moves down one step each time now_ts enters a new bucket. A bucket
// that falls behind now_ts is dropped, so its sendable cells count as ahead
// of everything. The buffer reports each enqueue and take, a cycle after
// its per-destination counts take them, and a cell that was queued blocked
// or taken as a sendable cell leaves the later counts there. Tier-1 cells
// that leave S in bulk (their destination was held, or they turned tier 2)
// come without their deadlines, so their number is taken off every later
// count, stopping at zero. A count then loses at least the moved cells that
// it held, and the cells it loses beyond them only close tails earlier.
// Cells that rejoin S at a release are not binned again and count as ahead
// of everything until they are sent. A cell whose deadline aliases into the
// window after 2^16 ticks only lowers the later counts as well.
//
// near_due[j] is high when some bucket i >= j, or a tail outside the window,
// is due by its own threshold. A tail of bucket j is due when its slack is at
// most near_thr[j] or near_due[j+1] is high, so a tail never falls due before
// one with an earlier deadline and the order of closes stays that of the
// deadlines, as with a single threshold. full_thr is the threshold over all
// sendable cells that tails outside the window use.
module hs_packer_ahead (
  input  logic             clk,
  input  logic             rst,

  input  logic [15:0]      now_ts,
  input  logic [11:0]      sendable_cells,
  input  logic [8:0]       cfg_close_margin,

  // a cell handed to the buffer, with the bucket of its deadline
  // (deadline[15:4])
  input  logic             enq_valid,
  input  logic [11:0]      enq_bucket,

  // the buffer's queue events, two cycles ahead of sendable_cells
  input  logic             queue_valid,
  input  logic             queue_take,
  input  logic [11:0]      queue_bucket,
  input  logic             queue_blocked,
  input  logic [11:0]      moved_change,
  input  logic [11:0]      moved_visit,

  output logic [15:0][12:0] near_thr,
  output logic [16:0]      near_due,
  output logic [3:0]       near_base,
  output logic [12:0]      full_thr
);

  // 33 buckets reach 528 ticks past the bucket of now_ts, beyond the largest
  // cfg_budget of 511, so every cell is binned when it is handed over.
  // later[32] would count deadlines past the last bucket and is always zero.
  localparam int SLOTS = 33;
  localparam int NEAR  = 16;
  // The far tails start 224 ticks out: a slack below that lies in the near
  // window even while near_base trails now_ts by one bucket.
  localparam logic [12:0] FAR_SLACK = 13'd224;

  // Bucket of slot 0. It follows now_ts one step at a time, at most every
  // other cycle. Both leave the core reset at zero.
  logic [11:0] base;
  logic        shift;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      base  <= '0;
      shift <= 1'b0;
    end else begin
      if (shift)
        base <= base + 12'd1;
      shift <= !shift && now_ts[15:4] != base;
    end

  // Stage 0: handovers and queue events. A queued blocked cell and a taken
  // sendable cell leave the later counts, and every queued cell leaves F.
  logic        e_valid;
  logic [11:0] e_bucket;
  logic        q_later;
  logic        q_enqueue;
  logic [11:0] q_bucket;
  logic [12:0] q_moved;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      e_valid   <= 1'b0;
      q_later   <= 1'b0;
      q_enqueue <= 1'b0;
      q_moved   <= '0;
    end else begin
      e_valid   <= enq_valid;
      q_later   <= queue_valid && queue_take != queue_blocked;
      q_enqueue <= queue_valid && !queue_take;
      q_moved   <= {1'b0, moved_change} + {1'b0, moved_visit};
    end

  always_ff @(posedge clk) begin
    e_bucket <= enq_bucket;
    q_bucket <= queue_bucket;
  end

  // Stage 1: bucket index against base, as thermometer codes. Bit j is set
  // when the cell's bucket lies after slot j.
  function automatic logic [SLOTS-2:0] thermometer(input logic valid, input logic [11:0] rel);
    for (int j = 0; j < SLOTS - 1; j++)
      thermometer[j] = valid && rel <= 12'(SLOTS - 1) && rel > 12'(j);
  endfunction

  logic              s1_enq;
  logic              s1_queued;
  logic [SLOTS-2:0]  s1_enq_later;
  logic [SLOTS-2:0]  s1_out_later;
  logic [13:0]       s1_step_none;
  logic [13:0]       s1_step_up;
  logic [13:0]       s1_step_down;
  logic              s1_shift;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      s1_enq       <= 1'b0;
      s1_queued    <= 1'b0;
      s1_enq_later <= '0;
      s1_out_later <= '0;
      s1_step_none <= '0;
      s1_step_up   <= '0;
      s1_step_down <= '0;
      s1_shift     <= 1'b0;
    end else begin
      s1_enq       <= e_valid;
      s1_queued    <= q_enqueue;
      s1_enq_later <= thermometer(e_valid, e_bucket - base);
      s1_out_later <= thermometer(q_later, q_bucket - base);
      s1_step_none <= 14'd0 - {1'b0, q_moved};
      s1_step_up   <= 14'd1 - {1'b0, q_moved};
      s1_step_down <= 14'h3FFF - {1'b0, q_moved};
      s1_shift     <= shift;
    end

  // Stage 2: counts. The codes were formed against the base before the
  // shift of that cycle (s1_shift) and are applied together with the shift
  // of this one; the two never come in one cycle. Tier-1 cells that leave
  // the sendable count in bulk are taken off every later count, which stops
  // at zero. A count can only lose cells that way, because the moved cells
  // later than a bucket are no more than the moved cells and no more than
  // that bucket's count.
  logic [3:0]              in_flight;
  logic [SLOTS-2:0][11:0]  later;

  logic [SLOTS-2:0] enq_code;
  logic [SLOTS-2:0] out_code;

  assign enq_code = s1_shift || shift ? s1_enq_later >> 1 : s1_enq_later;
  assign out_code = s1_shift || shift ? s1_out_later >> 1 : s1_out_later;

  /* verilator lint_off UNUSEDSIGNAL */
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      in_flight <= '0;
      later     <= '0;
    end else begin
      if (s1_enq && !s1_queued)
        in_flight <= in_flight + 4'd1;
      else if (s1_queued && !s1_enq && in_flight != '0)
        in_flight <= in_flight - 4'd1;

      for (int j = 0; j < SLOTS - 1; j++) begin
        logic [11:0] source;
        logic [13:0] step;
        logic [13:0] sum;
        source = shift ? (j == SLOTS - 2 ? 12'd0 : later[j+1]) : later[j];
        step   = enq_code[j] == out_code[j] ? s1_step_none
               : enq_code[j] ? s1_step_up : s1_step_down;
        sum    = {2'd0, source} + step;
        later[j] <= sum[13] ? 12'd0 : sum[11:0];
      end
    end
  /* verilator lint_on UNUSEDSIGNAL */

  // sendable_cells shows a queue event two cycles after it, so one register
  // brings it level with the counts
  logic [11:0] s2_sendable;

  always_ff @(posedge clk)
    s2_sendable <= sendable_cells;

  // Stage 3: the cells that may be ahead of every bucket, S + F
  logic [NEAR-1:0][11:0] s3_later;
  logic [13:0]           s3_extra;
  logic [13:0]           s3_all;
  logic [11:0]           s3_sendable;
  logic [11:0]           s3_base;

  always_ff @(posedge clk) begin
    s3_extra    <= {10'd0, in_flight};
    s3_all      <= {10'd0, in_flight} + {2'd0, s2_sendable};
    s3_sendable <= s2_sendable;
    s3_base     <= base;
    for (int j = 0; j < NEAR; j++)
      s3_later[j] <= later[j];
  end

  // Stage 4: count of each bucket, min(S, S + F - later) at no less than
  // zero. A later count below F leaves S, and otherwise the sum is below
  // 2^13, so rest holds it with its sign and its top bits go unused.
  logic [NEAR-1:0][11:0] s4_count;
  logic [11:0]           s4_sendable;
  logic [11:0]           s4_base;

  /* verilator lint_off UNUSEDSIGNAL */
  always_ff @(posedge clk) begin
    s4_sendable <= s3_sendable;
    s4_base     <= s3_base;
    for (int j = 0; j < NEAR; j++) begin
      logic [13:0] rest;
      rest = s3_all - {2'd0, s3_later[j]};
      if ({2'd0, s3_later[j]} < s3_extra)
        s4_count[j] <= s3_sendable;
      else if (rest[13])
        s4_count[j] <= '0;
      else
        s4_count[j] <= rest[11:0];
    end
  end
  /* verilator lint_on UNUSEDSIGNAL */

  // Stage 5: thresholds in ticks
  function automatic logic [12:0] threshold(input logic [8:0] margin, input logic [11:0] cells);
    logic [14:0] scaled;
    scaled = {1'b0, cells, 2'd0} + {3'd0, cells};
    return {4'd0, margin} + 13'(scaled >> 3);
  endfunction

  logic [NEAR-1:0][12:0] s5_thr;
  logic [NEAR-1:0][15:0] s5_last;
  logic [12:0]           s5_full;
  logic [3:0]            s5_base;

  always_ff @(posedge clk) begin
    s5_full <= threshold(cfg_close_margin, s4_sendable);
    s5_base <= s4_base[3:0];
    for (int j = 0; j < NEAR; j++) begin
      s5_thr[j]  <= threshold(cfg_close_margin, s4_count[j]);
      s5_last[j] <= {s4_base + 12'(j) - 12'd1, 4'hF};
    end
  end

  // Stage 6: slack of each bucket's first tick, taken one tick ahead for the
  // cycles until the scanner compares (the last tick of the bucket before)
  logic [NEAR-1:0][15:0] s6_slack;
  logic [NEAR-1:0][12:0] s6_thr;
  logic [12:0]           s6_full;
  logic [3:0]            s6_base;

  always_ff @(posedge clk) begin
    for (int j = 0; j < NEAR; j++)
      s6_slack[j] <= s5_last[j] - now_ts;
    s6_thr  <= s5_thr;
    s6_full <= s5_full;
    s6_base <= s5_base;
  end

  // Stage 7: buckets due at their first tick, and every bucket from j on
  logic [NEAR:0] start_due;
  logic [NEAR:0] later_due;

  always_comb begin
    start_due[NEAR] = s6_full >= FAR_SLACK;
    for (int j = 0; j < NEAR; j++)
      start_due[j] = $signed(s6_slack[j]) <= $signed({3'd0, s6_thr[j]});
    for (int j = 0; j <= NEAR; j++)
      later_due[j] = |(start_due >> j);
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      near_due <= '0;
      near_thr <= '0;
      full_thr <= '0;
    end else begin
      near_due <= later_due;
      near_thr <= s6_thr;
      full_thr <= s6_full;
    end

  always_ff @(posedge clk)
    near_base <= s6_base;

endmodule
