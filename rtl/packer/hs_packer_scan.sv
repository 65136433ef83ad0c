// Flush scanner: deadline and idle closes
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
  input  logic [11:0]  sendable_cells,
  input  logic [8:0]   cfg_close_margin,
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

  // Copy
  logic [127:0] open_flag;
  (* ram_style = "distributed" *)
  logic [15:0]  deadline_copy [128];
  (* ram_style = "distributed" *)
  logic [5:0]   fill_copy [128];

  always_ff @(posedge clk)
    if (copy_we) begin
      deadline_copy[copy_ctx] <= copy_deadline;
      fill_copy[copy_ctx]     <= copy_fill;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      open_flag <= '0;
    else if (copy_we)
      open_flag[copy_ctx] <= copy_open;

  // Threshold in ticks
  logic [12:0] threshold;

  always_ff @(posedge clk)
    threshold <= {4'd0, cfg_close_margin} + 13'(({sendable_cells, 2'd0} + {2'd0, sendable_cells}) >> 3);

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

  assign close_valid = deadline_valid || idle_valid;
  assign close_idle  = !deadline_valid;
  assign close_ctx   = deadline_valid ? deadline_ctx : idle_ctx;
  assign hold        = deadline_valid && !close_take;

  // Sweep
  logic [6:0]  sweep_ctx;
  logic        read_valid;
  logic [6:0]  read_ctx;
  logic        read_open;
  logic [15:0] read_deadline;
  logic [5:0]  read_fill;
  logic        test_valid;
  logic [6:0]  test_ctx;
  logic        test_open;
  logic        test_held;
  logic [15:0] test_deadline;
  logic [5:0]  test_fill;
  logic [15:0] test_slack;
  logic        test_due;
  logic        test_free;
  logic [9:0]  test_limit;
  logic        test_eligible;

  assign test_due      = test_valid && test_open && $signed(test_slack) <= $signed({3'd0, threshold});
  assign test_eligible = test_free || $signed(test_slack) <= $signed({{6{test_limit[9]}}, test_limit});

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sweep_ctx  <= '0;
      read_valid <= 1'b0;
      test_valid <= 1'b0;
    end else if (!hold) begin
      sweep_ctx  <= sweep_ctx + 7'd1;
      read_valid <= 1'b1;
      test_valid <= read_valid;
    end

  always_ff @(posedge clk)
    if (!hold) begin
      read_ctx      <= sweep_ctx;
      read_open     <= open_flag[sweep_ctx];
      read_deadline <= deadline_copy[sweep_ctx];
      read_fill     <= fill_copy[sweep_ctx];
      test_ctx      <= read_ctx;
      test_open     <= read_open;
      test_held     <= xoff_eff[read_ctx[6:2]];
      test_deadline <= read_deadline;
      test_fill     <= read_fill;
      test_slack    <= read_deadline - now_ts;
      test_free     <= {1'b0, read_fill} >= fill_threshold || hold_off[read_ctx[1:0]];
      test_limit    <= hold_limit[read_ctx[1:0]];
    end

  // Earliest eligible open context of the sweep whose destination is not held
  logic        best_valid;
  logic [6:0]  best_ctx;
  logic [15:0] best_deadline;
  logic [5:0]  best_fill;
  logic        candidate_valid;
  logic [6:0]  candidate_ctx;
  logic [15:0] candidate_deadline;
  logic [5:0]  candidate_fill;
  logic        best_take;

  assign best_take = test_valid && test_open && !test_held && test_eligible &&
                     (!best_valid || $signed(test_deadline - best_deadline) < 0);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      deadline_valid  <= 1'b0;
      idle_valid      <= 1'b0;
      best_valid      <= 1'b0;
      candidate_valid <= 1'b0;
    end else begin
      if (close_take && deadline_valid)
        deadline_valid <= 1'b0;
      if (close_take && !deadline_valid)
        idle_valid <= 1'b0;

      if (!hold && test_due)
        deadline_valid <= 1'b1;

      if (idle_close_req && !idle_valid && candidate_valid) begin
        candidate_valid <= 1'b0;
        idle_valid      <= !xoff_eff[candidate_ctx[6:2]];
      end

      if (!hold && test_valid && test_ctx == 7'd127) begin
        best_valid      <= 1'b0;
        candidate_valid <= best_valid || best_take;
      end else if (!hold && best_take)
        best_valid <= 1'b1;
    end

  always_ff @(posedge clk) begin
    if (!hold && test_due)
      deadline_ctx <= test_ctx;

    if (!hold && best_take) begin
      best_ctx      <= test_ctx;
      best_deadline <= test_deadline;
      best_fill     <= test_fill;
    end

    if (!hold && test_valid && test_ctx == 7'd127) begin
      candidate_ctx      <= best_take ? test_ctx : best_ctx;
      candidate_deadline <= best_take ? test_deadline : best_deadline;
      candidate_fill     <= best_take ? test_fill : best_fill;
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
