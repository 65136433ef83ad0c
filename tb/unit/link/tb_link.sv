// Designer's smoke bench for hs_tx_link and hs_fc_rx, not the unit's official test
`timescale 1ns / 1ps

module tb_link;
  import hs_link_pkg::*;

  // ------------------------------------------------------------------ clocks

  logic core_clk = 1'b0;
  logic tx_clk   = 1'b0;
  logic fc_clk   = 1'b0;
  real  fc_half  = 3.3330;
  bit   fc_running = 1'b1;
  bit   tx_running = 1'b1;

  always #5.5555 core_clk = ~core_clk;
  always begin
    #3.3333;
    if (tx_running) tx_clk = ~tx_clk;
  end
  always begin
    #(fc_half);
    if (fc_running) fc_clk = ~fc_clk;
  end

  logic core_rst = 1'b1;
  logic tx_rst   = 1'b1;
  logic fc_rst   = 1'b1;

  // Board reset or PLL A unlocked, raised just after time zero so that the
  // asynchronous reset sees an edge
  logic tx_hard_rst = 1'b0;

  // ---------------------------------------------------------------- the DUTs

  logic         cq_valid = 1'b0, cq_ready, cq_last = 1'b0, cq_bad = 1'b0;
  logic [127:0] cq_data = '0;
  logic [4:0]   cq_dest = '0;
  logic         flush_valid;
  logic [4:0]   flush_dest;
  logic [17:0]  lane_d0, lane_d1, lane_d2, lane_d3;
  logic         link_up_tx, fc_clk_good, fc_word_lock, fc_far_lock;
  logic         ev_good, ev_bad, ev_loss, ev_clock;
  logic [1:0]   fc_rise = '0, fc_fall = '0;
  logic         link_up;
  logic [31:0]  xoff;
  logic         reg_req = 1'b0, reg_we = 1'b0, reg_ack;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0, reg_rdata;
  logic         lane_test, lane_test_end, lane_check, ev_lane_window;
  logic [1:0]   lane_lock, lane_window_counted;
  logic [11:0]  lane_window_errors;

  hs_tx_link tx_link (
    .core_clk, .core_rst, .cq_valid, .cq_ready, .cq_data, .cq_last, .cq_bad,
    .cq_dest, .flush_valid, .flush_dest,
    .tx_clk, .tx_rst, .tx_hard_rst, .lane_d0, .lane_d1, .lane_d2, .lane_d3,
    .link_up_tx, .fc_clk_good, .fc_word_lock, .fc_far_lock,
    .ev_fc_good_word(ev_good), .ev_fc_bad_word(ev_bad),
    .ev_fc_lock_loss(ev_loss), .ev_fc_clock_loss(ev_clock),
    .lane_test, .lane_test_end, .lane_check, .lane_lock, .ev_lane_window,
    .lane_window_counted, .lane_window_errors,
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata);

  // The slot-phase sweep resets the transmit link alone, so that the link is
  // still up when the reset meets the slot decision
  bit   tx_reset_link_only = 1'b0;
  logic fc_tx_rst;
  assign fc_tx_rst = tx_rst & ~tx_reset_link_only;

  hs_fc_rx fc_rx (
    .fc_clk, .fc_rst, .fc_rise, .fc_fall, .tx_clk, .tx_rst (fc_tx_rst),
    .link_up_tx, .fc_clk_good, .fc_word_lock, .fc_far_lock,
    .ev_fc_good_word(ev_good), .ev_fc_bad_word(ev_bad),
    .ev_fc_lock_loss(ev_loss), .ev_fc_clock_loss(ev_clock),
    .lane_test, .lane_test_end, .lane_check, .lane_lock, .ev_lane_window,
    .lane_window_counted, .lane_window_errors,
    .core_clk, .core_rst, .link_up, .xoff);

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("%0t ns  ERROR  %s", $realtime, text);
  endtask

  // ------------------------------------------------------------- cell source

  logic [512:0] expected [$];
  bit           droppable [$];
  bit           core_droppable [$];
  logic [4:0]   expected_dest [$];
  logic [511:0] cell_now;
  logic [4:0]   cell_dest_now;
  bit           cell_bad_now, cell_started, cell_core_cut;
  int           word_now = 0, cells_pushed = 0, source_gap = 0;
  bit           source_on = 1'b1;

  function automatic logic [511:0] random_cell();
    logic [511:0] bits;
    for (int i = 0; i < 16; i++) bits[32*i +: 32] = $urandom;
    return bits;
  endfunction

  initial begin
    cell_now      = random_cell();
    cell_dest_now = 5'($urandom);
    cell_bad_now  = 1'b0;
    cell_core_cut = 1'b0;
  end

  // A reset makes every cell not yet on the wire droppable, and so is a cell
  // begun while the port may be closing
  bit drop_window = 1'b0;

  task automatic mark_droppable();
    foreach (droppable[i]) droppable[i] = 1'b1;
    if (word_now != 0) cell_started = 1'b1;
  endtask

  // Cells that a core reset may drop are not reported as flushed
  task automatic mark_core_droppable();
    foreach (core_droppable[i]) core_droppable[i] = 1'b1;
  endtask

  always @(posedge core_clk) begin
    if (core_rst) begin
      cq_valid <= 1'b0;
      word_now  = 0;
      cell_now  = random_cell();
    end else begin
      if (cq_valid && cq_ready) begin
        if (drop_window) cell_started = 1'b1;
        if (word_now == 3) begin
          expected.push_back({cell_bad_now, cell_now});
          droppable.push_back(cell_started);
          core_droppable.push_back(1'b0);
          expected_dest.push_back(cell_dest_now);
          cell_started  = 1'b0;
          cells_pushed++;
          word_now      = 0;
          cell_now      = random_cell();
          cell_dest_now = 5'($urandom);
          cell_bad_now  = ($urandom % 16) == 0;
          source_gap    = $urandom % 3;
        end else begin
          word_now++;
        end
      end
      if (source_gap > 0 && word_now == 0) source_gap--;
      cq_valid <= source_on && (source_gap == 0) && ($urandom % 8 != 0 || word_now != 0);
      cq_data  <= cell_now[511 - 128*word_now -: 128];
      cq_dest  <= cell_dest_now;
      cq_last  <= (word_now == 3);
      cq_bad   <= (word_now == 3) && cell_bad_now;
    end
  end

  // --------------------------------------------------------- lane receiver

  logic [63:0] slot_words [8];
  logic [3:0]  slot_nibbles [8];
  bit          aligned = 1'b0, reset_window = 1'b1, train_only = 1'b0;
  int          slot_phase = 0, train_seen = 0;
  int          cells_seen = 0, bad_cells_seen = 0, cells_dropped = 0;
  int          tx_dropped [32];
  int          flushed [32];
  int          cut_sent [32];
  int          core_dropped = 0, flushes_seen = 0;

  initial
    for (int d = 0; d < 32; d++) begin
      tx_dropped[d] = 0;
      flushed[d]    = 0;
      cut_sent[d]   = 0;
    end

  // Flush report
  always @(posedge core_clk)
    if (flush_valid === 1'b1) begin
      flushed[flush_dest]++;
      flushes_seen++;
    end else if (flush_valid !== 1'b0 && !core_rst) begin
      fail("unknown flush_valid");
    end
  realtime     last_cell_start = 0;
  realtime     link_down_since = 0;
  bit          plant_fault;

  initial plant_fault = $test$plusargs("plant_fault");

  function automatic logic [23:0] slot_crc_of(input logic [511:0] bytes);
    logic [23:0] crc = CRC24_INIT;
    for (int w = 0; w < 4; w++) crc = crc24_word(crc, bytes[511 - 128*w -: 128]);
    return crc;
  endfunction

  task automatic take_cell(input logic [511:0] bytes, input bit bad);
    while (expected.size() > 0) begin
      if (expected[0] == {bad, bytes}) begin
        void'(expected.pop_front());
        void'(droppable.pop_front());
        void'(core_droppable.pop_front());
        void'(expected_dest.pop_front());
        return;
      end
      if (!droppable[0]) break;
      if (core_droppable[0]) core_dropped++;
      else tx_dropped[expected_dest[0]]++;
      void'(expected.pop_front());
      void'(droppable.pop_front());
      void'(core_droppable.pop_front());
      void'(expected_dest.pop_front());
      cells_dropped++;
    end
    begin
      int found = -1;
      foreach (expected[i]) if (found < 0 && expected[i] == {bad, bytes}) found = i;
      fail($sformatf("cell out of order or unknown, %0d queued, found at %0d, head droppable %0b",
                     expected.size(), found, droppable.size() > 0 ? droppable[0] : 1'b0));
    end
  endtask

  // Decodes the last eight cycles as one slot
  task automatic decode_slot(output bit marker, output logic [1:0] kind, output logic [511:0] bytes,
                             output bit crc_good, output bit crc_inverted);
    logic [31:0] frame;
    logic [23:0] crc;
    for (int k = 0; k < 8; k++) begin
      frame[31 - 4*k -: 4] = slot_nibbles[k];
      bytes[511 - 64*k -: 64] = slot_words[k];
    end
    kind         = frame[25:24];
    crc          = slot_crc_of(bytes);
    crc_good     = (frame[23:0] == crc);
    crc_inverted = (frame[23:0] == ~crc);
    marker       = (frame[31:26] == TX_MARKER);
  endtask

  always @(posedge tx_clk) begin
    logic [63:0]  word;
    logic [1:0]   kind;
    logic [511:0] bytes;
    bit           crc_good, crc_inverted, marker;

    for (int lane = 0; lane < 16; lane++)
      {word[4*lane + 3], word[4*lane + 2], word[4*lane + 1], word[4*lane]} =
        {lane_d0[lane], lane_d1[lane], lane_d2[lane], lane_d3[lane]};
    if (plant_fault && $realtime > 30000 && $realtime < 30010) word[5] = ~word[5];
    if ({lane_d0[17], lane_d1[17], lane_d2[17], lane_d3[17]} !== 4'b0101 && !tx_rst)
      fail("clock lane pattern");

    for (int k = 0; k < 7; k++) begin
      slot_words[k]   = slot_words[k+1];
      slot_nibbles[k] = slot_nibbles[k+1];
    end
    slot_words[7]   = word;
    slot_nibbles[7] = {lane_d0[16], lane_d1[16], lane_d2[16], lane_d3[16]};

    slot_phase++;
    if (!aligned || slot_phase == 8) begin
      decode_slot(marker, kind, bytes, crc_good, crc_inverted);
      if (!marker) begin
        if (aligned && !reset_window) fail("slot marker lost");
        aligned = 1'b0;
        train_seen = 0;
      end else if (!(crc_good || (kind == SLOT_CELL && crc_inverted))) begin
        if (aligned) fail($sformatf("slot of type %0d with a bad CRC", kind));
        slot_phase = 0;
      end else begin
        aligned    = 1'b1;
        slot_phase = 0;
        if (train_only && kind != SLOT_TRAIN)
          fail($sformatf("slot of type %0d after a hard reset, before relink", kind));
        case (kind)
          SLOT_CELL: begin
            cells_seen++;
            if (crc_inverted) bad_cells_seen++;
            last_cell_start = $realtime - 8 * 6.6666;
            if (link_down_since != 0 && last_cell_start - link_down_since > 14)
              fail($sformatf("cell started %0.1f ns after link_up_tx fell",
                             last_cell_start - link_down_since));
            take_cell(bytes, crc_inverted);
          end
          SLOT_TRAIN: begin
            for (int k = 0; k < 8; k++)
              if (slot_words[k] !== train_word(3'(k))) fail("training pattern");
            train_seen++;
          end
          SLOT_IDLE:
            if (bytes !== '0) fail("idle slot not zero");
          default:
            fail("reserved slot type");
        endcase
      end
    end
  end

  // The reset lands one cycle into the slot that follows the boundary, and
  // the marker check is masked around it, so a cut cell is caught here
  always @(posedge tx_clk)
    if (tx_link.reset_armed && tx_link.slot_type == SLOT_CELL)
      fail("tx reset applied in a cell slot");

  // A cell slot has ended and its last cycle is on the lane flops. A hard
  // reset now cuts that cycle of a cell that already counts as sent, so the
  // cell is lost without a flush report.
  bit cell_on_lanes = 1'b0;
  always @(posedge tx_clk)
    cell_on_lanes <= tx_link.slot_last && tx_link.slot_pop;

  // ------------------------------------------------------ reference PRBS-31

  function automatic logic [30:0] prbs_next(input logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  // The far end's lane test: two lanes, rising-edge bit first. far_flip[l]
  // inverts that many bits of lane l, one at a time, from the next cycle on.
  bit          far_pattern = 1'b0, far_pattern_on = 1'b0;
  logic [30:0] far_state [2];
  int          far_flip [2] = '{0, 0};
  int          far_stuck_lane = -1;
  bit          far_stuck_value;

  function automatic logic [3:0] far_pattern_bits();
    logic [3:0] bits;
    if (!far_pattern_on)
      for (int l = 0; l < 2; l++) far_state[l] = 31'h7FFF_FFFF ^ 31'(l);
    far_pattern_on = 1'b1;
    for (int l = 0; l < 2; l++)
      for (int b = 0; b < 2; b++) begin
        far_state[l] = prbs_next(far_state[l]);
        bits[3 - 2*l - b] = far_state[l][0];
        if (far_flip[l] > 0) begin
          bits[3 - 2*l - b] = ~bits[3 - 2*l - b];
          far_flip[l]--;
        end
        if (far_stuck_lane == l) bits[3 - 2*l - b] = far_stuck_value;
      end
    return bits;
  endfunction

  // Our lane test: every lane against its own reference, from its seed, with
  // the first bits on the lanes one cycle after the sequencer's first pattern
  // slot begins. An injection is expected on D0 of its lane two cycles after
  // the edge that acknowledges the write.
  int          tx_cycles = 0, ack_cycle = 0;
  realtime     ack_time = 0;
  logic [30:0] reference [17];
  bit          pattern_next = 1'b0;
  int          pattern_cycles = 0, pattern_errors = 0, injections_seen = 0;
  int          inject_lane_expected = -1, inject_cycle_expected = -1;

  always @(posedge tx_clk) begin
    logic [3:0] got, want;
    tx_cycles++;
    if (pattern_next) begin
      pattern_cycles++;
      for (int lane = 0; lane < 17; lane++) begin
        got = {lane_d0[lane], lane_d1[lane], lane_d2[lane], lane_d3[lane]};
        for (int b = 3; b >= 0; b--) begin
          reference[lane] = prbs_next(reference[lane]);
          want[b] = reference[lane][0];
        end
        if (got !== want) begin
          if (lane == inject_lane_expected && tx_cycles == inject_cycle_expected && (got ^ want) == 4'b1000) begin
            injections_seen++;
          end else begin
            pattern_errors++;
            if (pattern_errors <= 4)
              fail($sformatf("lane %0d pattern cycle %0d: sent %04b, reference %04b",
                             lane, pattern_cycles, got, want));
          end
        end
      end
    end
    if (tx_link.slot_type == SLOT_PATTERN && !pattern_next)
      for (int lane = 0; lane < 17; lane++) reference[lane] = 31'h7FFF_FFFF ^ 31'(lane);
    pattern_next = (tx_link.slot_type == SLOT_PATTERN);
  end

  // link_up_tx stays low from two cycles after LANE_TEST is written until the
  // write that clears it
  bit lane_test_held = 1'b0;
  always @(posedge tx_clk)
    if (lane_test_held && link_up_tx) fail("link_up_tx high in lane test");

  // ------------------------------------------------- flow-control generator

  logic [63:0] fc_word_now;
  logic [31:0] gen_xoff = 32'h0000_0000;
  bit          gen_far_lock = 1'b0, far_lock_auto = 1'b1;
  int          gen_bad_words = 0, gen_cycle = 0;
  int          gen_slip = 0;
  realtime     gen_word_end [$];
  realtime     bad_words_end;
  logic [31:0] gen_word_xoff [$];

  // The far end locks once it has seen a few training slots
  always @(posedge tx_clk)
    if (far_lock_auto) gen_far_lock <= aligned && (train_seen >= 4 || gen_far_lock);

  // gen_slip filler cycles go out ahead of the next word, so every later word
  // starts that much later
  always @(posedge fc_clk) begin
    logic [47:0] head;
    if (gen_cycle == 0 && gen_slip > 0 && !far_pattern) begin
      {fc_rise[0], fc_fall[0], fc_rise[1], fc_fall[1]} <= 4'b0000;
      gen_slip--;
    end else begin
      if (gen_cycle == 0) begin
        head        = {FC_SYNC, gen_far_lock, 3'b000, gen_xoff};
        fc_word_now = {head, crc16_header(head)};
        if (gen_bad_words > 0) begin
          fc_word_now[0] = ~fc_word_now[0];
          gen_bad_words--;
          if (gen_bad_words == 0) bad_words_end = $realtime + 32 * fc_half;
        end
        gen_word_end.push_back($realtime + 32 * fc_half);
        gen_word_xoff.push_back(gen_xoff);
        if (gen_word_end.size() > 64) begin
          void'(gen_word_end.pop_front());
          void'(gen_word_xoff.pop_front());
        end
      end
      if (far_pattern) begin
        {fc_rise[0], fc_fall[0], fc_rise[1], fc_fall[1]} <= far_pattern_bits();
      end else begin
        far_pattern_on = 1'b0;
        {fc_rise[0], fc_fall[0], fc_rise[1], fc_fall[1]} <= fc_word_now[63 - 4*gen_cycle -: 4];
      end
      gen_cycle = (gen_cycle + 1) % 16;
    end
  end

  // ----------------------------------------------------------- register port

  task automatic reg_access(input bit write, input logic [11:0] addr,
                            input logic [31:0] wdata, output logic [31:0] rdata);
    int wait_cycles = 0;
    @(negedge tx_clk);
    reg_req   <= 1'b1;
    reg_we    <= write;
    reg_addr  <= addr;
    reg_wdata <= wdata;
    do begin
      @(posedge tx_clk);
      #0.1;
      wait_cycles++;
    end while (!reg_ack && wait_cycles < 200);
    if (!reg_ack) fail($sformatf("no ack at 0x%03h", addr));
    ack_cycle = tx_cycles;
    ack_time  = $realtime;
    rdata = reg_rdata;
    @(negedge tx_clk);
    reg_req <= 1'b0;
    @(negedge tx_clk);
  endtask

  task automatic read_counter(input logic [11:0] addr, output logic [63:0] value);
    logic [31:0] low, high;
    reg_access(1'b0, addr, 32'd0, low);
    reg_access(1'b0, addr + 12'd1, 32'd0, high);
    value = {high, low};
  endtask

  // ------------------------------------------------------------ measurements

  realtime xoff_worst = 0;
  realtime down_time, stop_time, core_down_time;

  // XOFF latency from the end of the word at the pins to the core output

  logic [31:0] xoff_last = '1;
  always @(posedge core_clk)
    if (!core_rst && xoff !== xoff_last) begin
      for (int i = gen_word_xoff.size() - 1; i >= 0; i--)
        if (gen_word_xoff[i] == xoff && (i == 0 || gen_word_xoff[i-1] != xoff)) begin
          if (link_up && $realtime - gen_word_end[i] > xoff_worst)
            xoff_worst = $realtime - gen_word_end[i];
          break;
        end
      xoff_last = xoff;
    end

  // Time link_up_tx fell, zero while it is high
  always @(posedge tx_clk)
    if (link_up_tx) link_down_since = 0;
    else if (link_down_since == 0) link_down_since = $realtime;

  // No unknown control output once the power-up resets are released. The
  // reduction XOR is used because $isunknown of a concatenation misreports
  // under Icarus 13.
  always @(posedge tx_clk)
    if (!tx_rst && $realtime > 200) begin
      if ((^{cq_ready, reg_ack, link_up_tx, link_up, xoff}) === 1'bx)
        fail("unknown handshake or status output");
      if ((^{lane_d0, lane_d1, lane_d2, lane_d3}) === 1'bx)
        fail("unknown lane output");
      if ((^{fc_clk_good, fc_word_lock, fc_far_lock, ev_good, ev_bad, ev_loss, ev_clock}) === 1'bx)
        fail("unknown flow-control status or event");
    end

  // ---------------------------------------------------------------- sequence

  task automatic wait_ns(input real delay);
    #(delay);
  endtask

  task automatic wait_link(input real limit, input string label);
    realtime start = $realtime;
    while (!link_up_tx && $realtime - start < limit) @(posedge tx_clk);
    if (!link_up_tx) fail($sformatf("%s: no link within %0.0f ns", label, limit));
    else $display("%0t ns  link up after %s in %0.0f ns", $realtime, label, $realtime - start);
  endtask

  // Resets change a little after the clock edge, as from the reset synchronizer
  task automatic release_core();
    @(posedge core_clk);
    #0.5 core_rst <= 1'b0;
  endtask

  // Relink takes at least four words, so the last cell start is read well
  // before the link can come back.
  task automatic measure_stop(input realtime cause, input string label);
    realtime limit_start = $realtime;
    while (link_up_tx && $realtime - limit_start < 2000) @(posedge tx_clk);
    down_time = $realtime;
    while (link_up && $realtime - down_time < 100) @(posedge core_clk);
    if (link_up) fail($sformatf("%s: core link_up still high 100 ns after link_up_tx", label));
    core_down_time = $realtime;
    wait_ns(150);
    if (link_up_tx) fail($sformatf("%s: link back within 150 ns", label));
    if (last_cell_start - cause >= 1000)
      fail($sformatf("%s: last cell started %0.0f ns after the cause", label, last_cell_start - cause));
    $display("%0t ns  %s: link_up_tx low after %0.0f ns, link_up after %0.0f ns, last cell start %0.0f ns after the cause",
             $realtime, label, down_time - cause, core_down_time - cause, last_cell_start - cause);
  endtask

  logic [31:0] data;
  logic [63:0] count, downs_before, clock_losses_before, slots_before, slots_after;
  logic [1:0][63:0] bits_before, errors_before, bits_after, errors_after;
  int          inject_lanes [3] = '{5, 16, 20};
  int          slips [3] = '{1, 5, 1};
  bit          lock_lost_seen;

  task automatic read_lanes(output logic [1:0][63:0] bits, output logic [1:0][63:0] errors);
    logic [63:0] value;
    for (int l = 0; l < 2; l++) begin
      read_counter(12'h022 + 12'(4*l), value);
      bits[l] = value;
      read_counter(12'h024 + 12'(4*l), value);
      errors[l] = value;
    end
  endtask
  int          cells_at_reset, bad_at_reset, dropped_before;
  int          lock_losses = 0, clock_losses = 0;

  initial begin
    $timeformat(-9, 0, "", 8);

    // Power-up
    #1 tx_hard_rst = 1'b1;
    #99;
    @(posedge fc_clk) #0.5 fc_rst <= 1'b0;
    @(posedge tx_clk) #0.5 tx_rst <= 1'b0;
    tx_hard_rst <= 1'b0;
    release_core();
    reset_window = 1'b0;
    wait_link(5000, "power-up");
    wait_ns(3000);

    // Core reset in mid-traffic
    @(posedge core_clk);
    mark_droppable();
    mark_core_droppable();
    #0.5 core_rst <= 1'b1;
    repeat (7) @(posedge core_clk);
    #0.5 core_rst <= 1'b0;
    @(posedge core_clk);
    #0.1;
    if (cq_ready) fail("cq_ready high in the first cycle after core reset");
    if (link_up) fail("link_up high in the first cycle after core reset");
    stop_time = $realtime;
    while (!cq_ready && $realtime - stop_time < 2000) @(posedge core_clk);
    $display("%0t ns  cq_ready back %0.0f ns after core reset", $realtime, $realtime - stop_time);
    wait_ns(3000);
    if (!link_up) fail("link_up not back after core reset");

    // Tx reset in mid-traffic, with a read in the first cycle after it ends
    @(posedge tx_clk);
    mark_droppable();
    drop_window  = 1'b1;
    reset_window = 1'b1;
    #0.5 tx_rst <= 1'b1;
    repeat (3) @(posedge tx_clk);
    #0.5 tx_rst <= 1'b0;
    stop_time = $realtime;
    fork
      begin
        while (cq_ready) @(posedge core_clk);
        drop_window = 1'b0;
        while (!cq_ready && $realtime - stop_time < 3000) @(posedge core_clk);
        $display("%0t ns  cq_ready back %0.0f ns after tx reset", $realtime, $realtime - stop_time);
      end
    join_none
    cells_at_reset = cells_seen;
    reg_access(1'b0, 12'h010, 32'd0, data);
    $display("%0t ns  first register read served %0.0f ns after tx reset", $realtime, $realtime - stop_time);
    if (data > 1) fail($sformatf("cell slot counter %0d right after tx reset", data));
    reg_access(1'b0, 12'h001, 32'd0, data);
    if (data[0]) fail("link in RUN right after tx reset");
    cells_at_reset = cells_seen;
    bad_at_reset   = bad_cells_seen;
    wait_ns(200);
    reset_window = 1'b0;
    wait_link(5000, "tx reset");
    wait_ns(3000);

    // Tx reset at every phase of the slot, so that the slot decision meets a
    // reset seen in each of the eight cycles
    tx_reset_link_only = 1'b1;
    for (int phase = 0; phase < 8; phase++) begin
      while (tx_link.cycle != 3'(phase)) @(posedge tx_clk);
      mark_droppable();
      drop_window  = 1'b1;
      reset_window = 1'b1;
      #0.5 tx_rst <= 1'b1;
      repeat (3) @(posedge tx_clk);
      #0.5 tx_rst <= 1'b0;
      stop_time = $realtime;
      while (cq_ready && $realtime - stop_time < 1000) @(posedge core_clk);
      drop_window = 1'b0;
      wait_ns(200);
      reset_window   = 1'b0;
      cells_at_reset = cells_seen;
      bad_at_reset   = bad_cells_seen;
      wait_link(5000, $sformatf("tx reset at slot cycle %0d", phase));
      wait_ns(600);
    end
    tx_reset_link_only = 1'b0;
    $display("%0t ns  tx resets at all eight slot cycles done, %0d cells seen", $realtime, cells_seen);

    // Board reset or PLL A loss under traffic. tx_clk stops with the reset,
    // at once or a few cycles later, and from its return until relink the
    // lanes may send training slots only. The receiver gives up its
    // alignment, because the slot on the wire is cut.
    for (int hard = 0; hard < 4; hard++) begin
      realtime held;
      wait_ns(200 + $urandom % 400);
      mark_droppable();
      drop_window = 1'b1;
      reset_window = 1'b1;
      train_only  = 1'b1;
      aligned     = 1'b0;
      if (cell_on_lanes) cut_sent[tx_link.fifo.dest_mem[tx_link.fifo.read_count[1:0] - 2'd1]]++;
      tx_hard_rst = 1'b1;
      tx_rst      = 1'b1;
      repeat (hard) @(posedge tx_clk);
      #(($urandom % 3000) / 1000.0) tx_running = 1'b0;
      held = 200 + $urandom % 2800;
      wait_ns(held);
      tx_running = 1'b1;
      repeat (3) @(posedge tx_clk);
      #0.5 tx_hard_rst <= 1'b0;
      tx_rst <= 1'b0;
      stop_time = $realtime;
      while (cq_ready && $realtime - stop_time < 1000) @(posedge core_clk);
      drop_window = 1'b0;
      cells_at_reset = cells_seen;
      bad_at_reset   = bad_cells_seen;
      reg_access(1'b0, 12'h010, 32'd0, data);
      if (data != 0) fail($sformatf("cell slot counter %0d right after a hard reset", data));
      reg_access(1'b0, 12'h001, 32'd0, data);
      if (data[0]) fail("link in RUN right after a hard reset");
      wait_ns(200);
      reset_window = 1'b0;
      wait_link(5000, $sformatf("hard reset %0d with tx_clk stopped for %0.0f ns", hard, held));
      train_only = 1'b0;
      wait_ns(1500);
    end

    // XOFF changes under traffic
    repeat (20) begin
      gen_xoff = $urandom;
      wait_ns(500 + $urandom % 300);
    end

    // Two bad words keep the lock, three lose it
    gen_bad_words = 2;
    wait_ns(2000);
    if (!fc_word_lock) fail("lock lost after two bad words");
    gen_bad_words = 3;
    wait (gen_bad_words == 0);
    measure_stop(bad_words_end, "three bad words");
    lock_losses++;
    wait_link(5000, "word lock loss");
    wait_ns(2000);

    // Slips of the word phase. The hunt finds the new phase one to five
    // cycles after the third bad word, and both events must still count.
    foreach (slips[i]) begin
      logic [63:0] bad_before, losses_before;
      read_counter(12'h01C, bad_before);
      read_counter(12'h01E, losses_before);
      read_counter(12'h016, downs_before);
      gen_slip = slips[i];
      wait (gen_slip == 0);
      lock_losses++;
      wait_ns(500);
      wait_link(5000, $sformatf("slip of %0d cycles", slips[i]));
      wait_ns(500);
      read_counter(12'h01C, count);
      if (count - bad_before != 3) fail($sformatf("slip of %0d: FC_BAD_WORDS +%0d", slips[i], count - bad_before));
      read_counter(12'h01E, count);
      if (count - losses_before != 1)
        fail($sformatf("slip of %0d: WORD_LOCK_LOSSES +%0d", slips[i], count - losses_before));
      read_counter(12'h016, count);
      if (count - downs_before != 1)
        fail($sformatf("slip of %0d: LINK_DOWN_EVENTS +%0d", slips[i], count - downs_before));
    end

    // Clock stops in mid-traffic at several phases of the monitor window
    for (int stop = 0; stop < 6; stop++) begin
      wait_ns($urandom % 250);
      stop_time  = $realtime;
      fc_running = 1'b0;
      measure_stop(stop_time, "fc_clk stop");
      clock_losses++;
      if (fc_word_lock || fc_far_lock) fail("lock state survived the clock stop");
      wait_ns(stop == 0 ? 20000 : 2000);
      fc_running = 1'b1;
      wait_link(5000, "clock return");
      wait_ns(1500);
    end

    // Clock at the wrong frequency
    stop_time = $realtime;
    fc_half   = 5.0;
    measure_stop(stop_time, "fc_clk at 100 MHz");
    clock_losses++;
    wait_ns(3000);
    if (link_up_tx) fail("link up on a 100 MHz fc_clk");
    fc_half = 3.3330;
    wait_link(5000, "clock back to 150 MHz");
    wait_ns(2000);

    // Far end drops its lock
    far_lock_auto = 1'b0;
    gen_far_lock  = 1'b0;
    stop_time     = $realtime;
    measure_stop(stop_time, "far lock loss");
    far_lock_auto = 1'b1;
    wait_link(5000, "far lock return");

    // Forced training
    reg_access(1'b1, 12'h000, 32'd1, data);
    wait_ns(500);
    reg_access(1'b0, 12'h001, 32'd0, data);
    if (data[0] || !data[1]) fail($sformatf("status 0x%02h under force train", data));
    down_time = $realtime;
    wait_ns(1000);
    if (last_cell_start > down_time) fail("cell sent under force train");
    reg_access(1'b1, 12'h000, 32'd0, data);
    wait_ns(3000);

    // Lane test under traffic. The lane receiver sees no slot markers until
    // training returns.
    read_counter(12'h016, downs_before);
    read_counter(12'h020, clock_losses_before);
    reset_window = 1'b1;
    reg_access(1'b1, 12'h000, 32'h2, data);
    stop_time = ack_time;
    lane_test_held = 1'b1;
    wait_ns(300);
    if (last_cell_start > stop_time + 21)
      fail($sformatf("cell started %0.0f ns after LANE_TEST", last_cell_start - stop_time));
    $display("%0t ns  lane test: last cell start %0.0f ns after the write, link_up_tx low %0.0f ns after it",
             $realtime, last_cell_start - stop_time, link_down_since - stop_time);
    reg_access(1'b0, 12'h001, 32'd0, data);
    if (data[1:0] != 2'b00) fail($sformatf("status 0x%02h in lane test", data));

    // Force train changes nothing, and the slot counters stand still
    reg_access(1'b1, 12'h000, 32'h3, data);
    read_counter(12'h014, slots_before);
    read_counter(12'h012, count);
    slots_before += count;
    wait_ns(1000);
    read_counter(12'h014, slots_after);
    read_counter(12'h012, count);
    slots_after += count;
    if (slots_after != slots_before) fail("slots counted in lane test");

    // One injection on a data lane, one on the frame lane, none for lane 20
    foreach (inject_lanes[i]) begin
      inject_lane_expected = inject_lanes[i];
      reg_access(1'b1, 12'h002, 32'h100 | inject_lanes[i], data);
      inject_cycle_expected = ack_cycle + 2;
      wait_ns(200);
    end
    reg_access(1'b0, 12'h002, 32'd0, data);
    if (data != 32'd20) fail($sformatf("LANE_INJECT reads 0x%08h", data));
    if (injections_seen != 2) fail($sformatf("%0d injections seen, 2 expected", injections_seen));
    if (pattern_cycles < 300) fail($sformatf("only %0d pattern cycles checked", pattern_cycles));

    // Leaving lane test with force train still set restarts the monitor
    // without a clock loss and relinks from a fresh hunt, in TRAIN
    lock_lost_seen = 1'b0;
    reg_access(1'b1, 12'h000, 32'h1, data);
    lane_test_held = 1'b0;
    stop_time = ack_time;
    fork
      while (!link_up_tx) begin
        @(posedge tx_clk);
        if (!fc_word_lock) lock_lost_seen = 1'b1;
      end
    join_none
    wait_link(5000, "lane test");
    $display("%0t ns  lane test: link_up_tx back %0.0f ns after LANE_TEST cleared", $realtime, $realtime - stop_time);
    if (!lock_lost_seen) fail("word lock kept through the end of lane test");
    wait_ns(1000);
    reg_access(1'b0, 12'h001, 32'd0, data);
    if (data[1:0] != 2'b10) fail($sformatf("status 0x%02h after lane test under force train", data));
    reg_access(1'b1, 12'h000, 32'h0, data);
    wait_ns(500);
    reg_access(1'b0, 12'h001, 32'd0, data);
    if (data[0] != 1'b1) fail("no RUN after force train cleared");
    reset_window = 1'b0;
    read_counter(12'h016, count);
    if (count != downs_before + 1) fail($sformatf("lane test counted %0d link-down events", count - downs_before));
    read_counter(12'h020, count);
    if (count != clock_losses_before) fail("lane test counted a clock loss");
    $display("%0t ns  lane test: %0d pattern cycles on 17 lanes matched the reference, %0d injections",
             $realtime, pattern_cycles, injections_seen);
    wait_ns(2000);

    // An injection outside lane test changes no cell, which the CRC shows
    reg_access(1'b1, 12'h002, 32'h105, data);
    wait_ns(500);

    // Lane check against the far end's pattern. Word lock falls with the
    // pattern and comes back by itself after it.
    reg_access(1'b1, 12'h000, 32'h4, data);
    stop_time   = $realtime;
    far_pattern = 1'b1;
    while (lane_lock != 2'b11 && $realtime - stop_time < 3000) @(posedge tx_clk);
    if (lane_lock != 2'b11) fail("checkers not locked 3 us after the pattern began");
    $display("%0t ns  lane check: both checkers locked %0.0f ns after the pattern began",
             $realtime, $realtime - stop_time);
    lock_losses++;
    wait_ns(2000);
    if (link_up_tx) fail("link up while the far end sends its pattern");
    reg_access(1'b0, 12'h003, 32'd0, data);
    if (data != 32'h3) fail($sformatf("LANE_STATUS 0x%03h while locked", data));
    read_lanes(bits_before, errors_before);
    stop_time = $realtime;
    wait_ns(5000);
    read_lanes(bits_after, errors_after);
    for (int l = 0; l < 2; l++) begin
      real rate;
      rate = (bits_after[l] - bits_before[l]) / ($realtime - stop_time);
      $display("%0t ns  lane check: lane %0d checked %0.4f bits per ns", $realtime, l, rate);
      if (rate < 0.27 || rate > 0.33) fail($sformatf("lane %0d checked %0.3f bits per ns", l, rate));
      if (bits_after[l] % 32 != 0) fail($sformatf("LANE_BITS[%0d] %0d is not whole windows", l, bits_after[l]));
      if (errors_after[l] != 0) fail($sformatf("LANE_ERRORS[%0d] %0d on a clean lane", l, errors_after[l]));
    end

    // Single line errors count once each
    far_flip[0] = 1;
    wait_ns(400);
    far_flip[1] = 1;
    wait_ns(400);
    far_flip[1] = 1;
    wait_ns(400);
    read_lanes(bits_before, errors_before);
    if (errors_before[0] != 1 || errors_before[1] != 2)
      fail($sformatf("LANE_ERRORS %0d and %0d after 1 and 2 single errors", errors_before[0], errors_before[1]));
    if (lane_lock != 2'b11) fail("a single error cost the lock");

    // A burst loses the lock of lane 1 alone, which seeds again and relocks
    far_flip[1] = 24;
    wait_ns(1500);
    reg_access(1'b0, 12'h003, 32'd0, data);
    if (data != 32'h203) fail($sformatf("LANE_STATUS 0x%03h after a burst on lane 1", data));
    read_lanes(bits_after, errors_after);
    if (errors_after[0] != errors_before[0]) fail("a burst on lane 1 counted on lane 0");
    if (errors_after[1] - errors_before[1] < 8 || errors_after[1] - errors_before[1] > 24)
      fail($sformatf("burst of 24 counted as %0d errors", errors_after[1] - errors_before[1]));
    reg_access(1'b1, 12'h003, 32'h200, data);
    reg_access(1'b0, 12'h003, 32'd0, data);
    if (data != 32'h3) fail($sformatf("LANE_STATUS 0x%03h after clearing LOCK_LOST", data));

    // A lane stuck at 0 or at 1 never locks, and the other keeps its lock
    for (int value = 0; value < 2; value++) begin
      far_stuck_value = value;
      far_stuck_lane  = 0;
      wait_ns(2000);
      if (lane_lock != 2'b10) fail($sformatf("lock 0b%02b with lane 0 stuck at %0d", lane_lock, value));
      far_stuck_lane = -1;
      stop_time = $realtime;
      while (lane_lock != 2'b11 && $realtime - stop_time < 3000) @(posedge tx_clk);
      if (lane_lock != 2'b11) fail("lane 0 not locked again after it was stuck");
    end
    reg_access(1'b1, 12'h003, 32'h100, data);

    // Words again: the link comes back and both checkers lose their lock
    far_pattern = 1'b0;
    wait_link(5000, "far end back to words");
    wait_ns(500);
    reg_access(1'b0, 12'h003, 32'd0, data);
    if (data != 32'h300) fail($sformatf("LANE_STATUS 0x%03h after the pattern ended", data));

    // Clearing LANE_CHECK stops the counting and marks no loss
    reg_access(1'b1, 12'h003, 32'h300, data);
    far_pattern = 1'b1;
    stop_time   = $realtime;
    while (lane_lock != 2'b11 && $realtime - stop_time < 3000) @(posedge tx_clk);
    if (lane_lock != 2'b11) fail("checkers not locked again");
    lock_losses++;
    reg_access(1'b1, 12'h000, 32'h0, data);
    wait_ns(300);
    read_lanes(bits_before, errors_before);
    wait_ns(1000);
    read_lanes(bits_after, errors_after);
    if (bits_after != bits_before) fail("lanes counted after LANE_CHECK cleared");
    reg_access(1'b0, 12'h003, 32'd0, data);
    if (data != 32'h0) fail($sformatf("LANE_STATUS 0x%03h after LANE_CHECK cleared", data));
    far_pattern = 1'b0;
    wait_link(5000, "lane check");
    wait_ns(2000);

    // Drain and check the counters
    source_on = 1'b0;
    wait_ns(2000);
    read_counter(12'h010, count);
    if (count != cells_seen - cells_at_reset)
      fail($sformatf("cell slot counter %0d, bench saw %0d", count, cells_seen - cells_at_reset));
    read_counter(12'h018, count);
    if (count != bad_cells_seen - bad_at_reset)
      fail($sformatf("bad cell counter %0d, bench saw %0d", count, bad_cells_seen - bad_at_reset));
    read_counter(12'h01E, count);
    if (count != lock_losses) fail($sformatf("lock loss counter %0d, expected %0d", count, lock_losses));
    read_counter(12'h020, count);
    if (count != clock_losses) fail($sformatf("clock loss counter %0d, expected %0d", count, clock_losses));
    read_counter(12'h01C, count);
    if (count < 5) fail($sformatf("bad word counter %0d, at least 5 were sent", count));
    read_counter(12'h016, count);
    if (count < 4) fail($sformatf("link-down counter %0d, expected at least 4", count));
    read_counter(12'h01A, count);
    $display("good flow-control words %0d", count);

    if (expected.size() != 0) fail($sformatf("%0d cells never sent", expected.size()));

    // Every cell that a tx reset dropped is reported once, with its destination
    begin
      int tx_total, cut_total;
      tx_total  = 0;
      cut_total = 0;
      for (int d = 0; d < 32; d++) begin
        tx_total  += tx_dropped[d];
        cut_total += cut_sent[d];
        if (flushed[d] != tx_dropped[d] - cut_sent[d])
          fail($sformatf("destination %0d: %0d flush reports, %0d cells dropped by tx resets, %0d of them cut on the lanes",
                         d, flushed[d], tx_dropped[d], cut_sent[d]));
      end
      $display("cells dropped by tx resets %0d (%0d cut in their last cycle), flush reports %0d, dropped by the core reset %0d",
               tx_total, cut_total, flushes_seen, core_dropped);
      if (tx_total == 0) fail("no tx reset dropped a cell, so the flush report went unchecked");
    end
    $display("cells sent %0d, seen %0d, dropped at resets %0d, worst XOFF latency %0.0f ns",
             cells_pushed, cells_seen, cells_dropped, xoff_worst);
    if (errors == 0) $display("PASS");
    else             $display("FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #400000;
    fail("time-out");
    $display("FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
