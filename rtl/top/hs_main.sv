// Unit wiring of holt-seg below the I/O cells: resets, time base and data path
module hs_main
  import hs_pkg::*;
#(
  parameter logic [NUM_PORTS*7-1:0] RGMII_DELAY_TAPS
) (
  input  logic                    core_clk,
  input  logic                    host_clk,
  input  logic                    tx_clk,
  input  logic [NUM_PORTS-1:0]    rx_clk,
  input  logic                    fc_clk,
  input  logic                    board_rst,
  input  logic                    core_pll_lock,
  input  logic                    tx_pll_lock,

  input  logic [NUM_PORTS*5-1:0]  rx_rise,
  input  logic [NUM_PORTS*5-1:0]  rx_fall,
  input  logic [1:0]              fc_rise,
  input  logic [1:0]              fc_fall,

  output logic [17:0]             lane_d0,
  output logic [17:0]             lane_d1,
  output logic [17:0]             lane_d2,
  output logic [17:0]             lane_d3,

  input  logic                    qspi_sck,
  input  logic                    qspi_cs_n,
  input  logic [3:0]              qspi_in,
  output logic [3:0]              qspi_out,
  output logic [3:0]              qspi_oe,
  output logic                    host_irq,

  output logic [NUM_PORTS-1:0]    tap_loadn,
  output logic [NUM_PORTS-1:0]    tap_move,
  output logic [NUM_PORTS-1:0]    tap_direction
);

  // Resets
  logic       soft_rst_core;
  logic       soft_rst_tx;
  logic       soft_rst_fc;
  logic [7:0] soft_rst_rx;
  logic       host_rst;
  logic       core_board_rst;
  logic       core_rst;
  logic       tx_rst;
  logic       tx_hard_rst;
  logic       fc_rst;
  logic [NUM_PORTS-1:0] rx_rst;
  logic [NUM_PORTS-1:0] rx_soft_req;

  hs_reset_sync host_reset (
    .clk (host_clk), .async_rst (board_rst | ~tx_pll_lock), .rst (host_rst));

  hs_reset_sync core_board_reset (
    .clk (core_clk), .async_rst (board_rst | ~core_pll_lock), .rst (core_board_rst));

  hs_reset_sync tx_reset (
    .clk (tx_clk), .async_rst (board_rst | ~tx_pll_lock | soft_rst_tx), .rst (tx_rst));

  // The transmit link waits for a slot boundary on tx_rst, so the board
  // reset and PLL A also reach it alone, to act at once with tx_clk stopped
  hs_reset_sync tx_hard_reset (
    .clk (tx_clk), .async_rst (board_rst | ~tx_pll_lock), .rst (tx_hard_rst));

  hs_reset_sync fc_reset (
    .clk (fc_clk), .async_rst (board_rst | soft_rst_fc), .rst (fc_rst));

  // Core reset
  // The unit release stages hang off the synchroniser's second flop, so each
  // falls on the same edge as its third flop (core_rst) and every unit still
  // leaves reset on the third core_clk edge. core_rst itself drives only the
  // time base and the port reset requests.
  logic core_rst_early;

  hs_reset_sync core_reset (
    .clk (core_clk), .async_rst (board_rst | ~core_pll_lock | soft_rst_core),
    .rst (core_rst), .rst_early (core_rst_early));

  // Core release stages, one per unit
  logic                 classifier_rst;
  logic                 packer_rst;
  logic                 buffer_rst;
  logic                 link_core_rst;
  logic                 host_core_rst;
  logic [NUM_PORTS-1:0] rx_core_rst;

  hs_reset_stage classifier_reset (
    .clk (core_clk), .async_rst (core_rst_early), .rst (classifier_rst));

  hs_reset_stage packer_reset (
    .clk (core_clk), .async_rst (core_rst_early), .rst (packer_rst));

  hs_reset_stage buffer_reset (
    .clk (core_clk), .async_rst (core_rst_early), .rst (buffer_rst));

  hs_reset_stage link_core_reset (
    .clk (core_clk), .async_rst (core_rst_early), .rst (link_core_rst));

  hs_reset_stage host_core_reset (
    .clk (core_clk), .async_rst (core_rst_early), .rst (host_core_rst));

  hs_reset_stage #(.COPIES (NUM_PORTS)) rx_core_reset (
    .clk (core_clk), .async_rst (core_rst_early), .rst (rx_core_rst));

  // A port's soft reset is a request to its core side, which carries it out
  // between frames, so it crosses as a level rather than as a reset.
  for (genvar port = 0; port < NUM_PORTS; port++) begin : rx_reset
    hs_reset_sync pin_reset (
      .clk (rx_clk[port]), .async_rst (board_rst), .rst (rx_rst[port]));

    hs_sync #(.ASYNC_RESET (1'b1)) request_sync (
      .clk (core_clk), .rst (core_rst), .in (soft_rst_rx[port]), .out (rx_soft_req[port]));
  end

  // Time base, one tick every TICK_CYCLES core cycles
  logic [$clog2(TICK_CYCLES)-1:0] tick_count;
  logic [TS_BITS-1:0] now_ts;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      tick_count <= '0;
      now_ts <= '0;
    end else begin
      tick_count <= tick_count + 1'b1;
      if (tick_count == $bits(tick_count)'(TICK_CYCLES - 1))
        now_ts <= now_ts + 1'b1;
    end

  // Receive ports
  logic [NUM_PORTS-1:0]             port_desc_valid;
  logic [NUM_PORTS-1:0]             port_desc_ready;
  rx_desc_t [NUM_PORTS-1:0]         port_desc;
  logic [NUM_PORTS-1:0]             desc_valid;
  logic [NUM_PORTS-1:0]             desc_ready;
  rx_desc_t [NUM_PORTS-1:0]         desc;
  logic [NUM_PORTS-1:0]             rd_en;
  logic [NUM_PORTS-1:0][127:0]      rd_data;
  logic [NUM_PORTS-1:0]             skip_valid;
  logic [NUM_PORTS-1:0][6:0]        skip_words;
  logic [NUM_PORTS-1:0]             port_busy;
  logic [NUM_PORTS-1:0]             port_alive;
  logic [NUM_PORTS-1:0]             port_open;
  logic [NUM_PORTS-1:0]             ev_flushed;

  for (genvar port = 0; port < NUM_PORTS; port++) begin : rx
    hs_rx_port #(.PORT (port)) rx_port (
      .rx_clk       (rx_clk[port]),
      .rx_rst       (rx_rst[port]),
      .rx_rise      (rx_rise[5*port +: 5]),
      .rx_fall      (rx_fall[5*port +: 5]),
      .core_clk     (core_clk),
      .core_rst     (rx_core_rst[port]),
      .now_ts       (now_ts),
      .desc_valid   (port_desc_valid[port]),
      .desc_ready   (port_desc_ready[port]),
      .desc         (port_desc[port]),
      .rd_en        (rd_en[port]),
      .rd_data      (rd_data[port]),
      .skip_valid   (skip_valid[port]),
      .skip_words   (skip_words[port]),
      .port_idle    (~port_busy[port]),
      .soft_rst_req (rx_soft_req[port]),
      .alive        (port_alive[port]),
      .open         (port_open[port]),
      .ev_flushed   (ev_flushed[port])
    );

    // The classifier's intake round robin sees every port, so its ready
    // would otherwise run across the die into each port's head register.
    hs_skid #(.WIDTH ($bits(rx_desc_t))) desc_slice (
      .clk       (core_clk),
      .rst       (rx_core_rst[port]),
      .in_valid  (port_desc_valid[port]),
      .in_ready  (port_desc_ready[port]),
      .in_data   (port_desc[port]),
      .out_valid (desc_valid[port]),
      .out_ready (desc_ready[port]),
      .out_data  (desc[port])
    );
  end

  // Flow control and the effective hold vector
  logic                 link_up;
  logic                 link_up_tx;
  logic [NUM_DESTS-1:0] xoff;
  logic [NUM_DESTS-1:0] xoff_eff;
  logic                 fc_clk_good;
  logic                 fc_word_lock;
  logic                 fc_far_lock;
  logic                 ev_fc_good_word;
  logic                 ev_fc_bad_word;
  logic                 ev_fc_lock_loss;
  logic                 ev_fc_clock_loss;
  logic                 lane_test;
  logic                 lane_test_end;
  logic                 lane_check;
  logic [1:0]           lane_lock;
  logic                 ev_lane_window;
  logic [1:0]           lane_window_counted;
  logic [11:0]          lane_window_errors;

  // The fc domain's own reset also covers a lost fc_clk and the tx reset,
  // so the reset status is taken from it rather than from fc_rst.
  logic fc_domain_rst;

  hs_fc_rx fc_rx (
    .fc_clk           (fc_clk),
    .fc_rst           (fc_rst),
    .fc_rise          (fc_rise),
    .fc_fall          (fc_fall),
    .fc_reset         (fc_domain_rst),
    .tx_clk           (tx_clk),
    .tx_rst           (tx_rst),
    .link_up_tx       (link_up_tx),
    .fc_clk_good      (fc_clk_good),
    .fc_word_lock     (fc_word_lock),
    .fc_far_lock      (fc_far_lock),
    .ev_fc_good_word  (ev_fc_good_word),
    .ev_fc_bad_word   (ev_fc_bad_word),
    .ev_fc_lock_loss  (ev_fc_lock_loss),
    .ev_fc_clock_loss (ev_fc_clock_loss),
    .lane_test           (lane_test),
    .lane_test_end       (lane_test_end),
    .lane_check          (lane_check),
    .lane_lock           (lane_lock),
    .ev_lane_window      (ev_lane_window),
    .lane_window_counted (lane_window_counted),
    .lane_window_errors  (lane_window_errors),
    .core_clk         (core_clk),
    .core_rst         (link_core_rst),
    .link_up          (link_up),
    .xoff             (xoff)
  );

  assign xoff_eff = xoff | {NUM_DESTS{~link_up}};

  // Hold epochs, one count of holds per destination for the latency monitor
  logic                     epoch_rst;
  logic [NUM_DESTS-1:0]     xoff_seen;
  logic [7*NUM_DESTS-1:0]   hold_epoch;

  hs_reset_stage epoch_reset (
    .clk (core_clk), .async_rst (core_rst_early), .rst (epoch_rst));

  // xoff_eff is all ones in reset, so the release counts no edge
  always_ff @(posedge core_clk or posedge epoch_rst)
    if (epoch_rst) begin
      xoff_seen  <= '1;
      hold_epoch <= '0;
    end else begin
      xoff_seen <= xoff_eff;
      for (int d = 0; d < NUM_DESTS; d++)
        if (xoff_eff[d] && !xoff_seen[d])
          hold_epoch[7*d +: 7] <= hold_epoch[7*d +: 7] + 7'd1;
    end

  // Classifier
  logic                    frm_valid;
  logic                    frm_ready;
  logic [2:0]              frm_port;
  logic [6:0]              frm_ctx;
  logic [10:0]             frm_len;
  logic [5:0]              frm_resv;
  logic [TS_BITS-1:0]      frm_ts;
  logic [NUM_CONTEXTS-1:0] ctx_busy;
  logic                    release_valid;
  logic [6:0]              release_ctx;
  logic                    ret_valid;
  logic [4:0]              ret_dest;
  logic [5:0]              ret_count;
  logic                    free_valid;
  logic [4:0]              free_dest;
  logic [NUM_CONTEXTS-1:0] ctx_held;
  logic [11:0]             sendable_cells;
  logic                    take_valid;
  logic                    tier2_change_valid;
  logic [4:0]              tier2_change_dest;
  logic [11:0]             tier2_change;
  logic                    queue_valid;
  logic                    queue_take;
  logic [11:0]             queue_bucket;
  logic                    queue_blocked;
  logic [11:0]             moved_change;
  logic [11:0]             moved_visit;

  logic [NUM_PORTS-1:0][11:0] cfg_port_vid;
  logic [15:0]                cfg_pcp_class;
  logic [11:0]                cfg_reserve;
  logic [3:0]                 cfg_dt_alpha;
  logic [11:0]                cfg_backlog_limit;
  logic [8:0]                 cfg_budget;
  logic [8:0]                 cfg_close_margin;
  logic [7:0]                 cfg_tier2_share;
  logic [6:0]                 cfg_fill_threshold;
  logic [35:0]                cfg_hold;
  logic [31:0]                cfg_seq_enable;
  logic [1:0]                 cfg_ecc_inject;
  logic                       ecc_inject_done;

  logic        map_we;
  logic [11:0] map_addr;
  logic [7:0]  map_wdata;
  logic [7:0]  map_rdata;
  logic        map_swap;
  logic        map_busy;
  logic        map_active;
  logic        map_wr_err;

  logic [NUM_PORTS-1:0]       ev_good;
  logic [NUM_PORTS-1:0][10:0] ev_good_bytes;
  logic [NUM_PORTS-1:0]       ev_fcs_err;
  logic [NUM_PORTS-1:0]       ev_runt;
  logic [NUM_PORTS-1:0]       ev_oversize;
  logic [NUM_PORTS-1:0]       ev_code_err;
  logic [NUM_PORTS-1:0]       ev_lost;
  logic [NUM_PORTS-1:0][7:0]  ev_lost_count;
  logic [NUM_PORTS-1:0]       ev_unmapped;
  logic [NUM_PORTS-1:0]       ev_adm_drop;

  hs_classifier classifier (
    .core_clk          (core_clk),
    .core_rst          (classifier_rst),
    .now_ts            (now_ts),
    .desc_valid        (desc_valid),
    .desc_ready        (desc_ready),
    .desc              (desc),
    .skip_valid        (skip_valid),
    .skip_words        (skip_words),
    .frm_valid         (frm_valid),
    .frm_ready         (frm_ready),
    .frm_port          (frm_port),
    .frm_ctx           (frm_ctx),
    .frm_len           (frm_len),
    .frm_resv          (frm_resv),
    .frm_ts            (frm_ts),
    .port_busy         (port_busy),
    .ctx_busy          (ctx_busy),
    .release_valid     (release_valid),
    .release_ctx       (release_ctx),
    .ret_valid         (ret_valid),
    .ret_dest          (ret_dest),
    .ret_count         (ret_count),
    .free_valid        (free_valid),
    .free_dest         (free_dest),
    .ctx_held          (ctx_held),
    .sendable_cells    (sendable_cells),
    .tier2_change_valid (tier2_change_valid),
    .tier2_change_dest (tier2_change_dest),
    .tier2_change      (tier2_change),
    .xoff_eff          (xoff_eff),
    .cfg_port_vid      (cfg_port_vid),
    .cfg_pcp_class     (cfg_pcp_class),
    .cfg_reserve       (cfg_reserve),
    .cfg_dt_alpha      (cfg_dt_alpha),
    .cfg_backlog_limit (cfg_backlog_limit),
    .map_we            (map_we),
    .map_addr          (map_addr),
    .map_wdata         (map_wdata),
    .map_rdata         (map_rdata),
    .map_swap          (map_swap),
    .map_busy          (map_busy),
    .map_active        (map_active),
    .map_wr_err        (map_wr_err),
    .ev_good           (ev_good),
    .ev_good_bytes     (ev_good_bytes),
    .ev_fcs_err        (ev_fcs_err),
    .ev_runt           (ev_runt),
    .ev_oversize       (ev_oversize),
    .ev_code_err       (ev_code_err),
    .ev_lost           (ev_lost),
    .ev_lost_count     (ev_lost_count),
    .ev_unmapped       (ev_unmapped),
    .ev_adm_drop       (ev_adm_drop)
  );

  // Packing engine
  logic         cw_valid;
  logic         cw_ready;
  logic [6:0]   cw_ctx;
  logic         cw_half;
  logic [255:0] cw_data;
  logic [15:0]  cw_deadline;
  logic [7:0]   cw_tag;
  logic         idle_close_req;
  logic         ev_close_full;
  logic         ev_close_deadline;
  logic         ev_close_idle;
  logic         ev_drain_stall;

  hs_packer packer (
    .core_clk          (core_clk),
    .core_rst          (packer_rst),
    .frm_valid         (frm_valid),
    .frm_ready         (frm_ready),
    .frm_port          (frm_port),
    .frm_ctx           (frm_ctx),
    .frm_len           (frm_len),
    .frm_resv          (frm_resv),
    .frm_ts            (frm_ts),
    .port_busy         (port_busy),
    .ctx_busy          (ctx_busy),
    .release_valid     (release_valid),
    .release_ctx       (release_ctx),
    .ret_valid         (ret_valid),
    .ret_dest          (ret_dest),
    .ret_count         (ret_count),
    .rd_en             (rd_en),
    .rd_data           (rd_data),
    .cw_valid          (cw_valid),
    .cw_ready          (cw_ready),
    .cw_ctx            (cw_ctx),
    .cw_half           (cw_half),
    .cw_data           (cw_data),
    .cw_deadline       (cw_deadline),
    .cw_tag            (cw_tag),
    .idle_close_req    (idle_close_req),
    .sendable_cells    (sendable_cells),
    .queue_valid       (queue_valid),
    .queue_take        (queue_take),
    .queue_bucket      (queue_bucket),
    .queue_blocked     (queue_blocked),
    .moved_change      (moved_change),
    .moved_visit       (moved_visit),
    .xoff_eff          (xoff_eff),
    .hold_epoch        (hold_epoch),
    .now_ts            (now_ts),
    .cfg_budget        (cfg_budget),
    .cfg_close_margin  (cfg_close_margin),
    .cfg_fill_threshold (cfg_fill_threshold),
    .cfg_hold          (cfg_hold),
    .ev_close_full     (ev_close_full),
    .ev_close_deadline (ev_close_deadline),
    .ev_close_idle     (ev_close_idle),
    .ev_drain_stall    (ev_drain_stall)
  );

  // Cell buffer, queues and scheduler
  logic         cq_valid;
  logic         cq_ready;
  logic [127:0] cq_data;
  logic         cq_last;
  logic         cq_bad;
  logic [4:0]   cq_dest;
  logic         ev_enqueue;
  logic         ev_dequeue;
  logic [4:0]   take_dest;
  logic [1:0]   take_class;
  logic         take_judged;
  logic [15:0]  take_residual;
  logic         take_late;
  logic [11:0]  occupancy;
  logic         flush_valid;
  logic [4:0]   flush_dest;
  logic [1:0]   ev_ecc_corrected;
  logic [1:0]   ev_ecc_uncorrected;
  logic         ev_ptr_parity;
  logic         ptr_fatal;

  hs_buffer buffer (
    .core_clk           (core_clk),
    .core_rst           (buffer_rst),
    .cw_valid           (cw_valid),
    .cw_ready           (cw_ready),
    .cw_ctx             (cw_ctx),
    .cw_half            (cw_half),
    .cw_data            (cw_data),
    .cw_deadline        (cw_deadline),
    .cw_tag             (cw_tag),
    .cq_valid           (cq_valid),
    .cq_ready           (cq_ready),
    .cq_data            (cq_data),
    .cq_last            (cq_last),
    .cq_bad             (cq_bad),
    .cq_dest            (cq_dest),
    .idle_close_req     (idle_close_req),
    .sendable_cells     (sendable_cells),
    .tier2_change_valid (tier2_change_valid),
    .tier2_change_dest  (tier2_change_dest),
    .tier2_change       (tier2_change),
    .queue_valid        (queue_valid),
    .queue_take         (queue_take),
    .queue_bucket       (queue_bucket),
    .queue_blocked      (queue_blocked),
    .moved_change       (moved_change),
    .moved_visit        (moved_visit),
    .free_valid         (free_valid),
    .free_dest          (free_dest),
    .ctx_held           (ctx_held),
    .xoff_eff           (xoff_eff),
    .hold_epoch         (hold_epoch),
    .link_up            (link_up),
    .now_ts             (now_ts),
    .cfg_ecc_inject     (cfg_ecc_inject),
    .cfg_tier2_share    (cfg_tier2_share),
    .cfg_seq_enable     (cfg_seq_enable),
    .ecc_inject_done    (ecc_inject_done),
    .ev_enqueue         (ev_enqueue),
    .ev_dequeue         (ev_dequeue),
    .take_valid         (take_valid),
    .take_dest          (take_dest),
    .take_class         (take_class),
    .take_judged        (take_judged),
    .take_residual      (take_residual),
    .take_late          (take_late),
    .occupancy          (occupancy),
    .ev_ecc_corrected   (ev_ecc_corrected),
    .ev_ecc_uncorrected (ev_ecc_uncorrected),
    .ev_ptr_parity      (ev_ptr_parity),
    .ptr_fatal          (ptr_fatal)
  );

  // Fabric transmit link
  logic        tx_reg_req;
  logic        tx_reg_we;
  logic [11:0] tx_reg_addr;
  logic [31:0] tx_reg_wdata;
  logic        tx_reg_ack;
  logic [31:0] tx_reg_rdata;

  hs_tx_link tx_link (
    .core_clk         (core_clk),
    .core_rst         (link_core_rst),
    .cq_valid         (cq_valid),
    .cq_ready         (cq_ready),
    .cq_data          (cq_data),
    .cq_last          (cq_last),
    .cq_bad           (cq_bad),
    .cq_dest          (cq_dest),
    .flush_valid      (flush_valid),
    .flush_dest       (flush_dest),
    .tx_clk           (tx_clk),
    .tx_rst           (tx_rst),
    .tx_hard_rst      (tx_hard_rst),
    .lane_d0          (lane_d0),
    .lane_d1          (lane_d1),
    .lane_d2          (lane_d2),
    .lane_d3          (lane_d3),
    .link_up_tx       (link_up_tx),
    .fc_clk_good      (fc_clk_good),
    .fc_word_lock     (fc_word_lock),
    .fc_far_lock      (fc_far_lock),
    .ev_fc_good_word  (ev_fc_good_word),
    .ev_fc_bad_word   (ev_fc_bad_word),
    .ev_fc_lock_loss  (ev_fc_lock_loss),
    .ev_fc_clock_loss (ev_fc_clock_loss),
    .lane_test           (lane_test),
    .lane_test_end       (lane_test_end),
    .lane_check          (lane_check),
    .lane_lock           (lane_lock),
    .ev_lane_window      (ev_lane_window),
    .lane_window_counted (lane_window_counted),
    .lane_window_errors  (lane_window_errors),
    .reg_req          (tx_reg_req),
    .reg_we           (tx_reg_we),
    .reg_addr         (tx_reg_addr),
    .reg_wdata        (tx_reg_wdata),
    .reg_ack          (tx_reg_ack),
    .reg_rdata        (tx_reg_rdata)
  );

  // Host port
  hs_host #(.RGMII_DELAY_TAPS (RGMII_DELAY_TAPS)) host (
    .host_clk           (host_clk),
    .host_rst           (host_rst),
    .core_clk           (core_clk),
    .core_rst           (host_core_rst),
    .core_board_rst     (core_board_rst),
    .tx_clk             (tx_clk),
    .tx_rst             (tx_rst),
    .fc_rst             (fc_domain_rst),
    .rx_rst             (rx_rst),
    .core_pll_lock      (core_pll_lock),
    .tx_pll_lock        (tx_pll_lock),
    .qspi_sck           (qspi_sck),
    .qspi_cs_n          (qspi_cs_n),
    .qspi_in            (qspi_in),
    .qspi_out           (qspi_out),
    .qspi_oe            (qspi_oe),
    .host_irq           (host_irq),
    .soft_rst_core      (soft_rst_core),
    .soft_rst_tx        (soft_rst_tx),
    .soft_rst_fc        (soft_rst_fc),
    .soft_rst_rx        (soft_rst_rx),
    .tap_rst            (board_rst),
    .tap_loadn          (tap_loadn),
    .tap_move           (tap_move),
    .tap_direction      (tap_direction),
    .tx_reg_req         (tx_reg_req),
    .tx_reg_we          (tx_reg_we),
    .tx_reg_addr        (tx_reg_addr),
    .tx_reg_wdata       (tx_reg_wdata),
    .tx_reg_ack         (tx_reg_ack),
    .tx_reg_rdata       (tx_reg_rdata),
    .link_up_tx         (link_up_tx),
    .cfg_port_vid       (cfg_port_vid),
    .cfg_pcp_class      (cfg_pcp_class),
    .cfg_reserve        (cfg_reserve),
    .cfg_dt_alpha       (cfg_dt_alpha),
    .cfg_backlog_limit  (cfg_backlog_limit),
    .cfg_budget         (cfg_budget),
    .cfg_close_margin   (cfg_close_margin),
    .cfg_tier2_share    (cfg_tier2_share),
    .cfg_fill_threshold (cfg_fill_threshold),
    .cfg_hold           (cfg_hold),
    .cfg_seq_enable     (cfg_seq_enable),
    .cfg_ecc_inject     (cfg_ecc_inject),
    .ecc_inject_done    (ecc_inject_done),
    .map_we             (map_we),
    .map_addr           (map_addr),
    .map_wdata          (map_wdata),
    .map_rdata          (map_rdata),
    .map_swap           (map_swap),
    .map_busy           (map_busy),
    .map_wr_err         (map_wr_err),
    .map_active         (map_active),
    .ptr_fatal          (ptr_fatal),
    .port_alive         (port_alive),
    .port_open          (port_open),
    .xoff_eff           (xoff_eff),
    .ev_good            (ev_good),
    .ev_good_bytes      (ev_good_bytes),
    .ev_fcs_err         (ev_fcs_err),
    .ev_runt            (ev_runt),
    .ev_oversize        (ev_oversize),
    .ev_code_err        (ev_code_err),
    .ev_lost            (ev_lost),
    .ev_lost_count      (ev_lost_count),
    .ev_unmapped        (ev_unmapped),
    .ev_adm_drop        (ev_adm_drop),
    .ev_flushed         (ev_flushed),
    .ev_close_full      (ev_close_full),
    .ev_close_deadline  (ev_close_deadline),
    .ev_close_idle      (ev_close_idle),
    .ev_drain_stall     (ev_drain_stall),
    .ev_enqueue         (ev_enqueue),
    .ev_dequeue         (ev_dequeue),
    .take_valid         (take_valid),
    .take_dest          (take_dest),
    .take_class         (take_class),
    .take_judged        (take_judged),
    .take_residual      (take_residual),
    .take_late          (take_late),
    .occupancy          (occupancy),
    .flush_valid        (flush_valid),
    .flush_dest         (flush_dest),
    .ev_ecc_corrected   (ev_ecc_corrected),
    .ev_ecc_uncorrected (ev_ecc_uncorrected),
    .ev_ptr_parity      (ev_ptr_parity)
  );

endmodule
