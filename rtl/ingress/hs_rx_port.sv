// One RGMII receive port: MAC, store-and-forward crossing FIFO and core side.
// Frames are written to the data RAM as they arrive and made visible to the
// core only through a descriptor, which is written after the frame's checks,
// so a bad frame is rewound on the write side. The core side stamps each
// descriptor as it becomes visible and runs the port's reset handshake.
module hs_rx_port
  import hs_pkg::*, hs_ingress_pkg::*;
#(
  parameter int PORT = 0
) (
  // rx_clk domain
  input  logic         rx_clk,
  input  logic         rx_rst,
  input  logic [4:0]   rx_rise,
  input  logic [4:0]   rx_fall,

  // core_clk domain
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic [TS_BITS-1:0] now_ts,

  output logic         desc_valid,
  input  logic         desc_ready,
  output rx_desc_t     desc,

  input  logic         rd_en,
  output logic [127:0] rd_data,
  input  logic         skip_valid,
  input  logic [6:0]   skip_words,

  input  logic         port_idle,
  input  logic         soft_rst_req,
  output logic         alive,
  output logic         open,
  output logic         ev_flushed
);

  localparam int DATA_DEPTH = 512;
  localparam int DESC_DEPTH = 128;

  // Descriptor RAM entry, rx_desc_t without the time stamp
  typedef struct packed {
    rx_status_e  status;
    logic [10:0] length;
    logic        has_tag;
    logic [11:0] vid;
    logic [2:0]  pcp;
  } frame_info_t;

  typedef struct packed {
    frame_info_t info;
    logic [7:0]  lost;
  } entry_t;

  // Reset handshake controls, driven from core_clk
  logic hold_frontend;
  logic hold_pointers;

  // -------------------------------------------------------------------------
  // rx_clk side
  // -------------------------------------------------------------------------

  // Resets. The pointer group is reset only from the core side, so a pin
  // reset of this domain cannot move a pointer that the core is reading.
  logic frontend_rst;
  logic pointer_rst;

  hs_reset_sync frontend_reset_sync (
    .clk       (rx_clk),
    .async_rst (rx_rst | hold_frontend),
    .rst       (frontend_rst)
  );

  hs_reset_sync pointer_reset_sync (
    .clk       (rx_clk),
    .async_rst (hold_pointers),
    .rst       (pointer_rst)
  );

  // Out of reset on both groups, for the core side
  logic rx_up;
  logic rx_down;

  assign rx_down = frontend_rst | pointer_rst;

  always_ff @(posedge rx_clk or posedge rx_down)
    if (rx_down) rx_up <= 1'b0;
    else         rx_up <= 1'b1;

  // Clock activity. The divider has no reset so that a pin reset does not
  // look like a dead clock.
  /* verilator lint_off PROCASSINIT */
  logic [1:0] activity = 2'd0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge rx_clk)
    activity <= activity + 2'd1;

  // MAC
  logic         frame_start;
  logic         word_valid;
  logic [127:0] word_data;
  logic         frame_end;
  rx_status_e   end_status;
  logic [10:0]  end_length;
  logic         end_has_tag;
  logic [11:0]  end_vid;
  logic [2:0]   end_pcp;

  hs_rx_mac mac (
    .clk         (rx_clk),
    .rst         (frontend_rst),
    .rx_rise     (rx_rise),
    .rx_fall     (rx_fall),
    .frame_start (frame_start),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .frame_end   (frame_end),
    .end_status  (end_status),
    .end_length  (end_length),
    .end_has_tag (end_has_tag),
    .end_vid     (end_vid),
    .end_pcp     (end_pcp)
  );

  // Read pointers from the core
  logic [9:0] data_rgray;
  logic [7:0] desc_rgray;
  logic [9:0] data_rgray_meta, data_rgray_sync;
  logic [7:0] desc_rgray_meta, desc_rgray_sync;
  logic [9:0] data_rptr_rx;
  logic [7:0] desc_rptr_rx;

  always_ff @(posedge rx_clk or posedge pointer_rst)
    if (pointer_rst) begin
      data_rgray_meta <= '0;
      data_rgray_sync <= '0;
      desc_rgray_meta <= '0;
      desc_rgray_sync <= '0;
      data_rptr_rx    <= '0;
      desc_rptr_rx    <= '0;
    end else begin
      data_rgray_meta <= data_rgray;
      data_rgray_sync <= data_rgray_meta;
      desc_rgray_meta <= desc_rgray;
      desc_rgray_sync <= desc_rgray_meta;
      data_rptr_rx    <= from_gray(data_rgray_sync);
      desc_rptr_rx    <= 8'(from_gray({2'b00, desc_rgray_sync}));
    end

  // MAC events. Each one is taken into a pointer-group flop first, because
  // the MAC is reset asynchronously and must not drive pointer logic directly.
  logic       start_seen;
  logic       word_seen;
  logic       end_seen;
  frame_info_t end_info;

  always_ff @(posedge rx_clk or posedge pointer_rst)
    if (pointer_rst) begin
      start_seen <= 1'b0;
      word_seen  <= 1'b0;
      end_seen   <= 1'b0;
    end else begin
      start_seen <= frame_start;
      word_seen  <= word_valid;
      end_seen   <= frame_end;
    end

  always_ff @(posedge rx_clk)
    if (frame_end)
      end_info <= {end_status, end_length, end_has_tag, end_vid, end_pcp};

  // Write pointers
  logic [9:0] data_wptr;
  logic [9:0] data_commit;
  logic [7:0] desc_wptr;
  logic [7:0] desc_wgray;
  logic       write_ok;
  logic [7:0] lost_count;

  logic data_full;
  logic desc_full;
  logic store_word;
  logic frame_keep;
  logic desc_write;
  logic frame_lost;

  assign data_full  = (data_wptr - data_rptr_rx) >= 10'(DATA_DEPTH);
  assign desc_full  = (desc_wptr - desc_rptr_rx) >= 8'(DESC_DEPTH);
  assign store_word = word_seen && write_ok && !data_full;

  always_comb begin
    frame_keep = 1'b0;
    desc_write = 1'b0;
    frame_lost = 1'b0;
    if (end_seen) begin
      if (end_info.status == RX_GOOD) begin
        frame_keep = write_ok && !desc_full;
        desc_write = frame_keep;
        frame_lost = !frame_keep;
      end else begin
        desc_write = !desc_full;
        frame_lost = desc_full;
      end
    end
  end

  always_ff @(posedge rx_clk or posedge pointer_rst)
    if (pointer_rst) begin
      data_wptr   <= '0;
      data_commit <= '0;
      desc_wptr   <= '0;
      desc_wgray  <= '0;
      write_ok    <= 1'b0;
      lost_count  <= '0;
    end else begin
      if (start_seen)
        data_wptr <= data_commit;
      else if (store_word)
        data_wptr <= data_wptr + 10'd1;
      else if (end_seen && !frame_keep)
        data_wptr <= data_commit;

      if (frame_keep)
        data_commit <= data_wptr;

      if (desc_write) begin
        desc_wptr  <= desc_wptr + 8'd1;
        desc_wgray <= 8'(to_gray({2'b00, desc_wptr + 8'd1}));
      end

      if (start_seen)
        write_ok <= 1'b1;
      else if (word_seen && data_full)
        write_ok <= 1'b0;

      if (desc_write)
        lost_count <= '0;
      else if (frame_lost && lost_count != 8'hFF)
        lost_count <= lost_count + 8'd1;
    end

  // Data RAM, 512 x 128 bits in four EBRs
  logic [127:0] data_mem [DATA_DEPTH];

  always_ff @(posedge rx_clk)
    if (store_word)
      data_mem[data_wptr[8:0]] <= word_data;

  // Descriptor RAM in LUT RAM, written on rx_clk and read on core_clk
  (* ram_style = "distributed" *)
  entry_t desc_mem [DESC_DEPTH];

  always_ff @(posedge rx_clk)
    if (desc_write)
      desc_mem[desc_wptr[6:0]] <= {end_info, lost_count};

  // -------------------------------------------------------------------------
  // core_clk side
  // -------------------------------------------------------------------------

  typedef enum logic [2:0] {
    S_CLEAR,
    S_REOPEN,
    S_RUN,
    S_DRAIN,
    S_CLOSE,
    S_STOP,
    S_FLUSH
  } port_state_e;

  port_state_e state;
  logic [2:0]  settle;

  // Status from the rx side
  logic [1:0] rx_up_sync;
  logic [2:0] activity_sync;
  logic [7:0] quiet_cycles;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      rx_up_sync        <= '0;
      activity_sync     <= '0;
      quiet_cycles      <= '1;
    end else begin
      rx_up_sync        <= {rx_up_sync[0], rx_up};
      activity_sync     <= {activity_sync[1:0], activity[1]};
      if (activity_sync[2] != activity_sync[1])
        quiet_cycles <= '0;
      else if (quiet_cycles != 8'hFF)
        quiet_cycles <= quiet_cycles + 8'd1;
    end

  assign alive = quiet_cycles != 8'hFF;

  logic rx_in_reset;
  assign rx_in_reset = !rx_up_sync[1];

  // Descriptor write pointer from the rx side, held at zero while cleared
  logic [7:0] desc_wgray_meta, desc_wgray_sync;
  logic [7:0] desc_wptr_core;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      desc_wgray_meta <= '0;
      desc_wgray_sync <= '0;
      desc_wptr_core  <= '0;
    end else if (state == S_CLEAR) begin
      desc_wgray_meta <= '0;
      desc_wgray_sync <= '0;
      desc_wptr_core  <= '0;
    end else begin
      desc_wgray_meta <= desc_wgray;
      desc_wgray_sync <= desc_wgray_meta;
      desc_wptr_core  <= 8'(from_gray({2'b00, desc_wgray_sync}));
    end

  // Visibility and time stamps
  logic [7:0]         visible_ptr;
  (* ram_style = "distributed" *)
  logic [TS_BITS-1:0] ts_mem [DESC_DEPTH];

  always_ff @(posedge core_clk)
    if (visible_ptr != desc_wptr_core)
      ts_mem[visible_ptr[6:0]] <= now_ts;

  // Descriptor output stage
  logic         head_valid;
  logic         spare_valid;
  rx_desc_t     head;
  rx_desc_t     spare;
  rx_desc_t     fetched;
  logic [7:0]   desc_rptr;
  logic [9:0]   data_rptr;
  logic [9:0]   owed_words;
  logic         popped_good;
  logic [6:0]   popped_words;

  logic desc_open;
  logic pop;
  logic flush_pop;
  logic take;
  logic fetch;
  logic owed_any;
  logic read_ok;
  logic skip_ok;

  assign desc_open  = state == S_RUN || state == S_DRAIN;
  assign desc_valid = desc_open && head_valid;
  assign desc       = head;
  assign pop        = desc_valid && desc_ready;
  assign flush_pop  = state == S_FLUSH && head_valid;
  assign take       = pop || flush_pop;

  // The RAM is read into the output stage whenever the spare register is
  // free, without looking at desc_ready. desc_ready comes from the
  // classifier's round robin over all ports, so it may only steer the head
  // and spare loads, never the pointers or the owed-word adder.
  assign fetch = !spare_valid && desc_rptr != visible_ptr;

  // A good frame's words are owed from the cycle after its pop
  assign owed_any = owed_words != 10'd0 || popped_good;

  // A read or skip with nothing owed cannot come from a consumer that keeps
  // the protocol. It is ignored to keep the read pointer in step.
  assign read_ok = rd_en && owed_any && (desc_open || state == S_CLOSE);
  assign skip_ok = skip_valid && owed_any && (desc_open || state == S_CLOSE);

  assign fetched = rx_desc_t'({desc_mem[desc_rptr[6:0]], ts_mem[desc_rptr[6:0]]});

  logic [9:0] owed_add;
  logic [9:0] owed_sub;
  logic [9:0] data_rptr_next;

  assign owed_add = popped_good ? {3'b000, popped_words} : 10'd0;
  assign owed_sub = skip_ok ? {3'b000, skip_words} : {9'd0, read_ok};
  assign data_rptr_next = data_rptr + owed_sub;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      visible_ptr <= '0;
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      popped_good <= 1'b0;
      desc_rptr   <= '0;
      desc_rgray  <= '0;
      data_rptr   <= '0;
      data_rgray  <= '0;
      owed_words  <= '0;
    end else if (state == S_CLEAR) begin
      visible_ptr <= '0;
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      popped_good <= 1'b0;
      desc_rptr   <= '0;
      desc_rgray  <= '0;
      data_rptr   <= '0;
      data_rgray  <= '0;
      owed_words  <= '0;
    end else begin
      if (visible_ptr != desc_wptr_core)
        visible_ptr <= visible_ptr + 8'd1;

      if (fetch) begin
        desc_rptr  <= desc_rptr + 8'd1;
        desc_rgray <= 8'(to_gray({2'b00, desc_rptr + 8'd1}));
      end

      if (take)
        head_valid <= spare_valid || fetch;
      else if (fetch)
        head_valid <= 1'b1;

      if (take)
        spare_valid <= 1'b0;
      else if (fetch && head_valid)
        spare_valid <= 1'b1;

      popped_good <= pop && head.status == RX_GOOD;

      data_rptr  <= data_rptr_next;
      data_rgray <= to_gray(data_rptr_next);
      owed_words <= owed_words + owed_add - owed_sub;
    end

  always_ff @(posedge core_clk) begin
    popped_words <= frame_words(head.length);

    if (fetch)
      spare <= fetched;

    if (spare_valid ? take : fetch && (take || !head_valid))
      head <= spare_valid ? spare : fetched;
  end

  // Data read, two cycles from rd_en to rd_data
  logic [127:0] read_word;

  always_ff @(posedge core_clk) begin
    read_word <= data_mem[data_rptr[8:0]];
    rd_data   <= read_word;
  end

  // Port reset sequence
  logic reset_pending;
  logic consumer_idle;

  assign consumer_idle = port_idle && !owed_any;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      state         <= S_CLEAR;
      settle        <= '0;
      hold_frontend <= 1'b1;
      hold_pointers <= 1'b1;
      reset_pending <= 1'b0;
    end else begin
      if (soft_rst_req)
        reset_pending <= 1'b1;
      else if (state == S_STOP)
        reset_pending <= 1'b0;

      unique case (state)
        S_CLEAR: begin
          settle <= settle + 3'd1;
          if (settle == 3'd7) begin
            hold_frontend <= 1'b0;
            hold_pointers <= 1'b0;
            state         <= S_REOPEN;
          end
        end
        S_REOPEN:
          if (!rx_in_reset)
            state <= S_RUN;
        S_RUN:
          if (reset_pending || soft_rst_req || rx_in_reset)
            state <= S_DRAIN;
        S_DRAIN:
          if (consumer_idle)
            state <= S_CLOSE;
        // Checked again with the output closed, because a descriptor may
        // have been popped in the cycle that left S_DRAIN.
        S_CLOSE:
          if (consumer_idle) begin
            hold_frontend <= 1'b1;
            settle        <= '0;
            state         <= S_STOP;
          end
        S_STOP: begin
          settle <= settle + 3'd1;
          if (settle == 3'd5)
            state <= S_FLUSH;
        end
        S_FLUSH:
          if (!head_valid && !spare_valid && desc_rptr == visible_ptr &&
              visible_ptr == desc_wptr_core) begin
            hold_pointers <= 1'b1;
            settle        <= '0;
            state         <= S_CLEAR;
          end
        default:
          state <= S_CLEAR;
      endcase
    end

  assign open       = state == S_RUN;
  assign ev_flushed = flush_pop;

`ifndef SYNTHESIS
  // Gated by core_rst as well, because the reset may reach the flops only at
  // the first clock edge, which then still sees their start values. This is
  // the one synchronous use of core_rst, in simulation only.
  /* verilator lint_off SYNCASYNCNET */
  always @(posedge core_clk)
    if (!core_rst && state != S_CLEAR) begin
      if (rd_en && skip_valid)
        $error("hs_rx_port %0d: rd_en and skip_valid in the same cycle", PORT);
      if ((rd_en || skip_valid) && !owed_any && open)
        $error("hs_rx_port %0d: read or skip with no frame popped", PORT);
      if (skip_ok && {3'b000, skip_words} > owed_words + owed_add)
        $error("hs_rx_port %0d: skip of %0d words with %0d owed", PORT, skip_words, owed_words + owed_add);
    end
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
