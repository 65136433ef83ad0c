// Byte placement of one beat into the slot memory columns (P3 to P5)
module hs_packer_place (
  input  logic                 clk,
  input  logic                 rst,

  // beat in P3
  input  logic                 in_valid,
  input  logic [6:0]           in_ctx,
  input  logic                 in_slot,
  input  logic                 in_overflow,
  input  logic                 in_segment,
  input  logic                 in_first,
  input  logic [2:0]           in_port,
  input  logic [5:0]           in_base,
  input  logic [4:0]           in_bytes,
  input  logic [10:0]          in_left,
  input  logic [127:0]         in_data,

  // closing op of any kind, carried to P5 for the slot checks
  input  logic                 in_seal,
  input  logic [7:0]           in_seal_id,

  // column writes in P5
  output logic [7:0]           col_we,
  output logic [7:0][3:0]      col_be,
  output logic [7:0][8:0]      col_addr,
  output logic [7:0][31:0]     col_data,
  output logic                 col_seal,
  output logic [7:0]           col_seal_id
);

  // P3: sub-header fields
  logic [5:0]  room;
  logic [10:0] left_b;
  logic [5:0]  length_a;
  logic [5:0]  length_b;
  logic        last_a;
  logic        last_b;

  assign room     = 6'd0 - in_base;
  assign last_a   = in_left <= {5'd0, room};
  assign length_a = last_a ? in_left[5:0] : room;
  assign left_b   = in_left - {5'd0, room};
  assign last_b   = left_b <= 11'd58;
  assign length_b = last_b ? left_b[5:0] : 6'd58;

  // Data byte i goes to ring position i + base - 6, modulo 58, which is cell position
  // 6 plus the ring position. Wrapping past byte 63 lands in the next cell at byte 6.
  logic [5:0]        amount;
  logic [15:0][7:0]  ring0;
  logic [15:0]       valid0;
  logic [16:0][7:0]  ring1;
  logic [16:0]       valid1;
  logic [18:0][7:0]  ring2;
  logic [18:0]       valid2;
  logic [22:0][7:0]  ring3;
  logic [22:0]       valid3;
  logic [63:4]       hit_a_high;

  assign amount = in_base - 6'd6;

  for (genvar i = 0; i < 16; i++) begin : g_ring
    assign ring0[i]  = in_data[127 - 8*i -: 8];
    assign valid0[i] = 5'(i) < in_bytes;
  end

  hs_packer_shift #(.IN_WIDTH(16), .OUT_WIDTH(17), .STEP(1)) u_shift1 (
    .shift(amount[0]), .in_data(ring0), .in_valid(valid0), .out_data(ring1), .out_valid(valid1));
  hs_packer_shift #(.IN_WIDTH(17), .OUT_WIDTH(19), .STEP(2)) u_shift2 (
    .shift(amount[1]), .in_data(ring1), .in_valid(valid1), .out_data(ring2), .out_valid(valid2));
  hs_packer_shift #(.IN_WIDTH(19), .OUT_WIDTH(23), .STEP(4)) u_shift3 (
    .shift(amount[2]), .in_data(ring2), .in_valid(valid2), .out_data(ring3), .out_valid(valid3));

  for (genvar j = 4; j < 64; j++) begin : g_hit
    assign hit_a_high[j] = in_segment && 6'(j) == in_base - 6'd2;
  end

  logic              p4_valid;
  logic [6:0]        p4_ctx;
  logic              p4_slot;
  logic              p4_overflow;
  logic              p4_seal;
  logic [7:0]        p4_seal_id;
  logic [15:0]       p4_header_a;
  logic [15:0]       p4_header_b;
  logic [2:0]        p4_amount;
  logic [22:0][7:0]  p4_ring;
  logic [22:0]       p4_valid_ring;
  logic [63:4]       p4_hit_a_high;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      p4_valid <= 1'b0;
      p4_seal  <= 1'b0;
    end else begin
      p4_valid <= in_valid;
      p4_seal  <= in_seal;
    end

  always_ff @(posedge clk) begin
    p4_ctx        <= in_ctx;
    p4_slot       <= in_slot;
    p4_overflow   <= in_overflow;
    p4_seal_id    <= in_seal_id;
    p4_header_a   <= {in_first, last_a, in_port, 5'd0, length_a};
    p4_header_b   <= {1'b0, last_b, in_port, 5'd0, length_b};
    p4_amount     <= amount[5:3];
    p4_ring       <= ring3;
    p4_valid_ring <= valid3;
    p4_hit_a_high <= hit_a_high;
  end

  // P4: last three shift stages and sub-header insertion
  logic [30:0][7:0]  ring4;
  logic [30:0]       valid4;
  logic [46:0][7:0]  ring5;
  logic [46:0]       valid5;
  logic [57:0][7:0]  ring6;
  logic [57:0]       valid6;
  logic [63:4]       hit_a_low;

  hs_packer_shift #(.IN_WIDTH(23), .OUT_WIDTH(31), .STEP(8)) u_shift4 (
    .shift(p4_amount[0]), .in_data(p4_ring), .in_valid(p4_valid_ring), .out_data(ring4),
    .out_valid(valid4));
  hs_packer_shift #(.IN_WIDTH(31), .OUT_WIDTH(47), .STEP(16)) u_shift5 (
    .shift(p4_amount[1]), .in_data(ring4), .in_valid(valid4), .out_data(ring5), .out_valid(valid5));
  hs_packer_shift #(.IN_WIDTH(47), .OUT_WIDTH(58), .STEP(32)) u_shift6 (
    .shift(p4_amount[2]), .in_data(ring5), .in_valid(valid5), .out_data(ring6), .out_valid(valid6));

  assign hit_a_low = {p4_hit_a_high[62:4], 1'b0};

  logic [63:0][7:0] window;
  logic [63:0]      window_be;

  // Bytes 0 to 3 take the header in the drain
  for (genvar j = 0; j < 64; j++) begin : g_window
    if (j < 4) begin : g_header
      assign window[j]    = 8'd0;
      assign window_be[j] = 1'b0;
    end else if (j < 6) begin : g_header_b
      assign window[j]    = p4_hit_a_high[j] ? p4_header_a[15:8] :
                            hit_a_low[j]     ? p4_header_a[7:0]  :
                            j == 4           ? p4_header_b[15:8] : p4_header_b[7:0];
      assign window_be[j] = p4_valid && (p4_hit_a_high[j] || hit_a_low[j] || p4_overflow);
    end else begin : g_data
      assign window[j]    = p4_hit_a_high[j] ? p4_header_a[15:8] :
                            hit_a_low[j]     ? p4_header_a[7:0]  : ring6[j-6];
      assign window_be[j] = p4_valid && (valid6[j-6] || p4_hit_a_high[j] || hit_a_low[j]);
    end
  end

  // Fold into columns. A beat never touches both words of one column.
  logic [7:0]       fold_we;
  logic [7:0][3:0]  fold_be;
  logic [7:0][8:0]  fold_addr;
  logic [7:0][31:0] fold_data;

  for (genvar c = 0; c < 8; c++) begin : g_fold
    logic low;

    assign low          = |window_be[4*c +: 4];
    assign fold_we[c]   = low || |window_be[32 + 4*c +: 4];
    assign fold_addr[c] = {p4_ctx, low ? p4_slot ^ p4_overflow : p4_slot, !low};
    assign fold_be[c]   = low ? {window_be[4*c], window_be[4*c+1], window_be[4*c+2], window_be[4*c+3]}
                              : {window_be[32+4*c], window_be[33+4*c], window_be[34+4*c],
                                 window_be[35+4*c]};
    assign fold_data[c] = low ? {window[4*c], window[4*c+1], window[4*c+2], window[4*c+3]}
                              : {window[32+4*c], window[33+4*c], window[34+4*c], window[35+4*c]};
  end

  // P5 registers feed the memory write ports
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      col_we   <= '0;
      col_seal <= 1'b0;
    end else begin
      col_we   <= fold_we;
      col_seal <= p4_seal;
    end

  always_ff @(posedge clk) begin
    col_be      <= fold_be;
    col_addr    <= fold_addr;
    col_data    <= fold_data;
    col_seal_id <= p4_seal_id;
  end

endmodule
