// Designer's smoke bench for hs_rx_port, not the project's unit test
`timescale 1ns/1ps

module tb_rx_port;
  import hs_pkg::*;

  // Clocks. RXC drifts between 7.92 and 8.08 ns, far beyond the 100 ppm of
  // the PHY, so that the crossing sees every phase.
  logic rx_clk = 0;
  logic core_clk = 0;
  logic rx_clock_on = 1;
  real  rx_half = 4.0;
  real  drift = 0.0005;

  always begin
    #(rx_half);
    if (rx_clock_on) rx_clk = ~rx_clk;
    if (rx_clk) begin
      rx_half = rx_half + drift;
      if (rx_half > 4.04 || rx_half < 3.96) drift = -drift;
    end
  end

  // +core_half=<ns> slows the core clock, to see the event FIFO check fail
  real core_half = 5.5555;
  initial void'($value$plusargs("core_half=%f", core_half));
  always #(core_half) core_clk = ~core_clk;

  logic rx_rst = 1;
  logic core_rst = 1;
  logic [4:0] rx_rise = 0, rx_fall = 0;
  logic [15:0] now_ts = 0;
  logic desc_valid, desc_ready = 0;
  rx_desc_t desc;
  logic rd_en = 0;
  logic [127:0] rd_data;
  logic skip_valid = 0;
  logic [6:0] skip_words = 0;
  logic port_idle = 1;
  logic soft_rst_req = 0;
  logic alive, open, ev_flushed;

  hs_rx_port #(.PORT(2)) dut (.*);

  always @(posedge core_clk) now_ts <= now_ts + 16'd1;

  int errors = 0;
  task automatic fail(string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  // ---------------------------------------------------------------------
  // PHY model
  // ---------------------------------------------------------------------

  function automatic logic [31:0] crc32(input logic [7:0] data [], input int count);
    logic [31:0] crc = 32'hFFFFFFFF;
    for (int n = 0; n < count; n++)
      for (int i = 0; i < 8; i++)
        crc = (crc[0] ^ data[n][i]) ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    return ~crc;
  endfunction

  class frame_t;
    rx_status_e  status;
    int          length;
    logic        has_tag;
    logic [11:0] vid;
    logic [2:0]  pcp;
    logic [7:0]  bytes [];
  endclass

  frame_t expected [$];
  int sent_frames = 0;

  task automatic rx_cycle(input logic dv, input logic er, input logic [7:0] data);
    @(posedge rx_clk);
    rx_rise <= {dv, data[3:0]};
    rx_fall <= {dv ^ er, data[7:4]};
  endtask

  // kind: 0 good, 1 bad FCS, 2 RX_ER inside, 3 bad preamble
  task automatic send_frame(input int length, input bit tag, input int kind,
                            input int preamble, input int gap);
    frame_t f = new;
    logic [7:0] body [];
    logic [31:0] fcs;
    int error_at;

    body = new[length];
    foreach (body[i]) body[i] = $urandom;
    if (tag && length >= 16) begin
      body[12] = 8'h81;
      body[13] = 8'h00;
    end else if (body[12] == 8'h81) begin
      body[12] = 8'h08;
    end
    if (length >= 4) begin
      fcs = crc32(body, length - 4);
      if (kind == 1) fcs ^= 32'h0000_0100;
      {body[length-1], body[length-2], body[length-3], body[length-4]} = fcs;
    end

    // Taken from the bytes as sent, because in a frame under 18 bytes the
    // FCS overwrites part of the tag
    f.length  = length;
    f.has_tag = length >= 14 && body[12] == 8'h81 && body[13] == 8'h00;
    f.vid     = !f.has_tag ? 12'd0 : {length >= 15 ? body[14][3:0] : 4'd0,
                                      length >= 16 ? body[15] : 8'd0};
    f.pcp     = f.has_tag && length >= 15 ? body[14][7:5] : 3'd0;
    f.bytes   = body;
    if (kind == 2 || kind == 3)       f.status = RX_CODE_ERR;
    else if (length < 64)             f.status = RX_RUNT;
    else if (length > (f.has_tag ? 1522 : 1518)) f.status = RX_OVERSIZE;
    else if (kind == 1)               f.status = RX_FCS_ERR;
    else                              f.status = RX_GOOD;
    if (kind == 3) begin
      f.length = 0;
      f.has_tag = 0;
      f.vid = 0;
      f.pcp = 0;
    end
    if (f.length > 2047) f.length = 2047;
    expected.push_back(f);
    sent_frames++;

    error_at = $urandom_range(0, length - 1);
    if (kind == 3 && preamble == 0) preamble = 1;
    for (int i = 0; i < preamble; i++)
      rx_cycle(1, 0, (kind == 3 && i == preamble - 1) ? 8'h5A : 8'h55);
    if (kind != 3) begin
      rx_cycle(1, 0, 8'hD5);
      for (int i = 0; i < length; i++)
        rx_cycle(1, kind == 2 && i == error_at, body[i]);
    end
    for (int i = 0; i < gap; i++)
      rx_cycle(0, 0, 8'h00);
  endtask

  task automatic send_mix(input int count);
    for (int n = 0; n < count; n++) begin
      int pick = $urandom_range(0, 99);
      int length = $urandom_range(64, 1518);
      int kind = 0;
      if (pick < 10) length = $urandom_range(64, 80);
      else if (pick < 15) length = $urandom_range(1, 63);
      else if (pick < 20) length = $urandom_range(1519, 1600);
      else if (pick < 25) kind = 1;
      else if (pick < 29) kind = 2;
      else if (pick < 31) kind = 3;
      send_frame(length, $urandom_range(0, 2) == 0, kind,
                 $urandom_range(0, 3) == 0 ? $urandom_range(0, 7) : 7, $urandom_range(1, 14));
    end
  endtask

  // ---------------------------------------------------------------------
  // Core-side consumer
  // ---------------------------------------------------------------------

  int received = 0;
  int lost_total = 0;
  int flushed = 0;
  bit reader_on = 1;
  bit reset_loss = 0;   // frames may vanish around a port reset
  int reset_vanished = 0;
  int reset_tails = 0;

  always @(posedge core_clk) if (ev_flushed) flushed++;

  // Event FIFO fill, as the write side sees it
  int event_peak = 0;
  int event_fill;
  always @(posedge rx_clk) begin
    event_fill = int'(5'(dut.event_wptr - dut.event_rptr));
    if (!dut.frontend_rst && event_fill > event_peak) event_peak = event_fill;
  end

  // Descriptor delay, from the input register seeing RX_DV low to desc_valid
  realtime end_time = 0;
  int      delay_min = 1000;
  int      delay_max = 0;
  bit      delay_on = 0;
  logic    valid_before = 0;
  always @(negedge rx_clk)
    if (dut.mac.end_now) end_time = $realtime - rx_half;
  int      delay;
  always @(posedge core_clk) begin
    if (delay_on && desc_valid && !valid_before) begin
      delay = int'(($realtime - end_time) / (2 * core_half) + 0.5);
      if (delay < delay_min) delay_min = delay;
      if (delay > delay_max) delay_max = delay;
    end
    valid_before = desc_valid;
  end

  task automatic consume_one();
    rx_desc_t d;
    frame_t f;
    logic [7:0] got [];
    int words;

    desc_ready <= 1;
    do @(negedge core_clk); while (!desc_valid);
    d = desc;
    @(posedge core_clk);
    desc_ready <= 0;

    // Lost frames are skipped in the expected list
    lost_total += d.lost;
    repeat (d.lost) begin
      if (expected.size() == 0) fail("lost count beyond the frames sent");
      else void'(expected.pop_front());
    end
    // The tail of a frame cut by a port reset has no SFD and comes out as
    // a code error of length 0
    if (reset_loss && d.status == RX_CODE_ERR && d.length == 0 &&
        (expected.size() == 0 || expected[0].length != 0)) begin
      reset_tails++;
      return;
    end
    if (expected.size() == 0) begin
      fail("descriptor with no frame sent");
      return;
    end
    f = expected.pop_front();
    while (reset_loss && (f.length != int'(d.length) || f.status != d.status) && expected.size() > 0) begin
      reset_vanished++;
      f = expected.pop_front();
    end
    received++;
    if (d.status != f.status || int'(d.length) != f.length || d[39] != f.has_tag ||
        d.vid != f.vid || d.pcp != f.pcp)
      fail($sformatf("descriptor %0d: got status %0d length %0d tag %0b vid %0d pcp %0d, expected %0d %0d %0b %0d %0d",
                     received, d.status, d.length, d[39], d.vid, d.pcp,
                     f.status, f.length, f.has_tag, f.vid, f.pcp));
    if (d.status != RX_GOOD) return;

    words = (f.length + 15) / 16;
    if ($urandom_range(0, 9) == 0) begin
      @(posedge core_clk);
      skip_valid <= 1;
      skip_words <= 7'(words);
      @(posedge core_clk);
      skip_valid <= 0;
      return;
    end
    got = new[words * 16];
    fork
      begin
        for (int w = 0; w < words; w++) begin
          @(posedge core_clk);
          while ($urandom_range(0, 3) == 0) begin
            rd_en <= 0;
            @(posedge core_clk);
          end
          rd_en <= 1;
        end
        @(posedge core_clk);
        rd_en <= 0;
      end
      begin
        int w = 0;
        logic [1:0] pipe = 0;
        while (w < words) begin
          @(posedge core_clk);
          #0.1;
          if (pipe[1]) begin
            for (int b = 0; b < 16; b++) got[w*16 + b] = rd_data[127 - 8*b -: 8];
            w++;
          end
          pipe = {pipe[0], rd_en};
        end
      end
    join
    for (int b = 0; b < words * 16; b++) begin
      logic [7:0] want = b < f.length ? f.bytes[b] : 8'h00;
      if (got[b] !== want) begin
        fail($sformatf("frame %0d byte %0d: got %02x expected %02x", received, b, got[b], want));
        break;
      end
    end
  endtask

  initial begin
    forever begin
      @(posedge core_clk);
      if (reader_on && desc_valid) consume_one();
    end
  end

  // ---------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------

  task automatic wait_drained(input int limit_us);
    int t = 0;
    while ((expected.size() != 0 || desc_valid) && t < limit_us * 90) begin
      @(posedge core_clk);
      t++;
    end
    if (expected.size() != 0) fail($sformatf("%0d frames never delivered", expected.size()));
  endtask

  int first_open_checked = 0;
  bit watch_hold = 0;
  bit watch_after = 0;
  int held_opens, held_releases, after_opens = 0, after_resets = 0;
  logic open_before = 0, frontend_before = 0;
  always @(posedge core_clk) begin
    if (watch_hold && open && !open_before) held_opens++;
    if (watch_after && open && !open_before) after_opens++;
    open_before = open;
  end
  always @(dut.frontend_rst) begin
    if (watch_hold && !dut.frontend_rst) held_releases++;
    if (watch_after && dut.frontend_rst && !frontend_before) after_resets++;
    frontend_before = dut.frontend_rst;
  end
  int burst_pops;
  int burst_gaps;
  int greedy_pops;
  always @(posedge core_clk) if (desc_valid && desc_ready) greedy_pops++;

  initial begin
    int quiet;
    int flushed_before;
    int lost_before;
    frame_t dense_frame;

    #100 rx_rst = 0;
    #50  core_rst = 0;
    wait (open);
    repeat (20) @(posedge core_clk);

    // Mixed traffic
    send_mix(300);
    wait_drained(100);
    $display("mix: sent %0d received %0d lost %0d", sent_frames, received, lost_total);
    if (lost_total != 0) fail("frames lost with the reader running");

    // Back-to-back frames with no preamble and one idle cycle
    for (int n = 0; n < 20; n++) send_frame(64, 0, 0, 0, 1);
    wait_drained(20);

    // Descriptor delay, frames far apart, the event FIFO pointers wrapping
    // several times
    delay_on = 1;
    for (int n = 0; n < 40; n++) begin
      send_frame($urandom_range(64, 100), 0, n % 5 == 4, 7, 12);
      wait_drained(5);
      repeat (20) @(posedge core_clk);
    end
    delay_on = 0;
    $display("descriptor delay: %0d to %0d core cycles after RX_DV low", delay_min, delay_max);
    if (delay_max > 12) fail("descriptor later than 12 core cycles after the frame");

    // Densest MAC output: one-byte and empty frames without preamble, one
    // idle cycle apart, read one descriptor a cycle
    reader_on = 0;
    repeat (10) @(posedge core_clk);
    event_peak = 0;
    burst_pops = 0;
    fork
      begin
        for (int n = 0; n < 400; n++) send_frame(n % 4 == 3 ? 0 : 1, 0, 0, 0, 1);
        for (int n = 0; n < 100; n++) send_frame(1, 0, 0, 0, 2);
      end
      begin
        @(negedge core_clk);
        desc_ready = 1;
        while (burst_pops < 500) begin
          if (desc_valid) begin
            dense_frame = expected.pop_front();
            if (desc.status != RX_RUNT || int'(desc.length) != dense_frame.length || desc.lost != 0)
              fail($sformatf("dense: got status %0d length %0d lost %0d, expected a runt of %0d",
                             desc.status, desc.length, desc.lost, dense_frame.length));
            burst_pops++;
          end
          @(negedge core_clk);
        end
        desc_ready = 0;
      end
    join
    $display("dense: %0d descriptors, event FIFO peak %0d of 16", burst_pops, event_peak);
    if (event_peak >= 16) fail("event FIFO full");
    reader_on = 1;

    // Descriptor FIFO overflow with the reader stopped
    reader_on = 0;
    repeat (10) @(posedge core_clk);
    lost_before = lost_total;
    for (int n = 0; n < 131; n++) send_frame(40, 0, 0, 7, 12);
    repeat (50) @(posedge core_clk);
    reader_on = 1;
    repeat (2000) @(posedge core_clk);
    send_frame(100, 0, 0, 7, 12);
    wait_drained(20);
    $display("descriptor overflow: lost %0d", lost_total - lost_before);
    // 128 descriptors in the RAM and two in the output stage
    if (lost_total - lost_before != 1) fail("expected 1 lost frame");

    // One descriptor a cycle with desc_ready held high
    reader_on = 0;
    repeat (10) @(posedge core_clk);
    for (int n = 0; n < 12; n++) send_frame(40, 0, 0, 7, 12);
    repeat (50) @(posedge core_clk);
    burst_pops = 0;
    burst_gaps = 0;
    @(negedge core_clk);
    desc_ready = 1;
    while (expected.size() != 0 && burst_pops + burst_gaps < 100) begin
      if (desc_valid) begin
        if (desc.status != RX_RUNT) fail("burst: descriptor is not a runt");
        void'(expected.pop_front());
        burst_pops++;
      end else begin
        burst_gaps++;
      end
      @(negedge core_clk);
    end
    desc_ready = 0;
    $display("burst: %0d descriptors in %0d cycles", burst_pops, burst_pops + burst_gaps);
    if (burst_pops != 12 || burst_gaps != 0) fail("burst: not one descriptor a cycle");

    // Read in the cycle right after the pop
    send_frame(64, 0, 0, 7, 12);
    do @(negedge core_clk); while (!desc_valid);
    if (desc.status != RX_GOOD) fail("read after pop: descriptor is not good");
    void'(expected.pop_front());
    desc_ready = 1;
    @(negedge core_clk);
    desc_ready = 0;
    rd_en = 1;
    repeat (4) @(negedge core_clk);
    rd_en = 0;
    repeat (2) @(negedge core_clk);
    if (dut.owed_words != 10'd0 || dut.popped_good)
      fail("reads in the cycles right after the pop were not taken");
    reader_on = 1;

    // Data FIFO overflow. Eight frames of 63 words fit in 512 words.
    reader_on = 0;
    repeat (10) @(posedge core_clk);
    lost_before = lost_total;
    for (int n = 0; n < 12; n++) send_frame(1000, n % 3 == 0, 0, 7, 12);
    repeat (50) @(posedge core_clk);
    reader_on = 1;
    repeat (2000) @(posedge core_clk);
    send_frame(100, 0, 0, 7, 12);
    wait_drained(20);
    $display("data overflow: lost %0d", lost_total - lost_before);
    if (lost_total - lost_before != 4) fail("expected 4 lost frames");

    // Soft reset in mid-traffic
    flushed_before = flushed;
    reset_loss = 1;
    reader_on = 0;
    fork
      send_mix(40);
      begin
        repeat (3000) @(posedge core_clk);
        soft_rst_req <= 1;
        @(posedge core_clk);
        soft_rst_req <= 0;
        wait (!open);
        wait (open);
        // First cycle after the reset ends
        if (desc_valid) fail("desc_valid in the first cycle after reset");
        first_open_checked = 1;
        reader_on = 1;
      end
    join
    repeat (200) @(posedge core_clk);
    // Frames flushed or cut by the reset are dropped from the expected list
    reader_on = 1;
    send_frame(200, 1, 0, 7, 12);
    wait_drained(50);
    reset_loss = 0;
    $display("soft reset: flushed %0d, vanished %0d, cut tails %0d",
             flushed - flushed_before, reset_vanished, reset_tails);
    if (flushed - flushed_before == 0) fail("soft reset flushed nothing");
    if (reset_vanished < flushed - flushed_before || reset_vanished > flushed - flushed_before + 2)
      fail("frames lost by the reset differ from the flushed count by more than two");

    // A held request keeps the port in reset, and it leaves reset once
    reader_on = 1;
    reset_loss = 1;
    held_opens = 0;
    held_releases = 0;
    fork
      send_mix(12);
      begin
        repeat (1500) @(posedge core_clk);
        soft_rst_req <= 1;
        wait (dut.frontend_rst);
        watch_hold = 1;
      end
    join
    repeat (3000) @(posedge core_clk);
    watch_hold = 0;
    watch_after = 1;
    soft_rst_req <= 0;
    @(negedge dut.frontend_rst);
    // A burst already under way at the release is a tail, so the frame
    // starts a byte time later. Verilator can resume this process in the
    // release's own time step and drive the next byte into the MAC's first
    // sample.
    @(posedge rx_clk);
    send_frame(150, 0, 0, 1, 12);
    repeat (3000) @(posedge core_clk);
    watch_after = 0;
    wait_drained(50);
    $display("held reset: %0d opens and %0d releases while held, %0d opens and %0d resets after",
             held_opens, held_releases, after_opens, after_resets);
    if (held_opens != 0 || held_releases != 0) fail("port left reset while its request was held");
    if (after_opens != 1 || after_resets != 0) fail("port did not open exactly once after the request");
    reset_loss = 0;

    // A reset waits while a popped frame is unread
    reader_on = 0;
    send_frame(300, 0, 0, 7, 12);
    do @(negedge core_clk); while (!desc_valid);
    desc_ready <= 1;
    @(posedge core_clk);
    desc_ready <= 0;
    void'(expected.pop_front());
    port_idle <= 0;
    soft_rst_req <= 1;
    @(posedge core_clk);
    soft_rst_req <= 0;
    repeat (100) @(posedge core_clk);
    if (dut.hold_frontend)
      fail("port reset went ahead with a frame unread");
    for (int w = 0; w < 19; w++) begin
      rd_en <= 1;
      @(posedge core_clk);
    end
    rd_en <= 0;
    repeat (20) @(posedge core_clk);
    if (dut.hold_frontend) fail("port reset went ahead while port_idle was low");
    port_idle <= 1;
    wait (!open && dut.hold_frontend);
    wait (open);

    // A reset while the consumer keeps desc_ready high. Only the pop in the
    // request's own cycle may go out, and the other five are flushed.
    for (int n = 0; n < 6; n++) send_frame(64, 0, 0, 7, 12);
    repeat (50) @(posedge core_clk);
    flushed_before = flushed;
    greedy_pops = 0;
    @(negedge core_clk);
    port_idle = 0;
    soft_rst_req = 1;
    desc_ready = 1;
    @(negedge core_clk);
    soft_rst_req = 0;
    repeat (100) @(negedge core_clk);
    desc_ready = 0;
    for (int w = 0; w < 4 * greedy_pops; w++) begin
      rd_en = 1;
      @(negedge core_clk);
    end
    rd_en = 0;
    port_idle = 1;
    quiet = 0;
    while (!open && quiet < 2000) begin
      @(negedge core_clk);
      quiet++;
    end
    repeat (6) void'(expected.pop_front());
    $display("greedy consumer: %0d popped from the request's cycle on, %0d flushed",
             greedy_pops, flushed - flushed_before);
    if (!open) fail("greedy consumer: port did not reopen");
    if (greedy_pops != 1) fail("greedy consumer: descriptor popped after the request's cycle");
    if (flushed - flushed_before != 5) fail("greedy consumer: expected 5 flushed");
    reader_on = 1;

    // Dead RXC: committed frames still come out, alive drops, and a reset
    // finishes on the core side with the port held closed
    reader_on = 0;
    send_frame(500, 0, 0, 7, 12);
    send_frame(80, 1, 0, 7, 12);
    repeat (10) @(posedge rx_clk);
    rx_clock_on = 0;
    quiet = 0;
    while (alive && quiet < 1000) begin
      @(posedge core_clk);
      quiet++;
    end
    $display("dead clock: alive dropped after %0d core cycles", quiet);
    if (quiet < 250 || quiet > 270) fail("alive did not drop after about 256 cycles");
    reader_on = 1;
    wait_drained(20);
    flushed_before = flushed;
    soft_rst_req <= 1;
    @(posedge core_clk);
    soft_rst_req <= 0;
    repeat (200) @(posedge core_clk);
    if (dut.hold_frontend || dut.hold_pointers || dut.open)
      fail("reset with a dead clock did not finish on the core side");
    if (open) fail("port open with a dead clock");
    rx_clock_on = 1;
    wait (open);
    if (!alive) begin
      repeat (10) @(posedge core_clk);
      if (!alive) fail("alive did not return");
    end
    send_frame(70, 0, 0, 7, 12);
    wait_drained(20);

    // Pin reset of this domain alone
    reset_loss = 1;
    fork
      send_mix(10);
      begin
        repeat (2000) @(posedge core_clk);
        @(posedge rx_clk);
        rx_rst <= 1;
        repeat (20) @(posedge rx_clk);
        rx_rst <= 0;
      end
    join
    send_frame(90, 0, 0, 7, 12);
    wait_drained(50);
    reset_loss = 0;

    $display("total: sent %0d, received %0d, lost %0d, flushed %0d", sent_frames, received, lost_total, flushed);
    if (!first_open_checked) fail("first cycle after reset not checked");
    if (errors == 0) $display("PASS tb_rx_port");
    else             $display("FAIL tb_rx_port with %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL tb_rx_port: time-out");
    $finish;
  end

endmodule
