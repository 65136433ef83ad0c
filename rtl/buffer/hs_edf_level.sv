// One registered level of the earliest-deadline tree
module hs_edf_level #(
  parameter int PAIRS = 64
) (
  input  logic                       clk,
  input  logic                       rst,

  input  logic [2*PAIRS-1:0]         in_valid,
  input  logic [2*PAIRS-1:0]         in_drop,
  input  logic [2*PAIRS-1:0][15:0]   in_deadline,
  input  logic [2*PAIRS-1:0][6:0]    in_context,

  output logic [PAIRS-1:0]           out_valid,
  output logic [PAIRS-1:0][15:0]     out_deadline,
  output logic [PAIRS-1:0][6:0]      out_context
);

  // The right entry wins when it alone is kept or its deadline comes first,
  // taken as the sign of the 16-bit difference. Ties go left. The deadline
  // order does not depend on the drop inputs, so the drop check runs beside
  // the comparison and the two meet only in the final select.
  logic [PAIRS-1:0]   right_earlier;
  logic [2*PAIRS-1:0] kept;
  logic [PAIRS-1:0]   take_right;

  assign kept = in_valid & ~in_drop;

  always_comb
    for (int i = 0; i < PAIRS; i++) begin
      right_earlier[i] = 16'(in_deadline[2*i+1] - in_deadline[2*i]) >= 16'h8000;
      take_right[i]    = kept[2*i+1] && (!kept[2*i] || right_earlier[i]);
    end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      out_valid <= '0;
    else
      for (int i = 0; i < PAIRS; i++)
        out_valid[i] <= kept[2*i] || kept[2*i+1];

  always_ff @(posedge clk)
    for (int i = 0; i < PAIRS; i++) begin
      out_deadline[i] <= take_right[i] ? in_deadline[2*i+1] : in_deadline[2*i];
      out_context[i]  <= take_right[i] ? in_context[2*i+1]  : in_context[2*i];
    end

endmodule
