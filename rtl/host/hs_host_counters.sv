// 64-bit statistics counters kept in block RAM behind small accumulators.
// Every event or byte count goes into its own accumulator at once, and a
// four-stage read-modify-write pipeline sweeps the counters in turn, adding
// what has accumulated into the RAM word. Event accumulators run free and
// the RAM keeps the value last seen in its spare bits, while amount
// accumulators are emptied when taken. A host read runs through the same
// pipeline, so it returns the exact count up to the cycle it was taken, or
// the cycle before for an event counter, whose snapshot is taken a cycle
// ahead so that its select stays beside the accumulators.
// A clear marks every word stale, and the next visit restarts the word from
// zero, so the clear acts as a sweep. Keyed events (one event of a group per
// cycle, naming its key) are counted in LUT RAM accumulators, in the words
// after the amounts, and tail events like the first ones in the words after
// those, so that adding them moves no older word.
module hs_host_counters #(
  parameter int NUM_EVENTS      = 71,
  parameter int NUM_AMOUNTS     = 18,
  parameter int NUM_KEYS        = 32,
  parameter int KEY_GROUPS      = 2,
  parameter int NUM_TAIL_EVENTS = 1,
  parameter int AMOUNT_WIDTH    = 11,
  // A sweep takes about NUM cycles plus a few per host read, and it must
  // stay below 2^EVENT_ACC cycles because an event accumulator may wrap only
  // once between visits. AMOUNT_ACC holds the same time at 2,047 a cycle.
  parameter int EVENT_ACC    = 8,
  parameter int AMOUNT_ACC   = 19,
  localparam int TAIL_BASE   = NUM_EVENTS + NUM_AMOUNTS,
  localparam int KEY_BITS    = $clog2(NUM_KEYS),
  localparam int GROUP_BITS  = $clog2(KEY_GROUPS),
  localparam int LAST_BASE   = TAIL_BASE + KEY_GROUPS * NUM_KEYS,
  localparam int NUM         = LAST_BASE + NUM_TAIL_EVENTS,
  localparam int INDEX_BITS  = $clog2(NUM)
) (
  input  logic                                clk,
  input  logic                                rst,

  input  logic [NUM_EVENTS-1:0]               events,
  input  logic [NUM_AMOUNTS*AMOUNT_WIDTH-1:0] amounts,
  input  logic [KEY_GROUPS-1:0]               keyed_valid,
  input  logic [KEY_GROUPS-1:0][KEY_BITS-1:0] keyed_key,
  input  logic [NUM_TAIL_EVENTS-1:0]          tail_events,

  input  logic                                read_start,
  input  logic [INDEX_BITS-1:0]               read_index,
  output logic                                read_done,
  output logic [63:0]                         read_value,

  input  logic                                clear,
  output logic                                clear_busy
);

  // Accumulators, the tail events after the others
  localparam int NUM_COUNTED = NUM_EVENTS + NUM_TAIL_EVENTS;

  logic [NUM_COUNTED-1:0]                 counted;
  logic [NUM_COUNTED-1:0][EVENT_ACC-1:0]  event_acc;
  logic [NUM_AMOUNTS-1:0][AMOUNT_ACC-1:0] amount_acc;

  // Pipeline: a reads the RAM, b has its output, c adds, d writes
  logic                  read_pending;
  logic [INDEX_BITS-1:0] read_pending_index;
  logic [INDEX_BITS-1:0] scan_index;

  logic                  a_valid, b_valid, c_valid, d_valid;
  logic                  a_host, b_host, c_host, d_host;
  logic [INDEX_BITS-1:0] a_index, b_index, c_index, d_index;
  logic [KEY_BITS+GROUP_BITS-1:0] a_keyed;
  logic                  a_keyed_hit;
  logic                  a_event_hit;
  logic [4:0]            a_amount;
  logic                  b_stale, c_stale;
  logic [AMOUNT_ACC-1:0] b_snapshot;
  logic [63+EVENT_ACC:0] b_stored;
  logic [63:0]           c_stored;
  logic [AMOUNT_ACC-1:0] c_delta;
  logic [EVENT_ACC-1:0]  c_seen, d_seen;
  logic                  c_event;
  logic [63:0]           d_sum;

  logic [NUM-1:0]        stale;
  logic [63+EVENT_ACC:0] ram [NUM];

  // Next operation
  logic                  next_host;
  logic [INDEX_BITS-1:0] next_index;
  logic                  next_blocked;

  always_comb begin
    next_host  = read_pending;
    next_index = read_pending ? read_pending_index : scan_index;
    next_blocked = (a_valid && a_index == next_index) ||
                   (b_valid && b_index == next_index) ||
                   (c_valid && c_index == next_index);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_pending <= 1'b0;
      scan_index   <= '0;
      a_valid      <= 1'b0;
      b_valid      <= 1'b0;
      c_valid      <= 1'b0;
      d_valid      <= 1'b0;
      read_done    <= 1'b0;
    end else begin
      read_done <= d_valid && d_host;

      if (read_start) read_pending <= 1'b1;
      else if (next_host && !next_blocked && !clear) read_pending <= 1'b0;

      if (!next_blocked && !next_host)
        scan_index <= (scan_index == INDEX_BITS'(NUM - 1)) ? '0 : scan_index + 1'b1;

      a_valid <= !next_blocked && !clear;
      b_valid <= a_valid && !clear;
      c_valid <= b_valid && !clear;
      d_valid <= c_valid && !clear;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) read_pending_index <= read_index;

    a_index <= next_index;
    a_keyed <= (KEY_BITS+GROUP_BITS)'(next_index - INDEX_BITS'(TAIL_BASE));
    a_keyed_hit <= next_index >= INDEX_BITS'(TAIL_BASE) && next_index < INDEX_BITS'(LAST_BASE);
    a_event_hit <= next_index < INDEX_BITS'(NUM_EVENTS) || next_index >= INDEX_BITS'(LAST_BASE);
    a_amount    <= 5'(next_index - INDEX_BITS'(NUM_EVENTS));
    a_host  <= next_host;
    b_index <= a_index;
    b_host  <= a_host;
    c_index <= b_index;
    c_host  <= b_host;
    d_index <= c_index;
    d_host  <= c_host;
  end

  // Keyed accumulators. A group has one event a cycle at most, so the word of
  // that event's key is read, counted and written back in the same cycle.
  // The events are registered first, to keep the RAM off the senders' paths.
  logic [KEY_GROUPS-1:0][EVENT_ACC-1:0] keyed_snapshot;
  logic [KEY_GROUPS-1:0]                keyed_valid_reg;
  logic [KEY_GROUPS-1:0][KEY_BITS-1:0]  keyed_key_reg;

  always_ff @(posedge clk or posedge rst)
    if (rst) keyed_valid_reg <= '0;
    else     keyed_valid_reg <= keyed_valid;

  always_ff @(posedge clk)
    keyed_key_reg <= keyed_key;

  for (genvar group = 0; group < KEY_GROUPS; group++) begin : keyed
    logic [EVENT_ACC-1:0] keyed_acc [NUM_KEYS];

    // Configuration start values, which only simulation needs: a word is
    // stale after every reset, so its first visit ignores what it held.
    initial
      for (int key = 0; key < NUM_KEYS; key++) keyed_acc[key] = '0;

    always_ff @(posedge clk)
      if (keyed_valid_reg[group])
        keyed_acc[keyed_key_reg[group]] <= keyed_acc[keyed_key_reg[group]] + 1'b1;

    always_comb keyed_snapshot[group] = keyed_acc[a_keyed[GROUP_BITS +: KEY_BITS]];
  end

  // Event snapshots, taken a cycle ahead of the visit in groups of eight
  // beside the accumulators, so the visit only picks a group. The event
  // accumulators run free, so the earlier sample moves the event of that
  // cycle to the next visit and loses nothing.
  localparam int EVENT_GROUPS = (NUM_COUNTED + 7) / 8;
  localparam int ORDINAL_BITS = $clog2(EVENT_GROUPS * 8);

  logic [EVENT_GROUPS*8-1:0][EVENT_ACC-1:0] event_padded;
  logic [EVENT_GROUPS-1:0][EVENT_ACC-1:0]   group_snapshot;
  logic [ORDINAL_BITS-1:0]                  next_ordinal;
  logic [ORDINAL_BITS-4:0]                  a_group;

  always_comb begin
    event_padded = '0;
    for (int i = 0; i < NUM_COUNTED; i++) event_padded[i] = event_acc[i];
    if (next_index < INDEX_BITS'(NUM_EVENTS))
      next_ordinal = ORDINAL_BITS'(next_index);
    else
      next_ordinal = ORDINAL_BITS'(next_index - INDEX_BITS'(LAST_BASE - NUM_EVENTS));
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < EVENT_GROUPS; group++)
      group_snapshot[group] <= event_padded[8*group + int'(next_ordinal[2:0])];
    a_group <= next_ordinal[ORDINAL_BITS-1:3];
  end

  assign counted = {tail_events, events};

  function automatic logic is_event(input logic [INDEX_BITS-1:0] index);
    return index < INDEX_BITS'(NUM_EVENTS) || index >= INDEX_BITS'(TAIL_BASE);
  endfunction

  always_ff @(posedge clk) begin
    if (!a_valid)
      b_snapshot <= '0;
    else if (a_keyed_hit)
      b_snapshot <= AMOUNT_ACC'(keyed_snapshot[a_keyed[GROUP_BITS-1:0]]);
    else if (a_event_hit)
      b_snapshot <= AMOUNT_ACC'(group_snapshot[a_group]);
    else
      b_snapshot <= amount_acc[a_amount];
    b_stale    <= stale[a_index];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      event_acc  <= '0;
      amount_acc <= '0;
      stale      <= '1;
    end else begin
      for (int i = 0; i < NUM_COUNTED; i++)
        event_acc[i] <= event_acc[i] + EVENT_ACC'(counted[i]);
      for (int i = 0; i < NUM_AMOUNTS; i++) begin
        if (clear || (a_valid && a_index == INDEX_BITS'(NUM_EVENTS + i)))
          amount_acc[i] <= AMOUNT_ACC'(amounts[i*AMOUNT_WIDTH +: AMOUNT_WIDTH]);
        else
          amount_acc[i] <= amount_acc[i] + AMOUNT_ACC'(amounts[i*AMOUNT_WIDTH +: AMOUNT_WIDTH]);
      end

      if (clear) stale <= '1;
      else if (d_valid) stale[d_index] <= 1'b0;
    end
  end

  assign clear_busy = |stale;

  // Counter RAM
  always_ff @(posedge clk) begin
    b_stored <= ram[a_index];
    if (d_valid) ram[d_index] <= {d_seen, d_sum};
  end

  // Events since the last visit, modulo the accumulator width
  logic [EVENT_ACC-1:0] b_event_delta;
  assign b_event_delta = b_snapshot[EVENT_ACC-1:0] - b_stored[64 +: EVENT_ACC];

  always_ff @(posedge clk) begin
    c_event  <= is_event(b_index);
    c_stored <= b_stored[63:0];
    c_stale  <= b_stale;
    c_seen   <= b_snapshot[EVENT_ACC-1:0];
    c_delta  <= is_event(b_index) ? AMOUNT_ACC'(b_event_delta) : b_snapshot;

    d_seen <= c_seen;
    d_sum  <= (c_stale ? 64'd0 : c_stored) + ((c_stale && c_event) ? 64'd0 : 64'(c_delta));
    if (d_valid && d_host) read_value <= d_sum;
  end

endmodule
