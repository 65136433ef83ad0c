// Cell store of hs_buffer: 16 ECC banks, read pipeline and the cell-out queue.
// Word w of cell c sits in bank {c[0], w} at address c[10:1], so a 32-byte
// half written by the packer lands on four banks and a 16-byte read on two.
// A read goes through four register stages (bank output, bank multiplexer,
// syndrome, SECDED correction) into a 16-word queue that feeds cq_*. The
// sequence stamp of the cell's destination goes into word 0 on its way into
// the queue.
module hs_buffer_store
  import hs_secded_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         write_valid,
  input  logic [10:0]  write_cell,
  input  logic         write_half,
  input  logic [255:0] write_data,
  input  logic [1:0]   write_inject,

  input  logic         read_valid,
  input  logic [10:0]  read_cell,
  input  logic [1:0]   read_pair,
  input  logic [4:0]   read_dest,

  input  logic [31:0]  cfg_seq_enable,

  output logic         cq_valid,
  input  logic         cq_ready,
  output logic [127:0] cq_data,
  output logic         cq_last,
  output logic         cq_bad,
  output logic [4:0]   cq_dest,
  output logic         cell_sent,

  output logic [1:0]   ev_ecc_corrected,
  output logic [1:0]   ev_ecc_uncorrected
);

  localparam int BANKS = 16;

  // Write stage
  logic         w_valid;
  logic [10:0]  w_cell;
  logic         w_half;
  logic [255:0] w_data;
  logic [1:0]   w_inject;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      w_valid <= 1'b0;
    else
      w_valid <= write_valid;

  always_ff @(posedge clk) begin
    w_cell   <= write_cell;
    w_half   <= write_half;
    w_data   <= write_data;
    w_inject <= write_valid ? write_inject : 2'd0;
  end

  // Encode the four words of the half
  logic [3:0][71:0] w_word;

  always_comb begin
    for (int i = 0; i < 4; i++)
      w_word[i] = secded_encode(w_data[255 - 64*i -: 64]);
    w_word[0][0] = w_word[0][0] ^ (w_inject != 2'd0);
    w_word[0][1] = w_word[0][1] ^ (w_inject == 2'd2);
  end

  // Banks
  logic [BANKS-1:0]       bank_read;
  logic [BANKS-1:0]       bank_read_d;
  logic [BANKS-1:0][71:0] bank_out;
  logic [BANKS-1:0][71:0] bank_q;

  for (genvar b = 0; b < BANKS; b++) begin : bank
    localparam logic       CELL_BIT  = 1'(b >> 3);
    localparam logic       HALF      = 1'(b >> 2);
    localparam logic [1:0] WORD_LOW  = 2'(b);
    localparam logic [1:0] PAIR      = 2'(b >> 1);

    assign bank_read[b] = read_valid && read_cell[0] == CELL_BIT && read_pair == PAIR;

    hs_sdp_ram #(.WIDTH(72), .DEPTH(1024)) ram (
      .clk           (clk),
      .write_enable  (w_valid && w_cell[0] == CELL_BIT && w_half == HALF),
      .write_address (w_cell[10:1]),
      .write_data    (w_word[WORD_LOW]),
      .read_enable   (bank_read[b]),
      .read_address  (read_cell[10:1]),
      .read_data     (bank_out[b])
    );

    // Stage 1. Unread banks are cleared so that stage 2 is a plain OR.
    always_ff @(posedge clk)
      if (!bank_read_d[b])
        bank_q[b] <= '0;
      else
        bank_q[b] <= bank_out[b];
  end

  // Read sideband, aligned with the block RAM output (r1), stage 1 (r2),
  // stage 2 (r3), the syndrome (r4) and the correction (r5)
  logic       r1_valid, r2_valid, r3_valid, r4_valid, r5_valid;
  logic [1:0] r1_pair,  r2_pair,  r3_pair,  r4_pair;
  logic [4:0] r1_dest,  r2_dest,  r3_dest,  r4_dest,  r5_dest;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      r3_valid <= 1'b0;
      r4_valid <= 1'b0;
      r5_valid <= 1'b0;
    end else begin
      r1_valid <= read_valid;
      r2_valid <= r1_valid;
      r3_valid <= r2_valid;
      r4_valid <= r3_valid;
      r5_valid <= r4_valid;
    end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      bank_read_d <= '0;
    else
      bank_read_d <= bank_read;

  always_ff @(posedge clk) begin
    r1_pair <= read_pair;
    r2_pair <= r1_pair;
    r3_pair <= r2_pair;
    r4_pair <= r3_pair;
    r1_dest <= read_dest;
    r2_dest <= r1_dest;
    r3_dest <= r2_dest;
    r4_dest <= r3_dest;
    r5_dest <= r4_dest;
  end

  // Stage 2, bank multiplexer
  logic [1:0][71:0] r3_word;

  always_ff @(posedge clk) begin
    logic [1:0][71:0] merged;
    merged = '0;
    for (int b = 0; b < BANKS; b++)
      merged[b % 2] = merged[b % 2] | bank_q[b];
    r3_word <= merged;
  end

  // Stage 3, syndromes
  logic [1:0][63:0] r4_word;
  logic [1:0][7:0]  r4_syndrome;

  always_ff @(posedge clk) begin
    r4_word[0]     <= r3_word[0][63:0];
    r4_word[1]     <= r3_word[1][63:0];
    r4_syndrome[0] <= secded_syndrome(r3_word[0]);
    r4_syndrome[1] <= secded_syndrome(r3_word[1]);
  end

  // Stage 4, correction
  secded_result_t even_result, odd_result;
  logic           cell_bad;
  logic           bad_so_far;

  always_comb begin
    even_result = secded_correct(r4_word[0], r4_syndrome[0]);
    odd_result  = secded_correct(r4_word[1], r4_syndrome[1]);
    bad_so_far  = (r4_pair != 2'd0 && cell_bad) || even_result.uncorrectable || odd_result.uncorrectable;
  end

  logic [127:0] r5_data;
  logic [1:0]   r5_corrected;
  logic [1:0]   r5_uncorrectable;
  logic         r5_last;
  logic         r5_bad;

  always_ff @(posedge clk) begin
    r5_data          <= {even_result.data, odd_result.data};
    r5_corrected     <= {odd_result.corrected, even_result.corrected};
    r5_uncorrectable <= {odd_result.uncorrectable, even_result.uncorrectable};
    r5_last          <= r4_pair == 2'd3;
    r5_bad           <= bad_so_far;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)
      cell_bad <= 1'b0;
    else if (r4_valid)
      cell_bad <= bad_so_far;

  assign ev_ecc_corrected   = r5_corrected & {2{r5_valid}};
  assign ev_ecc_uncorrected = r5_uncorrectable & {2{r5_valid}};

  // Sequence stamp
  // The counter is taken at stage 2 of word 0 and its stamp meets the word
  // at r5, after the correction, so an uncorrectable word still takes a
  // number. Header bits 16:0 are word bits 112:96.
  logic         stamp_valid;
  logic [16:0]  stamp;
  logic [127:0] r5_stamped;

  hs_buffer_seq seq (
    .clk            (clk),
    .rst            (rst),
    .cfg_seq_enable (cfg_seq_enable),
    .take_valid     (r3_valid && r3_pair == 2'd0),
    .take_dest      (r3_dest),
    .stamp_valid    (stamp_valid),
    .stamp          (stamp)
  );

  always_comb begin
    r5_stamped = r5_data;
    if (stamp_valid)
      r5_stamped[112:96] = stamp;
  end

  // Cell-out queue. The caller keeps at most three cells in flight, so it
  // never overflows.
  logic [134:0] out_queue [16];
  logic [4:0]   out_write;
  logic [4:0]   out_read;
  logic [134:0] out_head;

  always_ff @(posedge clk)
    if (r5_valid)
      out_queue[out_write[3:0]] <= {r5_dest, r5_last && r5_bad, r5_last, r5_stamped};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      out_write <= '0;
      out_read  <= '0;
    end else begin
      if (r5_valid)
        out_write <= out_write + 5'd1;
      if (cq_valid && cq_ready)
        out_read <= out_read + 5'd1;
    end

  assign out_head  = out_queue[out_read[3:0]];
  assign cq_valid  = out_write != out_read;
  assign cq_data   = out_head[127:0];
  assign cq_last   = out_head[128];
  assign cq_bad    = out_head[129];
  assign cq_dest   = out_head[134:130];
  assign cell_sent = cq_valid && cq_ready && cq_last;

endmodule
