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

  // The PHY's internal RXC delay is an assumed setting
  localparam real CLOCK_DELAY = 2000.0;
  localparam real NOMINAL     = 8000.0;
  localparam real PPM_LIMIT   = 95.0;

  string dir;
  int    stim;
  int    log_file;
  real   ppm;
  real   ppm_step;
  int    drift_cycles;
  int    cycle_count;
  real   period;
  real   last_fall;
  logic  stopped;

  // One byte time, both nibbles
  task automatic send_byte(input logic dv, input logic er, input logic [7:0] data);
    rxd    = data[3:0];
    rx_ctl = dv;
    #(CLOCK_DELAY) rxc = 1'b1;
    #(period / 2.0 - CLOCK_DELAY);
    rxd    = data[7:4];
    rx_ctl = dv ^ er;
    #(CLOCK_DELAY) rxc = 1'b0;
    last_fall = $realtime;
    #(period / 2.0 - CLOCK_DELAY);

    // Slow drift, reversed at the limits
    cycle_count++;
    if (drift_cycles > 0 && cycle_count % drift_cycles == 0) begin
      if (ppm + ppm_step > PPM_LIMIT || ppm + ppm_step < -PPM_LIMIT)
        ppm_step = -ppm_step;
      ppm = ppm + ppm_step;
      period = NOMINAL * (1.0 + ppm * 1.0e-6);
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

  task automatic idle(input int count);
    for (int i = 0; i < count; i++)
      send_byte(1'b0, 1'b0, 8'h00);
  endtask

  initial begin
    int id;
    int gap;
    int length;
    int error_at;
    int ppm_milli;
    int step_milli;
    logic [7:0] frame [];
    logic [7:0] value;
    real first_time;

    rxc = 1'b0;
    rx_ctl = 1'b0;
    rxd = 4'h0;
    done = 1'b0;
    stopped = 1'b0;
    cycle_count = 0;

    if (!$value$plusargs("dir=%s", dir))
      dir = ".";
    stim = $fopen($sformatf("%s/port%0d.stim", dir, PORT), "r");
    log_file = $fopen($sformatf("%s/port%0d.log", dir, PORT), "w");
    if (stim == 0) begin
      $display("ERROR port %0d: no stimulus file in %s", PORT, dir);
      $fatal(1);
    end

    // Clock offset and drift
    if ($fscanf(stim, "%d %d %d", ppm_milli, step_milli, drift_cycles) != 3) begin
      $display("ERROR port %0d: bad stimulus header", PORT);
      $fatal(1);
    end
    ppm = ppm_milli / 1000.0;
    ppm_step = step_milli / 1000.0;
    period = NOMINAL * (1.0 + ppm * 1.0e-6);

    // Clock runs from time zero, frames wait for start
    while (start !== 1'b1)
      send_byte(1'b0, 1'b0, 8'h00);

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
      for (int i = 0; i < 7; i++)
        send_byte(1'b1, 1'b0, 8'h55);
      send_byte(1'b1, 1'b0, 8'hD5);
      first_time = $realtime + CLOCK_DELAY;
      for (int i = 0; i < length; i++)
        send_byte(1'b1, i == error_at, frame[i]);
      $fwrite(log_file, "F %0d %0.3f %0.3f\n", id, first_time, last_fall);
    end

    $fwrite(log_file, "D %0.3f\n", $realtime);
    $fflush(log_file);
    done = 1'b1;
    forever
      send_byte(1'b0, 1'b0, 8'h00);
  end

endmodule
