// Two-entry register slice for a valid/ready stream: both directions registered
module hs_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;

  // The spare catches the transfer that was already under way when the far
  // side stopped, so in_ready can come from a flop at the full rate.
  assign in_ready = ~spare_valid;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (out_ready || !out_valid) begin
        out_valid   <= spare_valid | in_valid;
        spare_valid <= 1'b0;
      end else if (in_valid && !spare_valid)
        spare_valid <= 1'b1;
    end

  always_ff @(posedge clk) begin
    if (out_ready || !out_valid)
      out_data <= spare_valid ? spare_data : in_data;
    if (in_valid && !spare_valid)
      spare_data <= in_data;
  end

endmodule
