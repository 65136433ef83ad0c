// Fabric transmit link
//
// Cells cross from core_clk through a four-cell FIFO that stores each cell's
// CRC with it. A slot sequencer on tx_clk sends one slot every eight cycles
// and decides at every boundary between training, a cell and idle from
// link_up_tx and the force-train bit. A soft tx reset is held off until the
// end of the current slot, so a cell on the wire is never cut, while the board
// reset and a loss of PLL A lock act at once. In lane test the
// slots carry PRBS-31 on the data and frame lanes instead, and hs_fc_rx holds
// link_up_tx low. The tx register block holds link control, status and the
// link and lane counters.
module hs_tx_link
  import hs_link_pkg::SLOT_CELL, hs_link_pkg::SLOT_IDLE, hs_link_pkg::SLOT_TRAIN;
  import hs_link_pkg::SLOT_PATTERN;
  import hs_link_pkg::PRBS_SEED, hs_link_pkg::prbs_four;
  import hs_link_pkg::TX_MARKER, hs_link_pkg::CRC_IDLE_SLOT, hs_link_pkg::CRC_TRAIN_SLOT;
  import hs_link_pkg::train_word;
(
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         cq_valid,
  output logic         cq_ready,
  input  logic [127:0] cq_data,
  input  logic         cq_last,
  input  logic         cq_bad,
  input  logic [4:0]   cq_dest,
  output logic         flush_valid,
  output logic [4:0]   flush_dest,

  input  logic         tx_clk,
  input  logic         tx_rst,
  input  logic         tx_hard_rst,
  output logic [17:0]  lane_d0,
  output logic [17:0]  lane_d1,
  output logic [17:0]  lane_d2,
  output logic [17:0]  lane_d3,

  input  logic         link_up_tx,
  input  logic         fc_clk_good,
  input  logic         fc_word_lock,
  input  logic         fc_far_lock,
  input  logic         ev_fc_good_word,
  input  logic         ev_fc_bad_word,
  input  logic         ev_fc_lock_loss,
  input  logic         ev_fc_clock_loss,

  output logic         lane_test,
  output logic         lane_test_end,
  output logic         lane_check,
  input  logic [1:0]   lane_lock,
  input  logic         ev_lane_window,
  input  logic [1:0]   lane_window_counted,
  input  logic [11:0]  lane_window_errors,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  // Only bits 9:8 and 4:0 reach a register
  input  logic [31:0]  reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         reg_ack,
  output logic [31:0]  reg_rdata
);

  // ------------------------------------------------------- slot-aligned reset

  // tx_rst carries every tx reset and waits here for a slot boundary.
  // tx_hard_rst (board reset or PLL A unlocked) applies the hold at once,
  // because tx_clk stops with it and no boundary would come until the clock
  // returns, by which time the slot decided before the stop would go out.
  logic reset_meta, reset_seen, reset_pending, reset_armed;

  // tx_hold is the reset of the tx logic and also a state of its own
  // generator below, which lint reports as mixed use.
  /* verilator lint_off SYNCASYNCNET */
  logic tx_hold;
  /* verilator lint_on SYNCASYNCNET */
  logic slot_decide;
  logic slot_last;
  logic next_no_cell;

  always_ff @(posedge tx_clk or posedge tx_hard_rst)
    if (tx_hard_rst) begin
      reset_meta    <= 1'b1;
      reset_seen    <= 1'b1;
      reset_pending <= 1'b0;
      reset_armed   <= 1'b0;
      tx_hold       <= 1'b1;
    end else begin
      reset_meta <= tx_rst;
      reset_seen <= reset_meta;
      if (tx_hold) begin
        if (!reset_seen) tx_hold <= 1'b0;
      end else if (reset_armed) begin
        reset_armed <= 1'b0;
        tx_hold     <= 1'b1;
      end else if (reset_seen || reset_pending) begin
        // Armed only at a boundary whose decision already saw the reset, so
        // the slot it lands in was never chosen as a cell
        reset_pending <= ~(slot_last & next_no_cell);
        reset_armed   <= slot_last & next_no_cell;
      end
    end

  // The lane flops hold the last cycle of a slot for one cycle after the
  // boundary, so the hold is applied one cycle after it, and the slot that
  // begins at that boundary is never a cell.
  wire reset_waiting = reset_seen | reset_pending | reset_armed | tx_hold;
  wire reset_no_cell = reset_seen | reset_pending;

  // ---------------------------------------------------------- crossing FIFO

  logic         slot_pop, start_ok, start_bad;
  logic [23:0]  start_crc;
  logic [127:0] fifo_word;
  logic [2:0]   cycle;

  hs_tx_cell_fifo fifo (
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .cq_valid       (cq_valid),
    .cq_ready       (cq_ready),
    .cq_data        (cq_data),
    .cq_last        (cq_last),
    .cq_bad         (cq_bad),
    .cq_dest        (cq_dest),
    .tx_rst_request (tx_rst),
    .flush_valid    (flush_valid),
    .flush_dest     (flush_dest),
    .tx_clk         (tx_clk),
    .tx_rst         (tx_hold),
    .slot_decide    (slot_decide),
    .slot_last      (slot_last),
    .slot_pop       (slot_pop),
    .read_word      (cycle[2:1]),
    .read_data      (fifo_word),
    .start_ok       (start_ok),
    .start_crc      (start_crc),
    .start_bad      (start_bad)
  );

  // ---------------------------------------------------------- slot sequencer

  logic [1:0]  slot_type, next_type;
  logic        slot_bad;
  logic        link_run, next_run, next_pattern;
  logic        force_train, lane_test_mode;
  logic [31:0] frame_shift;
  logic [23:0] next_crc;

  assign slot_pop = (slot_type == SLOT_CELL);

  wire slot_pattern = (slot_type == SLOT_PATTERN);

  always_comb begin
    if (!next_run) begin
      next_type = next_pattern ? SLOT_PATTERN : SLOT_TRAIN;
      next_crc  = CRC_TRAIN_SLOT;
    end else if (start_ok && !next_no_cell) begin
      next_type = SLOT_CELL;
      next_crc  = start_crc;
    end else begin
      next_type = SLOT_IDLE;
      next_crc  = CRC_IDLE_SLOT;
    end
  end

  // The next slot is decided from flops loaded in the cycle before the
  // boundary (slot_decide). The reset and FIFO flags come from far across the
  // device in a full build and must not reach frame_shift in one cycle.
  always_ff @(posedge tx_clk or posedge tx_hold)
    if (tx_hold) begin
      cycle         <= '0;
      slot_decide   <= 1'b0;
      slot_last     <= 1'b0;
      next_run      <= 1'b0;
      next_pattern  <= 1'b0;
      next_no_cell  <= 1'b1;
      slot_type     <= SLOT_TRAIN;
      slot_bad      <= 1'b0;
      link_run      <= 1'b0;
      lane_test_end <= 1'b0;
      frame_shift   <= {TX_MARKER, SLOT_TRAIN, CRC_TRAIN_SLOT};
    end else begin
      cycle         <= cycle + 3'd1;
      slot_decide   <= (cycle == 3'd5);
      slot_last     <= (cycle == 3'd6);
      lane_test_end <= 1'b0;

      if (slot_decide) begin
        next_run     <= link_up_tx & ~force_train & ~lane_test_mode;
        next_pattern <= lane_test_mode;
        next_no_cell <= reset_no_cell;
      end

      if (slot_last) begin
        link_run      <= next_run;
        slot_type     <= next_type;
        slot_bad      <= start_bad;
        frame_shift   <= {TX_MARKER, next_type, next_crc};
        lane_test_end <= slot_pattern & ~next_pattern;
      end else begin
        frame_shift <= {frame_shift[27:0], 4'd0};
      end
    end

  // hs_fc_rx keeps link_up_tx low from the write of LANE_TEST to the end of
  // the last pattern slot, and lane_test_end then restarts its clock monitor.
  assign lane_test = lane_test_mode | slot_pattern;

  // ------------------------------------------------------- pattern generators

  // No reset, because the first pattern slot loads the seeds
  logic [30:0] prbs_state [17];
  logic [16:0] inject_lane;
  logic [63:0] pattern_word;
  logic [3:0]  pattern_frame;

  wire pattern_start = slot_last & next_pattern & ~slot_pattern;

  always_ff @(posedge tx_clk)
    for (int lane = 0; lane < 17; lane++)
      if (pattern_start) prbs_state[lane] <= PRBS_SEED ^ 31'(lane);
      else if (slot_pattern) prbs_state[lane] <= {prbs_state[lane][26:0], prbs_four(prbs_state[lane])};

  // An injection inverts the first of the four bits of its lane
  always_comb begin
    for (int lane = 0; lane < 16; lane++)
      pattern_word[4*lane +: 4] = prbs_four(prbs_state[lane]) ^ {inject_lane[lane], 3'b000};
    pattern_frame = prbs_four(prbs_state[16]) ^ {inject_lane[16], 3'b000};
  end

  // ------------------------------------------------------------ lane outputs

  wire [63:0] cell_half  = cycle[0] ? fifo_word[63:0] : fifo_word[127:64];
  wire [63:0] slot_word  = (slot_type == SLOT_CELL)  ? cell_half :
                           (slot_type == SLOT_TRAIN) ? train_word(cycle) :
                           slot_pattern              ? pattern_word : 64'd0;
  wire [3:0]  frame_bits = slot_pattern ? pattern_frame : frame_shift[31:28];

  // The clock lane keeps toggling during a reset so the far end keeps its clock
  always_ff @(posedge tx_clk or posedge tx_hold)
    if (tx_hold) begin
      lane_d0 <= 18'h00000;
      lane_d1 <= 18'h20000;
      lane_d2 <= 18'h00000;
      lane_d3 <= 18'h20000;
    end else begin
      for (int lane = 0; lane < 16; lane++) begin
        lane_d0[lane] <= slot_word[4*lane + 3];
        lane_d1[lane] <= slot_word[4*lane + 2];
        lane_d2[lane] <= slot_word[4*lane + 1];
        lane_d3[lane] <= slot_word[4*lane];
      end
      {lane_d0[16], lane_d1[16], lane_d2[16], lane_d3[16]} <= frame_bits;
      {lane_d0[17], lane_d1[17], lane_d2[17], lane_d3[17]} <= 4'b0101;
    end

  // ----------------------------------------------------------------- counters

  localparam int NUM_COUNTERS = 9;

  logic [NUM_COUNTERS-1:0] counter_inc;
  logic [63:0]             counter_value [16];

  // Registered once more, because each pulse fans out to 64 enables
  always_ff @(posedge tx_clk or posedge tx_hold)
    if (tx_hold) counter_inc <= '0;
    else counter_inc <= {
      ev_fc_clock_loss,
      ev_fc_lock_loss,
      ev_fc_bad_word,
      ev_fc_good_word,
      slot_last & slot_pop & slot_bad,
      slot_last & link_run & ~next_run,
      slot_last & (slot_type == SLOT_TRAIN),
      slot_last & (slot_type == SLOT_IDLE),
      slot_last & slot_pop
    };

  for (genvar i = 0; i < NUM_COUNTERS; i++) begin : gen_counter
    hs_link_counter counter (
      .clk   (tx_clk),
      .rst   (tx_hold),
      .inc   (counter_inc[i]),
      .count (counter_value[i])
    );
  end

  // Lane checker windows, 32 bits each, and their mismatches
  logic [1:0]  window_add;
  logic [11:0] window_errors;

  always_ff @(posedge tx_clk or posedge tx_hold)
    if (tx_hold) begin
      window_add    <= '0;
      window_errors <= '0;
    end else begin
      window_add    <= lane_window_counted & {2{ev_lane_window}};
      window_errors <= lane_window_errors;
    end

  for (genvar l = 0; l < 2; l++) begin : gen_lane_counter
    // Never more than 2^59 windows, so LANE_BITS drops no set bit
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] windows;
    /* verilator lint_on UNUSEDSIGNAL */

    hs_link_counter window_count (
      .clk   (tx_clk),
      .rst   (tx_hold),
      .inc   (window_add[l]),
      .count (windows)
    );

    hs_link_accumulator error_count (
      .clk   (tx_clk),
      .rst   (tx_hold),
      .add   (window_add[l]),
      .step  (window_errors[6*l +: 6]),
      .total (counter_value[NUM_COUNTERS + 2*l + 1])
    );

    assign counter_value[NUM_COUNTERS + 2*l] = {windows[58:0], 5'd0};
  end

  for (genvar i = NUM_COUNTERS + 4; i < 16; i++) begin : gen_no_counter
    assign counter_value[i] = '0;
  end

  // ------------------------------------------------------------ register port

  localparam logic [2:0] REG_NONE        = 3'd0;
  localparam logic [2:0] REG_CTRL        = 3'd1;
  localparam logic [2:0] REG_STATUS      = 3'd2;
  localparam logic [2:0] REG_LOW         = 3'd3;
  localparam logic [2:0] REG_HIGH        = 3'd4;
  localparam logic [2:0] REG_INJECT      = 3'd5;
  localparam logic [2:0] REG_LANE_STATUS = 3'd6;

  logic [2:0]  access_kind;
  logic        access_busy, access_pick, access_done, access_we;
  logic [6:0]  access_data;
  logic [3:0]  access_index;
  logic [63:0] counter_pick;
  logic [31:0] high_hold;
  logic [4:0]  inject_select;
  logic [1:0]  lock_last, lock_lost;

  // Counters sit at 0x010 to 0x029 as low and high pairs
  wire counter_request = (reg_addr[11:6] == 6'd0) &&
                         (reg_addr[5:4] == 2'b01 || (reg_addr[5:4] == 2'b10 && reg_addr[3:1] <= 3'd4));

  wire [2:0] request_kind = (reg_addr == 12'h000) ? REG_CTRL :
                            (reg_addr == 12'h001) ? REG_STATUS :
                            (reg_addr == 12'h002) ? REG_INJECT :
                            (reg_addr == 12'h003) ? REG_LANE_STATUS :
                            !counter_request      ? REG_NONE :
                            reg_addr[0]           ? REG_HIGH : REG_LOW;

  // A checker that falls out of lock while LANE_CHECK is set marks LOCK_LOST.
  // The fall that follows clearing LANE_CHECK arrives after the clear and
  // marks nothing.
  wire [1:0] lock_fell = lock_last & ~lane_lock & {2{lane_check}};

  // A new access is taken only after reg_req has been seen low, so a request
  // that is still high in the cycle after reg_ack is not served twice. No
  // access is taken while a reset waits for its slot boundary.
  always_ff @(posedge tx_clk or posedge tx_hold)
    if (tx_hold) begin
      access_busy    <= 1'b0;
      access_pick    <= 1'b0;
      access_done    <= 1'b0;
      access_kind    <= REG_NONE;
      access_we      <= 1'b0;
      access_data    <= '0;
      access_index   <= '0;
      reg_ack        <= 1'b0;
      reg_rdata      <= '0;
      high_hold      <= '0;
      force_train    <= 1'b0;
      lane_test_mode <= 1'b0;
      lane_check     <= 1'b0;
      inject_select  <= '0;
      inject_lane    <= '0;
      lock_last      <= '0;
      lock_lost      <= '0;
    end else begin
      reg_ack     <= 1'b0;
      access_pick <= 1'b0;
      access_done <= access_pick;
      inject_lane <= '0;
      lock_last   <= lane_lock;
      lock_lost   <= lock_lost | lock_fell;

      if (!access_busy && reg_req && !reset_waiting) begin
        access_busy  <= 1'b1;
        access_pick  <= 1'b1;
        access_kind  <= request_kind;
        access_we    <= reg_we;
        access_data  <= {reg_wdata[9:8], reg_wdata[4:0]};
        access_index <= {reg_addr[5], reg_addr[3:1]};
      end else if (access_busy && !access_pick && !access_done && !reg_req) begin
        access_busy <= 1'b0;
      end

      if (access_done) begin
        reg_ack   <= 1'b1;
        reg_rdata <= '0;
        if (access_we) begin
          case (access_kind)
            REG_CTRL: {lane_check, lane_test_mode, force_train} <= access_data[2:0];
            REG_INJECT: begin
              inject_select <= access_data[4:0];
              if (access_data[5])
                for (int lane = 0; lane < 17; lane++)
                  inject_lane[lane] <= (access_data[4:0] == 5'(lane));
            end
            // A loss in the cycle of the write stays marked
            REG_LANE_STATUS: lock_lost <= (lock_lost & ~access_data[6:5]) | lock_fell;
            default: ;
          endcase
        end else begin
          case (access_kind)
            REG_CTRL:        reg_rdata <= {29'd0, lane_check, lane_test_mode, force_train};
            REG_STATUS:      reg_rdata <= {27'd0, fc_far_lock, fc_word_lock, fc_clk_good, link_up_tx, link_run};
            REG_INJECT:      reg_rdata <= {27'd0, inject_select};
            REG_LANE_STATUS: reg_rdata <= {22'd0, lock_lost, 6'd0, lane_lock};
            REG_LOW: begin
              reg_rdata <= counter_pick[31:0];
              high_hold <= counter_pick[63:32];
            end
            REG_HIGH:        reg_rdata <= high_hold;
            default:         reg_rdata <= '0;
          endcase
        end
      end
    end

  // Both halves are taken in one cycle, so the pair read is consistent
  always_ff @(posedge tx_clk)
    if (access_pick) counter_pick <= counter_value[access_index];

endmodule
