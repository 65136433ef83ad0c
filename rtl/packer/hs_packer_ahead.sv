// Close thresholds by deadline
//
// The scheduler sends the earliest deadline first, so the queued cells that
// delay a partial cell are those with an earlier deadline. This unit counts
// the cells in the buffer by deadline, in buckets of 16 ticks, and gives the
// flush scanner a close threshold for each of the 16 buckets from the one
// that holds now_ts:
//
//   near_thr[j] = cfg_close_margin + 5/8 x min(sendable_cells, ahead[j])
//
// where ahead[j] counts every queued cell whose deadline is not later than
// bucket j. A cell is counted from the cycle the packer hands its first half
// to the buffer until the buffer reports its take.
//
// Only an upper bound of ahead[j] matters for the latency bound, so the unit
// counts the cells that are known to be later (later[j]: a deadline in a
// bucket after j) and subtracts them from all queued cells. A cell is binned
// by its deadline when it is queued and its bucket index moves down one step
// each time now_ts enters a new bucket. A bucket that falls behind now_ts is
// dropped, so its cells count as ahead of everything. A take whose deadline
// lies in the window takes its cell out of the later counts. A cell that has
// waited 2^16 ticks can look as if it were in the window again, and its take
// then lowers the later counts, which only closes cells earlier; the counts
// saturate at zero for the same reason.
//
// near_due[j] is high when some bucket i >= j, or a tail outside the window,
// is due by its own threshold. A tail of bucket j is due when its slack is at
// most near_thr[j] or near_due[j+1] is high, so a tail never falls due before
// one with an earlier deadline and the order of closes stays that of the
// deadlines, as with a single threshold. full_thr is the threshold over all
// queued cells that tails outside the window use.
module hs_packer_ahead (
  input  logic             clk,
  input  logic             rst,

  input  logic [15:0]      now_ts,
  input  logic [11:0]      sendable_cells,
  input  logic [8:0]       cfg_close_margin,

  // a cell handed to the buffer and a cell taken from it, with the buckets
  // of their deadlines (deadline[15:4])
  input  logic             enq_valid,
  input  logic [11:0]      enq_bucket,
  input  logic             take_valid,
  input  logic [11:0]      take_bucket,

  output logic [15:0][12:0] near_thr,
  output logic [16:0]      near_due,
  output logic [3:0]       near_base,
  output logic [12:0]      full_thr
);

  // 33 buckets reach 528 ticks past the bucket of now_ts, beyond the largest
  // cfg_budget of 511, so every cell is binned when it is queued. later[32]
  // would count deadlines past the last bucket and is always zero.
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

  // Stage 0: events from the packer output and the buffer's take report
  logic        e_valid;
  logic [11:0] e_bucket;
  logic        t_valid;
  logic [11:0] t_bucket;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      e_valid <= 1'b0;
      t_valid <= 1'b0;
    end else begin
      e_valid <= enq_valid;
      t_valid <= take_valid;
    end

  always_ff @(posedge clk) begin
    e_bucket <= enq_bucket;
    t_bucket <= take_bucket;
  end

  // Stage 1: bucket index against base, as thermometer codes. Bit j is set
  // when the cell's bucket lies after slot j.
  function automatic logic [SLOTS-2:0] thermometer(input logic valid, input logic [11:0] rel);
    for (int j = 0; j < SLOTS - 1; j++)
      thermometer[j] = valid && rel <= 12'(SLOTS - 1) && rel > 12'(j);
  endfunction

  logic              s1_enq;
  logic              s1_take;
  logic [SLOTS-2:0]  s1_enq_later;
  logic [SLOTS-2:0]  s1_take_later;
  logic              s1_shift;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      s1_enq        <= 1'b0;
      s1_take       <= 1'b0;
      s1_enq_later  <= '0;
      s1_take_later <= '0;
      s1_shift      <= 1'b0;
    end else begin
      s1_enq        <= e_valid;
      s1_take       <= t_valid;
      s1_enq_later  <= thermometer(e_valid, e_bucket - base);
      s1_take_later <= thermometer(t_valid, t_bucket - base);
      s1_shift      <= shift;
    end

  // Stage 2: counts. The codes were formed against the base before the
  // shift of that cycle (s1_shift) and are applied together with the shift
  // of this one; the two never come in one cycle.
  logic [11:0]             total;
  logic [SLOTS-2:0][11:0]  later;

  logic [SLOTS-2:0] enq_code;
  logic [SLOTS-2:0] take_code;

  assign enq_code  = s1_shift || shift ? s1_enq_later >> 1 : s1_enq_later;
  assign take_code = s1_shift || shift ? s1_take_later >> 1 : s1_take_later;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      total <= '0;
      later <= '0;
    end else begin
      if (s1_enq && !s1_take)
        total <= total + 12'd1;
      else if (s1_take && !s1_enq && total != '0)
        total <= total - 12'd1;

      for (int j = 0; j < SLOTS - 1; j++) begin
        logic [11:0] source;
        source = shift ? (j == SLOTS - 2 ? 12'd0 : later[j+1]) : later[j];
        if (enq_code[j] && !take_code[j])
          later[j] <= source + 12'd1;
        else if (take_code[j] && !enq_code[j] && source != '0)
          later[j] <= source - 12'd1;
        else
          later[j] <= source;
      end
    end

  // Stage 3: cells not known to be later than each near bucket
  logic [NEAR-1:0][12:0] s3_ahead;
  logic [11:0]           s3_sendable;
  logic [11:0]           s3_base;

  always_ff @(posedge clk) begin
    s3_sendable <= sendable_cells;
    s3_base     <= base;
  end

  // Stage 4: bounded by the sendable cells, the count of the single threshold
  logic [NEAR-1:0][11:0] s4_count;
  logic [11:0]           s4_sendable;
  logic [11:0]           s4_base;

  always_ff @(posedge clk) begin
    s4_sendable <= s3_sendable;
    s4_base     <= s3_base;
  end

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
  end

  // Stages 3 to 5 of each near bucket
  for (genvar j = 0; j < NEAR; j++) begin : g_near
    logic [12:0] ahead;
    logic [11:0] count;

    assign ahead = s3_ahead[j];
    assign count = ahead[12] ? 12'd0 : ahead[11:0] < s3_sendable ? ahead[11:0] : s3_sendable;

    always_ff @(posedge clk) begin
      s3_ahead[j] <= {1'b0, total} - {1'b0, later[j]};
      s4_count[j] <= count;
      s5_thr[j]   <= threshold(cfg_close_margin, s4_count[j]);
      s5_last[j]  <= {s4_base + 12'(j) - 12'd1, 4'hF};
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
