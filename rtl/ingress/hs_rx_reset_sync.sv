// Reset synchronizer, asynchronous assert and synchronous release
module hs_rx_reset_sync (
  input  logic clk,
  input  logic async_reset,
  output logic sync_reset
);

  logic first;

  always_ff @(posedge clk or posedge async_reset)
    if (async_reset) begin
      first      <= 1'b1;
      sync_reset <= 1'b1;
    end else begin
      first      <= 1'b0;
      sync_reset <= first;
    end

endmodule
