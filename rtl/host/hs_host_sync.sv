// Two-flop synchroniser for single bits or independent level signals
module hs_host_sync #(
  parameter int         WIDTH = 1,
  parameter logic [0:0] RESET_VALUE = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  (* keep *) logic [WIDTH-1:0] meta;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      meta <= {WIDTH{RESET_VALUE}};
      out  <= {WIDTH{RESET_VALUE}};
    end else begin
      meta <= in;
      out  <= meta;
    end
  end

endmodule
