// Flush scanner: deadline and idle closes
//
// The copy of the open cells is split into four banks by ctx[6:5], and each
// step of the sweep reads the same entry ctx[4:0] of every bank, so the four
// contexts of a step share a class and a sweep takes 32 steps. A step with
// several due contexts raises their deadline closes one at a time and waits in
// the judge stage until the last is raised. The idle candidate is the earliest
// eligible context of each step, and then of an idle round of four sweeps.
//
// A partial cell is due when its slack is at most the close threshold of its
// deadline's bucket from hs_packer_ahead, or when a later bucket is due, so
// cells fall due in the order of their deadlines. A cell 224 ticks or more
// from its deadline takes the threshold over all sendable cells.
module hs_packer_scan (
  input  logic         clk,
  input  logic         rst,

  // copy of the open-cell state, written by P3
  input  logic         copy_we,
  input  logic [6:0]   copy_ctx,
  input  logic         copy_open,
  input  logic [15:0]  copy_deadline,
  input  logic [5:0]   copy_fill,

  input  logic [15:0]  now_ts,
  input  logic [15:0][12:0] near_thr,
  input  logic [16:0]  near_due,
  input  logic [3:0]   near_base,
  input  logic [12:0]  full_thr,
  input  logic [8:0]   cfg_budget,
  input  logic [6:0]   cfg_fill_threshold,
  input  logic [35:0]  cfg_hold,
  input  logic [31:0]  xoff_eff,
  input  logic         idle_close_req,

  // close request to the pipeline
  output logic         close_valid,
  output logic         close_idle,
  output logic [6:0]   close_ctx,
  output logic [15:0]  close_deadline,
  output logic [5:0]   close_fill,
  input  logic         close_take,

  // classes whose idle closes must find the judged cell
  output logic [3:0]   hold_active
);

  // Open flags
  logic [127:0] open_flag;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      open_flag <= '0;
    else if (copy_we)
      open_flag[copy_ctx] <= copy_open;

  // Hold limits per class
  // A light cell is old enough once its slack has fallen to budget - hold.
  // The limits are registered from the settings, so the sweep compares the
  // slack with a flop and the subtractors stay off the sweep path.
  logic [3:0][9:0] hold_limit;
  logic [3:0]      hold_off;
  logic [6:0]      fill_threshold;
  logic            threshold_off;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      hold_limit[k] <= {1'b0, cfg_budget} - {1'b0, cfg_hold[9*k +: 9]};
      hold_off[k]   <= cfg_hold[9*k +: 9] == 9'd0;
    end
    fill_threshold <= cfg_fill_threshold;
    threshold_off  <= cfg_fill_threshold == 7'd0;
  end

  // A hold can keep a cell of class k open
  assign hold_active = ~hold_off & {4{!threshold_off}};

  // Requests
  logic        deadline_valid;
  logic [6:0]  deadline_ctx;
  logic        idle_valid;
  logic [6:0]  idle_ctx;
  logic        hold;
  logic        advance;

  // A take is registered before it clears the request, and the request is
  // masked in the cycle after it. close_take comes through the pipeline
  // stall, and the request flops and the sweep behind them pulled the stall's
  // logic across the device (P1 to P2 paths of 88.2 and 90.2 MHz core_clk).
  // The sweep waits until the request has cleared, two cycles per deadline
  // close.
  logic taken_deadline;
  logic taken_idle;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      taken_deadline <= 1'b0;
      taken_idle     <= 1'b0;
    end else begin
      taken_deadline <= close_take && deadline_valid;
      taken_idle     <= close_take && !deadline_valid;
    end

  assign close_valid = (deadline_valid || idle_valid) && !taken_deadline && !taken_idle;
  assign close_idle  = !deadline_valid;
  assign close_ctx   = deadline_valid ? deadline_ctx : idle_ctx;

  assign hold = deadline_valid;

  // Sweep. The top two bits of the index count the sweeps of an idle round,
  // which keeps idle closes at one per 128 steps, the rate that the hold and
  // its light-load figures are built on.
  logic [6:0]  sweep_index;
  logic        test_valid;
  logic [6:0]  test_index;
  logic [9:0]  test_limit;
  logic        judge_valid;
  logic [6:0]  judge_index;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sweep_index <= '0;
      test_valid  <= 1'b0;
      judge_valid <= 1'b0;
    end else if (advance) begin
      sweep_index <= sweep_index + 7'd1;
      test_valid  <= 1'b1;
      judge_valid <= test_valid;
    end

  always_ff @(posedge clk)
    if (advance) begin
      test_index  <= sweep_index;
      test_limit  <= hold_limit[sweep_index[1:0]];
      judge_index <= test_index;
    end

  // Test and judge, one context per bank. The LUT RAM of 32 entries reads
  // through one 2:1 select, so the slack is taken straight from its output.
  logic [3:0][15:0] test_deadlines;
  logic [3:0]       judge_due;
  logic [3:0]       judge_eligible;
  logic [3:0][15:0] judge_deadline;
  logic [3:0][5:0]  judge_fill;

  for (genvar b = 0; b < 4; b++) begin : bank
    (* ram_style = "distributed" *)
    logic [15:0] deadline_copy [32];
    (* ram_style = "distributed" *)
    logic [5:0]  fill_copy [32];

    always_ff @(posedge clk)
      if (copy_we && copy_ctx[6:5] == 2'(b)) begin
        deadline_copy[copy_ctx[4:0]] <= copy_deadline;
        fill_copy[copy_ctx[4:0]]     <= copy_fill;
      end

    logic [6:0]  read_ctx;
    logic        read_open;
    logic [15:0] read_deadline;
    logic [5:0]  read_fill;
    logic        test_open;
    logic        test_held;
    logic [15:0] test_deadline;
    logic [5:0]  test_fill;
    logic [15:0] test_slack;
    logic [3:0]  read_bucket;
    logic [12:0] test_thr;
    logic        test_later_due;
    logic        test_free;
    logic        due;
    logic        eligible;
    logic [15:0] deadline;
    logic [5:0]  fill;

    assign read_ctx      = {2'(b), sweep_index[4:0]};
    assign read_open     = open_flag[read_ctx];
    assign read_deadline = deadline_copy[sweep_index[4:0]];
    assign read_fill     = fill_copy[sweep_index[4:0]];
    assign read_bucket   = read_deadline[7:4] - near_base;

    always_ff @(posedge clk) if (advance) begin
      test_open     <= read_open;
      test_held     <= xoff_eff[read_ctx[6:2]];
      test_deadline <= read_deadline;
      test_fill     <= read_fill;
      test_slack    <= read_deadline - now_ts;
      test_thr      <= near_thr[read_bucket];
      test_later_due <= near_due[5'(read_bucket) + 5'd1];
      test_free     <= {1'b0, read_fill} >= fill_threshold || hold_off[read_ctx[1:0]];
      deadline      <= test_deadline;
      fill          <= test_fill;
    end

    // due and eligible feed advance, their own load enable, so they start
    // from reset like the other control flops of the sweep
    always_ff @(posedge clk or posedge rst)
      if (rst) begin
        due      <= 1'b0;
        eligible <= 1'b0;
      end else if (advance) begin
        due      <= test_valid && test_open &&
                    ($signed(test_slack) < $signed(16'd224)
                       ? $signed(test_slack) <= $signed({3'd0, test_thr}) || test_later_due
                       : $signed(test_slack) <= $signed({3'd0, full_thr}));
        eligible <= test_valid && test_open && !test_held &&
                    (test_free || $signed(test_slack) <= $signed({{6{test_limit[9]}}, test_limit}));
      end

    assign test_deadlines[b] = test_deadline;
    assign judge_due[b]      = due;
    assign judge_eligible[b] = eligible;
    assign judge_deadline[b] = deadline;
    assign judge_fill[b]     = fill;
  end

  // Order of the four deadlines of a step, one bit for each pair of banks
  // (01, 02, 03, 12, 13, 23), set when the lower bank comes first. A tie goes
  // to the lower bank.
  logic [5:0] judge_before;

  always_ff @(posedge clk)
    if (advance) begin
      judge_before[0] <= $signed(test_deadlines[0] - test_deadlines[1]) <= 0;
      judge_before[1] <= $signed(test_deadlines[0] - test_deadlines[2]) <= 0;
      judge_before[2] <= $signed(test_deadlines[0] - test_deadlines[3]) <= 0;
      judge_before[3] <= $signed(test_deadlines[1] - test_deadlines[2]) <= 0;
      judge_before[4] <= $signed(test_deadlines[1] - test_deadlines[3]) <= 0;
      judge_before[5] <= $signed(test_deadlines[2] - test_deadlines[3]) <= 0;
    end

  // Deadline closes of the step, lowest bank first
  logic [3:0] raised;
  logic [3:0] pending;
  logic [3:0] pick;
  logic [1:0] pick_bank;

  assign pending = judge_due & ~raised;
  assign pick    = pending & -pending;
  assign advance = !hold && (pending & ~pick) == 4'd0;

  function automatic logic [1:0] lowest_bank(input logic [3:0] banks);
    lowest_bank = 2'd0;
    for (int b = 3; b >= 0; b--)
      if (banks[b])
        lowest_bank = 2'(b);
  endfunction

  assign pick_bank = lowest_bank(pending);

  always_ff @(posedge clk or posedge rst)
    if (rst)
      raised <= '0;
    else if (advance)
      raised <= '0;
    else if (!hold)
      raised <= raised | pick;

  // Earliest eligible context of the step
  logic [3:0]  first;
  logic [1:0]  first_bank;
  logic        step_valid;
  logic        step_found;
  logic        step_last;
  logic [6:0]  step_ctx;
  logic [15:0] step_deadline;
  logic [5:0]  step_fill;

  assign first[0] = judge_eligible[0] &&
                    (!judge_eligible[1] || judge_before[0]) &&
                    (!judge_eligible[2] || judge_before[1]) &&
                    (!judge_eligible[3] || judge_before[2]);
  assign first[1] = judge_eligible[1] &&
                    (!judge_eligible[0] || !judge_before[0]) &&
                    (!judge_eligible[2] || judge_before[3]) &&
                    (!judge_eligible[3] || judge_before[4]);
  assign first[2] = judge_eligible[2] &&
                    (!judge_eligible[0] || !judge_before[1]) &&
                    (!judge_eligible[1] || !judge_before[3]) &&
                    (!judge_eligible[3] || judge_before[5]);
  assign first[3] = judge_eligible[3] &&
                    (!judge_eligible[0] || !judge_before[2]) &&
                    (!judge_eligible[1] || !judge_before[4]) &&
                    (!judge_eligible[2] || !judge_before[5]);

  assign first_bank = lowest_bank(first);

  always_ff @(posedge clk or posedge rst)
    if (rst)
      step_valid <= 1'b0;
    else if (advance)
      step_valid <= judge_valid;

  always_ff @(posedge clk)
    if (advance) begin
      step_found    <= first != 4'd0;
      step_last     <= judge_index == 7'd127;
      step_ctx      <= {first_bank, judge_index[4:0]};
      step_deadline <= judge_deadline[first_bank];
      step_fill     <= judge_fill[first_bank];
    end

  // Earliest eligible open context of the round whose destination is not held
  logic        best_valid;
  logic [6:0]  best_ctx;
  logic [15:0] best_deadline;
  logic [5:0]  best_fill;
  logic        candidate_valid;
  logic [6:0]  candidate_ctx;
  logic [15:0] candidate_deadline;
  logic [5:0]  candidate_fill;
  logic        best_take;

  assign best_take = step_valid && step_found &&
                     (!best_valid || $signed(step_deadline - best_deadline) < 0);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      deadline_valid  <= 1'b0;
      idle_valid      <= 1'b0;
      best_valid      <= 1'b0;
      candidate_valid <= 1'b0;
    end else begin
      if (taken_deadline)
        deadline_valid <= 1'b0;
      if (taken_idle)
        idle_valid <= 1'b0;

      if (!hold && pending != 4'd0)
        deadline_valid <= 1'b1;

      if (idle_close_req && !idle_valid && candidate_valid) begin
        candidate_valid <= 1'b0;
        idle_valid      <= !xoff_eff[candidate_ctx[6:2]];
      end

      if (advance && step_valid && step_last) begin
        best_valid      <= 1'b0;
        candidate_valid <= best_valid || best_take;
      end else if (advance && best_take)
        best_valid <= 1'b1;
    end

  always_ff @(posedge clk) begin
    if (!hold && pending != 4'd0)
      deadline_ctx <= {pick_bank, judge_index[4:0]};

    if (advance && best_take) begin
      best_ctx      <= step_ctx;
      best_deadline <= step_deadline;
      best_fill     <= step_fill;
    end

    if (advance && step_valid && step_last) begin
      candidate_ctx      <= best_take ? step_ctx : best_ctx;
      candidate_deadline <= best_take ? step_deadline : best_deadline;
      candidate_fill     <= best_take ? step_fill : best_fill;
    end

    // The deadline and fill go with the close, so that P2 closes only the
    // cell this sweep judged and not a younger one opened in its place. The
    // fill matters when two frames share a stamp and so a deadline.
    if (idle_close_req && !idle_valid && candidate_valid) begin
      idle_ctx       <= candidate_ctx;
      close_deadline <= candidate_deadline;
      close_fill     <= candidate_fill;
    end
  end

endmodule
