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

  always #5.5555 core_clk = ~core_clk;
  always #3.3333 tx_clk   = ~tx_clk;
  always begin
    #(fc_half);
    if (fc_running) fc_clk = ~fc_clk;
  end

  logic core_rst = 1'b1;
  logic tx_rst   = 1'b1;
  logic fc_rst   = 1'b1;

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

  hs_tx_link tx_link (
    .core_clk, .core_rst, .cq_valid, .cq_ready, .cq_data, .cq_last, .cq_bad,
    .cq_dest, .flush_valid, .flush_dest,
    .tx_clk, .tx_rst, .lane_d0, .lane_d1, .lane_d2, .lane_d3,
    .link_up_tx, .fc_clk_good, .fc_word_lock, .fc_far_lock,
    .ev_fc_good_word(ev_good), .ev_fc_bad_word(ev_bad),
    .ev_fc_lock_loss(ev_loss), .ev_fc_clock_loss(ev_clock),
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
  bit          aligned = 1'b0, reset_window = 1'b1;
  int          slot_phase = 0, train_seen = 0;
  int          cells_seen = 0, bad_cells_seen = 0, cells_dropped = 0;
  int          tx_dropped [32];
  int          flushed [32];
  int          core_dropped = 0, flushes_seen = 0;

  initial
    for (int d = 0; d < 32; d++) begin
      tx_dropped[d] = 0;
      flushed[d]    = 0;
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

  // ------------------------------------------------- flow-control generator

  logic [63:0] fc_word_now;
  logic [31:0] gen_xoff = 32'h0000_0000;
  bit          gen_far_lock = 1'b0, far_lock_auto = 1'b1;
  int          gen_bad_words = 0, gen_cycle = 0;
  realtime     gen_word_end [$];
  realtime     bad_words_end;
  logic [31:0] gen_word_xoff [$];

  // The far end locks once it has seen a few training slots
  always @(posedge tx_clk)
    if (far_lock_auto) gen_far_lock <= aligned && (train_seen >= 4 || gen_far_lock);

  always @(posedge fc_clk) begin
    logic [47:0] head;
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
    {fc_rise[0], fc_fall[0], fc_rise[1], fc_fall[1]} <= fc_word_now[63 - 4*gen_cycle -: 4];
    gen_cycle = (gen_cycle + 1) % 16;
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
  logic [63:0] count;
  int          cells_at_reset, bad_at_reset, dropped_before;
  int          lock_losses = 0, clock_losses = 0;

  initial begin
    $timeformat(-9, 0, "", 8);

    // Power-up
    #100;
    @(posedge fc_clk) #0.5 fc_rst <= 1'b0;
    @(posedge tx_clk) #0.5 tx_rst <= 1'b0;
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
      int tx_total;
      tx_total = 0;
      for (int d = 0; d < 32; d++) begin
        tx_total += tx_dropped[d];
        if (flushed[d] != tx_dropped[d])
          fail($sformatf("destination %0d: %0d flush reports, %0d cells dropped by tx resets",
                         d, flushed[d], tx_dropped[d]));
      end
      $display("cells dropped by tx resets %0d, flush reports %0d, dropped by the core reset %0d",
               tx_total, flushes_seen, core_dropped);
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
