// Local release stage of a synchronised reset: asynchronous assert, release one clk edge later
module hs_reset_stage #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              async_rst,
  output logic [COPIES-1:0] rst
);

  // Start set, for the same reason as in hs_reset_sync
  /* verilator lint_off PROCASSINIT */
  logic [COPIES-1:0] held = '1;
  /* verilator lint_on PROCASSINIT */

  // Every stage has the same inputs, so keep stops Yosys merging the copies
  // and the stages of other units back into one flop.
  (* keep *)
  always_ff @(posedge clk or posedge async_rst)
    if (async_rst)
      held <= '1;
    else
      held <= '0;

  always_comb rst = held;

endmodule
