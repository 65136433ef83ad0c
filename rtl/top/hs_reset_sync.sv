// Reset synchroniser: asynchronous assert, release after three edges of clk
module hs_reset_sync (
  input  logic clk,
  input  logic async_rst,
  output logic rst
);

  (* async_reg = "true" *) logic [2:0] stages;

  always_ff @(posedge clk or posedge async_rst)
    if (async_rst)
      stages <= '1;
    else
      stages <= {stages[1:0], 1'b0};

  assign rst = stages[2];

endmodule
