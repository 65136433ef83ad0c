// Flush scanner: deadline and idle closes
module hs_packer_scan (
  input  logic         clk,
  input  logic         rst,

  // copy of the open-cell state, written by P3
  input  logic         copy_we,
  input  logic [6:0]   copy_ctx,
  input  logic         copy_open,
  input  logic [15:0]  copy_deadline,

  input  logic [15:0]  now_ts,
  input  logic [11:0]  sendable_cells,
  input  logic [8:0]   cfg_close_margin,
  input  logic [31:0]  xoff_eff,
  input  logic         idle_close_req,

  // close request to the pipeline
  output logic         close_valid,
  output logic         close_idle,
  output logic [6:0]   close_ctx,
  input  logic         close_take
);

  // Copy
  logic [127:0] open_flag;
  (* ram_style = "distributed" *)
  logic [15:0]  deadline_copy [128];

  always_ff @(posedge clk)
    if (copy_we)
      deadline_copy[copy_ctx] <= copy_deadline;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      open_flag <= '0;
    else if (copy_we)
      open_flag[copy_ctx] <= copy_open;

  // Threshold in ticks
  logic [12:0] threshold;

  always_ff @(posedge clk)
    threshold <= {4'd0, cfg_close_margin} + 13'(({sendable_cells, 2'd0} + {2'd0, sendable_cells}) >> 3);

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
  logic        test_valid;
  logic [6:0]  test_ctx;
  logic        test_open;
  logic        test_held;
  logic [15:0] test_deadline;
  logic [15:0] test_slack;
  logic        test_due;

  assign test_due = test_valid && test_open && $signed(test_slack) <= $signed({3'd0, threshold});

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
      test_ctx      <= read_ctx;
      test_open     <= read_open;
      test_held     <= xoff_eff[read_ctx[6:2]];
      test_deadline <= read_deadline;
      test_slack    <= read_deadline - now_ts;
    end

  // Earliest open context of the sweep whose destination is not held
  logic        best_valid;
  logic [6:0]  best_ctx;
  logic [15:0] best_deadline;
  logic        candidate_valid;
  logic [6:0]  candidate_ctx;
  logic        best_take;

  assign best_take = test_valid && test_open && !test_held &&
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
    end

    if (!hold && test_valid && test_ctx == 7'd127)
      candidate_ctx <= best_take ? test_ctx : best_ctx;

    if (idle_close_req && !idle_valid && candidate_valid)
      idle_ctx <= candidate_ctx;
  end

endmodule
