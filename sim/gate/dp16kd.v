// DP16KD block RAM model for gate-level runs of the Yosys netlist
`timescale 1ps/1fs

// The array is kept as 2,048 bytes of 9 bits, which is how the block stores
// data with its parity bits, so every port width sees one layout. Widths of
// 1, 2 and 4 use the 8 data bits of a byte. A write of 36 bits takes DIA as
// its low half and DIB as its high half, with four byte enables on ADA[3:0],
// and the read port B then drives both DOA and DOB.
//
// Yosys gives this design only output registers off (NOREG), chip selects
// decoded as 0b000 and the same width on both ports, so the model stops on
// any other setting rather than guess at it. A read in the edge in which the
// other port writes the same byte returns the old byte.
module DP16KD #(
  parameter integer DATA_WIDTH_A = 18,
  parameter integer DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED",
  parameter INIT_DATA = "STATIC",
  parameter WID = 0,
  parameter [319:0] INITVAL_00 = 320'h0,
  parameter [319:0] INITVAL_01 = 320'h0,
  parameter [319:0] INITVAL_02 = 320'h0,
  parameter [319:0] INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0,
  parameter [319:0] INITVAL_05 = 320'h0,
  parameter [319:0] INITVAL_06 = 320'h0,
  parameter [319:0] INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0,
  parameter [319:0] INITVAL_09 = 320'h0,
  parameter [319:0] INITVAL_0A = 320'h0,
  parameter [319:0] INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0,
  parameter [319:0] INITVAL_0D = 320'h0,
  parameter [319:0] INITVAL_0E = 320'h0,
  parameter [319:0] INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0,
  parameter [319:0] INITVAL_11 = 320'h0,
  parameter [319:0] INITVAL_12 = 320'h0,
  parameter [319:0] INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0,
  parameter [319:0] INITVAL_15 = 320'h0,
  parameter [319:0] INITVAL_16 = 320'h0,
  parameter [319:0] INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0,
  parameter [319:0] INITVAL_19 = 320'h0,
  parameter [319:0] INITVAL_1A = 320'h0,
  parameter [319:0] INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0,
  parameter [319:0] INITVAL_1D = 320'h0,
  parameter [319:0] INITVAL_1E = 320'h0,
  parameter [319:0] INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0,
  parameter [319:0] INITVAL_21 = 320'h0,
  parameter [319:0] INITVAL_22 = 320'h0,
  parameter [319:0] INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0,
  parameter [319:0] INITVAL_25 = 320'h0,
  parameter [319:0] INITVAL_26 = 320'h0,
  parameter [319:0] INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0,
  parameter [319:0] INITVAL_29 = 320'h0,
  parameter [319:0] INITVAL_2A = 320'h0,
  parameter [319:0] INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0,
  parameter [319:0] INITVAL_2D = 320'h0,
  parameter [319:0] INITVAL_2E = 320'h0,
  parameter [319:0] INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0,
  parameter [319:0] INITVAL_31 = 320'h0,
  parameter [319:0] INITVAL_32 = 320'h0,
  parameter [319:0] INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0,
  parameter [319:0] INITVAL_35 = 320'h0,
  parameter [319:0] INITVAL_36 = 320'h0,
  parameter [319:0] INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0,
  parameter [319:0] INITVAL_39 = 320'h0,
  parameter [319:0] INITVAL_3A = 320'h0,
  parameter [319:0] INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0,
  parameter [319:0] INITVAL_3D = 320'h0,
  parameter [319:0] INITVAL_3E = 320'h0,
  parameter [319:0] INITVAL_3F = 320'h0
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
  input  DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4,
  input  ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
  output DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,

  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
  input  DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4,
  input  ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
  output DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  localparam WIDE = (DATA_WIDTH_A == 36);

  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9,
                     DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9,
                     DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4,
                     ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4,
                     ADB3, ADB2, ADB1, ADB0};

  wire [17:0] doa;
  wire [17:0] dob;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9,
          DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = doa;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9,
          DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = dob;

  reg [8:0]  memory [0:2047];
  reg [17:0] read_a;
  reg [17:0] read_b;
  reg [17:0] read_low;

  // Initial contents, 18 bits in every 20 of an INITVAL
  localparam [64*320-1:0] INITVAL = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

  integer index;

  initial begin
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG" || CSDECODE_A != "0b000" ||
        CSDECODE_B != "0b000" || DATA_WIDTH_A != DATA_WIDTH_B || CLKAMUX != "CLKA" ||
        CLKBMUX != "CLKB") begin
      $display("ERROR DP16KD %m: configuration not modelled (widths %0d and %0d)",
               DATA_WIDTH_A, DATA_WIDTH_B);
      $finish;
    end
    for (index = 0; index < 2048; index = index + 1)
      memory[index] = INITVAL[(index / 32) * 320 + ((index / 2) % 16) * 20 + 9 * (index % 2) +: 9];
    read_a   = 18'd0;
    read_b   = 18'd0;
    read_low = 18'd0;
  end

  // Addressing. Widths up to 9 find their byte in address bits 13:3 and the
  // bits inside it below that, an 18-bit word is bytes 2w and 2w+1 and a
  // 36-bit word bytes 4w to 4w+3.
  function [10:0] first_byte(input integer width, input [13:0] address);
    case (width)
      36:      first_byte = {address[13:5], 2'b00};
      18:      first_byte = {address[13:4], 1'b0};
      default: first_byte = address[13:3];
    endcase
  endfunction

  function [35:0] read_word(input integer width, input [13:0] address);
    reg [10:0] at;
    begin
      at = first_byte(width, address);
      case (width)
        1:       read_word = {35'd0, memory[at][address[2:0]]};
        2:       read_word = {34'd0, memory[at][2 * address[2:1] +: 2]};
        4:       read_word = {32'd0, memory[at][4 * address[2] +: 4]};
        9:       read_word = {27'd0, memory[at]};
        18:      read_word = {18'd0, memory[at + 1], memory[at]};
        default: read_word = {memory[at + 3], memory[at + 2], memory[at + 1], memory[at]};
      endcase
    end
  endfunction

  // Byte enables sit on the low address bits of the wide ports
  task write_word(input integer width, input [13:0] address, input [35:0] data);
    reg [10:0] at;
    reg [8:0]  merged;
    begin
      at = first_byte(width, address);
      merged = memory[at];
      case (width)
        1:  merged[address[2:0]] = data[0];
        2:  merged[2 * address[2:1] +: 2] = data[1:0];
        4:  merged[4 * address[2] +: 4] = data[3:0];
        default: merged = data[8:0];
      endcase
      if (width <= 9)
        memory[at] <= merged;
      else if (width == 18) begin
        if (address[0]) memory[at]     <= data[8:0];
        if (address[1]) memory[at + 1] <= data[17:9];
      end else begin
        if (address[0]) memory[at]     <= data[8:0];
        if (address[1]) memory[at + 1] <= data[17:9];
        if (address[2]) memory[at + 2] <= data[26:18];
        if (address[3]) memory[at + 3] <= data[35:27];
      end
    end
  endtask

  // What a port's output shows after its own write
  function [17:0] after_write(input [8*16-1:0] mode, input integer width, input [13:0] address,
                              input [17:0] held, input [17:0] old, input [17:0] data);
    if (mode == "READBEFOREWRITE")
      after_write = old;
    else if (mode != "WRITETHROUGH")
      after_write = held;
    else if (width == 18)
      after_write = {address[1] ? data[17:9] : old[17:9], address[0] ? data[8:0] : old[8:0]};
    else
      after_write = data & ((18'd1 << width) - 18'd1);
  endfunction

  wire reset_a = (RESETMODE == "ASYNC") && RSTA;
  wire reset_b = (RESETMODE == "ASYNC") && RSTB;

  // Chip selects decoded as 0b000, where an open pin counts as low
  wire enable_a = CEA && !(CSA2 === 1'b1 || CSA1 === 1'b1 || CSA0 === 1'b1);
  wire enable_b = CEB && !(CSB2 === 1'b1 || CSB1 === 1'b1 || CSB0 === 1'b1);

  assign doa = WIDE ? read_low : read_a;
  assign dob = read_b;

  // Port A, or the write side of a 36-bit block. A synchronous reset clears
  // the output whatever the enables are and blocks the write.
  always @(posedge CLKA or posedge reset_a)
    if (reset_a || RSTA)
      read_a <= 18'd0;
    else if (enable_a) begin
      if (WEA)
        write_word(DATA_WIDTH_A, ada, WIDE ? {dib, dia} : {18'd0, dia});
      if (WEA)
        read_a <= after_write(WRITEMODE_A, DATA_WIDTH_A, ada, read_a,
                              read_word(DATA_WIDTH_A, ada), dia);
      else
        read_a <= read_word(DATA_WIDTH_A, ada);
    end

  // Port B, the read side of a 36-bit block
  always @(posedge CLKB or posedge reset_b)
    if (reset_b || RSTB) begin
      read_b   <= 18'd0;
      read_low <= 18'd0;
    end else if (enable_b) begin
      if (WIDE)
        {read_b, read_low} <= read_word(36, adb);
      else if (WEB) begin
        write_word(DATA_WIDTH_B, adb, {18'd0, dib});
        read_b <= after_write(WRITEMODE_B, DATA_WIDTH_B, adb, read_b,
                              read_word(DATA_WIDTH_B, adb), dib);
      end else
        read_b <= read_word(DATA_WIDTH_B, adb);
    end

endmodule
