// One level of the earliest-deadline tree, optionally registered
module hs_edf_level #(
  parameter int PAIRS      = 64,
  parameter bit REGISTERED = 1'b0
) (
  // Clock and reset are idle in a combinational level
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                       clk,
  input  logic                       rst,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [2*PAIRS-1:0]         in_valid,
  input  logic [2*PAIRS-1:0][15:0]   in_deadline,
  input  logic [2*PAIRS-1:0][6:0]    in_context,

  output logic [PAIRS-1:0]           out_valid,
  output logic [PAIRS-1:0][15:0]     out_deadline,
  output logic [PAIRS-1:0][6:0]      out_context
);

  logic [PAIRS-1:0]       valid;
  logic [PAIRS-1:0][15:0] deadline;
  logic [PAIRS-1:0][6:0]  context_index;

  // The right entry wins when it alone is valid or its deadline comes first,
  // taken as the sign of the 16-bit difference. Ties go left.
  always_comb
    for (int i = 0; i < PAIRS; i++) begin
      logic take_right;
      take_right = in_valid[2*i+1]
                   && (!in_valid[2*i] || 16'(in_deadline[2*i+1] - in_deadline[2*i]) >= 16'h8000);

      valid[i]         = in_valid[2*i] || in_valid[2*i+1];
      deadline[i]      = take_right ? in_deadline[2*i+1] : in_deadline[2*i];
      context_index[i] = take_right ? in_context[2*i+1]  : in_context[2*i];
    end

  if (REGISTERED) begin : stage
    always_ff @(posedge clk or posedge rst)
      if (rst)
        out_valid <= '0;
      else
        out_valid <= valid;

    always_ff @(posedge clk) begin
      out_deadline <= deadline;
      out_context  <= context_index;
    end
  end else begin : pass
    assign out_valid    = valid;
    assign out_deadline = deadline;
    assign out_context  = context_index;
  end

endmodule
