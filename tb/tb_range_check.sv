// Range checks on two internal values whose stated ranges the design relies on
//
// Close threshold window. hs_packer_ahead bins every handover, and every
// queue event that leaves its later counts, by the distance of the cell's
// deadline bucket from its base, modulo 4096 buckets. Its comments state
// that every cell is binned when it is handed over, which holds when a
// handover lies at most 32 buckets past base: a deadline is a frame's stamp
// plus BUDGET, at most 511 ticks, and base trails the bucket of now_ts by one
// only in the first tick of a bucket. A cell taken late has fallen behind
// base. The thermometer code takes distances up to 32 as ahead and larger
// ones as behind, so a distance from 33 to 2047 would be taken for a cell
// behind base. We check that every such event lies at most 32 buckets ahead
// or at most 2048 behind, and record the farthest of each.
//
// Guard context. The classifier reads guard_ctx only while port_guard is
// nonzero, so its reset value is never used. We check that port_guard is
// nonzero only after a frame was sent to the packer since the classifier's
// reset, and that guard_ctx then holds the context of the last frame sent.
//
// Both look into the RTL hierarchy, so the gate-level build leaves them out.
// Findings go to range.log as E lines with the core cycle, and to the
// simulation log, so that every kind of scenario fails on them. The N line
// at the end gives the counts that the scoreboard reports and bounds.
`timescale 1ps/1fs

module tb_range_check;

  localparam int  AHEAD_LAST  = 32;
  localparam int  BEHIND_HALF = 2048;
  localparam int  LOG_LIMIT   = 20;

  string  dir;
  int     log_file;
  int     errors;
  longint cycle;

  // Window counts
  int     ahead;
  int     farthest_ahead;
  int     behind;
  int     farthest_behind;

  // Guard state
  int          guards;
  logic        sent_since_reset;
  logic [6:0]  sent_ctx;

  wire         clk        = tb_top.dut.main.core_clk;
  wire         packer_rst = tb_top.dut.main.packer.u_ahead.rst;
  wire  [11:0] base       = tb_top.dut.main.packer.u_ahead.base;
  wire         class_rst  = tb_top.dut.main.classifier.core_rst;

  initial begin
    if (!$value$plusargs("dir=%s", dir))
      dir = ".";
    log_file = $fopen($sformatf("%s/range.log", dir), "w");
    errors = 0;
    cycle = 0;
    ahead = 0;
    farthest_ahead = -1;
    behind = 0;
    farthest_behind = -1;
    guards = 0;
    sent_since_reset = 1'b0;
    sent_ctx = '0;
  end

  task automatic report(input string text);
    errors++;
    if (errors <= LOG_LIMIT) begin
      $fwrite(log_file, "E %0.3f %0d %s\n", $realtime, cycle, text);
      $fflush(log_file);
      $display("ERROR range check at %0.3f ns: %s", $realtime / 1000.0, text);
    end
  endtask

  task automatic bin(input string what, input logic [11:0] bucket);
    logic [11:0] distance;
    distance = bucket - base;
    if (int'(distance) <= AHEAD_LAST) begin
      ahead++;
      if (int'(distance) > farthest_ahead)
        farthest_ahead = int'(distance);
    end else if (int'(distance) >= BEHIND_HALF) begin
      behind++;
      if (4096 - int'(distance) > farthest_behind)
        farthest_behind = 4096 - int'(distance);
    end else
      report($sformatf("%s bucket %03h lies %0d buckets past base %03h, beyond the window",
                       what, bucket, distance, base));
  endtask

  // Sampled on the falling edge, so each event reads the settled values of
  // the cycle in which the thermometer stage takes it
  always @(negedge clk) begin
    cycle++;
    if (packer_rst === 1'b0) begin
      if (tb_top.dut.main.packer.u_ahead.e_valid === 1'b1)
        bin("handover", tb_top.dut.main.packer.u_ahead.e_bucket);
      if (tb_top.dut.main.packer.u_ahead.q_later === 1'b1)
        bin("queue event", tb_top.dut.main.packer.u_ahead.q_bucket);
    end

    if (class_rst !== 1'b0)
      sent_since_reset = 1'b0;
    else begin
      if (tb_top.dut.main.classifier.port_guard != '0) begin
        if (!sent_since_reset)
          report($sformatf("port_guard %02h with no frame sent since the reset",
                           tb_top.dut.main.classifier.port_guard));
        else if (tb_top.dut.main.classifier.guard_ctx !== sent_ctx)
          report($sformatf("guard_ctx %0d where the last frame sent had context %0d",
                           tb_top.dut.main.classifier.guard_ctx, sent_ctx));
      end
      if (tb_top.dut.main.classifier.frame_sent === 1'b1) begin
        sent_since_reset = 1'b1;
        sent_ctx = tb_top.dut.main.classifier.frm_ctx;
        guards++;
      end
    end
  end

  final begin
    $fwrite(log_file, "N %0d %0d %0d %0d %0d %0d\n", ahead, farthest_ahead, behind,
            farthest_behind, guards, errors);
    $fclose(log_file);
  end

endmodule
