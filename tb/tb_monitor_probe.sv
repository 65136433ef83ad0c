// Probe for the latency and occupancy monitor, logging the core events it is judged by
//
// We log every admission with its stamp and budget, every admission drop, every
// cell write and release,
// every take with now_ts and each change of xoff_eff. tb/monitor_checks.py
// rebuilds from these, the cell tap and the frames which cells the rule judges,
// their residuals and the buffer's level, without reading the monitor itself.
`timescale 1ps/1fs

module tb_monitor_probe;

  string dir;
  int    log_file;
  int    lines;

  wire         clk  = dut.main.core_clk;
  wire         rst  = dut.main.core_rst;
  wire  [31:0] held = dut.main.xoff_eff;
  wire  [15:0] now  = dut.main.now_ts;

  logic [31:0] held_logged;
  logic [15:0] now_before;
  logic [15:0] now_commit;
  logic        rst_logged;

  initial begin
    if (!$value$plusargs("dir=%s", dir))
      dir = ".";
    log_file = $fopen($sformatf("%s/monitor.log", dir), "w");
    lines = 0;
    #1;
    rst_logged = rst;
    held_logged = held;
    $fwrite(log_file, "Z %0.3f %0d\n", $realtime, rst);
    $fwrite(log_file, "X %0.3f %h\n", $realtime, held);
  end

  // Sampled on the falling edge, so every event reads the settled values of
  // the cycle it belongs to and all share one time base
  always @(negedge clk) begin
    if (rst !== rst_logged) begin
      $fwrite(log_file, "Z %0.3f %0d\n", $realtime, rst);
      rst_logged = rst;
    end
    if (held !== held_logged) begin
      $fwrite(log_file, "X %0.3f %h\n", $realtime, held);
      held_logged = held;
    end

    if (!rst) begin
      // Admission into the packer
      if (dut.main.frm_valid && dut.main.frm_ready) begin
        $fwrite(log_file, "F %0.3f %0d %0d %0d %0d %0d\n", $realtime, dut.main.frm_port,
                dut.main.frm_ctx, dut.main.frm_len, dut.main.frm_ts, dut.main.cfg_budget);
        lines++;
      end

      // Admission drops, which keep each port's decisions in frame order
      for (int port = 0; port < 8; port++)
        if (dut.main.ev_adm_drop[port]) begin
          $fwrite(log_file, "D %0.3f %0d\n", $realtime, port);
          lines++;
        end

      // Cell write, both halves, and release to the free list
      if (dut.main.cw_valid && dut.main.cw_ready) begin
        $fwrite(log_file, "W %0.3f %0d %0d\n", $realtime, dut.main.cw_ctx, dut.main.cw_half);
        lines++;
      end
      if (dut.main.free_valid) begin
        $fwrite(log_file, "R %0.3f\n", $realtime);
        lines++;
      end

      // take_valid follows the commit by two cycles, and the commit's cycle
      // sets the residual, so the take is logged with now_ts of that cycle
      if (dut.main.take_valid) begin
        $fwrite(log_file, "T %0.3f %0d %0d\n", $realtime, dut.main.take_dest, now_commit);
        lines++;
      end
    end
    now_commit = now_before;
    now_before = now;
  end

  final begin
    $fwrite(log_file, "N %0d\n", lines);
    $fclose(log_file);
  end

endmodule
