// RGMII PHY receive side for one port
`timescale 1ps/1fs

module tb_rgmii_phy #(
  parameter int PORT = 0
) (
  input  logic       start,
  input  logic       stop,
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd,
  output logic       done
);

  localparam real NOMINAL     = 8000.0;
  localparam real PPM_LIMIT   = 95.0;

  // Without port<n>_timing.txt the data changes at once and RXC follows 2.0 ns
  // later at the receiver, which stands for a PHY's internal clock delay
  localparam real CLOCK_DELAY = 2000.0;

  // With port<n>_timing.txt (tb/rgmii_timing.py), in ps: the window in which the
  // PHY holds its data stable around its RXC edge, the RXC delay from the pin
  // to the capture cells, and how much later RXC reaches the pin than the
  // data. rxc is the clock at the capture cells. A data line that changes is
  // toggled through the unstable part of the bit at most 500 ps apart, so a
  // capture edge anywhere in it sees a change within its setup and hold.
  localparam real TOGGLE_LIMIT = 500.0;

  logic timed;
  real  window_start;
  real  window_end;
  real  insertion;
  real  board_skew;
  real  clock_delay;
  real  unstable;
  real  pin_fall;
  int   timing_file;

  // Edges on their way to the capture cells, at most two at a time
  real  edge_due [0:3];
  logic edge_level [0:3];
  int   edge_head = 0;
  int   edge_tail = 0;
  event edge_queued;

  string dir;
  int    stim;
  int    log_file;
  real   ppm;
  real   ppm_step;
  int    drift_cycles;
  int    cycle_count;
  real   period;
  logic  stopped;

  // Port reset and its SOFT_RESET bit as tb_reset_probe sees them in the
  // design. With +align_rx=<n> a frame that would start while the port is in
  // reset, or held by its bit, waits for a release with the bit clear and
  // begins on the first RXC edge after it.
  logic  port_reset = 1'b0;
  logic  port_hold = 1'b0;
  logic  aligning;
  int    align_file;
  logic  reset_now;
  logic  reset_seen;
  logic  released;
  real   last_rise;
  real   release_rise;

  // Tail pattern for a reopen inside a frame (port<n>_tail.txt). Data bytes
  // sent while the port is in reset are replaced by tail_fill, and with
  // tail_sfd the first byte after the release becomes 0xD5. The capture
  // registers keep the MAC two RXC edges behind the pins, so the first byte it
  // takes after its reset is always a replaced one.
  logic       tail_mode;
  logic [7:0] tail_fill;
  int         tail_sfd;
  int         tail_file;
  int         tail_log;

  // One nibble: its edge queued for the capture cells, then the data
  task automatic launch(input logic level, input logic [4:0] value);
    logic [4:0] changed;
    int         toggles;
    edge_due[edge_tail % 4] = $realtime + clock_delay;
    edge_level[edge_tail % 4] = level;
    edge_tail++;
    -> edge_queued;

    changed = value ^ {rx_ctl, rxd};
    toggles = 2 * $rtoi((unstable + 2.0 * TOGGLE_LIMIT - 1.0) / (2.0 * TOGGLE_LIMIT));
    if (!timed || changed == '0 || toggles == 0)
      {rx_ctl, rxd} = value;
    else
      for (int step = 0; step <= toggles; step++) begin
        if (step > 0)
          #(unstable / toggles);
        {rx_ctl, rxd} = {rx_ctl, rxd} ^ changed;
      end
  endtask

  // Waits on an event while the queue is empty, as the delay cell models do
  always begin
    if (edge_head == edge_tail)
      @(edge_queued);
    while (edge_head != edge_tail) begin
      if (edge_due[edge_head % 4] > $realtime)
        #(edge_due[edge_head % 4] - $realtime);
      rxc = edge_level[edge_head % 4];
      if (rxc)
        last_rise = $realtime;
      edge_head++;
    end
  end

  // Reset as the last rising edge left it
  task automatic sample_reset();
    released = reset_now && !port_reset && !port_hold;
    if (released)
      release_rise = last_rise;
    reset_now = port_reset;
    reset_seen = reset_seen || port_reset || port_hold;
  endtask

  // One byte time, both nibbles. The reset is sampled after the byte's
  // rising edge has reached the cells and before the next one does.
  task automatic send_byte(input logic dv, input logic er, input logic [7:0] data);
    real start;
    start = $realtime;
    launch(1'b1, {dv, data[3:0]});
    #(start + period / 2.0 - $realtime);
    if (clock_delay < period / 2.0)
      sample_reset();

    launch(1'b0, {dv ^ er, data[7:4]});
    pin_fall = start + period / 2.0 + clock_delay - insertion;
    #(start + period - $realtime);
    if (clock_delay >= period / 2.0)
      sample_reset();

    // Slow drift, reversed at the limits
    cycle_count++;
    if (drift_cycles > 0 && cycle_count % drift_cycles == 0) begin
      if (ppm + ppm_step > PPM_LIMIT || ppm + ppm_step < -PPM_LIMIT)
        ppm_step = -ppm_step;
      ppm = ppm + ppm_step;
      period = NOMINAL * (1.0 + ppm * 1.0e-6);
      set_delays();
    end

    // Dead PHY holds its pins where they are
    if (stop && !stopped) begin
      stopped = 1'b1;
      $fwrite(log_file, "S %0.3f\n", $realtime);
      $fflush(log_file);
      wait (!stop);
      stopped = 1'b0;
      $fwrite(log_file, "R %0.3f\n", $realtime);
    end
  endtask

  // Launch to capture edge, and the unstable part of each bit, from the
  // window at the pins. The stable window then ends where the next nibble's
  // launch begins, whatever the period.
  task automatic set_delays();
    if (timed) begin
      clock_delay = period / 2.0 - window_end + board_skew + insertion;
      unstable = period / 2.0 - (window_end - window_start);
    end else begin
      clock_delay = CLOCK_DELAY;
      unstable = 0.0;
    end
    if (clock_delay <= 0.0 || clock_delay >= period || unstable < 0.0) begin
      $display("ERROR port %0d: timing %0.1f %0.1f %0.1f %0.1f gives a clock delay of %0.1f ps",
               PORT, window_start, window_end, insertion, board_skew, clock_delay);
      $fatal(1);
    end
  endtask

  task automatic idle(input int count);
    for (int i = 0; i < count; i++)
      send_byte(1'b0, 1'b0, 8'h00);
  endtask

  initial begin
    int chosen;
    int figures [4];

    rxc = 1'b0;
    rx_ctl = 1'b0;
    rxd = 4'h0;
    done = 1'b0;
    stopped = 1'b0;
    cycle_count = 0;
    reset_now = 1'b0;
    reset_seen = 1'b0;
    released = 1'b0;
    aligning = $value$plusargs("align_rx=%d", chosen) && chosen == PORT;

    if (!$value$plusargs("dir=%s", dir))
      dir = ".";
    stim = $fopen($sformatf("%s/port%0d.stim", dir, PORT), "r");
    log_file = $fopen($sformatf("%s/port%0d.log", dir, PORT), "w");
    if (stim == 0) begin
      $display("ERROR port %0d: no stimulus file in %s", PORT, dir);
      $fatal(1);
    end
    if (aligning)
      align_file = $fopen($sformatf("%s/port%0d.align", dir, PORT), "w");

    timed = 1'b0;
    insertion = 0.0;
    timing_file = $fopen($sformatf("%s/port%0d_timing.txt", dir, PORT), "r");
    if (timing_file != 0) begin
      if ($fscanf(timing_file, "%d %d %d %d", figures[0], figures[1], figures[2],
                  figures[3]) != 4) begin
        $display("ERROR port %0d: bad timing file", PORT);
        $fatal(1);
      end
      window_start = figures[0];
      window_end = figures[1];
      insertion = figures[2];
      board_skew = figures[3];
      timed = 1'b1;
    end

    tail_mode = 1'b0;
    tail_file = $fopen($sformatf("%s/port%0d_tail.txt", dir, PORT), "r");
    if (tail_file != 0) begin
      if ($fscanf(tail_file, "%h %d", tail_fill, tail_sfd) != 2) begin
        $display("ERROR port %0d: bad tail pattern file", PORT);
        $fatal(1);
      end
      tail_mode = 1'b1;
      tail_log = $fopen($sformatf("%s/port%0d_tail.log", dir, PORT), "w");
    end

    // An absent PHY never starts its clock and sends nothing
    if ($value$plusargs("phy_absent=%d", chosen) && chosen == PORT) begin
      $fwrite(log_file, "D %0.3f\n", $realtime);
      $fflush(log_file);
      done = 1'b1;
    end else
      run();
  end

  // Hold a frame for the port's release. A release that has already passed
  // cannot be met, and is logged as missed.
  task automatic wait_release(input int id, output logic aligned);
    released = 1'b0;
    while (!released && (reset_now || port_hold))
      send_byte(1'b0, 1'b0, 8'h00);
    reset_seen = 1'b0;
    aligned = released;
    if (!aligned)
      $fwrite(align_file, "M %0d %0.3f\n", id, $realtime);
  endtask

  task automatic run();
    int id;
    int gap;
    int length;
    int error_at;
    int ppm_milli;
    int step_milli;
    logic [7:0] frame [];
    logic [7:0] value;
    real first_time;
    logic aligned;
    int filled_from;
    int release_at;
    int sfd_at;

    // Clock offset and drift
    if ($fscanf(stim, "%d %d %d", ppm_milli, step_milli, drift_cycles) != 3) begin
      $display("ERROR port %0d: bad stimulus header", PORT);
      $fatal(1);
    end
    ppm = ppm_milli / 1000.0;
    ppm_step = step_milli / 1000.0;
    period = NOMINAL * (1.0 + ppm * 1.0e-6);
    set_delays();

    // Clock runs from time zero, frames wait for start
    while (start !== 1'b1)
      send_byte(1'b0, 1'b0, 8'h00);
    reset_seen = 1'b0;

    while ($fscanf(stim, "%d %d %d %d", id, gap, length, error_at) == 4) begin
      frame = new[length];
      for (int i = 0; i < length; i++) begin
        if ($fscanf(stim, "%h", value) != 1) begin
          $display("ERROR port %0d: frame %0d is short", PORT, id);
          $fatal(1);
        end
        frame[i] = value;
      end

      idle(gap);
      aligned = 1'b0;
      if (aligning && reset_seen)
        wait_release(id, aligned);
      for (int i = 0; i < 7; i++) begin
        send_byte(1'b1, 1'b0, 8'h55);
        if (i == 0 && aligned) begin
          $fwrite(align_file, "A %0d %0.3f %0.3f\n", id, release_rise, last_rise);
          $fflush(align_file);
        end
      end
      send_byte(1'b1, 1'b0, 8'hD5);
      first_time = $realtime + clock_delay - insertion;
      filled_from = -1;
      release_at = -1;
      sfd_at = -1;
      for (int i = 0; i < length; i++) begin
        value = frame[i];

        // Tail pattern around a release
        if (tail_mode && port_reset) begin
          value = tail_fill;
          if (filled_from < 0)
            filled_from = i;
        end else if (tail_mode && tail_sfd != 0 && release_at >= 0 && sfd_at < 0) begin
          value = 8'hD5;
          sfd_at = i;
        end

        send_byte(1'b1, i == error_at, value);
        if (tail_mode && released && filled_from >= 0 && release_at < 0)
          release_at = i;
      end
      $fwrite(log_file, "F %0d %0.3f %0.3f\n", id, first_time, pin_fall);
      if (filled_from >= 0) begin
        $fwrite(tail_log, "T %0d %0d %0d %0d %02h\n", id, filled_from, release_at, sfd_at,
                tail_fill);
        $fflush(tail_log);
      end
    end

    $fwrite(log_file, "D %0.3f\n", $realtime);
    $fflush(log_file);
    if (tail_mode) begin
      $fwrite(tail_log, "N\n");
      $fflush(tail_log);
    end
    done = 1'b1;
    forever
      send_byte(1'b0, 1'b0, 8'h00);
  endtask

endmodule
