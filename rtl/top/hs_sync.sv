// Flop chain for levels that cross into clk
module hs_sync #(
  parameter int               WIDTH       = 1,
  parameter int               STAGES      = 2,
  parameter bit               ASYNC_RESET = 1'b0,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  /* verilator lint_off UNUSEDSIGNAL */
  // Tied low and left unused when ASYNC_RESET is clear
  input  logic             rst,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  (* async_reg = "true", keep *) logic [STAGES-1:0][WIDTH-1:0] chain;

  if (ASYNC_RESET) begin : reset_chain
    always_ff @(posedge clk or posedge rst)
      if (rst)
        chain <= {STAGES{RESET_VALUE}};
      else begin
        chain[0] <= in;
        for (int stage = 1; stage < STAGES; stage++) chain[stage] <= chain[stage-1];
      end
  end else begin : plain_chain
    always_ff @(posedge clk) begin
      chain[0] <= in;
      for (int stage = 1; stage < STAGES; stage++) chain[stage] <= chain[stage-1];
    end
  end

  assign out = chain[STAGES-1];

endmodule
