// One RGMII receive port: MAC, event FIFO, store-and-forward frame FIFO and
// core side. Only the MAC runs on rx_clk. Its word and frame-end events cross
// to core_clk through a small LUT RAM FIFO, and everything behind it, the data
// RAM included, runs on core_clk. A frame becomes visible to the core only
// through a descriptor written after its checks, so a bad frame is rewound on
// the write side, and the core side runs the port's reset handshake.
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

  localparam int DATA_DEPTH  = 512;
  localparam int DESC_DEPTH  = 128;
  localparam int EVENT_DEPTH = 16;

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

  // Event FIFO entry, one data word or one frame end of the MAC
  typedef struct packed {
    logic         start;
    logic         last;
    logic [127:0] word;
    frame_info_t  info;
  } event_t;

  // Reset handshake controls, driven from core_clk
  logic hold_frontend;
  logic hold_pointers;

  // -------------------------------------------------------------------------
  // rx_clk side
  // -------------------------------------------------------------------------

  logic frontend_rst;

  hs_reset_sync frontend_reset_sync (
    .clk       (rx_clk),
    .async_rst (rx_rst | hold_frontend),
    .rst       (frontend_rst)
  );

  // Out of reset, for the core side. The start value stands for the zero the
  // configuration loads. A PHY clock that never runs gives the reset no edge,
  // so without it the flag would keep whatever the simulator started it with.
  /* verilator lint_off PROCASSINIT */
  logic rx_up = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge rx_clk or posedge frontend_rst)
    if (frontend_rst) rx_up <= 1'b0;
    else              rx_up <= 1'b1;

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

  // Event FIFO, write side
  //
  // A frame start takes no entry of its own. It is marked on the frame's next
  // entry, so a one-byte frame (SFD, one byte, one cycle with RX_DV low) gives
  // two entries in three rx cycles, and no frame gives more. A burst without
  // an SFD gives one entry in at least two cycles. At 125 MHz + 100 ppm that
  // is at most 83.34 M entries/s against the 89.99 M/s that core_clk at
  // 90 MHz - 100 ppm takes out, so the FIFO cannot fill up over time. An entry
  // is taken at most three core edges after its write (two synchroniser flops
  // and the take), plus one when the entry before it came in the same core
  // cycle. Those 44.4 ns hold at most six rx edges, which write at most four
  // entries, so the fill stays at five or less of the 16.
  logic [4:0] event_wptr;
  logic [4:0] event_wnext;
  logic [4:0] event_wgray;
  logic       event_write;
  logic       start_pending;

  assign event_write = word_valid || frame_end;
  assign event_wnext = event_wptr + 5'd1;

  always_ff @(posedge rx_clk or posedge frontend_rst)
    if (frontend_rst) begin
      event_wptr    <= '0;
      event_wgray   <= '0;
      start_pending <= 1'b0;
    end else begin
      if (event_write) begin
        event_wptr  <= event_wnext;
        event_wgray <= 5'(to_gray(10'(event_wnext)));
      end

      if (event_write)
        start_pending <= 1'b0;
      else if (frame_start)
        start_pending <= 1'b1;
    end

  (* ram_style = "distributed" *)
  event_t event_mem [EVENT_DEPTH];

  always_ff @(posedge rx_clk)
    if (event_write)
      event_mem[event_wptr[3:0]] <= {start_pending, frame_end, word_data,
                                     end_status, end_length, end_has_tag, end_vid, end_pcp};

  // -------------------------------------------------------------------------
  // core_clk side, write
  // -------------------------------------------------------------------------

  // Resets. The event FIFO's read side follows its write side, and the
  // pointer group is reset only by the handshake, so a pin reset alone cannot
  // move a pointer that the read side is using.
  logic event_rst;
  logic pointer_rst;

  hs_reset_sync event_reset_sync (
    .clk       (core_clk),
    .async_rst (rx_rst | hold_frontend),
    .rst       (event_rst)
  );

  hs_reset_sync pointer_reset_sync (
    .clk       (core_clk),
    .async_rst (hold_pointers),
    .rst       (pointer_rst)
  );

  // Status from the rx side
  logic [1:0] rx_up_sync;
  logic [2:0] activity_sync;
  logic [7:0] quiet_cycles;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      rx_up_sync    <= '0;
      activity_sync <= '0;
      quiet_cycles  <= '1;
    end else begin
      rx_up_sync    <= {rx_up_sync[0], rx_up};
      activity_sync <= {activity_sync[1:0], activity[1]};
      if (activity_sync[2] != activity_sync[1])
        quiet_cycles <= '0;
      else if (quiet_cycles != 8'hFF)
        quiet_cycles <= quiet_cycles + 8'd1;
    end

  assign alive = quiet_cycles != 8'hFF;

  logic rx_in_reset;
  assign rx_in_reset = !rx_up_sync[1];

  // Event FIFO, read side. Nothing is taken while the rx side reports itself
  // in reset, because a PHY clock that never ran leaves the write pointer
  // unknown in simulation.
  logic [4:0] event_wsync;
  logic [4:0] event_rptr;
  logic [4:0] event_rnext;
  logic [4:0] event_rgray;
  logic       event_take;
  event_t     event_head;

  hs_sync #(.WIDTH (5), .ASYNC_RESET (1'b1)) event_pointer_sync (
    .clk (core_clk),
    .rst (event_rst),
    .in  (event_wgray),
    .out (event_wsync)
  );

  assign event_take  = !rx_in_reset && event_wsync != event_rgray;
  assign event_rnext = event_rptr + 5'd1;
  assign event_head  = event_mem[event_rptr[3:0]];

  always_ff @(posedge core_clk or posedge event_rst)
    if (event_rst) begin
      event_rptr  <= '0;
      event_rgray <= '0;
    end else if (event_take) begin
      event_rptr  <= event_rnext;
      event_rgray <= 5'(to_gray(10'(event_rnext)));
    end

  // Taken events. The flags are pointer-group flops, because the read side
  // above is reset asynchronously and must not drive pointer logic directly.
  logic         start_seen;
  logic         word_seen;
  logic         end_seen;
  logic [127:0] word_seen_data;
  frame_info_t  end_info;

  always_ff @(posedge core_clk or posedge pointer_rst)
    if (pointer_rst) begin
      start_seen <= 1'b0;
      word_seen  <= 1'b0;
      end_seen   <= 1'b0;
    end else begin
      start_seen <= event_take && event_head.start;
      word_seen  <= event_take && !event_head.last;
      end_seen   <= event_take && event_head.last;
    end

  always_ff @(posedge core_clk)
    if (event_take) begin
      word_seen_data <= event_head.word;
      end_info       <= event_head.info;
    end

  // Write pointers. A start rewinds to the committed pointer before the word
  // or end that carries it is applied.
  logic [9:0] data_wptr;
  logic [9:0] data_commit;
  logic [7:0] desc_wptr;
  logic       write_ok;
  logic [7:0] lost_count;

  logic [9:0] data_rptr;
  logic [7:0] desc_rptr;

  logic [9:0] write_base;
  logic       write_open;
  logic       data_full;
  logic       desc_full;
  logic       store_word;
  logic       frame_keep;
  logic       desc_write;
  logic       frame_lost;

  assign write_base = start_seen ? data_commit : data_wptr;
  assign write_open = start_seen || write_ok;
  assign data_full  = (write_base - data_rptr) >= 10'(DATA_DEPTH);
  assign desc_full  = (desc_wptr - desc_rptr) >= 8'(DESC_DEPTH);
  assign store_word = word_seen && write_open && !data_full;

  always_comb begin
    frame_keep = 1'b0;
    desc_write = 1'b0;
    frame_lost = 1'b0;
    if (end_seen) begin
      if (end_info.status == RX_GOOD) begin
        frame_keep = write_open && !desc_full;
        desc_write = frame_keep;
        frame_lost = !frame_keep;
      end else begin
        desc_write = !desc_full;
        frame_lost = desc_full;
      end
    end
  end

  always_ff @(posedge core_clk or posedge pointer_rst)
    if (pointer_rst) begin
      data_wptr   <= '0;
      data_commit <= '0;
      desc_wptr   <= '0;
      write_ok    <= 1'b0;
      lost_count  <= '0;
    end else begin
      if (store_word)
        data_wptr <= write_base + 10'd1;
      else if (start_seen || (end_seen && !frame_keep))
        data_wptr <= data_commit;

      if (frame_keep)
        data_commit <= write_base;

      if (desc_write)
        desc_wptr <= desc_wptr + 8'd1;

      if (word_seen && data_full)
        write_ok <= 1'b0;
      else if (start_seen)
        write_ok <= 1'b1;

      if (desc_write)
        lost_count <= '0;
      else if (frame_lost && lost_count != 8'hFF)
        lost_count <= lost_count + 8'd1;
    end

  // Data RAM, 512 x 128 bits in four EBRs. A word is never read in the cycle
  // it is written, so read-during-write is left undefined to avoid a bypass.
  (* no_rw_check *)
  logic [127:0] data_mem [DATA_DEPTH];

  always_ff @(posedge core_clk)
    if (store_word)
      data_mem[write_base[8:0]] <= word_seen_data;

  // Descriptor RAM
  (* ram_style = "distributed" *)
  entry_t desc_mem [DESC_DEPTH];

  always_ff @(posedge core_clk)
    if (desc_write)
      desc_mem[desc_wptr[6:0]] <= {end_info, lost_count};

  // -------------------------------------------------------------------------
  // core_clk side, read
  // -------------------------------------------------------------------------

  typedef enum logic [2:0] {
    S_CLEAR,
    S_REOPEN,
    S_RUN,
    S_DRAIN,
    S_STOP,
    S_FLUSH
  } port_state_e;

  port_state_e state;
  logic [2:0]  settle;

  // Visibility and time stamps
  logic [7:0]         visible_ptr;
  (* ram_style = "distributed" *)
  logic [TS_BITS-1:0] ts_mem [DESC_DEPTH];

  always_ff @(posedge core_clk)
    if (visible_ptr != desc_wptr)
      ts_mem[visible_ptr[6:0]] <= now_ts;

  // Descriptor output stage
  logic         head_valid;
  logic         spare_valid;
  rx_desc_t     head;
  rx_desc_t     spare;
  rx_desc_t     fetched;
  logic [9:0]   owed_words;
  logic         popped_good;
  logic [6:0]   popped_words;

  logic read_open;
  logic pop;
  logic flush_pop;
  logic take;
  logic fetch;
  logic owed_any;
  logic read_ok;
  logic skip_ok;

  // The output closes as soon as a reset starts, and reads and skips of the
  // frames already popped are taken until the port stops. Every frame popped
  // while the reset waits would be owed as well, so an output left open would
  // hold the port in service for as long as its FIFO keeps filling.
  assign read_open  = state == S_RUN || state == S_DRAIN;
  assign desc_valid = open && head_valid;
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
  assign read_ok = rd_en && owed_any && read_open;
  assign skip_ok = skip_valid && owed_any && read_open;

  assign fetched = rx_desc_t'({desc_mem[desc_rptr[6:0]], ts_mem[desc_rptr[6:0]]});

  logic [9:0] owed_add;
  logic [9:0] owed_sub;

  assign owed_add = popped_good ? {3'b000, popped_words} : 10'd0;
  assign owed_sub = skip_ok ? {3'b000, skip_words} : {9'd0, read_ok};

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      visible_ptr <= '0;
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      popped_good <= 1'b0;
      desc_rptr   <= '0;
      data_rptr   <= '0;
      owed_words  <= '0;
    end else if (state == S_CLEAR) begin
      visible_ptr <= '0;
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      popped_good <= 1'b0;
      desc_rptr   <= '0;
      data_rptr   <= '0;
      owed_words  <= '0;
    end else begin
      if (visible_ptr != desc_wptr)
        visible_ptr <= visible_ptr + 8'd1;

      if (fetch)
        desc_rptr <= desc_rptr + 8'd1;

      if (take)
        head_valid <= spare_valid || fetch;
      else if (fetch)
        head_valid <= 1'b1;

      if (take)
        spare_valid <= 1'b0;
      else if (fetch && head_valid)
        spare_valid <= 1'b1;

      popped_good <= pop && head.status == RX_GOOD;

      data_rptr  <= data_rptr + owed_sub;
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

  // Port reset sequence. A held request keeps the port in S_CLEAR, and the
  // latch is cleared from S_STOP on, so a request already being carried out
  // does not start a second reset after it drops.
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
      if (state == S_STOP || state == S_FLUSH || state == S_CLEAR)
        reset_pending <= 1'b0;
      else if (soft_rst_req)
        reset_pending <= 1'b1;

      unique case (state)
        S_CLEAR:
          if (settle != 3'd7)
            settle <= settle + 3'd1;
          else if (!soft_rst_req) begin
            hold_frontend <= 1'b0;
            hold_pointers <= 1'b0;
            state         <= S_REOPEN;
          end
        S_REOPEN:
          if (!rx_in_reset)
            state <= S_RUN;
        S_RUN:
          if (reset_pending || soft_rst_req || rx_in_reset)
            state <= S_DRAIN;
        // A descriptor popped in the cycle that left S_RUN is owed from the
        // first S_DRAIN cycle on, so one check of consumer_idle is enough.
        S_DRAIN:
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
              visible_ptr == desc_wptr) begin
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
      if ((rd_en || skip_valid) && !owed_any && read_open)
        $error("hs_rx_port %0d: read or skip with no frame popped", PORT);
      if (skip_ok && {3'b000, skip_words} > owed_words + owed_add)
        $error("hs_rx_port %0d: skip of %0d words with %0d owed", PORT, skip_words, owed_words + owed_add);
    end
  /* verilator lint_on SYNCASYNCNET */

  // The event FIFO has no full flag. Its depth rests on the MAC giving at
  // most one event a cycle and the rates above, which these checks hold to.
  /* verilator lint_off SYNCASYNCNET */
  always @(posedge rx_clk)
    if (!frontend_rst) begin
      if (32'(frame_start) + 32'(word_valid) + 32'(frame_end) > 1)
        $error("hs_rx_port %0d: MAC start, word and end in one cycle", PORT);
      if (event_write && 5'(event_wptr - event_rptr) >= 5'(EVENT_DEPTH))
        $error("hs_rx_port %0d: event FIFO overflow, %0d entries unread", PORT,
               5'(event_wptr - event_rptr));
    end
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
