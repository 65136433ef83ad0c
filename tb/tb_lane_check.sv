// Far end's lane check, a PRBS-31 checker on every lane, fed bit by bit through take()
`timescale 1ps/1fs

module tb_lane_check #(
  parameter int    LANES = 17,
  parameter string LOG   = "lanes.log"
);

  localparam int SEED        = 0;
  localparam int VERIFY      = 1;
  localparam int LOCKED      = 2;
  localparam int SEED_BITS   = 32;
  localparam int VERIFY_BITS = 64;
  localparam int WINDOW_BITS = 32;
  localparam int LOSS_ERRORS = 8;

  string       dir;
  int          log_file;
  logic        active;
  int          position;
  longint      windows;
  logic [30:0] register [LANES];
  int          state [LANES];
  int          count [LANES];
  logic        window_locked [LANES];
  int          window_errors [LANES];
  real         first_error [LANES];
  longint      bits [LANES];
  longint      errors [LANES];

  initial begin
    if (!$value$plusargs("dir=%s", dir))
      dir = ".";
    log_file = $fopen($sformatf("%s/%s", dir, LOG), "w");
    active = 1'b0;
    position = 0;
    windows = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      bits[lane] = 0;
      errors[lane] = 0;
      reseed(lane);
    end
  end

  // Mode changes. Starting sends every checker back to SEED, and the counts
  // run on from where the last check left them.
  task automatic start();
    for (int lane = 0; lane < LANES; lane++)
      reseed(lane);
    position = 0;
    active = 1'b1;
    $fwrite(log_file, "C %0.3f 1\n", $realtime);
  endtask

  task automatic stop();
    active = 1'b0;
    for (int lane = 0; lane < LANES; lane++)
      $fwrite(log_file, "S %0.3f %0d %0d %0d %0d\n", $realtime, lane, bits[lane], errors[lane],
              state[lane] == LOCKED);
    $fwrite(log_file, "C %0.3f 0\n", $realtime);
    $fflush(log_file);
  endtask

  // Start of the first slot that was not a slot, from the owner
  task automatic note_pattern(input real start_time);
    $fwrite(log_file, "P %0.3f\n", start_time);
  endtask

  // LANE_TEST as the design's transmit block holds it, from tb_top
  task automatic note_test(input logic on);
    $fwrite(log_file, "K %0.3f %0d\n", $realtime, on);
  endtask

  task automatic reseed(input int lane);
    state[lane] = SEED;
    register[lane] = '0;
    count[lane] = 0;
  endtask

  // The windows of all lanes share one grid from the start of the check. A
  // window counts only if it started locked, the losing one included.
  task automatic end_window();
    windows++;
    for (int lane = 0; lane < LANES; lane++)
      if (window_locked[lane]) begin
        bits[lane] += WINDOW_BITS;
        errors[lane] += window_errors[lane];
        if (window_errors[lane] > 0)
          $fwrite(log_file, "E %0.3f %0d %0d %0.3f\n", $realtime, lane, window_errors[lane],
                  first_error[lane]);
        if (window_errors[lane] >= LOSS_ERRORS && state[lane] == LOCKED) begin
          reseed(lane);
          $fwrite(log_file, "U %0.3f %0d\n", $realtime, lane);
        end
      end
  endtask

  task automatic take(input logic [LANES-1:0] sample);
    logic predicted;

    if (!active)
      return;

    if (position == 0)
      for (int lane = 0; lane < LANES; lane++) begin
        window_locked[lane] = state[lane] == LOCKED;
        window_errors[lane] = 0;
      end

    for (int lane = 0; lane < LANES; lane++)
      if (state[lane] == SEED) begin
        register[lane] = {register[lane][29:0], sample[lane]};
        count[lane]++;
        if (count[lane] == SEED_BITS) begin
          count[lane] = 0;
          if (register[lane] != '0)
            state[lane] = VERIFY;
        end
      end else begin
        predicted = register[lane][30] ^ register[lane][27];
        register[lane] = {register[lane][29:0], predicted};
        if (predicted != sample[lane]) begin
          if (window_errors[lane] == 0)
            first_error[lane] = $realtime;
          window_errors[lane]++;
          if (state[lane] == VERIFY)
            reseed(lane);
        end else if (state[lane] == VERIFY) begin
          count[lane]++;
          if (count[lane] == VERIFY_BITS) begin
            state[lane] = LOCKED;
            $fwrite(log_file, "L %0.3f %0d\n", $realtime, lane);
          end
        end
      end

    position = (position + 1) % WINDOW_BITS;
    if (position == 0)
      end_window();
  endtask

  final begin
    $fwrite(log_file, "N %0d\n", windows);
    $fclose(log_file);
  end

endmodule
