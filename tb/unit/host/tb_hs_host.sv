// Designer's smoke bench for hs_host, not the project's testbench. It drives
// QSPI frames at the 8 MHz limit and checks the host block, the core block
// through its bridge, counter reads racing events, the tx register port, the
// results of a core domain in reset, a stopped core clock and an address
// outside every block, and the capture delay controller against DELAYF models.
`timescale 1ns/1ps

module tb_hs_host;

  // 8 MHz with the shortest high time allowed, so host data changes only
  // 50 ns after the rising edge that samples it
  localparam real SCK_LOW  = 75.0;
  localparam real SCK_HIGH = 50.0;

  localparam logic [1:0] OK       = 2'd0;
  localparam logic [1:0] TIMEOUT  = 2'd1;
  localparam logic [1:0] IN_RESET = 2'd2;
  localparam logic [1:0] REFUSED  = 2'd3;

  // Clocks and resets
  logic host_clk = 1'b0;
  logic core_clk = 1'b0;
  logic tx_clk   = 1'b0;
  logic core_clock_run = 1'b1;
  logic host_clock_run = 1'b1;

  always #10.0 if (host_clock_run) host_clk = ~host_clk;
  always #5.556 if (core_clock_run) core_clk = ~core_clk;
  always #3.333 tx_clk = ~tx_clk;

  logic host_rst       = 1'b1;
  logic core_rst       = 1'b1;
  logic core_board_rst = 1'b1;
  logic tx_rst         = 1'b1;
  logic tap_rst        = 1'b1;

  // QSPI pins
  logic       qspi_sck  = 1'b0;
  logic       qspi_cs_n = 1'b1;
  logic       host_drive = 1'b0;
  logic [3:0] host_io    = 4'h0;
  logic [3:0] qspi_out;
  logic [3:0] qspi_oe;
  logic [3:0] qspi_bus;
  logic       host_irq;

  // The board pulls the lines up when nobody drives them
  assign qspi_bus = host_drive ? host_io : (|qspi_oe ? qspi_out : 4'hF);

  // Core side stimulus
  logic [7:0]  ev_good       = '0;
  logic [87:0] ev_good_bytes = '0;
  logic [1:0]  ev_ecc_corrected = '0;
  logic [1:0]  ev_ecc_uncorrected = '0;
  logic        take_valid  = 1'b0;
  logic [4:0]  take_dest   = '0;
  logic [1:0]  take_class  = '0;
  logic        take_judged = 1'b0;
  logic [15:0] take_residual = '0;
  logic        take_late   = 1'b0;
  logic [11:0] occupancy   = '0;
  logic        flush_valid = 1'b0;
  logic [4:0]  flush_dest  = '0;
  logic [7:0]  map_shadow [4096];
  logic [7:0]  map_rdata;
  logic        map_we;
  logic [11:0] map_addr;
  logic [7:0]  map_wdata;
  logic        map_swap;
  logic        map_busy = 1'b0;
  logic        map_active = 1'b0;
  logic [8:0]  cfg_budget;
  logic [95:0] cfg_port_vid;
  logic [1:0]  cfg_ecc_inject;
  logic [6:0]  cfg_fill_threshold;
  logic [35:0] cfg_hold;
  logic [31:0] cfg_seq_enable;
  logic [10:0] soft_resets;

  always_ff @(posedge core_clk) begin
    if (map_we) map_shadow[map_addr] <= map_wdata;
    map_rdata <= map_shadow[map_addr];
    if (map_swap) map_active <= ~map_active;
  end

  // Tx register port model, answers after three cycles
  logic        tx_reg_req;
  logic        tx_reg_we;
  logic [11:0] tx_reg_addr;
  logic [31:0] tx_reg_wdata;
  logic        tx_reg_ack = 1'b0;
  logic [31:0] tx_reg_rdata = '0;
  logic [31:0] tx_link_ctrl = '0;
  int          tx_delay = 0;

  always_ff @(posedge tx_clk) begin
    tx_reg_ack <= 1'b0;
    if (tx_reg_req && !tx_reg_ack) begin
      tx_delay <= tx_delay + 1;
      if (tx_delay == 2) begin
        tx_delay   <= 0;
        tx_reg_ack <= 1'b1;
        if (tx_reg_we && tx_reg_addr == 12'h000) tx_link_ctrl <= tx_reg_wdata;
        tx_reg_rdata <= (tx_reg_addr == 12'h000) ? tx_link_ctrl :
                        (tx_reg_addr == 12'h001) ? 32'h0000_001F : 32'd0;
      end
    end
  end

  // Capture delay cells, one model per port, with the committed taps of the top
  localparam logic [8*7-1:0] TAPS = {7'd36, 7'd44, 7'd39, 7'd3, 7'd78, 7'd50, 7'd50, 7'd50};

  logic [7:0] tap_loadn;
  logic [7:0] tap_move;
  logic [7:0] tap_direction;
  logic [7:0] cell_end;

  for (genvar port = 0; port < 8; port++) begin : cells
    DELAYF #(.DEL_MODE ("USER_DEFINED"), .DEL_VALUE (TAPS[7*port +: 7])) delay (
      .A (1'b0), .LOADN (tap_loadn[port]), .MOVE (tap_move[port]),
      .DIRECTION (tap_direction[port]), .Z (), .CFLAG (cell_end[port])
    );
  end

  hs_host #(.RGMII_DELAY_TAPS (TAPS)) dut (
    .host_clk           (host_clk),
    .host_rst           (host_rst),
    .core_clk           (core_clk),
    .core_rst           (core_rst),
    .core_board_rst     (core_board_rst),
    .tx_clk             (tx_clk),
    .tx_rst             (tx_rst),
    .fc_rst             (1'b0),
    .rx_rst             (8'd0),
    .core_pll_lock      (1'b1),
    .tx_pll_lock        (1'b1),
    .qspi_sck           (qspi_sck),
    .qspi_cs_n          (qspi_cs_n),
    .qspi_in            (qspi_bus),
    .qspi_out           (qspi_out),
    .qspi_oe            (qspi_oe),
    .host_irq           (host_irq),
    .soft_rst_core      (soft_resets[0]),
    .soft_rst_tx        (soft_resets[1]),
    .soft_rst_fc        (soft_resets[2]),
    .soft_rst_rx        (soft_resets[10:3]),
    .tap_rst            (tap_rst),
    .tap_loadn          (tap_loadn),
    .tap_move           (tap_move),
    .tap_direction      (tap_direction),
    .tx_reg_req         (tx_reg_req),
    .tx_reg_we          (tx_reg_we),
    .tx_reg_addr        (tx_reg_addr),
    .tx_reg_wdata       (tx_reg_wdata),
    .tx_reg_ack         (tx_reg_ack),
    .tx_reg_rdata       (tx_reg_rdata),
    .link_up_tx         (1'b0),
    .cfg_port_vid       (cfg_port_vid),
    .cfg_pcp_class      (),
    .cfg_reserve        (),
    .cfg_dt_alpha       (),
    .cfg_backlog_limit  (),
    .cfg_budget         (cfg_budget),
    .cfg_close_margin   (),
    .cfg_tier2_share    (),
    .cfg_fill_threshold (cfg_fill_threshold),
    .cfg_hold           (cfg_hold),
    .cfg_seq_enable     (cfg_seq_enable),
    .cfg_ecc_inject     (cfg_ecc_inject),
    .ecc_inject_done    (1'b0),
    .map_we             (map_we),
    .map_addr           (map_addr),
    .map_wdata          (map_wdata),
    .map_rdata          (map_rdata),
    .map_swap           (map_swap),
    .map_busy           (map_busy),
    .map_wr_err         (1'b0),
    .map_active         (map_active),
    .ptr_fatal          (1'b0),
    .port_alive         (8'hFF),
    .port_open          (8'hFF),
    .xoff_eff           (32'h0000_0005),
    .ev_good            (ev_good),
    .ev_good_bytes      (ev_good_bytes),
    .ev_fcs_err         (8'd0),
    .ev_runt            (8'd0),
    .ev_oversize        (8'd0),
    .ev_code_err        (8'd0),
    .ev_lost            (8'd0),
    .ev_lost_count      (64'd0),
    .ev_unmapped        (8'd0),
    .ev_adm_drop        (8'd0),
    .ev_flushed         (8'd0),
    .ev_close_full      (1'b0),
    .ev_close_deadline  (1'b0),
    .ev_close_idle      (1'b0),
    .ev_drain_stall     (1'b0),
    .ev_enqueue         (1'b0),
    .ev_dequeue         (take_valid),
    .take_valid         (take_valid),
    .take_dest          (take_dest),
    .take_class         (take_class),
    .take_judged        (take_judged),
    .take_residual      (take_residual),
    .take_late          (take_late),
    .occupancy          (occupancy),
    .flush_valid        (flush_valid),
    .flush_dest         (flush_dest),
    .ev_ecc_corrected   (ev_ecc_corrected),
    .ev_ecc_uncorrected (ev_ecc_uncorrected),
    .ev_ptr_parity      (1'b0)
  );

  // QSPI host model
  task automatic sck_cycle();
    #(SCK_LOW) qspi_sck = 1'b1;
    #(SCK_HIGH) qspi_sck = 1'b0;
  endtask

  task automatic send_command(input logic [7:0] command);
    qspi_cs_n  = 1'b0;
    host_drive = 1'b1;
    for (int i = 7; i >= 0; i--) begin
      host_io = {3'b111, command[i]};
      sck_cycle();
    end
  endtask

  task automatic send_nibbles(input logic [31:0] value, input int count);
    for (int i = count - 1; i >= 0; i--) begin
      host_io = value[4*i +: 4];
      sck_cycle();
    end
  endtask

  task automatic end_frame();
    #(60) qspi_cs_n = 1'b1;
    host_drive = 1'b0;
    #(1000);
  endtask

  task automatic qspi_write(input logic [15:0] addr, input logic [31:0] data);
    send_command(8'h32);
    send_nibbles({16'd0, addr}, 4);
    send_nibbles(data, 8);
    end_frame();
  endtask

  task automatic qspi_read(input logic [15:0] addr, output logic [7:0] status,
                           output logic [31:0] data);
    logic [39:0] answer;
    send_command(8'hEB);
    send_nibbles({16'd0, addr}, 4);

    sck_cycle();
    host_drive = 1'b0;
    repeat (9) sck_cycle();

    for (int i = 0; i < 10; i++) begin
      #(SCK_LOW);
      answer = {answer[35:0], qspi_bus};
      qspi_sck = 1'b1;
      #(SCK_HIGH) qspi_sck = 1'b0;
    end
    status = answer[39:32];
    data   = answer[31:0];
    end_frame();
  endtask

  // Checks
  int errors = 0;
  logic [31:0] version;
  logic [31:0] build_id;

  task automatic expect_read(input string name, input logic [15:0] addr,
                             input logic [1:0] result, input logic [31:0] value);
    logic [7:0]  status;
    logic [31:0] data;
    qspi_read(addr, status, data);
    if (status !== {4'hA, 2'b00, result} || data !== value) begin
      $display("FAIL %s: read 0x%04h gave status 0x%02h data 0x%08h, expected 0x%02h 0x%08h",
               name, addr, status, data, {4'hA, 2'b00, result}, value);
      errors++;
    end else begin
      $display("ok   %s: read 0x%04h status 0x%02h data 0x%08h", name, addr, status, data);
    end
  endtask

  task automatic expect_equal(input string name, input logic [31:0] got, input logic [31:0] value);
    if (got !== value) begin
      $display("FAIL %s: 0x%08h, expected 0x%08h", name, got, value);
      errors++;
    end else begin
      $display("ok   %s: 0x%08h", name, got);
    end
  endtask

  task automatic wait_clear_done();
    logic [7:0]  status;
    logic [31:0] data;
    do qspi_read(16'h1050, status, data); while (status == 8'hA0 && data[1]);
    expect_equal("clear sweep finished", {24'd0, status}, 32'h0000_00A0);
  endtask

  // Random good-frame events on every port, tallied per port
  logic        storm = 1'b0;
  int unsigned storm_tally [8];

  initial for (int n = 0; n < 8; n++) storm_tally[n] = 0;

  always @(posedge core_clk) begin
    if (storm) begin
      logic [7:0] pulses;
      pulses = 8'($urandom);
      ev_good <= pulses;
      for (int n = 0; n < 8; n++) if (pulses[n]) storm_tally[n] = storm_tally[n] + 1;
    end
  end

  // Takes every fourth cycle and flush reports at random, tallied per
  // destination. DEQUEUED sees the same pulses as the takes. Each take has
  // a random class, judgement and residual, and between takes the monitor
  // fields hold values that must not count. The occupancy walks at random.
  logic        take_storm = 1'b0;
  int unsigned sent_tally [32];
  int unsigned flushed_tally [32];
  int          take_phase = 0;
  int          min_tally [4];
  int unsigned late_tally = 0;
  int          occupancy_tally = 0;

  task automatic monitor_restart();
    for (int k = 0; k < 4; k++) min_tally[k] = 32767;
    late_tally      = 0;
    occupancy_tally = int'(occupancy);
  endtask

  initial begin
    for (int d = 0; d < 32; d++) begin
      sent_tally[d]    = 0;
      flushed_tally[d] = 0;
    end
    monitor_restart();
  end

  always @(posedge core_clk) begin
    take_valid  <= 1'b0;
    flush_valid <= 1'b0;
    if (take_storm) begin
      logic [4:0] dest;
      logic [1:0] class_k;
      logic       judged;
      int         residual;
      take_phase = (take_phase + 1) % 4;
      take_judged   <= 1'b1;
      take_residual <= 16'h8000;
      take_late     <= 1'b1;
      if ($urandom % 8 == 0) begin
        logic [11:0] level;
        level = 12'($urandom % 2049);
        occupancy <= level;
        if (int'(level) > occupancy_tally) occupancy_tally = int'(level);
      end
      if (take_phase == 0 && $urandom % 4 != 0) begin
        dest = 5'($urandom % 7 == 0 ? 9 : $urandom);
        class_k  = 2'($urandom);
        judged   = $urandom % 3 != 0;
        residual = int'($urandom % 600) - 100;
        take_valid    <= 1'b1;
        take_dest     <= dest;
        take_class    <= class_k;
        take_judged   <= judged;
        take_residual <= 16'(residual);
        take_late     <= judged && residual < 6;
        sent_tally[dest] = sent_tally[dest] + 1;
        if (judged && residual < min_tally[class_k]) min_tally[class_k] = residual;
        if (judged && residual < 6) late_tally = late_tally + 1;
      end
      if ($urandom % 5 == 0) begin
        dest = 5'($urandom);
        flush_valid <= 1'b1;
        flush_dest  <= dest;
        flushed_tally[dest] = flushed_tally[dest] + 1;
      end
    end
  end

  task automatic run_take_storm(input int cycles);
    @(negedge core_clk) take_storm = 1'b1;
    repeat (cycles) @(negedge core_clk);
    take_storm = 1'b0;
    @(negedge core_clk);
  endtask

  task automatic check_destination_counters(input string label);
    int unsigned total;
    total = 0;
    for (int d = 0; d < 32; d++) begin
      expect_read($sformatf("%s CELLS_SENT[%0d]", label, d), 16'h1300 + 16'(4 * d), OK,
                  sent_tally[d]);
      expect_read($sformatf("%s FLUSHED[%0d]", label, d), 16'h1302 + 16'(4 * d), OK,
                  flushed_tally[d]);
      total += sent_tally[d];
    end
    expect_read($sformatf("%s CELLS_SENT[9] high", label), 16'h1325, OK, 32'd0);
    expect_read($sformatf("%s DEQUEUED, the sum of CELLS_SENT", label), 16'h120A, OK, total);
  endtask

  task automatic check_monitor(input string label);
    for (int k = 0; k < 4; k++)
      expect_read($sformatf("%s MIN_RESIDUAL[%0d]", label, k), 16'h1060 + 16'(k), OK,
                  {16'd0, 16'(min_tally[k])});
    expect_read($sformatf("%s OCCUPANCY_MAX", label), 16'h1064, OK, 32'(occupancy_tally));
    expect_read($sformatf("%s LATE_CELLS", label), 16'h1212, OK, late_tally);
    expect_read($sformatf("%s LATE_CELLS high", label), 16'h1213, OK, 32'd0);
  endtask

  // The residual of the take in the cycle of a CLEAR, which that CLEAR
  // must keep as the first of the new minimum
  logic [15:0] clear_residual;
  logic        clear_take;

  always @(posedge core_clk)
    if (dut.core_regs.counter_clear) begin
      clear_residual <= take_residual;
      clear_take     <= take_valid && take_judged && take_class == 2'd0;
    end

  task automatic count_good_frames(input int port, input int frames, input int bytes);
    for (int i = 0; i < frames; i++) begin
      @(posedge core_clk);
      ev_good[port] <= 1'b1;
      ev_good_bytes[11*port +: 11] <= 11'(bytes);
      @(posedge core_clk);
      ev_good[port] <= 1'b0;
    end
  endtask


  // Delay cell watch. Between edges PRESENT must equal the model's tap, a
  // MOVE must never meet a cell at an end or in reload, and each step keeps
  // the pin timing of the step table at 20 ns a cycle.
  int unsigned cell_steps [8];
  int unsigned counted_steps [8];
  int unsigned reloads [8];
  int          watch_errors = 0;

  initial for (int n = 0; n < 8; n++) clear_tally(n);

  task automatic watch_fail(input string message);
    if (watch_errors < 20) $display("FAIL %0t: %s", $time, message);
    watch_errors++;
  endtask

  for (genvar port = 0; port < 8; port++) begin : watch
    int         last_tap;
    logic [6:0] last_present;
    realtime    move_rise = 0.0;
    realtime    move_fall = -1000.0;
    realtime    direction_change = -1000.0;

    always @(negedge host_clk) begin
      if (cells[port].delay.tap != int'(dut.tap_present[port]))
        watch_fail($sformatf("port %0d PRESENT %0d, cells at %0d", port, dut.tap_present[port],
                             cells[port].delay.tap));
      // BUSY while PRESENT differs from TARGET or a step is under way, which
      // lasts until the end of the fifth cycle after MOVE falls
      if (!tap_rst && !dut.tap_busy[port] &&
          (dut.tap_present[port] != dut.tap_target[port] || tap_move[port] ||
           $realtime - move_fall < 80.0))
        watch_fail($sformatf("port %0d BUSY low with PRESENT %0d, TARGET %0d, %0.1f ns after MOVE fell",
                             port, dut.tap_present[port], dut.tap_target[port], $realtime - move_fall));
      if (tap_loadn[port] && cells[port].delay.tap != last_tap) cell_steps[port]++;
      if (tap_loadn[port] && dut.tap_present[port] != last_present) counted_steps[port]++;
      last_tap     = cells[port].delay.tap;
      last_present = dut.tap_present[port];
    end

    always @(negedge tap_loadn[port]) if (!tap_rst) reloads[port]++;

    always @(posedge tap_move[port]) begin
      move_rise = $realtime;
      if (cell_end[port] || !tap_loadn[port])
        watch_fail($sformatf("port %0d MOVE at an end or in reload", port));
      if ($realtime - direction_change < 19.0)
        watch_fail($sformatf("port %0d DIRECTION less than a cycle ahead of MOVE", port));
    end

    always @(negedge tap_move[port]) begin
      move_fall = $realtime;
      if (!tap_rst && $realtime - move_rise < 39.0)
        watch_fail($sformatf("port %0d MOVE high for %0.1f ns", port, $realtime - move_rise));
    end

    always @(tap_direction[port]) begin
      if (!tap_rst && (tap_move[port] || $realtime - move_fall < 19.0))
        watch_fail($sformatf("port %0d DIRECTION changed within 20 ns of MOVE falling", port));
      direction_change = $realtime;
    end
  end

  function automatic logic [31:0] cell_tap(input int port);
    case (port)
      0: return 32'(cells[0].delay.tap);
      1: return 32'(cells[1].delay.tap);
      2: return 32'(cells[2].delay.tap);
      3: return 32'(cells[3].delay.tap);
      4: return 32'(cells[4].delay.tap);
      5: return 32'(cells[5].delay.tap);
      6: return 32'(cells[6].delay.tap);
      default: return 32'(cells[7].delay.tap);
    endcase
  endfunction

  function automatic logic [31:0] tap_word(input int target, input int present, input bit busy);
    return {16'd0, busy, 7'(present), 1'b0, 7'(target)};
  endfunction

  task automatic wait_tap(input int port, output logic [31:0] data);
    logic [7:0] status;
    int         reads;
    reads = 0;
    do begin
      qspi_read(16'h0010 + 16'(port), status, data);
      reads++;
    end while (status == 8'hA0 && data[15] && reads < 40);
  endtask

  task automatic clear_tally(input int port);
    cell_steps[port]    = 0;
    counted_steps[port] = 0;
    reloads[port]       = 0;
  endtask

  task automatic check_tally(input string name, input int port, input int steps, input int loads);
    expect_equal($sformatf("%s, steps counted", name), counted_steps[port], steps);
    expect_equal($sformatf("%s, cell steps", name), cell_steps[port], steps);
    expect_equal($sformatf("%s, reloads", name), reloads[port], loads);
  endtask

  // Write a target, wait for BUSY to clear, and check the word, the cells and
  // the number of steps and reloads it took
  task automatic move_tap(input string name, input int port, input int target, input int steps,
                          input int loads);
    logic [31:0] data;
    clear_tally(port);
    qspi_write(16'h0010 + 16'(port), 32'(target));
    wait_tap(port, data);
    expect_equal(name, data, tap_word(target, target, 1'b0));
    check_tally(name, port, steps, loads);
  endtask

  initial begin
    #(200);
    tap_rst = 1'b0;
    host_rst = 1'b0;
    core_board_rst = 1'b0;
    core_rst = 1'b0;
    tx_rst = 1'b0;
    #(500);

    // No unknown control output after reset (meaningful under Icarus)
    if ($isunknown({qspi_oe, host_irq, soft_resets, tx_reg_req, map_we, map_swap,
                    cfg_budget, cfg_port_vid, cfg_ecc_inject})
        || $isunknown({tap_loadn, tap_move, tap_direction})
        || $isunknown({cfg_fill_threshold, cfg_hold, cfg_seq_enable})) begin
      $display("FAIL unknown control output after reset");
      errors++;
    end

    // Host block
    expect_read("identification", 16'h0000, OK, 32'h4853_0001);
    qspi_write(16'h0001, 32'hDEAD_BEEF);
    expect_read("scratch", 16'h0001, OK, 32'hDEAD_BEEF);

    // Identification, read-only, with the neighbours still zero
    if (!$value$plusargs("version=%h", version) || !$value$plusargs("build_id=%h", build_id)) begin
      $display("FAIL no +version or +build_id to check the identification against");
      errors++;
    end
    for (int pass = 0; pass < 2; pass++) begin
      expect_read("free below identification", 16'h0007, OK, 32'd0);
      expect_read("version", 16'h0008, OK, version);
      expect_read("build id", 16'h0009, OK, build_id);
      expect_read("features", 16'h000A, OK, 32'h0000_001F);
      expect_read("free above identification", 16'h000B, OK, 32'd0);
      for (int address = 16'h0007; address <= 16'h000B; address++)
        qspi_write(16'(address), ~build_id);
    end

    // Committed taps after configuration
    for (int n = 0; n < 8; n++)
      expect_read($sformatf("TAP[%0d] at reset", n), 16'h0010 + 16'(n), OK,
                  tap_word(TAPS[7*n +: 7], TAPS[7*n +: 7], 1'b0));
    expect_read("TAP[4] at reset, as the register table gives it", 16'h0014, OK, 32'h0000_0303);
    expect_read("free above TAP[7]", 16'h0018, OK, 32'd0);

    // Monitor at reset
    check_monitor("at reset");

    // Core block through the bridge
    expect_read("budget at reset", 16'h1030, OK, 32'd165);
    qspi_write(16'h1030, 32'h0000_00A4);
    expect_read("budget written", 16'h1030, OK, 32'h0000_00A4);
    qspi_write(16'h1030, 32'h0000_0123);
    expect_read("budget read back", 16'h1030, OK, 32'h0000_0123);
    expect_equal("cfg_budget port", 32'(cfg_budget), 32'h0000_0123);
    expect_read("xoff status", 16'h1043, OK, 32'h0000_0005);

    // Hold and sequence settings: reset values, unused bits, read back
    expect_read("fill threshold at reset", 16'h1033, OK, 32'd0);
    for (int k = 0; k < 4; k++)
      expect_read($sformatf("hold %0d at reset", k), 16'h1034 + 16'(k), OK, 32'd0);
    expect_read("sequence enable at reset", 16'h1044, OK, 32'd0);
    qspi_write(16'h1033, 32'hFFFF_FFFF);
    expect_read("fill threshold unused bits", 16'h1033, OK, 32'h0000_007F);
    for (int k = 0; k < 4; k++) begin
      qspi_write(16'h1034 + 16'(k), 32'hFFFF_FFFF);
      expect_read($sformatf("hold %0d unused bits", k), 16'h1034 + 16'(k), OK, 32'h0000_01FF);
    end
    qspi_write(16'h1044, 32'hFFFF_FFFF);
    expect_read("sequence enable all ones", 16'h1044, OK, 32'hFFFF_FFFF);
    qspi_write(16'h1033, 32'h0000_0040);
    qspi_write(16'h1034, 32'h0000_00A1);
    qspi_write(16'h1035, 32'h0000_01B2);
    qspi_write(16'h1036, 32'h0000_00C3);
    qspi_write(16'h1037, 32'h0000_01D4);
    qspi_write(16'h1044, 32'hA5C3_0F81);
    expect_read("fill threshold", 16'h1033, OK, 32'h0000_0040);
    expect_read("hold 0", 16'h1034, OK, 32'h0000_00A1);
    expect_read("hold 1", 16'h1035, OK, 32'h0000_01B2);
    expect_read("hold 2", 16'h1036, OK, 32'h0000_00C3);
    expect_read("hold 3", 16'h1037, OK, 32'h0000_01D4);
    expect_read("sequence enable", 16'h1044, OK, 32'hA5C3_0F81);
    expect_equal("cfg_fill_threshold port", 32'(cfg_fill_threshold), 32'h0000_0040);
    expect_equal("cfg_hold port, classes 0 and 1", 32'(cfg_hold[17:0]), {14'd0, 9'h1B2, 9'h0A1});
    expect_equal("cfg_hold port, classes 2 and 3", 32'(cfg_hold[35:18]), {14'd0, 9'h1D4, 9'h0C3});
    expect_equal("cfg_seq_enable port", cfg_seq_enable, 32'hA5C3_0F81);

    // VLAN map through MAP_ADDR and MAP_DATA
    qspi_write(16'h1010, 32'h0000_0064);
    qspi_write(16'h1011, 32'h0000_0083);
    qspi_write(16'h1011, 32'h0000_0085);
    expect_read("map address advanced", 16'h1010, OK, 32'h0000_0066);
    qspi_write(16'h1010, 32'h0000_0064);
    expect_read("map entry 100", 16'h1011, OK, 32'h0000_0083);
    expect_read("map entry 101", 16'h1011, OK, 32'h0000_0085);

    // Counters, low word captures the high word
    count_good_frames(2, 7, 1518);
    #(3000);
    expect_read("good frames port 2", 16'h1140, OK, 32'd7);
    expect_read("good frames port 2 high", 16'h1141, OK, 32'd0);
    expect_read("good bytes port 2", 16'h1142, OK, 32'd7 * 1518);
    @(posedge core_clk) ev_ecc_corrected <= 2'b11;
    @(posedge core_clk) ev_ecc_corrected <= 2'b10;
    @(posedge core_clk) ev_ecc_corrected <= 2'b00;
    #(3000);
    expect_read("ECC corrected words", 16'h120C, OK, 32'd3);
    expect_read("ECC corrected seen", 16'h1041, OK, 32'h0000_0002);
    qspi_write(16'h1050, 32'h0000_0001);
    expect_read("good frames after clear", 16'h1140, OK, 32'd0);

    // Two uncorrectable words in a row still raise the interrupt
    qspi_write(16'h0005, 32'h0000_0002);
    @(posedge core_clk) ev_ecc_uncorrected <= 2'b01;
    @(posedge core_clk) ev_ecc_uncorrected <= 2'b10;
    @(posedge core_clk) ev_ecc_uncorrected <= 2'b00;
    #(3000);
    begin
      logic [7:0]  status;
      logic [31:0] data;
      qspi_read(16'h0005, status, data);
      expect_equal("ECC_UNCORRECTED after two events in a row", {31'd0, data[1]}, 32'd1);
    end
    qspi_write(16'h0005, 32'h0000_0002);

    // Reads racing events on every counter of the sweep, 64 bytes a frame
    ev_good_bytes = {8{11'd64}};
    for (int n = 0; n < 8; n++) storm_tally[n] = 0;
    qspi_write(16'h1050, 32'h0000_0001);
    wait_clear_done();

    // A read meets the sweep on its own counter in about one read in 45, so
    // enough reads are made to hit the pipeline hazard several times. The
    // storm starts and stops on a falling edge, away from the edge that
    // samples the pulses, so its last vector is neither lost nor repeated.
    @(negedge core_clk) storm = 1'b1;
    for (int i = 0; i < 200; i++) begin
      int unsigned count_low;
      int unsigned count_high;
      logic [7:0]  status;
      logic [31:0] data;
      int          port;
      int          scale;
      port  = (i / 2) % 8;
      scale = (i % 2 == 0) ? 1 : 64;
      count_low = scale * storm_tally[port];
      qspi_read(16'h1100 + 16'(32 * port + 2 * (i % 2)), status, data);
      count_high = scale * storm_tally[port];
      if (status != 8'hA0 || data < count_low || data > count_high) begin
        $display("FAIL racing read port %0d counter %0d: status 0x%02h count %0d outside %0d to %0d",
                 port, i % 2, status, data, count_low, count_high);
        errors++;
      end
    end
    @(negedge core_clk) storm = 1'b0;
    @(negedge core_clk) ev_good = '0;
    #(3000);
    for (int n = 0; n < 8; n++) begin
      expect_read($sformatf("good frames port %0d after storm", n), 16'h1100 + 16'(32 * n), OK,
                  storm_tally[n]);
      expect_read($sformatf("good bytes port %0d after storm", n), 16'h1102 + 16'(32 * n), OK,
                  64 * storm_tally[n]);
    end

    // Per-destination counters, with reads racing the takes
    qspi_write(16'h1050, 32'h0000_0001);
    wait_clear_done();
    for (int d = 0; d < 32; d++) begin
      sent_tally[d]    = 0;
      flushed_tally[d] = 0;
    end
    fork
      run_take_storm(20000);
      for (int i = 0; i < 12; i++) begin
        int unsigned count_low;
        logic [7:0]  status;
        logic [31:0] data;
        count_low = sent_tally[9];
        qspi_read(16'h1324, status, data);
        if (status != 8'hA0 || data < count_low || data > sent_tally[9]) begin
          $display("FAIL racing read of CELLS_SENT[9]: status 0x%02h count %0d outside %0d to %0d",
                   status, data, count_low, sent_tally[9]);
          errors++;
        end
      end
    join
    #(3000);
    check_destination_counters("after takes");
    check_monitor("after takes");
    @(negedge core_clk) occupancy = 12'd37;
    qspi_write(16'h1050, 32'h0000_0001);
    wait_clear_done();
    for (int d = 0; d < 32; d++) begin
      sent_tally[d]    = 0;
      flushed_tally[d] = 0;
    end
    monitor_restart();
    check_destination_counters("after clear");
    check_monitor("after clear");

    // A CLEAR while judged takes of class 0 come every cycle, with a
    // residual that grows by one a take
    begin
      logic [7:0]  status;
      logic [31:0] data;
      fork
        qspi_write(16'h1050, 32'h0000_0001);
        begin
          @(negedge core_clk);
          for (int i = 0; i < 4000; i++) begin
            take_valid    = 1'b1;
            take_class    = 2'd0;
            take_judged   = 1'b1;
            take_residual = 16'(-20000 + i);
            take_late     = 1'b1;
            @(negedge core_clk);
          end
          take_valid = 1'b0;
        end
      join
      wait_clear_done();
      qspi_read(16'h1060, status, data);
      if (!clear_take || data !== {16'd0, clear_residual}) begin
        $display("FAIL take in the CLEAR cycle: MIN_RESIDUAL[0] 0x%08h, take of that cycle 0x%04h (%0d)",
                 data, clear_residual, clear_take);
        errors++;
      end else begin
        $display("ok   take in the CLEAR cycle is the first of the new minimum: 0x%04h", clear_residual);
      end
      qspi_write(16'h1050, 32'h0000_0001);
      wait_clear_done();
      monitor_restart();
    end

    run_take_storm(400);
    #(3000);

    // Tx block
    qspi_write(16'h2000, 32'h0000_0001);
    expect_read("tx link control", 16'h2000, OK, 32'h0000_0001);
    expect_read("tx link status", 16'h2001, OK, 32'h0000_001F);

    // Core domain in reset
    core_rst = 1'b1;
    #(200);
    expect_read("core in reset", 16'h1030, IN_RESET, 32'd0);
    expect_read("host block during core reset", 16'h0001, OK, 32'hDEAD_BEEF);
    expect_read("last result in reset", 16'h0004, OK, 32'h0000_0202);
    core_rst = 1'b0;
    #(500);

    // Reset released around the moment the request leaves, which is the
    // twelfth rising edge. Each read must be served with the kept value or
    // refused as IN_RESET, never time out.
    for (int offset = -200; offset <= 100; offset += 10) begin
      logic [7:0]  status;
      logic [31:0] data;
      core_rst = 1'b1;
      #(300);
      fork
        qspi_read(16'h1030, status, data);
        #(SCK_LOW + 11.0 * (SCK_LOW + SCK_HIGH) + real'(offset)) core_rst = 1'b0;
      join
      if (!(status == 8'hA0 && data == 32'h0000_0123) && !(status == 8'hA2 && data == 32'd0)) begin
        $display("FAIL release %0d ns from the request: status 0x%02h data 0x%08h",
                 offset, status, data);
        errors++;
      end else begin
        $display("ok   release %0d ns from the request: status 0x%02h", offset, status);
      end
    end
    expect_read("budget kept after core reset", 16'h1030, OK, 32'h0000_0123);
    expect_read("fill threshold kept after core reset", 16'h1033, OK, 32'h0000_0040);
    expect_read("hold 3 kept after core reset", 16'h1037, OK, 32'h0000_01D4);
    expect_read("sequence enable kept after core reset", 16'h1044, OK, 32'hA5C3_0F81);

    // Soft reset of the core domain from the host block
    qspi_write(16'h0002, 32'h0000_0001);
    expect_read("core held by soft reset", 16'h1030, IN_RESET, 32'd0);
    qspi_write(16'h0002, 32'h0000_0000);
    #(500);
    expect_read("core released", 16'h1030, OK, 32'h0000_0123);
    expect_read("CELLS_SENT[9] kept after core reset", 16'h1324, OK, sent_tally[9]);
    check_monitor("kept after core reset");
    expect_read("FLUSHED[3] kept after core reset", 16'h130E, OK, flushed_tally[3]);

    // Stopped core clock
    core_clock_run = 1'b0;
    #(100);
    expect_read("core clock stopped", 16'h1030, TIMEOUT, 32'd0);
    core_clock_run = 1'b1;
    #(500);
    expect_read("core clock back", 16'h1030, OK, 32'h0000_0123);

    // Outside every block, and an unknown command
    expect_read("outside every block", 16'h3000, REFUSED, 32'd0);
    send_command(8'h55);
    send_nibbles(32'h1234_5678, 8);
    end_frame();
    expect_read("bad command seen", 16'h0004, OK, 32'h0000_0F03);
    qspi_write(16'h0004, 32'h0000_0F00);
    expect_read("seen flags cleared", 16'h0004, OK, 32'h0000_0003);
    expect_read("bridge error interrupt", 16'h0005, OK, 32'h0000_0010);

    // Capture delay controller, single steps both ways and two ports at once
    move_tap("TAP[0] up ten taps", 0, 60, 10, 0);
    move_tap("TAP[1] down ten taps", 1, 40, 10, 0);
    clear_tally(2);
    clear_tally(7);
    qspi_write(16'h0012, 32'd70);
    qspi_write(16'h0017, 32'd20);
    begin
      logic [31:0] data;
      wait_tap(2, data);
      expect_equal("TAP[2] moved beside TAP[7]", data, tap_word(70, 70, 1'b0));
      wait_tap(7, data);
      expect_equal("TAP[7] moved beside TAP[2]", data, tap_word(20, 20, 1'b0));
    end
    check_tally("TAP[2] beside TAP[7]", 2, 20, 0);
    check_tally("TAP[7] beside TAP[2]", 7, 16, 0);
    qspi_write(16'h0012, 32'hFFFF_FF46);
    expect_read("TAP[2] takes bits 6:0 alone", 16'h0012, OK, tap_word(70, 70, 1'b0));

    // Ends of the range. Leaving an end reloads the committed tap first.
    move_tap("TAP[3] to the top end", 3, 127, 49, 0);
    expect_equal("port 3 cells flag the top end", 32'(cell_end[3]), 32'd1);
    move_tap("TAP[3] written at the top end", 3, 127, 0, 0);
    move_tap("TAP[3] away from the top end", 3, 100, 22, 1);
    move_tap("TAP[4] to the bottom end", 4, 0, 3, 0);
    expect_equal("port 4 cells flag the bottom end", 32'(cell_end[4]), 32'd1);
    move_tap("TAP[4] from the bottom end to 62", 4, 62, 59, 1);
    move_tap("TAP[4] down to the committed tap", 4, 3, 59, 0);

    // A write while BUSY turns the move round after the step under way
    begin
      logic [7:0]  status;
      logic [31:0] data;
      int          turn;
      clear_tally(5);
      qspi_write(16'h0015, 32'd120);
      qspi_read(16'h0015, status, data);
      turn = data[14:8];
      if (status != 8'hA0 || !data[15] || data[6:0] != 7'd120 || turn <= 39 || turn >= 120) begin
        $display("FAIL TAP[5] under way: status 0x%02h data 0x%08h", status, data);
        errors++;
      end
      qspi_write(16'h0015, 32'd20);
      wait_tap(5, data);
      expect_equal("TAP[5] after a write while BUSY", data, tap_word(20, 20, 1'b0));
      expect_equal("TAP[5] steps counted equal cell steps", counted_steps[5], cell_steps[5]);
      if (cell_steps[5] < 2 * turn - 39 - 20 || cell_steps[5] > 2 * 120 - 39 - 20) begin
        $display("FAIL TAP[5] took %0d steps for a turn past %0d", cell_steps[5], turn);
        errors++;
      end
      expect_equal("TAP[5] reloads", reloads[5], 0);
    end

    // Host soft reset in the middle of a move
    begin
      logic [31:0] data;
      bit          hit_mid_move;
      hit_mid_move = 1'b0;
      clear_tally(6);
      qspi_write(16'h0016, 32'd10);
      fork
        qspi_write(16'h0002, 32'h8000_0000);
        begin
          @(posedge dut.host_clear);
          hit_mid_move = dut.tap_busy[6] && dut.tap_present[6] != 7'd10 && dut.tap_present[6] != 7'd44;
        end
      join
      expect_equal("host soft reset met port 6 mid move", 32'(hit_mid_move), 32'd1);
      expect_read("scratch cleared by the host soft reset", 16'h0001, OK, 32'd0);
      wait_tap(6, data);
      expect_equal("TAP[6] across a host soft reset", data, tap_word(10, 10, 1'b0));
      check_tally("TAP[6] across a host soft reset", 6, 34, 0);
    end

    // Host domain reset, as a loss of PLL A lock gives, in the middle of a move
    begin
      logic [31:0] data;
      clear_tally(7);
      qspi_write(16'h0017, 32'd90);
      host_rst = 1'b1;
      #(1000);
      if (!dut.tap_busy[7]) begin
        $display("FAIL host reset did not meet port 7 mid move");
        errors++;
      end
      host_rst = 1'b0;
      #(500);
      wait_tap(7, data);
      expect_equal("TAP[7] across a host reset", data, tap_word(90, 90, 1'b0));
      check_tally("TAP[7] across a host reset", 7, 70, 0);
    end

    // Board reset with host_clk stopped, in the middle of a move and with
    // port 3 left at the top end
    move_tap("TAP[3] back to the top end", 3, 127, 27, 0);
    qspi_write(16'h0010, 32'd127);
    @(negedge host_clk) host_clock_run = 1'b0;
    tap_rst  = 1'b1;
    host_rst = 1'b1;
    #(100);
    expect_equal("LOADN low in board reset without a clock", 32'(tap_loadn), 32'd0);
    for (int n = 0; n < 8; n++)
      expect_equal($sformatf("port %0d cells at the committed tap in board reset", n),
                   cell_tap(n), 32'(TAPS[7*n +: 7]));
    expect_equal("no end flag in board reset", 32'(cell_end), 32'd0);
    #(400);
    tap_rst  = 1'b0;
    host_rst = 1'b0;
    #(100) host_clock_run = 1'b1;
    #(500);
    if ($isunknown(tap_loadn) || $isunknown(tap_move) || $isunknown(tap_direction)) begin
      $display("FAIL unknown delay control after board reset: %b %b %b", tap_loadn, tap_move,
               tap_direction);
      errors++;
    end
    for (int n = 0; n < 8; n++)
      expect_read($sformatf("TAP[%0d] after board reset", n), 16'h0010 + 16'(n), OK,
                  tap_word(TAPS[7*n +: 7], TAPS[7*n +: 7], 1'b0));
    move_tap("TAP[3] after board reset", 3, 79, 1, 0);

    errors += watch_errors;

    if (errors != 0) $fatal(1, "FAIL tb_hs_host: %0d errors", errors);
    $display("PASS tb_hs_host");
    $finish;
  end

  initial begin
    #(4_000_000);
    $fatal(1, "FAIL tb_hs_host: time-out");
  end

endmodule
