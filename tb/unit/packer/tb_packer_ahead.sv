// Unit bench for hs_packer_ahead: close thresholds against a model buffer with held destinations and tier 2
`timescale 1ns / 1ps

module tb_packer_ahead;

  // Sizes. Absolute time starts at EPOCH ticks, so that deadlines before the
  // first tick still give positive bucket numbers.
  localparam int     HISTORY    = 64;
  localparam int     LAG_LIMIT  = 8;
  localparam int     RING       = 8192;
  localparam int     WINDOW     = 48;
  localparam int     CELLS      = 4096;
  localparam int     CELL_LIMIT = 2040;
  localparam int     DESTS      = 32;
  localparam int     SPAN       = 20;
  localparam int     OVERDUE    = 128;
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
  logic              queue_valid = 1'b0;
  logic              queue_take = 1'b0;
  logic [11:0]       queue_bucket = '0;
  logic              queue_blocked = 1'b0;
  logic [11:0]       moved_change = '0;
  logic [11:0]       moved_visit = '0;
  logic [15:0][12:0] near_thr;
  logic [16:0]       near_due;
  logic [3:0]        near_base;
  logic [12:0]       full_thr;

  hs_packer_ahead dut (
    .clk (clk), .rst (rst), .now_ts (now_ts), .sendable_cells (sendable_cells),
    .cfg_close_margin (cfg_close_margin),
    .enq_valid (enq_valid), .enq_bucket (enq_bucket),
    .queue_valid (queue_valid), .queue_take (queue_take), .queue_bucket (queue_bucket),
    .queue_blocked (queue_blocked), .moved_change (moved_change), .moved_visit (moved_visit),
    .near_thr (near_thr), .near_due (near_due), .near_base (near_base), .full_thr (full_thr)
  );

  // Seeds
  // A period of 0 draws 2 to 16 cycles for every tick. A plain seed never
  // holds a destination and never makes a cell tier 2. The special cases
  // are bits.
  localparam int SEEDS = 8;
  localparam int SPECIAL_NONE  = 0;
  localparam int SPECIAL_RESET = 1;
  localparam int SPECIAL_PLAIN = 2;
  localparam int SPECIAL_OLD   = 4;

  int seed_value   [SEEDS] = '{11, 23, 37, 41, 53, 67, 79, 97};
  int seed_period  [SEEDS] = '{8, 2, 16, 0, 3, 5, 0, 2};
  int seed_start   [SEEDS] = '{16'h8000, 16'hF400, 16'hFC00, 16'h8000, 16'h0000, 16'hFFF0, 16'hFF00, 16'h0000};
  int seed_ticks   [SEEDS] = '{70000, 20000, 5000, 20000, 70000, 10000, 12000, 66000};
  int seed_special [SEEDS] = '{SPECIAL_RESET, SPECIAL_NONE, SPECIAL_NONE, SPECIAL_NONE,
                               SPECIAL_PLAIN | SPECIAL_OLD, SPECIAL_RESET, SPECIAL_NONE, SPECIAL_NONE};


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

  function automatic bit permille(input int rate);
    return below(1000) < rate;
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
  int errors_bound = 0;
  int errors_definition = 0;
  int errors_plain = 0;
  int errors_bench = 0;
  int seed_first_cycle = 0;
  bit measuring = 1'b0;
  bit bound_only = 1'b0;

  function automatic void fail(input string message);
    errors++;
    seed_errors++;
    if (measuring)
      $display("ERROR lag measurement: %s", message);
    else if (seed_errors <= MAX_ERRORS)
      $display("ERROR seed %0d cycle %0d: %s", seed_value[seed_index], cycle - seed_first_cycle, message);
  endfunction

  function automatic bit special(input int which);
    return (seed_special[seed_index] & which) != 0;
  endfunction

  function automatic void bench_fault(input string message);
    errors_bench++;
    fail({"bench: ", message});
  endfunction

  task automatic step();
    @(posedge clk);
    #1;
    cycle++;
  endtask

  // Lags in cycles from an input to the outputs, measured before the seeds
  int lag_enq;
  int lag_queue;
  int lag_change;
  int lag_visit;
  int lag_sendable_near;
  int lag_sendable_full;
  int lag_margin_near;
  int lag_margin_full;
  int lag_now;

  // Inputs by cycle, and the model buffer at the end of each cycle
  bit     history_enq          [HISTORY];
  longint history_enq_bucket   [HISTORY];
  bit     history_queue        [HISTORY];
  bit     history_take         [HISTORY];
  bit     history_blocked      [HISTORY];
  longint history_queue_bucket [HISTORY];
  int     history_change       [HISTORY];
  int     history_visit        [HISTORY];
  int     history_sendable     [HISTORY];
  int     history_margin       [HISTORY];
  longint history_now          [HISTORY];
  int     history_model        [HISTORY];
  longint history_low          [HISTORY];
  int     history_ahead        [HISTORY][SPAN];

  // Model buffer. A cell is in flight from its handover to its enqueue, then
  // queued on its destination's list and its bucket's list.
  int     cell_dest   [CELLS];
  longint cell_bucket [CELLS];
  bit     cell_tier2  [CELLS];
  bit     cell_uncounted [CELLS];
  bit     cell_old    [CELLS];
  int     dest_next   [CELLS];
  int     dest_prev   [CELLS];
  int     bucket_next [CELLS];
  int     bucket_prev [CELLS];
  int     queued_pos  [CELLS];
  int     free_cells  [CELLS];
  int     free_count;
  int     queued_cells [CELLS];
  int     queued_count;
  longint queued_low;

  int     dest_head  [DESTS];
  int     dest_tier1 [DESTS];
  bit     dest_held  [DESTS];
  bit     dest_keep  [DESTS];
  int     release_at [DESTS];
  longint held_since [DESTS];
  int     bucket_head [RING];

  int     flight_cell [16];
  int     flight_due  [16];
  int     flight_read;
  int     flight_count;
  int     flight_last_due;

  // Sendable tier-1 cells and cells in flight, by bucket
  int     sendable_model;
  int     bound_cells [RING];
  int     bound_total;

  // Reference of the definition, as of the lagged inputs. The later count of
  // a bucket is the cells after it, plus the removals that found it at zero,
  // less the moved cells taken off it. A second set of counts ignores the
  // moves, to show where the bound needs them.
  int     ref_flight;
  int     ref_later [RING];
  int     ref_lost  [RING];
  int     ref_moved [RING];
  int     ref_unmoved_lost [RING];
  longint ref_cleared;

  // Time
  longint now_abs;
  int     tick_left;
  bit     frozen;

  // Checker state
  bit     checking;
  int     check_from;
  bit     base_seen;
  longint last_base;

  // Coverage
  longint cover_sendable_bound;
  longint cover_count_bound;
  longint cover_moved_needed;
  longint cover_tight_moved;
  longint cover_moves;
  longint cover_moves_short;
  longint cover_moves_partial;
  longint cover_due_partial;
  longint cover_due_full;
  longint cover_trailing;
  int     cover_peak;
  int     cover_peak_moved;
  int     cover_wraps;
  longint cover_enqueues;
  longint cover_enqueues_blocked;
  longint cover_takes;
  longint cover_takes_blocked;
  longint cover_random_takes;
  longint cover_uncounted_takes;
  longint cover_lost;
  longint cover_aliased;
  longint cover_conservative;
  longint cover_holds;
  longint cover_loaded_holds;
  longint cover_flaps;
  longint cover_long_holds;
  longint cover_changes;
  longint cover_moved_cells;
  longint cover_rejoined;

  function automatic int tick_period();
    int period;
    period = seed_period[seed_index];
    return period == 0 ? 2 + below(15) : period;
  endfunction

  function automatic int mean_period();
    return seed_period[seed_index] == 0 ? 9 : seed_period[seed_index];
  endfunction

  function automatic void clear_state();
    for (int i = 0; i < RING; i++) begin
      bucket_head[i] = -1;
      bound_cells[i] = 0;
      ref_later[i] = 0;
      ref_lost[i] = 0;
      ref_moved[i] = 0;
      ref_unmoved_lost[i] = 0;
    end
    for (int i = 0; i < CELLS; i++)
      free_cells[i] = CELLS - 1 - i;
    free_count = CELLS;
    queued_count = 0;
    queued_low = 0;
    for (int d = 0; d < DESTS; d++) begin
      dest_head[d] = -1;
      dest_tier1[d] = 0;
      dest_held[d] = 1'b0;
      dest_keep[d] = 1'b0;
    end
    flight_read = 0;
    flight_count = 0;
    flight_last_due = 0;
    sendable_model = 0;
    bound_total = 0;
    for (int i = 0; i < HISTORY; i++) begin
      history_enq[i] = 1'b0;
      history_queue[i] = 1'b0;
      history_change[i] = 0;
      history_visit[i] = 0;
      history_sendable[i] = 0;
      history_model[i] = 0;
    end
    ref_flight = 0;
    ref_cleared = 0;
    checking = 1'b0;
    base_seen = 1'b0;
  endfunction

  // Model buffer
  int change_sum;
  int visit_sum;

  function automatic void bound_add(input longint bucket, input int delta);
    int s;
    s = slot(bucket);
    bound_cells[s] += delta;
    bound_total += delta;
  endfunction

  function automatic bit is_sendable(input int id);
    return !cell_tier2[id] && !dest_held[cell_dest[id]];
  endfunction

  function automatic void link(input int id);
    int d;
    int s;
    d = cell_dest[id];
    s = slot(cell_bucket[id]);
    if (queued_count > 0 && (cell_bucket[id] - queued_low >= RING || queued_low - cell_bucket[id] >= RING))
      bench_fault($sformatf("bucket %0d lies a ring away from %0d", cell_bucket[id], queued_low));
    dest_prev[id] = -1;
    dest_next[id] = dest_head[d];
    if (dest_head[d] >= 0)
      dest_prev[dest_head[d]] = id;
    dest_head[d] = id;
    if (cell_old[id])
      return;
    bucket_prev[id] = -1;
    bucket_next[id] = bucket_head[s];
    if (bucket_head[s] >= 0)
      bucket_prev[bucket_head[s]] = id;
    bucket_head[s] = id;
    if (queued_count == 0 || cell_bucket[id] < queued_low)
      queued_low = cell_bucket[id];
    queued_pos[id] = queued_count;
    queued_cells[queued_count] = id;
    queued_count++;
  endfunction

  function automatic void unlink(input int id);
    int d;
    int s;
    int last;
    d = cell_dest[id];
    s = slot(cell_bucket[id]);
    if (dest_prev[id] >= 0)
      dest_next[dest_prev[id]] = dest_next[id];
    else
      dest_head[d] = dest_next[id];
    if (dest_next[id] >= 0)
      dest_prev[dest_next[id]] = dest_prev[id];
    free_cells[free_count] = id;
    free_count++;
    if (cell_old[id])
      return;
    if (bucket_prev[id] >= 0)
      bucket_next[bucket_prev[id]] = bucket_next[id];
    else
      bucket_head[s] = bucket_next[id];
    if (bucket_next[id] >= 0)
      bucket_prev[bucket_next[id]] = bucket_prev[id];
    last = queued_cells[queued_count - 1];
    queued_cells[queued_pos[id]] = last;
    queued_pos[last] = queued_pos[id];
    queued_count--;
    if (queued_count > 0)
      while (bucket_head[slot(queued_low)] < 0)
        queued_low++;
  endfunction

  // The destination's tier-1 cells leave or rejoin the sendable cells
  function automatic void move_tier1(input int d, input int delta);
    for (int id = dest_head[d]; id >= 0; id = dest_next[id])
      if (!cell_tier2[id])
        bound_add(cell_bucket[id], delta);
    sendable_model += delta * dest_tier1[d];
  endfunction

  function automatic void hold_dest(input int d, input int duration, input bit keep);
    dest_held[d] = 1'b1;
    dest_keep[d] = keep;
    release_at[d] = cycle + duration;
    held_since[d] = now_abs;
    visit_sum += dest_tier1[d];
    cover_moved_cells += dest_tier1[d];
    move_tier1(d, -1);
    cover_holds++;
    if (dest_tier1[d] > 0)
      cover_loaded_holds++;
  endfunction

  function automatic void release_dest(input int d);
    move_tier1(d, 1);
    dest_held[d] = 1'b0;
    if (now_abs - held_since[d] >= 1024 && dest_tier1[d] > 0)
      cover_long_holds++;
    cover_rejoined += dest_tier1[d];
  endfunction

  // Every tier-1 cell of the destination turns tier 2. Only those of a
  // destination that is not held leave the sendable cells.
  function automatic void demote(input int d);
    if (!dest_held[d]) begin
      move_tier1(d, -1);
      change_sum += dest_tier1[d];
      cover_moved_cells += dest_tier1[d];
      if (dest_tier1[d] > 0)
        cover_changes++;
    end
    for (int id = dest_head[d]; id >= 0; id = dest_next[id])
      cell_tier2[id] = 1'b1;
    dest_tier1[d] = 0;
  endfunction

  longint enq_abs;
  longint queue_abs;

  function automatic void handover(input longint bucket, input int d, input bit old);
    int id;
    int due;
    id = free_cells[free_count - 1];
    free_count--;
    cell_dest[id] = d;
    cell_bucket[id] = bucket;
    cell_tier2[id] = 1'b0;
    cell_old[id] = old;
    due = cycle + 4 + below(5);
    if (flight_count > 0 && due <= flight_last_due)
      due = flight_last_due + 1;
    if (due > cycle + 8)
      bench_fault("no enqueue slot within eight cycles");
    flight_cell[(flight_read + flight_count) % 16] = id;
    flight_due[(flight_read + flight_count) % 16] = due;
    flight_count++;
    flight_last_due = due;
    bound_add(bucket, 1);
    enq_valid = 1'b1;
    enq_bucket = bucket[11:0];
    enq_abs = bucket;
  endfunction

  int tier2_percent;

  function automatic void clear_inputs();
    enq_valid = 1'b0;
    queue_valid = 1'b0;
    queue_take = 1'b0;
    queue_blocked = 1'b0;
    moved_change = '0;
    moved_visit = '0;
  endfunction

  function automatic void queue_event(input bit take, input longint bucket, input bit blocked);
    queue_valid = 1'b1;
    queue_take = take;
    queue_bucket = 12'(bucket);
    queue_blocked = blocked;
  endfunction

  function automatic void enqueue_due();
    int  id;
    int  d;
    bit  blocked;
    id = flight_cell[flight_read];
    flight_read = (flight_read + 1) % 16;
    flight_count--;
    d = cell_dest[id];

    // An enqueue into a held queue may turn the whole queue tier 2.
    // Otherwise its cell is queued blocked but tier 1, and it joins the
    // sendable cells at the release without having a later count.
    if (dest_held[d] && !dest_keep[d] && chance(10))
      demote(d);
    blocked = dest_held[d] || chance(tier2_percent);
    cell_tier2[id] = !dest_held[d] && blocked;
    cell_uncounted[id] = dest_held[d];
    link(id);
    if (!cell_tier2[id])
      dest_tier1[d]++;
    if (blocked)
      bound_add(cell_bucket[id], -1);
    else
      sendable_model++;
    queue_event(1'b0, cell_bucket[id], blocked);
    queue_abs = cell_bucket[id];
    cover_enqueues++;
    if (blocked)
      cover_enqueues_blocked++;
  endfunction

  function automatic void take(input int id);
    bit blocked;
    blocked = !is_sendable(id);
    if (!cell_tier2[id])
      dest_tier1[cell_dest[id]]--;
    if (!blocked) begin
      sendable_model--;
      bound_add(cell_bucket[id], -1);
      if (cell_uncounted[id])
        cover_uncounted_takes++;
    end
    queue_event(1'b1, cell_bucket[id], blocked);
    queue_abs = cell_bucket[id];
    unlink(id);
    cover_takes++;
    if (blocked)
      cover_takes_blocked++;
  endfunction

  // The earliest cell, or the earliest sendable one among the first 64
  function automatic int earliest(input bit sendable_first);
    longint bucket;
    int     id;
    int     first;
    int     seen;
    bucket = queued_low;
    first = bucket_head[slot(bucket)];
    if (!sendable_first)
      return first;
    seen = 0;
    id = first;
    while (seen < 64) begin
      while (id < 0) begin
        bucket++;
        if (bucket > queued_low + 40)
          return first;
        id = bucket_head[slot(bucket)];
      end
      if (is_sendable(id))
        return id;
      id = bucket_next[id];
      seen++;
    end
    return first;
  endfunction

  // Traffic phases
  localparam int PHASE_IDLE   = 0;
  localparam int PHASE_BURST  = 1;
  localparam int PHASE_STEADY = 2;
  localparam int PHASE_EDF    = 3;
  localparam int PHASE_RANDOM = 4;
  localparam int PHASE_MIXED  = 5;

  localparam int HOLD_QUIET = 0;
  localparam int HOLD_SOME  = 1;
  localparam int HOLD_FLAP  = 2;
  localparam int HOLD_LONG  = 3;

  int  phase_left;
  int  enq_percent;
  int  take_percent;
  int  edf_percent;
  int  schedule_percent;
  int  budget;
  int  margin_value;
  int  hold_mode;
  int  flap_dest [2];
  int  demote_permille;
  int  sweep_permille;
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
    schedule_percent = below(3) == 0 ? 0 : 90;
    case (below(4))
      0:       budget = 511;
      1:       budget = 165;
      2:       budget = 24;
      default: budget = below(512);
    endcase
    if (chance(30))
      case (below(5))
        0:       margin_value = 0;
        1:       margin_value = 24;
        2:       margin_value = 100;
        3:       margin_value = 511;
        default: margin_value = below(512);
      endcase

    // Holds and tier 2
    hold_mode = below(4);
    flap_dest[0] = below(4);
    flap_dest[1] = below(DESTS);
    case (below(3))
      0:       demote_permille = 0;
      1:       demote_permille = 2;
      default: demote_permille = 20;
    endcase
    case (below(3))
      0:       tier2_percent = 0;
      1:       tier2_percent = 5;
      default: tier2_percent = 30;
    endcase
    sweep_permille = below(2) == 0 || hold_mode == HOLD_LONG ? 0 : 5;
    if (special(SPECIAL_PLAIN)) begin
      hold_mode = HOLD_QUIET;
      demote_permille = 0;
      tier2_percent = 0;
      sweep_permille = 0;
    end
  endfunction

  // One hold or release a cycle, as a cursor would move them
  function automatic void destinations();
    int d;
    for (d = 0; d < DESTS; d++)
      if (dest_held[d] && release_at[d] <= cycle) begin
        release_dest(d);
        return;
      end
    d = below(DESTS);
    case (hold_mode)
      HOLD_SOME:
        if (chance(1) && !dest_held[d])
          hold_dest(d, 50 + below(5000), 1'b0);
      HOLD_FLAP: begin
        d = flap_dest[below(2)];
        if (chance(30) && !dest_held[d]) begin
          hold_dest(d, 2 + below(39), 1'b0);
          cover_flaps++;
        end
      end
      HOLD_LONG: begin
        if (chance(50))
          d = below(4);
        if (permille(2) && !dest_held[d])
          hold_dest(d, (600 + below(2400)) * mean_period(), 1'b1);
      end
      default: ;
    endcase

    // Tier-1 cells turned tier 2, with or without a hold
    d = below(DESTS);
    if (permille(demote_permille) && !dest_held[d])
      demote(d);
    d = below(DESTS);
    if (permille(sweep_permille) && dest_held[d] && !dest_keep[d])
      demote(d);
  endfunction

  function automatic int counted();
    return queued_count + flight_count;
  endfunction

  // Old cells of SPECIAL_OLD, kept off the bucket lists and taken after about
  // 2^16 ticks. OLD_EMPTY and OLD_LATER are taken while their buckets alias
  // into the window again, the first with no other cell queued and the second
  // with later cells queued. OLD_CLEAR is taken after the window has passed it.
  localparam int OLD_EMPTY = 0;
  localparam int OLD_LATER = 1;
  localparam int OLD_CLEAR = 2;

  int     old_cell   [3];
  longint old_bucket [3];
  bit     old_live   [3];
  int     old_placed;
  int     relaxed_from;
  longint relaxed_until;

  function automatic bit old_waiting();
    return old_live[OLD_EMPTY] || old_live[OLD_LATER] || old_live[OLD_CLEAR];
  endfunction

  function automatic void take_old(input int which);
    take(old_cell[which]);
    old_live[which] = 1'b0;
    if (which != OLD_CLEAR) begin
      relaxed_from = cycle;
      relaxed_until = (now_abs >>> 4) + 36;
      phase_left = 300;
    end
    if (which == OLD_EMPTY) begin
      enq_percent = 0;
      take_percent = 0;
    end
  endfunction

  function automatic bit queued_later(input longint bucket);
    for (longint later = bucket + 2; later <= bucket + 34; later++)
      if (bucket_head[slot(later)] >= 0)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void drive();
    longint now_bucket;
    bit     overdue;
    int     offset;
    int     index;
    int     id;
    int     d;
    longint low;
    int     later;

    clear_inputs();
    change_sum = 0;
    visit_sum = 0;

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

      destinations();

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

      // Queue event: the enqueue that is due, else a take
      overdue = queued_count > 0 && queued_low < now_bucket - OVERDUE;
      if (flight_count > 0 && flight_due[flight_read] <= cycle)
        enqueue_due();
      else if (old_live[OLD_EMPTY] && now_bucket >= old_bucket[OLD_EMPTY] + 4096 - 16
               && (counted() == 0 || now_bucket >= old_bucket[OLD_EMPTY] + 4096 - 2))
        take_old(OLD_EMPTY);
      else if (old_live[OLD_LATER] && now_bucket >= old_bucket[OLD_LATER] + 4096 - 16
               && (queued_later(now_bucket) || now_bucket >= old_bucket[OLD_LATER] + 4096 - 2))
        take_old(OLD_LATER);
      else if (old_live[OLD_CLEAR] && now_bucket >= old_bucket[OLD_CLEAR] + 4096 + 40)
        take_old(OLD_CLEAR);
      else if (queued_count > 0 && (overdue || chance(take_percent))) begin
        if (overdue)
          id = earliest(1'b0);
        else if (chance(edf_percent))
          id = earliest(chance(schedule_percent));
        else begin
          id = queued_cells[below(queued_count)];
          cover_random_takes++;
        end
        take(id);
      end

      // Handover, never in two cycles in a row
      if (special(SPECIAL_OLD) && old_placed < 3 && !last_enq) begin
        old_bucket[old_placed] = now_bucket + (old_placed == OLD_LATER ? 31 : 2);
        old_cell[old_placed] = free_cells[free_count - 1];
        old_live[old_placed] = 1'b1;
        handover(old_bucket[old_placed], 0, 1'b1);
        old_placed++;
      end else if (enqueue_now || !last_enq && counted() < CELL_LIMIT && chance(enq_percent)) begin
        case (below(20))
          0:       offset = -20;
          1:       offset = 511;
          default: offset = -20 + below(budget + 21);
        endcase
        d = chance(60) ? below(4) : below(DESTS);
        handover((now_abs + offset) >>> 4, d, 1'b0);
      end
      enqueue_now = 1'b0;
      cfg_close_margin = 9'(margin_value);
    end
    last_enq = enq_valid;
    moved_change = 12'(change_sum);
    moved_visit = 12'(visit_sum);
    if (counted() > cover_peak)
      cover_peak = counted();
    if (change_sum + visit_sum > cover_peak_moved)
      cover_peak_moved = change_sum + visit_sum;

    // The buffer's count shows the events of a cycle two cycles later
    index = past(cycle);
    history_model[index] = sendable_model;
    sendable_cells = 12'(history_model[past(cycle - 2)]);

    history_enq[index]          = enq_valid;
    history_enq_bucket[index]   = enq_abs;
    history_queue[index]        = queue_valid;
    history_take[index]         = queue_take;
    history_blocked[index]      = queue_blocked;
    history_queue_bucket[index] = queue_abs;
    history_change[index]       = change_sum;
    history_visit[index]        = visit_sum;
    history_sendable[index]     = sendable_cells;
    history_margin[index]       = cfg_close_margin;
    history_now[index]          = now_abs;

    // Sendable and in-flight cells at or before each bucket from low on
    low = now_bucket - 2;
    history_low[index] = low;
    later = 0;
    for (longint bucket = low + WINDOW; bucket >= low + SPAN; bucket--)
      later += bound_cells[slot(bucket)];
    for (int k = SPAN - 1; k >= 0; k--) begin
      history_ahead[index][k] = bound_total - later;
      later += bound_cells[slot(low + k)];
    end
  endfunction

  // Reference
  // Cells of buckets at or before the base, and buckets before it, never
  // count again
  function automatic void reference_clear(input longint base);
    if (base + 1 - ref_cleared > RING) begin
      for (int i = 0; i < RING; i++) begin
        ref_later[i] = 0;
        ref_lost[i] = 0;
        ref_moved[i] = 0;
        ref_unmoved_lost[i] = 0;
      end
      ref_cleared = base + 1;
    end
    while (ref_cleared <= base) begin
      ref_later[slot(ref_cleared)] = 0;
      ref_lost[slot(ref_cleared - 1)] = 0;
      ref_moved[slot(ref_cleared - 1)] = 0;
      ref_unmoved_lost[slot(ref_cleared - 1)] = 0;
      ref_cleared++;
    end
  endfunction

  // Later counts of the 32 buckets from the base, with and without moves
  int later_j [32];
  int unmoved_j [32];

  function automatic void later_counts(input longint base);
    int sum;
    int s;
    sum = 0;
    for (longint bucket = base + WINDOW; bucket > base + 31; bucket--)
      sum += ref_later[slot(bucket)];
    for (int j = 31; j >= 0; j--) begin
      s = slot(base + j);
      later_j[j] = sum + ref_lost[s] - ref_moved[s];
      unmoved_j[j] = sum + ref_unmoved_lost[s];
      sum += ref_later[s];
    end
  endfunction

  function automatic void remove_later(input longint base, input longint bucket);
    later_counts(base);
    for (int j = 0; j < 32; j++)
      if (base + j < bucket) begin
        if (later_j[j] == 0) begin
          ref_lost[slot(base + j)]++;
          if (j < 16)
            cover_lost++;
        end
        if (unmoved_j[j] == 0)
          ref_unmoved_lost[slot(base + j)]++;
      end
    ref_later[slot(bucket)]--;
  endfunction

  // Moved cells come off every later count, which stops at zero. They are
  // applied after the handover and the queue event that reach the counts in
  // the same cycle, which gives the same counts as the unit's one clamp of
  // the summed step.
  function automatic void move_later(input longint base, input int moved);
    int s;
    int taken;
    bit short;
    bit partial;
    if (moved == 0)
      return;
    later_counts(base);
    short = 1'b0;
    partial = 1'b0;
    for (int j = 0; j < 32; j++) begin
      s = slot(base + j);
      taken = later_j[j] < moved ? later_j[j] : moved;
      ref_moved[s] += taken;
      if (taken < moved) begin
        short = 1'b1;
        if (taken > 0)
          partial = 1'b1;
      end
    end
    cover_moves++;
    if (short)
      cover_moves_short++;
    if (partial)
      cover_moves_partial++;
  endfunction

  function automatic void apply(input longint base);
    int     index;
    int     offset;
    longint bucket;

    index = past(cycle - lag_enq);
    bucket = history_enq_bucket[index];
    offset = int'(12'(bucket[11:0] - base[11:0]));
    if (history_enq[index]) begin
      ref_flight++;
      if (bucket > base + 32)
        bench_fault($sformatf("a cell of bucket %03h is handed over with base %03h", bucket[11:0], base[11:0]));
      else if (bucket > base)
        ref_later[slot(bucket)]++;
    end

    index = past(cycle - lag_queue);
    // The unit sees 12 bits of a bucket, so a cell 2^16 ticks old is taken
    // out of the bucket it aliases to
    bucket = history_queue_bucket[index];
    offset = int'(12'(bucket[11:0] - base[11:0]));
    if (history_queue[index]) begin
      if (!history_take[index])
        ref_flight--;
      if (history_take[index] != history_blocked[index] && offset >= 1 && offset <= 32) begin
        remove_later(base, base + offset);
        if (base + offset != bucket)
          cover_aliased++;
      end
    end

    move_later(base, history_change[past(cycle - lag_change)] + history_visit[past(cycle - lag_visit)]);
  endfunction

  function automatic int threshold(input int margin, input int cells);
    return margin + (5 * cells) / 8;
  endfunction

  function automatic int bounded(input int sendable, input int cells);
    return cells < 0 ? 0 : cells < sendable ? cells : sendable;
  endfunction

  function automatic void observe();
    longint      now_bucket;
    longint      base;
    longint      now_then;
    longint      low;
    bit          base_known;
    int          count [16];
    int          expected_thr [16];
    int          expected_full;
    logic [16:0] expected_due;
    int          sendable;
    int          margin;
    int          moment;
    int          index;
    int          offset;
    int          lower;
    shortint     slack;
    bit          relaxed;
    bit          conservative;

    if (!checking && cycle >= check_from && !rst)
      checking = 1'b1;

    // Base of the outputs, one bucket behind now_ts at most
    now_bucket = now_abs >>> 4;
    base_known = 1'b1;
    if (near_base == 4'(now_bucket))
      base = now_bucket;
    else if (near_base == 4'(now_bucket - 1))
      base = now_bucket - 1;
    else begin
      base = now_bucket;
      base_known = 1'b0;
    end

    apply(base);
    reference_clear(base);
    if (!checking)
      return;
    checked_cycles++;

    checks++;
    if (!base_known) begin
      errors_base++;
      fail($sformatf("near_base %0h with now_ts %04h", near_base, now_ts));
    end else if (base != now_bucket)
      cover_trailing++;
    if (base_seen && base != last_base && base != last_base + 1) begin
      errors_base++;
      fail($sformatf("near_base moves from %0h to %0h", 4'(last_base), near_base));
    end
    base_seen = 1'b1;
    last_base = base;

    // Counts of the definition
    sendable = history_sendable[past(cycle - lag_sendable_near)];
    margin = history_margin[past(cycle - lag_margin_near)];
    later_counts(base);
    for (int j = 0; j < 16; j++) begin
      count[j] = bounded(sendable, sendable + ref_flight - later_j[j]);
      expected_thr[j] = threshold(margin, count[j]);
      if (count[j] == sendable && sendable > 0)
        cover_sendable_bound++;
      else if (count[j] > 0)
        cover_count_bound++;
    end
    expected_full = threshold(history_margin[past(cycle - lag_margin_full)],
                              history_sendable[past(cycle - lag_sendable_full)]);

    for (int j = 0; j < 16; j++) begin
      checks++;
      if (near_thr[j] !== 13'(expected_thr[j]) && !bound_only) begin
        errors_thr++;
        fail($sformatf("near_thr[%0d] %0d, expected %0d (base %03h, S %0d, F %0d, D %0d after %0d moved, margin %0d)",
                       j, near_thr[j], expected_thr[j], 12'(base), sendable, ref_flight,
                       later_j[j], ref_moved[slot(base + j)], margin));
      end
    end
    checks++;
    if (full_thr !== 13'(expected_full) && !bound_only) begin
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
    if (near_due !== expected_due && !bound_only) begin
      errors_due++;
      fail($sformatf("near_due %05h, expected %05h (base %03h, now_ts %04h)",
                     near_due, expected_due, 12'(base), 16'(now_then)));
    end
    if (expected_due == '1)
      cover_due_full++;
    else if (expected_due != '0)
      cover_due_partial++;

    // Bound. The model buffer is taken at the end of the cycle whose
    // sendable_cells the outputs show, two cycles before that input.
    // An aliased take may leave the counts above every cell counted for a while
    relaxed = relaxed_until >= 0 && cycle >= relaxed_from && base <= relaxed_until;
    conservative = 1'b0;
    moment = cycle - lag_sendable_near - 2;
    index = past(moment);
    low = history_low[index];
    if (history_model[index] != sendable)
      bench_fault($sformatf("sendable_cells %0d, model %0d at cycle %0d", sendable,
                            history_model[index], moment - seed_first_cycle));
    for (int j = 0; j < 16; j++) begin
      offset = int'(base + j - low);
      if (offset < 0 || offset >= SPAN) begin
        bench_fault($sformatf("bucket %0d of the base lies outside the model's span", j));
        break;
      end
      lower = bounded(sendable, history_ahead[index][offset]);

      checks++;
      if ((count[j] < lower || count[j] > sendable) && !bound_only) begin
        errors_definition++;
        fail($sformatf("definition count[%0d] %0d outside %0d to %0d (base %03h, S %0d, F %0d, D %0d after %0d moved, %0d without moves)",
                       j, count[j], lower, sendable, 12'(base), sendable, ref_flight,
                       later_j[j], ref_moved[slot(base + j)], unmoved_j[j]));
      end
      checks++;
      if (near_thr[j] < threshold(margin, lower) || near_thr[j] > threshold(margin, sendable)) begin
        errors_bound++;
        fail($sformatf("near_thr[%0d] %0d outside %0d to %0d (%0d to %0d cells, base %03h)",
                       j, near_thr[j], threshold(margin, lower), threshold(margin, sendable),
                       lower, sendable, 12'(base)));
      end
      if (special(SPECIAL_PLAIN) && !bound_only) begin
        checks++;
        if (relaxed && near_thr[j] > threshold(margin, lower))
          conservative = 1'b1;
        else if (near_thr[j] != threshold(margin, lower)) begin
          errors_plain++;
          fail($sformatf("near_thr[%0d] %0d, %0d with every cell counted (%0d cells, base %03h)",
                         j, near_thr[j], threshold(margin, lower), lower, 12'(base)));
        end
      end

      if (bounded(sendable, sendable + ref_flight - unmoved_j[j]) < lower)
        cover_moved_needed++;
      if (ref_moved[slot(base + j)] > 0 && count[j] == lower && lower < sendable)
        cover_tight_moved++;
    end
    if (conservative)
      cover_conservative++;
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
      clear_inputs();
      if (near_lag < 0 && near_thr[0] != near_before)
        near_lag = cycle - from;
      if (full_lag < 0 && full_thr != full_before)
        full_lag = cycle - from;
      if (due_lag < 0 && near_due != due_before)
        due_lag = cycle - from;
    end
  endtask

  // The bound checks alone need only the lag of sendable_cells
  function automatic void check_lag(input string name, input int lag, input bit bound_needs);
    if ((lag < 1 || lag > LAG_LIMIT) && (bound_needs || !bound_only))
      fail($sformatf("no response of %s within 1 to %0d cycles (%0d)", name, LAG_LIMIT, lag));
  endfunction

  // With sendable_cells at 200 and 50 queued cells of bucket 10, near_thr[0]
  // counts 150 cells, and every step below moves it by at least one tick.
  task automatic measure_lags();
    int take_lag;
    int blocked_lag;
    int unused_near;
    int unused_full;
    int unused_due;

    now_ts = 16'd8;
    sendable_cells = 12'd200;
    cfg_close_margin = 9'd0;
    clear_inputs();
    rst = 1'b1;
    repeat (4) step();
    rst = 1'b0;
    repeat (16) step();

    repeat (50) begin
      enq_valid = 1'b1;
      enq_bucket = 12'd10;
      step();
      enq_valid = 1'b0;
      step();
    end
    repeat (50) begin
      queue_event(1'b0, 10, 1'b0);
      step();
    end
    clear_inputs();
    repeat (16) step();

    enq_valid = 1'b1;
    enq_bucket = 12'd0;
    respond(lag_enq, unused_full, unused_due);
    queue_event(1'b0, 0, 1'b0);
    respond(lag_queue, unused_full, unused_due);
    queue_event(1'b1, 10, 1'b0);
    respond(take_lag, unused_full, unused_due);
    enq_valid = 1'b1;
    enq_bucket = 12'd0;
    respond(unused_near, unused_full, unused_due);
    queue_event(1'b0, 0, 1'b1);
    respond(blocked_lag, unused_full, unused_due);
    moved_change = 12'd8;
    respond(lag_change, unused_full, unused_due);
    moved_visit = 12'd8;
    respond(lag_visit, unused_full, unused_due);

    sendable_cells = 12'd150;
    respond(lag_sendable_near, lag_sendable_full, unused_due);
    cfg_close_margin = 9'd5;
    respond(lag_margin_near, lag_margin_full, unused_due);
    cfg_close_margin = 9'd0;
    repeat (16) step();

    // With thresholds of zero, bucket 1 falls due at now_ts 15
    sendable_cells = 12'd0;
    now_ts = 16'd14;
    repeat (16) step();
    now_ts = 16'd15;
    respond(unused_near, unused_full, lag_now);

    $display("lags in cycles: handover %0d, enqueue %0d, take %0d, blocked enqueue %0d, moved_change %0d, moved_visit %0d",
             lag_enq, lag_queue, take_lag, blocked_lag, lag_change, lag_visit);
    $display("  sendable_cells %0d (near_thr) %0d (full_thr), cfg_close_margin %0d (near_thr) %0d (full_thr), now_ts %0d (near_due)",
             lag_sendable_near, lag_sendable_full, lag_margin_near, lag_margin_full, lag_now);
    check_lag("a handover", lag_enq, 1'b0);
    check_lag("an enqueue", lag_queue, 1'b0);
    check_lag("a take", take_lag, 1'b0);
    check_lag("a blocked enqueue", blocked_lag, 1'b0);
    check_lag("moved_change", lag_change, 1'b0);
    check_lag("moved_visit", lag_visit, 1'b0);
    check_lag("sendable_cells in near_thr", lag_sendable_near, 1'b1);
    check_lag("sendable_cells in full_thr", lag_sendable_full, 1'b0);
    check_lag("cfg_close_margin in near_thr", lag_margin_near, 1'b1);
    check_lag("cfg_close_margin in full_thr", lag_margin_full, 1'b0);
    check_lag("now_ts in near_due", lag_now, 1'b0);
    if ((take_lag != lag_queue || blocked_lag != lag_queue) && !bound_only)
      fail("enqueues and takes reach near_thr after different lags");
    if ((lag_change != lag_queue || lag_visit != lag_queue) && !bound_only)
      fail("moves and queue events reach near_thr after different lags");
    if (lag_sendable_near + 2 != lag_queue && !bound_only)
      fail("sendable_cells and the queue events of the same moment reach near_thr in different cycles");
  endtask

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
    check_from = cycle + LAG_LIMIT + 3;
    enqueue_now = 1'b1;
  endtask

  function automatic int held_count();
    int held;
    held = 0;
    for (int d = 0; d < DESTS; d++)
      held += dest_held[d];
    return held;
  endfunction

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
    cover_count_bound = 0;
    cover_moved_needed = 0;
    cover_tight_moved = 0;
    cover_moves = 0;
    cover_moves_short = 0;
    cover_moves_partial = 0;
    cover_due_partial = 0;
    cover_due_full = 0;
    cover_trailing = 0;
    cover_peak = 0;
    cover_peak_moved = 0;
    cover_wraps = 0;
    cover_enqueues = 0;
    cover_enqueues_blocked = 0;
    cover_takes = 0;
    cover_takes_blocked = 0;
    cover_random_takes = 0;
    cover_uncounted_takes = 0;
    cover_lost = 0;
    cover_aliased = 0;
    cover_conservative = 0;
    cover_holds = 0;
    cover_loaded_holds = 0;
    cover_flaps = 0;
    cover_long_holds = 0;
    cover_changes = 0;
    cover_moved_cells = 0;
    cover_rejoined = 0;
    seed_first_cycle = cycle;
    seed_errors = 0;

    now_abs = EPOCH + seed_start[seed_index];
    reset_done = !special(SPECIAL_RESET);
    tick_left = tick_period();
    last_enq = 1'b0;
    enqueue_now = 1'b0;
    old_placed = 0;
    old_live = '{1'b0, 1'b0, 1'b0};
    relaxed_until = -1;
    margin_value = 24;
    cfg_close_margin = 9'(margin_value);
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
      if (!reset_done && ticks >= seed_ticks[seed_index] / 2 && counted() > 100 && held_count() > 0) begin
        reset_done = 1'b1;
        $display("seed %0d: reset at cycle %0d with %0d cells queued or in flight and %0d destinations held",
                 seed_value[seed_index], cycle - seed_first_cycle, counted(), held_count());
        reset_in_traffic();
      end
    end

    // Drain: every destination released, cells taken in deadline order
    enq_percent = 0;
    take_percent = 100;
    edf_percent = 100;
    hold_mode = HOLD_QUIET;
    demote_permille = 0;
    sweep_permille = 0;
    phase_left = 1 << 30;
    for (int d = 0; d < DESTS; d++)
      release_at[d] = cycle;
    while (counted() > 0 || held_count() > 0 || old_waiting())
      cycle_once();
    repeat (2 * LAG_LIMIT) cycle_once();
    if (ref_flight != 0)
      fail($sformatf("%0d cells still in flight after the drain", ref_flight));

    period_text = "2 to 16";
    if (seed_period[seed_index] != 0)
      period_text = $sformatf("%0d", seed_period[seed_index]);
    $display("seed %0d: %0d cycles, %0d ticks of %0s cycles from now_ts %04h, %0d wraps, %0d errors",
             seed_value[seed_index], cycle - seed_first_cycle, seed_ticks[seed_index], period_text,
             16'(seed_start[seed_index]), cover_wraps, seed_errors);
    $display("  %0d enqueues (%0d blocked), %0d takes (%0d blocked, %0d in random order), peak %0d cells",
             cover_enqueues, cover_enqueues_blocked, cover_takes, cover_takes_blocked,
             cover_random_takes, cover_peak);
    $display("  %0d takes of sendable cells that were queued blocked, %0d removals lost in a later count at zero",
             cover_uncounted_takes, cover_lost);
    if (special(SPECIAL_OLD))
      $display("  %0d takes of aliased buckets, near_thr above every cell counted after them in %0d cycles",
               cover_aliased, cover_conservative);
    $display("  %0d holds (%0d with tier-1 cells queued, %0d flapping, %0d longer than 1,024 ticks released with tier-1 cells), %0d demotions, %0d cells moved (at most %0d in a cycle), %0d rejoined",
             cover_holds, cover_loaded_holds, cover_flaps, cover_long_holds, cover_changes,
             cover_moved_cells, cover_peak_moved, cover_rejoined);
    $display("  %0d moves, %0d found a later count below the moved cells and %0d one between zero and them",
             cover_moves, cover_moves_short, cover_moves_partial);
    $display("  count limited by sendable_cells %0d times and below it %0d times, moves needed for the bound %0d times, bound met exactly after a move %0d times",
             cover_sendable_bound, cover_count_bound, cover_moved_needed, cover_tight_moved);
    $display("  near_due partly set in %0d cycles, all set in %0d, near_base one bucket behind in %0d",
             cover_due_partial, cover_due_full, cover_trailing);
    if (cover_sendable_bound == 0 || cover_count_bound == 0 || cover_due_partial == 0
        || cover_trailing == 0)
      fail("a threshold case was never reached");
    if (!special(SPECIAL_PLAIN) && (cover_moved_needed == 0 || cover_takes_blocked == 0))
      fail("moved cells were never needed for the bound");
    if (!special(SPECIAL_PLAIN) && cover_moves_partial == 0)
      fail("no move found a later count between zero and the moved cells");
    if (special(SPECIAL_OLD) && cover_aliased != 2)
      fail($sformatf("%0d takes of aliased buckets instead of 2", cover_aliased));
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
    if ($test$plusargs("bound_only")) begin
      bound_only = 1'b1;
      $display("bound checks only");
    end

    measuring = 1'b1;
    measure_lags();
    measuring = 1'b0;
    if (errors != 0) begin
      $display("FAIL: %0d errors in the lag measurement, no seed run", errors);
      $finish;
    end
    for (seed_index = first; seed_index <= last; seed_index++)
      run_seed();

    if (errors == 0)
      $display("PASS: %0d seeds, %0d cycles checked, %0d checks, lag %0d cycles from a handover and %0d from a queue event",
               last - first + 1, checked_cycles, checks, lag_enq, lag_queue);
    else
      $display("FAIL: %0d errors in %0d cycles checked (near_base %0d, near_thr %0d, full_thr %0d, near_due %0d, bound %0d, definition %0d, every cell counted %0d, bench %0d)",
               errors, checked_cycles, errors_base, errors_thr, errors_full, errors_due,
               errors_bound, errors_definition, errors_plain, errors_bench);
    $finish;
  end

endmodule
