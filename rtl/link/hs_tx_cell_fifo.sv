// Four-cell crossing FIFO from core_clk to tx_clk with the cell CRC
//
// The core side writes the four words of a cell into LUT RAM and folds each
// word into the CRC-24, so the CRC is stored next to the cell when the last
// word arrives and the cell is committed. Only whole cells cross, as 3-bit
// Gray counts. Both sides are emptied together through a request and
// acknowledge handshake after a reset of either domain, and the core side
// keeps cq_ready low until the handshake has completed. The cells that a tx
// reset drops after their take are reported one at a time with their
// destination once the handshake is over, from a count of the cells sent that
// no reset clears.
module hs_tx_cell_fifo
  import hs_link_pkg::CRC24_INIT, hs_link_pkg::crc24_word_xor;
(
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         cq_valid,
  output logic         cq_ready,
  input  logic [127:0] cq_data,
  input  logic         cq_last,
  input  logic         cq_bad,
  input  logic [4:0]   cq_dest,
  input  logic         tx_rst_request,
  output logic         flush_valid,
  output logic [4:0]   flush_dest,

  input  logic         tx_clk,
  input  logic         tx_rst,
  input  logic         slot_decide,
  input  logic         slot_last,
  input  logic         slot_pop,
  input  logic [1:0]   read_word,
  output logic [127:0] read_data,
  output logic         start_ok,
  output logic [23:0]  start_crc,
  output logic         start_bad
);

  logic [127:0] cell_mem [16];
  logic [24:0]  crc_mem  [4];
  logic [4:0]   dest_mem [4];

  function automatic logic [2:0] to_gray(input logic [2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [2:0] from_gray(input logic [2:0] value);
    return {value[2], value[2] ^ value[1], value[2] ^ value[1] ^ value[0]};
  endfunction

  // ---------------------------------------------------------------- core side

  typedef enum logic [2:0] {
    WR_REQUEST,
    WR_ZERO,
    WR_DROP,
    WR_WAIT,
    WR_OPEN
  } write_state_e;

  write_state_e write_state;
  logic         flush_req;
  logic [2:0]   write_count, write_gray;
  logic [1:0]   write_word;
  logic         write_discard;
  logic [23:0]  write_crc;
  logic [2:0]   read_gray_core, read_count_core;
  logic         flush_ack_core, tx_down_core, tx_request_core;
  logic         tx_down;
  logic         flush_ack;
  /* verilator lint_off PROCASSINIT */
  logic [2:0]   read_gray = '0;
  /* verilator lint_on PROCASSINIT */

  hs_sync #(.WIDTH(3)) sync_read_gray (
    .clk(core_clk), .rst(1'b0), .in(read_gray), .out(read_gray_core));

  hs_sync #(.WIDTH(3)) sync_tx_state (
    .clk(core_clk), .rst(1'b0),
    .in({flush_ack, tx_down, tx_rst_request}),
    .out({flush_ack_core, tx_down_core, tx_request_core}));

  assign read_count_core = from_gray(read_gray_core);

  wire cell_space  = (write_count - read_count_core) != 3'd4;
  wire tx_gone     = tx_down_core | tx_request_core;
  assign cq_ready  = (write_state == WR_OPEN) & cell_space;
  wire word_in     = cq_valid & cq_ready;
  wire store       = word_in & ~write_discard;

  wire [23:0] crc_start = (write_word == 2'd0) ? CRC24_INIT : write_crc;
  wire [23:0] crc_next  = crc24_word_xor(crc_start, cq_data);

  // Cell words and CRC
  always_ff @(posedge core_clk) begin
    if (store) cell_mem[{write_count[1:0], write_word}] <= cq_data;
    if (store) dest_mem[write_count[1:0]] <= cq_dest;
    if (store && cq_last) crc_mem[write_count[1:0]] <= {cq_bad, crc_next ^ {24{cq_bad}}};
    if (word_in) write_crc <= crc_next;
  end

  // The write count and its Gray copy are changed only by a commit or inside
  // the handshake, never by core_rst. Clearing them at the reset itself would
  // hand the tx side a count that jumps while it may still be reading, which
  // is how stale cells would leak out.
  always_ff @(posedge core_clk) begin
    if (write_state == WR_REQUEST && flush_ack_core) begin
      write_count <= '0;
      write_gray  <= '0;
    end else if (store && cq_last) begin
      write_count <= write_count + 3'd1;
      write_gray  <= to_gray(write_count + 3'd1);
    end
  end

  // Port state and flush handshake
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      write_state   <= WR_REQUEST;
      flush_req     <= 1'b1;
      write_word    <= '0;
      write_discard <= 1'b0;
    end else begin
      if (word_in) write_word <= cq_last ? 2'd0 : write_word + 2'd1;
      if (word_in && cq_last) write_discard <= 1'b0;

      case (write_state)
        WR_OPEN:
          if (tx_gone) begin
            write_state <= WR_REQUEST;
            flush_req   <= 1'b1;
          end
        WR_REQUEST:
          if (flush_ack_core) begin
            write_state <= WR_ZERO;
            // A cell cut by a tx reset is finished by the sender after the
            // port reopens, so its remaining words are taken and dropped.
            if (write_word != 2'd0) write_discard <= 1'b1;
          end
        // The zeroed count must reach the tx side before the request falls,
        // so the request is held for two more cycles.
        WR_ZERO:
          write_state <= WR_DROP;
        WR_DROP: begin
          write_state <= WR_WAIT;
          flush_req   <= 1'b0;
        end
        default:
          if (tx_gone) begin
            write_state <= WR_REQUEST;
            flush_req   <= 1'b1;
          end else if (!flush_ack_core) begin
            write_state <= WR_OPEN;
          end
      endcase
    end

  // ------------------------------------------------------------------ tx side

  logic [2:0] write_gray_tx, write_count_tx;
  logic       flush_req_tx;
  /* verilator lint_off PROCASSINIT */
  logic [2:0] read_count = '0;
  /* verilator lint_on PROCASSINIT */

  hs_sync #(.WIDTH(3)) sync_write_gray (
    .clk(tx_clk), .rst(1'b0), .in(write_gray), .out(write_gray_tx));

  logic       flush_req_sync;

  hs_sync sync_flush_req (
    .clk(tx_clk), .rst(1'b0), .in(flush_req), .out(flush_req_sync));

  // Same depth for the request as for the count
  always_ff @(posedge tx_clk) begin
    write_count_tx <= from_gray(write_gray_tx);
    flush_req_tx   <= flush_req_sync;
  end

  wire [2:0] head_count = read_count + {2'd0, slot_pop};

  assign read_data = cell_mem[{read_count[1:0], read_word}];

  // Slot decision inputs, taken one cycle before the boundary. The flush is
  // judged in the same cycle as start_ok, so a request that arrives in the
  // last cycle of a slot waits for the next boundary instead of zeroing the
  // read count under a cell that has just been started.
  logic flush_due;

  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst) begin
      start_ok  <= 1'b0;
      flush_due <= 1'b0;
    end else if (slot_decide) begin
      start_ok  <= ~flush_req_tx & ~flush_ack & ~tx_down & (write_count_tx != head_count);
      flush_due <= flush_req_tx & ~flush_ack;
    end

  always_ff @(posedge tx_clk)
    if (slot_decide) {start_bad, start_crc} <= crc_mem[head_count[1:0]];

  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst) begin
      flush_ack <= 1'b0;
      tx_down   <= 1'b1;
    end else if (slot_last && flush_due) begin
      flush_ack <= 1'b1;
      tx_down   <= 1'b0;
    end else if (flush_ack && !flush_req_tx) begin
      flush_ack <= 1'b0;
    end

  // The read count is zeroed only inside the handshake, like the write count.
  // A tx reset can come while the core side is still open (at once for the
  // board reset and PLL A), and a count that jumped to zero under it would
  // look like free space.
  always_ff @(posedge tx_clk)
    if (slot_last && flush_due) begin
      read_count <= '0;
      read_gray  <= '0;
    end else if (slot_last && slot_pop) begin
      read_count <= head_count;
      read_gray  <= to_gray(head_count);
    end

  // Cells sent
  // The handshake zeroes read_count before the core side has seen its last
  // value, so the core side counts the drops from this count instead, which
  // runs on through every reset.
  /* verilator lint_off PROCASSINIT */
  logic [2:0] sent_count = '0;
  logic [2:0] sent_gray  = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge tx_clk)
    if (slot_last && slot_pop) begin
      sent_count <= sent_count + 3'd1;
      sent_gray  <= to_gray(sent_count + 3'd1);
    end

  // ------------------------------------------------------------ flush report

  logic [2:0] sent_gray_core, sent_count_core;

  hs_sync #(.WIDTH(3)) sync_sent_gray (
    .clk(core_clk), .rst(1'b0), .in(sent_gray), .out(sent_gray_core));

  assign sent_count_core = from_gray(sent_gray_core);

  // Only a flush that the tx side started is counted. The core reset clears
  // flush_counted, so a flush of its own, or a core reset in the middle of a
  // tx flush, reports nothing.
  logic       flush_counted;
  logic [2:0] flush_written;
  logic       flush_partial;
  logic [2:0] sent_base;
  logic [3:0] flush_mask;
  logic [3:0][4:0] flush_dests;
  logic [2:0] flush_popped;
  logic [2:0] flush_pending;
  logic [3:0] flush_slots;

  // Sent since the last zeroing, read two cycles after the acknowledge, when
  // the last pop has crossed and the tx side cannot start another cell
  assign flush_popped  = sent_count_core - sent_base;
  assign flush_pending = flush_written - flush_popped;

  for (genvar slot = 0; slot < 4; slot++) begin : gen_flush_slot
    wire [1:0] behind = 2'(slot) - flush_popped[1:0];
    assign flush_slots[slot] = {1'b0, behind} < flush_pending
                               || (flush_partial && 2'(slot) == flush_written[1:0]);
  end

  always_ff @(posedge core_clk)
    if (write_state == WR_DROP) begin
      sent_base <= sent_count_core;
      for (int slot = 0; slot < 4; slot++) flush_dests[slot] <= dest_mem[slot];
    end

  always_ff @(posedge core_clk)
    if (write_state == WR_REQUEST && flush_ack_core) begin
      flush_written <= write_count;
      flush_partial <= write_word != 2'd0 && !write_discard;
    end

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      flush_counted <= 1'b0;
      flush_mask    <= '0;
      flush_valid   <= 1'b0;
      flush_dest    <= '0;
    end else begin
      if ((write_state == WR_OPEN || write_state == WR_WAIT) && tx_gone)
        flush_counted <= 1'b1;
      else if (write_state == WR_DROP)
        flush_counted <= 1'b0;

      flush_valid <= 1'b0;
      if (write_state == WR_DROP) begin
        flush_mask <= flush_counted ? flush_slots : 4'd0;
      end else begin
        for (int slot = 3; slot >= 0; slot--)
          if (flush_mask[slot]) begin
            flush_valid <= 1'b1;
            flush_dest  <= flush_dests[slot];
          end
        flush_mask <= flush_mask & (flush_mask - 4'd1);
      end
    end

endmodule
