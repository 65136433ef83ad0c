// Reset synchroniser: asynchronous assert, release after three edges of clk.
// rst_early is the second stage, for release stages that add the third edge.
module hs_reset_sync (
  input  logic clk,
  input  logic async_rst,
  output logic rst,
  output logic rst_early
);

  // Start set, as the configuration leaves a flop with an asynchronous set.
  // The power-up reset has no rising edge and tx_clk only starts as that reset
  // falls, so without it the tx domain never sees a reset in simulation.
  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *) logic [2:0] stages = '1;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk or posedge async_rst)
    if (async_rst)
      stages <= '1;
    else
      stages <= {stages[1:0], 1'b0};

  // always_comb rather than an assign, because it runs once at time zero after
  // every flop process is waiting. The start value then reaches those flops as
  // a rising edge, which a receive port whose PHY clock never runs needs in a
  // four-state run.
  always_comb begin
    rst       = stages[2];
    rst_early = stages[1];
  end

endmodule
