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

  // Zero, as the EBRs are after configuration, so every VLAN starts unmapped.
  // Yosys carries this into INITVAL. Two entries a pass keep the loop under
  // the unroll limit of read_slang, and Icarus takes no default pattern.
  initial
    for (int entry = 0; entry < 4096; entry += 2) begin
      entries[entry]     = 8'd0;
      entries[entry + 1] = 8'd0;
    end

  always_ff @(posedge clk)
    if (write_en)
      entries[write_addr] <= write_data;

  always_ff @(posedge clk)
    read_data <= entries[read_addr];

endmodule
