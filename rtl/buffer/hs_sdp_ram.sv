// Simple dual-port block RAM, write on port A, registered read on port B
module hs_sdp_ram #(
  parameter int WIDTH = 72,
  parameter int DEPTH = 1024
) (
  input  logic                     clk,

  input  logic                     write_enable,
  input  logic [$clog2(DEPTH)-1:0] write_address,
  input  logic [WIDTH-1:0]         write_data,

  input  logic                     read_enable,
  input  logic [$clog2(DEPTH)-1:0] read_address,
  output logic [WIDTH-1:0]         read_data
);

  // Read-during-write on one address is left undefined so that Yosys maps
  // straight to DP16KD without a bypass. Every user either never reads the
  // word being written or forwards the written value itself.
  (* no_rw_check *) logic [WIDTH-1:0] memory [DEPTH];

  always_ff @(posedge clk)
    if (write_enable)
      memory[write_address] <= write_data;

  always_ff @(posedge clk)
    if (read_enable)
      read_data <= memory[read_address];

endmodule
