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

  task automatic note(input string text);
    if (log_file != 0) begin
      $fwrite(log_file, "%s\n", text);
      $fflush(log_file);
    end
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

  final
    if (log_file != 0) begin
      $fwrite(log_file, "N\n");
      $fclose(log_file);
    end

endmodule
