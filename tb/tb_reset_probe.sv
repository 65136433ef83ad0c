// Probe on the domain resets, which times the PHY, flow-control and QSPI models to them
`timescale 1ps/1fs

module tb_reset_probe;

  localparam int  NUM_PORTS  = 8;
  localparam int  LONG_FRAME = 800;
  localparam real HOLD_LIMIT = 200.0e6;

  string  dir;
  int     log_file;
  int     gated_port;
  logic   gate_armed;
  logic   gate_done;

  initial begin
    if (!$value$plusargs("dir=%s", dir))
      dir = ".";
    log_file = $fopen($sformatf("%s/probe.log", dir), "w");
    if (!$value$plusargs("reset_mid_read=%d", gated_port))
      gated_port = -1;
    gate_armed = 1'b0;
    gate_done = 1'b0;
  end

  task automatic put(input int file, input string text);
    if (file != 0) begin
      $fwrite(file, "%s\n", text);
      $fflush(file);
    end
  endtask

  task automatic note(input string text);
    put(log_file, text);
  endtask

  // The reset synchronisers start set without an event, so the models take
  // the starting levels once
  initial begin
    #1;
    tb_top.fc_model.fc_reset = tb_top.dut.main.fc_rx.fc_reset;
    note($sformatf("R fc %0.3f %0d", $realtime, tb_top.dut.main.fc_rx.fc_reset));
  end

  // Domain resets. The models copy them, and a PHY or flow-control model
  // asked to do so starts a frame or word on the first edge after a release.
  always @(tb_top.dut.main.core_rst)
    note($sformatf("R core %0.3f %0d", $realtime, tb_top.dut.main.core_rst));

  always @(tb_top.dut.main.tx_rst)
    note($sformatf("R tx %0.3f %0d", $realtime, tb_top.dut.main.tx_rst));

  // The flow-control logic is held by fc_rst and by the clock monitor, which
  // hs_fc_rx combines into its own reset
  always @(tb_top.dut.main.fc_rx.fc_reset) begin
    tb_top.fc_model.fc_reset = tb_top.dut.main.fc_rx.fc_reset;
    note($sformatf("R fc %0.3f %0d", $realtime, tb_top.dut.main.fc_rx.fc_reset));
  end

  // The receive side of a port is held by the MAC's reset, which covers both
  // the board reset and the port's own soft reset
  for (genvar port = 0; port < NUM_PORTS; port++) begin : rx
    initial begin
      #1;
      tb_top.phy[port].model.port_reset = tb_top.dut.main.rx[port].rx_port.frontend_rst;
      note($sformatf("R rx%0d %0.3f %0d", port, $realtime,
                     tb_top.dut.main.rx[port].rx_port.frontend_rst));
    end

    always @(tb_top.dut.main.rx[port].rx_port.frontend_rst) begin
      tb_top.phy[port].model.port_reset = tb_top.dut.main.rx[port].rx_port.frontend_rst;
      note($sformatf("R rx%0d %0.3f %0d", port, $realtime,
                     tb_top.dut.main.rx[port].rx_port.frontend_rst));
    end

    always @(tb_top.dut.main.soft_rst_rx[port]) begin
      tb_top.phy[port].model.port_hold = tb_top.dut.main.soft_rst_rx[port];
      note($sformatf("S rx%0d %0.3f %0d", port, $realtime, tb_top.dut.main.soft_rst_rx[port]));
    end
  end

  // Cells in the buffer at the first tx_clk edge after each tx release
  longint queued;
  real    tx_release;
  logic   tx_waiting;

  initial begin
    queued = 0;
    tx_waiting = 1'b0;
  end

  always @(posedge tb_top.dut.main.core_clk)
    if (tb_top.dut.main.core_rst === 1'b1)
      queued = 0;
    else
      queued = queued + (tb_top.dut.main.ev_enqueue === 1'b1) - (tb_top.dut.main.ev_dequeue === 1'b1);

  always @(negedge tb_top.dut.main.tx_rst) begin
    tx_release = $realtime;
    tx_waiting = 1'b1;
  end

  always @(posedge tb_top.dut.main.tx_clk)
    if (tx_waiting && $realtime > tx_release) begin
      tx_waiting = 1'b0;
      note($sformatf("Q %0.3f %0.3f %0d", tx_release, $realtime, queued));
    end

  // Packer reads of the gated port, counted from the frame handed over
  int   read_words;
  int   frame_words;
  int   frame_length;
  logic request_before;

  initial begin
    read_words = 0;
    frame_words = 0;
    frame_length = 0;
    request_before = 1'b0;
  end

  // Hold the SOFT_RESET write from go on. No other write is made between go
  // and the timed reset, so the first held write is the reset.
  always @(posedge tb_top.phy_start)
    if (gated_port >= 0) begin
      tb_top.host.write_hold = 1'b1;
      gate_armed = 1'b1;
    end

  // Without a long frame the write goes through late, and the check fails
  always @(posedge tb_top.host.write_held)
    if (gate_armed && !gate_done) begin
      #(HOLD_LIMIT);
      if (!gate_done) begin
        gate_done = 1'b1;
        tb_top.host.write_hold = 1'b0;
        note($sformatf("T %0.3f", $realtime));
      end
    end

  always @(posedge tb_top.dut.main.core_clk)
    if (gated_port >= 0) begin
      // The last read of a frame and the next frame's hand-over can share a cycle
      if (tb_top.dut.main.rd_en[gated_port] === 1'b1 && read_words < frame_words) begin
        read_words++;
        if (read_words == frame_words)
          note($sformatf("E %0.3f %0d", $realtime, frame_length));
      end

      if (tb_top.dut.main.frm_valid === 1'b1 && tb_top.dut.main.frm_ready === 1'b1 &&
          tb_top.dut.main.frm_port == 3'(gated_port)) begin
        frame_length = tb_top.dut.main.frm_len;
        frame_words = (frame_length + 15) / 16;
        read_words = 0;
      end

      // Let the write finish once a long frame has started to come out
      if (gate_armed && !gate_done && tb_top.host.write_held && read_words == 1 &&
          frame_length >= LONG_FRAME) begin
        gate_done = 1'b1;
        tb_top.host.write_hold = 1'b0;
        note($sformatf("G %0.3f %0d", $realtime, frame_length));
      end

      // The request reaching the port's core side
      if (tb_top.dut.main.rx_soft_req[gated_port] === 1'b1 && !request_before)
        note($sformatf("L %0.3f %0d %0d %0d", $realtime, read_words, frame_words, frame_length));
      request_before = tb_top.dut.main.rx_soft_req[gated_port] === 1'b1;
    end

  // Port flush. With +port_flush=<n> the soft reset of port n, its request
  // on the core side, every descriptor the port hands on, every frame of it
  // that the packer takes, every flushed frame and open[n] go to flush.log.
  int   flush_port;
  int   flush_file;
  logic flush_request;

  initial begin
    string folder;
    flush_file = 0;
    flush_request = 1'b0;
    if (!$value$plusargs("dir=%s", folder))
      folder = ".";
    if (!$value$plusargs("port_flush=%d", flush_port))
      flush_port = -1;
    else
      flush_file = $fopen($sformatf("%s/flush.log", folder), "w");
  end

  task automatic flush_note(input string text);
    put(flush_file, text);
  endtask

  always @(posedge tb_top.dut.main.core_clk)
    if (flush_port >= 0) begin
      if (tb_top.dut.main.port_desc_valid[flush_port] === 1'b1 &&
          tb_top.dut.main.port_desc_ready[flush_port] === 1'b1)
        flush_note($sformatf("P %0.3f", $realtime));
      if (tb_top.dut.main.frm_valid === 1'b1 && tb_top.dut.main.frm_ready === 1'b1 &&
          tb_top.dut.main.frm_port == 3'(flush_port))
        flush_note($sformatf("H %0.3f %0d", $realtime, tb_top.dut.main.frm_len));
      if (tb_top.dut.main.ev_flushed[flush_port] === 1'b1)
        flush_note($sformatf("F %0.3f", $realtime));
      if ((tb_top.dut.main.rx_soft_req[flush_port] === 1'b1) != flush_request) begin
        flush_request = tb_top.dut.main.rx_soft_req[flush_port] === 1'b1;
        flush_note($sformatf("Q %0.3f %0d", $realtime, flush_request));
      end
    end

  for (genvar port = 0; port < NUM_PORTS; port++) begin : flush
    always @(tb_top.dut.main.soft_rst_rx[port])
      if (port == flush_port)
        flush_note($sformatf("S %0.3f %0d", $realtime, tb_top.dut.main.soft_rst_rx[port]));

    always @(tb_top.dut.main.rx[port].rx_port.frontend_rst)
      if (port == flush_port)
        flush_note($sformatf("R %0.3f %0d", $realtime,
                             tb_top.dut.main.rx[port].rx_port.frontend_rst));

    always @(tb_top.dut.main.port_open[port])
      if (port == flush_port)
        flush_note($sformatf("O %0.3f %0d", $realtime, tb_top.dut.main.port_open[port]));
  end

  // Slip of the flow-control word phase. With +fc_slip=<cycles> and
  // +fc_slip_at=<ns after go> the far end inserts that many filler cycles
  // after the word on the line at that time.
  int slip_cycles;
  int slip_at;

  initial
    if ($value$plusargs("fc_slip=%d", slip_cycles)) begin
      if (!$value$plusargs("fc_slip_at=%d", slip_at))
        slip_at = 0;
      wait (tb_top.phy_start === 1'b1);
      #(slip_at * 1000.0);
      tb_top.fc_model.slip(slip_cycles);
    end

  final begin
    if (log_file != 0) begin
      $fwrite(log_file, "N\n");
      $fclose(log_file);
    end
    if (flush_file != 0) begin
      $fwrite(flush_file, "N\n");
      $fclose(flush_file);
    end
  end

endmodule
