// QSPI slave, mode 0, oversampled on host_clk.
// SCK, CS_N and IO pass through two-flop synchronisers, and every field is
// taken on a detected rising edge of SCK: the command byte on IO0, then
// address, data and read status four bits a clock. A write is issued after its
// last data nibble and a read after its last address nibble, and the read
// answer is loaded into the output shifter on the tenth dummy clock.
module hs_host_qspi (
  input  logic        clk,
  input  logic        rst,

  input  logic        qspi_sck,
  input  logic        qspi_cs_n,
  input  logic [3:0]  qspi_in,
  output logic [3:0]  qspi_out,
  output logic [3:0]  qspi_oe,

  output logic        access_start,
  output logic        access_we,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        answer_valid,
  input  logic [1:0]  answer_result,
  input  logic [31:0] answer_rdata,

  output logic        frame_end,
  output logic        bad_command
);

  localparam logic [7:0] CMD_WRITE = 8'h32;
  localparam logic [7:0] CMD_READ  = 8'hEB;

  localparam logic [1:0] RESULT_TIMEOUT = 2'd1;

  // Pin synchronisers
  logic       sck;
  logic       cs_n;
  logic [3:0] io;
  logic       sck_last;
  logic       cs_n_last;

  hs_sync #(.ASYNC_RESET (1'b1)) sck_sync (
    .clk (clk), .rst (rst), .in (qspi_sck), .out (sck)
  );

  // CS_N reads as selected until the pin has been sampled, and the frame
  // decoder starts out ignoring. A frame that began before the release is
  // then dropped whole instead of being decoded from its middle.
  hs_sync #(.ASYNC_RESET (1'b1)) cs_sync (
    .clk (clk), .rst (rst), .in (qspi_cs_n), .out (cs_n)
  );

  hs_sync #(.WIDTH (4), .ASYNC_RESET (1'b1)) io_sync (
    .clk (clk), .rst (rst), .in (qspi_in), .out (io)
  );

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sck_last  <= 1'b0;
      cs_n_last <= 1'b1;
    end else begin
      sck_last  <= sck;
      cs_n_last <= cs_n;
    end
  end

  logic rise;
  assign rise = sck && !sck_last && !cs_n;

  // Frame decode
  logic [5:0]  edge_count;
  logic [7:0]  command;
  logic [27:0] shift_in;
  logic        ignore;
  logic        is_write;
  logic        is_read;
  logic [39:0] shift_out;

  logic        answer_ready;
  logic [1:0]  answer_result_held;
  logic [31:0] answer_rdata_held;

  assign is_write = (command == CMD_WRITE);
  assign is_read  = (command == CMD_READ);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      edge_count   <= '0;
      command      <= '0;
      ignore       <= 1'b1;
      access_start <= 1'b0;
      access_we    <= 1'b0;
      answer_ready <= 1'b0;
      qspi_oe      <= '0;
      frame_end    <= 1'b0;
      bad_command  <= 1'b0;
    end else begin
      access_start <= 1'b0;
      bad_command  <= 1'b0;
      frame_end    <= cs_n && !cs_n_last && !ignore;

      if (answer_valid) answer_ready <= 1'b1;

      if (cs_n) begin
        edge_count <= '0;
        ignore     <= 1'b0;
        qspi_oe    <= '0;
      end else if (rise && !ignore) begin
        if (edge_count != '1) edge_count <= edge_count + 1'b1;

        if (edge_count < 6'd8) command <= {command[6:0], io[0]};

        if (edge_count == 6'd7 && {command[6:0], io[0]} != CMD_WRITE &&
            {command[6:0], io[0]} != CMD_READ) begin
          ignore      <= 1'b1;
          bad_command <= 1'b1;
        end

        if (edge_count == 6'd11) begin
          answer_ready <= 1'b0;
          if (is_read) begin
            access_start <= 1'b1;
            access_we    <= 1'b0;
          end
        end

        if (edge_count == 6'd19 && is_write) begin
          access_start <= 1'b1;
          access_we    <= 1'b1;
        end

        if (edge_count == 6'd21 && is_read) qspi_oe <= '1;
      end
    end
  end

  // Fields
  always_ff @(posedge clk) begin
    if (rise) begin
      shift_in <= {shift_in[23:0], io};
      if (edge_count == 6'd11) access_addr <= {shift_in[11:0], io};
      if (edge_count == 6'd19) access_wdata <= {shift_in[27:0], io};
    end

    if (answer_valid) begin
      answer_result_held <= answer_result;
      answer_rdata_held  <= answer_rdata;
    end

    // A read whose answer has not arrived by the tenth dummy clock reports
    // TIMEOUT, which only happens when SCK runs faster than allowed.
    if (rise && edge_count == 6'd21)
      shift_out <= answer_ready ? {4'hA, 2'b00, answer_result_held, answer_rdata_held}
                                : {4'hA, 2'b00, RESULT_TIMEOUT, 32'd0};
    else if (rise)
      shift_out <= {shift_out[35:0], 4'h0};
  end

  assign qspi_out = shift_out[39:36];

endmodule
