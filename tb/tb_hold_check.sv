// Reference model of the programmable hold beside the packer's flush scanner
//
// We keep our own copy of the scanner's open flags, deadlines and fills and judge
// every context against the hold rule in every cycle, with the settings in force.
// An idle close that the packer carries out must close a cell that was eligible
// within the last two sweeps, under a hold the very cell whose deadline the scanner
// carried. A context eligible for longer than that must not be passed over.
`timescale 1ps/1fs

module tb_hold_check;

  // Time is counted in sweep steps, which stop while a deadline close waits. The
  // candidate taken at a request comes from the last idle round that ended
  // before it, so it was judged at most two rounds of 128 steps before the
  // request. WINDOW adds the scanner's own stages and the wait for the pipeline
  // to take the close.
  localparam longint WINDOW      = 288;
  localparam longint SWEEP       = 160;
  localparam longint TAKE_LIMIT  = 64;
  localparam longint CLOSE_LIMIT = 256;
  localparam longint LOG_LIMIT   = 20;

  string  dir;
  int     log_file;

  // Scanner copy
  logic        open_copy     [128];
  logic [15:0] deadline_copy [128];
  logic [5:0]  fill_copy     [128];

  // Eligibility of each context's cell, the last step it held and the step from
  // which it has held without a break. A cell is known by its deadline, as P2
  // knows it, so a later cell of the context with the same deadline inherits it.
  longint      eligible_step     [128];
  logic [15:0] eligible_deadline [128];
  longint      since_step        [128];
  logic [15:0] since_deadline    [128];

  // The copy write of this cycle and what it replaces
  logic        write_we;
  logic [6:0]  write_ctx;
  logic        write_open;
  logic [15:0] write_deadline;
  logic [5:0]  write_fill;

  // The idle close in flight
  logic        take_pending;
  logic [6:0]  take_ctx;
  logic [15:0] take_deadline;
  logic [5:0]  take_fill;
  logic        take_held;
  longint      take_step;
  longint      take_cycle;

  // The candidate as the scanner raised it into an idle close
  logic        raised;
  logic [6:0]  raised_ctx;
  logic [15:0] raised_deadline;
  logic [5:0]  raised_fill;

  // An idle request that must lead to an idle close
  logic        expect_pending;
  longint      expect_step;
  longint      expect_since;
  int          expect_ctx;
  logic [15:0] expect_deadline;

  longint      cycle;
  longint      step;
  longint      xoff_step;
  longint      last_take_step;
  logic [31:0] last_xoff;
  logic [8:0]  last_budget;
  logic [6:0]  last_threshold;
  logic [35:0] last_hold;

  // Counts for the summary line
  longint takes;
  longint closes;
  longint aged;
  longint dropped;
  longint races;
  longint shared;
  longint compared;
  longint watched;
  longint held;
  longint settings;
  longint errors;

  initial begin
    if (!$value$plusargs("dir=%s", dir))
      dir = ".";
    log_file = $fopen($sformatf("%s/hold.log", dir), "w");
    takes    = 0;
    closes   = 0;
    aged     = 0;
    dropped  = 0;
    races    = 0;
    shared   = 0;
    compared = 0;
    watched  = 0;
    held     = 0;
    settings = 0;
    errors   = 0;
    cycle    = 0;
    step     = 0;
    last_budget    = '0;
    last_threshold = '0;
    last_hold      = '0;
    clear_state();
  end

  // A core reset empties the copy
  task automatic clear_state();
    for (int c = 0; c < 128; c++) begin
      open_copy[c]         = 1'b0;
      deadline_copy[c]     = '0;
      fill_copy[c]         = '0;
      eligible_step[c]     = -1;
      eligible_deadline[c] = '0;
      since_step[c]        = -1;
      since_deadline[c]    = '0;
    end
    write_we       = 1'b0;
    take_pending   = 1'b0;
    raised         = 1'b0;
    expect_pending = 1'b0;
    xoff_step      = step;
    last_take_step = step;
    last_xoff      = '0;
  endtask

  task automatic report(input string text);
    errors++;
    if (errors <= LOG_LIMIT) begin
      $fwrite(log_file, "E %0.3f %0d %s\n", $realtime, cycle, text);
      $fflush(log_file);
    end
  endtask

  // Rule
  function automatic logic [8:0] hold_of(input logic [35:0] hold, input logic [1:0] traffic_class);
    return hold[9*traffic_class +: 9];
  endfunction

  function automatic logic is_light(input logic [5:0] fill, input logic [6:0] threshold);
    return {1'b0, fill} < threshold;
  endfunction

  function automatic int slack_of(input logic [15:0] deadline, input logic [15:0] now);
    logic [15:0] difference;
    difference = deadline - now;
    return int'($signed(difference));
  endfunction

  function automatic logic eligible(input logic [1:0] traffic_class, input logic [5:0] fill,
                                    input logic [15:0] deadline, input logic [15:0] now,
                                    input logic [8:0] budget, input logic [6:0] threshold,
                                    input logic [35:0] hold);
    if (!is_light(fill, threshold) || hold_of(hold, traffic_class) == 9'd0)
      return 1'b1;
    return slack_of(deadline, now) <= int'(budget) - int'(hold_of(hold, traffic_class));
  endfunction

  // Only where a hold can keep a cell open must an idle close find the cell it was
  // made for. Elsewhere every cell is eligible, and the close takes whatever cell
  // the context has, as in release 1.0.
  function automatic logic holding(input logic [1:0] traffic_class, input logic [6:0] threshold,
                                   input logic [35:0] hold);
    return threshold != 7'd0 && hold_of(hold, traffic_class) != 9'd0;
  endfunction

  function automatic logic not_later(input logic [15:0] first, input logic [15:0] second);
    logic [15:0] difference;
    difference = first - second;
    return $signed(difference) <= 0;
  endfunction

  // The checker is a procedural model, so its state is updated in place
  /* verilator lint_off BLKSEQ */

  always @(posedge tb_top.dut.main.packer.core_clk or posedge tb_top.dut.main.packer.core_rst)
    if (tb_top.dut.main.packer.core_rst === 1'b1)
      clear_state();
    else begin
      logic [15:0] now;
      logic [8:0]  budget;
      logic [6:0]  threshold;
      logic [35:0] hold;
      logic [31:0] xoff;
      logic        any_held;
      logic        quiet;
      int          waiting;

      now       = tb_top.dut.main.packer.u_scan.now_ts;
      budget    = tb_top.dut.main.packer.u_scan.cfg_budget;
      threshold = tb_top.dut.main.packer.u_scan.cfg_fill_threshold;
      hold      = tb_top.dut.main.packer.u_scan.cfg_hold;
      xoff      = tb_top.dut.main.packer.u_scan.xoff_eff;
      cycle++;

      if (!(tb_top.dut.main.packer.u_scan.close_valid === 1'b1 &&
            tb_top.dut.main.packer.u_scan.close_idle !== 1'b1 &&
            tb_top.dut.main.packer.u_scan.close_take !== 1'b1))
        step++;

      if (budget !== last_budget || threshold !== last_threshold || hold !== last_hold) begin
        if (cycle > 1)
          settings++;
        last_budget    = budget;
        last_threshold = threshold;
        last_hold      = hold;
      end
      if (xoff !== last_xoff) begin
        xoff_step = step;
        last_xoff = xoff;
      end
      quiet = step - xoff_step >= WINDOW;

      // Eligibility in this cycle
      any_held = 1'b0;
      waiting  = -1;
      for (int c = 0; c < 128; c++) begin
        if (open_copy[c] &&
            eligible(2'(c), fill_copy[c], deadline_copy[c], now, budget, threshold, hold)) begin
          eligible_step[c]     = step;
          eligible_deadline[c] = deadline_copy[c];
          if (since_step[c] < 0 || since_deadline[c] != deadline_copy[c]) begin
            since_step[c]     = step;
            since_deadline[c] = deadline_copy[c];
          end
          if (step - since_step[c] >= WINDOW && !xoff[c / 4] && waiting < 0)
            waiting = c;
        end else begin
          since_step[c] = -1;
          if (open_copy[c] && !xoff[c / 4])
            any_held = 1'b1;
        end
      end

      // Idle close carried out, reported in the cycle of its copy write, which
      // the packer registers after P3
      if (tb_top.dut.main.packer.ev_close_idle === 1'b1) begin
        write_we = tb_top.dut.main.packer.u_scan.copy_we === 1'b1;
        if (write_we) begin
          write_ctx      = tb_top.dut.main.packer.u_scan.copy_ctx;
          write_open     = open_copy[write_ctx];
          write_deadline = deadline_copy[write_ctx];
          write_fill     = fill_copy[write_ctx];
        end
        if (!write_we)
          report("idle close without a copy write in the same cycle");
        else if (!take_pending)
          report($sformatf("context %0d idle-closed with no idle close in flight", write_ctx));
        else begin
          closes++;
          if (take_ctx != write_ctx)
            report($sformatf("idle close of context %0d was taken for context %0d",
                             write_ctx, take_ctx));
          else if (take_held && holding(write_ctx[1:0], threshold, hold) &&
                   write_deadline != take_deadline)
            report($sformatf("context %0d: idle close carried deadline %0d but closed the cell with deadline %0d (fill %0d)",
                             write_ctx, take_deadline, write_deadline, write_fill));
          else if (!write_open || eligible_deadline[write_ctx] != write_deadline ||
                   eligible_step[write_ctx] < take_step - WINDOW)
            report($sformatf("context %0d: idle close of a cell that was not eligible (fill %0d, threshold %0d, age %0d, hold %0d)",
                             write_ctx, write_fill, threshold,
                             int'(budget) - slack_of(write_deadline, now), hold_of(hold, write_ctx[1:0])));
          if (is_light(write_fill, threshold) && hold_of(hold, write_ctx[1:0]) != 9'd0)
            aged++;
          take_pending = 1'b0;
        end
      end

      // An idle close that found another cell, or none, did nothing
      if (take_pending && cycle - take_cycle > CLOSE_LIMIT) begin
        dropped++;
        if (fill_copy[take_ctx] != 6'd0 && deadline_copy[take_ctx] != take_deadline)
          races++;
        if (fill_copy[take_ctx] != 6'd0 && deadline_copy[take_ctx] == take_deadline &&
            fill_copy[take_ctx] < take_fill)
          shared++;
        take_pending = 1'b0;
      end

      // Idle close taken from the scanner. No context that was eligible through
      // the whole of the candidate's sweep may have an earlier deadline.
      if (tb_top.dut.main.packer.u_scan.close_valid === 1'b1 &&
          tb_top.dut.main.packer.u_scan.close_idle === 1'b1 &&
          tb_top.dut.main.packer.u_scan.close_take === 1'b1) begin
        if (take_pending) begin
          dropped++;
          if (fill_copy[take_ctx] != 6'd0 && deadline_copy[take_ctx] != take_deadline)
            races++;
          if (fill_copy[take_ctx] != 6'd0 && deadline_copy[take_ctx] == take_deadline &&
              fill_copy[take_ctx] < take_fill)
            shared++;
        end
        if (raised && (tb_top.dut.main.packer.u_scan.close_ctx != raised_ctx ||
                       tb_top.dut.main.packer.u_scan.close_deadline != raised_deadline ||
                       tb_top.dut.main.packer.u_scan.close_fill != raised_fill))
          report($sformatf("idle close taken for context %0d with deadline %0d and fill %0d, but raised for context %0d with deadline %0d and fill %0d",
                           tb_top.dut.main.packer.u_scan.close_ctx,
                           tb_top.dut.main.packer.u_scan.close_deadline,
                           tb_top.dut.main.packer.u_scan.close_fill,
                           raised_ctx, raised_deadline, raised_fill));
        raised = 1'b0;
        takes++;
        take_pending   = 1'b1;
        take_held      = holding(2'(tb_top.dut.main.packer.u_scan.close_ctx), threshold, hold);
        take_ctx       = tb_top.dut.main.packer.u_scan.close_ctx;
        take_deadline  = tb_top.dut.main.packer.u_scan.close_deadline;
        take_fill      = tb_top.dut.main.packer.u_scan.close_fill;
        take_step      = step;
        take_cycle     = cycle;
        last_take_step = step;
        expect_pending = 1'b0;

        if (quiet && waiting >= 0) begin
          compared++;
          for (int c = 0; c < 128; c++)
            if (since_step[c] >= 0 && step - since_step[c] >= WINDOW && !xoff[c / 4] &&
                !not_later(take_deadline, deadline_copy[c]))
              report($sformatf("idle close took context %0d with deadline %0d while context %0d with deadline %0d had been eligible for %0d steps",
                               take_ctx, take_deadline, c, deadline_copy[c],
                               step - since_step[c]));
        end
      end

      // The close must carry the candidate of the last complete sweep as it
      // stood when the request raised it, however long SEL takes to take it
      if (tb_top.dut.main.packer.u_scan.idle_close_req === 1'b1 &&
          tb_top.dut.main.packer.u_scan.idle_valid !== 1'b1 &&
          tb_top.dut.main.packer.u_scan.candidate_valid === 1'b1 &&
          !xoff[tb_top.dut.main.packer.u_scan.candidate_ctx[6:2]]) begin
        raised          = 1'b1;
        raised_ctx      = tb_top.dut.main.packer.u_scan.candidate_ctx;
        raised_deadline = tb_top.dut.main.packer.u_scan.candidate_deadline;
        raised_fill     = tb_top.dut.main.packer.u_scan.candidate_fill;
      end

      // A request with an eligible context waiting must be answered, unless a
      // recent close used up the candidate of the current sweep
      if (expect_pending && step - expect_step > TAKE_LIMIT) begin
        report($sformatf("context %0d (deadline %0d) had been eligible for %0d steps at the idle request %0d steps ago, which got no idle close",
                         expect_ctx, expect_deadline, expect_since, step - expect_step));
        expect_pending = 1'b0;
      end
      if (tb_top.dut.main.packer.u_scan.idle_close_req === 1'b1) begin
        if (any_held)
          held++;
        if (quiet && waiting >= 0 && !expect_pending && step - last_take_step > SWEEP) begin
          watched++;
          expect_pending  = 1'b1;
          expect_step     = step;
          expect_ctx      = waiting;
          expect_deadline = deadline_copy[waiting];
          expect_since    = step - since_step[waiting];
        end
      end

      // Copy write
      if (tb_top.dut.main.packer.u_scan.copy_we === 1'b1) begin
        write_ctx               = tb_top.dut.main.packer.u_scan.copy_ctx;
        open_copy[write_ctx]     = tb_top.dut.main.packer.u_scan.copy_open;
        deadline_copy[write_ctx] = tb_top.dut.main.packer.u_scan.copy_deadline;
        fill_copy[write_ctx]     = tb_top.dut.main.packer.u_scan.copy_fill;
      end
    end

  /* verilator lint_on BLKSEQ */

  final begin
    $fwrite(log_file, "N %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d\n", takes, closes, aged,
            dropped, races, compared, watched, held, settings, errors, shared);
    $fclose(log_file);
  end

endmodule
