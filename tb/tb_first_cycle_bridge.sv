// Register ports around the release of their domain's reset (first_cycle_bridge)
`timescale 1ps/1fs

/* verilator lint_off INITIALDLY */
module tb_first_cycle_bridge;

  localparam real HOST_PERIOD = 20000.0;
  localparam int  CASES       = 3;

  string dir;
  int    log_file;
  logic  host_clk;
  logic  host_rst;
  logic  [2:0] finished;

  initial begin
    if (!$value$plusargs("dir=%s", dir))
      dir = ".";
    log_file = $fopen($sformatf("%s/bridge.log", dir), "w");
    host_clk = 1'b0;
    forever #(HOST_PERIOD / 2.0) host_clk = ~host_clk;
  end

  initial begin
    host_rst = 1'b1;
    #(100000.0) host_rst = 1'b0;
    wait (finished == 3'b111);
    $fwrite(log_file, "N\n");
    $fclose(log_file);
    $finish;
  end

  // Far sides: 0 is core_clk at 90 MHz, 1 is tx_clk at 150 MHz. The phases
  // keep far and host edges apart.
  for (genvar domain = 0; domain < 2; domain++) begin : far
    localparam real PERIOD = domain == 0 ? 11111.0 : 6666.0;
    localparam real PHASE  = domain == 0 ? 3217.0 : 1234.0;

    logic        clk;
    logic        rst;
    logic        rst_next;

    // The release comes from a flop on clk, like a reset synchroniser's, so
    // the simulator orders it with the design's own flops
    always @(posedge clk) rst <= rst_next;
    logic        start;
    logic [11:0] start_addr;
    logic        done;
    logic [1:0]  done_result;
    logic [31:0] done_rdata;
    logic        reg_req;
    logic        reg_we;
    logic [11:0] reg_addr;
    logic [31:0] reg_wdata;
    logic        reg_ack;
    logic [31:0] reg_rdata;

    initial begin
      clk = 1'b0;
      #(PHASE);
      forever #(PERIOD / 2.0) clk = ~clk;
    end

    hs_host_bridge bridge (
      .host_clk    (host_clk),
      .host_rst    (host_rst),
      .host_clear  (1'b0),
      .start       (start),
      .start_we    (1'b0),
      .start_addr  (start_addr),
      .start_wdata (32'd0),
      .done        (done),
      .done_result (done_result),
      .done_rdata  (done_rdata),
      .far_clk     (clk),
      .far_rst     (rst),
      .reg_req     (reg_req),
      .reg_we      (reg_we),
      .reg_addr    (reg_addr),
      .reg_wdata   (reg_wdata),
      .reg_ack     (reg_ack),
      .reg_rdata   (reg_rdata)
    );

    // Register port, answering on the third cycle of a request
    logic [1:0] wait_count;

    always @(posedge clk or posedge rst)
      if (rst) begin
        reg_ack <= 1'b0;
        wait_count <= '0;
      end else if (reg_req && !reg_ack) begin
        wait_count <= wait_count + 2'd1;
        if (wait_count == 2'd2) begin
          reg_ack <= 1'b1;
          reg_rdata <= {20'hC0DE0, reg_addr};
          $fwrite(log_file, "A %0d %0.3f %0d %03h\n", domain, $realtime, reg_we, reg_addr);
        end
      end else begin
        reg_ack <= 1'b0;
        wait_count <= '0;
      end

    // One case: the far reset is held, the request rises two host cycles
    // later at a known edge, and the release is put on the far edge that
    // gives the asked position
    task automatic run_case(input int position);
      real request_at;
      real release_at;

      rst = 1'b1;
      rst_next = 1'b1;
      repeat (8) @(posedge host_clk);
      request_at = $realtime + 2.0 * HOST_PERIOD;
      start_addr = 12'(16 * domain + position + 1);

      // start changes on falling edges, so the bridge takes it at the next
      // rising edge whatever order the simulator runs the processes in
      fork
        begin
          repeat (2) @(negedge host_clk);
          start <= 1'b1;
          @(negedge host_clk) start <= 1'b0;
        end
        begin
          @(posedge far[domain].bridge.request);
          if ($realtime != request_at)
            $fatal(1, "request rose at %0.3f, expected %0.3f", $realtime, request_at);
        end
        begin
          forever begin
            @(negedge clk);
            release_at = $realtime + PERIOD / 2.0;
            if ((position < 0 && release_at > request_at) ||
                (position == 0 && release_at + PERIOD > request_at) ||
                (position > 0 && release_at + 2.0 * PERIOD > request_at))
              break;
          end
          rst_next = 1'b0;
        end
      join

      while (done !== 1'b1)
        @(posedge host_clk);
      $fwrite(log_file, "C %0d %0d %0.3f %0.3f %0.3f %0d %08h\n", domain, position, release_at,
              request_at, PERIOD, done_result, done_rdata);
      $fflush(log_file);

      // Let the bridge settle before the next case
      repeat (80) @(posedge host_clk);
    endtask

    initial begin
      rst = 1'b1;
      rst_next = 1'b1;
      start = 1'b0;
      start_addr = '0;
      finished[domain] = 1'b0;
      wait (host_rst === 1'b0);
      repeat (4) @(posedge host_clk);
      for (int position = -1; position < CASES - 1; position++)
        run_case(position);
      finished[domain] = 1'b1;
    end
  end

  // Host domain
  wire         sck;
  wire         cs_n;
  wire  [3:0]  io;
  logic        slave_rst;
  logic [3:0]  slave_out;
  logic [3:0]  slave_oe;
  logic        access_start;
  logic        access_we;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        answer_valid;
  logic [1:0]  answer_result;
  logic [31:0] answer_rdata;
  logic        frame_end;
  logic        bad_command;

  for (genvar pin = 0; pin < 4; pin++) begin : pad
    assign io[pin] = slave_oe[pin] ? slave_out[pin] : 1'bz;
  end

  tb_qspi_host host (
    .sck  (sck),
    .cs_n (cs_n),
    .io   (io)
  );

  hs_host_qspi slave (
    .clk           (host_clk),
    .rst           (slave_rst),
    .qspi_sck      (sck),
    .qspi_cs_n     (cs_n),
    .qspi_in       (io),
    .qspi_out      (slave_out),
    .qspi_oe       (slave_oe),
    .access_start  (access_start),
    .access_we     (access_we),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .answer_valid  (answer_valid),
    .answer_result (answer_result),
    .answer_rdata  (answer_rdata),
    .frame_end     (frame_end),
    .bad_command   (bad_command)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  hs_host_block host_block (
    .clk                    (host_clk),
    .rst                    (slave_rst),
    .access_start           (access_start),
    .access_we              (access_we),
    .access_addr            (access_addr),
    .access_wdata           (access_wdata),
    .answer_valid           (answer_valid),
    .answer_result          (answer_result),
    .answer_rdata           (answer_rdata),
    .frame_end              (frame_end),
    .bad_command            (bad_command),
    .host_clear             (),
    .core_start             (),
    .core_done              (1'b0),
    .core_result            (2'd0),
    .core_rdata             (32'd0),
    .tx_start               (),
    .tx_done                (1'b0),
    .tx_result              (2'd0),
    .tx_rdata               (32'd0),
    .core_rst               (1'b0),
    .tx_rst                 (1'b0),
    .fc_rst                 (1'b0),
    .rx_rst                 (8'd0),
    .core_pll_lock          (1'b1),
    .tx_pll_lock            (1'b1),
    .soft_rst_core          (),
    .soft_rst_tx            (),
    .soft_rst_fc            (),
    .soft_rst_rx            (),
    .ptr_fatal              (1'b0),
    .ecc_uncorrected_toggle (1'b0),
    .map_busy               (1'b0),
    .port_alive             (8'd0),
    .link_up_tx             (1'b0),
    .host_irq               ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // A READ whose frame starts in the first (position 0) or second host cycle
  // after the release, of a register that was written before the reset
  task automatic host_case(input int position, input logic [15:0] address);
    real         release_at;
    real         start_at;
    logic [31:0] data;
    logic [7:0]  status;

    host.write_reg(address, 32'hDEAD_BEEF);
    slave_rst = 1'b1;
    repeat (8) @(posedge host_clk);
    slave_rst <= 1'b0;
    release_at = $realtime;
    repeat (position) @(posedge host_clk);
    #(1000.0);
    start_at = $realtime;
    host.read_reg(address, data, status);
    $fwrite(log_file, "H %0d %0.3f %0.3f %0.3f %02h %08h %04h\n", position, release_at, start_at,
            HOST_PERIOD, status, data, address);
    $fflush(log_file);
  endtask

  initial begin
    slave_rst = 1'b1;
    finished[2] = 1'b0;
    wait (host_rst === 1'b0);
    @(posedge host_clk) slave_rst <= 1'b0;
    #(2.0e6);
    host_case(0, 16'h0001);
    host_case(1, 16'h0006);
    finished[2] = 1'b1;
  end

endmodule
/* verilator lint_on INITIALDLY */
