// Capture tap accesses of the host model: the window scan and the PRESENT check
`timescale 1ps/1fs

module tb_tap_host;

  localparam logic [15:0] TAP          = 16'h0010;
  localparam logic [15:0] PORT_STATUS  = 16'h1042;
  localparam logic [15:0] PORT_COUNTER = 16'h1100;
  localparam logic [7:0]  STATUS_OK    = 8'hA0;
  localparam int          TAPS         = 128;

  string dir;
  int    log_file;

  initial begin
    if (!$value$plusargs("dir=%s", dir))
      dir = ".";
    log_file = $fopen($sformatf("%s/tap.log", dir), "w");
  end

  final
    $fclose(log_file);

  // Setting of the five delay cells of each port, port 0 first
  wire [31:0] cell_tap [0:39];

`ifndef GATE_LEVEL
  for (genvar port = 0; port < 8; port++) begin : cells
    for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : bits
      assign cell_tap[5 * port + bit_index] = tb_top.dut.rgmii[port].capture[bit_index].delay.tap;
    end
  end
`endif

  // Counts of the scan, before and after the dwell: GOOD_FRAMES, FCS_ERRORS,
  // RUNTS, OVERSIZE and CODE_ERRORS
  longint counts [0:9];

  task automatic read_ok(input logic [15:0] address, output logic [31:0] data, output logic ok);
    logic [7:0] status;
    tb_top.host.read_reg(address, data, status);
    ok = status == STATUS_OK;
    if (!ok)
      tb_top.error($sformatf("tap access: read %04h gave status %02h", address, status));
  endtask

  // TAP[n] read until BUSY is clear, then PRESENT against the cells
  task automatic settled(input int port, output logic [31:0] data);
    logic ok;
    int   tries;
    tries = 0;
    do begin
      read_ok(TAP + 16'(port), data, ok);
      tries++;
    end while (ok && data[15] && tries < 200);
    if (data[15])
      tb_top.error($sformatf("TAP[%0d] still BUSY after %0d reads", port, tries));
`ifdef GATE_LEVEL
    tb_top.error("the PRESENT check needs the delay cells of the RTL (gate-level build)");
`else
    for (int bit_index = 0; bit_index < 5; bit_index++)
      if (cell_tap[5 * port + bit_index] != 32'(data[14:8]))
        tb_top.error($sformatf("TAP[%0d] PRESENT %0d, but delay cell %0d of the port is at %0d",
                               port, data[14:8], bit_index, cell_tap[5 * port + bit_index]));
`endif
    $fwrite(log_file, "C %0.3f %0d %08h\n", $realtime, port, data);
    $fflush(log_file);
  endtask

  task automatic check(input int port);
    logic [31:0] data;
    settled(port, data);
  endtask

  task automatic move(input int port, input int target);
    logic [31:0] data;
    tb_top.host.write_reg(TAP + 16'(port), 32'(target));
    settled(port, data);
    if (data[14:8] != 7'(target) || data[6:0] != 7'(target))
      tb_top.error($sformatf("TAP[%0d] reads %08h after a write of %0d", port, data, target));
  endtask

  // The five counters into one half of counts, and the time at which the
  // GOOD_FRAMES read began
  task automatic read_counters(input int port, input int half, output realtime start);
    logic [31:0] data;
    logic        ok;
    start = $realtime;
    for (int index = 0; index < 5; index++) begin
      read_ok(PORT_COUNTER + 16'(32 * port + (index == 0 ? 0 : 2 + 2 * index)), data, ok);
      counts[5 * half + index] = data;
    end
  endtask

  // The scan of the bring-up guide. Each tap's counts go to scan<n>.txt, and
  // the reference model chooses the tap from that file, as host software
  // would. Icarus has no $system, so a scan fails there.
  task automatic scan(input int port, input int half_width, input int frame_ns,
                      input real settle_ns, input real dwell_ns);
    logic [31:0] data;
    logic        ok;
    realtime     first;
    realtime     last;
    int          file;
    int          committed;
    int          chosen;
    int          lo;
    int          hi;
    int          code;
    string       rule;

    read_ok(PORT_STATUS, data, ok);
    if (!data[port] || !data[8 + port])
      tb_top.error($sformatf("scan of port %0d: PORT_STATUS %08h, the port is not alive and open",
                             port, data));
    read_ok(TAP + 16'(port), data, ok);
    committed = data[6:0];

    file = $fopen($sformatf("%s/scan%0d.txt", dir, port), "w");
    $fwrite(file, "P %0d %0d %0d\n", port, committed, half_width);
    $fwrite(log_file, "B %0.3f %0d %0d\n", $realtime, port, committed);
    for (int target = 0; target < TAPS; target++) begin
      move(port, target);
      #(settle_ns * 1000.0);
      read_counters(port, 0, first);
      #(dwell_ns * 1000.0);
      read_counters(port, 1, last);
      $fwrite(file, "T %0d", target);
      for (int index = 0; index < 5; index++)
        $fwrite(file, " %0d", counts[5 + index] - counts[index]);
      $fwrite(file, " %0d %0d\n", longint'((last - first) / 1000.0), frame_ns);
    end
    $fclose(file);

`ifdef __ICARUS__
    tb_top.error("a tap scan needs $system, which Icarus does not have");
`else
    code = $system($sformatf("python3 model/hsmodel/tap_scan.py %s/scan%0d.txt > %s/choice%0d.txt",
                             dir, port, dir, port));
    file = $fopen($sformatf("%s/choice%0d.txt", dir, port), "r");
    if (code != 0 || file == 0 || $fscanf(file, "%d %d %d %s", chosen, lo, hi, rule) != 4) begin
      tb_top.error($sformatf("scan of port %0d: the model gave no choice (exit %0d)", port, code));
      chosen = committed;
    end
    if (file != 0)
      $fclose(file);
    move(port, chosen);
    $fwrite(log_file, "S %0.3f %0d %0d %0d %0d\n", $realtime, port, lo, hi, chosen);
    $fflush(log_file);
`endif
  endtask

endmodule
