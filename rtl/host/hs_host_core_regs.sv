// Core register block: configuration, VLAN map access, status and counters.
// It answers the core register port one access at a time. Configuration, the
// map address and the counters are reset by the board reset alone, so a core
// soft reset keeps them, while status and one-shot fields follow core_rst.
// Counter reads go through hs_host_counters, and a low-word read keeps the
// upper half for a following high-word read of the same counter.
module hs_host_core_regs (
  input  logic         clk,
  input  logic         rst,
  input  logic         board_rst,

  // Register port
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Configuration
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

  // VLAN map, shadow copy
  output logic         map_we,
  output logic [11:0]  map_addr,
  output logic [7:0]   map_wdata,
  input  logic [7:0]   map_rdata,
  output logic         map_swap,
  input  logic         map_busy,
  input  logic         map_wr_err,
  input  logic         map_active,

  // Status
  input  logic         ptr_fatal,
  input  logic [7:0]   port_alive,
  input  logic [7:0]   port_open,
  input  logic [31:0]  xoff_eff,
  output logic         ecc_uncorrected_toggle,

  // Events from the receive ports and the classifier, per port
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

  // Events from the packer and the buffer
  input  logic         ev_close_full,
  input  logic         ev_close_deadline,
  input  logic         ev_close_idle,
  input  logic         ev_drain_stall,
  input  logic         ev_enqueue,
  input  logic         ev_dequeue,
  input  logic         take_valid,
  input  logic [4:0]   take_dest,
  input  logic [1:0]   take_class,
  input  logic         take_judged,
  input  logic [15:0]  take_residual,
  input  logic         take_late,
  input  logic [11:0]  occupancy,
  input  logic         flush_valid,
  input  logic [4:0]   flush_dest,
  input  logic [1:0]   ev_ecc_corrected,
  input  logic [1:0]   ev_ecc_uncorrected,
  input  logic         ev_ptr_parity
);

  localparam int NUM_PORT_EVENTS = 8;
  localparam int NUM_EVENTS      = 8 * NUM_PORT_EVENTS + 7;
  localparam int NUM_AMOUNTS     = 18;
  localparam int NUM_DESTS       = 32;
  localparam int DEST_BASE       = NUM_EVENTS + NUM_AMOUNTS;
  localparam int NUM_TAIL        = 2 * NUM_DESTS + 1;
  localparam int INDEX_BITS      = $clog2(DEST_BASE + NUM_TAIL);

  // Counter inputs. Events are grouped per port, then the global ones. The
  // amounts are the good bytes and lost frames of each port, then the ECC
  // words, which come two a cycle. The per-destination pairs come last,
  // then LATE_CELLS.
  logic [NUM_EVENTS-1:0]  events;
  logic [NUM_AMOUNTS*11-1:0] amounts;

  always_comb begin
    for (int n = 0; n < 8; n++) begin
      events[8*n + 0] = ev_good[n];
      events[8*n + 1] = ev_fcs_err[n];
      events[8*n + 2] = ev_runt[n];
      events[8*n + 3] = ev_oversize[n];
      events[8*n + 4] = ev_code_err[n];
      events[8*n + 5] = ev_unmapped[n];
      events[8*n + 6] = ev_adm_drop[n];
      events[8*n + 7] = ev_flushed[n];
      amounts[11*n +: 11]       = ev_good[n] ? ev_good_bytes[11*n +: 11] : 11'd0;
      amounts[11*(8 + n) +: 11] = ev_lost[n] ? {3'd0, ev_lost_count[8*n +: 8]} : 11'd0;
    end
    events[64 +: 7] = {ev_ptr_parity, ev_dequeue, ev_enqueue, ev_drain_stall,
                       ev_close_idle, ev_close_deadline, ev_close_full};
    amounts[11*16 +: 11] = 11'(ev_ecc_corrected[0]) + 11'(ev_ecc_corrected[1]);
    amounts[11*17 +: 11] = 11'(ev_ecc_uncorrected[0]) + 11'(ev_ecc_uncorrected[1]);
  end

  // Counter address decode: per-port counter k of port n at 0x100 + 0x20 n + 2 k,
  // global counter k at 0x200 + 2 k, counter k of destination d at 0x300 + 4 d + 2 k
  logic                  counter_hit;
  logic [INDEX_BITS-1:0] counter_index;

  always_comb begin
    logic [2:0] port;
    logic [3:0] k;
    port = reg_addr[7:5];
    k    = reg_addr[4:1];

    counter_hit   = 1'b0;
    counter_index = '0;
    if (reg_addr[11:8] == 4'h1 && k < 4'd10) begin
      counter_hit = 1'b1;
      case (k)
        4'd0:    counter_index = INDEX_BITS'(8 * port + 0);
        4'd1:    counter_index = INDEX_BITS'(NUM_EVENTS + port);
        4'd6:    counter_index = INDEX_BITS'(NUM_EVENTS + 8 + port);
        4'd7:    counter_index = INDEX_BITS'(8 * port + 5);
        4'd8:    counter_index = INDEX_BITS'(8 * port + 6);
        4'd9:    counter_index = INDEX_BITS'(8 * port + 7);
        default: counter_index = INDEX_BITS'(8 * int'(port) + int'(k) - 1);
      endcase
    end else if (reg_addr[11:5] == 7'h10 && k < 4'd10) begin
      counter_hit = 1'b1;
      case (k)
        4'd6:    counter_index = INDEX_BITS'(NUM_EVENTS + 16);
        4'd7:    counter_index = INDEX_BITS'(NUM_EVENTS + 17);
        4'd8:    counter_index = INDEX_BITS'(64 + 6);
        4'd9:    counter_index = INDEX_BITS'(DEST_BASE + 2 * NUM_DESTS);
        default: counter_index = INDEX_BITS'(64 + int'(k));
      endcase
    end else if (reg_addr[11:7] == 5'b00110) begin
      counter_hit   = 1'b1;
      counter_index = INDEX_BITS'(DEST_BASE + int'(reg_addr[6:1]));
    end
  end

  // Counters
  logic        counter_start;
  logic        counter_done;
  logic [63:0] counter_value;
  logic        counter_clear;
  logic        clear_busy;

  hs_host_counters #(
    .NUM_EVENTS      (NUM_EVENTS),
    .NUM_AMOUNTS     (NUM_AMOUNTS),
    .NUM_KEYS        (NUM_DESTS),
    .KEY_GROUPS      (2),
    .NUM_TAIL_EVENTS (1)
  ) counters (
    .clk         (clk),
    .rst         (board_rst),
    .events      (events),
    .amounts     (amounts),
    .keyed_valid ({flush_valid, take_valid}),
    .keyed_key   ({flush_dest, take_dest}),
    .tail_events (take_valid && take_late),
    .read_start (counter_start),
    .read_index (counter_index),
    .read_done  (counter_done),
    .read_value (counter_value),
    .clear      (counter_clear),
    .clear_busy (clear_busy)
  );

  // Access sequencer
  typedef enum logic [1:0] {
    IDLE,
    MAP_WAIT,
    COUNTER_WAIT,
    ANSWER
  } state_e;

  state_e      state;
  logic [1:0]  wait_count;
  logic        captured;
  logic [11:0] captured_addr;
  logic [31:0] captured_high;

  logic [11:0] map_pointer;
  logic        map_refused;
  logic [1:0]  ecc_seen;
  logic [31:0] plain_rdata;
  logic [3:0][15:0] min_residual;
  logic [11:0] occupancy_max;

  assign map_addr = map_pointer;

  logic [7:0][11:0] port_vid;
  assign port_vid = cfg_port_vid;

  always_comb begin
    plain_rdata = 32'd0;
    case (reg_addr)
      12'h008: plain_rdata = {16'd0, cfg_pcp_class};
      12'h010: plain_rdata = {20'd0, map_pointer};
      12'h012: plain_rdata = {28'd0, map_refused, map_active, map_busy, 1'b0};
      12'h020: plain_rdata = {20'd0, cfg_reserve};
      12'h021: plain_rdata = {28'd0, cfg_dt_alpha};
      12'h022: plain_rdata = {20'd0, cfg_backlog_limit};
      12'h030: plain_rdata = {23'd0, cfg_budget};
      12'h031: plain_rdata = {23'd0, cfg_close_margin};
      12'h032: plain_rdata = {24'd0, cfg_tier2_share};
      12'h033: plain_rdata = {25'd0, cfg_fill_threshold};
      12'h034: plain_rdata = {23'd0, cfg_hold[8:0]};
      12'h035: plain_rdata = {23'd0, cfg_hold[17:9]};
      12'h036: plain_rdata = {23'd0, cfg_hold[26:18]};
      12'h037: plain_rdata = {23'd0, cfg_hold[35:27]};
      12'h040: plain_rdata = {30'd0, cfg_ecc_inject};
      12'h041: plain_rdata = {29'd0, ecc_seen, ptr_fatal};
      12'h042: plain_rdata = {16'd0, port_open, port_alive};
      12'h043: plain_rdata = xoff_eff;
      12'h044: plain_rdata = cfg_seq_enable;
      12'h050: plain_rdata = {30'd0, clear_busy, 1'b0};
      12'h060: plain_rdata = {16'd0, min_residual[0]};
      12'h061: plain_rdata = {16'd0, min_residual[1]};
      12'h062: plain_rdata = {16'd0, min_residual[2]};
      12'h063: plain_rdata = {16'd0, min_residual[3]};
      12'h064: plain_rdata = {20'd0, occupancy_max};
      default: if (reg_addr[11:3] == 9'd0) plain_rdata = {20'd0, port_vid[reg_addr[2:0]]};
    endcase
  end

  logic start;
  logic write;
  assign start = reg_req && state == IDLE && !reg_ack;
  assign write = start && reg_we;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state         <= IDLE;
      reg_ack       <= 1'b0;
      wait_count    <= '0;
      captured      <= 1'b0;
      counter_start <= 1'b0;
      counter_clear <= 1'b0;
      map_we        <= 1'b0;
      map_swap      <= 1'b0;
    end else begin
      reg_ack       <= 1'b0;
      counter_start <= 1'b0;
      counter_clear <= 1'b0;
      map_we        <= 1'b0;
      map_swap      <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            state     <= ANSWER;
            reg_rdata <= reg_we ? 32'd0 : plain_rdata;
            captured  <= 1'b0;

            if (reg_we) begin
              if (reg_addr == 12'h011 && !map_busy) map_we <= 1'b1;
              if (reg_addr == 12'h012 && reg_wdata[0] && !map_busy) map_swap <= 1'b1;
              if (reg_addr == 12'h050 && reg_wdata[0]) counter_clear <= 1'b1;
            end else if (reg_addr == 12'h011) begin
              state      <= MAP_WAIT;
              wait_count <= '0;
            end else if (counter_hit && reg_addr[0] && captured && captured_addr == {reg_addr[11:1], 1'b0}) begin
              reg_rdata <= captured_high;
            end else if (counter_hit) begin
              state         <= COUNTER_WAIT;
              counter_start <= 1'b1;
            end
          end
        end

        // The map address has been stable since the previous access, and
        // three more cycles cover the classifier's shadow read.
        MAP_WAIT: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 2'd3) begin
            reg_rdata <= {24'd0, map_rdata};
            state     <= ANSWER;
          end
        end

        COUNTER_WAIT: begin
          if (counter_done) begin
            state <= ANSWER;
            if (reg_addr[0]) begin
              reg_rdata <= counter_value[63:32];
            end else begin
              reg_rdata     <= counter_value[31:0];
              captured      <= 1'b1;
              captured_addr <= reg_addr;
              captured_high <= counter_value[63:32];
            end
          end
        end

        default: begin
          reg_ack <= 1'b1;
          state   <= IDLE;
        end
      endcase
    end
  end

  // Map pointer and map write data
  always_ff @(posedge clk or posedge board_rst) begin
    if (board_rst) begin
      map_pointer <= '0;
    end else if (write && reg_addr == 12'h010) begin
      map_pointer <= reg_wdata[11:0];
    end else if (map_we || (state == MAP_WAIT && wait_count == 2'd3)) begin
      map_pointer <= map_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (write && reg_addr == 12'h011) map_wdata <= reg_wdata[7:0];
  end

  // Configuration, kept across a core reset
  always_ff @(posedge clk or posedge board_rst) begin
    if (board_rst) begin
      cfg_port_vid      <= {8{12'h001}};
      cfg_pcp_class     <= 16'h05AF;
      cfg_reserve       <= 12'd512;
      cfg_dt_alpha      <= 4'd8;
      cfg_backlog_limit <= 12'd240;
      cfg_budget        <= 9'd165;
      cfg_close_margin  <= 9'd24;
      cfg_tier2_share   <= 8'd16;
      cfg_fill_threshold <= '0;
      cfg_hold          <= '0;
      cfg_seq_enable    <= '0;
    end else if (write) begin
      for (int n = 0; n < 8; n++)
        if (reg_addr == 12'(n)) cfg_port_vid[12*n +: 12] <= reg_wdata[11:0];
      case (reg_addr)
        12'h008: cfg_pcp_class     <= reg_wdata[15:0];
        12'h020: cfg_reserve       <= reg_wdata[11:0];
        12'h021: cfg_dt_alpha      <= reg_wdata[3:0];
        12'h022: cfg_backlog_limit <= reg_wdata[11:0];
        12'h030: cfg_budget        <= reg_wdata[8:0];
        12'h031: cfg_close_margin  <= reg_wdata[8:0];
        12'h032: cfg_tier2_share   <= reg_wdata[7:0];
        12'h033: cfg_fill_threshold <= reg_wdata[6:0];
        12'h034: cfg_hold[8:0]     <= reg_wdata[8:0];
        12'h035: cfg_hold[17:9]    <= reg_wdata[8:0];
        12'h036: cfg_hold[26:18]   <= reg_wdata[8:0];
        12'h037: cfg_hold[35:27]   <= reg_wdata[8:0];
        12'h044: cfg_seq_enable    <= reg_wdata;
        default: ;
      endcase
    end
  end

  // Latency monitor, kept across a core reset like the counters
  // CLEAR acts in the cycle of its pulse, and a take in that cycle is
  // judged after it.
  always_ff @(posedge clk or posedge board_rst) begin
    if (board_rst) begin
      min_residual  <= {4{16'h7FFF}};
      occupancy_max <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        logic judged;
        judged = take_valid && take_judged && take_class == 2'(k);
        if (counter_clear)
          min_residual[k] <= judged ? take_residual : 16'h7FFF;
        else if (judged && $signed(take_residual) < $signed(min_residual[k]))
          min_residual[k] <= take_residual;
      end

      if (counter_clear || occupancy > occupancy_max)
        occupancy_max <= occupancy;
    end
  end

  // Status and one-shot fields, cleared by the core reset
  logic       ecc_pending;
  logic [2:0] ecc_hold;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      cfg_ecc_inject         <= '0;
      ecc_seen               <= '0;
      map_refused            <= 1'b0;
      ecc_uncorrected_toggle <= 1'b0;
      ecc_pending            <= 1'b0;
      ecc_hold               <= '0;
    end else begin
      if (write && reg_addr == 12'h040) cfg_ecc_inject <= reg_wdata[1:0];
      else if (ecc_inject_done) cfg_ecc_inject <= '0;

      ecc_seen <= (ecc_seen & ~((write && reg_addr == 12'h041) ? reg_wdata[2:1] : 2'd0))
                  | {|ev_ecc_uncorrected, |ev_ecc_corrected};

      map_refused <= (map_refused & ~(write && reg_addr == 12'h012 && reg_wdata[3]))
                     | (write && reg_addr == 12'h011 && map_busy)
                     | (write && reg_addr == 12'h012 && reg_wdata[0] && map_busy)
                     | map_wr_err;

      // Toggle held for eight cycles, with events in the hold merged into
      // one flip after it. Two flips closer than a host_clk period would
      // cancel in the host's synchroniser and raise no interrupt.
      if (ecc_hold != '0) begin
        ecc_hold <= ecc_hold - 3'd1;
        if (|ev_ecc_uncorrected) ecc_pending <= 1'b1;
      end else if (ecc_pending || |ev_ecc_uncorrected) begin
        ecc_uncorrected_toggle <= ~ecc_uncorrected_toggle;
        ecc_pending            <= 1'b0;
        ecc_hold               <= '1;
      end
    end
  end

endmodule
