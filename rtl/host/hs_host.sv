// Host port: QSPI slave, host-block registers, bridges into core_clk and
// tx_clk, and the core register block with the statistics counters
module hs_host #(
  // Committed capture taps, port 0 in the low bits. The top level passes its
  // own, and the zero default serves the out-of-context run alone.
  parameter logic [8*7-1:0] RGMII_DELAY_TAPS = '0
) (
  input  logic         host_clk,
  input  logic         host_rst,
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         core_board_rst,
  input  logic         tx_clk,
  input  logic         tx_rst,
  input  logic         fc_rst,
  input  logic [7:0]   rx_rst,
  input  logic         core_pll_lock,
  input  logic         tx_pll_lock,

  // QSPI pins and interrupt, host_clk
  input  logic         qspi_sck,
  input  logic         qspi_cs_n,
  input  logic [3:0]   qspi_in,
  output logic [3:0]   qspi_out,
  output logic [3:0]   qspi_oe,
  output logic         host_irq,

  // Soft resets, host_clk levels
  output logic         soft_rst_core,
  output logic         soft_rst_tx,
  output logic         soft_rst_fc,
  output logic [7:0]   soft_rst_rx,

  // Capture delay cells, host_clk, and their board reset
  input  logic         tap_rst,
  output logic [7:0]   tap_loadn,
  output logic [7:0]   tap_move,
  output logic [7:0]   tap_direction,

  // Transmit register port, tx_clk
  output logic         tx_reg_req,
  output logic         tx_reg_we,
  output logic [11:0]  tx_reg_addr,
  output logic [31:0]  tx_reg_wdata,
  input  logic         tx_reg_ack,
  input  logic [31:0]  tx_reg_rdata,
  input  logic         link_up_tx,

  // Configuration, core_clk
  output logic [95:0]  cfg_port_vid,
  output logic [15:0]  cfg_pcp_class,
  output logic [11:0]  cfg_reserve,
  output logic [3:0]   cfg_dt_alpha,
  output logic [11:0]  cfg_backlog_limit,
  output logic [8:0]   cfg_budget,
  output logic [8:0]   cfg_close_margin,
  output logic [7:0]   cfg_tier2_share,
  output logic [6:0]   cfg_fill_threshold,
  output logic [35:0]  cfg_hold,
  output logic [31:0]  cfg_seq_enable,
  output logic [1:0]   cfg_ecc_inject,
  input  logic         ecc_inject_done,

  output logic         map_we,
  output logic [11:0]  map_addr,
  output logic [7:0]   map_wdata,
  input  logic [7:0]   map_rdata,
  output logic         map_swap,
  input  logic         map_busy,
  input  logic         map_wr_err,
  input  logic         map_active,

  // Status, core_clk
  input  logic         ptr_fatal,
  input  logic [7:0]   port_alive,
  input  logic [7:0]   port_open,
  input  logic [31:0]  xoff_eff,

  // Events, core_clk
  input  logic [7:0]   ev_good,
  input  logic [87:0]  ev_good_bytes,
  input  logic [7:0]   ev_fcs_err,
  input  logic [7:0]   ev_runt,
  input  logic [7:0]   ev_oversize,
  input  logic [7:0]   ev_code_err,
  input  logic [7:0]   ev_lost,
  input  logic [63:0]  ev_lost_count,
  input  logic [7:0]   ev_unmapped,
  input  logic [7:0]   ev_adm_drop,
  input  logic [7:0]   ev_flushed,
  input  logic         ev_close_full,
  input  logic         ev_close_deadline,
  input  logic         ev_close_idle,
  input  logic         ev_drain_stall,
  input  logic         ev_enqueue,
  input  logic         ev_dequeue,
  input  logic         take_valid,
  input  logic [4:0]   take_dest,
  input  logic         flush_valid,
  input  logic [4:0]   flush_dest,
  input  logic [1:0]   ev_ecc_corrected,
  input  logic [1:0]   ev_ecc_uncorrected,
  input  logic         ev_ptr_parity
);

  // Bridge time-out in host_clk cycles, sized with the QSPI dummy phase
  localparam int BRIDGE_TIMEOUT = 40;

  // QSPI slave
  logic        access_start;
  logic        access_we;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        answer_valid;
  logic [1:0]  answer_result;
  logic [31:0] answer_rdata;
  logic        frame_end;
  logic        bad_command;

  hs_host_qspi qspi (
    .clk           (host_clk),
    .rst           (host_rst),
    .qspi_sck      (qspi_sck),
    .qspi_cs_n     (qspi_cs_n),
    .qspi_in       (qspi_in),
    .qspi_out      (qspi_out),
    .qspi_oe       (qspi_oe),
    .access_start  (access_start),
    .access_we     (access_we),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .answer_valid  (answer_valid),
    .answer_result (answer_result),
    .answer_rdata  (answer_rdata),
    .frame_end     (frame_end),
    .bad_command   (bad_command)
  );

  // Host block
  logic        host_clear;
  logic        core_start;
  logic        core_done;
  logic [1:0]  core_result;
  logic [31:0] core_rdata;
  logic        tx_start;
  logic        tx_done;
  logic [1:0]  tx_result;
  logic [31:0] tx_rdata;
  logic        ecc_uncorrected_toggle;
  logic [7:0]       tap_write;
  logic [6:0]       tap_write_target;
  logic [7:0][6:0]  tap_target;
  logic [7:0][6:0]  tap_present;
  logic [7:0]       tap_busy;

  hs_host_block host_block (
    .clk                    (host_clk),
    .rst                    (host_rst),
    .access_start           (access_start),
    .access_we              (access_we),
    .access_addr            (access_addr),
    .access_wdata           (access_wdata),
    .answer_valid           (answer_valid),
    .answer_result          (answer_result),
    .answer_rdata           (answer_rdata),
    .frame_end              (frame_end),
    .bad_command            (bad_command),
    .host_clear             (host_clear),
    .core_start             (core_start),
    .core_done              (core_done),
    .core_result            (core_result),
    .core_rdata             (core_rdata),
    .tx_start               (tx_start),
    .tx_done                (tx_done),
    .tx_result              (tx_result),
    .tx_rdata               (tx_rdata),
    .core_rst               (core_rst),
    .tx_rst                 (tx_rst),
    .fc_rst                 (fc_rst),
    .rx_rst                 (rx_rst),
    .core_pll_lock          (core_pll_lock),
    .tx_pll_lock            (tx_pll_lock),
    .soft_rst_core          (soft_rst_core),
    .soft_rst_tx            (soft_rst_tx),
    .soft_rst_fc            (soft_rst_fc),
    .soft_rst_rx            (soft_rst_rx),
    .ptr_fatal              (ptr_fatal),
    .ecc_uncorrected_toggle (ecc_uncorrected_toggle),
    .map_busy               (map_busy),
    .port_alive             (port_alive),
    .link_up_tx             (link_up_tx),
    .host_irq               (host_irq),
    .tap_write              (tap_write),
    .tap_write_target       (tap_write_target),
    .tap_target             (tap_target),
    .tap_present            (tap_present),
    .tap_busy               (tap_busy)
  );

  // Capture delay controller
  hs_tap_ctrl #(.RGMII_DELAY_TAPS (RGMII_DELAY_TAPS)) tap_ctrl (
    .clk           (host_clk),
    .tap_rst       (tap_rst),
    .write         (tap_write),
    .write_target  (tap_write_target),
    .target        (tap_target),
    .present       (tap_present),
    .busy          (tap_busy),
    .tap_loadn     (tap_loadn),
    .tap_move      (tap_move),
    .tap_direction (tap_direction)
  );

  // Bridges
  logic        core_reg_req;
  logic        core_reg_we;
  logic [11:0] core_reg_addr;
  logic [31:0] core_reg_wdata;
  logic        core_reg_ack;
  logic [31:0] core_reg_rdata;

  hs_host_bridge #(.TIMEOUT (BRIDGE_TIMEOUT)) core_bridge (
    .host_clk    (host_clk),
    .host_rst    (host_rst),
    .host_clear  (host_clear),
    .start       (core_start),
    .start_we    (access_we),
    .start_addr  (access_addr[11:0]),
    .start_wdata (access_wdata),
    .done        (core_done),
    .done_result (core_result),
    .done_rdata  (core_rdata),
    .far_clk     (core_clk),
    .far_rst     (core_rst),
    .reg_req     (core_reg_req),
    .reg_we      (core_reg_we),
    .reg_addr    (core_reg_addr),
    .reg_wdata   (core_reg_wdata),
    .reg_ack     (core_reg_ack),
    .reg_rdata   (core_reg_rdata)
  );

  hs_host_bridge #(.TIMEOUT (BRIDGE_TIMEOUT)) tx_bridge (
    .host_clk    (host_clk),
    .host_rst    (host_rst),
    .host_clear  (host_clear),
    .start       (tx_start),
    .start_we    (access_we),
    .start_addr  (access_addr[11:0]),
    .start_wdata (access_wdata),
    .done        (tx_done),
    .done_result (tx_result),
    .done_rdata  (tx_rdata),
    .far_clk     (tx_clk),
    .far_rst     (tx_rst),
    .reg_req     (tx_reg_req),
    .reg_we      (tx_reg_we),
    .reg_addr    (tx_reg_addr),
    .reg_wdata   (tx_reg_wdata),
    .reg_ack     (tx_reg_ack),
    .reg_rdata   (tx_reg_rdata)
  );

  // Core register block
  hs_host_core_regs core_regs (
    .clk                    (core_clk),
    .rst                    (core_rst),
    .board_rst              (core_board_rst),
    .reg_req                (core_reg_req),
    .reg_we                 (core_reg_we),
    .reg_addr               (core_reg_addr),
    .reg_wdata              (core_reg_wdata),
    .reg_ack                (core_reg_ack),
    .reg_rdata              (core_reg_rdata),
    .cfg_port_vid           (cfg_port_vid),
    .cfg_pcp_class          (cfg_pcp_class),
    .cfg_reserve            (cfg_reserve),
    .cfg_dt_alpha           (cfg_dt_alpha),
    .cfg_backlog_limit      (cfg_backlog_limit),
    .cfg_budget             (cfg_budget),
    .cfg_close_margin       (cfg_close_margin),
    .cfg_tier2_share        (cfg_tier2_share),
    .cfg_fill_threshold     (cfg_fill_threshold),
    .cfg_hold               (cfg_hold),
    .cfg_seq_enable         (cfg_seq_enable),
    .cfg_ecc_inject         (cfg_ecc_inject),
    .ecc_inject_done        (ecc_inject_done),
    .map_we                 (map_we),
    .map_addr               (map_addr),
    .map_wdata              (map_wdata),
    .map_rdata              (map_rdata),
    .map_swap               (map_swap),
    .map_busy               (map_busy),
    .map_wr_err             (map_wr_err),
    .map_active             (map_active),
    .ptr_fatal              (ptr_fatal),
    .port_alive             (port_alive),
    .port_open              (port_open),
    .xoff_eff               (xoff_eff),
    .ecc_uncorrected_toggle (ecc_uncorrected_toggle),
    .ev_good                (ev_good),
    .ev_good_bytes          (ev_good_bytes),
    .ev_fcs_err             (ev_fcs_err),
    .ev_runt                (ev_runt),
    .ev_oversize            (ev_oversize),
    .ev_code_err            (ev_code_err),
    .ev_lost                (ev_lost),
    .ev_lost_count          (ev_lost_count),
    .ev_unmapped            (ev_unmapped),
    .ev_adm_drop            (ev_adm_drop),
    .ev_flushed             (ev_flushed),
    .ev_close_full          (ev_close_full),
    .ev_close_deadline      (ev_close_deadline),
    .ev_close_idle          (ev_close_idle),
    .ev_drain_stall         (ev_drain_stall),
    .ev_enqueue             (ev_enqueue),
    .ev_dequeue             (ev_dequeue),
    .take_valid             (take_valid),
    .take_dest              (take_dest),
    .flush_valid            (flush_valid),
    .flush_dest             (flush_dest),
    .ev_ecc_corrected       (ev_ecc_corrected),
    .ev_ecc_uncorrected     (ev_ecc_uncorrected),
    .ev_ptr_parity          (ev_ptr_parity)
  );

endmodule
