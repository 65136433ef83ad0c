// One copy of the VLAN map, 4,096 x 8 bits in two EBRs
module hs_vlan_map_bank (
  input  logic        clk,

  input  logic        write_en,
  input  logic [11:0] write_addr,
  input  logic [7:0]  write_data,

  input  logic [11:0] read_addr,
  output logic [7:0]  read_data
);

  logic [7:0] entries [4096];

  always_ff @(posedge clk)
    if (write_en)
      entries[write_addr] <= write_data;

  always_ff @(posedge clk)
    read_data <= entries[read_addr];

endmodule
