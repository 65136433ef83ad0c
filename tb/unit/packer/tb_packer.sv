// Designer's smoke bench for hs_packer, run on Verilator. Every cell is compared with a
// packing-rule model kept in this file.
`timescale 1ns / 1ps

module tb_packer;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  // DUT
  logic               frm_valid = 1'b0;
  logic               frm_ready;
  logic [2:0]         frm_port;
  logic [6:0]         frm_ctx;
  logic [10:0]        frm_len;
  logic [5:0]         frm_resv;
  logic [15:0]        frm_ts;
  logic [7:0]         port_busy;
  logic [127:0]       ctx_busy;
  logic               release_valid;
  logic [6:0]         release_ctx;
  logic               ret_valid;
  logic [4:0]         ret_dest;
  logic [5:0]         ret_count;
  logic [7:0]         rd_en;
  logic [7:0][127:0]  rd_data;
  logic               cw_valid;
  logic               cw_ready = 1'b1;
  logic [6:0]         cw_ctx;
  logic               cw_half;
  logic [255:0]       cw_data;
  logic [15:0]        cw_deadline;
  logic [7:0]         cw_tag;
  logic               idle_close_req = 1'b0;
  logic [11:0]        sendable_cells = '0;
  logic [31:0]        xoff_eff = '0;
  logic [223:0]       hold_epoch = '0;
  logic [15:0]        now_ts = '0;
  logic [8:0]         cfg_budget = 9'd511;
  logic [8:0]         cfg_close_margin = '0;
  logic [6:0]         cfg_fill_threshold = '0;
  logic [35:0]        cfg_hold = '0;
  logic               ev_close_full;
  logic               ev_close_deadline;
  logic               ev_close_idle;
  logic               ev_drain_stall;

  hs_packer dut (
    .core_clk (clk), .core_rst (rst),
    .frm_valid, .frm_ready, .frm_port, .frm_ctx, .frm_len, .frm_resv, .frm_ts,
    .port_busy, .ctx_busy, .release_valid, .release_ctx, .ret_valid, .ret_dest, .ret_count,
    .rd_en, .rd_data,
    .cw_valid, .cw_ready, .cw_ctx, .cw_half, .cw_data, .cw_deadline, .cw_tag,
    .idle_close_req, .sendable_cells, .xoff_eff, .hold_epoch, .now_ts,
    // A moved count at its top makes every close threshold rest on
    // sendable_cells, as this bench's model has it
    .queue_valid (1'b0), .queue_take (1'b0), .queue_bucket (12'd0), .queue_blocked (1'b0),
    .moved_change (12'hFFF), .moved_visit (12'd0),
    .cfg_budget, .cfg_close_margin, .cfg_fill_threshold, .cfg_hold,
    .ev_close_full, .ev_close_deadline, .ev_close_idle, .ev_drain_stall
  );

  int errors = 0;
  int cycle = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

`ifdef PACKER_REFERENCE
  // Lock-step reference
  // The packer of an earlier commit, built with its modules renamed, sees the
  // same inputs. Every port and the beat and state terms that feed P2 must
  // match in every cycle out of reset.
  logic               ref_frm_ready;
  logic [7:0]         ref_port_busy;
  logic [127:0]       ref_ctx_busy;
  logic               ref_ret_valid;
  logic [4:0]         ref_ret_dest;
  logic [5:0]         ref_ret_count;
  logic [7:0]         ref_rd_en;
  logic               ref_cw_valid;
  logic [6:0]         ref_cw_ctx;
  logic               ref_cw_half;
  logic [255:0]       ref_cw_data;
  logic [15:0]        ref_cw_deadline;
  logic               ref_ev_close_full;
  logic               ref_ev_close_deadline;
  logic               ref_ev_close_idle;
  logic               ref_ev_drain_stall;

  hs_packer_reference reference (
    .core_clk (clk), .core_rst (rst),
    .frm_valid, .frm_ready (ref_frm_ready), .frm_port, .frm_ctx, .frm_len, .frm_resv, .frm_ts,
    .port_busy (ref_port_busy), .ctx_busy (ref_ctx_busy), .ret_valid (ref_ret_valid),
    .ret_dest (ref_ret_dest), .ret_count (ref_ret_count),
    .rd_en (ref_rd_en), .rd_data,
    .cw_valid (ref_cw_valid), .cw_ready, .cw_ctx (ref_cw_ctx), .cw_half (ref_cw_half),
    .cw_data (ref_cw_data), .cw_deadline (ref_cw_deadline),
    .idle_close_req, .sendable_cells, .xoff_eff, .now_ts,
    .cfg_budget, .cfg_close_margin, .cfg_fill_threshold, .cfg_hold,
    .ev_close_full (ref_ev_close_full), .ev_close_deadline (ref_ev_close_deadline),
    .ev_close_idle (ref_ev_close_idle), .ev_drain_stall (ref_ev_drain_stall)
  );

  int compared_cycles = 0;
  int compared_beats  = 0;
  int mismatches      = 0;

  function automatic void differ(string name, logic [255:0] value, logic [255:0] expected);
    mismatches++;
    if (mismatches <= 10)
      fail($sformatf("%s is %0h, reference %0h", name, value, expected));
  endfunction

  always @(posedge clk)
    if (!rst) begin
      compared_cycles++;

      // Ports
      if (frm_ready !== ref_frm_ready)                 differ("frm_ready", 256'(frm_ready), 256'(ref_frm_ready));
      if (port_busy !== ref_port_busy)                 differ("port_busy", 256'(port_busy), 256'(ref_port_busy));
      if (ctx_busy !== ref_ctx_busy)                   differ("ctx_busy", 256'(ctx_busy), 256'(ref_ctx_busy));
      if (ret_valid !== ref_ret_valid)                 differ("ret_valid", 256'(ret_valid), 256'(ref_ret_valid));
      if (ret_dest !== ref_ret_dest)                   differ("ret_dest", 256'(ret_dest), 256'(ref_ret_dest));
      if (ret_count !== ref_ret_count)                 differ("ret_count", 256'(ret_count), 256'(ref_ret_count));
      if (rd_en !== ref_rd_en)                         differ("rd_en", 256'(rd_en), 256'(ref_rd_en));
      if (cw_valid !== ref_cw_valid)                   differ("cw_valid", 256'(cw_valid), 256'(ref_cw_valid));
      if (cw_ctx !== ref_cw_ctx)                       differ("cw_ctx", 256'(cw_ctx), 256'(ref_cw_ctx));
      if (cw_half !== ref_cw_half)                     differ("cw_half", 256'(cw_half), 256'(ref_cw_half));
      if (cw_data !== ref_cw_data)                     differ("cw_data", cw_data, ref_cw_data);
      if (cw_deadline !== ref_cw_deadline)             differ("cw_deadline", 256'(cw_deadline), 256'(ref_cw_deadline));
      if (ev_close_full !== ref_ev_close_full)         differ("ev_close_full", 256'(ev_close_full), 256'(ref_ev_close_full));
      if (ev_close_deadline !== ref_ev_close_deadline) differ("ev_close_deadline", 256'(ev_close_deadline), 256'(ref_ev_close_deadline));
      if (ev_close_idle !== ref_ev_close_idle)         differ("ev_close_idle", 256'(ev_close_idle), 256'(ref_ev_close_idle));
      if (ev_drain_stall !== ref_ev_drain_stall)       differ("ev_drain_stall", 256'(ev_drain_stall), 256'(ref_ev_drain_stall));

      // Pipeline control
      if (dut.stall !== reference.stall)             differ("stall", 256'(dut.stall), 256'(reference.stall));
      if (dut.ahead_needs !== reference.ahead_needs) differ("ahead_needs", 256'(dut.ahead_needs), 256'(reference.ahead_needs));
      if (dut.held_needs !== reference.held_needs)   differ("held_needs", 256'(dut.held_needs), 256'(reference.held_needs));
      if (dut.p1_valid !== reference.p1_valid)       differ("p1_valid", 256'(dut.p1_valid), 256'(reference.p1_valid));

      // State read in P1
      if (dut.p1_valid) begin
        if (dut.p1_beat.ctx !== reference.p1_beat.ctx) differ("p1_beat.ctx", 256'(dut.p1_beat.ctx), 256'(reference.p1_beat.ctx));
        if (24'(dut.p1_memory) !== reference.p1_memory)     differ("p1_memory", 256'(dut.p1_memory), 256'(reference.p1_memory));
        if (24'(dut.p1_state) !== reference.p1_state)       differ("p1_state", 256'(dut.p1_state), 256'(reference.p1_state));
        if (dut.p1_full !== reference.p1_full)         differ("p1_full", 256'(dut.p1_full), 256'(reference.p1_full));
      end

      // Beat terms, which only a beat in P1 uses
      if (dut.p1_valid && !dut.p1_close) begin
        compared_beats++;
        if (dut.p1_bytes !== reference.p1_bytes) differ("p1_bytes", 256'(dut.p1_bytes), 256'(reference.p1_bytes));
        if (dut.p1_last !== reference.p1_last)   differ("p1_last", 256'(dut.p1_last), 256'(reference.p1_last));
        if (dut.p1_span !== reference.p1_span)   differ("p1_span", 256'(dut.p1_span), 256'(reference.p1_span));
        if (dut.p1_limit !== reference.p1_limit) differ("p1_limit", 256'(dut.p1_limit), 256'(reference.p1_limit));
        if (dut.p1_needs !== reference.p1_needs) differ("p1_needs", 256'(dut.p1_needs), 256'(reference.p1_needs));
        if (dut.p2_valid && dut.p2_follow_limit !== reference.p2_follow_limit)
          differ("p2_follow_limit", 256'(dut.p2_follow_limit), 256'(reference.p2_follow_limit));
      end

      // State and terms in P2
      if (dut.p2_valid) begin
        if (24'(dut.p2_state) !== reference.p2_state) differ("p2_state", 256'(dut.p2_state), 256'(reference.p2_state));
        if (dut.p2_same !== reference.p2_same)   differ("p2_same", 256'(dut.p2_same), 256'(reference.p2_same));
        if (24'(dut.next) !== reference.next)         differ("next", 256'(dut.next), 256'(reference.next));
        if (!dut.p2_close && {dut.p2_bytes, dut.p2_last, dut.p2_span, dut.p2_limit, dut.p2_limit_last,
                              dut.p2_open_fill, dut.p2_span_wrap}
                          !== {reference.p2_bytes, reference.p2_last, reference.p2_span, reference.p2_limit,
                               reference.p2_limit_last, reference.p2_open_fill, reference.p2_span_wrap})
          differ("P2 beat terms", 256'({dut.p2_bytes, dut.p2_last, dut.p2_span, dut.p2_limit}),
                 256'({reference.p2_bytes, reference.p2_last, reference.p2_span, reference.p2_limit}));
      end
    end
`endif

  // release_valid comes in the last cycle of its context's ctx_busy, which the
  // classifier uses to hand over the next frame of the context a cycle early
  logic       release_seen = 1'b0;
  logic [6:0] release_seen_ctx = '0;
  int         releases = 0;

  always @(posedge clk)
    if (!rst) begin
      if (release_valid && !ctx_busy[release_ctx])
        fail($sformatf("release_valid for context %0d, which is not busy", release_ctx));
      if (release_seen && ctx_busy[release_seen_ctx])
        fail($sformatf("ctx_busy[%0d] still set after release_valid", release_seen_ctx));
      release_seen     <= release_valid;
      release_seen_ctx <= release_ctx;
      if (release_valid)
        releases++;
    end

  // Time stamp: one tick every eight cycles, stopped while ts_stop is set
  logic ts_stop = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle % 8 == 7 && !ts_stop)
      now_ts <= now_ts + 16'd1;
  end

  // Hold epochs, counted as hs_main does
  logic [31:0] xoff_seen = '0;

  always @(posedge clk) begin
    xoff_seen <= xoff_eff;
    for (int d = 0; d < 32; d++)
      if (xoff_eff[d] && !xoff_seen[d])
        hold_epoch[7*d +: 7] <= hold_epoch[7*d +: 7] + 7'd1;
  end

  // Frames
  int frame_len[$];
  logic [7:0] frame_tag[$];
  int frame_port[$];
  int frame_ctx[$];
  int frame_deadline[$];
  int frame_resv_sum[32];

  function automatic logic [7:0] frame_byte(int id, int k);
    return 8'((id * 37) ^ (k * 11) ^ (k >> 4) ^ 8'h5A);
  endfunction

  function automatic int ceil_div(int a, int b);
    return (a + b - 1) / b;
  endfunction

  int pending_by_port[8][$];
  int ctx_next_seq[128];
  int ctx_added[128];
  int frame_seq[$];

  function automatic void add_frame(int port, int ctx, int len);
    frame_len.push_back(len);
    frame_port.push_back(port);
    frame_ctx.push_back(ctx);
    frame_deadline.push_back(0);
    frame_tag.push_back('0);
    frame_seq.push_back(ctx_added[ctx]);
    ctx_added[ctx]++;
    pending_by_port[port].push_back(frame_len.size() - 1);
  endfunction

  function automatic int frames_waiting();
    int total = 0;
    for (int p = 0; p < 8; p++)
      total += pending_by_port[p].size();
    return total;
  endfunction

  // Port FIFOs: rd_data follows rd_en by two cycles
  logic [127:0] fifo_words[8][$];
  logic [7:0][127:0] stage1;

  always @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      rd_data[p] <= stage1[p];
      if (rd_en[p]) begin
        if (fifo_words[p].size() == 0) begin
          fail($sformatf("rd_en on empty port %0d", p));
          stage1[p] <= '0;
        end else
          stage1[p] <= fifo_words[p].pop_front();
      end else
        stage1[p] <= {16{8'hEE}};
    end
  end

  // Packing-rule model, one per context
  int     model_frames[128][$];
  int     model_offset[128];
  logic   model_open[128];
  logic [7:0] model_cell[128][64];
  int     model_fill[128];
  logic [15:0] model_deadline[128];
  logic [7:0]  model_tag[128];
  int     cells_ok = 0;
  int     cells_not_ok = 0;
  int     merges_cleared = 0;
  int     cells_seen = 0;
  int     cells_by_dest[32];

  function automatic logic earlier(logic [15:0] a, logic [15:0] b);
    return $signed(a - b) < 0;
  endfunction

  // Packs one segment into the open cell. Returns 1 when the frame ended with the cell open.
  function automatic logic model_segment(int ctx);
    int id = model_frames[ctx][0];
    int left = frame_len[id] - model_offset[ctx];
    int n = left < 62 - model_fill[ctx] ? left : 62 - model_fill[ctx];
    logic first = model_offset[ctx] == 0;
    logic last = n == left;
    logic [15:0] sub = {first, last, 3'(frame_port[id]), 5'd0, 6'(n)};
    model_cell[ctx][model_fill[ctx]]     = sub[15:8];
    model_cell[ctx][model_fill[ctx] + 1] = sub[7:0];
    for (int k = 0; k < n; k++)
      model_cell[ctx][model_fill[ctx] + 2 + k] = frame_byte(id, model_offset[ctx] + k);
    model_fill[ctx] += 2 + n;
    model_offset[ctx] += n;
    if (earlier(16'(frame_deadline[id]), model_deadline[ctx]))
      model_deadline[ctx] = 16'(frame_deadline[id]);
    // Every segment after the one that opened the cell starts a frame here
    if (frame_tag[id] != model_tag[ctx] && model_tag[ctx][7]) begin
      model_tag[ctx][7] = 1'b0;
      merges_cleared++;
    end
    if (last) begin
      void'(model_frames[ctx].pop_front());
      model_offset[ctx] = 0;
    end
    return last;
  endfunction

  function automatic void check_cell(int ctx, logic [7:0] dut_cell[64], logic [15:0] deadline,
                                     logic [7:0] tag);
    logic ended;
    int guard = 0;
    forever begin
      guard++;
      if (guard > 200) begin
        fail($sformatf("model runaway on context %0d", ctx));
        return;
      end
      if (!model_open[ctx]) begin
        if (model_frames[ctx].size() == 0) begin
          fail($sformatf("context %0d sent a cell with no frame data left", ctx));
          return;
        end
        model_open[ctx] = 1'b1;
        model_fill[ctx] = 4;
        model_deadline[ctx] = 16'(frame_deadline[model_frames[ctx][0]]);
        model_tag[ctx] = frame_tag[model_frames[ctx][0]];
        for (int k = 0; k < 64; k++)
          model_cell[ctx][k] = 8'd0;
        model_cell[ctx][0] = {7'(ctx), 1'b0};
      end
      if (model_frames[ctx].size() == 0) begin
        fail($sformatf("context %0d cell does not match the open model cell", ctx));
        return;
      end
      ended = model_segment(ctx);
      if (64 - model_fill[ctx] < 3 || ended) begin
        logic same = 1'b1;
        for (int k = 0; k < 64; k++)
          if (dut_cell[k] !== (k < model_fill[ctx] ? model_cell[ctx][k] : 8'd0))
            same = 1'b0;
        if (64 - model_fill[ctx] < 3 && !same) begin
          string dump = "";
          for (int k = 0; k < 64; k++)
            dump = {dump, $sformatf("%02x/%02x ", dut_cell[k], k < model_fill[ctx] ? model_cell[ctx][k] : 8'd0)};
          fail($sformatf("context %0d full cell differs (dut/model): %s", ctx, dump));
          model_open[ctx] = 1'b0;
          return;
        end
        if (same) begin
          if (deadline !== model_deadline[ctx])
            fail($sformatf("context %0d cell deadline %0d, model %0d", ctx, deadline,
                           model_deadline[ctx]));
          if (tag !== model_tag[ctx])
            fail($sformatf("context %0d cell tag %02x, model %02x", ctx, tag, model_tag[ctx]));
          if (tag[7])
            cells_ok++;
          else
            cells_not_ok++;
          model_open[ctx] = 1'b0;
          return;
        end
      end
    end
  endfunction

  // Cell collection
  int          cells_of_ctx[128];
  logic [15:0] last_cell_ts[128];
  logic [7:0]  last_cell_tag[128];
  logic [7:0] half0[32];
  logic       have_half0 = 1'b0;
  logic [6:0] half0_ctx;
  logic [7:0] half0_tag;
  logic [7:0] cell_bytes[64];
  logic [7:0] doc_cells[$][64];
  logic       capture_doc = 1'b0;

  always @(posedge clk) begin
    if (!rst && cw_valid && cw_ready) begin
      if (!cw_half) begin
        if (have_half0)
          fail("half 0 without half 1");
        for (int k = 0; k < 32; k++)
          half0[k] = cw_data[255 - 8*k -: 8];
        half0_ctx = cw_ctx;
        half0_tag = cw_tag;
        have_half0 = 1'b1;
      end else begin
        if (!have_half0 || half0_ctx != cw_ctx)
          fail("half 1 without its half 0");
        if (half0_tag !== cw_tag)
          fail($sformatf("context %0d tag %02x on half 0 and %02x on half 1", cw_ctx, half0_tag, cw_tag));
        for (int k = 0; k < 32; k++) begin
          cell_bytes[k]      = half0[k];
          cell_bytes[32 + k] = cw_data[255 - 8*k -: 8];
        end
        have_half0 = 1'b0;
        cells_seen++;
        cells_by_dest[cw_ctx[6:2]]++;
        cells_of_ctx[cw_ctx]++;
        last_cell_ts[cw_ctx] = now_ts;
        last_cell_tag[cw_ctx] = cw_tag;
        if (capture_doc && cw_ctx == 7'd9)
          doc_cells.push_back(cell_bytes);
        check_cell(int'(cw_ctx), cell_bytes, cw_deadline, cw_tag);
      end
    end
  end

  // Returns and events
  int ret_sum[32];
  int ev_full = 0;
  int ev_deadline = 0;
  int ev_idle = 0;
  int ev_stall = 0;

  always @(posedge clk)
    if (!rst) begin
      if (ret_valid)
        ret_sum[ret_dest] += int'(ret_count);
      ev_full     += int'(ev_close_full);
      ev_deadline += int'(ev_close_deadline);
      ev_idle     += int'(ev_close_idle);
      ev_stall    += int'(ev_drain_stall);
    end

  // Classifier: round robin over port heads, in list order within a context
  int   rr = 0;
  int   admitted = 0;
  logic accepted = 1'b0;

  always @(posedge clk)
    if (!rst && frm_valid && frm_ready) begin
      int id;
      int words;
      logic [127:0] word;
      id    = pending_by_port[frm_port].pop_front();
      words = ceil_div(frame_len[id], 16);
      accepted = 1'b1;
      frame_deadline[id] = int'(16'(frm_ts + 16'(cfg_budget)));
      frame_tag[id] = {!xoff_eff[frm_ctx[6:2]], hold_epoch[7*frm_ctx[6:2] +: 7]};
      for (int w = 0; w < words; w++) begin
        word = '0;
        for (int k = 0; k < 16; k++)
          if (16*w + k < frame_len[id])
            word[127 - 8*k -: 8] = frame_byte(id, 16*w + k);
        fifo_words[frm_port].push_back(word);
      end
      model_frames[frm_ctx].push_back(id);
      ctx_next_seq[frm_ctx]++;
      frame_resv_sum[frm_ctx[6:2]] += int'(frm_resv);
      admitted++;
    end

  always @(negedge clk) begin
    if (!rst && (!frm_valid || accepted)) begin
      frm_valid = 1'b0;
      accepted  = 1'b0;
      for (int k = 0; k < 8; k++) begin
        int p;
        int id;
        p = (rr + k) % 8;
        if (!frm_valid && pending_by_port[p].size() != 0) begin
          id = pending_by_port[p][0];
          if (!port_busy[p] && !ctx_busy[frame_ctx[id]] &&
              frame_seq[id] == ctx_next_seq[frame_ctx[id]]) begin
            frm_valid = 1'b1;
            frm_port  = 3'(p);
            frm_ctx   = 7'(frame_ctx[id]);
            frm_len   = 11'(frame_len[id]);
            frm_resv  = 6'(ceil_div(frame_len[id], 58) + 1);
            frm_ts    = now_ts;
            rr        = (p + 1) % 8;
          end
        end
      end
    end
  end

  // Random stimulus of the mixed phase
  logic random_ready = 1'b0;
  logic random_idle  = 1'b0;
  logic hold_ready   = 1'b0;

  always @(negedge clk) begin
    cw_ready = hold_ready ? 1'b0 : random_ready ? ($urandom_range(9) < 7) : 1'b1;
    if (random_idle) begin
      idle_close_req = $urandom_range(39) == 0;
      sendable_cells = 12'($urandom_range(40));
      if ($urandom_range(63) == 0)
        xoff_eff = $urandom;
    end
  end

  // Idle close requests every 16 cycles in the hold cases
  logic idle_pulses = 1'b0;

  always @(negedge clk)
    if (idle_pulses)
      idle_close_req = cycle % 16 == 0;

  // Idle close ops of one context that reach P2, and those that close
  int watch_ctx = -1;
  int watch_idle_ops = 0;

  always @(posedge clk)
    if (!rst && dut.p2_valid && dut.advance && dut.p2_close && dut.p2_idle && int'(dut.p2_ctx) == watch_ctx)
      watch_idle_ops++;

  // Scanner lateness. We keep our own copy of the open cells from the copy
  // writes and count the sweep steps for which each cell has been due. A step
  // is a cycle in which no deadline close waits for SEL. A due cell must be
  // raised within one sweep of 32 steps, its two stages and the other due
  // cells of its step.
  localparam int SCAN_LATE = 40;

  logic        scan_open [128];
  logic [15:0] scan_deadline [128];
  logic        scan_raised [128];
  int          scan_due_steps [128];
  logic [15:0] scan_raise_ts [128];
  int          scan_raises [128];
  int          scan_worst = 0;
  int          scan_idle_order[$];
  logic        scan_order = 1'b0;
  logic        scan_waiting = 1'b0;
  logic        scan_taken = 1'b0;

  always @(posedge clk)
    if (rst) begin
      for (int c = 0; c < 128; c++) begin
        scan_open[c]      = 1'b0;
        scan_raised[c]    = 1'b0;
        scan_due_steps[c] = 0;
        scan_raises[c]    = 0;
      end
    end else begin
      int margin;
      margin = int'(cfg_close_margin) + ((int'(sendable_cells) * 5) >> 3);
      for (int c = 0; c < 128; c++)
        if (scan_open[c] && !scan_raised[c] &&
            int'($signed(16'(scan_deadline[c] - now_ts))) <= margin) begin
          if (!dut.u_scan.hold)
            scan_due_steps[c]++;
          if (scan_due_steps[c] == SCAN_LATE + 1)
            fail($sformatf("context %0d due for %0d sweep steps and not raised", c, SCAN_LATE));
        end else
          scan_due_steps[c] = 0;

      // A deadline close raised in the cycle before. The request stays up,
      // masked, in the cycle after its take.
      if (dut.u_scan.deadline_valid && dut.u_scan.close_valid && (!scan_waiting || scan_taken)) begin
        int c;
        c = int'(dut.u_scan.close_ctx);
        if (scan_due_steps[c] > scan_worst)
          scan_worst = scan_due_steps[c];
        scan_due_steps[c] = 0;
        scan_raised[c]    = 1'b1;
        scan_raise_ts[c]  = now_ts;
        scan_raises[c]++;
      end

      scan_waiting = dut.u_scan.deadline_valid && dut.u_scan.close_valid;
      scan_taken   = scan_waiting && dut.u_scan.close_take;

      if (scan_order && cw_valid && cw_ready && cw_half)
        scan_idle_order.push_back(int'(cw_ctx));

      if (dut.u_scan.copy_we) begin
        scan_open[dut.u_scan.copy_ctx]      = dut.u_scan.copy_open;
        scan_deadline[dut.u_scan.copy_ctx]  = dut.u_scan.copy_deadline;
        scan_raised[dut.u_scan.copy_ctx]    = 1'b0;
        scan_due_steps[dut.u_scan.copy_ctx] = 0;
      end
    end

  // One frame into an empty context, and the tick it was admitted in
  task automatic send_alone(input int port, input int ctx, input int len, output logic [15:0] ts);
    int admitted_so_far;
    admitted_so_far = admitted;
    add_frame(port, ctx, len);
    while (admitted == admitted_so_far)
      @(posedge clk);
    ts = now_ts;
  endtask

  // Waits until the tail of ctx closes and returns its age in ticks
  task automatic tail_age(input int ctx, input int cells_before, input logic [15:0] ts, output int age);
    int start;
    start = cycle;
    while (cells_of_ctx[ctx] <= cells_before && cycle - start < 4000)
      @(posedge clk);
    age = int'(16'(last_cell_ts[ctx] - ts));
    if (cells_of_ctx[ctx] <= cells_before) begin
      fail($sformatf("context %0d tail not closed", ctx));
      age = -1;
    end
  endtask

  // New settings, then a wait that lets the P2 hold check of the packer arm again
  task automatic hold_settings(input int threshold, input int hold);
    cfg_fill_threshold = 7'(threshold);
    cfg_hold           = {4{9'(hold)}};
    repeat (1100) @(posedge clk);
  endtask

  // An idle close whose candidate cell was replaced by a younger one. Context
  // 101 is entry 5 of bank 3. The old cell is old enough to be the candidate
  // of the last idle round and of the current one, the frame that replaces it
  // is sent just after the sweep has judged it, and the close is requested
  // as soon as the young cell is written.
  task automatic stale_idle_close(input int threshold, input int hold, input logic expect_close);
    logic [15:0] ts;
    logic [15:0] old_deadline;
    int          age;
    int          prior;
    int          waited;
    logic        closed;
    hold_settings(threshold, hold);
    idle_pulses    = 1'b0;
    idle_close_req = 1'b0;
    prior = cells_of_ctx[101];
    send_alone(6, 101, 10, ts);
    old_deadline = 16'(ts + 16'(cfg_budget));
    while (16'(now_ts - ts) < 16'd40)
      @(posedge clk);
    @(posedge clk iff dut.u_scan.test_valid && dut.u_scan.test_index[4:0] == 5'd5);
    add_frame(7, 101, 58);
    waited = 0;
    while (!(dut.u_scan.copy_we && dut.u_scan.copy_ctx == 7'd101 && dut.u_scan.copy_open &&
             dut.u_scan.copy_deadline != old_deadline) && waited < 200) begin
      @(posedge clk);
      waited++;
    end
    if (waited == 200)
      fail("context 101 did not open a young cell");
    @(negedge clk);
    if (!dut.u_scan.candidate_valid || dut.u_scan.candidate_ctx != 7'd101 ||
        dut.u_scan.candidate_deadline != old_deadline)
      fail("the idle candidate is not the old light cell of context 101");
    watch_ctx      = 101;
    watch_idle_ops = 0;
    idle_close_req = 1'b1;
    @(negedge clk) idle_close_req = 1'b0;
    repeat (30) @(posedge clk);
    watch_ctx = -1;
    if (cells_of_ctx[101] < prior + 1)
      fail("context 101 did not close its old cell full");
    closed = cells_of_ctx[101] == prior + 2;
    if (watch_idle_ops != 1)
      fail($sformatf("%0d idle close ops of context 101 reached P2, expected 1", watch_idle_ops));
    idle_pulses = 1'b1;
    tail_age(101, prior + 1, ts, age);
    if (closed)
      $display("stale idle close, threshold %0d, hold %0d: closed the young cell", threshold, hold);
    else
      $display("stale idle close, threshold %0d, hold %0d: did nothing, young cell closed at age %0d ticks",
               threshold, hold, age);
    if (expect_close && !closed)
      fail("stale idle close left the young cell open with no hold in force");
    if (!expect_close && (closed || age < hold))
      fail("stale idle close closed the young cell");
  endtask

  task automatic wait_quiet(int limit);
    int start = cycle;
    while ((frames_waiting() != 0 || frm_valid || port_busy != 0) && cycle - start < limit)
      @(posedge clk);
    repeat (60) @(posedge clk);
  endtask

  function automatic int open_cells();
    int total = 0;
    for (int c = 0; c < 128; c++)
      total += (model_open[c] || model_frames[c].size() != 0) ? 1 : 0;
    return total;
  endfunction

  function automatic void check_doc_cell(int index, int position, logic [15:0] value);
    if (index >= doc_cells.size())
      fail($sformatf("example cell %0d missing", index));
    else if ({doc_cells[index][position], doc_cells[index][position + 1]} !== value)
      fail($sformatf("example cell %0d bytes %0d-%0d are %02x%02x, expected %04x", index, position,
                     position + 1, doc_cells[index][position], doc_cells[index][position + 1], value));
  endfunction

  initial begin
    int start;
    int beats;

    repeat (5) @(posedge clk);
    @(negedge clk) rst = 1'b0;

    // Example of the cell format page, context 9
    capture_doc = 1'b1;
    add_frame(5, 9, 100);
    add_frame(0, 9, 64);
    add_frame(3, 9, 64);
    add_frame(1, 9, 65);
    wait_quiet(2000);
    for (int i = 0; i < 40 && doc_cells.size() < 6; i++) begin
      @(negedge clk) idle_close_req = 1'b1;
      @(negedge clk) idle_close_req = 1'b0;
      repeat (20) @(posedge clk);
    end
    repeat (20) @(posedge clk);
    capture_doc = 1'b0;
    if (doc_cells.size() != 6)
      fail($sformatf("example gave %0d cells, expected 6", doc_cells.size()));
    check_doc_cell(0, 4, 16'hA83A);
    check_doc_cell(1, 4, 16'h682A);
    check_doc_cell(1, 48, 16'h800E);
    check_doc_cell(2, 4, 16'h4032);
    check_doc_cell(2, 56, 16'h9806);
    check_doc_cell(3, 4, 16'h583A);
    check_doc_cell(4, 4, 16'h883A);
    check_doc_cell(5, 4, 16'h4807);
    check_doc_cell(5, 13, 16'h0000);
    if (doc_cells.size() > 0 && {doc_cells[0][0], doc_cells[0][1]} !== 16'h1200)
      fail("example header is not 0x12000000");
    $display("example: %0d cells, errors %0d", doc_cells.size(), errors);

    // Edge lengths into a few contexts, ports interleaved
    begin
      int lengths[17];
      lengths = '{114, 115, 65, 113, 64, 116, 1522, 66, 17, 16, 1, 58, 59, 60, 61, 62, 120};
      for (int i = 0; i < 17; i++) begin
        add_frame(i % 8, 0, lengths[i]);
        add_frame((i + 3) % 8, 127, lengths[(i + 5) % 17]);
        add_frame((i + 5) % 8, 64, lengths[(i + 9) % 17]);
      end
    end
    wait_quiet(20000);
    cfg_close_margin = 9'd511;
    repeat (600) @(posedge clk);
    cfg_close_margin = 9'd0;
    $display("edge lengths: cells %0d, errors %0d, open %0d", cells_seen, errors, open_cells());

    // Mixed traffic with back-pressure, idle closes and deadline closes
    cfg_budget       = 9'd24;
    cfg_close_margin = 9'd4;
    random_ready     = 1'b1;
    random_idle      = 1'b1;
    for (int i = 0; i < 600; i++) begin
      int len;
      len = $urandom_range(3) == 0 ? $urandom_range(1522, 64) : $urandom_range(130, 64);
      add_frame($urandom_range(7), $urandom_range(5) * 21, len);
    end
    wait_quiet(400000);
    random_ready     = 1'b0;
    random_idle      = 1'b0;
    idle_close_req   = 1'b0;
    xoff_eff         = '0;
    cfg_close_margin = 9'd511;
    repeat (600) @(posedge clk);
    $display("mixed: cells %0d, errors %0d, open %0d, closes full %0d deadline %0d idle %0d",
             cells_seen, errors, open_cells(), ev_full, ev_deadline, ev_idle);

    // One context fed by all eight ports with 1,522-byte frames
    cfg_budget       = 9'd511;
    cfg_close_margin = 9'd0;
    repeat (20) @(posedge clk);
    ev_stall = 0;
    for (int i = 0; i < 48; i++)
      add_frame(i % 8, 77, 1522);
    start = cycle;
    beats = 48 * ceil_div(1522, 16);
    wait_quiet(100000);
    $display("one context: %0d beats in %0d cycles (%0.3f a cycle), %0d stall cycles",
             beats, cycle - start - 60, real'(beats) / real'(cycle - start - 60), ev_stall);
    if (ev_stall != 0)
      fail("one context fed by eight ports stalled on a slot");

    // The buffer holds cw_ready low while one context fills its slots
    ev_stall = 0;
    for (int i = 0; i < 16; i++)
      add_frame(i % 8, 33, 1522);
    repeat (300) @(posedge clk);
    hold_ready = 1'b1;
    repeat (400) @(posedge clk);
    hold_ready = 1'b0;
    wait_quiet(100000);
    $display("back-pressure: %0d stall cycles, errors %0d", ev_stall, errors);
    if (ev_stall == 0)
      fail("back-pressure never stalled the pipeline");

    // Programmable hold, one open cell at a time, close margin and budget at
    // their defaults, so the deadline close comes at an age of 141 ticks
    cfg_budget       = 9'd165;
    cfg_close_margin = 9'd24;
    idle_pulses      = 1'b1;
    begin
      logic [15:0] ts;
      int          age;
      int          prior;

      // Hold 0: every tail closes at the first idle close, as without a hold
      hold_settings(64, 0);
      for (int i = 0; i < 4; i++) begin
        prior = cells_of_ctx[40 + i];
        send_alone(i, 40 + i, 64, ts);
        tail_age(40 + i, prior + 1, ts, age);
        $display("hold 0: context %0d tail closed at age %0d ticks", 40 + i, age);
        if (age > 40)
          fail("tail kept open with hold 0");
      end

      // Light cells wait for the hold of their class
      cfg_fill_threshold = 7'd64;
      cfg_hold           = {9'd90, 9'd0, 9'd60, 9'd30};
      repeat (1100) @(posedge clk);
      for (int i = 0; i < 4; i++) begin
        int hold;
        hold   = int'(cfg_hold[9*i +: 9]);
        prior = cells_of_ctx[48 + i];
        send_alone(i, 48 + i, 64, ts);
        tail_age(48 + i, prior + 1, ts, age);
        $display("hold %0d: context %0d tail closed at age %0d ticks", hold, 48 + i, age);
        if (hold != 0 && age < hold)
          fail("light cell closed before its hold");
        if (age > hold + 40)
          fail("light cell kept open long after its hold");
      end

      // A cell at the threshold closes at once, one byte below it waits
      hold_settings(26, 60);
      prior = cells_of_ctx[56];
      send_alone(4, 56, 20, ts);
      tail_age(56, prior, ts, age);
      $display("threshold 26: fill 26 closed at age %0d ticks", age);
      if (age > 40)
        fail("cell at the threshold held");
      prior = cells_of_ctx[57];
      send_alone(5, 57, 19, ts);
      tail_age(57, prior, ts, age);
      $display("threshold 26: fill 25 closed at age %0d ticks", age);
      if (age < 60 || age > 100)
        fail("cell below the threshold not held for its hold");

      // The candidate's cell closes full and a young cell opens in its
      // context before the idle close is made. Under a hold the close still
      // carries the old cell's deadline and must leave the young cell open.
      // With no hold in force it closes the young cell, as release 1.0 did.
      stale_idle_close(64, 20, 1'b0);
      stale_idle_close(0, 20, 1'b1);
      stale_idle_close(64, 0, 1'b1);
    end
    idle_pulses    = 1'b0;
    idle_close_req = 1'b0;

    // Flush scanner. Contexts 5, 37, 69 and 101 share a step, so their cells,
    // opened in one tick, fall due in the same step. Each must be raised once,
    // at an age of 141 ticks or up to one sweep and its stages later.
    cfg_fill_threshold = '0;
    cfg_hold           = '0;
    sendable_cells     = '0;
    repeat (1100) @(posedge clk);
    begin
      logic [15:0] ts;
      int          raises[4];
      int          ctx;

      ts_stop = 1'b1;
      ts      = now_ts;
      for (int b = 0; b < 4; b++) begin
        raises[b] = scan_raises[32*b + 5];
        add_frame(b, 32*b + 5, 20);
      end
      while (frames_waiting() != 0 || frm_valid || port_busy != 0)
        @(posedge clk);
      ts_stop = 1'b0;
      repeat (160 * 8) @(posedge clk);
      for (int b = 0; b < 4; b++) begin
        ctx = 32*b + 5;
        if (scan_raises[ctx] != raises[b] + 1)
          fail($sformatf("context %0d raised %0d times, expected once", ctx, scan_raises[ctx] - raises[b]));
        else begin
          $display("scanner: context %0d raised at age %0d ticks", ctx, 16'(scan_raise_ts[ctx] - ts));
          if (16'(scan_raise_ts[ctx] - ts) < 16'd141 || 16'(scan_raise_ts[ctx] - ts) > 16'd146)
            fail($sformatf("context %0d raised at age %0d ticks, expected 141 to 146", ctx,
                           16'(scan_raise_ts[ctx] - ts)));
        end
      end

      // Idle closes take the earliest deadline first, across steps and across
      // the banks of one step. One frame a tick, in the order of the list.
      // Contexts 7, 39, 71 and 103 share a step, with the higher bank first,
      // and so do 10, 42, 74 and 106, with the lower bank first. Twelve idle
      // rounds take longer than the default hold, so the budget is raised.
      cfg_budget = 9'd511;
      begin
        int order[12];
        order = '{103, 10, 71, 42, 100, 39, 74, 66, 7, 106, 35, 1};
        for (int i = 0; i < 12; i++) begin
          send_alone(i % 8, order[i], 20, ts);
          while (now_ts == ts)
            @(posedge clk);
        end
        repeat (300) @(posedge clk);
        scan_idle_order.delete();
        scan_order  = 1'b1;
        idle_pulses = 1'b1;
        for (int i = 0; i < 3000 && scan_idle_order.size() < 12; i++)
          @(posedge clk);
        scan_order  = 1'b0;
        idle_pulses = 1'b0;
        idle_close_req = 1'b0;
        if (scan_idle_order.size() != 12)
          fail($sformatf("%0d of 12 idle closes seen", scan_idle_order.size()));
        else
          for (int i = 0; i < 12; i++)
            if (scan_idle_order[i] != order[i])
              fail($sformatf("idle close %0d took context %0d, expected %0d", i, scan_idle_order[i],
                             order[i]));
      end
      $display("scanner: worst due time %0d sweep steps, errors %0d", scan_worst, errors);
    end

    // Mixed traffic under holds and a threshold, with the P2 hold check on
    cfg_budget       = 9'd60;
    cfg_close_margin = 9'd4;
    cfg_fill_threshold = 7'd40;
    cfg_hold         = {9'd20, 9'd0, 9'd40, 9'd10};
    repeat (1100) @(posedge clk);
    random_ready = 1'b1;
    random_idle  = 1'b1;
    for (int i = 0; i < 400; i++) begin
      int len;
      len = $urandom_range(3) == 0 ? $urandom_range(400, 64) : $urandom_range(130, 1);
      add_frame($urandom_range(7), $urandom_range(7) * 17, len);
    end
    wait_quiet(400000);
    random_ready   = 1'b0;
    random_idle    = 1'b0;
    idle_close_req = 1'b0;
    xoff_eff       = '0;
    $display("mixed with holds: cells %0d, errors %0d, closes full %0d deadline %0d idle %0d",
             cells_seen, errors, ev_full, ev_deadline, ev_idle);

    // Cell tags. Two small frames share one cell of context 90 (destination
    // 22), first with nothing between them, then with a hold of destination
    // 22 that starts and ends between the two admissions, and last with the
    // destination held over both admissions. The scanner makes no idle close
    // for a held destination, so the hold ends before the close.
    cfg_budget       = 9'd165;
    cfg_close_margin = 9'd24;
    cfg_fill_threshold = '0;
    cfg_hold         = '0;
    repeat (1100) @(posedge clk);
    for (int pass = 0; pass < 3; pass++) begin
      logic [15:0] ts;
      logic [6:0]  epoch;
      int          prior;
      prior = cells_of_ctx[90];
      if (pass == 2)
        @(negedge clk) xoff_eff[22] = 1'b1;
      repeat (2) @(posedge clk);
      epoch = hold_epoch[7*22 +: 7];
      send_alone(2, 90, 12, ts);
      if (pass == 1) begin
        @(negedge clk) xoff_eff[22] = 1'b1;
        repeat (3) @(posedge clk);
        @(negedge clk) xoff_eff[22] = 1'b0;
        repeat (2) @(posedge clk);
      end
      send_alone(3, 90, 12, ts);
      while (port_busy != 0)
        @(posedge clk);
      @(negedge clk) xoff_eff[22] = 1'b0;
      idle_pulses = 1'b1;
      for (int i = 0; i < 4000 && cells_of_ctx[90] == prior; i++)
        @(posedge clk);
      idle_pulses = 1'b0;
      idle_close_req = 1'b0;
      repeat (40) @(posedge clk);
      if (cells_of_ctx[90] != prior + 1)
        fail($sformatf("tag case %0d gave %0d cells, expected one", pass, cells_of_ctx[90] - prior));
      else if (last_cell_tag[90] !== {pass == 0, epoch})
        fail($sformatf("tag case %0d: cell tag %02x, expected %02x", pass, last_cell_tag[90],
                       {pass == 0, epoch}));
    end
    $display("tags: %0d cells ok, %0d not ok, %0d merges cleared ok, errors %0d",
             cells_ok, cells_not_ok, merges_cleared, errors);
    if (cells_ok == 0 || cells_not_ok == 0 || merges_cleared < 2)
      fail("the tag cases did not reach both values of ok and the merge rule");

    // Flush and totals
    cfg_close_margin = 9'd511;
    repeat (600) @(posedge clk);
    if (open_cells() != 0)
      fail($sformatf("%0d contexts still hold data", open_cells()));
    if (ev_full + ev_deadline + ev_idle != cells_seen)
      fail($sformatf("close events %0d, cells %0d", ev_full + ev_deadline + ev_idle, cells_seen));
    for (int d = 0; d < 32; d++)
      if (frame_resv_sum[d] != ret_sum[d] + cells_by_dest[d])
        fail($sformatf("destination %0d: reserved %0d, returned %0d, cells %0d", d,
                       frame_resv_sum[d], ret_sum[d], cells_by_dest[d]));

`ifdef PACKER_REFERENCE
    $display("reference: %0d cycles and %0d beats compared, %0d mismatches", compared_cycles,
             compared_beats, mismatches);
`endif
    if (releases != admitted)
      fail($sformatf("%0d releases for %0d frames", releases, admitted));
    $display("frames %0d, cells %0d, releases %0d, errors %0d", admitted, cells_seen, releases, errors);
    if (errors != 0)
      $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "FAIL: time-out");
  end

endmodule
