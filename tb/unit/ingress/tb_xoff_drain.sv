// XOFF changes of a destination with 840 tier-2 cells, against drops and drains
`timescale 1ns / 1ps

module tb_xoff_drain;
  import hs_pkg::*;
  import hs_ingress_pkg::*;

  localparam int HELD_DEST  = 31;
  localparam int HELD_CELLS = 840;
  localparam int LIMIT      = 240;

  logic clk = 0, rst = 1;
  always #5.555 clk = ~clk;

  int cycle = 0;
  logic [15:0] now_ts = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle % 8 == 7) now_ts <= now_ts + 1;
  end

  logic [7:0] desc_valid, desc_ready, skip_valid;
  rx_desc_t [7:0] desc;
  logic [7:0][6:0] skip_words;
  logic frm_valid, frm_ready = 1;
  logic [2:0] frm_port;
  logic [6:0] frm_ctx;
  logic [10:0] frm_len;
  logic [5:0] frm_resv;
  logic [15:0] frm_ts;
  logic [7:0] port_busy = 0;
  logic [127:0] ctx_busy = 0;
  logic ret_valid = 0;
  logic [4:0] ret_dest = 0;
  logic [5:0] ret_count = 0;
  logic free_valid = 0;
  logic [4:0] free_dest = 0;
  logic [127:0] ctx_held = 0;
  logic [11:0] sendable_cells = 0;
  logic tier2_change_valid = 0;
  logic [4:0] tier2_change_dest = 0;
  logic [11:0] tier2_change = 0;
  logic [31:0] xoff_eff = 0;
  logic [7:0][11:0] cfg_port_vid = 0;
  logic [11:0] limit = 12'd4095;
  logic map_we = 0, map_swap = 0;
  logic [11:0] map_addr = 0;
  logic [7:0] map_wdata = 0, map_rdata;
  logic map_busy, map_active, map_wr_err;
  logic [7:0] ev_good, ev_fcs_err, ev_runt, ev_oversize, ev_code_err, ev_lost, ev_unmapped, ev_adm_drop;
  logic [7:0][10:0] ev_good_bytes;
  logic [7:0][7:0] ev_lost_count;

  hs_classifier dut (
    .core_clk (clk), .core_rst (rst), .now_ts,
    .desc_valid, .desc_ready, .desc, .skip_valid, .skip_words,
    .frm_valid, .frm_ready, .frm_port, .frm_ctx, .frm_len, .frm_resv, .frm_ts,
    .port_busy, .ctx_busy, .release_valid (1'b0), .release_ctx (7'd0),
    .ret_valid, .ret_dest, .ret_count, .free_valid, .free_dest,
    .ctx_held, .sendable_cells, .tier2_change_valid, .tier2_change_dest, .tier2_change, .xoff_eff,
    .cfg_port_vid, .cfg_pcp_class (16'hE4E4), .cfg_reserve (12'd512), .cfg_dt_alpha (4'd8),
    .cfg_backlog_limit (limit),
    .map_we, .map_addr, .map_wdata, .map_rdata, .map_swap, .map_busy, .map_active, .map_wr_err,
    .ev_good, .ev_good_bytes, .ev_fcs_err, .ev_runt, .ev_oversize, .ev_code_err, .ev_lost,
    .ev_lost_count, .ev_unmapped, .ev_adm_drop);

  int errors = 0;

  task automatic fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // Tier-2 change stream, one change a cycle
  typedef struct { int dest; int cells; } change_t;
  change_t change_queue [$];
  int      tier2_cells = 0;

  always @(posedge clk) begin
    tier2_change_valid <= change_queue.size() != 0;
    if (change_queue.size() != 0) begin
      automatic change_t change = change_queue.pop_front();
      tier2_change_dest <= 5'(change.dest);
      tier2_change      <= 12'(change.cells);
    end
  end

  task automatic queue_change(int cells);
    change_queue.push_back('{HELD_DEST, cells});
    tier2_cells += cells;
  endtask

  // Ports
  typedef struct { int dest; int length; logic [15:0] ts; } frame_t;
  frame_t queue [8][$];
  logic traffic = 0;

  always_comb
    for (int port = 0; port < 8; port++) begin
      desc_valid[port] = queue[port].size() != 0;
      desc[port] = '0;
      if (queue[port].size() != 0) begin
        desc[port].status    = RX_GOOD;
        desc[port].length    = 11'(queue[port][0].length);
        desc[port].is_tagged = 1'b1;
        desc[port].vid       = 12'(100 + queue[port][0].dest);
        desc[port].ts        = queue[port][0].ts;
      end
    end

  always @(posedge clk) begin
    for (int port = 0; port < 8; port++)
      if (desc_valid[port] && desc_ready[port]) void'(queue[port].pop_front());
    if (traffic)
      for (int port = 0; port < 8; port++)
        if ((cycle + 7 * port) % 60 == 0)
          queue[port].push_back('{$urandom_range(0, HELD_DEST - 1), 64, now_ts});
  end

  // Packer and link model
  // A port and its context are busy for six cycles, the surplus comes back
  // at the end, and one unit of a frame stands for a cell in the buffer
  // until it is freed free_delay cycles later, at most one in four cycles
  // as the link sends them. The held destination's frames keep their units.
  typedef struct { int due; int dest; int count; } event_t;
  event_t returns [$];
  event_t frees [$];
  int port_count [8];
  int ctx_count [128];
  int sent = 0;
  int free_delay = 900;
  int next_free = 0;

  initial begin
    foreach (port_count[i]) port_count[i] = 0;
    foreach (ctx_count[i]) ctx_count[i] = 0;
  end

  always @(posedge clk) sendable_cells <= 12'(frees.size());

  always @(posedge clk) begin
    for (int port = 0; port < 8; port++)
      if (port_count[port] > 0) port_count[port]--;
    for (int context_index = 0; context_index < 128; context_index++)
      if (ctx_count[context_index] > 0) ctx_count[context_index]--;
    if (frm_valid && frm_ready) begin
      automatic int dest = int'(frm_ctx[6:2]);
      sent++;
      port_count[frm_port] = 6;
      ctx_count[frm_ctx] = 6;
      returns.push_back('{cycle + 6, dest, dest == HELD_DEST ? 0 : int'(frm_resv) - 1});
      if (dest != HELD_DEST)
        frees.push_back('{cycle + free_delay, dest, 1});
    end
    for (int port = 0; port < 8; port++) port_busy[port] <= port_count[port] > 0;
    for (int context_index = 0; context_index < 128; context_index++)
      ctx_busy[context_index] <= ctx_count[context_index] > 0;
    ret_valid <= 0;
    free_valid <= 0;
    if (returns.size() != 0 && returns[0].due <= cycle) begin
      ret_valid <= returns[0].count != 0;
      ret_dest  <= 5'(returns[0].dest);
      ret_count <= 6'(returns[0].count);
      void'(returns.pop_front());
    end
    if (frees.size() != 0 && frees[0].due <= cycle && cycle >= next_free) begin
      next_free = cycle + 4;
      free_valid <= 1;
      free_dest  <= 5'(frees[0].dest);
      void'(frees.pop_front());
    end
  end

  // Decisions, drops and drains
  int admitted = 0, dropped = 0, drains = 0, flips = 0;
  logic draining_seen = 0, held_seen = 0;

  always @(posedge clk)
    if (!rst) begin
      if (frm_valid && frm_ready) admitted++;
      dropped += $countones(ev_adm_drop);
      draining_seen <= dut.draining;
      if (dut.draining && !draining_seen) drains++;
      held_seen <= dut.held_view[HELD_DEST];
      if (dut.held_view[HELD_DEST] != held_seen) flips++;
    end

  // XOFF change of the held destination. Its tier-2 count moves by a few
  // hundred cells and back in every cycle until the scan has followed, so
  // that one change meets the flip.
  int xoff_changes = 0;

  task automatic change_xoff();
    int cells = $urandom_range(100, 400);
    int number = 0;
    @(posedge clk);
    xoff_eff[HELD_DEST] <= !xoff_eff[HELD_DEST];
    xoff_changes++;
    @(posedge clk);
    while ((dut.held_view[HELD_DEST] != xoff_eff[HELD_DEST] || number < 4) && number < 1000) begin
      queue_change(number % 2 == 0 ? cells : -cells);
      number++;
      @(posedge clk);
    end
    if (number % 2 != 0) queue_change(-cells);
  endtask

  // A backlog above the limit while the held destination is in the given
  // state. Frees slowed to one every 3,000 cycles raise the free
  // destinations' units until rule (c) fails, and at the normal pace the
  // drain ends once the queued cells are down to an eighth of the limit.
  task automatic overload(string state);
    int drops_before = dropped, drains_before = drains, admitted_before, wait_cycles = 0;
    free_delay = 3000;
    while (!dut.draining && wait_cycles < 5000) begin
      @(posedge clk);
      wait_cycles++;
    end
    free_delay = 900;
    if (!dut.draining) begin
      fail($sformatf("no drain with destination %0d %s and %0d units of free destinations",
                     HELD_DEST, state, dut.sendable - HELD_CELLS * int'(!dut.held_view[HELD_DEST])));
      return;
    end
    $display("overload, destination %0d %s: drain after %0d cycles, sendable %0d", HELD_DEST, state,
             wait_cycles, dut.sendable);
    wait_cycles = 0;
    while (dut.draining && wait_cycles < 10000) begin
      @(posedge clk);
      wait_cycles++;
    end
    admitted_before = admitted;
    repeat (600) @(posedge clk);
    $display("overload, destination %0d %s: %0d drops, drain ended after %0d cycles", HELD_DEST, state,
             dropped - drops_before, wait_cycles);
    if (drains != drains_before + 1 || dropped == drops_before)
      fail($sformatf("overload with destination %0d %s: %0d drains, %0d drops", HELD_DEST, state,
                     drains - drains_before, dropped - drops_before));
    if (dut.draining || admitted == admitted_before)
      fail("the drain did not end");
    repeat (2000) @(posedge clk);
  endtask

  int changes = 40;

  initial begin
    void'($value$plusargs("changes=%d", changes));
    repeat (10) @(posedge clk);
    rst <= 0;
    repeat (5) @(posedge clk);
    for (int dest = 0; dest < 32; dest++) begin
      map_we <= 1;
      map_addr <= 12'(100 + dest);
      map_wdata <= 8'(8'h80 | dest);
      @(posedge clk);
    end
    map_we <= 0;
    map_swap <= 1;
    @(posedge clk);
    map_swap <= 0;
    repeat (5) @(posedge clk);

    // Destination 31, held, takes 30 frames of 1,518 bytes (840 units), and
    // the buffer reports their cells as tier 2, one enqueue at a time
    xoff_eff[HELD_DEST] <= 1;
    repeat (100) @(posedge clk);
    for (int number = 0; number < HELD_CELLS / 28; number++)
      queue[0].push_back('{HELD_DEST, 1518, now_ts});
    wait (sent == HELD_CELLS / 28);
    for (int number = 0; number < HELD_CELLS; number++)
      queue_change(1);
    while (change_queue.size() != 0) @(posedge clk);
    repeat (20) @(posedge clk);
    $display("setup: units[%0d] %0d, %0d tier-2 cells, sendable %0d, free %0d", HELD_DEST,
             dut.units[HELD_DEST], tier2_cells, dut.sendable, dut.free_cells);

    limit <= 12'(LIMIT);
    traffic <= 1;
    repeat (4000) @(posedge clk);
    $display("steady: sendable %0d with destination %0d held", dut.sendable, HELD_DEST);
    if (dropped != 0 || drains != 0)
      fail($sformatf("%0d drops and %0d drains in steady traffic", dropped, drains));

    // XON and XOFF in turn at random phases, with no drop at any of them
    begin
      automatic int admitted_before = admitted;
      automatic int flips_before = flips;
      for (int number = 0; number < changes; number++) begin
        repeat ($urandom_range(600, 1400)) @(posedge clk);
        change_xoff();
      end
      repeat (2000) @(posedge clk);
      $display("%0d XOFF changes, %0d flips of held_view, %0d frames admitted, %0d dropped, %0d drains",
               xoff_changes, flips - flips_before, admitted - admitted_before, dropped, drains);
      if (dropped != 0 || drains != 0)
        fail($sformatf("%0d frames of other destinations dropped around the XOFF changes", dropped));
      if (flips - flips_before != xoff_changes)
        fail("held_view did not follow every XOFF change");
    end

    // Drains with the destination held and free
    if (!xoff_eff[HELD_DEST]) change_xoff();
    repeat (1000) @(posedge clk);
    overload("held");
    change_xoff();
    repeat (1000) @(posedge clk);
    overload("free");

    if (errors == 0) $display("PASS tb_xoff_drain");
    else             $display("FAIL tb_xoff_drain with %0d errors", errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL tb_xoff_drain: time-out");
    $finish;
  end

endmodule
