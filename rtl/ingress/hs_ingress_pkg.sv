// Ingress helpers and admission register defaults
package hs_ingress_pkg;

  // Reset values for the admission registers held in hs_host. They are read
  // there, not in the ingress units.
  /* verilator lint_off UNUSEDPARAM */
  localparam logic [11:0] RESERVE_DEFAULT       = 12'd512;
  localparam logic [3:0]  DT_ALPHA_DEFAULT      = 4'd8;
  localparam logic [11:0] BACKLOG_LIMIT_DEFAULT = 12'd240;
  /* verilator lint_on UNUSEDPARAM */

  // Ethernet CRC-32, one byte, least significant bit first
  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 8; i++)
      next = (next[0] ^ data[i]) ? ((next >> 1) ^ 32'hEDB88320) : (next >> 1);
    return next;
  endfunction

  // Pointer codes, up to 10 bits
  function automatic logic [9:0] to_gray(logic [9:0] value);
    return value ^ (value >> 1);
  endfunction

  // Cells reserved for a frame of the given length, ceil(length / 58) + 1.
  // 1130 / 65536 overshoots 1/58 by 1.1e-6, which stays below the smallest
  // remainder gap (1/58) for every length up to 2,047.
  function automatic logic [5:0] cells_reserved(logic [10:0] length);
    logic [22:0] biased;
    biased = 23'(length) + 23'd115;
    return 6'(((biased << 10) + (biased << 6) + (biased << 5) + (biased << 3) + (biased << 1)) >> 16);
  endfunction

  // Data words of a frame in the port FIFO
  function automatic logic [6:0] frame_words(logic [10:0] length);
    return 7'((12'(length) + 12'd15) >> 4);
  endfunction

endpackage
