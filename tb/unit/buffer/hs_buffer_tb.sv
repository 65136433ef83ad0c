// Designer's smoke bench for hs_buffer (the unit's own tests live elsewhere)
`timescale 1ns / 1ps

module hs_buffer_tb;

  logic          clk = 1'b0;
  logic          rst = 1'b1;

  logic          cw_valid = 1'b0;
  logic          cw_ready;
  logic [6:0]    cw_ctx = '0;
  logic          cw_half = 1'b0;
  logic [255:0]  cw_data = '0;
  logic [15:0]   cw_deadline = '0;
  logic [7:0]    cw_tag = '0;

  logic          cq_valid;
  logic          cq_ready = 1'b0;
  logic [127:0]  cq_data;
  logic          cq_last;
  logic          cq_bad;
  logic [4:0]    cq_dest;

  logic          idle_close_req;
  logic [11:0]   sendable_cells;
  logic          tier2_change_valid;
  logic [4:0]    tier2_change_dest;
  logic [11:0]   tier2_change;
  logic          free_valid;
  logic [4:0]    free_dest;
  logic [127:0]  ctx_held;

  logic [31:0]   xoff_eff = '0;
  logic [223:0]  hold_epoch = '0;
  logic          link_up = 1'b1;
  logic [15:0]   now_ts = 16'd900;

  logic [1:0]    cfg_ecc_inject = 2'd0;
  logic [7:0]    cfg_tier2_share = 8'd8;
  logic [31:0]   cfg_seq_enable = 32'h5A5A_F0F0;
  logic          ecc_inject_done;

  logic          ev_enqueue;
  logic          ev_dequeue;
  logic          take_valid;
  logic [4:0]    take_dest;
  logic [1:0]    take_class;
  logic          take_judged;
  logic [15:0]   take_residual;
  logic          take_late;
  logic [11:0]   occupancy;
  logic [1:0]    ev_ecc_corrected;
  logic [1:0]    ev_ecc_uncorrected;
  logic          ev_ptr_parity;
  logic          ptr_fatal;

  hs_buffer dut (
    .core_clk (clk), .core_rst (rst),
    .cw_valid, .cw_ready, .cw_ctx, .cw_half, .cw_data, .cw_deadline, .cw_tag,
    .cq_valid, .cq_ready, .cq_data, .cq_last, .cq_bad, .cq_dest,
    .idle_close_req, .sendable_cells, .tier2_change_valid, .tier2_change_dest, .tier2_change,
    .free_valid, .free_dest, .ctx_held,
    .xoff_eff, .hold_epoch, .link_up, .now_ts,
    .cfg_ecc_inject, .cfg_tier2_share, .cfg_seq_enable, .ecc_inject_done,
    .ev_enqueue, .ev_dequeue, .take_valid, .take_dest, .take_class, .take_judged,
    .take_residual, .take_late, .occupancy, .ev_ecc_corrected, .ev_ecc_uncorrected,
    .ev_ptr_parity, .ptr_fatal
  );

  always #5.555 clk = ~clk;

  // The link side takes words whenever want_ready is set
  logic want_ready = 1'b0;

  always @(posedge clk)
    cq_ready <= want_ready;

  // Time base, one tick in eight cycles, or one a cycle when fast
  logic fast_time = 1'b0;
  int   tick_phase = 0;

  always @(posedge clk)
    if (fast_time) begin
      now_ts <= now_ts + 16'd1;
    end else begin
      tick_phase <= (tick_phase + 1) % 8;
      if (tick_phase == 7)
        now_ts <= now_ts + 16'd1;
    end

  // Scoreboard
  localparam int SEQS = 256;

  // Link slot in tenths of a core_clk cycle
  localparam int SLOT_TENTHS = 48;

  int          errors = 0;
  int          written  [128];
  int          received [128];
  logic [15:0] deadline_of [128*SEQS];
  logic        bad_of      [128*SEQS];
  logic        tier2_of    [128*SEQS];
  int          corrected_words = 0;
  int          uncorrectable_words = 0;
  int          parity_events = 0;
  int          cells_out = 0;
  int          edf_check = 0;
  int          edf_exempt = 0;
  int          inversions = 0;
  int          last_ctx = -1;
  int          tier1_run = 0;
  logic        tier2_seen = 1'b0;
  int          longest_tier1_run = 0;
  int          tier2_sent_while_tier1 = 0;
  int          tier1_sent_while_both = 0;
  int          idle_pulses = 0;
  int          last_idle_cycle = -100;
  int          min_idle_gap = 1000;
  int          cycle = 0;
  int          first_out_cycle = 0;
  int          last_out_cycle = 0;

  // Word 0 starts with a real header, reserved and sequence bits zero, and
  // carries the cell's own number in bytes 4 and 5.
  function automatic logic [63:0] word_value(input int ctx, input int seq, input int word);
    logic [31:0] mix;
    mix = 32'h9E3779B9 * 32'(ctx * 131 + seq * 7 + word + 1);
    if (word == 0)
      return {7'(ctx), 25'd0, 16'(seq), mix[15:0]};
    return {8'(ctx), 16'(seq), 8'(word), mix};
  endfunction

  task automatic fail(input string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
  endtask

  // Outputs are sampled on the falling edge, half a cycle before the
  // rising edge that takes them.
  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (ev_ecc_corrected[0]) corrected_words++;
    if (ev_ecc_corrected[1]) corrected_words++;
    if (ev_ecc_uncorrected[0]) uncorrectable_words++;
    if (ev_ecc_uncorrected[1]) uncorrectable_words++;
    if (ev_ptr_parity) parity_events++;
    if (idle_close_req) begin
      idle_pulses++;
      if (cycle - last_idle_cycle < min_idle_gap)
        min_idle_gap = cycle - last_idle_cycle;
      last_idle_cycle = cycle;
    end
  end

  // Hold epochs, counted as hs_main does
  logic [31:0] xoff_seen = '1;

  always @(posedge clk)
    if (rst) begin
      xoff_seen  <= '1;
      hold_epoch <= '0;
    end else begin
      xoff_seen <= xoff_eff;
      for (int d = 0; d < 32; d++)
        if (xoff_eff[d] && !xoff_seen[d])
          hold_epoch[7*d +: 7] <= hold_epoch[7*d +: 7] + 7'd1;
    end

  // Cell tags. A write takes ok and the present epoch of its destination,
  // or a stale epoch or no ok bit when tag_mode says so. The judgement
  // that the monitor must give at the take is 1 or 0, or 2 where the bench
  // does not know it.
  typedef enum {TAG_OK, TAG_STALE, TAG_NOT_OK} tag_mode_e;

  tag_mode_e tag_mode = TAG_OK;
  int        expect_judged = 2;
  logic [7:0] tag_of    [128*SEQS];
  int         judged_of [128*SEQS];

  // Cell write
  task automatic write_cell(input int ctx, input logic [15:0] deadline, input logic tier2);
    int seq;
    logic [6:0] epoch;
    seq = written[ctx];
    deadline_of[ctx*SEQS + seq % SEQS] = deadline;
    tier2_of[ctx*SEQS + seq % SEQS]    = tier2;
    epoch = hold_epoch[7*(ctx/4) +: 7];
    case (tag_mode)
      TAG_OK:    cw_tag = {1'b1, epoch};
      TAG_STALE: cw_tag = {1'b1, epoch - 7'd1};
      default:   cw_tag = {1'b0, epoch};
    endcase
    tag_of[ctx*SEQS + seq % SEQS]    = cw_tag;
    judged_of[ctx*SEQS + seq % SEQS] = expect_judged;
    for (int half = 0; half < 2; half++) begin
      @(negedge clk);
      cw_valid    = 1'b1;
      cw_ctx      = 7'(ctx);
      cw_half     = 1'(half);
      cw_deadline = deadline;
      cw_data     = {word_value(ctx, seq % 65536, 4*half), word_value(ctx, seq % 65536, 4*half + 1),
                     word_value(ctx, seq % 65536, 4*half + 2), word_value(ctx, seq % 65536, 4*half + 3)};
      #1;
      while (!cw_ready) begin
        @(negedge clk);
        #1;
      end
      @(posedge clk);
    end
    @(negedge clk);
    cw_valid = 1'b0;
    written[ctx] = seq + 1;
  endtask

  // Sequence stamps
  // Every take is noted with its destination and cycle, and the cells come
  // out in take order. The expected enable bit is the one in force around
  // the take. Within a few cycles of a change either setting is accepted,
  // since the stamp stage samples it four cycles after the take.
  localparam logic [16:0] RESTART_STATE = {1'b1, 16'd0};

  logic [16:0] seq_model [32];
  logic        seq_enable_before [32];
  int          seq_change_cycle [32];
  int          take_dest_ring  [64];
  int          take_cycle_ring [64];
  int          take_head = 0;
  int          take_tail = 0;
  int          last_take_cycle [32];
  int          closest_same_take = 1000;
  int          stamped_cells = 0;
  int          flagged_cells [32];

  task automatic seq_restart_all;
    for (int d = 0; d < 32; d++) begin
      seq_model[d]        = RESTART_STATE;
      seq_change_cycle[d] = -1000;
      seq_enable_before[d] = cfg_seq_enable[d];
      last_take_cycle[d]  = -1000;
      flagged_cells[d]    = 0;
    end
    take_head = 0;
    take_tail = 0;
  endtask

  task automatic set_seq_enable(input int dest, input logic value);
    @(negedge clk);
    seq_enable_before[dest] = cfg_seq_enable[dest];
    seq_change_cycle[dest]  = cycle;
    cfg_seq_enable[dest]    = value;
  endtask

  always @(negedge clk)
    if (!rst && dut.accept) begin
      int dest;
      dest = int'(dut.decision_context[6:2]);
      take_dest_ring[take_tail % 64]  = dest;
      take_cycle_ring[take_tail % 64] = cycle;
      take_tail++;
      if (cycle - last_take_cycle[dest] < closest_same_take)
        closest_same_take = cycle - last_take_cycle[dest];
      last_take_cycle[dest] = cycle;
    end

  task automatic check_stamp(input int ctx, input logic [22:0] stamp, input logic bad);
    int   dest, taken;
    logic known, enabled;
    if (take_head == take_tail) begin
      fail($sformatf("cell of context %0d out without a take", ctx));
      return;
    end
    dest  = take_dest_ring[take_head % 64];
    taken = take_cycle_ring[take_head % 64];
    take_head++;
    if (dest != ctx / 4)
      fail($sformatf("take of destination %0d, cell of context %0d", dest, ctx));
    known   = taken - seq_change_cycle[dest] > 12 || taken - seq_change_cycle[dest] < -4;
    enabled = taken - seq_change_cycle[dest] > 12 ? cfg_seq_enable[dest] : seq_enable_before[dest];
    if (stamp[22:17] != '0)
      fail($sformatf("destination %0d: reserved bits %h", dest, stamp[22:17]));
    if (known && !enabled) begin
      if (stamp != '0)
        fail($sformatf("destination %0d disabled, bits 22:0 %h", dest, stamp));
      seq_model[dest] = RESTART_STATE;
    end else if (known || stamp != '0) begin
      if (stamp[16:0] != seq_model[dest])
        fail($sformatf("destination %0d: stamp %0d flag %0d, expected %0d flag %0d%s", dest,
                       stamp[15:0], stamp[16], seq_model[dest][15:0], seq_model[dest][16],
                       bad ? " (bad cell)" : ""));
      if (stamp[16])
        flagged_cells[dest]++;
      seq_model[dest] = {seq_model[dest][16] && seq_model[dest][15:0] != 16'hFFFF,
                         seq_model[dest][15:0] + 16'd1};
      stamped_cells++;
    end else begin
      seq_model[dest] = RESTART_STATE;
    end
  endtask

  // Takes of the monitor
  // A take is reported the cycle after its commit, so the residual and the
  // epoch are those of the cycle before the report.
  int          taken [128];
  int          takes_judged = 0;
  int          takes_late = 0;
  int          takes_checked = 0;
  int          monitor_errors = 0;
  logic [15:0] now_before, now_commit;
  logic [223:0] epoch_before, epoch_commit;

  task automatic monitor_fail(input string message);
    monitor_errors++;
    fail(message);
  endtask

  always @(negedge clk) begin
    if (!rst && take_valid) begin
      int          ctx, index;
      logic [15:0] residual;
      logic        epoch_equal;
      ctx   = 4 * int'(take_dest) + int'(take_class);
      index = ctx*SEQS + taken[ctx] % SEQS;
      taken[ctx]++;
      residual    = deadline_of[index] - now_commit;
      epoch_equal = tag_of[index][6:0] == epoch_commit[7*(ctx/4) +: 7];
      takes_checked++;
      if (taken[ctx] > written[ctx])
        monitor_fail($sformatf("take of context %0d with no cell written", ctx));
      if (take_residual !== residual)
        monitor_fail($sformatf("context %0d cell %0d: residual %0d, expected %0d", ctx, taken[ctx] - 1,
                               $signed(take_residual), $signed(residual)));
      if (take_judged && !(tag_of[index][7] && epoch_equal))
        monitor_fail($sformatf("context %0d cell %0d judged with tag %02x against epoch %0d", ctx,
                               taken[ctx] - 1, tag_of[index], epoch_commit[7*(ctx/4) +: 7]));
      if (judged_of[index] != 2 && int'(take_judged) != judged_of[index])
        monitor_fail($sformatf("context %0d cell %0d: judged %0d, expected %0d", ctx, taken[ctx] - 1,
                               take_judged, judged_of[index]));
      if (take_late !== (take_judged && $signed(take_residual) < 16'sd6))
        monitor_fail($sformatf("context %0d: late %0d with judged %0d and residual %0d", ctx, take_late,
                               take_judged, $signed(take_residual)));
      takes_judged += int'(take_judged);
      takes_late   += int'(take_late);
    end
    // take_valid comes two cycles after the commit
    now_commit   = now_before;
    epoch_commit = epoch_before;
    now_before   = now_ts;
    epoch_before = hold_epoch;
  end

  // Cells taken from the free list and not yet returned, seen while no
  // write or take is under way
  task automatic check_occupancy(input string where);
    int held_cells;
    held_cells = 0;
    for (int c = 0; c < 128; c++)
      held_cells += written[c] - taken[c];
    if (int'(occupancy) != held_cells)
      fail($sformatf("%s: occupancy %0d, expected %0d", where, occupancy, held_cells));
  endtask

  // Tier-2 counts from the change stream
  int tier2_count [32];
  int tier2_changes = 0;

  always @(negedge clk)
    if (rst) begin
      for (int d = 0; d < 32; d++)
        tier2_count[d] = 0;
    end else if (tier2_change_valid) begin
      if (tier2_change == '0)
        fail($sformatf("tier-2 change of 0 for destination %0d", tier2_change_dest));
      tier2_count[tier2_change_dest] += int'($signed(tier2_change));
      tier2_changes++;
    end

  // Each destination's count against its four queues, and the total over
  // destinations not held, with no queue operation under way
  task automatic check_tier2(input string where, input int free_total);
    int total;
    total = 0;
    for (int d = 0; d < 32; d++) begin
      int direct;
      direct = 0;
      for (int c = 4*d; c < 4*d + 4; c++)
        if (dut.nonempty[c]) begin
          logic [47:0] entry;
          entry = dut.queue_ram[c];
          direct += int'(entry[23:12]);
        end
      if (tier2_count[d] != direct)
        fail($sformatf("%s: destination %0d has %0d tier-2 cells by the changes, %0d in its queues",
                       where, d, tier2_count[d], direct));
      if (!xoff_eff[d])
        total += tier2_count[d];
    end
    if (total != free_total)
      fail($sformatf("%s: %0d tier-2 cells of destinations not held, expected %0d", where, total,
                     free_total));
  endtask

  // Cell out
  logic [511:0]      out_words;
  logic [4:0]        out_dest;
  int                out_count = 0;

  always @(negedge clk)
    if (!rst && cq_valid && cq_ready) begin
      out_words[511 - 128*out_count -: 128] = cq_data;
      if (out_count == 0)
        out_dest = cq_data[127:123];
      if (cq_dest !== out_dest)
        fail($sformatf("cq_dest %0d on word %0d of a cell of destination %0d", cq_dest, out_count, out_dest));
      if (out_count < 3 && cq_last)
        fail("cq_last before word 3");
      if (out_count == 3) begin
        int          ctx, seq, index;
        logic        mismatch;
        logic [15:0] own_deadline;
        if (!cq_last)
          fail("cq_last missing on word 3");
        ctx   = int'(out_words[511:505]);
        seq   = int'(out_words[479:464]);
        index = ctx*SEQS + seq % SEQS;
        mismatch = 1'b0;
        for (int w = 0; w < 8; w++)
          if ((out_words[511 - 64*w -: 64] & (w == 0 ? ~64'h007F_FFFF_0000_0000 : '1))
              != word_value(ctx, seq, w))
            mismatch = 1'b1;
        check_stamp(ctx, out_words[502:480], cq_bad);
        if (bad_of[index]) begin
          if (!cq_bad)
            fail($sformatf("cell %0d.%0d had a double error but cq_bad is low", ctx, seq));
        end else begin
          if (mismatch)
            fail($sformatf("cell %0d.%0d content differs", ctx, seq));
          if (cq_bad)
            fail($sformatf("cell %0d.%0d marked bad", ctx, seq));
        end
        if (seq != received[ctx] % 65536)
          fail($sformatf("context %0d sent cell %0d, expected %0d", ctx, seq, received[ctx]));

        // Earliest deadline first. Right after a take the other classes of
        // its destination may be skipped once, because the take drops its
        // subtree from the proposals formed before it.
        own_deadline = deadline_of[index];
        if (edf_check && edf_exempt == 0) begin
          for (int c = 0; c < 128; c++)
            if (c != ctx && received[c] < written[c] && !tier2_of[c*SEQS + received[c] % SEQS]
                && 16'(deadline_of[c*SEQS + received[c] % SEQS] - own_deadline) >= 16'h8000
                && c / 4 != last_ctx / 4) begin
              inversions++;
              fail($sformatf("context %0d (deadline %0d) sent ahead of context %0d (deadline %0d)",
                             ctx, own_deadline, c, deadline_of[c*SEQS + received[c] % SEQS]));
            end
        end else if (edf_exempt > 0) begin
          edf_exempt--;
        end

        // Tier share while both tiers have cells waiting
        begin
          logic tier1_waiting, tier2_waiting;
          int   tier1_cells;
          tier1_waiting = 1'b0;
          tier2_waiting = 1'b0;
          tier1_cells   = 0;
          for (int c = 0; c < 128; c++)
            if (received[c] < written[c] && !xoff_eff[c / 4]) begin
              if (tier2_of[c*SEQS + received[c] % SEQS]) tier2_waiting = 1'b1;
              else                                       tier1_waiting = 1'b1;
              for (int q = received[c]; q < written[c]; q++)
                if (!tier2_of[c*SEQS + q % SEQS])
                  tier1_cells++;
            end
          // Between two tier-2 cells at least share - 2 tier-1 cells must go
          // while tier 1 waits. The margin covers cells already in flight and
          // a choice made on state four cycles old.
          if (tier1_cells > 3 && tier2_of[index] && tier2_seen && tier1_run < int'(cfg_tier2_share) - 2)
            fail($sformatf("tier-2 cell after only %0d tier-1 cells while %0d waited", tier1_run, tier1_cells));
          if (tier1_waiting && tier2_waiting) begin
            if (tier2_of[index]) begin
              tier2_sent_while_tier1++;
              tier1_run  = 0;
              tier2_seen = 1'b1;
            end else begin
              tier1_sent_while_both++;
              tier1_run++;
              if (tier2_seen && tier1_run > longest_tier1_run)
                longest_tier1_run = tier1_run;
            end
          end
        end

        if (first_out_cycle < 0)
          first_out_cycle = cycle;
        last_out_cycle = cycle;
        last_ctx = ctx;
        received[ctx]++;
        cells_out++;
        out_count = 0;
      end else begin
        out_count = out_count + 1;
      end
    end

  // A take must name a live queue, and a commit must find a cell
  int empty_takes = 0;

  always @(negedge clk)
    if (!rst) begin
      if (dut.accept && (!dut.nonempty[dut.decision_context] || dut.held[dut.decision_context[6:2]])) begin
        empty_takes++;
        fail($sformatf("queue %0d taken while empty or held", dut.decision_context));
      end
      if ((dut.sel_commit || dut.sel_enqueue || dut.sel_sweep) && dut.lookup_context != dut.sel_context)
        fail($sformatf("lookup context %0d, operation on %0d", dut.lookup_context, dut.sel_context));
      if (dut.lookup_active != (dut.sel_commit || dut.sel_enqueue || dut.sel_sweep))
        fail("lookup_active differs from the selected operation");
      if (dut.op_commit && !dut.op_nonempty) begin
        empty_takes++;
        fail($sformatf("commit on empty queue %0d", dut.op_context));
      end
    end

  // Helpers
  task automatic run_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain(input int limit);
    int spent;
    spent = 0;
    want_ready = 1'b1;
    while (spent < limit) begin
      int pending;
      pending = 0;
      for (int c = 0; c < 128; c++)
        if (!xoff_eff[c / 4])
          pending += written[c] - received[c];
      if (pending == 0)
        break;
      @(posedge clk);
      spent++;
    end
    if (spent >= limit)
      fail("cells still queued after the drain limit");
  endtask

  task automatic reset_core;
    int init_cycles;
    rst = 1'b1;
    run_cycles(4);
    rst = 1'b0;
    for (int c = 0; c < 128; c++) begin
      written[c]  = 0;
      received[c] = 0;
      taken[c]    = 0;
    end
    out_count = 0;
    last_ctx  = -1;
    seq_restart_all();
    init_cycles = 0;
    @(posedge clk);
    while (!cw_ready) begin
      @(posedge clk);
      init_cycles++;
    end
    $display("free list ready %0d cycles after reset", init_cycles);
    if (init_cycles < 2040 || init_cycles > 2060)
      fail("free list initialisation time is off");
  endtask

  // Stimulus
  initial begin
    for (int i = 0; i < 128*SEQS; i++) begin
      deadline_of[i] = '0;
      bad_of[i]      = 1'b0;
      tier2_of[i]    = 1'b0;
    end
    for (int c = 0; c < 128; c++) begin
      written[c]  = 0;
      received[c] = 0;
      taken[c]    = 0;
    end
    seq_restart_all();

    run_cycles(3);
    if (cq_valid !== 1'b0 || cw_ready !== 1'b0)
      fail("ports open during reset");

    // Four-state run for Icarus: no unknown control output after reset
    if ($test$plusargs("xcheck")) begin
      @(negedge clk);
      rst = 1'b0;
      repeat (300) begin
        @(negedge clk);
        if ($isunknown({cw_ready, cq_valid, idle_close_req, sendable_cells, tier2_change_valid,
                        free_valid, ctx_held, ecc_inject_done, ev_enqueue, ev_dequeue,
                        ev_ecc_corrected, ev_ecc_uncorrected, ev_ptr_parity, ptr_fatal}))
          fail("unknown control output after reset");
      end
      $display("four-state check: %0d errors", errors);
      if (errors == 0)
        $display("PASS");
      else
        $display("FAIL");
      $finish;
    end

    reset_core();

    // 1. Earliest deadline first with a deep queue, cells held back first
    $display("phase 1: deadline order");
    want_ready = 1'b0;
    for (int i = 0; i < 24; i++)
      write_cell(7, 16'(1000 + 2*i), 1'b0);
    for (int i = 0; i < 6; i++)
      write_cell(9, 16'(1005 + 10*i), 1'b0);
    write_cell(20, 16'd990, 1'b0);
    for (int c = 40; c < 48; c++)
      write_cell(c, 16'(1030 + c), 1'b0);
    write_cell(53, 16'd1003, 1'b0);
    write_cell(52, 16'd1041, 1'b0);
    write_cell(53, 16'd1043, 1'b0);
    run_cycles(20);
    if (sendable_cells != 12'(24 + 6 + 1 + 8 + 3 - 3))
      fail($sformatf("sendable_cells %0d", sendable_cells));
    edf_check  = 1;
    edf_exempt = 3;
    drain(2000);
    edf_check = 0;
    run_cycles(20);
    check_occupancy("phase 1");
    $display("phase 1: %0d cells out, %0d order violations", cells_out, inversions);

    // 1b. Throughput with one cell in each of 64 queues
    $display("phase 1b: rate over single-cell queues");
    want_ready = 1'b0;
    for (int c = 64; c < 128; c++)
      write_cell(c, now_ts + 16'(169 + c % 7), 1'b0);
    run_cycles(20);
    first_out_cycle = -1;
    drain(2000);
    // The link takes one cell per slot of eight tx_clk cycles at 150 MHz
    // (53.33 ns, 18.75 M cells/s), which is 4.8 core_clk cycles at 90 MHz.
    // The scheduler must keep that pace while cells wait, so the 63 cells
    // after the first may take at most 63 x 4.8 = 302.4 cycles.
    $display("phase 1b: %0d cells in %0d cycles after the first, limit %0d",
             63, last_out_cycle - first_out_cycle, 63 * SLOT_TENTHS / 10);
    if (last_out_cycle - first_out_cycle > 63 * SLOT_TENTHS / 10)
      fail("single-cell queues drained slower than the link slot rate");

    // 2. Held destination, demotion of cells already queued, release
    $display("phase 2: hold and release");
    want_ready = 1'b0;
    for (int i = 0; i < 3; i++)
      write_cell(40, now_ts + 16'd169, 1'b0);
    run_cycles(20);
    write_cell(12, 16'd1200, 1'b1);
    write_cell(12, 16'd1201, 1'b1);
    run_cycles(30);
    if (ctx_held[12])
      fail("queue 12 tier 2 before its hold");
    xoff_eff[3] = 1'b1;
    want_ready = 1'b1;
    run_cycles(600);
    if (!ctx_held[12])
      fail("queue 12 not demoted to tier 2 under hold");
    for (int i = 0; i < 30; i++)
      write_cell(13, now_ts + 16'd169, 1'b1);
    if (received[12] != 0 || received[13] != 0)
      fail("cells sent to a held destination");
    want_ready = 1'b0;
    run_cycles(20);
    for (int i = 0; i < 24; i++) begin
      write_cell(16, now_ts + 16'd169, 1'b0);
      write_cell(17, now_ts + 16'd170, 1'b0);
    end
    if (ctx_held[16] || ctx_held[17])
      fail("fresh queues marked held");
    run_cycles(40);
    if (sendable_cells != 12'd45)
      fail($sformatf("held: sendable_cells %0d", sendable_cells));
    check_tier2("phase 2, held", 0);
    check_occupancy("phase 2, held");
    xoff_eff[3] = 1'b0;
    run_cycles(40);
    if (sendable_cells != 12'd45)
      fail($sformatf("released: sendable_cells %0d", sendable_cells));
    check_tier2("phase 2, released", 32);
    tier1_run = 0;
    tier2_seen = 1'b0;
    longest_tier1_run = 0;
    drain(4000);
    $display("phase 2: while both tiers waited, %0d tier-1 and %0d tier-2 cells, longest tier-1 run %0d",
             tier1_sent_while_both, tier2_sent_while_tier1, longest_tier1_run);
    if (longest_tier1_run > int'(cfg_tier2_share) || tier2_sent_while_tier1 < tier1_sent_while_both / 9)
      fail("tier-2 share not kept");
    if (tier2_sent_while_tier1 > tier1_sent_while_both / 4 + 2)
      fail("tier 2 took more than its share");
    run_cycles(20);
    if (ctx_held != '0)
      fail("ctx_held not clear after the drain");

    // 3. ECC injection
    $display("phase 3: ECC");
    want_ready = 1'b1;
    corrected_words = 0;
    uncorrectable_words = 0;
    cfg_ecc_inject = 2'd1;
    write_cell(30, now_ts + 16'd100, 1'b0);
    run_cycles(2);
    cfg_ecc_inject = 2'd0;
    run_cycles(2);
    write_cell(30, now_ts + 16'd100, 1'b0);
    cfg_ecc_inject = 2'd2;
    bad_of[30*SEQS + written[30]] = 1'b1;
    write_cell(30, now_ts + 16'd100, 1'b0);
    run_cycles(2);
    cfg_ecc_inject = 2'd0;
    write_cell(30, now_ts + 16'd100, 1'b0);
    drain(500);
    run_cycles(20);
    if (corrected_words != 1 || uncorrectable_words != 1)
      fail($sformatf("ECC counts %0d corrected, %0d uncorrectable", corrected_words, uncorrectable_words));

    // 4. Link down, then idle close requests
    $display("phase 4: link down and idle close");
    link_up  = 1'b0;
    xoff_eff = '1;
    write_cell(50, now_ts + 16'd169, 1'b1);
    idle_pulses = 0;
    run_cycles(300);
    if (idle_pulses != 0 || received[50] != 0)
      fail("activity while the link is down");
    link_up  = 1'b1;
    xoff_eff = '0;
    drain(300);
    idle_pulses  = 0;
    min_idle_gap = 1000;
    run_cycles(200);
    $display("phase 4: %0d idle close requests in 200 cycles, closest %0d apart", idle_pulses, min_idle_gap);
    if (idle_pulses < 20 || min_idle_gap < 8)
      fail("idle close request rate");

    // 5. Long wait without service, through a timestamp wrap. The wait is
    // chosen so that the wrapped deadlines look only 5,000 ticks late, and a
    // cell judged on its deadline alone would jump ahead of fresh traffic.
    $display("phase 5: aging through a wrap");
    want_ready = 1'b0;
    run_cycles(50);
    for (int i = 0; i < 6; i++)
      write_cell(24, now_ts + 16'd169, 1'b0);
    fast_time = 1'b1;
    run_cycles(20000);
    if (!ctx_held[24])
      fail("aged queue 24 still tier 1");
    run_cycles(50536);
    if (!ctx_held[24])
      fail("aged queue 24 back in tier 1 after the wrap");
    fast_time = 1'b0;
    for (int i = 3; i < 6; i++)
      tier2_of[24*SEQS + i] = 1'b1;
    for (int i = 0; i < 30; i++)
      write_cell(28, now_ts + 16'd169, 1'b0);
    tier1_run = 0;
    tier2_seen = 1'b0;
    longest_tier1_run = 0;
    drain(3000);
    $display("phase 5: aged cells sent one in %0d while fresh ones waited", longest_tier1_run + 1);

    // 5b. Random traffic with holds and link stalls. The scoreboard checks
    // content and order and the monitor above checks every take.
    $display("phase 5b: random traffic");
    begin
      int total;
      total = 0;
      for (int i = 0; i < 1500; i++) begin
        int ctx;
        ctx = $urandom % 128;
        if (written[ctx] - received[ctx] < 200) begin
          write_cell(ctx, now_ts + 16'(169 + $urandom % 40), 1'b0);
          total++;
        end
        if ($urandom % 16 == 0)
          want_ready = $urandom % 4 != 0;
        if ($urandom % 40 == 0)
          xoff_eff[$urandom % 32] = $urandom % 3 == 0;
        if ($urandom % 8 == 0)
          run_cycles($urandom % 12);
      end
      // Totals against a direct sum over the queues, with traffic stopped
      want_ready = 1'b0;
      run_cycles(60);
      begin
        int direct_tier1, direct_tier2;
        direct_tier1 = 0;
        direct_tier2 = 0;
        for (int c = 0; c < 128; c++)
          if (dut.nonempty[c] && !xoff_eff[c / 4]) begin
            logic [47:0] entry;
            entry = dut.queue_ram[c];
            direct_tier1 += int'(entry[35:24]) - int'(entry[23:12]);
            direct_tier2 += int'(entry[23:12]);
          end
        $display("phase 5b: sendable_cells %0d, direct sum %0d, %0d tier-2 cells not held, %0d changes",
                 sendable_cells, direct_tier1, direct_tier2, tier2_changes);
        if (int'(sendable_cells) != direct_tier1)
          fail("sendable_cells differs from the queues");
        check_tier2("phase 5b", direct_tier2);
      end
      xoff_eff = '0;
      drain(20000);
      run_cycles(20);
      if (ctx_held != '0 || sendable_cells != '0)
        fail("counts left after the random drain");
      check_tier2("phase 5b, drained", 0);
      $display("phase 5b: %0d cells, %0d bad takes", total, empty_takes);
    end

    // 6. Core reset in mid-traffic
    $display("phase 6: reset in traffic");
    want_ready = 1'b0;
    for (int i = 0; i < 30; i++)
      write_cell(i % 3 + 60, now_ts + 16'(169 + i), 1'b0);
    want_ready = 1'b1;
    run_cycles(37);
    reset_core();
    if (ptr_fatal || ctx_held != '0 || sendable_cells != '0 || cq_valid)
      fail("state left after reset");
    for (int i = 0; i < 20; i++)
      write_cell(i % 5 + 60, now_ts + 16'(169 + i), 1'b0);
    drain(1000);

    // 7. Sequence stamps of one destination taken back to back
    $display("phase 7: back-to-back takes of one destination");
    want_ready = 1'b0;
    for (int i = 0; i < 40; i++) begin
      write_cell(20, now_ts + 16'd169, 1'b0);
      write_cell(21, now_ts + 16'd170, 1'b0);
    end
    run_cycles(20);
    closest_same_take = 1000;
    want_ready = 1'b1;
    drain(1000);
    $display("phase 7: takes of one destination as close as %0d cycles", closest_same_take);
    if (closest_same_take != 4)
      fail("no takes of one destination four cycles apart");

    // 8. Enable set and cleared in mid-traffic
    $display("phase 8: enable changes in traffic");
    want_ready = 1'b0;
    for (int i = 0; i < 60; i++) begin
      write_cell(36, now_ts + 16'd169, 1'b0);
      write_cell(16, now_ts + 16'd169, 1'b0);
    end
    want_ready = 1'b1;
    while (received[36] < 20)
      @(posedge clk);
    begin
      int stamped_before;
      stamped_before = stamped_cells;
      set_seq_enable(9, 1'b1);
      set_seq_enable(4, 1'b0);
      drain(2000);
      $display("phase 8: %0d cells stamped after the change", stamped_cells - stamped_before);
      if (seq_model[9] == RESTART_STATE || seq_model[4] != RESTART_STATE)
        fail("enable change not seen in the stamps");
    end
    set_seq_enable(4, 1'b1);
    run_cycles(20);

    // 9. Wrap of one destination's number, through 65,540 cells
    $display("phase 9: number wrap");
    want_ready = 1'b1;
    for (int i = 0; i < 65540; i++) begin
      while (written[100] - received[100] > 48)
        @(posedge clk);
      write_cell(100, now_ts + 16'd169, 1'b0);
    end
    drain(2000);
    $display("phase 9: destination 25 sent %0d cells, %0d flagged, next number %0d flag %0d",
             received[100], flagged_cells[25], seq_model[25][15:0], seq_model[25][16]);
    if (flagged_cells[25] != 65536 || seq_model[25] != 17'd4)
      fail("restart flag not cleared at the wrap");

    // 11. Monitor. Three cells of destination 27 are taken first and left
    // unsent, so the read side takes nothing more until the drain and the
    // queues below keep the cells that the cases need.
    $display("phase 11: monitor");
    begin
      int judged_before, late_before;
      judged_before = takes_judged;
      late_before   = takes_late;

      // Free destination 26: judged, one of them late
      want_ready = 1'b0;
      expect_judged = 1;
      for (int i = 0; i < 3; i++)
        write_cell(108, now_ts + 16'd169, 1'b0);
      run_cycles(20);
      write_cell(104, now_ts + 16'd100, 1'b0);
      write_cell(104, now_ts + 16'd6, 1'b0);
      write_cell(105, now_ts - 16'd10, 1'b0);
      write_cell(106, now_ts + 16'd50, 1'b0);
      run_cycles(10);
      check_occupancy("phase 11, free");
      drain(1000);
      $display("phase 11: free destination, %0d judged, %0d late", takes_judged - judged_before,
               takes_late - late_before);
      if (takes_judged - judged_before != 7 || takes_late - late_before < 1)
        fail("free destination: cells not judged or no late cell");

      // Held: ok cleared at the enqueue, though the tag has the epoch
      want_ready = 1'b0;
      for (int i = 0; i < 3; i++)
        write_cell(108, now_ts + 16'd169, 1'b0);
      run_cycles(20);
      @(negedge clk) xoff_eff[26] = 1'b1;
      run_cycles(5);
      expect_judged = 0;
      for (int i = 0; i < 3; i++)
        write_cell(104, now_ts + 16'd169, 1'b0);
      run_cycles(10);
      check_occupancy("phase 11, held");

      // Released: behind the tier-2 cells of queue 104 ok is cleared, and
      // an empty queue of the same destination keeps it
      @(negedge clk) xoff_eff[26] = 1'b0;
      run_cycles(10);
      write_cell(104, now_ts + 16'd169, 1'b0);
      write_cell(104, now_ts + 16'd169, 1'b0);
      expect_judged = 1;
      write_cell(105, now_ts + 16'd169, 1'b0);
      write_cell(105, now_ts + 16'd169, 1'b0);
      drain(1000);
      write_cell(104, now_ts + 16'd169, 1'b0);
      drain(1000);

      // A hold that starts and ends while cells wait, a stale epoch and a
      // tag without ok
      want_ready = 1'b0;
      for (int i = 0; i < 3; i++)
        write_cell(108, now_ts + 16'd169, 1'b0);
      run_cycles(20);
      expect_judged = 0;
      write_cell(106, now_ts + 16'd169, 1'b0);
      write_cell(106, now_ts + 16'd169, 1'b0);
      @(negedge clk) xoff_eff[26] = 1'b1;
      run_cycles(3);
      @(negedge clk) xoff_eff[26] = 1'b0;
      run_cycles(10);
      tag_mode = TAG_STALE;
      write_cell(107, now_ts + 16'd169, 1'b0);
      tag_mode = TAG_NOT_OK;
      write_cell(107, now_ts + 16'd169, 1'b0);
      tag_mode = TAG_OK;
      expect_judged = 1;
      write_cell(107, now_ts + 16'd169, 1'b0);
      drain(1000);
      expect_judged = 2;
      run_cycles(20);
      check_occupancy("phase 11, end");
      $display("phase 11: %0d takes checked, %0d judged, %0d late, %0d monitor errors", takes_checked,
               takes_judged, takes_late, monitor_errors);
    end

    // 10. Pointer parity error in the free list
    $display("phase 10: pointer parity");
    begin
      int slot;
      slot = int'(dut.free_read);
      dut.free_ram.memory[slot % 2048] = dut.free_ram.memory[slot % 2048] ^ 12'h800;
    end
    parity_events = 0;
    write_cell(33, now_ts + 16'd169, 1'b0);
    @(negedge clk);
    cw_valid = 1'b1;
    cw_half  = 1'b0;
    run_cycles(2);
    @(negedge clk);
    cw_half = 1'b1;
    run_cycles(20);
    if (parity_events != 1 || !ptr_fatal || cw_ready)
      fail($sformatf("parity error: %0d events, fatal %0d", parity_events, ptr_fatal));
    @(negedge clk);
    cw_valid = 1'b0;
    reset_core();
    if (ptr_fatal)
      fail("ptr_fatal survives a core reset");

    $display("%0d cells checked, %0d stamped, %0d errors", cells_out, stamped_cells, errors);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL time-out");
    $finish;
  end

endmodule
