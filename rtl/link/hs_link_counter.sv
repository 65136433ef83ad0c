// 64-bit event counter built from two 32-bit halves
module hs_link_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        inc,
  output logic [63:0] count
);

  logic [31:0] low, high;
  logic        low_full, low_almost;

  // The carry into the high half is decided one increment ahead, so neither
  // half needs a carry chain longer than 32 bits.
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      low        <= '0;
      high       <= '0;
      low_full   <= 1'b0;
      low_almost <= 1'b0;
    end else if (inc) begin
      low        <= low + 32'd1;
      high       <= high + {31'd0, low_full};
      low_full   <= low_almost;
      low_almost <= (low == 32'hFFFF_FFFD);
    end

  assign count = {high, low};

endmodule
