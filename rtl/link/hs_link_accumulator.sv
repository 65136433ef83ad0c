// 64-bit sum of small steps, built from two 32-bit halves
module hs_link_accumulator #(
  parameter int STEP_BITS = 6
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 add,
  input  logic [STEP_BITS-1:0] step,
  output logic [63:0]          total
);

  logic [31:0] low, low_shown, high;
  logic        carry;

  // The carry reaches the high half a cycle after the low half moves, so the
  // low half is shown a cycle late too, and the two halves of total always
  // belong to the same sum.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      low       <= '0;
      low_shown <= '0;
      high      <= '0;
      carry     <= 1'b0;
    end else begin
      if (add) {carry, low} <= {1'b0, low} + 33'(step);
      else     carry        <= 1'b0;
      high      <= high + {31'd0, carry};
      low_shown <= low;
    end

  assign total = {high, low_shown};

endmodule
