// Rule (c) against the buffer's tier-2 cells while a destination changes XOFF
`timescale 1ns / 1ps

module tb_xoff_views;
  import hs_pkg::*;
  import hs_ingress_pkg::*;

  // Destination 31 keeps its tier-2 cells in the buffer while the bench
  // toggles its XOFF bit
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
  logic          tier2_change_valid;
  logic [4:0]    tier2_change_dest;
  logic [11:0]   tier2_change;
  logic          buffer_free_valid;
  logic [4:0]    buffer_free_dest;
  logic [127:0]  ctx_held;
  logic          ecc_inject_done;
  logic          ev_enqueue, ev_dequeue, ev_ptr_parity, ptr_fatal;
  logic [1:0]    ev_ecc_corrected, ev_ecc_uncorrected;

  // The link takes only the words that the bench lets through
  logic link_ready = 1'b0;

  hs_buffer buffer (
    .core_clk (clk), .core_rst (rst),
    .cw_valid, .cw_ready, .cw_ctx, .cw_half, .cw_data, .cw_deadline, .cw_tag (8'd0),
    .cq_valid, .cq_ready (link_ready), .cq_data, .cq_last, .cq_bad, .cq_dest (),
    .idle_close_req, .sendable_cells, .tier2_change_valid, .tier2_change_dest, .tier2_change,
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
    .ctx_held, .tier2_change_valid, .tier2_change_dest, .tier2_change, .xoff_eff,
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

  // Rule (c) at every decision
  // The backlog is taken from the snapshots in A_CHECK (state 3) and
  // compared with the classifier's units in A_READ (state 2), less the
  // tier-2 cells in the buffer's queues, over the destinations free in
  // held_view. The sums take a flip of held_view two cycles after it shows,
  // so the free destinations are those of two cycles before A_READ.
  function automatic int buffer_tier2(int dest);
    int cells = 0;
    for (int queue_index = 4 * dest; queue_index < 4 * dest + 4; queue_index++)
      if (buffer.nonempty[queue_index])
        cells += int'(buffer.queue_ram[queue_index].tier2_count);
    return cells;
  endfunction

  // A queue update reaches the classifier's copy of its count four cycles
  // after it is written: the buffer reports it three cycles after its
  // operation and the copy takes it in the cycle after the report. Every
  // edge records the cycle just ended and then checks against the records.
  localparam int LAG = 4;
  localparam int FLIP_DELAY = 2;

  int          queued_tier2 [LAG + 1][32];
  logic [31:0] free_seen [FLIP_DELAY + 1];
  int          free_tier2 [FLIP_DELAY + 1];

  int   expected_backlog;
  int   read_limit;
  logic read_free;
  int   decisions [2];
  int   in_flight_reads = 0;
  int   flip_reads = 0;
  int   mismatches = 0;
  int   admitted = 0;
  int   dropped = 0;
  int   flips = 0;
  logic held_seen = 1'b0;

  initial begin
    decisions[0] = 0;
    decisions[1] = 0;
  end

  always @(posedge clk) begin
    // Records
    for (int dest = 0; dest < 32; dest++) begin
      for (int age = LAG; age > 0; age--)
        queued_tier2[age][dest] = queued_tier2[age - 1][dest];
      queued_tier2[0][dest] = buffer_tier2(dest);
    end

    for (int age = FLIP_DELAY; age > 0; age--) begin
      free_seen[age]  = free_seen[age - 1];
      free_tier2[age] = free_tier2[age - 1];
    end
    free_seen[0]  = ~classifier.held_view;
    free_tier2[0] = 0;
    for (int dest = 0; dest < 32; dest++)
      if (free_seen[0][dest])
        free_tier2[0] += queued_tier2[LAG][dest];

    // Backlog expected in A_READ
    if (!rst && classifier.admit_state == 3'd2) begin
      expected_backlog = -free_tier2[FLIP_DELAY];
      for (int dest = 0; dest < 32; dest++)
        if (free_seen[FLIP_DELAY][dest])
          expected_backlog += int'(classifier.units[dest]);
      for (int dest = 0; dest < 32; dest++)
        if (queued_tier2[LAG][dest] != queued_tier2[0][dest]) begin
          in_flight_reads++;
          break;
        end
      if (free_seen[FLIP_DELAY] != free_seen[0])
        flip_reads++;
      read_limit = int'(limit);
      read_free  = free_seen[0][HELD_DEST];
    end

    // Backlog judged in A_CHECK
    if (!rst && classifier.admit_state == 3'd3) begin
      int judged;
      judged = int'(classifier.snap_sendable) - (int'(classifier.snap_limit) - read_limit);
      decisions[read_free]++;
      if (judged != expected_backlog) begin
        mismatches++;
        if (mismatches <= 10)
          $display("ERROR cycle %0d: backlog judged %0d, %0d in the buffer, destination %0d %s",
                   cycle, judged, expected_backlog, HELD_DEST, read_free ? "free" : "held");
      end
    end

    if (!rst) begin
      if (frm_valid) admitted++;
      dropped += $countones(ev_adm_drop);
      held_seen <= classifier.held_view[HELD_DEST];
      if (classifier.held_view[HELD_DEST] != held_seen) flips++;
    end
  end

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

  // The link takes a number of cells, four words each
  task automatic take_cells(input int count);
    int words = 0;
    @(negedge clk);
    link_ready = 1'b1;
    while (words < 4 * count) begin
      if (cq_valid) words++;
      @(negedge clk);
    end
    link_ready = 1'b0;
  endtask

  int changes = 200;
  int failures = 0;

  initial begin
    void'($value$plusargs("changes=%d", changes));
    void'($value$plusargs("period=%d", period));
    void'($value$plusargs("free_delay=%d", free_delay));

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
    $display("setup: units[%0d] = %0d, %0d tier-2 cells in the buffer, tier2_sum %0d", HELD_DEST,
             classifier.units[HELD_DEST], buffer_tier2(HELD_DEST), classifier.tier2_sum);

    limit <= 12'(LIMIT);
    traffic <= 1'b1;
    repeat (4000) @(posedge clk);
    $display("steady: sendable %0d, frames every %0d cycles a port, last unit freed after %0d cycles",
             classifier.sendable, period, free_delay);

    // XON and XOFF in turn at random phases. Two cells of the destination
    // leave after each XON and two are queued after each XOFF, so that its
    // tier-2 count also changes in both states.
    begin
      automatic int flips_before = flips;
      for (int number = 0; number < changes; number++) begin
        repeat ($urandom_range(600, 1400)) @(posedge clk);
        @(negedge clk);
        xoff_eff[HELD_DEST] = number % 2 != 0;
        repeat ($urandom_range(20, 300)) @(posedge clk);
        if (xoff_eff[HELD_DEST]) begin
          write_cell();
          write_cell();
        end else begin
          take_cells(2);
        end
      end
      repeat (200) @(posedge clk);
      $display("%0d tier-2 cells of destination %0d in the buffer at the end", buffer_tier2(HELD_DEST),
               HELD_DEST);
      $display("%0d decisions checked (%0d with destination %0d free, %0d held, %0d with a queue update and %0d with a flip on its way), %0d XOFF changes, %0d flips of held_view, %0d frames admitted, %0d dropped, %0d mismatches",
               decisions[0] + decisions[1], decisions[1], HELD_DEST, decisions[0], in_flight_reads,
               flip_reads, changes, flips - flips_before, admitted, dropped, mismatches);
      if (flips - flips_before != changes) begin
        $display("ERROR held_view did not follow every XOFF change");
        failures++;
      end
    end

    if (decisions[0] == 0 || decisions[1] == 0) begin
      $display("ERROR no decision with destination %0d %s", HELD_DEST, decisions[0] == 0 ? "held" : "free");
      failures++;
    end
    failures += mismatches;
    if (failures == 0)
      $display("PASS tb_xoff_views");
    else
      $display("FAIL tb_xoff_views: %0d errors", failures);
    $finish;
  end

endmodule
