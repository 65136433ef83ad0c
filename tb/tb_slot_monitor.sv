// Slot ownership probe on the packer's slot memory
//
// We follow every one of the 256 cell slots from the closes handed to the
// drain, the column writes of P5 and the drain's row reads, without looking at
// the packer's own full flags or seal bits. A slot is closed when its closing
// op reaches P5 and stays closed until the drain has read half 1. Any column
// write into a closed slot is a violation, and so is a drain read out of order.
`timescale 1ps/1fs

module tb_slot_monitor #(
  parameter longint REUSE_CYCLES = 4,
  parameter longint LOG_LIMIT    = 20
) (
  input  logic            clk,
  input  logic            rst,

  // closed cells entering the drain queue (P3)
  input  logic            close_valid,
  input  logic [6:0]      close_ctx,
  input  logic            close_slot,

  // slot memory writes (P5)
  input  logic [7:0]      col_we,
  input  logic [71:0]     col_addr,

  // drain row reads
  input  logic            read_valid,
  input  logic [8:0]      read_addr,

  // a beat waited for a slot (ev_drain_stall)
  input  logic            stall
);

  localparam logic [1:0] OPEN    = 2'd0;
  localparam logic [1:0] CLOSED  = 2'd1;
  localparam logic [1:0] HALF0   = 2'd2;
  localparam logic [1:0] DRAINED = 2'd3;

  // The closing op writes its own last bytes two cycles after P3 hands the
  // cell to the drain, so the close takes effect in P5 time. The place stages
  // never stall, which makes the delay exact.
  localparam int CLOSE_DELAY = 2;

  string      dir;
  int         log_file;
  logic [1:0] state      [256];
  longint     closed_at  [256];
  longint     drained_at [256];
  longint     logged_at  [256];
  logic [CLOSE_DELAY-1:0]      delay_valid;
  logic [CLOSE_DELAY-1:0][7:0] delay_slot;
  longint     cycle;

  // Counts for the summary line
  longint     closes;
  longint     half0_reads;
  longint     half1_reads;
  longint     writes;
  longint     reuses;
  longint     quick_reuses;
  longint     min_gap;
  longint     violations;
  longint     order_errors;
  longint     resets;
  longint     stalls;
  longint     waits;
  longint     wait_start;
  realtime    wait_time;
  logic       stalled;
  logic [8:0] row;

  initial begin
    if (!$value$plusargs("dir=%s", dir))
      dir = ".";
    log_file = $fopen($sformatf("%s/slots.log", dir), "w");
    closes       = 0;
    half0_reads  = 0;
    half1_reads  = 0;
    writes       = 0;
    reuses       = 0;
    quick_reuses = 0;
    min_gap      = -1;
    violations   = 0;
    order_errors = 0;
    resets       = 0;
    stalls       = 0;
    waits        = 0;
    stalled      = 1'b0;
    cycle        = 0;
    delay_valid  = '0;
    for (int slot = 0; slot < 256; slot++) begin
      state[slot]     = OPEN;
      logged_at[slot] = -1;
    end
  end

  function automatic string state_name(input logic [1:0] value);
    case (value)
      OPEN:    return "open";
      CLOSED:  return "closed";
      HALF0:   return "half0";
      default: return "drained";
    endcase
  endfunction

  task automatic report_order(input string what, input int slot);
    order_errors++;
    if (order_errors <= LOG_LIMIT)
      $fwrite(log_file, "X %0.3f %0d %0d %s %s\n", $realtime, cycle, slot, what,
              state_name(state[slot]));
  endtask

  // The probe is a procedural model, so its state is updated in place
  /* verilator lint_off BLKSEQ */

  // A core reset drops every open and queued cell
  always @(posedge rst) begin
    resets++;
    $fwrite(log_file, "R %0.3f %0d\n", $realtime, cycle);
  end

  always @(posedge clk or posedge rst)
    if (rst) begin
      for (int slot = 0; slot < 256; slot++)
        state[slot] = OPEN;
      delay_valid = '0;
      stalled     = 1'b0;
    end else begin
      int slot;
      cycle++;

      // A wait is one run of stall cycles, held by one beat
      if (stall) begin
        stalls++;
        if (!stalled) begin
          waits++;
          wait_start = cycle;
          wait_time  = $realtime;
        end
      end else if (stalled && waits <= LOG_LIMIT)
        $fwrite(log_file, "S %0.3f %0d %0d\n", wait_time, wait_start, cycle - wait_start);
      stalled = stall;

      // Writes see the state left by the previous cycle
      for (int column = 0; column < 8; column++)
        if (col_we[column]) begin
          row  = col_addr[9*column +: 9];
          slot = int'(row[8:1]);
          writes++;
          if (state[slot] == CLOSED || state[slot] == HALF0) begin
            violations++;
            if (violations <= LOG_LIMIT && logged_at[slot] != cycle)
              $fwrite(log_file, "W %0.3f %0d %0d %0d %s %0d\n", $realtime, cycle, slot,
                      row[0], state_name(state[slot]), cycle - closed_at[slot]);
            logged_at[slot] = cycle;
          end else if (state[slot] == DRAINED) begin
            reuses++;
            if (min_gap < 0 || cycle - drained_at[slot] < min_gap)
              min_gap = cycle - drained_at[slot];
            if (cycle - drained_at[slot] <= REUSE_CYCLES)
              quick_reuses++;
            state[slot] = OPEN;
          end
        end

      // A close meets the half 0 read in the same cycle when the drain is idle
      if (delay_valid[CLOSE_DELAY-1]) begin
        slot = int'(delay_slot[CLOSE_DELAY-1]);
        if (state[slot] == CLOSED || state[slot] == HALF0)
          report_order("close", slot);
        state[slot]     = CLOSED;
        closed_at[slot] = cycle;
        closes++;
      end
      delay_valid = {delay_valid[CLOSE_DELAY-2:0], close_valid};
      delay_slot  = {delay_slot[CLOSE_DELAY-2:0], close_ctx, close_slot};

      if (read_valid) begin
        slot = int'(read_addr[8:1]);
        if (!read_addr[0]) begin
          half0_reads++;
          if (state[slot] != CLOSED)
            report_order("read0", slot);
          state[slot] = HALF0;
        end else begin
          half1_reads++;
          if (state[slot] != HALF0)
            report_order("read1", slot);
          state[slot]      = DRAINED;
          drained_at[slot] = cycle;
        end
      end
    end

  /* verilator lint_on BLKSEQ */

  final begin
    $fwrite(log_file, "N %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d\n", closes,
            half0_reads, half1_reads, writes, reuses, quick_reuses, REUSE_CYCLES, min_gap,
            violations, order_errors, resets, stalls, waits);
    $fclose(log_file);
  end

endmodule
