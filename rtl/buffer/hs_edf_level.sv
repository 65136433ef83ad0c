// One registered level of the earliest-deadline tree
module hs_edf_level #(
  parameter int PAIRS = 64
) (
  input  logic                       clk,
  input  logic                       rst,

  input  logic [2*PAIRS-1:0]         in_valid,
  input  logic [2*PAIRS-1:0][15:0]   in_deadline,
  input  logic [2*PAIRS-1:0][6:0]    in_context,

  output logic [PAIRS-1:0]           out_valid,
  output logic [PAIRS-1:0][15:0]     out_deadline,
  output logic [PAIRS-1:0][6:0]      out_context
);

  // The right entry wins when it alone is valid or its deadline comes first,
  // taken as the sign of the 16-bit difference. Ties go left.
  logic [PAIRS-1:0] take_right;

  always_comb
    for (int i = 0; i < PAIRS; i++)
      take_right[i] = in_valid[2*i+1]
                      && (!in_valid[2*i] || 16'(in_deadline[2*i+1] - in_deadline[2*i]) >= 16'h8000);

  always_ff @(posedge clk or posedge rst)
    if (rst)
      out_valid <= '0;
    else
      for (int i = 0; i < PAIRS; i++)
        out_valid[i] <= in_valid[2*i] || in_valid[2*i+1];

  always_ff @(posedge clk)
    for (int i = 0; i < PAIRS; i++) begin
      out_deadline[i] <= take_right[i] ? in_deadline[2*i+1] : in_deadline[2*i];
      out_context[i]  <= take_right[i] ? in_context[2*i+1]  : in_context[2*i];
    end

endmodule
