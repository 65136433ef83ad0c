// QSPI host: register writes and reads at 8 MHz, mode 0
`timescale 1ps/1fs

module tb_qspi_host (
  output logic       sck,
  output logic       cs_n,
  inout  wire  [3:0] io
);

  localparam real HALF       = 62500.0;
  localparam real FRAME_GAP  = 1000000.0;
  localparam logic [7:0] CMD_WRITE = 8'h32;
  localparam logic [7:0] CMD_READ  = 8'hEB;

  logic [3:0] drive;
  logic       enable;

  // Read by tb_top, which checks IO for unknown values only while the slave drives it
  logic       slave_driving;
  string      dir;
  int         log_file;

  // Set by tb_reset_probe to hold a write before its last clock, so that the
  // write takes effect at a moment the probe chooses
  logic       write_hold = 1'b0;
  logic       write_held = 1'b0;

  assign io = enable ? drive : 4'bz;

  initial begin
    sck = 1'b0;
    cs_n = 1'b1;
    drive = 4'h0;
    enable = 1'b0;
    slave_driving = 1'b0;
    if (!$value$plusargs("dir=%s", dir))
      dir = ".";
    log_file = $fopen($sformatf("%s/host.log", dir), "w");
  end

  // One clock: the slave samples on the rising edge, the host changes on the falling one
  task automatic clock(output logic [3:0] sampled);
    #(HALF) sck = 1'b1;
    sampled = io;
    #(HALF) sck = 1'b0;
  endtask

  task automatic start_frame(input logic [7:0] command, input logic [15:0] address);
    logic [3:0] ignored;
    cs_n = 1'b0;
    enable = 1'b1;
    for (int i = 7; i >= 0; i--) begin
      drive = {3'b000, command[i]};
      clock(ignored);
    end
    for (int i = 3; i >= 0; i--) begin
      drive = address[4*i +: 4];
      clock(ignored);
    end
  endtask

  task automatic end_frame();
    #(HALF) cs_n = 1'b1;
    enable = 1'b0;
    #(FRAME_GAP);
  endtask

  task automatic write_reg(input logic [15:0] address, input logic [31:0] data);
    logic [3:0] ignored;
    start_frame(CMD_WRITE, address);
    for (int i = 7; i >= 0; i--) begin
      drive = data[4*i +: 4];
      if (i == 0 && write_hold) begin
        write_held = 1'b1;
        wait (!write_hold);
        write_held = 1'b0;
      end
      clock(ignored);
    end
    $fwrite(log_file, "W %0.3f %04h %08h\n", $realtime, address, data);
    end_frame();
  endtask

  // A frame with an unknown command byte, followed by the clocks of a WRITE
  task automatic bad_command(input logic [7:0] command, input logic [15:0] address,
                             input logic [31:0] data);
    logic [3:0] ignored;
    start_frame(command, address);
    for (int i = 7; i >= 0; i--) begin
      drive = data[4*i +: 4];
      clock(ignored);
    end
    $fwrite(log_file, "C %0.3f %02h %04h %08h\n", $realtime, command, address, data);
    end_frame();
  endtask

  // A WRITE that ends after the given number of clocks (1 to 19)
  task automatic cut_write(input logic [15:0] address, input logic [31:0] data,
                           input int clocks);
    logic [3:0] ignored;
    logic [47:0] fields;
    fields = {address, data};
    cs_n = 1'b0;
    enable = 1'b1;
    for (int i = 0; i < clocks; i++) begin
      drive = i < 8 ? {3'b000, CMD_WRITE[7 - i]} : fields[4*(19 - i) +: 4];
      clock(ignored);
    end
    $fwrite(log_file, "X %0.3f %04h %08h %0d\n", $realtime, address, data, clocks);
    end_frame();
  endtask

  // Status is the whole byte, marker included
  task automatic read_reg(input logic [15:0] address, output logic [31:0] data,
                          output logic [7:0] status);
    logic [3:0] nibble;
    start_frame(CMD_READ, address);

    // Dummy clocks, IO released after the falling edge of the first
    clock(nibble);
    enable = 1'b0;
    for (int i = 0; i < 9; i++)
      clock(nibble);

    slave_driving = 1'b1;
    for (int i = 1; i >= 0; i--) begin
      clock(nibble);
      status[4*i +: 4] = nibble;
    end
    for (int i = 7; i >= 0; i--) begin
      clock(nibble);
      data[4*i +: 4] = nibble;
    end
    $fwrite(log_file, "R %0.3f %04h %08h %02h\n", $realtime, address, data, status);
    slave_driving = 1'b0;
    end_frame();
  endtask

endmodule
