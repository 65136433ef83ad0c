// Unit bench for hs_packer_ahead: close thresholds against a count of the queued cells by bucket
`timescale 1ns / 1ps

module tb_packer_ahead;

  // Sizes. Absolute time starts at EPOCH ticks, so that deadlines before the
  // first tick still give positive bucket numbers.
  localparam int     HISTORY    = 64;
  localparam int     LAG_LIMIT  = 8;
  localparam int     RING       = 16384;
  localparam int     WINDOW     = 48;
  localparam int     CELL_LIMIT = 2040;
  localparam int     MAX_ERRORS = 10;
  localparam longint EPOCH      = 64'd1 << 20;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  // DUT
  logic [15:0]       now_ts = '0;
  logic [11:0]       sendable_cells = '0;
  logic [8:0]        cfg_close_margin = '0;
  logic              enq_valid = 1'b0;
  logic [11:0]       enq_bucket = '0;
  logic              take_valid = 1'b0;
  logic [11:0]       take_bucket = '0;
  logic [15:0][12:0] near_thr;
  logic [16:0]       near_due;
  logic [3:0]        near_base;
  logic [12:0]       full_thr;

  hs_packer_ahead dut (
    .clk (clk), .rst (rst), .now_ts (now_ts), .sendable_cells (sendable_cells),
    .cfg_close_margin (cfg_close_margin),
    .enq_valid (enq_valid), .enq_bucket (enq_bucket),
    .take_valid (take_valid), .take_bucket (take_bucket),
    .near_thr (near_thr), .near_due (near_due), .near_base (near_base), .full_thr (full_thr)
  );

  // Seeds
  // A period of 0 draws 2 to 16 cycles for every tick. The take delay is the
  // least number of cycles from the enqueue of a cell to its take.
  localparam int SEEDS = 8;
  localparam int SPECIAL_NONE  = 0;
  localparam int SPECIAL_RESET = 1;
  localparam int SPECIAL_OLD   = 2;

  int seed_value   [SEEDS] = '{11, 23, 37, 41, 53, 67, 79, 97};
  int seed_period  [SEEDS] = '{8, 2, 16, 0, 3, 5, 0, 2};
  int seed_start   [SEEDS] = '{16'h8000, 16'hF400, 16'hFC00, 16'h8000, 16'h0000, 16'hFFF0, 16'hFF00, 16'h0000};
  int seed_ticks   [SEEDS] = '{70000, 20000, 4000, 20000, 70000, 10000, 12000, 66000};
  int seed_delay   [SEEDS] = '{40, 1, 12, 6, 30, 1, 8, 20};
  int seed_special [SEEDS] = '{SPECIAL_RESET, SPECIAL_NONE, SPECIAL_NONE, SPECIAL_NONE,
                               SPECIAL_OLD, SPECIAL_RESET, SPECIAL_NONE, SPECIAL_NONE};

  // Random numbers (xorshift), the same under every simulator
  logic [63:0] prng;

  function automatic int below(input int range);
    prng = prng ^ (prng << 13);
    prng = prng ^ (prng >> 7);
    prng = prng ^ (prng << 17);
    return range <= 0 ? 0 : int'(prng[62:31] % range);
  endfunction

  function automatic bit chance(input int percent);
    return below(100) < percent;
  endfunction

  function automatic int slot(input longint bucket);
    return int'(bucket % RING);
  endfunction

  function automatic int past(input int at);
    return ((at % HISTORY) + HISTORY) % HISTORY;
  endfunction

  // Results
  int errors = 0;
  int cycle = 0;
  int seed_index = 0;
  longint checks = 0;
  longint checked_cycles = 0;

  int seed_errors = 0;
  int errors_base = 0;
  int errors_thr = 0;
  int errors_full = 0;
  int errors_due = 0;
  int seed_first_cycle = 0;
  bit measuring = 1'b0;

  function automatic void fail(input string message);
    errors++;
    seed_errors++;
    if (measuring)
      $display("ERROR lag measurement: %s", message);
    else if (seed_errors <= MAX_ERRORS)
      $display("ERROR seed %0d cycle %0d: %s", seed_value[seed_index], cycle - seed_first_cycle, message);
  endfunction

  task automatic step();
    @(posedge clk);
    #1;
    cycle++;
  endtask

  // Lags in cycles from an input to the outputs, measured before the seeds
  int lag_cells;
  int lag_sendable_near;
  int lag_sendable_full;
  int lag_margin_near;
  int lag_margin_full;
  int lag_now;

  // Inputs by cycle
  bit     history_enq         [HISTORY];
  longint history_enq_bucket  [HISTORY];
  bit     history_take        [HISTORY];
  longint history_take_bucket [HISTORY];
  int     history_sendable    [HISTORY];
  int     history_margin      [HISTORY];
  longint history_now         [HISTORY];

  // Reference count, by absolute bucket, as of the lagged inputs
  int ref_count [RING];
  int ref_total;

  // Cells the bench can take, by absolute bucket
  int     pool [RING];
  int     pool_total;
  longint pool_low;
  longint young_bucket [$];
  int     young_ready  [$];

  // Time
  longint now_abs;
  int     tick_left;
  bit     frozen;

  // Checker state
  bit     checking;
  int     check_from;
  bit     base_seen;
  longint last_base;
  longint relaxed_until;
  int     relaxed_from;

  // Coverage
  longint cover_sendable_bound;
  longint cover_ahead_bound;
  longint cover_due_partial;
  longint cover_due_full;
  longint cover_conservative;
  longint cover_trailing;
  int     cover_peak;
  int     cover_wraps;
  longint cover_enqueues;
  longint cover_takes;
  longint cover_random_takes;

  function automatic int tick_period();
    int period;
    period = seed_period[seed_index];
    return period == 0 ? 2 + below(15) : period;
  endfunction

  function automatic void clear_state();
    for (int i = 0; i < RING; i++) begin
      ref_count[i] = 0;
      pool[i] = 0;
    end
    for (int i = 0; i < HISTORY; i++) begin
      history_enq[i] = 1'b0;
      history_take[i] = 1'b0;
    end
    ref_total = 0;
    pool_total = 0;
    pool_low = 0;
    young_bucket.delete();
    young_ready.delete();
    checking = 1'b0;
    base_seen = 1'b0;
    relaxed_until = -1;
  endfunction

  // Pool
  function automatic void pool_add(input longint bucket);
    if (pool_total == 0 || bucket < pool_low)
      pool_low = bucket;
    pool[slot(bucket)]++;
    pool_total++;
  endfunction

  function automatic void pool_remove(input longint bucket);
    pool[slot(bucket)]--;
    pool_total--;
    if (pool_total > 0)
      while (pool[slot(pool_low)] == 0)
        pool_low++;
  endfunction

  function automatic longint pool_pick();
    longint bucket;
    int     rank;
    bucket = pool_low;
    rank = below(pool_total);
    while (rank >= pool[slot(bucket)]) begin
      rank -= pool[slot(bucket)];
      bucket++;
    end
    return bucket;
  endfunction

  // Reference
  function automatic void apply(input int at);
    int index;
    index = past(at);
    if (history_enq[index]) begin
      ref_count[slot(history_enq_bucket[index])]++;
      ref_total++;
    end
    if (history_take[index]) begin
      if (ref_count[slot(history_take_bucket[index])] == 0)
        fail($sformatf("bench takes a cell of bucket %0h that is not counted",
                       history_take_bucket[index][11:0]));
      else begin
        ref_count[slot(history_take_bucket[index])]--;
        ref_total--;
      end
    end
  endfunction

  function automatic int threshold(input int margin, input int cells);
    return margin + (5 * cells) / 8;
  endfunction

  function automatic void observe();
    longint      now_bucket;
    longint      base;
    longint      now_then;
    int          later;
    int          ahead [16];
    int          expected_thr [16];
    int          expected_full;
    logic [16:0] expected_due;
    int          sendable;
    int          margin;
    shortint     slack;
    bit          relaxed;
    bit          above;

    apply(cycle - lag_cells);
    if (!checking && cycle >= check_from && !rst)
      checking = 1'b1;
    if (!checking)
      return;
    checked_cycles++;

    // Base
    now_bucket = now_abs >>> 4;
    base = now_bucket;
    checks++;
    if (near_base == 4'(now_bucket))
      base = now_bucket;
    else if (near_base == 4'(now_bucket - 1)) begin
      base = now_bucket - 1;
      cover_trailing++;
    end else begin
      errors_base++;
      fail($sformatf("near_base %0h with now_ts %04h", near_base, now_ts));
    end
    if (base_seen && base != last_base && base != last_base + 1) begin
      errors_base++;
      fail($sformatf("near_base moves from %0h to %0h", 4'(last_base), near_base));
    end
    base_seen = 1'b1;
    last_base = base;

    // Cells at or before each near bucket
    later = 0;
    for (longint bucket = base + WINDOW; bucket > base + 15; bucket--)
      later += ref_count[slot(bucket)];
    for (int j = 15; j >= 0; j--) begin
      ahead[j] = ref_total - later;
      later += ref_count[slot(base + j)];
    end

    // Thresholds
    sendable = history_sendable[past(cycle - lag_sendable_near)];
    margin = history_margin[past(cycle - lag_margin_near)];
    for (int j = 0; j < 16; j++) begin
      expected_thr[j] = threshold(margin, ahead[j] < sendable ? ahead[j] : sendable);
      if (ahead[j] > sendable)
        cover_sendable_bound++;
      else if (ahead[j] > 0)
        cover_ahead_bound++;
    end
    expected_full = threshold(history_margin[past(cycle - lag_margin_full)],
                              history_sendable[past(cycle - lag_sendable_full)]);

    // A cell taken after 2^16 ticks may leave the counts high for a while
    relaxed = relaxed_until >= 0 && cycle >= relaxed_from && base <= relaxed_until;
    above = 1'b0;
    for (int j = 0; j < 16; j++) begin
      checks++;
      if (relaxed && near_thr[j] > expected_thr[j]) begin
        above = 1'b1;
        expected_thr[j] = near_thr[j];
      end
      if (near_thr[j] !== 13'(expected_thr[j])) begin
        errors_thr++;
        fail($sformatf("near_thr[%0d] %0d, expected %0d (base %03h, ahead %0d, sendable %0d, margin %0d)",
                       j, near_thr[j], expected_thr[j], 12'(base), ahead[j], sendable, margin));
      end
    end
    if (above)
      cover_conservative++;
    checks++;
    if (full_thr !== 13'(expected_full)) begin
      errors_full++;
      fail($sformatf("full_thr %0d, expected %0d", full_thr, expected_full));
    end

    // Buckets due at their first tick
    now_then = history_now[past(cycle - lag_now)];
    expected_due[16] = expected_full >= 224;
    for (int j = 15; j >= 0; j--) begin
      slack = shortint'((base + j) * 16 - now_then - 1);
      expected_due[j] = expected_due[j+1] || int'(slack) <= expected_thr[j];
    end
    checks++;
    if (near_due !== expected_due) begin
      errors_due++;
      fail($sformatf("near_due %05h, expected %05h (base %03h, now_ts %04h)",
                     near_due, expected_due, 12'(base), 16'(now_then)));
    end
    if (expected_due == '1)
      cover_due_full++;
    else if (expected_due != '0)
      cover_due_partial++;
  endfunction

  // Lag measurement
  task automatic respond(output int near_lag, output int full_lag, output int due_lag);
    logic [12:0] near_before;
    logic [12:0] full_before;
    logic [16:0] due_before;
    int          from;

    near_before = near_thr[0];
    full_before = full_thr;
    due_before = near_due;
    from = cycle;
    near_lag = -1;
    full_lag = -1;
    due_lag = -1;
    repeat (2 * LAG_LIMIT) begin
      step();
      enq_valid = 1'b0;
      take_valid = 1'b0;
      if (near_lag < 0 && near_thr[0] != near_before)
        near_lag = cycle - from;
      if (full_lag < 0 && full_thr != full_before)
        full_lag = cycle - from;
      if (due_lag < 0 && near_due != due_before)
        due_lag = cycle - from;
    end
  endtask

  function automatic void check_lag(input string name, input int lag);
    if (lag < 1 || lag > LAG_LIMIT)
      fail($sformatf("no response of %s within 1 to %0d cycles (%0d)", name, LAG_LIMIT, lag));
  endfunction

  task automatic measure_lags();
    int take_lag;
    int unused_near;
    int unused_full;
    int unused_due;

    now_ts = 16'd8;
    sendable_cells = 12'd4095;
    cfg_close_margin = 9'd0;
    rst = 1'b1;
    repeat (4) step();
    rst = 1'b0;
    repeat (16) step();

    // The second of two cells in bucket 0 raises near_thr[0] to 1
    enq_valid = 1'b1;
    enq_bucket = 12'd0;
    step();
    enq_valid = 1'b0;
    step();
    enq_valid = 1'b1;
    respond(lag_cells, unused_full, unused_due);

    sendable_cells = 12'd0;
    respond(lag_sendable_near, lag_sendable_full, unused_due);
    sendable_cells = 12'd4095;
    repeat (16) step();

    cfg_close_margin = 9'd5;
    respond(lag_margin_near, lag_margin_full, unused_due);
    cfg_close_margin = 9'd0;
    repeat (16) step();

    take_valid = 1'b1;
    take_bucket = 12'd0;
    respond(take_lag, unused_full, unused_due);

    // With thresholds of zero, bucket 1 falls due at now_ts 15
    sendable_cells = 12'd0;
    now_ts = 16'd14;
    repeat (16) step();
    now_ts = 16'd15;
    respond(unused_near, unused_full, lag_now);

    $display("lags in cycles: enqueue %0d, take %0d, sendable_cells %0d (near_thr) %0d (full_thr), cfg_close_margin %0d (near_thr) %0d (full_thr), now_ts %0d (near_due)",
             lag_cells, take_lag, lag_sendable_near, lag_sendable_full,
             lag_margin_near, lag_margin_full, lag_now);
    check_lag("an enqueue", lag_cells);
    check_lag("a take", take_lag);
    check_lag("sendable_cells in near_thr", lag_sendable_near);
    check_lag("sendable_cells in full_thr", lag_sendable_full);
    check_lag("cfg_close_margin in near_thr", lag_margin_near);
    check_lag("cfg_close_margin in full_thr", lag_margin_full);
    check_lag("now_ts in near_due", lag_now);
    if (take_lag != lag_cells)
      fail("an enqueue and a take reach near_thr after different lags");
  endtask

  // Traffic phases
  localparam int PHASE_IDLE   = 0;
  localparam int PHASE_BURST  = 1;
  localparam int PHASE_STEADY = 2;
  localparam int PHASE_EDF    = 3;
  localparam int PHASE_RANDOM = 4;
  localparam int PHASE_MIXED  = 5;

  localparam int SENDABLE_ZERO   = 0;
  localparam int SENDABLE_ALL    = 1;
  localparam int SENDABLE_TRACK  = 2;
  localparam int SENDABLE_RANDOM = 3;
  localparam int SENDABLE_FEW    = 4;

  int  phase_left;
  int  enq_percent;
  int  take_percent;
  int  edf_percent;
  int  budget;
  int  sendable_mode;
  int  sendable_value;
  int  margin_value;
  int  sendable_limit = 4095;
  bit  last_enq;
  bit  enqueue_now;

  function automatic void next_phase();
    phase_left = 100 + below(4000);
    case (below(6))
      PHASE_IDLE:   begin enq_percent = 0;   take_percent = 0;  edf_percent = 100; end
      PHASE_BURST:  begin enq_percent = 100; take_percent = 10; edf_percent = 90;  end
      PHASE_STEADY: begin enq_percent = 40;  take_percent = 20; edf_percent = 85;  end
      PHASE_EDF:    begin enq_percent = 0;   take_percent = 90; edf_percent = 100; end
      PHASE_RANDOM: begin enq_percent = 0;   take_percent = 70; edf_percent = 0;   end
      PHASE_MIXED:  begin enq_percent = 50;  take_percent = 25; edf_percent = 30;  end
    endcase
    case (below(4))
      0:       budget = 511;
      1:       budget = 165;
      2:       budget = 24;
      default: budget = below(512);
    endcase
    sendable_mode = below(5);
    if (chance(30))
      case (below(5))
        0:       margin_value = 0;
        1:       margin_value = 24;
        2:       margin_value = 100;
        3:       margin_value = 511;
        default: margin_value = below(512);
      endcase
  endfunction

  // Stimulus
  longint enq_abs;
  longint take_abs;

  function automatic bit pool_later(input longint bucket);
    for (longint later_bucket = bucket + 2; later_bucket <= bucket + 34; later_bucket++)
      if (pool[slot(later_bucket)] != 0)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int counted();
    return pool_total + young_bucket.size();
  endfunction

  function automatic void enqueue(input longint bucket, input bit takeable);
    enq_valid = 1'b1;
    enq_bucket = bucket[11:0];
    enq_abs = bucket;
    if (takeable) begin
      young_bucket.push_back(bucket);
      young_ready.push_back(cycle + seed_delay[seed_index]);
    end
    cover_enqueues++;
  endfunction

  function automatic void take(input longint bucket);
    take_valid = 1'b1;
    take_bucket = bucket[11:0];
    take_abs = bucket;
    cover_takes++;
  endfunction

  // Old cells of SPECIAL_OLD, kept out of the pool and taken after about
  // 2^16 ticks. OLD_EMPTY and OLD_LATER are taken while their buckets alias
  // into the window again, the first with no other cell queued and the second
  // with later cells queued. OLD_CLEAR is taken after the window has passed it.
  localparam int OLD_EMPTY = 0;
  localparam int OLD_LATER = 1;
  localparam int OLD_CLEAR = 2;

  longint old_bucket [3];
  bit     old_live   [3];
  int     old_placed;

  function automatic bit old_waiting();
    return old_live[OLD_EMPTY] || old_live[OLD_LATER] || old_live[OLD_CLEAR];
  endfunction

  function automatic void take_old(input int which);
    take(old_bucket[which]);
    old_live[which] = 1'b0;
    if (which != OLD_CLEAR) begin
      relaxed_from = cycle;
      relaxed_until = (now_abs >>> 4) + 36;
      sendable_mode = SENDABLE_ALL;
      phase_left = 300;
    end
    if (which == OLD_EMPTY) begin
      enq_percent = 0;
      take_percent = 0;
    end
  endfunction

  function automatic void drive();
    longint bucket;
    longint now_bucket;
    bit     overdue;
    int     offset;
    int     index;

    enq_valid = 1'b0;
    take_valid = 1'b0;

    // Time
    if (!frozen) begin
      tick_left--;
      if (tick_left == 0) begin
        now_abs++;
        tick_left = tick_period();
        if (now_abs[15:0] == 16'h0000)
          cover_wraps++;
      end
    end
    now_ts = now_abs[15:0];
    now_bucket = now_abs >>> 4;

    if (!frozen) begin
      phase_left--;
      if (phase_left <= 0)
        next_phase();

      // Traffic that the old cells need around their takes
      if (old_live[OLD_EMPTY] && now_bucket >= old_bucket[OLD_EMPTY] + 4096 - 80) begin
        phase_left = 2;
        enq_percent = 0;
        take_percent = 100;
        edf_percent = 100;
      end else if (old_live[OLD_LATER] && now_bucket >= old_bucket[OLD_LATER] + 4096 - 24) begin
        phase_left = 2;
        enq_percent = 100;
        take_percent = 10;
        budget = 511;
      end

      // Enqueue
      if (seed_special[seed_index] == SPECIAL_OLD && old_placed < 3 && !last_enq) begin
        bucket = now_bucket + (old_placed == OLD_LATER ? 31 : 2);
        old_bucket[old_placed] = bucket;
        old_live[old_placed] = 1'b1;
        old_placed++;
        enqueue(bucket, 1'b0);
      end else if (enqueue_now
                   || !last_enq && counted() < CELL_LIMIT && chance(enq_percent)) begin
        case (below(20))
          0:       offset = -20;
          1:       offset = 511;
          default: offset = -20 + below(budget + 21);
        endcase
        enqueue((now_abs + offset) >>> 4, 1'b1);
      end
      enqueue_now = 1'b0;

      // Cells become takeable after the take delay
      while (young_ready.size() > 0 && young_ready[0] <= cycle) begin
        pool_add(young_bucket[0]);
        void'(young_bucket.pop_front());
        void'(young_ready.pop_front());
      end

      // Take, the earliest cell first when it waited long
      overdue = pool_total > 0 && pool_low < now_bucket - 128;
      if (old_live[OLD_EMPTY] && now_bucket >= old_bucket[OLD_EMPTY] + 4096 - 16
          && (counted() == 0 || now_bucket >= old_bucket[OLD_EMPTY] + 4096 - 2))
        take_old(OLD_EMPTY);
      else if (old_live[OLD_LATER] && now_bucket >= old_bucket[OLD_LATER] + 4096 - 16
               && (pool_later(now_bucket) || now_bucket >= old_bucket[OLD_LATER] + 4096 - 2))
        take_old(OLD_LATER);
      else if (old_live[OLD_CLEAR] && now_bucket >= old_bucket[OLD_CLEAR] + 4096 + 40)
        take_old(OLD_CLEAR);
      else if (pool_total > 0 && (overdue || chance(take_percent))) begin
        if (overdue || chance(edf_percent))
          bucket = pool_low;
        else begin
          bucket = pool_pick();
          cover_random_takes++;
        end
        pool_remove(bucket);
        take(bucket);
      end

      // Sendable cells around, below or above the count
      case (sendable_mode)
        SENDABLE_ZERO:   sendable_value = 0;
        SENDABLE_ALL:    sendable_value = sendable_limit;
        SENDABLE_TRACK:  if (chance(30)) sendable_value = counted() - 40 + below(81);
        SENDABLE_RANDOM: if (chance(5)) sendable_value = below(sendable_limit + 1);
        SENDABLE_FEW:    if (chance(20)) sendable_value = below(64);
      endcase
      if (sendable_value < 0)
        sendable_value = 0;
      if (sendable_value > sendable_limit)
        sendable_value = sendable_limit;
      sendable_cells = 12'(sendable_value);
      cfg_close_margin = 9'(margin_value);
    end

    last_enq = enq_valid;
    if (counted() > cover_peak)
      cover_peak = counted();

    index = past(cycle);
    history_enq[index]         = enq_valid;
    history_enq_bucket[index]  = enq_abs;
    history_take[index]        = take_valid;
    history_take_bucket[index] = take_abs;
    history_sendable[index]    = sendable_cells;
    history_margin[index]      = cfg_close_margin;
    history_now[index]         = now_abs;
  endfunction

  task automatic cycle_once();
    step();
    observe();
    drive();
  endtask

  // A reset takes now_ts back to zero, as the core reset does in the image
  task automatic reset_in_traffic();
    rst = 1'b1;
    clear_state();
    now_abs = ((now_abs >>> 16) + 1) <<< 16;
    frozen = 1'b1;
    repeat (3) cycle_once();
    rst = 1'b0;
    frozen = 1'b0;
    tick_left = tick_period();
    check_from = cycle + LAG_LIMIT + 1;
    enqueue_now = 1'b1;
  endtask

  task automatic run_seed();
    int     ticks;
    longint last_abs;
    int     catch_up;
    string  period_text;
    bit     reset_done;

    prng = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed_value[seed_index]);
    repeat (4) void'(below(2));
    clear_state();
    cover_sendable_bound = 0;
    cover_ahead_bound = 0;
    cover_due_partial = 0;
    cover_due_full = 0;
    cover_conservative = 0;
    cover_trailing = 0;
    cover_peak = 0;
    cover_wraps = 0;
    cover_enqueues = 0;
    cover_takes = 0;
    cover_random_takes = 0;
    seed_first_cycle = cycle;
    seed_errors = 0;

    now_abs = EPOCH + seed_start[seed_index];
    reset_done = seed_special[seed_index] != SPECIAL_RESET;
    tick_left = tick_period();
    last_enq = 1'b0;
    enqueue_now = 1'b0;
    old_placed = 0;
    old_live = '{1'b0, 1'b0, 1'b0};
    margin_value = 24;
    sendable_value = 0;
    cfg_close_margin = 9'(margin_value);
    sendable_cells = 12'(sendable_value);
    next_phase();

    // Reset, then hold now_ts while the base walks up from zero
    frozen = 1'b1;
    rst = 1'b1;
    repeat (4) cycle_once();
    rst = 1'b0;
    catch_up = 2 * (seed_start[seed_index] >>> 4) + 16;
    check_from = cycle + catch_up;
    repeat (catch_up) cycle_once();
    frozen = 1'b0;

    // Traffic
    ticks = 0;
    while (ticks < seed_ticks[seed_index]) begin
      last_abs = now_abs;
      cycle_once();
      if (now_abs != last_abs)
        ticks++;
      if (!reset_done && ticks >= seed_ticks[seed_index] / 2 && counted() > 100) begin
        reset_done = 1'b1;
        reset_in_traffic();
      end
    end

    // Drain in deadline order
    enq_percent = 0;
    take_percent = 100;
    edf_percent = 100;
    phase_left = 1 << 30;
    while (counted() > 0 || old_waiting())
      cycle_once();
    repeat (2 * LAG_LIMIT) cycle_once();
    if (ref_total != 0)
      fail($sformatf("%0d cells still counted after the drain", ref_total));

    period_text = "2 to 16";
    if (seed_period[seed_index] != 0)
      period_text = $sformatf("%0d", seed_period[seed_index]);
    $display("seed %0d: %0d cycles, %0d ticks of %0s cycles from now_ts %04h, %0d wraps, %0d errors",
             seed_value[seed_index], cycle - seed_first_cycle, seed_ticks[seed_index], period_text,
             16'(seed_start[seed_index]), cover_wraps, seed_errors);
    $display("  %0d enqueues, %0d takes (%0d in random order), peak %0d cells",
             cover_enqueues, cover_takes, cover_random_takes, cover_peak);
    $display("  near_thr limited by sendable_cells %0d times and by the count %0d times",
             cover_sendable_bound, cover_ahead_bound);
    $display("  near_due partly set in %0d cycles, all set in %0d, near_base one bucket behind in %0d",
             cover_due_partial, cover_due_full, cover_trailing);
    $display("  near_thr above the count after a take of an aliased bucket in %0d cycles",
             cover_conservative);
    if (cover_sendable_bound == 0 || cover_ahead_bound == 0 || cover_due_partial == 0
        || cover_trailing == 0)
      fail("a threshold case was never reached");
    if (seed_start[seed_index] + seed_ticks[seed_index] > 65536 && cover_wraps == 0)
      fail("now_ts never wrapped");
  endtask

  initial begin
    int first;
    int last;

    first = 0;
    last = SEEDS - 1;
    if ($value$plusargs("seed_index=%d", first))
      last = first;
    if ($value$plusargs("sendable_limit=%d", sendable_limit))
      $display("sendable_cells drawn up to %0d", sendable_limit);

    measuring = 1'b1;
    measure_lags();
    measuring = 1'b0;
    for (seed_index = first; seed_index <= last; seed_index++)
      run_seed();

    if (errors == 0)
      $display("PASS: %0d seeds, %0d cycles checked, %0d checks, lag %0d cycles from an enqueue or take",
               last - first + 1, checked_cycles, checks, lag_cells);
    else
      $display("FAIL: %0d errors in %0d cycles checked (near_base %0d, near_thr %0d, full_thr %0d, near_due %0d)",
               errors, checked_cycles, errors_base, errors_thr, errors_full, errors_due);
    $finish;
  end

endmodule
