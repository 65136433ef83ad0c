// Cell buffer, queue manager and fabric scheduler.
// Cells from the packer are written into free buffer cells and linked onto
// one of 128 FIFO queues. Queue state changes through one read-modify-write
// per cycle (enqueue, dequeue commit or sweep). The scheduler proposes a
// queue together with a check of its live state, and the read side takes it
// on that check, reads the cell out in four cycles and frees it.
module hs_buffer (
  input  logic          core_clk,
  input  logic          core_rst,

  input  logic          cw_valid,
  output logic          cw_ready,
  input  logic [6:0]    cw_ctx,
  input  logic          cw_half,
  input  logic [255:0]  cw_data,
  input  logic [15:0]   cw_deadline,
  input  logic [7:0]    cw_tag,

  output logic          cq_valid,
  input  logic          cq_ready,
  output logic [127:0]  cq_data,
  output logic          cq_last,
  output logic          cq_bad,
  output logic [4:0]    cq_dest,

  output logic          idle_close_req,
  output logic [11:0]   sendable_cells,
  output logic          tier2_change_valid,
  output logic [4:0]    tier2_change_dest,
  output logic [11:0]   tier2_change,
  output logic          queue_valid,
  output logic          queue_take,
  output logic [11:0]   queue_bucket,
  output logic          queue_blocked,
  output logic [11:0]   moved_change,
  output logic [11:0]   moved_visit,
  output logic          free_valid,
  output logic [4:0]    free_dest,
  output logic [127:0]  ctx_held,

  input  logic [31:0]   xoff_eff,
  input  logic [223:0]  hold_epoch,
  input  logic          link_up,
  input  logic [15:0]   now_ts,

  input  logic [1:0]    cfg_ecc_inject,
  input  logic [7:0]    cfg_tier2_share,
  input  logic [31:0]   cfg_seq_enable,
  output logic          ecc_inject_done,

  output logic          ev_enqueue,
  output logic          ev_dequeue,
  output logic          take_valid,
  output logic [4:0]    take_dest,
  output logic [1:0]    take_class,
  output logic          take_judged,
  output logic [15:0]   take_residual,
  output logic          take_late,
  output logic [11:0]   occupancy,
  output logic [1:0]    ev_ecc_corrected,
  output logic [1:0]    ev_ecc_uncorrected,
  output logic          ev_ptr_parity,
  output logic          ptr_fatal
);

  localparam int NUM_CELLS  = 2048;
  localparam int CELL_BITS  = $clog2(NUM_CELLS);
  localparam int LIMIT_SENT = 3;

  typedef struct packed {
    logic [11:0] tail;
    logic [11:0] count;
    logic [11:0] tier2_count;
    logic [11:0] mark;
  } queue_entry_t;

  // The tag takes the eight bits that the four link EBRs leave over
  typedef struct packed {
    logic [7:0]  tag;
    logic [15:0] deadline;
    logic [11:0] next;
  } link_entry_t;

  function automatic logic [11:0] with_parity(input logic [10:0] cell_number);
    return {^cell_number, cell_number};
  endfunction

  // Late by 2^14 to 2^15 ticks, with the difference taken as unsigned
  function automatic logic late_window(input logic [15:0] now, input logic [15:0] deadline);
    return 16'(now - deadline) >= 16'h4000 && 16'(now - deadline) < 16'h8000;
  endfunction

  // Flow-control snapshot
  // Held is all ones in reset so that nothing looks sendable before the
  // first real vector arrives. xoff_eff is sampled once more before held,
  // because it comes from the flow-control receiver at the right edge and
  // the scheduler's proposal check looks it up by destination. The check
  // then uses the local sample as its next-cycle view of held.
  logic [31:0] hold_sample;
  logic [31:0] held;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      hold_sample <= '1;
      held        <= '1;
    end else begin
      hold_sample <= xoff_eff;
      held        <= hold_sample;
    end

  // Per-queue flags and head deadlines
  logic [127:0]       nonempty;
  logic [127:0]       single;
  logic [127:0]       double;
  logic [127:0]       tier2;
  logic [127:0]       expired;
  logic [127:0][15:0] head_deadline;

  assign ctx_held = tier2;

  // Free list
  logic                 init_busy;
  logic [CELL_BITS:0]   init_count;
  logic [CELL_BITS:0]   free_count;
  logic [CELL_BITS-1:0] free_write;
  logic [CELL_BITS-1:0] free_read;
  logic                 alloc_valid;
  logic [11:0]          alloc_entry;
  logic                 alloc_take;
  logic                 alloc_fetch;
  logic                 release_valid;
  logic [10:0]          release_cell;
  logic                 free_push;

  assign free_push   = init_busy || release_valid;
  assign alloc_fetch = !init_busy && free_count != '0 && (!alloc_valid || alloc_take);

  hs_sdp_ram #(.WIDTH(12), .DEPTH(NUM_CELLS)) free_ram (
    .clk           (core_clk),
    .write_enable  (free_push),
    .write_address (free_write),
    .write_data    (init_busy ? with_parity(init_count[10:0]) : with_parity(release_cell)),
    .read_enable   (alloc_fetch),
    .read_address  (free_read),
    .read_data     (alloc_entry)
  );

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      init_busy   <= 1'b1;
      init_count  <= '0;
      free_count  <= '0;
      free_write  <= '0;
      free_read   <= '0;
      alloc_valid <= 1'b0;
    end else begin
      if (init_busy) begin
        init_count <= init_count + 1'b1;
        if (init_count == (CELL_BITS+1)'(NUM_CELLS - 1))
          init_busy <= 1'b0;
      end
      if (free_push)
        free_write <= free_write + 1'b1;
      if (alloc_fetch)
        free_read <= free_read + 1'b1;
      free_count  <= free_count + (CELL_BITS+1)'(free_push) - (CELL_BITS+1)'(alloc_fetch);
      alloc_valid <= alloc_fetch || (alloc_valid && !alloc_take);
    end

  // Cell write
  logic        write_accept;
  logic [10:0] write_cell;
  logic [10:0] current_cell;
  logic        enq_pending;
  logic        enq_grant;
  logic [6:0]  enq_context;
  logic [10:0] enq_cell;
  logic [15:0] enq_deadline;
  logic [7:0]  enq_tag;
  logic        inject_used;
  logic        inject_now;
  logic        alloc_parity_error;

  assign cw_ready     = !init_busy && !ptr_fatal && (cw_half ? (!enq_pending || enq_grant) : alloc_valid);
  assign write_accept = cw_valid && cw_ready;
  assign alloc_take   = write_accept && !cw_half;
  assign write_cell   = cw_half ? current_cell : alloc_entry[10:0];
  assign inject_now   = write_accept && cfg_ecc_inject != 2'd0 && !inject_used;
  assign alloc_parity_error = alloc_take && ^alloc_entry;

  always_ff @(posedge core_clk)
    if (alloc_take)
      current_cell <= alloc_entry[10:0];

  always_ff @(posedge core_clk)
    if (write_accept && cw_half) begin
      enq_context  <= cw_ctx;
      enq_cell     <= current_cell;
      enq_deadline <= cw_deadline;
      enq_tag      <= cw_tag;
    end

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      enq_pending     <= 1'b0;
      inject_used     <= 1'b0;
      ecc_inject_done <= 1'b0;
    end else begin
      if (write_accept && cw_half)
        enq_pending <= 1'b1;
      else if (enq_grant)
        enq_pending <= 1'b0;
      if (inject_now)
        inject_used <= 1'b1;
      else if (cfg_ecc_inject == 2'd0)
        inject_used <= 1'b0;
      ecc_inject_done <= inject_now;
    end

  // Read control
  logic [6:0]  decision_context;
  logic        accept;
  logic [2:0]  read_count;
  logic [2:0]  read_count_next;
  logic [10:0] read_cell;
  logic [11:0] read_head_entry;
  logic [6:0]  read_context;
  logic [1:0]  in_flight;
  logic [1:0]  in_flight_next;
  logic        take_ready_next;
  logic        commit_pending;
  logic        cell_sent;
  logic        head_parity_error;
  logic        tail_parity_error;
  logic        link_parity_error;
  (* ram_style = "distributed" *) logic [11:0] head_ram [128];

  assign head_parity_error = read_count == 3'd4 && ^read_head_entry;

  // The scheduler registers the take, so it needs the read side's state of
  // the next cycle. Each term is the next value of a register below.
  // ptr_fatal is left out and gates the registered take instead, because
  // the free-list parity check behind it starts at a block RAM output.
  assign read_count_next = accept ? 3'd4 : read_count - 3'(read_count != '0);
  assign in_flight_next  = in_flight + 2'(accept) - 2'(cell_sent);
  assign take_ready_next = !(init_busy && init_count != (CELL_BITS+1)'(NUM_CELLS - 1))
                           && read_count_next <= 3'd1 && in_flight_next < 2'(LIMIT_SENT);

  // Reset for the same reason as the queue entry register below
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst)
      read_head_entry <= '0;
    else if (accept)
      read_head_entry <= head_ram[decision_context];

  always_ff @(posedge core_clk)
    if (accept)
      read_context <= decision_context;

  assign read_cell = read_head_entry[10:0];

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      read_count     <= '0;
      in_flight      <= '0;
      commit_pending <= 1'b0;
      release_valid  <= 1'b0;
    end else begin
      read_count     <= read_count_next;
      in_flight      <= in_flight_next;
      commit_pending <= read_count == 3'd4;
      release_valid  <= read_count == 3'd1;
    end

  always_ff @(posedge core_clk)
    if (read_count == 3'd1) begin
      release_cell <= read_cell;
      free_dest    <= read_context[6:2];
    end

  assign free_valid = release_valid;

  // Link memory
  logic        link_write;
  logic [10:0] link_write_address;
  link_entry_t link_write_data;
  link_entry_t link_read_data;
  logic        link_forward;
  link_entry_t link_forward_data;
  link_entry_t commit_link;

  hs_sdp_ram #(.WIDTH($bits(link_entry_t)), .DEPTH(NUM_CELLS)) link_ram (
    .clk           (core_clk),
    .write_enable  (link_write),
    .write_address (link_write_address),
    .write_data    (link_write_data),
    .read_enable   (read_count == 3'd4),
    .read_address  (read_cell),
    .read_data     (link_read_data)
  );

  // An enqueue behind the head being read can write the same link word
  // between the read and the commit, and a read that meets a write on the
  // other port is undefined. We keep the written value and use it instead.
  always_ff @(posedge core_clk)
    if (read_count == 3'd4) begin
      link_forward      <= link_write && link_write_address == read_cell;
      link_forward_data <= link_write_data;
    end

  link_entry_t commit_link_next;

  always_comb
    if (link_write && link_write_address == read_cell)
      commit_link_next = link_write_data;
    else if (link_forward)
      commit_link_next = link_forward_data;
    else
      commit_link_next = link_read_data;

  always_ff @(posedge core_clk)
    if (commit_pending)
      commit_link <= commit_link_next;

  // Queue operations
  // One operation a cycle is selected and its queue entry read, and the
  // next cycle computes and writes it back. Priority is the dequeue commit,
  // then the enqueue, then the sweep.
  // Kept in LUT RAM on purpose: block RAM clock-to-out would sit in front
  // of the whole compute stage.
  (* ram_style = "distributed" *) queue_entry_t queue_ram [128];
  (* ram_style = "distributed" *) logic [15:0]  deadline_ram [128];
  (* ram_style = "distributed" *) logic [15:0]  sibling_ram [128];
  (* ram_style = "distributed" *) logic [7:0]   head_tag_ram [128];

  logic         sel_commit;
  logic         sel_enqueue;
  logic         sel_sweep;
  logic [6:0]   sel_context;
  logic         sweep_request;
  logic [6:0]   sweep_context;
  logic [6:0]   sweep_cursor;
  logic         sweep_held;
  logic         sweep_epoch;
  logic         sweep_late;

  assign sel_commit  = commit_pending;
  assign sel_enqueue = !sel_commit && enq_pending;
  assign sel_sweep   = !sel_commit && !enq_pending && sweep_request;
  assign enq_grant   = sel_enqueue;
  assign sel_context = sel_commit ? read_context : (sel_enqueue ? enq_context : sweep_context);

  // The same context, registered a cycle ahead from the next state of the
  // three requests. The state lookups below index with it, which keeps the
  // priority select out of the 128-way multiplexers.
  logic [6:0] lookup_context;
  logic       lookup_active;

  always_ff @(posedge core_clk) begin
    logic       enq_pending_next;
    logic [6:0] enq_context_next;
    logic [6:0] sweep_context_next;
    enq_pending_next   = (write_accept && cw_half) || (enq_pending && !enq_grant);
    enq_context_next   = write_accept && cw_half ? cw_ctx : enq_context;
    sweep_context_next = sweep_request ? sweep_context : sweep_cursor;
    if (read_count == 3'd4)
      lookup_context <= read_context;
    else if (enq_pending_next)
      lookup_context <= enq_context_next;
    else
      lookup_context <= sweep_context_next;
  end

  logic         op_commit;
  logic         op_enqueue;
  logic         op_sweep;
  logic         op_active;
  logic [6:0]   op_context;
  queue_entry_t op_entry;
  logic         op_nonempty;
  logic         op_tier2;
  logic         op_expired;
  logic         op_held;
  logic         op_epoch;
  logic         op_late;
  logic [10:0]  op_cell;
  logic [15:0]  op_deadline;
  logic [7:0]   op_tag;

  queue_entry_t new_entry;
  logic         head_write;
  logic [11:0]  head_write_data;
  logic [15:0]  new_head_deadline;
  logic [7:0]   new_head_tag;
  logic         new_nonempty;
  logic         new_single;
  logic         new_double;
  logic         new_expired;
  logic         new_tier2;

  // Flag write stage, see below
  logic        w_active;
  logic        w_head_write;
  logic [6:0]  w_context;
  logic        w_nonempty;
  logic        w_single;
  logic        w_double;
  logic        w_tier2;
  logic        w_expired;
  logic [15:0] w_head_deadline;
  logic        w_right_first;

  assign op_active = op_commit || op_enqueue || op_sweep;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      op_commit  <= 1'b0;
      op_enqueue <= 1'b0;
      op_sweep   <= 1'b0;
    end else begin
      op_commit  <= sel_commit;
      op_enqueue <= sel_enqueue;
      op_sweep   <= sel_sweep;
    end

  // Copies of nonempty
  // Two LUT RAM copies of the flags, read by the queue operation's lookup
  // and by the sweep cursor in place of 128-way selects of flops. They are
  // cleared while the free list fills, before any operation can run, and
  // the sweep ignores them until then.
  (* ram_style = "distributed" *) logic operation_nonempty_ram [128];
  (* ram_style = "distributed" *) logic cursor_nonempty_ram [128];
  logic       nonempty_write;
  logic [6:0] nonempty_write_context;
  logic       nonempty_write_value;

  assign nonempty_write         = init_busy || w_active;
  assign nonempty_write_context = init_busy ? init_count[6:0] : w_context;
  assign nonempty_write_value   = !init_busy && w_nonempty;

  always_ff @(posedge core_clk)
    if (nonempty_write) begin
      operation_nonempty_ram[nonempty_write_context] <= nonempty_write_value;
      cursor_nonempty_ram[nonempty_write_context]    <= nonempty_write_value;
    end

  // Read, with a bypass from the operation being written. The entry
  // register has an asynchronous reset only so that Yosys cannot fold it
  // into the LUT RAM address, which would put the RAM read back in front of
  // the compute stage.
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst)
      op_entry <= '0;
    else if (op_active && op_context == lookup_context)
      op_entry <= new_entry;
    else
      op_entry <= queue_ram[lookup_context];

  // Head deadline of the other queue of the pair, for the level-1 order
  logic [15:0] op_sibling_deadline;
  logic [63:0] right_first;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst)
      op_sibling_deadline <= '0;
    else if (op_active && head_write && op_context == (lookup_context ^ 7'd1))
      op_sibling_deadline <= new_head_deadline;
    else
      op_sibling_deadline <= sibling_ram[lookup_context ^ 7'd1];

  always_ff @(posedge core_clk) begin
    op_context  <= sel_context;
    op_held     <= sel_sweep ? sweep_held : held[lookup_context[6:2]];
    op_epoch    <= sweep_epoch;
    op_late     <= sweep_late;
    op_cell     <= enq_cell;
    op_deadline <= enq_deadline;
    op_tag      <= enq_tag;
    if (op_active && op_context == lookup_context) begin
      op_nonempty <= new_nonempty;
      op_tier2    <= new_tier2;
      op_expired  <= new_expired;
    end else if (w_active && w_context == lookup_context) begin
      op_nonempty <= w_nonempty;
      op_tier2    <= w_tier2;
      op_expired  <= w_expired;
    end else begin
      op_nonempty <= operation_nonempty_ram[lookup_context];
      op_tier2    <= tier2[lookup_context];
      op_expired  <= expired[lookup_context];
    end
  end

  // A cell queued while its destination is held or behind tier-2 cells of
  // its queue loses its ok bit
  logic [7:0] enqueue_tag;

  assign enqueue_tag = {op_tag[7] && !op_held && !(op_nonempty && op_entry.tier2_count != '0), op_tag[6:0]};

  // Compute
  always_comb begin
    logic [11:0] count;
    logic [11:0] tier2_count;
    logic [11:0] mark;

    count       = op_nonempty ? op_entry.count : '0;
    tier2_count = op_nonempty ? op_entry.tier2_count : '0;
    mark        = op_nonempty ? op_entry.mark : '0;

    new_entry             = op_entry;
    new_entry.count       = count;
    new_entry.tier2_count = tier2_count;
    new_entry.mark        = mark;
    head_write            = 1'b0;
    head_write_data       = commit_link.next;
    new_head_deadline     = commit_link.deadline;
    new_head_tag          = commit_link.tag;
    new_nonempty          = op_nonempty;
    new_single            = 1'b0;
    new_double            = 1'b0;
    new_expired           = op_expired;
    new_tier2             = op_tier2;
    link_write            = 1'b0;
    link_write_address    = op_entry.tail[10:0];
    link_write_data.deadline = op_deadline;
    link_write_data.tag      = enqueue_tag;
    link_write_data.next     = with_parity(op_cell);
    tail_parity_error     = 1'b0;
    link_parity_error     = 1'b0;

    if (op_commit) begin
      new_entry.count       = count - 12'd1;
      new_entry.tier2_count = tier2_count - 12'(tier2_count != '0);
      new_entry.mark        = mark - 12'(mark != '0);
      new_nonempty          = op_entry.count != 12'd1;
      new_single            = op_entry.count == 12'd2;
      new_double            = op_entry.count == 12'd3;
      head_write            = new_nonempty;
      new_expired           = 1'b0;
      new_tier2             = new_nonempty && tier2_count[11:1] != '0;
      link_parity_error     = new_nonempty && ^commit_link.next;
    end else if (op_enqueue) begin
      new_entry.tail  = with_parity(op_cell);
      new_entry.count = count + 12'd1;
      if (op_held)
        new_entry.tier2_count = count + 12'd1;
      // A queue is empty exactly when its nonempty flag is low, and the
      // flag is much closer to these outputs than a 12-bit compare.
      new_nonempty      = 1'b1;
      new_single        = !op_nonempty;
      new_double        = op_nonempty && op_entry.count == 12'd1;
      head_write        = !op_nonempty;
      head_write_data   = with_parity(op_cell);
      new_head_deadline = op_deadline;
      new_head_tag      = enqueue_tag;
      link_write        = op_nonempty;
      tail_parity_error = op_nonempty && ^op_entry.tail;
      new_expired       = op_nonempty && op_expired;
      new_tier2         = op_held || (op_nonempty && op_tier2);
    end else if (op_sweep) begin
      // A held destination turns its whole queue into tier 2. At an epoch
      // boundary the cells that were already queued at the previous one
      // join tier 2 as well, so no cell older than two epochs is tier 1.
      // Both candidates are compared with mark at once, so the held select
      // does not sit in front of the comparator.
      if (op_held)
        new_entry.tier2_count = op_epoch && mark > count ? mark : count;
      else if (op_epoch && mark > tier2_count)
        new_entry.tier2_count = mark;
      if (op_epoch)
        new_entry.mark = count;
      // The flag is derived from the operands rather than from the new
      // count, which keeps the comparator out of the flag fan-out.
      new_expired = op_nonempty && (op_expired || op_late);
      new_single  = count == 12'd1;
      new_double  = count == 12'd2;
      new_tier2   = op_nonempty && (tier2_count != '0 || (op_held && count != '0)
                                    || (op_epoch && mark != '0) || new_expired);
    end
  end

  // Write back
  always_ff @(posedge core_clk)
    if (op_active) begin
      queue_ram[op_context] <= new_entry;
      if (head_write) begin
        head_ram[op_context]      <= head_write_data;
        deadline_ram[op_context]  <= new_head_deadline;
        sibling_ram[op_context]   <= new_head_deadline;
        head_tag_ram[op_context]  <= new_head_tag;
      end
    end

  // Flag write stage
  // The per-queue flags, head deadlines and pair order are written one
  // cycle after the queue memory. Each of them fans out to every leaf of
  // the scheduler, and a register here keeps the compute logic off those
  // nets. The lookup above forwards this stage as well.
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      w_active     <= 1'b0;
      w_head_write <= 1'b0;
    end else begin
      w_active     <= op_active;
      w_head_write <= op_active && head_write;
    end

  // Whether the odd queue of a pair has the earlier head changes only when
  // one of the two heads changes, so it is compared here, once per new head,
  // instead of in the tree on every cycle. Ties go to the even queue.
  always_ff @(posedge core_clk) begin
    w_context       <= op_context;
    w_nonempty      <= new_nonempty;
    w_single        <= new_single;
    w_double        <= new_double;
    w_tier2         <= new_tier2;
    w_expired       <= new_expired;
    w_head_deadline <= new_head_deadline;
    w_right_first   <= op_context[0] ? 16'(new_head_deadline - op_sibling_deadline) >= 16'h8000
                                     : 16'(op_sibling_deadline - new_head_deadline) >= 16'h8000;
    if (w_head_write)
      head_deadline[w_context] <= w_head_deadline;
  end

  // Level-1 order of the deadline tree
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst)
      right_first <= '0;
    else if (w_head_write)
      right_first[w_context[6:1]] <= w_right_first;

  // Sweep
  // The cursor visits one queue a cycle. A visit that needs a write posts a
  // request for the operation slot and the cursor waits until it is taken,
  // which happens within four cycles.
  logic         cursor_late;
  logic         cursor_epoch;
  logic         cursor_wants;
  logic         cursor_nonempty;
  logic         cursor_seen;
  logic [6:0]   cursor_next;
  logic         late_pending;
  logic [6:0]   late_context;
  logic         late_touched;
  logic         late_busy;

  // Flags at the cursor
  // Each visit reads the nonempty copy and the epoch bit of its queue a
  // cycle ahead, at the cursor's next position. The epoch bits need no
  // reset, because the cursor has written every one of them long before
  // the free list is full and the first cell can be queued.
  (* ram_style = "distributed" *) logic epoch_ram [128];

  assign cursor_next = sweep_request ? sweep_cursor : sweep_cursor + 7'd1;

  always_ff @(posedge core_clk)
    if (!sweep_request)
      epoch_ram[sweep_cursor] <= now_ts[13];

  // Whether a visit needs a write is taken from flags one cycle old. A
  // visit that acts on a flag a cycle stale is harmless: an empty queue is
  // left as it is and a missed one is taken at the next round. The late
  // check needs the flag of the visit cycle, so the flag write stage is
  // forwarded to it.
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      cursor_wants    <= 1'b0;
      cursor_nonempty <= 1'b0;
    end else begin
      cursor_wants    <= !init_busy && cursor_nonempty_ram[cursor_next]
                         && (held[cursor_next[6:2]] || epoch_ram[cursor_next] != now_ts[13]);
      cursor_nonempty <= !init_busy && (w_active && w_context == cursor_next ? w_nonempty
                                                                             : cursor_nonempty_ram[cursor_next]);
    end

  always_ff @(posedge core_clk)
    cursor_seen <= epoch_ram[cursor_next];

  assign cursor_late  = late_window(now_ts, deadline_ram[sweep_cursor]);
  assign cursor_epoch = cursor_seen != now_ts[13];

  // Whether an operation is selected, a cycle ahead like lookup_context
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst)
      lookup_active <= 1'b0;
    else
      lookup_active <= read_count == 3'd4 || (write_accept && cw_half) || (enq_pending && !enq_grant)
                       || (sweep_request ? !sel_sweep : cursor_wants);

  always_ff @(posedge core_clk)
    if (!sweep_request) begin
      sweep_context <= sweep_cursor;
      sweep_held    <= held[sweep_cursor[6:2]];
      sweep_epoch   <= cursor_epoch;
      sweep_late    <= cursor_late;
    end

  // The late check is registered and written a cycle later. It is dropped
  // if the queue was or is being touched by an operation in between, since
  // its head may have changed. lookup_active and lookup_context stand in
  // for sel_active and sel_context, which they equal, so the priority
  // select stays off the flag enables. The operation and flag write stages
  // of the write cycle hold what late_touched already compared a cycle
  // earlier, so only the new selection is compared then.
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      late_pending <= 1'b0;
      late_touched <= 1'b0;
    end else begin
      late_pending <= !sweep_request && cursor_nonempty && cursor_late;
      late_touched <= (w_active && w_context == sweep_cursor)
                      || (op_active && op_context == sweep_cursor)
                      || (lookup_active && lookup_context == sweep_cursor);
    end

  always_ff @(posedge core_clk)
    late_context <= sweep_cursor;

  assign late_busy = late_touched || (lookup_active && lookup_context == late_context);

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      nonempty      <= '0;
      single        <= '0;
      double        <= '0;
      tier2         <= '0;
      expired       <= '0;
      sweep_cursor  <= '0;
      sweep_request <= 1'b0;
    end else begin
      if (!sweep_request) begin
        sweep_cursor  <= sweep_cursor + 7'd1;
        sweep_request <= cursor_wants;
      end else if (sel_sweep) begin
        sweep_request <= 1'b0;
      end

      if (late_pending && !late_busy) begin
        expired[late_context] <= 1'b1;
        tier2[late_context]   <= 1'b1;
      end

      if (w_active) begin
        nonempty[w_context] <= w_nonempty;
        single[w_context]   <= w_single;
        double[w_context]   <= w_double;
        expired[w_context]  <= w_expired;
        tier2[w_context]    <= w_tier2;
      end
    end

  // Per-destination counts
  // Every queue update is turned into the change of its destination's
  // tier-1 and tier-2 cell counts, one pipeline stage for the operands and
  // one for the differences. The tier-1 counts sit in LUT RAM, one copy for
  // the update and one for the visits below, and are cleared while the free
  // list fills. The tier-2 changes go to the classifier, which keeps its own
  // count for each destination.
  (* ram_style = "distributed" *) logic [11:0] count_update_ram [32];
  (* ram_style = "distributed" *) logic [11:0] count_visit_ram [32];
  logic        count_write;
  logic [4:0]  count_write_dest;
  logic [11:0] count_write_data;
  logic [11:0] count_update_read;
  logic [11:0] count_visit_read;
  logic              count_valid;
  logic [4:0]        count_dest;
  logic [11:0]       count_old_total;
  logic [11:0]       count_old_tier2;
  logic [11:0]       count_new_total;
  logic [11:0]       count_new_tier2;
  logic              delta_valid;
  logic [4:0]        delta_dest;
  logic [11:0]       delta_tier1;
  logic [11:0]       delta_tier2;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      count_valid        <= 1'b0;
      delta_valid        <= 1'b0;
      tier2_change_valid <= 1'b0;
    end else begin
      count_valid        <= op_active;
      delta_valid        <= count_valid;
      tier2_change_valid <= delta_valid && delta_tier2 != '0;
    end

  always_ff @(posedge core_clk) begin
    count_dest      <= op_context[6:2];
    count_old_total <= op_nonempty ? op_entry.count : 12'd0;
    count_old_tier2 <= op_nonempty ? op_entry.tier2_count : 12'd0;
    count_new_total <= new_nonempty ? new_entry.count : 12'd0;
    count_new_tier2 <= new_nonempty ? new_entry.tier2_count : 12'd0;

    delta_dest  <= count_dest;
    delta_tier1 <= (count_new_total - count_new_tier2) - (count_old_total - count_old_tier2);
    delta_tier2 <= count_new_tier2 - count_old_tier2;

    tier2_change_dest <= delta_dest;
    tier2_change      <= delta_tier2;
  end

  // Sendable total
  // The total is the sum of two running sums. One takes the changes of the
  // destinations that count, the other the whole counts of destinations
  // whose held bit has flipped, found by a cursor that visits one
  // destination a cycle. A visit takes effect on counted at once and reads
  // the count one cycle later, so a change either reaches the first sum or
  // is inside the count that the second one adds or removes.
  logic [31:0] counted;
  logic [4:0]  total_cursor;
  logic        visit_valid;
  logic        visit_counted;
  logic [4:0]  visit_dest;
  logic [11:0] visit_tier1;
  logic [11:0] change_tier1;
  logic [11:0] changes_tier1;
  logic [11:0] visits_tier1;

  assign count_update_read = count_update_ram[delta_dest];
  assign count_visit_read  = count_visit_ram[visit_dest];
  assign count_write       = init_busy || delta_valid;
  assign count_write_dest  = init_busy ? init_count[4:0] : delta_dest;
  assign count_write_data  = init_busy ? 12'd0 : count_update_read + delta_tier1;

  always_ff @(posedge core_clk)
    if (count_write) begin
      count_update_ram[count_write_dest] <= count_write_data;
      count_visit_ram[count_write_dest]  <= count_write_data;
    end

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      counted        <= '0;
      total_cursor   <= '0;
      visit_valid    <= 1'b0;
      visit_tier1    <= '0;
      change_tier1   <= '0;
      changes_tier1  <= '0;
      visits_tier1   <= '0;
      sendable_cells <= '0;
    end else begin
      change_tier1 <= delta_valid && counted[delta_dest] ? delta_tier1 : 12'd0;

      total_cursor <= total_cursor + 5'd1;
      visit_valid  <= !init_busy && counted[total_cursor] == held[total_cursor];
      if (!init_busy && counted[total_cursor] == held[total_cursor])
        counted[total_cursor] <= !held[total_cursor];

      visit_tier1 <= !visit_valid ? 12'd0
                   : visit_counted ? count_visit_read : 12'(-count_visit_read);

      changes_tier1  <= changes_tier1 + change_tier1;
      visits_tier1   <= visits_tier1 + visit_tier1;
      sendable_cells <= changes_tier1 + visits_tier1;
    end

  always_ff @(posedge core_clk) begin
    visit_dest    <= total_cursor;
    visit_counted <= !held[total_cursor];
  end

  // Scheduler
  hs_buffer_sched sched (
    .clk              (core_clk),
    .rst              (core_rst),
    .nonempty         (nonempty),
    .single           (single),
    .double           (double),
    .tier2            (tier2),
    .head_deadline    (head_deadline),
    .right_first      (right_first),
    .held             (held),
    .held_next        (hold_sample),
    .share            (cfg_tier2_share),
    .link_valid       (commit_pending),
    .link_context     (read_context),
    .link_deadline    (commit_link_next.deadline),
    .commit_valid     (op_commit),
    .commit_tier1     (op_entry.tier2_count[11:1] == '0),
    .take_ready_next  (take_ready_next),
    .stopped          (ptr_fatal),
    .accept           (accept),
    .decision_context (decision_context)
  );

  // Idle close, at most one request in eight cycles
  // Sendable queues are summed apart from the scheduler, whose proposal
  // trails a new queue by ten cycles.
  logic [7:0] sendable_group;
  logic       any_sendable;
  logic [2:0] idle_gap;
  logic       idle_now;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      sendable_group <= '0;
      any_sendable   <= 1'b0;
    end else begin
      for (int g = 0; g < 8; g++) begin
        logic any;
        any = 1'b0;
        for (int i = 0; i < 16; i++)
          any = any | (nonempty[16*g + i] && !held[4*g + i / 4]);
        sendable_group[g] <= any;
      end
      any_sendable <= |sendable_group;
    end

  assign idle_now = link_up && !init_busy && !ptr_fatal && in_flight < 2'(LIMIT_SENT)
                    && !any_sendable && idle_gap == '0;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      idle_gap       <= '0;
      idle_close_req <= 1'b0;
    end else begin
      idle_close_req <= idle_now;
      if (idle_now)
        idle_gap <= 3'd7;
      else if (idle_gap != '0)
        idle_gap <= idle_gap - 3'd1;
    end

  // Cell store
  hs_buffer_store store (
    .clk                (core_clk),
    .rst                (core_rst),
    .write_valid        (write_accept),
    .write_cell         (write_cell),
    .write_half         (cw_half),
    .write_data         (cw_data),
    .write_inject       (inject_now ? cfg_ecc_inject : 2'd0),
    .read_valid         (read_count != '0),
    .read_cell          (read_cell),
    .read_pair          (2'(3'd4 - read_count)),
    .read_dest          (read_context[6:2]),
    .cfg_seq_enable     (cfg_seq_enable),
    .cq_valid           (cq_valid),
    .cq_ready           (cq_ready),
    .cq_data            (cq_data),
    .cq_last            (cq_last),
    .cq_bad             (cq_bad),
    .cq_dest            (cq_dest),
    .cell_sent          (cell_sent),
    .ev_ecc_corrected   (ev_ecc_corrected),
    .ev_ecc_uncorrected (ev_ecc_uncorrected)
  );

  // Takes
  // The commit is the cycle in which the store's stage 3 numbers the cell.
  // The head's deadline
  // and tag are read a cycle after the accept and stay valid until the
  // commit, which is the next write of that head. They are read through a
  // copy of read_context kept apart by keep, so that the 24 bits of LUT RAM
  // do not load the register that feeds the queue lookup.
  logic [15:0] read_deadline;
  logic [7:0]  read_tag;
  (* keep *) logic [6:0] monitor_context;

  always_ff @(posedge core_clk)
    if (accept)
      monitor_context <= decision_context;

  always_ff @(posedge core_clk)
    if (read_count == 3'd4) begin
      read_deadline <= deadline_ram[monitor_context];
      read_tag      <= head_tag_ram[monitor_context];
    end

  // The commit keeps what the take is judged by, and the figures are formed
  // in the next cycle, so take_valid comes a cycle after DEQUEUED. This keeps
  // the epoch select and the deadline arithmetic out of the commit cycle.
  logic        commit_seen;
  logic [15:0] commit_deadline;
  logic [15:0] commit_now;
  logic [7:0]  commit_tag;
  logic [6:0]  commit_epoch;
  logic [6:0]  commit_context;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      commit_seen <= 1'b0;
      take_valid  <= 1'b0;
    end else begin
      commit_seen <= op_commit;
      take_valid  <= commit_seen;
    end

  always_ff @(posedge core_clk)
    if (op_commit) begin
      commit_deadline <= read_deadline;
      commit_now      <= now_ts;
      commit_tag      <= read_tag;
      commit_epoch    <= hold_epoch[7*monitor_context[6:2] +: 7];
      commit_context  <= read_context;
    end

  always_ff @(posedge core_clk)
    if (commit_seen) begin
      logic judged;
      logic [15:0] residual;
      judged   = commit_tag[7] && commit_tag[6:0] == commit_epoch;
      residual = commit_deadline - commit_now;
      take_dest     <= commit_context[6:2];
      take_class    <= commit_context[1:0];
      take_judged   <= judged;
      take_residual <= residual;
      take_late     <= judged && $signed(residual) < 16'sd6;
    end

  // Queue events for the close thresholds
  // Each enqueue and take, and each move of tier-1 cells out of the sendable
  // total, is reported in the cycle that change_tier1 and visit_tier1 take
  // it, two cycles before sendable_cells shows it. A cell is blocked when it
  // is not among the sendable cells: its destination is not counted or it
  // is tier 2. The taken cell is tier 2 when its queue had any tier-2 cells,
  // because they are the first ones of the queue.
  logic        count_enqueue;
  logic        count_commit;
  logic        count_held;
  logic [11:0] count_bucket;
  logic        delta_enqueue;
  logic        delta_commit;
  logic        delta_blocked;
  logic [11:0] delta_bucket;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      count_enqueue <= 1'b0;
      count_commit  <= 1'b0;
      delta_enqueue <= 1'b0;
      delta_commit  <= 1'b0;
      queue_valid   <= 1'b0;
      queue_take    <= 1'b0;
      moved_change  <= '0;
      moved_visit   <= '0;
    end else begin
      count_enqueue <= op_enqueue;
      count_commit  <= op_commit;
      delta_enqueue <= count_enqueue;
      delta_commit  <= count_commit;
      queue_valid   <= delta_enqueue || delta_commit;
      queue_take    <= delta_commit;
      moved_change  <= delta_valid && counted[delta_dest] && !delta_commit && delta_tier1[11]
                       ? 12'(-delta_tier1) : 12'd0;
      moved_visit   <= visit_valid && !visit_counted ? count_visit_read : 12'd0;
    end

  always_ff @(posedge core_clk) begin
    count_held    <= op_held;
    count_bucket  <= op_commit ? read_deadline[15:4] : op_deadline[15:4];
    delta_blocked <= count_enqueue ? count_held : count_old_tier2 != '0;
    delta_bucket  <= count_bucket;
    queue_blocked <= !counted[delta_dest] || delta_blocked;
    queue_bucket  <= delta_bucket;
  end

  // Occupancy, cells taken from the free list and not yet returned
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst)
      occupancy <= '0;
    else
      occupancy <= occupancy + 12'(alloc_take) - 12'(release_valid);

  // Events and the fatal pointer status
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      ev_enqueue    <= 1'b0;
      ev_dequeue    <= 1'b0;
      ev_ptr_parity <= 1'b0;
      ptr_fatal     <= 1'b0;
    end else begin
      ev_enqueue    <= op_enqueue;
      ev_dequeue    <= op_commit;
      ev_ptr_parity <= alloc_parity_error || head_parity_error || tail_parity_error || link_parity_error;
      if (alloc_parity_error || head_parity_error || tail_parity_error || link_parity_error)
        ptr_fatal <= 1'b1;
    end

endmodule
