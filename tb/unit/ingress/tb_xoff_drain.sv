// Admission drops around an XOFF change of a destination with tier-2 cells
module tb_xoff_drain;
  import hs_pkg::*;
  import hs_ingress_pkg::*;

  logic clk = 0, rst = 1;
  always #5.555 clk = ~clk;

  int cyc = 0;
  logic [15:0] now_ts = 0;
  always @(posedge clk) begin
    cyc <= cyc + 1;
    if (cyc % 8 == 7) now_ts <= now_ts + 1;
  end

  logic [7:0] desc_valid, desc_ready, skip_valid;
  rx_desc_t [7:0] desc;
  logic [7:0][6:0] skip_words;
  logic frm_valid, frm_ready = 1;
  logic [2:0] frm_port; logic [6:0] frm_ctx; logic [10:0] frm_len; logic [5:0] frm_resv; logic [15:0] frm_ts;
  logic [7:0] port_busy = 0; logic [127:0] ctx_busy = 0;
  logic ret_valid = 0; logic [4:0] ret_dest = 0; logic [5:0] ret_count = 0;
  logic free_valid = 0; logic [4:0] free_dest = 0;
  logic [127:0] ctx_held = 0;
  logic [11:0] tier2_cells;
  logic [11:0] sendable_cells = 0;
  logic [31:0] xoff_eff = 0;
  logic [7:0][11:0] cfg_port_vid = 0;
  logic [11:0] limit = 12'd4095;
  logic map_we = 0; logic [11:0] map_addr = 0; logic [7:0] map_wdata = 0; logic map_swap = 0;
  logic [7:0] map_rdata; logic map_busy, map_active, map_wr_err;
  logic [7:0] ev_good, ev_fcs_err, ev_runt, ev_oversize, ev_code_err, ev_lost, ev_unmapped, ev_adm_drop;
  logic [7:0][10:0] ev_good_bytes; logic [7:0][7:0] ev_lost_count;

  hs_classifier dut (
    .core_clk(clk), .core_rst(rst), .now_ts(now_ts),
    .desc_valid, .desc_ready, .desc, .skip_valid, .skip_words,
    .frm_valid, .frm_ready, .frm_port, .frm_ctx, .frm_len, .frm_resv, .frm_ts,
    .port_busy, .ctx_busy, .release_valid(1'b0), .release_ctx(7'd0),
    .ret_valid, .ret_dest, .ret_count, .free_valid, .free_dest,
    .ctx_held, .sendable_cells, .tier2_cells, .xoff_eff,
    .cfg_port_vid, .cfg_pcp_class(16'hE4E4), .cfg_reserve(12'd512), .cfg_dt_alpha(4'd8),
    .cfg_backlog_limit(limit),
    .map_we, .map_addr, .map_wdata, .map_rdata, .map_swap, .map_busy, .map_active, .map_wr_err,
    .ev_good, .ev_good_bytes, .ev_fcs_err, .ev_runt, .ev_oversize, .ev_code_err, .ev_lost,
    .ev_lost_count, .ev_unmapped, .ev_adm_drop);

  // Buffer emulation of tier2_cells for destination 31 (840 tier-2 cells)
  int mode = 0;
  logic big_setup_done = 0;
  int  xoff_cycle = 1 << 30;
  always_comb begin
    if (!big_setup_done) tier2_cells = 0;
    else if (mode == 1 || mode == 3) tier2_cells = dut.held_view[31] ? 12'd0 : 12'd840;
    else if (mode == 2) tier2_cells = (cyc >= xoff_cycle + 36) ? 12'd840 : 12'd0;
    else tier2_cells = (cyc >= xoff_cycle + 5) ? 12'd0 : 12'd840;
  end

  // Ports: queues of (dest, class, length, stamp)
  typedef struct { int dest; int cls; int len; logic [15:0] ts; } frame_t;
  frame_t pq [8][$];
  always_comb
    for (int p = 0; p < 8; p++) begin
      desc_valid[p] = pq[p].size() != 0;
      desc[p] = '0;
      if (pq[p].size() != 0) begin
        desc[p].status    = RX_GOOD;
        desc[p].length    = 11'(pq[p][0].len);
        desc[p].is_tagged = 1'b1;
        desc[p].vid       = 12'(100 + pq[p][0].dest);
        desc[p].pcp       = 3'(pq[p][0].cls);
        desc[p].ts        = pq[p][0].ts;
      end
    end

  logic traffic = 0;
  always @(posedge clk) begin
    for (int p = 0; p < 8; p++)
      if (desc_valid[p] && desc_ready[p]) void'(pq[p].pop_front());
    if (traffic)
      for (int p = 0; p < 8; p++)
        if ((cyc + 7 * p) % 60 == 0) begin
          frame_t f;
          f.dest = $urandom_range(0, 30); f.cls = $urandom_range(0, 3); f.len = 64; f.ts = now_ts;
          pq[p].push_back(f);
        end
  end

  // Packer and link model: busy for 6 cycles, surplus back at the end,
  // one cell per normal frame freed 900 cycles later
  int port_cnt [8]; int ctx_cnt [128];
  typedef struct { int due; int dest; int count; } ev_t;
  ev_t rq[$]; ev_t fq[$];
  initial begin foreach (port_cnt[i]) port_cnt[i] = 0; foreach (ctx_cnt[i]) ctx_cnt[i] = 0; end
  int sent = 0;
  // Cells waiting for their free stand for the buffer's queued cells
  always @(posedge clk) sendable_cells <= 12'(fq.size());
  always @(posedge clk) begin
    for (int p = 0; p < 8; p++) if (port_cnt[p] > 0) port_cnt[p]--;
    for (int c = 0; c < 128; c++) if (ctx_cnt[c] > 0) ctx_cnt[c]--;
    if (frm_valid && frm_ready) begin
      ev_t r;
      sent++;
      port_cnt[frm_port] = 6; ctx_cnt[frm_ctx] = 6;
      r.due = cyc + 6; r.dest = frm_ctx[6:2];
      r.count = (frm_ctx[6:2] == 31) ? 0 : frm_resv - 1;
      rq.push_back(r);
      if (frm_ctx[6:2] != 31) begin
        ev_t f; f.due = cyc + 900; f.dest = frm_ctx[6:2]; f.count = 1; fq.push_back(f);
      end
    end
    for (int p = 0; p < 8; p++) port_busy[p] <= port_cnt[p] > 0;
    for (int c = 0; c < 128; c++) ctx_busy[c] <= ctx_cnt[c] > 0;
    ret_valid <= 0; free_valid <= 0;
    if (rq.size() && rq[0].due <= cyc) begin
      ret_valid <= rq[0].count != 0; ret_dest <= 5'(rq[0].dest); ret_count <= 6'(rq[0].count);
      void'(rq.pop_front());
    end
    if (fq.size() && fq[0].due <= cyc) begin
      free_valid <= 1; free_dest <= 5'(fq[0].dest); void'(fq.pop_front());
    end
  end

  // Drop counting and drain trace
  int drops_before = 0, drops_after = 0, admitted_after = 0;
  int window = 1800; // 20 us
  logic draining_q = 0;
  logic hv_q = 0;
  always @(posedge clk) begin
    hv_q <= dut.held_view[31];
    if (dut.held_view[31] != hv_q) $display("cycle %0d (xoff %0d): classifier held_view[31] flips, sendable=%0d", cyc, cyc - xoff_cycle, dut.sendable);
    if (cyc >= xoff_cycle - window && cyc < xoff_cycle) drops_before += $countones(ev_adm_drop);
    if (cyc >= xoff_cycle && cyc < xoff_cycle + window) begin
      drops_after += $countones(ev_adm_drop);
      if (frm_valid && frm_ready) admitted_after++;
    end
    draining_q <= dut.draining;
    if (dut.draining != draining_q && cyc > 100)
      $display("cycle %0d (xoff %0d): draining=%0d sendable=%0d tier2=%0d held_view31=%0d",
               cyc, cyc - xoff_cycle, dut.draining, dut.sendable, tier2_cells, dut.held_view[31]);
  end

  initial begin
    void'($value$plusargs("mode=%d", mode));
    repeat (10) @(posedge clk);
    rst <= 0;
    repeat (5) @(posedge clk);
    for (int d = 0; d < 32; d++) begin
      map_we <= 1; map_addr <= 12'(100 + d); map_wdata <= 8'(8'h80 | d);
      @(posedge clk);
    end
    map_we <= 0; map_swap <= 1; @(posedge clk); map_swap <= 0;
    repeat (5) @(posedge clk);
    // destination 31 gets 30 frames of 1,518 bytes, 840 units, kept
    for (int k = 0; k < 30; k++) begin
      frame_t f; f.dest = 31; f.cls = 0; f.len = 1518; f.ts = now_ts; pq[0].push_back(f);
    end
    wait (sent == 30);
    repeat (20) @(posedge clk);
    $display("setup: units[31]=%0d sendable=%0d free=%0d", dut.units[31], dut.sendable, dut.free_cells);
    big_setup_done <= 1; limit <= 12'd240;
    traffic <= 1;
    if (mode >= 2) xoff_eff[31] <= 1;
    repeat (4000) @(posedge clk);
    $display("steady: sendable=%0d tier2=%0d (rule c backlog %0d)", dut.sendable, tier2_cells, dut.sendable - tier2_cells);
    wait (dut.scan_dest == (mode >= 2 ? 5'd30 : 5'd1));
    @(posedge clk);
    xoff_cycle = cyc + 1;
    xoff_eff[31] <= (mode < 2);
    repeat (window + 10) @(posedge clk);
    $display("mode %0d: admission drops in 20 us before XOFF %0d, after %0d, admitted after %0d",
             mode, drops_before, drops_after, admitted_after);

    // Without a drain the change costs 5 or 6 frames at this load. A drain
    // started on the skewed backlog costs about 90.
    if (drops_after > 10)
      $display("FAIL tb_xoff_drain mode %0d: %0d drops after the change", mode, drops_after);
    else
      $display("PASS tb_xoff_drain mode %0d", mode);
    $finish;
  end
endmodule
