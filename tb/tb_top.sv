// Top-level testbench of holt_seg_top, driven by a control script from tb/stimgen.py
`timescale 1ps/1fs

module tb_top;

  // Board
  logic        ref_clk_25;
  logic        rst_n = 1'b0;
  wire  [7:0]  rgmii_rxc;
  wire  [7:0]  rgmii_rx_ctl;
  wire  [31:0] rgmii_rxd;
  wire  [15:0] fab_tx_d;
  wire         fab_tx_frame;
  wire         fab_tx_clk;
  wire  [1:0]  fc_rx_d;
  wire         fc_rx_clk;
  wire         qspi_sck;
  wire         qspi_cs_n;
  wire  [3:0]  qspi_io;
  wire         host_irq_n;

  pullup (host_irq_n);

  initial begin
    ref_clk_25 = 1'b0;
    forever #(20000.0) ref_clk_25 = ~ref_clk_25;
  end

  holt_seg_top dut (
    .ref_clk_25   (ref_clk_25),
    .rst_n        (rst_n),
    .rgmii_rxc    (rgmii_rxc),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd),
    .fab_tx_d     (fab_tx_d),
    .fab_tx_frame (fab_tx_frame),
    .fab_tx_clk   (fab_tx_clk),
    .fc_rx_d      (fc_rx_d),
    .fc_rx_clk    (fc_rx_clk),
    .qspi_sck     (qspi_sck),
    .qspi_cs_n    (qspi_cs_n),
    .qspi_io      (qspi_io),
    .host_irq_n   (host_irq_n)
  );

  // PHYs
  logic       phy_start = 1'b0;
  logic [7:0] phy_stop = '0;
  wire  [7:0] phy_done;

  for (genvar port = 0; port < 8; port++) begin : phy
    tb_rgmii_phy #(.PORT (port)) model (
      .start  (phy_start),
      .stop   (phy_stop[port]),
      .rxc    (rgmii_rxc[port]),
      .rx_ctl (rgmii_rx_ctl[port]),
      .rxd    (rgmii_rxd[4*port +: 4]),
      .done   (phy_done[port])
    );
  end

  // Fabric and flow control
  wire         fabric_locked;
  // Initialised here rather than in the control process, so the models never
  // see an unknown value at time zero
  logic [31:0] xoff = '0;
  logic        fc_stop = 1'b0;
  int          fc_ppm = 0;
  int          fc_corrupt = 0;
  logic [1:0]  far_lock_mode = 2'd2;
  logic        far_lock;

  tb_fabric_rx fabric (
    .fab_d     (fab_tx_d),
    .fab_frame (fab_tx_frame),
    .fab_clk   (fab_tx_clk),
    .locked    (fabric_locked)
  );

  always_comb
    case (far_lock_mode)
      2'd0:    far_lock = 1'b0;
      2'd1:    far_lock = 1'b1;
      default: far_lock = fabric_locked;
    endcase

  tb_fc_tx fc_model (
    .xoff          (xoff),
    .far_lock      (far_lock),
    .stop          (fc_stop),
    .ppm_milli     (fc_ppm),
    .corrupt_total (fc_corrupt),
    .fc_clk        (fc_rx_clk),
    .fc_d          (fc_rx_d)
  );

  tb_qspi_host host (
    .sck  (qspi_sck),
    .cs_n (qspi_cs_n),
    .io   (qspi_io)
  );

  tb_tap_host taps ();

  // Packer slot probe. It is left out of the gate-level build (GATE_LEVEL),
  // because the flattened netlist has no packer hierarchy to look into.
`ifndef GATE_LEVEL
  tb_slot_monitor slots (
    .clk         (dut.main.packer.core_clk),
    .rst         (dut.main.packer.core_rst),
    .close_valid (dut.main.packer.u_drain.push_valid),
    .close_ctx   (dut.main.packer.u_drain.push_ctx),
    .close_slot  (dut.main.packer.u_drain.push_slot),
    .col_we      (dut.main.packer.col_we),
    .col_addr    (dut.main.packer.col_addr),
    .read_valid  (dut.main.packer.u_drain.read_go),
    .read_addr   (dut.main.packer.u_drain.read_addr),
    .stall       (dut.main.packer.ev_drain_stall)
  );
