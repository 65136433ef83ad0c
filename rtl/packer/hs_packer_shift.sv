// One stage of the placement rotator; positions wrap modulo OUT_WIDTH
module hs_packer_shift #(
  parameter int IN_WIDTH  = 16,
  parameter int OUT_WIDTH = 17,
  parameter int STEP      = 1
) (
  input  logic                          shift,
  input  logic [IN_WIDTH-1:0][7:0]      in_data,
  input  logic [IN_WIDTH-1:0]           in_valid,
  output logic [OUT_WIDTH-1:0][7:0]     out_data,
  output logic [OUT_WIDTH-1:0]          out_valid
);

  for (genvar p = 0; p < OUT_WIDTH; p++) begin : g_position
    localparam int FROM = (p - STEP + OUT_WIDTH) % OUT_WIDTH;

    if (p < IN_WIDTH && FROM < IN_WIDTH) begin : g_both
      assign out_data[p]  = shift ? in_data[FROM]  : in_data[p];
      assign out_valid[p] = shift ? in_valid[FROM] : in_valid[p];
    end else if (p < IN_WIDTH) begin : g_stay
      assign out_data[p]  = in_data[p];
      assign out_valid[p] = !shift && in_valid[p];
    end else begin : g_moved
      assign out_data[p]  = in_data[FROM];
      assign out_valid[p] = shift && in_valid[FROM];
    end
  end

endmodule
