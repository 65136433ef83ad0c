// Host-domain registers, access dispatch, soft resets and interrupts
module hs_host_block (
  input  logic        clk,
  input  logic        rst,

  // QSPI slave
  input  logic        access_start,
  input  logic        access_we,
  input  logic [15:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic        answer_valid,
  output logic [1:0]  answer_result,
  output logic [31:0] answer_rdata,
  input  logic        frame_end,
  input  logic        bad_command,

  // Bridges
  output logic        host_clear,
  output logic        core_start,
  input  logic        core_done,
  input  logic [1:0]  core_result,
  input  logic [31:0] core_rdata,
  output logic        tx_start,
  input  logic        tx_done,
  input  logic [1:0]  tx_result,
  input  logic [31:0] tx_rdata,

  // Resets, each in its own domain
  input  logic        core_rst,
  input  logic        tx_rst,
  input  logic        fc_rst,
  input  logic [7:0]  rx_rst,
  input  logic        core_pll_lock,
  input  logic        tx_pll_lock,
  output logic        soft_rst_core,
  output logic        soft_rst_tx,
  output logic        soft_rst_fc,
  output logic [7:0]  soft_rst_rx,

  // Interrupt sources, each in its own domain
  input  logic        ptr_fatal,
  input  logic        ecc_uncorrected_toggle,
  input  logic        map_busy,
  input  logic [7:0]  port_alive,
  input  logic        link_up_tx,
  output logic        host_irq,

  // Capture delay controller
  output logic [7:0]      tap_write,
  output logic [6:0]      tap_write_target,
  input  logic [7:0][6:0] tap_target,
  input  logic [7:0][6:0] tap_present,
  input  logic [7:0]      tap_busy
);

  localparam logic [31:0] ID_VALUE = 32'h4853_0001;

  // Identification. A FEATURES bit is set only once the image has that
  // capability: numbering and hold so far.
  localparam logic [31:0] FEATURES = 32'h0000_0003;

  localparam logic [1:0] RESULT_OK       = 2'd0;
  localparam logic [1:0] RESULT_TIMEOUT  = 2'd1;
  localparam logic [1:0] RESULT_IN_RESET = 2'd2;
  localparam logic [1:0] RESULT_REFUSED  = 2'd3;

  localparam int HOLDOFF_CYCLES = 200;

  // Status synchronisers
  logic [10:0] domain_reset;
  logic [1:0]  pll_lock;
  logic [11:0] source_level;

  hs_sync #(.WIDTH (11), .ASYNC_RESET (1'b1), .RESET_VALUE ('1)) reset_sync (
    .clk (clk), .rst (rst),
    .in  ({rx_rst, fc_rst, tx_rst, core_rst}),
    .out (domain_reset)
  );

  hs_sync #(.WIDTH (2), .ASYNC_RESET (1'b1)) lock_sync (
    .clk (clk), .rst (rst),
    .in  ({core_pll_lock, tx_pll_lock}),
    .out (pll_lock)
  );

  hs_sync #(.WIDTH (12), .ASYNC_RESET (1'b1)) source_sync (
    .clk (clk), .rst (rst),
    .in  ({port_alive, link_up_tx, map_busy, ecc_uncorrected_toggle, ptr_fatal}),
    .out (source_level)
  );

  // Registers
  logic [31:0] scratch;
  logic [10:0] soft_reset;
  logic        host_reset_pending;
  logic [1:0]  last_result;
  logic [3:0]  seen;
  logic [15:0] int_status;
  logic [15:0] int_enable;

  assign soft_rst_core = soft_reset[0];
  assign soft_rst_tx   = soft_reset[1];
  assign soft_rst_fc   = soft_reset[2];
  assign soft_rst_rx   = soft_reset[10:3];

  // Dispatch
  logic [3:0]  block;
  logic [11:0] offset;
  logic        waiting;
  logic        core_in_reset;
  logic        tx_in_reset;

  assign block  = access_addr[15:12];
  assign offset = access_addr[11:0];
  assign core_in_reset = soft_reset[0] || domain_reset[0];
  assign tx_in_reset   = soft_reset[1] || domain_reset[1];

  logic        host_write;
  logic        far_access;
  logic        far_finish;
  logic [1:0]  far_result;
  logic [31:0] far_rdata;
  logic        direct_finish;
  logic [1:0]  direct_result;
  logic        finish;
  logic [1:0]  finish_result;
  logic        bridge_error;

  always_comb begin
    host_write = access_start && block == 4'h0 && access_we;
    far_access = access_start && block != 4'h0;
    core_start = far_access && !waiting && block == 4'h1 && !core_in_reset;
    tx_start   = far_access && !waiting && block == 4'h2 && !tx_in_reset;

    direct_finish = far_access && !core_start && !tx_start;
    if (!waiting && (block == 4'h1 || block == 4'h2)) direct_result = RESULT_IN_RESET;
    else direct_result = RESULT_REFUSED;

    far_finish = core_done || tx_done;
    far_result = core_done ? core_result : tx_result;
    far_rdata  = core_done ? core_rdata : tx_rdata;

    finish        = far_finish || direct_finish;
    finish_result = far_finish ? far_result : direct_result;
    bridge_error  = (far_finish && far_result != RESULT_OK) ||
                    (direct_finish && (block == 4'h1 || block == 4'h2));

    // TAP[n]
    tap_write = '0;
    if (host_write && offset[11:3] == 9'h002) tap_write[offset[2:0]] = 1'b1;
    tap_write_target = access_wdata[6:0];
  end

  logic [31:0] host_rdata;

  always_comb begin
    case (offset)
      12'h000: host_rdata = ID_VALUE;
      12'h001: host_rdata = scratch;
      12'h002: host_rdata = {21'd0, soft_reset};
      12'h003: host_rdata = {14'd0, pll_lock, 5'd0, domain_reset};
      12'h004: host_rdata = {20'd0, seen, 6'd0, last_result};
      12'h005: host_rdata = {16'd0, int_status};
      12'h006: host_rdata = {16'd0, int_enable};
      12'h008: host_rdata = hs_build_pkg::VERSION;
      12'h009: host_rdata = hs_build_pkg::BUILD_ID;
      12'h00A: host_rdata = FEATURES;
      12'h010, 12'h011, 12'h012, 12'h013, 12'h014, 12'h015, 12'h016, 12'h017:
        host_rdata = {16'd0, tap_busy[offset[2:0]], tap_present[offset[2:0]],
                      1'b0, tap_target[offset[2:0]]};
      default: host_rdata = 32'd0;
    endcase
  end

  // Interrupt sources, masked around their domain resets
  logic [9:0]      group_reset;
  logic [9:0]      group_masked;
  logic [9:0][7:0] holdoff;
  logic [11:0]     source_last;
  logic [15:0]     int_set;

  // A source falls as its domain enters reset and reaches us through its own
  // synchroniser, in the same cycle as the reset status. Each group is masked
  // by its synchronised reset from the cycle it rises, and the core and tx
  // groups also by their SOFT_RESET bits, which are set before either moves.
  // A port soft reset needs no mask, because alive does not depend on it.
  assign group_reset = {domain_reset[10:3],
                        domain_reset[1] | soft_reset[1],
                        domain_reset[0] | soft_reset[0]};

  always_comb begin
    for (int g = 0; g < 10; g++) group_masked[g] = group_reset[g] || holdoff[g] != 8'd0;

    int_set = '0;
    int_set[0] = source_level[0] && !source_last[0] && !group_masked[0];
    int_set[1] = source_level[1] != source_last[1] && !group_masked[0];
    int_set[2] = !source_level[3] && source_last[3] && !group_masked[1];
    int_set[3] = source_level[3] && !source_last[3] && !group_masked[1];
    int_set[4] = bridge_error;
    int_set[5] = !source_level[2] && source_last[2] && !group_masked[0];
    for (int n = 0; n < 8; n++)
      int_set[8 + n] = !source_level[4 + n] && source_last[4 + n] &&
                       !group_masked[0] && !group_masked[2 + n];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      source_last <= '0;
      holdoff     <= {10{8'(HOLDOFF_CYCLES)}};
    end else begin
      source_last <= source_level;
      for (int g = 0; g < 10; g++)
        if (group_reset[g]) holdoff[g] <= 8'(HOLDOFF_CYCLES);
        else if (holdoff[g] != 8'd0) holdoff[g] <= holdoff[g] - 1'b1;
    end
  end

  // Register writes and answers
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      scratch            <= '0;
      soft_reset         <= '0;
      host_reset_pending <= 1'b0;
      host_clear         <= 1'b0;
      last_result        <= RESULT_OK;
      seen               <= '0;
      int_status         <= '0;
      int_enable         <= '0;
      waiting            <= 1'b0;
      answer_valid       <= 1'b0;
      answer_result      <= RESULT_OK;
      answer_rdata       <= '0;
      host_irq           <= 1'b0;
    end else if (host_clear) begin
      scratch            <= '0;
      soft_reset         <= '0;
      host_reset_pending <= 1'b0;
      host_clear         <= 1'b0;
      last_result        <= RESULT_OK;
      seen               <= '0;
      int_status         <= '0;
      int_enable         <= '0;
      waiting            <= 1'b0;
      answer_valid       <= 1'b0;
      host_irq           <= 1'b0;
    end else begin
      answer_valid <= 1'b0;
      host_clear   <= frame_end && host_reset_pending;

      // Host block access, answered in the next cycle
      if (access_start && block == 4'h0) begin
        answer_valid  <= 1'b1;
        answer_result <= RESULT_OK;
        answer_rdata  <= access_we ? 32'd0 : host_rdata;
      end

      if (host_write) begin
        case (offset)
          12'h001: scratch <= access_wdata;
          12'h002: begin
            soft_reset <= access_wdata[10:0];
            if (access_wdata[31]) host_reset_pending <= 1'b1;
          end
          12'h006: int_enable <= access_wdata[15:0];
          default: ;
        endcase
      end

      // Core and tx access, through a bridge or refused here
      if (core_start || tx_start) waiting <= 1'b1;
      if (far_finish) waiting <= 1'b0;

      if (finish) begin
        answer_valid  <= 1'b1;
        answer_result <= finish_result;
        answer_rdata  <= (far_finish && far_result == RESULT_OK) ? far_rdata : 32'd0;
        last_result   <= finish_result;
      end

      // Sticky flags
      int_status <= (int_status & ~((host_write && offset == 12'h005) ? access_wdata[15:0] : 16'd0))
                    | int_set;
      seen <= (seen & ~((host_write && offset == 12'h004) ? access_wdata[11:8] : 4'd0))
              | {bad_command,
                 finish && finish_result == RESULT_REFUSED,
                 finish && finish_result == RESULT_IN_RESET,
                 finish && finish_result == RESULT_TIMEOUT};

      host_irq <= |(int_status & int_enable);
    end
  end

endmodule
