// Designer's smoke bench for hs_classifier, not the project's unit test
`timescale 1ns/1ps

module tb_classifier;
  import hs_pkg::*;

  logic core_clk = 0;
  logic core_rst = 1;
  always #5.5555 core_clk = ~core_clk;

  // Time base as in hs_main
  logic [15:0] now_ts;
  logic [2:0]  tick_count;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      tick_count <= '0;
      now_ts     <= '0;
    end else begin
      tick_count <= tick_count + 1'b1;
      if (tick_count == 3'd7)
        now_ts <= now_ts + 1'b1;
    end

  logic [7:0]         desc_valid = 0;
  logic [7:0]         desc_ready;
  rx_desc_t [7:0]     desc;
  logic [7:0]         skip_valid;
  logic [7:0][6:0]    skip_words;
  logic               frm_valid;
  logic               frm_ready = 1;
  logic [2:0]         frm_port;
  logic [6:0]         frm_ctx;
  logic [10:0]        frm_len;
  logic [5:0]         frm_resv;
  logic [15:0]        frm_ts;
  logic [7:0]         port_busy = 0;
  logic [127:0]       ctx_busy = 0;
  logic               release_valid = 0;
  logic [6:0]         release_ctx = 0;
  logic               ret_valid = 0;
  logic [4:0]         ret_dest = 0;
  logic [5:0]         ret_count = 0;
  logic               free_valid = 0;
  logic [4:0]         free_dest = 0;
  logic [127:0]       ctx_held = 0;
  logic [11:0]        sendable_cells = 0;
  logic               tier2_change_valid = 0;
  logic [4:0]         tier2_change_dest = 0;
  logic [11:0]        tier2_change = 0;
  logic [31:0]        xoff_eff = 0;
  logic [7:0][11:0]   cfg_port_vid;
  logic [15:0]        cfg_pcp_class = 16'b11_10_01_00_11_10_01_00;
  logic [11:0]        cfg_reserve = 512;
  logic [3:0]         cfg_dt_alpha = 8;
  logic [11:0]        cfg_backlog_limit = 240;
  logic               map_we = 0;
  logic [11:0]        map_addr = 0;
  logic [7:0]         map_wdata = 0;
  logic [7:0]         map_rdata;
  logic               map_swap = 0;
  logic               map_busy, map_active, map_wr_err;
  logic [7:0]         ev_good, ev_fcs_err, ev_runt, ev_oversize, ev_code_err, ev_lost;
  logic [7:0]         ev_unmapped, ev_adm_drop;
  logic [7:0][10:0]   ev_good_bytes;
  logic [7:0][7:0]    ev_lost_count;

  hs_classifier dut (.*);

  int errors = 0;
  task automatic fail(string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  // ---------------------------------------------------------------------
  // Reference state: map copies, units per destination
  // ---------------------------------------------------------------------

  logic [7:0] map_copy [2][4096];
  int         active = 0;
  int         units [32];
  int         cells [32];

  function automatic int reserve_of(int length);
    return (length + 57) / 58 + 1;
  endfunction

  // A priority tag (VID 0) takes the port VLAN like an untagged frame
  function automatic int vlan_of(logic [53:0] d, int p);
    return d[39] && d[38:27] != 0 ? int'(d[38:27]) : int'(cfg_port_vid[p]);
  endfunction

  function automatic logic [53:0] make_desc(int status, int length, bit tag, int vid, int pcp,
                                           int lost, int ts);
    return {3'(status), 11'(length), tag, 12'(vid), 3'(pcp), 8'(lost), 16'(ts)};
  endfunction

  // ---------------------------------------------------------------------
  // Tier-2 changes and the classifier's view of XOFF
  // ---------------------------------------------------------------------

  // Changes are sent one a cycle from a queue. tier2_cells has every queued
  // change applied, and tier2_copy those that the classifier has taken in,
  // which it does two cycles after the bench drives them.
  typedef struct { int dest; int cells; } change_t;
  typedef struct { logic [31:0] held; logic [31:0] counted; int tier2; } view_t;
  typedef struct { logic [31:0] held; int tier2; } record_t;

  change_t change_queue [$];
  change_t change_sent [2];
  bit      change_was_sent [2] = '{0, 0};
  int      tier2_cells [32];
  int      tier2_copy [32];
  int      changes_sent = 0;

  task automatic queue_change(int dest, int cells);
    change_queue.push_back('{dest, cells});
    tier2_cells[dest] += cells;
  endtask

  // A decision reads held_view in A_READ, three edges before the bench sees
  // its outcome. The sums that it reads take a flip of held_view two cycles
  // after it shows, units and tier-2 copy together, so the destinations
  // they count are those of two cycles earlier. Each edge records the cycle
  // just ended.
  localparam int RECORDS = 64;
  record_t records [RECORDS];

  function automatic view_t judged_view();
    record_t read = records[(cycle - 3) % RECORDS];
    record_t summed = records[(cycle - 5) % RECORDS];
    return '{read.held, summed.held, summed.tier2};
  endfunction

  always @(posedge core_clk) begin
    automatic int sum = 0;
    for (int d = 0; d < 32; d++)
      if (!dut.held_view[d]) sum += tier2_copy[d];
    records[cycle % RECORDS] = '{dut.held_view, sum};

    if (change_was_sent[1]) tier2_copy[change_sent[1].dest] += change_sent[1].cells;
    change_sent[1] = change_sent[0];
    change_was_sent[1] = change_was_sent[0];

    change_was_sent[0] = change_queue.size() != 0;
    tier2_change_valid <= change_was_sent[0];
    if (change_was_sent[0]) begin
      change_sent[0] = change_queue.pop_front();
      tier2_change_dest <= 5'(change_sent[0].dest);
      tier2_change      <= 12'(change_sent[0].cells);
      changes_sent++;
    end
  end

  // ---------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------

  logic [53:0] source [8][$];
  logic [53:0] popped [8][$];      // good descriptors awaiting an outcome
  int          count_bad [8][5];
  int          count_events [8][5];
  int          good_popped = 0;
  int          bad_popped = 0;
  int          lost_sent = 0, lost_seen = 0;
  logic [7:0]  storm_ports = 0;
  logic [7:0]  storm_seen = 0;
  int          storm_port = 3;

  always @*
    for (int p = 0; p < 8; p++) begin
      desc_valid[p] = source[p].size() != 0 || storm_ports[p];
      desc[p] = storm_ports[p] ? rx_desc_t'(make_desc(2, 20, 0, 0, 0, 0, 0))
              : source[p].size() != 0 ? rx_desc_t'(source[p][0]) : rx_desc_t'(54'd0);
    end

  always @(posedge core_clk)
    for (int p = 0; p < 8; p++)
      if (desc_valid[p] && desc_ready[p]) begin
        logic [53:0] d;
        d = storm_ports[p] ? make_desc(2, 20, 0, 0, 0, 0, 0) : source[p].pop_front();
        if (d[53:51] == 0) begin
          popped[p].push_back(d);
          pop_cycle[p] = cycle;
          good_popped++;
        end else begin
          count_bad[p][d[53:51]]++;
          bad_popped++;
        end
        lost_sent += d[23:16];
      end

  // Event counts
  always @(posedge core_clk)
    for (int p = 0; p < 8; p++) begin
      if (ev_good[p])     count_events[p][0]++;
      if (ev_fcs_err[p])  count_events[p][1]++;
      if (ev_runt[p])     count_events[p][2]++;
      if (ev_oversize[p]) count_events[p][3]++;
      if (ev_code_err[p]) count_events[p][4]++;
      if (ev_lost[p])     lost_seen += ev_lost_count[p];
    end

  // ---------------------------------------------------------------------
  // Outcomes, in order per port
  // ---------------------------------------------------------------------

  bit check_decisions = 0;
  bit random_queue = 0;
  int admitted = 0, unmapped = 0, dropped = 0, decision_checks = 0;

  // Rule (c) charges 25/16 cells for every tick a frame has waited since its
  // stamp, taken as the sum of the three truncated shifts the classifier
  // adds, and saturates from 2,048 ticks.
  function automatic int age_cells(int age);
    return age >= 2048 ? 4095 : age + age / 2 + age / 16;
  endfunction

  bit draining = 0;
  int drains = 0;

  // A drain ends on the buffer's queued tier-1 cells, at an eighth of the limit
  function automatic bit backlog_rule(int age);
    return age >= 0 && (!draining || int'(sendable_cells) <= int'(cfg_backlog_limit) / 8);
  endfunction

  // Units of the destinations that the sums count, less their tier-2 cells
  function automatic int backlog(view_t view);
    int sum = -view.tier2;
    for (int d = 0; d < 32; d++)
      if (!view.counted[d]) sum += units[d];
    return sum;
  endfunction

  function automatic bit c_passes(int resv, int age, view_t view);
    return backlog(view) + resv + age_cells(age) <= int'(cfg_backlog_limit) && backlog_rule(age);
  endfunction

  function automatic bit expect_admit(int dest, int resv, int ctx, int age, view_t view);
    int total = 0, free;
    bit held = view.held[dest];
    for (int d = 0; d < 32; d++)
      total += units[d];
    free = 2048 - total;
    return (resv <= free - (held ? int'(cfg_reserve) : 0))
        && (units[dest] + resv <= (free * int'(cfg_dt_alpha)) / 8)
        && (held || c_passes(resv, age, view))
        && (held || !ctx_held[ctx]);
  endfunction

  // Drain state after a decision, from the age that explains it
  task automatic track_drain(bit admit_seen, int dest, int resv, int ctx, int ts, logic [15:0] now,
                             view_t view);
    int age = int'(16'(now - 16'(ts)));
    bit pass;
    if (view.held[dest]) return;
    pass = c_passes(resv, age, view);
    if (expect_admit(dest, resv, ctx, age, view) != admit_seen && age > 0)
      pass = c_passes(resv, age - 1, view);
    if (!pass && !draining) drains++;
    draining = !pass;
  endtask

  // The classifier reads now_ts a few cycles before the outcome shows, so the
  // tick may have moved on since. A decision is checked against both ages,
  // and one that only the earlier age explains counts as a tick edge.
  int tick_edges = 0;

  function automatic bit decision_matches(bit admit_seen, int dest, int resv, int ctx, int ts,
                                          logic [15:0] now, view_t view);
    int age = int'(16'(now - 16'(ts)));
    bit now_rule = expect_admit(dest, resv, ctx, age, view);
    bit last_rule = age > 0 ? expect_admit(dest, resv, ctx, age - 1, view) : now_rule;
    if (now_rule == admit_seen) return 1;
    if (last_rule == admit_seen) begin
      tick_edges++;
      return 1;
    end
    return 0;
  endfunction

  // Oldest first, judged at the pick. The pick is made five cycles before
  // the bench sees its outcome (the skip, or the first cycle of the admitted
  // frame in the output register), and a frame is in its slot from the fifth
  // cycle after its pop. A decision seen in cycle D is therefore out of order
  // only when another port has a mapped frame waiting with an older stamp
  // that was popped in cycle D - 10 or earlier. A frame that reaches its slot
  // after the pick waits for the next decision. An admitted frame is judged
  // from its first cycle in the register, not from its transfer, because it
  // waits there for its context and the packer can hold it off for thousands
  // of cycles.
  longint     pop_cycle [8];
  longint     cycle = 0;
  longint     offer_cycle = 0;
  logic [15:0] offer_ts = 0;
  view_t      offer_view;
  bit         offered = 0;
  int         order_checks = 0;

  always @(posedge core_clk) cycle <= cycle + 1;

  // Frames that waited in the register for their context, and those whose
  // wait ended on release_valid rather than on the flag lookup
  int  waited_frames = 0, wait_cycles = 0, release_ends = 0;
  bit  waiting = 0;

  always @(posedge core_clk)
    if (!core_rst) begin
      if (dut.frm_pending && !frm_valid) begin
        wait_cycles++;
        if (!waiting) waited_frames++;
        waiting = 1;
        if (dut.release_hit && !dut.ctx_free) release_ends++;
      end else begin
        waiting = 0;
      end
    end

  task automatic check_order(int p, int ts, longint decided);
    for (int q = 0; q < 8; q++)
      if (q != p && popped[q].size() != 0 && decided - pop_cycle[q] >= 10) begin
        logic [53:0] other = popped[q][0];
        int vid = vlan_of(other, q);
        if (map_copy[active][vid][7] && $signed(16'(other[15:0] - 16'(ts))) < 0)
          fail($sformatf("port %0d decided (stamp %0d) while port %0d waits with stamp %0d",
                         p, ts, q, other[15:0]));
      end
    order_checks++;
  endtask

  task automatic outcome(int p, bit admit_seen, int ctx, int length, int resv, int ts, int words);
    logic [53:0] d;
    int vid, entry, want_ctx, want_len;
    if (popped[p].size() == 0) begin
      fail($sformatf("outcome on port %0d with no frame", p));
      return;
    end
    d = popped[p].pop_front();
    want_len = d[50:40];
    vid = vlan_of(d, p);
    entry = map_copy[active][vid];
    want_ctx = entry[4:0] * 4 + cfg_pcp_class[2 * d[26:24] +: 2];
    if (!entry[7]) begin
      if (!ev_unmapped[p] || admit_seen) fail($sformatf("port %0d vid %0d should be unmapped", p, vid));
      unmapped++;
    end else if (admit_seen) begin
      check_order(p, d[15:0], offer_cycle);
      if (ctx != want_ctx || length != want_len || resv != reserve_of(want_len) || ts != d[15:0])
        fail($sformatf("port %0d frame: ctx %0d len %0d resv %0d, expected %0d %0d %0d",
                       p, ctx, length, resv, want_ctx, want_len, reserve_of(want_len)));
      if (check_decisions) begin
        decision_checks++;
        if (!decision_matches(1, entry[4:0], resv, want_ctx, d[15:0], offer_ts, offer_view))
          fail($sformatf("port %0d admitted against the rules (backlog %0d)", p, backlog(offer_view)));
      end
      track_drain(1, entry[4:0], resv, want_ctx, d[15:0], offer_ts, offer_view);
      units[entry[4:0]] += resv;
      admitted++;
    end else begin
      if (!ev_adm_drop[p]) fail($sformatf("port %0d skip without a drop event", p));
      check_order(p, d[15:0], cycle);
      if (check_decisions) begin
        decision_checks++;
        if (!decision_matches(0, entry[4:0], reserve_of(want_len), want_ctx, d[15:0], now_ts,
                              judged_view()))
          fail($sformatf("port %0d dropped against the rules (backlog %0d)", p, backlog(judged_view())));
      end
      track_drain(0, entry[4:0], reserve_of(want_len), want_ctx, d[15:0], now_ts, judged_view());
      dropped++;
    end
    if (!admit_seen && words != (want_len + 15) / 16)
      fail($sformatf("port %0d skip of %0d words for %0d bytes", p, words, want_len));

    // The rule runs give the next decision a new queue count, and move the
    // tier-2 cells so that rule (c) decides close to its limit
    if (random_queue && entry[7]) begin
      sendable_cells <= 12'($urandom_range(0, int'(cfg_backlog_limit) / 4 + 2));
      steer_tier2();
    end
  endtask

  // Tier-2 cells of one free destination set so that the backlog lies up to
  // 120 cells below the limit. A change stays within what one queue
  // operation can report, and the total within the classifier's 12 bits.
  task automatic steer_tier2();
    int sendable = 0, counted = 0, total = 0, dest, change;
    for (int d = 0; d < 32; d++) begin
      total += tier2_cells[d];
      if (!xoff_eff[d]) begin
        sendable += units[d];
        counted  += tier2_cells[d];
      end
    end
    dest = $urandom_range(0, 31);
    if (xoff_eff[dest] || dest == burst_dest) return;
    change = sendable - int'(cfg_backlog_limit) + $urandom_range(0, 120) - counted;
    if (total + change > 3500) change = 3500 - total;
    if (change > 2000) change = 2000;
    if (change < -2000) change = -2000;
    if (tier2_cells[dest] + change < 0) change = -tier2_cells[dest];
    if (change != 0) queue_change(dest, change);
  endtask

  // XOFF changes, each met by changes of the destination's tier-2 count in
  // every cycle until the scan has followed, so that one of them lands in
  // the cycle of the flip. Steering leaves the destination alone meanwhile,
  // because the burst takes back each step it adds.
  int xoff_changes = 0;
  int burst_dest = -1;

  task automatic toggle_xoff(int dest);
    int cells = $urandom_range(1, 200);
    int total = 0;
    foreach (tier2_cells[d]) total += tier2_cells[d];
    if (total + cells > 3500) cells = 1;
    @(posedge core_clk);
    xoff_eff[dest] <= !xoff_eff[dest];
    xoff_changes++;
    burst_dest = dest;
    @(posedge core_clk);
    for (int k = 0; (dut.held_view[dest] != xoff_eff[dest] || k < 4) && k < 1000; k++) begin
      queue_change(dest, k % 2 == 0 ? cells : -cells);
      @(posedge core_clk);
    end
    burst_dest = -1;
  endtask

  task automatic set_tier2(int dest, int cells);
    if (cells != tier2_cells[dest]) queue_change(dest, cells - tier2_cells[dest]);
  endtask

  // Packer and buffer model
  int  busy_left [8];
  int  busy_ctx [8];
  int  busy_resv [8];
  int  busy_len [8];
  int  busy_dest [8];
  int  ret_queue [$];
  bit  hold_returns = 0;
  bit  frees_on = 1;

  // The packer may raise its busy flags as late as the third edge after a
  // transfer, which the classifier's guards cover, so the model raises them up
  // to three cycles late and tracks the frames in flight itself. A fall is
  // shown on release_valid in the cycle before, for one port a cycle, and
  // other falls come unannounced. In exact mode the model keeps a context
  // busy as our packer does, from the cycle after the transfer until the
  // cycle after its release, which follows the frame's last beat.
  int  raise_in [8];
  bit  raise_late = 0;
  bit  exact = 0;
  bit  port_taken [8];
  bit  ctx_taken [128];

  bit release_valid_next;

  always @(posedge core_clk) begin
    release_valid_next = 0;
    for (int p = 0; p < 8; p++)
      if (skip_valid[p]) outcome(p, 0, 0, 0, 0, 0, skip_words[p]);
    for (int p = 0; p < 8; p++)
      if (raise_in[p] > 0) begin
        raise_in[p]--;
        if (raise_in[p] == 0) begin
          port_busy[p] <= 1;
          ctx_busy[busy_ctx[p]] <= 1;
        end
      end
    if (dut.frm_pending && !offered) begin
      offered = 1;
      offer_cycle = cycle;
      offer_ts = now_ts;
      offer_view = judged_view();
    end
    if (frm_valid && frm_ready) begin
      automatic int p = frm_port;
      offered = 0;
      outcome(p, 1, frm_ctx, frm_len, frm_resv, frm_ts, 0);
      if (port_busy[p] || ctx_busy[frm_ctx]) fail("frame for a busy port or context");
      if (port_taken[p] || ctx_taken[frm_ctx]) fail("frame for a port or context still in flight");
      port_taken[p] = 1;
      ctx_taken[frm_ctx] = 1;
      busy_left[p] = (frm_len + 15) / 16 + (exact ? 1 : $urandom_range(1, 4));
      busy_ctx[p]  = frm_ctx;
      busy_resv[p] = frm_resv;
      busy_len[p]  = frm_len;
      busy_dest[p] = frm_ctx / 4;
      raise_in[p]  = raise_late ? 3 : exact ? 0 : $urandom_range(0, 3);
      if (raise_in[p] == 0) begin
        port_busy[p] <= 1;
        ctx_busy[frm_ctx] <= 1;
      end
    end
    release_valid <= 0;
    for (int p = 0; p < 8; p++)
      if (port_busy[p] && busy_left[p] > 0) begin
        busy_left[p]--;
        if (busy_left[p] == 1 && !release_valid_next) begin
          release_valid_next = 1;
          release_valid <= 1;
          release_ctx   <= 7'(busy_ctx[p]);
        end
        if (busy_left[p] == 0) begin
          automatic int base = (busy_len[p] + 57) / 58;
          automatic int opened = $urandom_range(base > 1 ? base - 1 : 1, base + 1);
          port_busy[p] <= 0;
          ctx_busy[busy_ctx[p]] <= 0;
          port_taken[p] = 0;
          ctx_taken[busy_ctx[p]] = 0;
          if (!hold_returns) begin
            ret_queue.push_back(busy_dest[p] * 64 + (busy_resv[p] - opened));
            cells[busy_dest[p]] += opened;
          end
        end
      end
    // Returns come at frame ends, never in two cycles running
    ret_valid <= 0;
    if (ret_queue.size() != 0 && !ret_valid) begin
      automatic int r = ret_queue.pop_front();
      ret_valid <= 1;
      ret_dest  <= 5'(r / 64);
      ret_count <= 6'(r % 64);
      units[r / 64] -= r % 64;
    end
    if (!random_queue) begin
      automatic int queued = 0;
      for (int d = 0; d < 32; d++)
        if (!xoff_eff[d]) queued += cells[d];
      sendable_cells <= 12'(queued);
    end
    free_valid <= 0;
    if (frees_on && $urandom_range(0, 2) == 0) begin
      automatic int start = $urandom_range(0, 31);
      for (int k = 0; k < 32; k++) begin
        automatic int d = (start + k) % 32;
        if (cells[d] > 0 && !xoff_eff[d]) begin
          cells[d]--;
          units[d]--;
          free_valid <= 1;
          free_dest  <= 5'(d);
          break;
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Host access to the map
  // ---------------------------------------------------------------------

  task automatic host_write(int addr, int data);
    @(posedge core_clk);
    map_we <= 1;
    map_addr <= 12'(addr);
    map_wdata <= 8'(data);
    @(posedge core_clk);
    map_we <= 0;
    if (!map_busy) map_copy[1 - active][addr] = 8'(data);
  endtask

  task automatic host_swap();
    @(posedge core_clk);
    map_swap <= 1;
    @(posedge core_clk);
    map_swap <= 0;
    active = 1 - active;
  endtask

  task automatic wait_copy();
    automatic int cycles = 0;
    @(posedge core_clk);
    while (map_busy) begin
      @(posedge core_clk);
      cycles++;
    end
    map_copy[1 - active] = map_copy[active];
    $display("map copy took %0d cycles", cycles);
  endtask

  function automatic int random_entry();
    return $urandom_range(0, 4) == 0 ? 0 : 128 + $urandom_range(0, 31);
  endfunction

  // ---------------------------------------------------------------------
  // Traffic
  // ---------------------------------------------------------------------

  // A descriptor is stamped up to stamp_spread ticks before it is queued, so
  // slots hold frames of mixed age and some stamps tie.
  int stamp_spread = 0;

  function automatic int stamp();
    return int'(16'(now_ts - 16'($urandom_range(0, stamp_spread))));
  endfunction

  task automatic queue_frame(int p, int status);
    int length = status == 2 ? $urandom_range(1, 63) : $urandom_range(64, 1522);
    bit tag = $urandom_range(0, 1);
    int lost = $urandom_range(0, 9) == 0 ? $urandom_range(1, 5) : 0;
    source[p].push_back(make_desc(status, length, tag, $urandom_range(0, 63), $urandom_range(0, 7),
                                  lost, stamp()));
  endtask

  task automatic queue_tagged(int p, int length, int vid);
    source[p].push_back(make_desc(0, length, 1, vid, 0, 0, stamp()));
  endtask

  task automatic wait_idle(int limit);
    int t = 0;
    bit busy;
    do begin
      @(posedge core_clk);
      t++;
      busy = 0;
      for (int p = 0; p < 8; p++)
        if (source[p].size() != 0 || popped[p].size() != 0 || port_taken[p]) busy = 1;
    end while ((busy || ret_queue.size() != 0) && t < limit);
    if (busy) fail("traffic did not drain");
  endtask

  initial begin
    int storm_pops;
    int storm_good;
    int max_wait;

    for (int p = 0; p < 8; p++) cfg_port_vid[p] = 12'(p * 3);
    foreach (map_copy[c, a]) map_copy[c][a] = 0;
    foreach (units[d]) units[d] = 0;
    foreach (cells[d]) cells[d] = 0;
    foreach (tier2_cells[d]) tier2_cells[d] = 0;
    foreach (tier2_copy[d]) tier2_copy[d] = 0;
    #100 core_rst = 0;
    repeat (10) @(posedge core_clk);

    // Map: fill the shadow, read it back, swap, and check the copy
    for (int a = 0; a < 64; a++) host_write(a, random_entry());
    for (int a = 0; a < 64; a++) begin
      @(posedge core_clk);
      map_addr <= 12'(a);
      repeat (3) @(posedge core_clk);
      if (map_rdata != map_copy[1 - active][a]) fail($sformatf("map read %0d", a));
    end
    host_swap();
    host_write(5, 8'h85);
    if (!map_wr_err) begin
      @(posedge core_clk);
      if (!map_wr_err) fail("write during the copy was not refused");
    end
    wait_copy();
    for (int a = 0; a < 64; a++) begin
      @(posedge core_clk);
      map_addr <= 12'(a);
      repeat (3) @(posedge core_clk);
      if (map_rdata != map_copy[active][a]) fail($sformatf("shadow %0d differs after the copy", a));
    end

    // A write in the swap cycle lands in the new active copy
    @(posedge core_clk);
    map_we <= 1;
    map_addr <= 12'd7;
    map_wdata <= 8'h93;
    map_swap <= 1;
    @(posedge core_clk);
    map_we <= 0;
    map_swap <= 0;
    map_copy[1 - active][7] = 8'h93;
    active = 1 - active;
    wait_copy();

    // Mixed traffic, all rules checked against the reference, under three
    // settings so that each rule decides some frames. Destinations 2, 9, 17
    // and 25 hold tier-2 cells and change XOFF during the runs.
    xoff_eff[2] = 1;
    xoff_eff[9] = 1;
    ctx_held[13] = 1;
    stamp_spread = 40;
    for (int run = 0; run < 3; run++) begin
      automatic bit running = 1;
      cfg_backlog_limit = run == 0 ? 150 : run == 1 ? 2000 : 400;
      cfg_reserve       = run == 0 ? 200 : run == 1 ? 1900 : 0;
      cfg_dt_alpha      = run == 0 ? 3 : run == 1 ? 15 : 1;
      set_tier2(2, 400);
      set_tier2(9, 150);
      set_tier2(17, run == 1 ? 0 : 60);
      set_tier2(25, run == 2 ? 190 : 40);
      hold_returns = 1;
      frees_on = 0;
      random_queue = 1;
      repeat (100) @(posedge core_clk);
      check_decisions = 1;
      for (int n = 0; n < 300; n++) begin
        automatic int p = $urandom_range(0, 7);
        automatic int pick = $urandom_range(0, 9);
        queue_frame(p, pick < 7 ? 0 : pick - 6);
      end
      fork
        begin
          wait_idle(200000);
          running = 0;
        end
        while (running) begin
          automatic int pick = $urandom_range(0, 3);
          repeat ($urandom_range(40, 240)) @(posedge core_clk);
          if (running) toggle_xoff(pick == 0 ? 2 : pick == 1 ? 9 : pick == 2 ? 17 : 25);
        end
      join
      check_decisions = 0;
      random_queue = 0;
      $display("rules %0d: drains %0d, admitted %0d, dropped %0d, unmapped %0d, checked %0d, tick edges %0d, %0d XOFF changes, %0d tier-2 changes",
               run, drains, admitted, dropped, unmapped, decision_checks, tick_edges, xoff_changes,
               changes_sent);

      // The packer model kept no returns, so all reserved units go back
      // through ret
      for (int d = 0; d < 32; d++) begin
        int left;
        left = units[d];
        while (left > 0) begin
          ret_queue.push_back(d * 64 + (left > 63 ? 63 : left));
          left -= left > 63 ? 63 : left;
        end
      end
      hold_returns = 0;
      repeat (2000) @(posedge core_clk);
      for (int d = 0; d < 32; d++)
        if (dut.units[d] != 0 || units[d] != 0)
          fail($sformatf("units[%0d] = %0d (reference %0d) after a rule run", d, dut.units[d], units[d]));
    end
    if (dropped == 0 || admitted == 0) fail("rule runs did not both admit and drop");
    frees_on = 1;
    foreach (tier2_cells[d]) set_tier2(d, 0);

    // Random traffic with returns, frees and changing XOFF
    cfg_backlog_limit = 240;
    cfg_reserve = 512;
    cfg_dt_alpha = 8;
    stamp_spread = 0;
    ctx_held = 0;
    fork
      for (int n = 0; n < 3000; n++) begin
        automatic int p = $urandom_range(0, 7);
        automatic int pick = $urandom_range(0, 9);
        queue_frame(p, pick < 8 ? 0 : pick - 7);
        if ($urandom_range(0, 3) == 0) @(posedge core_clk);
      end
      repeat (40) begin
        repeat ($urandom_range(100, 2000)) @(posedge core_clk);
        xoff_eff <= $urandom & $urandom & $urandom;
        frm_ready <= $urandom_range(0, 3) != 0;
      end
    join
    xoff_eff <= 0;
    frm_ready <= 1;
    wait_idle(400000);
    repeat (20000) @(posedge core_clk);
    for (int d = 0; d < 32; d++)
      if (dut.units[d] != 12'(cells[d])) fail($sformatf("units[%0d] = %0d with %0d cells left", d, dut.units[d], cells[d]));
    for (int d = 0; d < 32; d++) cells[d] = 0;
    frees_on = 0;
    for (int d = 0; d < 32; d++)
      while (dut.units[d] != 0) begin
        @(posedge core_clk);
        free_valid <= 1;
        free_dest <= 5'(d);
        @(posedge core_clk);
        free_valid <= 0;
        repeat (3) @(posedge core_clk);
      end
    repeat (50) @(posedge core_clk);
    if (dut.free_cells != 12'd2048 || dut.sendable != 0)
      fail($sformatf("after draining: free %0d sendable %0d", dut.free_cells, dut.sendable));

    // Storm of runts on one port against good frames on the others
    storm_ports[storm_port] = 1;
    storm_seen = storm_ports;
    storm_pops = 0;
    storm_good = good_popped;
    max_wait = 0;
    fork
      begin
        for (int n = 0; n < 300; n++) begin
          automatic int p = $urandom_range(0, 6);
          queue_frame(p >= storm_port ? p + 1 : p, 0);
        end
      end
      begin
        automatic int cycles = 0;
        int waited [8];
        foreach (waited[p]) waited[p] = 0;
        repeat (20000) begin
          @(posedge core_clk);
          cycles++;
          if (desc_ready[storm_port]) storm_pops++;
          for (int p = 0; p < 8; p++)
            if (p != storm_port) begin
              if (desc_valid[p] && !desc_ready[p] && !port_busy[p] && !dut.claimed[p] && !dut.port_guard[p])
                waited[p]++;
              else
                waited[p] = 0;
              if (waited[p] > max_wait) max_wait = waited[p];
            end
        end
      end
    join
    storm_ports = 0;
    wait_idle(100000);
    $display("storm: %0d runts taken in 20000 cycles, %0d good frames, longest wait %0d cycles",
             storm_pops, good_popped - storm_good, max_wait);
    if (max_wait > 7) fail("a good descriptor waited more than 7 cycles behind the storm");
    if (storm_pops < 20000 / 8) fail("storm port starved");

    // Intake rate: a runt on every port in every cycle
    begin
      automatic int pops = 0;
      storm_ports = '1;
      storm_seen  = '1;
      repeat (10) @(posedge core_clk);
      repeat (2000) begin
        @(posedge core_clk);
        for (int p = 0; p < 8; p++)
          if (desc_ready[p]) pops++;
      end
      storm_ports = 0;
      $display("intake: %0d descriptors taken in 2000 cycles", pops);
      if (pops != 2000) fail("intake took fewer than one descriptor a cycle");
    end
    wait_idle(100000);

    // Admission rate: 64-byte frames on all ports, one destination per port
    for (int p = 0; p < 8; p++) host_write(200 + p, 8'h80 | 8'(p * 4));
    host_swap();
    wait_copy();
    cfg_backlog_limit = 4095;
    cfg_reserve = 0;
    cfg_dt_alpha = 15;
    frees_on = 1;
    for (int p = 0; p < 8; p++)
      repeat (150) queue_tagged(p, 64, 200 + p);
    begin
      automatic int sent = 0;
      automatic real rate;
      repeat (300) @(posedge core_clk);
      repeat (4000) begin
        @(posedge core_clk);
        if (frm_valid && frm_ready) sent++;
      end
      rate = real'(sent) * 90.0 / 4000.0;
      $display("admission: %0d frames in 4000 cycles, %0.2f M frames/s at 90 MHz", sent, rate);
      if (rate < 12.0) fail("admission below 12 M frames/s");
    end
    wait_idle(100000);

    // One context: 64-byte frames on all ports to context 0, so each frame
    // waits for the one before it to leave the packer model
    for (int p = 0; p < 8; p++)
      repeat (60) queue_tagged(p, 64, 200);
    begin
      automatic int sent = 0;
      automatic int ends = release_ends;
      repeat (100) @(posedge core_clk);
      repeat (3000) begin
        @(posedge core_clk);
        if (frm_valid && frm_ready) sent++;
      end
      $display("one context: %0d frames in 3000 cycles, %0.2f M frames/s at 90 MHz, %0d waits ended by a release",
               sent, real'(sent) * 90.0 / 3000.0, release_ends - ends);
    end
    wait_idle(100000);

    // One context behind a packer model with our packer's timing. A frame of
    // n beats must follow the one before it after n + 2 cycles, which is 6
    // cycles for 64-byte frames and 7 for 65-byte ones, against the 7.6 that
    // eight ports of 64-byte frames need at line rate.
    exact = 1;
    for (int length = 64; length <= 65; length++) begin
      automatic longint last = 0;
      automatic int gaps = 0, longest = 0, shortest = 1000;
      for (int p = 0; p < 8; p++)
        repeat (40) queue_tagged(p, length, 200);
      repeat (200) @(posedge core_clk);
      repeat (1500) begin
        @(posedge core_clk);
        if (frm_valid && frm_ready) begin
          if (last != 0) begin
            gaps++;
            if (cycle - last > longest) longest = int'(cycle - last);
            if (cycle - last < shortest) shortest = int'(cycle - last);
          end
          last = cycle;
        end
      end
      $display("one context, %0d-byte frames: hand-overs %0d to %0d cycles apart over %0d gaps",
               length, shortest, longest, gaps);
      if (gaps < 100 || shortest != (length + 15) / 16 + 2 || longest != shortest)
        fail($sformatf("one context of %0d-byte frames is not handed over every %0d cycles",
                       length, (length + 15) / 16 + 2));
      wait_idle(100000);
    end
    exact = 0;

    // Late rise. A second frame of context 0 reaches an otherwise empty set of
    // slots while the first is handed over and the packer model raises its
    // flags on the third edge, so at some delay its context check is sampled
    // just before the rise and after most of the guard.
    raise_late = 1;
    for (int delay = 0; delay < 24; delay++) begin
      queue_tagged(0, 64, 200);
      repeat (delay) @(posedge core_clk);
      queue_tagged(1, 64, 200);
      wait_idle(100000);
    end
    raise_late = 0;

    // Event totals
    for (int p = 0; p < 8; p++)
      for (int k = 1; k < 5; k++)
        if (count_events[p][k] != count_bad[p][k] && !(storm_seen[p] && k == 2))
          fail($sformatf("port %0d: %0d events of kind %0d for %0d descriptors",
                         p, count_events[p][k], k, count_bad[p][k]));
    if (lost_seen != lost_sent) fail($sformatf("lost %0d reported of %0d", lost_seen, lost_sent));
    $display("frames that waited for their context: %0d, %0d cycles in all, %0d ended by a release",
             waited_frames, wait_cycles, release_ends);

    $display("total: good %0d, bad %0d, admitted %0d, dropped %0d, unmapped %0d, order checks %0d",
             good_popped, bad_popped, admitted, dropped, unmapped, order_checks);
    if (errors == 0) $display("PASS tb_classifier");
    else             $display("FAIL tb_classifier with %0d errors", errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL tb_classifier: time-out");
    $finish;
  end

endmodule
