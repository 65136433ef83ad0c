// Both XOFF views of rule (c), the buffer's tier2_cells and the classifier's sendable
`timescale 1ns / 1ps

module tb_xoff_views;
  import hs_pkg::*;
  import hs_ingress_pkg::*;

  // Destination 31 keeps its tier-2 cells in the buffer while the bench
  // toggles its XOFF bit. Rule (c) is loosened by those cells while the buffer
  // has counted the change and the classifier has not (XON), or the reverse
  // (XOFF). The bench measures each window, the decisions read in it and the
  // frames that passed rule (c) only because of it.
  localparam int HELD_DEST  = 31;
  localparam int HELD_CELLS = 840;
  localparam int LIMIT      = 240;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5.555 clk = ~clk;

  int cycle = 0;
  logic [15:0] now_ts = '0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle % 8 == 7)
      now_ts <= now_ts + 16'd1;
  end

  logic [31:0] xoff_eff = 32'h8000_0000;

  // Buffer
  logic          cw_valid = 1'b0;
  logic          cw_ready;
  logic [6:0]    cw_ctx = 7'(4 * HELD_DEST);
  logic          cw_half = 1'b0;
  logic [255:0]  cw_data = '0;
  logic [15:0]   cw_deadline = '0;
  logic          cq_valid;
  logic [127:0]  cq_data;
  logic          cq_last;
  logic          cq_bad;
  logic          idle_close_req;
  logic [11:0]   sendable_cells;
  logic [11:0]   tier2_cells;
  logic          buffer_free_valid;
  logic [4:0]    buffer_free_dest;
  logic [127:0]  ctx_held;
  logic          ecc_inject_done;
  logic          ev_enqueue, ev_dequeue, ev_ptr_parity, ptr_fatal;
  logic [1:0]    ev_ecc_corrected, ev_ecc_uncorrected;

  // The link never takes a word, so the tier-2 cells stay queued
  hs_buffer buffer (
    .core_clk (clk), .core_rst (rst),
    .cw_valid, .cw_ready, .cw_ctx, .cw_half, .cw_data, .cw_deadline, .cw_tag (8'd0),
    .cq_valid, .cq_ready (1'b0), .cq_data, .cq_last, .cq_bad, .cq_dest (),
    .idle_close_req, .sendable_cells, .tier2_cells,
    .free_valid (buffer_free_valid), .free_dest (buffer_free_dest), .ctx_held,
    .xoff_eff, .hold_epoch (224'd0), .link_up (1'b1), .now_ts,
    .cfg_ecc_inject (2'd0), .cfg_tier2_share (8'd16), .cfg_seq_enable (32'd0), .ecc_inject_done,
    .ev_enqueue, .ev_dequeue, .take_valid (), .take_dest (), .take_class (), .take_judged (),
    .take_residual (), .take_late (), .occupancy (), .ev_ecc_corrected, .ev_ecc_uncorrected,
    .ev_ptr_parity, .ptr_fatal
  );

  // Classifier
  logic [7:0] desc_valid, desc_ready, skip_valid;
  rx_desc_t [7:0] desc;
  logic [7:0][6:0] skip_words;
  logic frm_valid;
  logic [2:0] frm_port;
  logic [6:0] frm_ctx;
  logic [10:0] frm_len;
  logic [5:0] frm_resv;
  logic [15:0] frm_ts;
  logic [7:0] port_busy = '0;
  logic [127:0] ctx_busy = '0;
  logic ret_valid = 1'b0;
  logic [4:0] ret_dest = '0;
  logic [5:0] ret_count = '0;
  logic free_valid = 1'b0;
  logic [4:0] free_dest = '0;
  logic [11:0] limit = 12'd4095;
  logic map_we = 1'b0;
  logic [11:0] map_addr = '0;
  logic [7:0] map_wdata = '0;
  logic map_swap = 1'b0;
  logic [7:0] map_rdata;
  logic map_busy, map_active, map_wr_err;
  logic [7:0] ev_good, ev_fcs_err, ev_runt, ev_oversize, ev_code_err, ev_lost, ev_unmapped, ev_adm_drop;
  logic [7:0][10:0] ev_good_bytes;
  logic [7:0][7:0] ev_lost_count;

  hs_classifier classifier (
    .core_clk (clk), .core_rst (rst), .now_ts,
    .desc_valid, .desc_ready, .desc, .skip_valid, .skip_words,
    .frm_valid, .frm_ready (1'b1), .frm_port, .frm_ctx, .frm_len, .frm_resv, .frm_ts,
    .port_busy, .ctx_busy, .ret_valid, .ret_dest, .ret_count, .free_valid, .free_dest,
    .release_valid (1'b0), .release_ctx (7'd0), .sendable_cells,
    .ctx_held, .tier2_cells, .xoff_eff,
    .cfg_port_vid ('0), .cfg_pcp_class (16'hE4E4), .cfg_reserve (12'd512), .cfg_dt_alpha (4'd8),
    .cfg_backlog_limit (limit),
    .map_we, .map_addr, .map_wdata, .map_rdata, .map_swap, .map_busy, .map_active, .map_wr_err,
    .ev_good, .ev_good_bytes, .ev_fcs_err, .ev_runt, .ev_oversize, .ev_code_err, .ev_lost,
    .ev_lost_count, .ev_unmapped, .ev_adm_drop);

  // Ports
  typedef struct { int dest; int length; logic [15:0] ts; } frame_t;
  frame_t queue [8][$];
  int period = 60;
  logic traffic = 1'b0;

  always_comb
    for (int port = 0; port < 8; port++) begin
      desc_valid[port] = queue[port].size() != 0;
      desc[port] = '0;
      if (queue[port].size() != 0) begin
        desc[port].status    = RX_GOOD;
        desc[port].length    = 11'(queue[port][0].length);
        desc[port].is_tagged = 1'b1;
        desc[port].vid       = 12'(100 + queue[port][0].dest);
        desc[port].pcp       = 3'd0;
        desc[port].ts        = queue[port][0].ts;
      end
    end

  always @(posedge clk) begin
    for (int port = 0; port < 8; port++)
      if (desc_valid[port] && desc_ready[port])
        void'(queue[port].pop_front());
    if (traffic)
      for (int port = 0; port < 8; port++)
        if ((cycle + 7 * port) % period == 0) begin
          frame_t frame;
          frame.dest = $urandom_range(0, HELD_DEST - 1);
          frame.length = 64;
          frame.ts = now_ts;
          queue[port].push_back(frame);
        end
  end

  // Packer and link model. The surplus comes back after six cycles, and a
  // frame's last unit is freed free_delay cycles after it was sent. The
  // frames of the held destination keep their units.
  typedef struct { int due; int dest; int count; } event_t;
  event_t returns [$];
  event_t frees [$];
  int port_count [8];
  int ctx_count [128];
  int sent = 0;
  int free_delay = 1600;

  initial begin
    foreach (port_count[i]) port_count[i] = 0;
    foreach (ctx_count[i]) ctx_count[i] = 0;
  end

  always @(posedge clk) begin
    for (int port = 0; port < 8; port++)
      if (port_count[port] > 0) port_count[port]--;
    for (int context_index = 0; context_index < 128; context_index++)
      if (ctx_count[context_index] > 0) ctx_count[context_index]--;
    if (frm_valid) begin
      event_t entry;
      sent++;
      port_count[frm_port] = 6;
      ctx_count[frm_ctx] = 6;
      entry.due = cycle + 6;
      entry.dest = int'(frm_ctx[6:2]);
      entry.count = entry.dest == HELD_DEST ? 0 : int'(frm_resv) - 1;
      returns.push_back(entry);
      if (entry.dest != HELD_DEST) begin
        entry.due = cycle + free_delay;
        entry.count = 1;
        frees.push_back(entry);
      end
    end
    for (int port = 0; port < 8; port++)
      port_busy[port] <= port_count[port] > 0;
    for (int context_index = 0; context_index < 128; context_index++)
      ctx_busy[context_index] <= ctx_count[context_index] > 0;
    ret_valid <= 1'b0;
    free_valid <= 1'b0;
    if (returns.size() != 0 && returns[0].due <= cycle) begin
      ret_valid <= returns[0].count != 0;
      ret_dest  <= 5'(returns[0].dest);
      ret_count <= 6'(returns[0].count);
      void'(returns.pop_front());
    end
    if (frees.size() != 0 && frees[0].due <= cycle) begin
      free_valid <= 1'b1;
      free_dest  <= 5'(frees[0].dest);
      void'(frees.pop_front());
    end
  end

  // Views of the change in progress
  logic toggled_on = 1'b0;
  logic released;
  logic buffer_counts;
  logic classifier_counts;
  logic loose;

  assign released          = !xoff_eff[HELD_DEST];
  assign buffer_counts     = tier2_cells >= 12'(HELD_CELLS / 2);
  assign classifier_counts = !classifier.held_view[HELD_DEST];
  assign loose = toggled_on && ((released && buffer_counts && !classifier_counts) ||
                                (!released && !buffer_counts && classifier_counts));

  // Decisions read while loose, and frames that passed rule (c) only by it
  int loose_cycles [2];
  int windows [2];
  int widest [2];
  int decisions [2];
  int helped [2];
  int helped_units [2];
  int most_helped_units [2];
  int most_decisions [2];
  int window_units;
  int window_decisions;
  int run_length;
  int read_loose = 0;
  int read_error = 0;
  int failures = 0;

  initial
    for (int kind = 0; kind < 2; kind++) begin
      loose_cycles[kind] = 0;
      windows[kind] = 0;
      widest[kind] = 0;
      decisions[kind] = 0;
      helped[kind] = 0;
      helped_units[kind] = 0;
      most_helped_units[kind] = 0;
      most_decisions[kind] = 0;
    end

  always @(posedge clk) begin
    int kind;
    kind = released ? 0 : 1;

    if (loose) begin
      loose_cycles[kind]++;
      run_length++;
    end else if (run_length > 0) begin
      windows[kind]++;
      if (run_length > widest[kind])
        widest[kind] = run_length;
      if (window_units > most_helped_units[kind])
        most_helped_units[kind] = window_units;
      if (window_decisions > most_decisions[kind])
        most_decisions[kind] = window_decisions;
      run_length = 0;
      window_units = 0;
      window_decisions = 0;
    end

    // The snap is taken at the end of A_READ (2), and the rule applied in A_CHECK (3)
    if (classifier.admit_state == 3'd2) begin
      read_loose = loose ? 1 : 0;
      read_error = int'(tier2_cells);
    end
    if (classifier.admit_state == 3'd3 && read_loose != 0 && !classifier.snap_held) begin
      decisions[kind]++;
      window_decisions++;
      if (classifier.backlog_pass &&
          14'(classifier.snap_limit) < 14'(classifier.snap_sendable) + classifier.snap_extra
                                       + 14'(read_error)) begin
        helped[kind]++;
        helped_units[kind] += int'(classifier.cand_resv);
        window_units += int'(classifier.cand_resv);
      end
    end
  end

  // Lags of the two views after each change
  int buffer_lag [2][2];
  int classifier_lag [2][2];

  initial
    for (int kind = 0; kind < 2; kind++) begin
      buffer_lag[kind][0] = 1 << 30;
      buffer_lag[kind][1] = 0;
      classifier_lag[kind][0] = 1 << 30;
      classifier_lag[kind][1] = 0;
    end

  task automatic note_lag(inout int range [2], input int lag);
    if (lag < range[0]) range[0] = lag;
    if (lag > range[1]) range[1] = lag;
  endtask

  task automatic change(input logic held, input int limit_cycles);
    int start;
    int kind;
    int buffer_at;
    int classifier_at;
    kind = held ? 1 : 0;
    @(negedge clk);
    xoff_eff[HELD_DEST] = held;
    toggled_on = 1'b1;
    start = cycle;
    buffer_at = -1;
    classifier_at = -1;
    while ((buffer_at < 0 || classifier_at < 0) && cycle - start < limit_cycles) begin
      @(posedge clk);
      #1;
      if (buffer_at < 0 && buffer_counts == !held) buffer_at = cycle - start;
      if (classifier_at < 0 && classifier_counts == !held) classifier_at = cycle - start;
    end
    if (buffer_at < 0 || classifier_at < 0) begin
      $display("ERROR %s: a view did not follow within %0d cycles", held ? "XOFF" : "XON",
               limit_cycles);
      failures++;
    end else begin
      note_lag(buffer_lag[kind], buffer_at);
      note_lag(classifier_lag[kind], classifier_at);
    end
  endtask

  // Cell write, both halves
  task automatic write_cell;
    for (int half = 0; half < 2; half++) begin
      @(negedge clk);
      cw_valid    = 1'b1;
      cw_half     = 1'(half);
      cw_deadline = now_ts + 16'd165;
      #1;
      while (!cw_ready) begin
        @(negedge clk);
        #1;
      end
      @(posedge clk);
    end
    @(negedge clk);
    cw_valid = 1'b0;
  endtask

  int changes = 200;
  int max_window = -1;

  initial begin
    void'($value$plusargs("changes=%d", changes));
    void'($value$plusargs("period=%d", period));
    void'($value$plusargs("free_delay=%d", free_delay));
    void'($value$plusargs("max_window=%d", max_window));
    run_length = 0;
    window_units = 0;
    window_decisions = 0;

    repeat (10) @(posedge clk);
    rst <= 1'b0;
    repeat (5) @(posedge clk);
    for (int dest = 0; dest < 32; dest++) begin
      map_we <= 1'b1;
      map_addr <= 12'(100 + dest);
      map_wdata <= 8'(8'h80 | dest);
      @(posedge clk);
    end
    map_we <= 1'b0;
    map_swap <= 1'b1;
    @(posedge clk);
    map_swap <= 1'b0;

    // Units of the held destination in the classifier, and its cells in the
    // buffer, all queued while held
    for (int frame_index = 0; frame_index < HELD_CELLS / 28; frame_index++) begin
      frame_t frame;
      frame.dest = HELD_DEST;
      frame.length = 1518;
      frame.ts = now_ts;
      queue[0].push_back(frame);
    end
    wait (sent == HELD_CELLS / 28);
    for (int number = 0; number < HELD_CELLS; number++)
      write_cell();
    repeat (50) @(posedge clk);
    $display("setup: units[%0d] = %0d, buffer holds %0d tier-2 cells while held (tier2_cells %0d)",
             HELD_DEST, classifier.units[HELD_DEST], HELD_CELLS, tier2_cells);

    limit <= 12'(LIMIT);
    traffic <= 1'b1;
    repeat (4000) @(posedge clk);
    $display("steady: sendable %0d, frames every %0d cycles a port, last unit freed after %0d cycles",
             classifier.sendable, period, free_delay);

    // XON and XOFF in turn at random phases
    for (int number = 0; number < changes; number++) begin
      repeat ($urandom_range(600, 1400)) @(posedge clk);
      change(number % 2 != 0, 2000);
    end
    repeat (200) @(posedge clk);

    for (int kind = 0; kind < 2; kind++)
      $display("%s: buffer lag %0d to %0d cycles, classifier lag %0d to %0d, %0d loose windows, widest %0d cycles, %0d loose cycles, %0d decisions read loose (at most %0d in one window), %0d passed rule (c) only by it (%0d units, at most %0d in one window)",
               kind == 0 ? "XON " : "XOFF", buffer_lag[kind][0], buffer_lag[kind][1],
               classifier_lag[kind][0], classifier_lag[kind][1], windows[kind], widest[kind],
               loose_cycles[kind], decisions[kind], most_decisions[kind], helped[kind], helped_units[kind],
               most_helped_units[kind]);

    // The case must be reached in both directions, and stay within the bound given
    for (int kind = 0; kind < 2; kind++) begin
      if (windows[kind] == 0) begin
        $display("ERROR %s: no loose window, so the reverse order was never reached",
                 kind == 0 ? "XON" : "XOFF");
        failures++;
      end
      if (max_window >= 0 && widest[kind] > max_window) begin
        $display("ERROR %s: a loose window of %0d cycles, more than %0d",
                 kind == 0 ? "XON" : "XOFF", widest[kind], max_window);
        failures++;
      end
    end
    if (failures == 0)
      $display("PASS tb_xoff_views");
    else
      $display("FAIL tb_xoff_views: %0d errors", failures);
    $finish;
  end

endmodule
