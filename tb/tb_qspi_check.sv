// QSPI host model against the design's QSPI slave and a simple responder
`timescale 1ps/1fs

module tb_qspi_check;

  logic        clk;
  logic        rst;
  wire         sck;
  wire         cs_n;
  wire  [3:0]  io;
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

  initial begin
    clk = 1'b0;
    forever #(10000.0) clk = ~clk;
  end

  for (genvar pin = 0; pin < 4; pin++) begin : pad
    assign io[pin] = slave_oe[pin] ? slave_out[pin] : 1'bz;
  end

  tb_qspi_host host (
    .sck  (sck),
    .cs_n (cs_n),
    .io   (io)
  );

  hs_host_qspi slave (
    .clk           (clk),
    .rst           (rst),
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

  // Responder: block 2 is in reset, everything else answers with a pattern
  string dir;
  int    access_log;

  initial begin
    if (!$value$plusargs("dir=%s", dir))
      dir = ".";
    access_log = $fopen($sformatf("%s/access.log", dir), "w");
    answer_valid = 1'b0;
    answer_result = 2'd0;
    answer_rdata = '0;
  end

  always @(posedge clk)
    if (access_start) begin
      $fwrite(access_log, "A %0d %04h %08h\n", access_we, access_addr, access_wdata);
      repeat (20) @(posedge clk);
      answer_result <= access_addr[15:12] == 4'h2 ? 2'd2 : 2'd0;
      answer_rdata <= access_addr[15:12] == 4'h2 ? 32'd0 : {access_addr, ~access_addr};
      answer_valid <= 1'b1;
      @(posedge clk);
      answer_valid <= 1'b0;
    end

  initial begin
    logic [31:0] data;
    logic [7:0]  status;

    rst = 1'b1;
    #(100000.0) rst = 1'b0;
    #(1.0e6);
    host.write_reg(16'h1030, 32'h0000_00A4);
    host.read_reg(16'h1140, data, status);
    host.read_reg(16'h2001, data, status);
    host.write_reg(16'h0001, 32'hDEAD_BEEF);
    host.read_reg(16'hABCD, data, status);
    $fclose(access_log);
    $finish;
  end

endmodule
