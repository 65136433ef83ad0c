// One column of the slot memory, 512 x 32 with byte enables
module hs_packer_column (
  input  logic        clk,
  input  logic        we,
  input  logic [3:0]  be,
  input  logic [8:0]  waddr,
  input  logic [31:0] wdata,
  input  logic [8:0]  raddr,
  output logic [31:0] rdata
);

  // The drain never reads a row in the cycle it is written, so no collision logic is needed
  (* no_rw_check *)
  logic [31:0] mem [512];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++)
      if (we && be[k])
        mem[waddr][8*k +: 8] <= wdata[8*k +: 8];
    rdata <= mem[raddr];
  end

endmodule