`endif

  // Reset probe, which times the PHY and flow-control models to the domain
  // releases. It looks into the RTL hierarchy, so the gate-level build leaves
  // it out as well.
`ifndef GATE_LEVEL
  tb_reset_probe resets ();
  tb_hold_check hold_check ();
  tb_monitor_probe monitor_probe ();
  tb_range_check range_check ();
`endif

  // Cell tap on the buffer's output toward the transmit link, with the core
  // reset and SEQ_ENABLE at the buffer, into cells.log. It is sampled on the
  // falling edge so that it reads the flops' settled values, and the
  // gate-level build leaves it out with the other probes.
`ifndef GATE_LEVEL
  int           tap_log;
  logic [511:0] tap_cell;
  int           tap_words;
  int           tap_cells;
  real          tap_offered;

  initial begin
    string tap_dir;
    if (!$value$plusargs("dir=%s", tap_dir))
      tap_dir = ".";
    tap_log = $fopen($sformatf("%s/cells.log", tap_dir), "w");
    tap_words = 0;
    tap_cells = 0;
    tap_offered = -1.0;
    #1;
    $fwrite(tap_log, "R %0.3f %0d\n", $realtime, dut.main.core_rst);
    $fwrite(tap_log, "S %0.3f %h\n", $realtime, dut.main.buffer.cfg_seq_enable);
  end

  always @(dut.main.core_rst) begin
    $fwrite(tap_log, "R %0.3f %0d\n", $realtime, dut.main.core_rst);
    tap_words = 0;
    tap_offered = -1.0;
  end

  always @(dut.main.buffer.cfg_seq_enable)
    $fwrite(tap_log, "S %0.3f %h\n", $realtime, dut.main.buffer.cfg_seq_enable);

  // Word 0 is stamped before it is first offered, so the offer time bounds
  // the stamp from above
  always @(negedge dut.main.core_clk)
    if (!dut.main.core_rst && dut.main.cq_valid) begin
      if (tap_words == 0 && tap_offered < 0.0)
        tap_offered = $realtime;
      if (dut.main.cq_ready) begin
        tap_cell[511 - 128 * tap_words -: 128] = dut.main.cq_data;
        if (dut.main.cq_last) begin
          if (tap_words != 3)
            $fwrite(tap_log, "X %0.3f %0d\n", $realtime, tap_words + 1);
          else begin
            $fwrite(tap_log, "C %0.3f %0.3f %0d %h\n", tap_offered, $realtime, dut.main.cq_bad,
                    tap_cell);
            tap_cells++;
          end
          tap_words = 0;
          tap_offered = -1.0;
        end else if (tap_words == 3) begin
          $fwrite(tap_log, "X %0.3f 5\n", $realtime);
          tap_words = 0;
          tap_offered = -1.0;
        end else
          tap_words++;
      end
    end

  final begin
    $fwrite(tap_log, "N %0d\n", tap_cells);
    $fclose(tap_log);
  end
`endif

  // LANE_TEST as the transmit block holds it, which times the stop in lane
  // test from the register rather than from the QSPI frame
`ifndef GATE_LEVEL
  always @(dut.main.tx_link.lane_test_mode)
    fabric.lanes.note_test(dut.main.tx_link.lane_test_mode);
