// Bench for hs_rx_port: frames on the wire when the port leaves reset
`timescale 1ns/1ps

module tb_rx_reopen;
  import hs_pkg::*;

  logic rx_clk = 0;
  logic core_clk = 0;

  always #4.0    rx_clk = ~rx_clk;
  always #5.5555 core_clk = ~core_clk;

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

  hs_rx_port #(.PORT(4)) dut (.*);

  always @(posedge core_clk) now_ts <= now_ts + 16'd1;

  int errors = 0;
  task automatic fail(string text);
    errors++;
    $display("ERROR %0t: %s", $time, text);
  endtask

  // ---------------------------------------------------------------------
  // Line
  // ---------------------------------------------------------------------

  typedef logic [7:0] bytes_t [$];

  function automatic logic [31:0] crc32(bytes_t data);
    logic [31:0] crc = 32'hFFFFFFFF;
    foreach (data[n])
      for (int i = 0; i < 8; i++)
        crc = (crc[0] ^ data[n][i]) ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    return ~crc;
  endfunction

  // A frame with a good FCS, untagged, its first byte never 0x55 or 0xD5
  function automatic bytes_t good_frame(int length);
    bytes_t body;
    logic [31:0] fcs;
    for (int i = 0; i < length - 4; i++)
      body.push_back(8'($urandom));
    body[0] = 8'h02;
    body[12] = 8'h08;
    fcs = crc32(body);
    for (int i = 0; i < 4; i++)
      body.push_back(fcs[8*i +: 8]);
    return body;
  endfunction

  // One byte time, driven just after an edge so that the next edge samples it
  task automatic drive(input logic dv, input logic [7:0] data);
    @(posedge rx_clk);
    #0.1;
    rx_rise = {dv, data[3:0]};
    rx_fall = {dv, data[7:4]};
  endtask

  task automatic send_frame(bytes_t frame);
    repeat (7) drive(1, 8'h55);
    drive(1, 8'hD5);
    foreach (frame[i]) drive(1, frame[i]);
    repeat (12) drive(0, 8'h00);
  endtask

  // ---------------------------------------------------------------------
  // Core side: every descriptor is popped, and good frames are read
  // ---------------------------------------------------------------------

  rx_desc_t seen [$];
  bytes_t   seen_data [$];

  initial forever begin
    @(negedge core_clk);
    if (desc_valid) begin
      rx_desc_t d;
      bytes_t got;
      int words;
      d = desc;
      got.delete();
      desc_ready = 1;
      @(negedge core_clk);
      desc_ready = 0;
      if (d.status == RX_GOOD) begin
        words = (int'(d.length) + 15) / 16;
        for (int t = 0; t <= words; t++) begin
          rd_en = t < words;
          @(posedge core_clk);
          #0.1;
          if (t >= 1)
            for (int b = 0; b < 16; b++)
              if (16 * (t - 1) + b < int'(d.length))
                got.push_back(rd_data[127 - 8*b -: 8]);
          @(negedge core_clk);
        end
        rd_en = 0;
      end
      seen.push_back(d);
      seen_data.push_back(got);
    end
  end

  // ---------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------

  // The MAC's first sample out of reset, taken one edge after the release
  // edge, so that across_reset can show that it placed its byte there
  logic [8:0] first_sample = '0;
  bit         reset_seen = 0;
  int         since_release = 0;

  always @(posedge rx_clk) begin
    #0.1;
    if (dut.frontend_rst) begin
      reset_seen = 1;
      since_release = 0;
    end else if (reset_seen) begin
      since_release++;
      if (since_release == 2) begin
        first_sample = {dut.mac.data_valid, dut.mac.data_byte};
        reset_seen = 0;
      end
    end
  end

  typedef enum { CORE, PORT, PIN } reset_kind_e;

  task automatic pulse_reset(reset_kind_e kind);
    case (kind)
      CORE: begin
        @(negedge core_clk);
        core_rst = 1;
        repeat (4) @(negedge core_clk);
        core_rst = 0;
      end
      PORT: begin
        @(negedge core_clk);
        soft_rst_req = 1;
        @(negedge core_clk);
        soft_rst_req = 0;
      end
      PIN: begin
        @(negedge rx_clk);
        rx_rst = 1;
        repeat (50) @(negedge rx_clk);
        rx_rst = 0;
      end
    endcase
  endtask

  // A frame starts, the reset hits it, and the line keeps RX_DV high with
  // frame bytes until the MAC leaves reset. The first sample that the MAC
  // takes out of reset is tail[0]. With busy = 0 the line is idle from before
  // the reset instead, and tail is what follows it.
  task automatic across_reset(reset_kind_e kind, bit busy, bytes_t tail, bit tail_dv []);
    bit in_reset = 0;
    bit released = 0;
    int count = 0;

    if (busy) begin
      repeat (7) drive(1, 8'h55);
      drive(1, 8'hD5);
    end
    fork
      begin
        repeat (20) @(posedge rx_clk);
        pulse_reset(kind);
      end
      while (!released) begin
        @(posedge rx_clk);
        #0.1;
        released = in_reset && !dut.frontend_rst;
        in_reset = in_reset || dut.frontend_rst;
        if (!released) begin
          rx_rise = {busy, 4'(count)};
          rx_fall = {busy, 4'(count >> 4) ^ 4'hA};
          count++;
        end
      end
    join
    rx_rise = {tail_dv[0], tail[0][3:0]};
    rx_fall = {tail_dv[0], tail[0][7:4]};
    for (int i = 1; i < tail.size(); i++)
      drive(tail_dv[i], tail[i]);
    repeat (12) drive(0, 8'h00);
    if (first_sample !== {tail_dv[0], tail[0]})
      fail($sformatf("MAC's first sample out of reset is %b %02x, not %b %02x",
                     first_sample[8], first_sample[7:0], tail_dv[0], tail[0]));
  endtask

  // ---------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------

  string kind_name [3] = '{"core reset", "port reset", "pin reset"};

  function automatic string describe(rx_desc_t d);
    case (d.status)
      RX_GOOD:     return $sformatf("good %0d", d.length);
      RX_FCS_ERR:  return $sformatf("FCS error %0d", d.length);
      RX_RUNT:     return $sformatf("runt %0d", d.length);
      RX_OVERSIZE: return $sformatf("oversize %0d", d.length);
      RX_CODE_ERR: return $sformatf("code error %0d", d.length);
      default:     return $sformatf("status %0d length %0d", d.status, d.length);
    endcase
  endfunction

  int cases_run = 0;

  // lead is what the MAC samples first out of reset, followed by a good frame
  // of frame_length bytes (none for 0) and filler random bytes. With busy
  // clear the line is idle across the reset and lead starts with an idle
  // byte time.
  task automatic run_case(reset_kind_e kind, string name, bit busy, bytes_t lead,
                          int frame_length, int filler);
    bytes_t tail;
    bit     tail_dv [];
    bytes_t frame;
    bytes_t check;
    string  text;

    wait (open);
    repeat (20) @(posedge core_clk);
    seen.delete();
    seen_data.delete();

    tail = lead;
    if (frame_length > 0) begin
      frame = good_frame(frame_length);
      tail = {tail, frame};
    end
    for (int i = 0; i < filler; i++)
      tail.push_back(8'($urandom_range(255)));
    tail_dv = new[tail.size()];
    foreach (tail_dv[i]) tail_dv[i] = 1;
    if (!busy) tail_dv[0] = 0;

    across_reset(kind, busy, tail, tail_dv);
    wait (open);
    check = good_frame(70 + cases_run);
    send_frame(check);
    repeat (60) @(posedge core_clk);

    text = "";
    foreach (seen[i]) text = {text, i == 0 ? "" : ", ", describe(seen[i])};
    $display("%s, %s: %s", kind_name[kind], name, text);

    // On a busy line the burst is one code error of length 0. On an idle
    // line the frame behind the idle byte is delivered.
    if (seen.size() != 2) begin
      fail($sformatf("%s, %s: %0d descriptors, expected 2", kind_name[kind], name, seen.size()));
    end else begin
      if (!busy) begin
        if (seen[0].status != RX_GOOD || int'(seen[0].length) != frame.size() ||
            seen_data[0] != frame)
          fail($sformatf("%s, %s: frame after the idle line not delivered intact",
                         kind_name[kind], name));
      end else if (seen[0].status != RX_CODE_ERR || seen[0].length != 0) begin
        fail($sformatf("%s, %s: tail gave %s, expected one code error of length 0",
                       kind_name[kind], name, describe(seen[0])));
      end
      if (seen[1].status != RX_GOOD || seen_data[1] != check)
        fail($sformatf("%s, %s: next frame not delivered intact", kind_name[kind], name));
    end
    if (seen.size() > 0 && seen[0].lost != 0)
      fail($sformatf("%s, %s: lost count %0d", kind_name[kind], name, seen[0].lost));
    cases_run++;
  endtask

  function automatic bytes_t repeated(logic [7:0] value, int count);
    bytes_t run;
    for (int i = 0; i < count; i++) run.push_back(value);
    return run;
  endfunction

  initial begin
    reset_kind_e kind;

    #100 rx_rst = 0;
    #50  core_rst = 0;

    for (int k = 0; k < 3; k++) begin
      kind = reset_kind_e'(k);

      // Tails that cannot be taken for a frame start
      run_case(kind, "tail from a frame byte", 1, '{8'h3C}, 0, 90);

      // Tails that look like a frame start
      run_case(kind, "0xD5 then 30 bytes", 1, '{8'hD5}, 0, 30);
      run_case(kind, "0xD5 then 100 bytes", 1, '{8'hD5}, 0, 100);
      run_case(kind, "0xD5 then a good 72-byte frame", 1, '{8'hD5}, 72, 0);
      run_case(kind, "0x55 0xD5 then a good 64-byte frame", 1, '{8'h55, 8'hD5}, 64, 0);
      run_case(kind, "40 x 0x55, 0xD5, then a good 80-byte frame", 1,
               {repeated(8'h55, 40), 8'hD5}, 80, 0);

      // Idle line at the release: the next frame is taken, with a preamble
      // or with a bare SFD
      run_case(kind, "idle, preamble, SFD, 66-byte frame", 0, {8'h00, repeated(8'h55, 7), 8'hD5}, 66, 0);
      run_case(kind, "idle, SFD, 65-byte frame", 0, '{8'h00, 8'hD5}, 65, 0);
    end

    $display("cases %0d, errors %0d", cases_run, errors);
    if (errors == 0) $display("PASS tb_rx_reopen");
    else             $display("FAIL tb_rx_reopen with %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL tb_rx_reopen: time-out");
    $finish;
  end

endmodule
