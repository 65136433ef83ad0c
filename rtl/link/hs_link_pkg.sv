// CRCs and slot patterns of the fabric and flow-control links
package hs_link_pkg;

  // Each link module uses only part of this package
  /* verilator lint_off UNUSEDPARAM */

  // Frame-lane and flow-control constants of the link formats
  localparam logic [5:0]  TX_MARKER  = 6'b110100;
  localparam logic [1:0]  SLOT_IDLE  = 2'd0;
  localparam logic [1:0]  SLOT_CELL  = 2'd1;
  localparam logic [1:0]  SLOT_TRAIN = 2'd2;
  // Lane test slots carry no type on the frame lane, so the reserved code is
  // free to mark them inside the sequencer
  localparam logic [1:0]  SLOT_PATTERN = 2'd3;
  localparam logic [11:0] FC_SYNC    = 12'hE4B;

  localparam logic [23:0] CRC24_POLY = 24'h864CFB;
  localparam logic [23:0] CRC24_INIT = 24'hB704CE;
  localparam logic [15:0] CRC16_POLY = 16'h1021;
  localparam logic [15:0] CRC16_INIT = 16'hFFFF;

  // Training bytes T[0] to T[7]
  localparam logic [63:0] TRAIN_BYTES = 64'hFF00_FF00_F00F_CC33;

  // Bits are taken most significant first
  function automatic logic [23:0] crc24_word(input logic [23:0] crc, input logic [127:0] data);
    logic [23:0] state;
    logic        feedback;
    state = crc;
    for (int i = 127; i >= 0; i--) begin
      feedback = state[23] ^ data[i];
      state    = {state[22:0], 1'b0} ^ (feedback ? CRC24_POLY : 24'h0);
    end
    return state;
  endfunction

  function automatic logic [15:0] crc16_header(input logic [47:0] data);
    logic [15:0] state;
    logic        feedback;
    state = CRC16_INIT;
    for (int i = 47; i >= 0; i--) begin
      feedback = state[15] ^ data[i];
      state    = {state[14:0], 1'b0} ^ (feedback ? CRC16_POLY : 16'h0);
    end
    return state;
  endfunction

  // The logic versions below XOR each output bit over a fixed mask of the
  // inputs. The loop form above synthesizes as a ripple of 128 stages,
  // because the tools do not rebalance it.
  localparam int CRC24_INPUTS = 24 + 128;
  localparam int CRC16_INPUTS = 48;

  function automatic logic [24*CRC24_INPUTS-1:0] crc24_masks();
    logic [24*CRC24_INPUTS-1:0] masks;
    logic [23:0]                column;
    for (int i = 0; i < CRC24_INPUTS; i++) begin
      if (i < 128) column = crc24_word(24'h0, 128'(1) << i);
      else         column = crc24_word(24'(1) << (i - 128), 128'h0);
      for (int j = 0; j < 24; j++) masks[CRC24_INPUTS*j + i] = column[j];
    end
    return masks;
  endfunction

  function automatic logic [16*CRC16_INPUTS-1:0] crc16_masks();
    logic [16*CRC16_INPUTS-1:0] masks;
    logic [15:0]                column;
    logic [15:0]                offset;
    offset = crc16_header(48'h0);
    for (int i = 0; i < CRC16_INPUTS; i++) begin
      column = crc16_header(48'(1) << i) ^ offset;
      for (int j = 0; j < 16; j++) masks[CRC16_INPUTS*j + i] = column[j];
    end
    return masks;
  endfunction

  localparam logic [24*CRC24_INPUTS-1:0] CRC24_MASKS = crc24_masks();
  localparam logic [16*CRC16_INPUTS-1:0] CRC16_MASKS = crc16_masks();
  localparam logic [15:0]                CRC16_OFFSET = crc16_header(48'h0);

  function automatic logic [23:0] crc24_word_xor(input logic [23:0] crc, input logic [127:0] data);
    logic [23:0] result;
    for (int j = 0; j < 24; j++)
      result[j] = ^({crc, data} & CRC24_MASKS[CRC24_INPUTS*j +: CRC24_INPUTS]);
    return result;
  endfunction

  function automatic logic [15:0] crc16_header_xor(input logic [47:0] data);
    logic [15:0] result;
    for (int j = 0; j < 16; j++)
      result[j] = ^(data & CRC16_MASKS[CRC16_INPUTS*j +: CRC16_INPUTS]);
    return result ^ CRC16_OFFSET;
  endfunction

  // Data lane word of cycle k in a training slot
  function automatic logic [63:0] train_word(input logic [2:0] cycle);
    logic [7:0] pattern;
    pattern = TRAIN_BYTES[8 * (7 - int'(cycle)) +: 8];
    return {8{pattern}};
  endfunction

  function automatic logic [23:0] fixed_slot_crc(input logic train);
    logic [23:0]  state;
    logic [127:0] word;
    state = CRC24_INIT;
    for (int w = 0; w < 4; w++) begin
      word  = train ? {train_word(3'(2 * w)), train_word(3'(2 * w + 1))} : 128'h0;
      state = crc24_word(state, word);
    end
    return state;
  endfunction

  localparam logic [23:0] CRC_IDLE_SLOT  = fixed_slot_crc(1'b0);
  localparam logic [23:0] CRC_TRAIN_SLOT = fixed_slot_crc(1'b1);

  // PRBS-31 (x^31 + x^28 + 1), first bit in the most significant place. Every
  // new bit depends on bits at least 27 back, so a cycle's bits all come
  // straight from the state.
  localparam logic [30:0] PRBS_SEED = 31'h7FFF_FFFF;

  // Both read only the top of the state
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [3:0] prbs_four(input logic [30:0] state);
    return state[30:27] ^ state[27:24];
  endfunction

  function automatic logic [1:0] prbs_two(input logic [30:0] state);
    return state[30:29] ^ state[27:26];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  /* verilator lint_on UNUSEDPARAM */

endpackage