`endif

  // Bench log
  string dir;
  int    bench_log;
  int    errors;

  task automatic error(input string text);
    errors++;
    $fwrite(bench_log, "E %0.3f %s\n", $realtime, text);
    $fflush(bench_log);
  endtask

  // Unknown outputs. The check starts 10 us after the board reset, which
  // covers PLL lock (64 reference cycles) and the reset synchronisers.
  localparam real OUTPUT_SETTLE = 10.0e6;

  logic check_outputs;
  int   unknown_reports;

  task automatic report_unknown();
    unknown_reports++;
    $fwrite(bench_log, "Z %0.3f %h %b %b %b %h\n", $realtime, fab_tx_d, fab_tx_frame,
            fab_tx_clk, host_irq_n, qspi_io);
  endtask

  // Each output is tested on its own, because Icarus reports a concatenation
  // holding the pulled-up host_irq_n as unknown
  always @(fab_tx_d or fab_tx_frame or fab_tx_clk or host_irq_n)
    if (check_outputs && unknown_reports < 20 &&
        ($isunknown(fab_tx_d) || $isunknown(fab_tx_frame) || $isunknown(fab_tx_clk) ||
         $isunknown(host_irq_n)))
      report_unknown();

  always @(posedge qspi_sck)
    if (check_outputs && unknown_reports < 20 && host.slave_driving && $isunknown(qspi_io))
      report_unknown();

  // Control script
  localparam int OP_END        = 0;
  localparam int OP_WAIT       = 1;
  localparam int OP_AT         = 2;
  localparam int OP_WRITE      = 3;
  localparam int OP_READ       = 4;
  localparam int OP_GO         = 5;
  localparam int OP_XOFF       = 6;
  localparam int OP_FC_STOP    = 7;
  localparam int OP_FC_START   = 8;
  localparam int OP_FC_PPM     = 9;
  localparam int OP_FC_CORRUPT = 10;
  localparam int OP_PHY_STOP   = 11;
  localparam int OP_PHY_RESUME = 12;
  localparam int OP_PIN_RESET  = 13;
  localparam int OP_POLL       = 14;
  localparam int OP_WAIT_LINK  = 15;
  localparam int OP_DRAIN      = 16;
  localparam int OP_COUNTER    = 17;
  localparam int OP_FAR_LOCK   = 18;
  localparam int OP_MARK       = 19;
  localparam int OP_IN_RESET   = 20;
  localparam int OP_FAR_RESET   = 21;
  localparam int OP_FAB_CORRUPT = 22;
  localparam int OP_EXPECT      = 23;
  localparam int OP_BAD_COMMAND = 24;
  localparam int OP_CUT_WRITE   = 25;
  localparam int OP_DEPOSIT     = 26;
  localparam int OP_FAR_LANE_CHECK  = 27;
  localparam int OP_FAR_LANE_TEST   = 28;
  localparam int OP_FAR_LANE_INJECT = 29;

  // Capture taps, numbered apart from the others
  localparam int OP_TAP_SCAN    = 64;
  localparam int OP_TAP_CHECK   = 65;

  localparam logic [7:0] STATUS_OK       = 8'hA0;
  localparam logic [7:0] STATUS_IN_RESET = 8'hA2;

  real go_time;

  task automatic wait_ns(input real ns);
    #(ns * 1000.0);
  endtask

  task automatic poll(input logic [15:0] address, input logic [31:0] mask,
                      input logic [31:0] value);
    logic [31:0] data;
    logic [7:0]  status;
    for (int tries = 0; tries < 200; tries++) begin
      host.read_reg(address, data, status);
      if (status == STATUS_OK && (data & mask) == value)
        return;
    end
    error($sformatf("poll of %04h for %08h under %08h gave up", address, value, mask));
  endtask

  task automatic wait_link(input real timeout_ns);
    real limit;
    limit = $realtime + timeout_ns * 1000.0;
    while (!(fabric_locked && fabric.running) && $realtime < limit)
      wait_ns(100.0);
    if (!(fabric_locked && fabric.running))
      error("link did not come up");
  endtask

  task automatic drain(input real quiet_ns, input real limit_ns);
    real limit;
    limit = go_time + limit_ns * 1000.0;
    while (((phy_done | phy_stop) != 8'hFF || $realtime - fabric.last_cell < quiet_ns * 1000.0) &&
           $realtime < limit)
      wait_ns(1000.0);
    if ($realtime >= limit)
      error($sformatf("traffic did not drain within %0.0f us of go", limit_ns / 1000.0));
  endtask

  // Least free count of the admission units after go, logged at each new low.
  // It looks into the classifier, so the gate-level build leaves it out.
  int least_free = 4096;

`ifndef GATE_LEVEL
  always @(posedge dut.main.core_clk)
    if (go_time > 0.0 && int'(dut.main.classifier.free_cells) < least_free) begin
      least_free = int'(dut.main.classifier.free_cells);
      $fwrite(bench_log, "A %0.3f %0d\n", $realtime, least_free);
    end
`endif

  // Counter deposits. A core counter word is written only while no stage of
  // the counter pipeline holds it, because a read-modify-write in flight
  // would put the old value back one cycle later.
  task automatic deposit(input logic [31:0] target, input logic [63:0] value);
`ifdef GATE_LEVEL
    error($sformatf("deposit into counter %08h needs the RTL hierarchy (gate-level build)",
                    target));
`else
    if (target[31]) begin
      @(negedge dut.main.tx_link.tx_clk);
      case (target[3:0])
        4'd0: {dut.main.tx_link.gen_counter[0].counter.high, dut.main.tx_link.gen_counter[0].counter.low} = value;
        4'd1: {dut.main.tx_link.gen_counter[1].counter.high, dut.main.tx_link.gen_counter[1].counter.low} = value;
        4'd2: {dut.main.tx_link.gen_counter[2].counter.high, dut.main.tx_link.gen_counter[2].counter.low} = value;
        4'd3: {dut.main.tx_link.gen_counter[3].counter.high, dut.main.tx_link.gen_counter[3].counter.low} = value;
        4'd4: {dut.main.tx_link.gen_counter[4].counter.high, dut.main.tx_link.gen_counter[4].counter.low} = value;
        4'd5: {dut.main.tx_link.gen_counter[5].counter.high, dut.main.tx_link.gen_counter[5].counter.low} = value;
        4'd6: {dut.main.tx_link.gen_counter[6].counter.high, dut.main.tx_link.gen_counter[6].counter.low} = value;
        4'd7: {dut.main.tx_link.gen_counter[7].counter.high, dut.main.tx_link.gen_counter[7].counter.low} = value;
        4'd8: {dut.main.tx_link.gen_counter[8].counter.high, dut.main.tx_link.gen_counter[8].counter.low} = value;
        default: error($sformatf("no tx counter %0d to deposit", target[3:0]));
      endcase
    end else begin
      do
        @(negedge dut.main.host.core_regs.counters.clk);
      while ((dut.main.host.core_regs.counters.b_valid &&
              dut.main.host.core_regs.counters.b_index == target[6:0]) ||
             (dut.main.host.core_regs.counters.c_valid &&
              dut.main.host.core_regs.counters.c_index == target[6:0]) ||
             (dut.main.host.core_regs.counters.d_valid &&
              dut.main.host.core_regs.counters.d_index == target[6:0]));
      dut.main.host.core_regs.counters.ram[target[6:0]][63:0] = value;
    end
    $fwrite(bench_log, "K %0.3f %08h %016h\n", $realtime, target, value);
`endif
  endtask

  initial begin
    int          script;
    int          op;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] data;
    logic [7:0]  status;

    errors = 0;
    unknown_reports = 0;
    check_outputs = 1'b0;
    go_time = 0.0;

    if (!$value$plusargs("dir=%s", dir))
      dir = ".";
    bench_log = $fopen($sformatf("%s/bench.log", dir), "w");
    script = $fopen($sformatf("%s/ctrl.txt", dir), "r");
    if (script == 0) begin
      $display("ERROR no ctrl.txt in %s", dir);
      $fatal(1);
    end

    // Board reset
    #(1.0e6) rst_n = 1'b1;
    $fwrite(bench_log, "P %0.3f 1\n", $realtime);
    fork
      begin
        #(OUTPUT_SETTLE) check_outputs = 1'b1;
      end
    join_none

    forever begin
      if ($fscanf(script, "%h %h %h %h", op, a, b, c) != 4) begin
        error("control script ends without an end line");
        break;
      end
      if (op == OP_END)
        break;

      case (op)
        OP_WAIT:       wait_ns(a);
        OP_AT:         if (go_time + a * 1000.0 > $realtime)
                         #(go_time + a * 1000.0 - $realtime);
        OP_WRITE:      host.write_reg(a[15:0], b);
        OP_READ: begin
          host.read_reg(a[15:0], data, status);
          if (status != STATUS_OK || (data & c) != (b & c))
            error($sformatf("read %04h gave %08h status %02h, expected %08h under %08h",
                            a[15:0], data, status, b, c));
        end
        OP_IN_RESET: begin
          host.read_reg(a[15:0], data, status);
          if (status != STATUS_IN_RESET || data != '0)
            error($sformatf("read %04h in reset gave %08h status %02h", a[15:0], data, status));
        end
        OP_GO: begin
          go_time = $realtime;
          phy_start = 1'b1;
          $fwrite(bench_log, "G %0.3f\n", go_time);
        end
        OP_XOFF:       xoff = a;
        OP_FC_STOP:    fc_stop = 1'b1;
        OP_FC_START:   fc_stop = 1'b0;
        OP_FC_PPM:     fc_ppm = a;
        OP_FC_CORRUPT: fc_corrupt = fc_corrupt + a;
        OP_PHY_STOP:   phy_stop[a[2:0]] = 1'b1;
        OP_PHY_RESUME: phy_stop[a[2:0]] = 1'b0;
        OP_PIN_RESET: begin
          check_outputs = 1'b0;
          rst_n = 1'b0;
          $fwrite(bench_log, "P %0.3f 0\n", $realtime);
          wait_ns(a);
          rst_n = 1'b1;
          $fwrite(bench_log, "P %0.3f 1\n", $realtime);
          fork
            begin
              #(OUTPUT_SETTLE) check_outputs = 1'b1;
            end
          join_none
        end
        OP_POLL:       poll(a[15:0], b, c);
        OP_WAIT_LINK:  wait_link(a);
        OP_DRAIN:      drain(a, b);
        OP_COUNTER: begin
          host.read_reg(a[15:0], data, status);
          $fwrite(bench_log, "Q %04h %08h %02h\n", a[15:0], data, status);
        end
        OP_FAR_LOCK:   far_lock_mode = a[1:0];
        OP_MARK:       $fwrite(bench_log, "M %0.3f %0d\n", $realtime, a);

        // A far-end reset also clears the XOFF state the far end reports
        OP_FAR_RESET: begin
          fabric.far_reset();
          xoff = '0;
        end
        OP_FAB_CORRUPT: fabric.corrupt(a);

        // Read with an expected status byte in a[23:16]. With a[24] set the
        // data under the mask must be non-zero instead of equal to b.
        OP_EXPECT: begin
          host.read_reg(a[15:0], data, status);
          if (a[24] && (status != a[23:16] || (data & c) == '0))
            error($sformatf("read %04h gave %08h status %02h, expected non-zero under %08h status %02h",
                            a[15:0], data, status, c, a[23:16]));
          else if (!a[24] && (status != a[23:16] || (data & c) != (b & c)))
            error($sformatf("read %04h gave %08h status %02h, expected %08h under %08h status %02h",
                            a[15:0], data, status, b, c, a[23:16]));
        end
        OP_BAD_COMMAND: host.bad_command(a[7:0], b[15:0], c);
        OP_CUT_WRITE:   host.cut_write(a[15:0], b, int'(a[23:16]));
        OP_DEPOSIT:     deposit(a, {c, b});
        OP_FAR_LANE_CHECK:  fabric.lane_check(a[0]);
        OP_FAR_LANE_TEST:   fc_model.lane_test(a[0]);
        OP_FAR_LANE_INJECT: fc_model.inject(int'(a[0]));
        OP_TAP_SCAN:    taps.scan(int'(a[2:0]), int'(a[15:8]), 8 * int'(a[31:16]), b, c);
        OP_TAP_CHECK:   taps.check(int'(a[2:0]));
        default:       error($sformatf("unknown control operation %0d", op));
      endcase
    end

    $fwrite(bench_log, "DONE %0.3f %0d\n", $realtime, errors);
    $fclose(bench_log);
    $finish;
  end

endmodule
