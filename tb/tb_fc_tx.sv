// Flow-control transmitter of the far end
`timescale 1ps/1fs

module tb_fc_tx (
  input  logic [31:0] xoff,
  input  logic        far_lock,
  input  logic        stop,
  input  int          ppm_milli,
  input  int          corrupt_total,
  output wire         fc_clk,
  output logic [1:0]  fc_d
);

  localparam real NOMINAL = 6666.667;

  string       dir;
  int          log_file;
  real         period;
  int          corrupted;
  int          last_ppm;
  logic [31:0] last_xoff;
  logic        last_far_lock;
  logic        first_word;
  logic        word_good;
  real         word_start;
  longint      words;

  // Far end's lane test. The word on the line is finished first, then both
  // lanes send PRBS-31 from their seeds until the mode is left, and the next
  // word starts on the following cycle.
  logic        pattern_on = 1'b0;
  logic [30:0] pattern_state [2];
  logic [1:0]  inject_pending = '0;

  // Flow-control reset as tb_reset_probe sees it in the design. With
  // +align_fc a release cuts the word on the line and a fresh word starts on
  // the first fc_clk edge after it. The fifth word from there is sent bad, so
  // FC_BAD_WORDS only counts it if the first word was taken.
  localparam int PROBE_WORD = 4;

  logic        fc_reset = 1'b0;
  logic        aligning;
  int          align_file;
  logic        reset_now;
  logic        released;
  real         last_rise;
  real         release_rise;
  int          since_release;

  function automatic logic [15:0] crc16(input logic [47:0] data);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 47; i >= 0; i--) begin
      if (crc[15] ^ data[i])
        crc = {crc[14:0], 1'b0} ^ 16'h1021;
      else
        crc = {crc[14:0], 1'b0};
    end
    return crc;
  endfunction

  // Data is launched a quarter period ahead of each clock edge at the pins.
  // fc_clk is the clock at the capture cells, later by its pin-to-DCC path
  // (0.25 ns) and the assumed global insertion (1.0 ns), which the data's 50
  // taps make up for, so both edges sample in the middle of the bit. The
  // delay is inertial, which passes every half period down to 1.25 ns.
  localparam real INSERTION = 1250.0;

  logic pin_clk;

  assign #(INSERTION) fc_clk = pin_clk;

  task automatic send_cycle(input logic [3:0] bits);
    fc_d = {bits[1], bits[3]};
    #(period / 4.0) pin_clk = 1'b1;
    last_rise = $realtime + INSERTION;
    #(period / 4.0);

    // Reset as this edge left it
    released = reset_now && !fc_reset;
    if (released)
      release_rise = last_rise;
    reset_now = fc_reset;

    fc_d = {bits[0], bits[2]};
    #(period / 4.0) pin_clk = 1'b0;
    #(period / 4.0);
  endtask

  // Slip of the word phase. The filler cycles go out after the word on the
  // line, so every later word starts that many cycles later, and fc_slip.log
  // gets the start and end of the filler.
  int slip_pending = 0;
  int slip_file = 0;

  task automatic slip(input int cycles);
    slip_pending = cycles;
  endtask

  task automatic send_filler();
    real start;
    if (slip_file == 0)
      slip_file = $fopen($sformatf("%s/fc_slip.log", dir), "w");
    start = $realtime;
    for (int k = 0; k < slip_pending; k++)
      send_cycle(4'b0000);
    $fwrite(slip_file, "S %0.3f %0.3f %0d\n", start, $realtime, slip_pending);
    $fflush(slip_file);
    slip_pending = 0;
  endtask

  task automatic lane_test(input logic on);
    pattern_on = on;
  endtask

  task automatic inject(input int lane);
    if (pattern_on)
      inject_pending[lane] = 1'b1;
  endtask

  function automatic logic pattern_bit(input int lane);
    logic bit_out;
    bit_out = pattern_state[lane][30] ^ pattern_state[lane][27];
    pattern_state[lane] = {pattern_state[lane][29:0], bit_out};
    return bit_out;
  endfunction

  // Lane 0 rising and falling, then lane 1, in the order send_cycle takes them
  task automatic send_pattern();
    logic [3:0] bits;
    pattern_state[0] = 31'h7FFFFFFF;
    pattern_state[1] = 31'h7FFFFFFE;
    $fwrite(log_file, "T %0.3f 1\n", $realtime);
    while (pattern_on) begin
      for (int lane = 0; lane < 2; lane++) begin
        bits[3 - 2 * lane] = pattern_bit(lane);
        bits[2 - 2 * lane] = pattern_bit(lane);
        if (inject_pending[lane]) begin
          bits[3 - 2 * lane] = ~bits[3 - 2 * lane];
          inject_pending[lane] = 1'b0;
          $fwrite(log_file, "I %0.3f %0d\n", $realtime, lane);
        end
      end
      send_cycle(bits);
    end
    inject_pending = '0;
    $fwrite(log_file, "T %0.3f 0\n", $realtime);
  endtask

  initial begin
    logic [63:0] word;
    logic        cut;

    if (!$value$plusargs("dir=%s", dir))
      dir = ".";
    log_file = $fopen($sformatf("%s/fc.log", dir), "w");
    pin_clk = 1'b0;
    fc_d = 2'b00;
    corrupted = 0;
    last_ppm = 0;
    first_word = 1'b1;
    words = 0;
    period = NOMINAL;
    reset_now = 1'b0;
    released = 1'b0;
    since_release = -1;
    aligning = $test$plusargs("align_fc");
    if (aligning)
      align_file = $fopen($sformatf("%s/fc.align", dir), "w");

    forever begin
      if (pattern_on)
        send_pattern();

      if (ppm_milli != last_ppm || first_word) begin
        last_ppm = ppm_milli;
        period = NOMINAL * (1.0 + ppm_milli * 1.0e-9);
        $fwrite(log_file, "P %0.3f %0d\n", $realtime, ppm_milli);
      end

      word[63:52] = 12'hE4B;
      word[51]    = far_lock;
      word[50:48] = 3'b000;
      word[47:16] = xoff;
      word[15:0]  = crc16(word[63:16]);

      if (first_word || xoff != last_xoff)
        $fwrite(log_file, "X %0.3f %08h\n", $realtime, xoff);
      if (first_word || far_lock != last_far_lock)
        $fwrite(log_file, "F %0.3f %0d\n", $realtime, far_lock);
      last_xoff = xoff;
      last_far_lock = far_lock;
      first_word = 1'b0;

      word_good = 1'b1;
      // A corrupted word carries the opposite far_lock and XOFF bits under a
      // CRC that fails, so a receiver that used a bad word's fields would
      // show it.
      if (corrupted < corrupt_total) begin
        corrupted++;
        word[51]    = ~word[51];
        word[47:16] = ~word[47:16];
        word[15:0]  = ~crc16(word[63:16]);
        word_good = 1'b0;
        $fwrite(log_file, "E %0.3f\n", $realtime);
      end
      if (since_release == PROBE_WORD) begin
        word[0] = ~word[0];
        word_good = 1'b0;
        $fwrite(log_file, "E %0.3f\n", $realtime);
        $fwrite(align_file, "C %0.3f\n", $realtime);
      end
      if (since_release >= 0 && since_release <= PROBE_WORD)
        since_release++;
      word_start = $realtime;

      // Lane 0 takes bits 63-4j and 62-4j, lane 1 bits 61-4j and 60-4j
      cut = 1'b0;
      for (int j = 0; j < 16 && !cut; j++) begin
        send_cycle(word[63 - 4 * j -: 4]);
        if (j == 0 && since_release == 1)
          $fwrite(align_file, "A %0.3f %0.3f\n", release_rise, last_rise);

        // A release ends the word here, and the next word is the aligned one
        if (aligning && released) begin
          cut = 1'b1;
          word_good = 1'b0;
          since_release = 0;
        end

        if (stop) begin
          $fwrite(log_file, "K %0.3f 0\n", $realtime);
          $fflush(log_file);
          wait (!stop);
          $fwrite(log_file, "K %0.3f 1\n", $realtime);
        end
      end
      words++;

      // Every word with its span at the pins, for the relink and skid checks
      $fwrite(log_file, "W %0.3f %0.3f %0d %0d %08h\n", word_start, $realtime, word_good,
              word[51], word[47:16]);
      if (slip_pending > 0)
        send_filler();
    end
  end

  final begin
    $fwrite(log_file, "N %0d\n", words);
    $fclose(log_file);
    if (slip_file != 0) begin
      $fwrite(slip_file, "N\n");
      $fclose(slip_file);
    end
  end

endmodule
