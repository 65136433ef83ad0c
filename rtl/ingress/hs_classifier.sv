// Classifier and admission for the eight receive ports.
// Descriptors are taken round robin, one a cycle, and bad ones end at once.
// A good frame gets its context from the VLAN map and waits in its port's
// slot. Admission takes the oldest slot by time stamp and either drops it
// with a skip or moves it to the output register, which offers it to the
// packer once its context is free. Cell units per destination are kept here.
module hs_classifier
  import hs_pkg::*, hs_ingress_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            core_rst,
  input  logic [TS_BITS-1:0]              now_ts,

  // Descriptors and skips
  input  logic [NUM_PORTS-1:0]            desc_valid,
  output logic [NUM_PORTS-1:0]            desc_ready,
  input  rx_desc_t [NUM_PORTS-1:0]        desc,
  output logic [NUM_PORTS-1:0]            skip_valid,
  output logic [NUM_PORTS-1:0][6:0]       skip_words,

  // Admitted frames
  output logic                            frm_valid,
  input  logic                            frm_ready,
  output logic [2:0]                      frm_port,
  output logic [6:0]                      frm_ctx,
  output logic [10:0]                     frm_len,
  output logic [5:0]                      frm_resv,
  output logic [TS_BITS-1:0]              frm_ts,

  // Packer and buffer
  input  logic [NUM_PORTS-1:0]            port_busy,
  input  logic [NUM_CONTEXTS-1:0]         ctx_busy,
  input  logic                            release_valid,
  input  logic [6:0]                      release_ctx,
  input  logic                            ret_valid,
  input  logic [4:0]                      ret_dest,
  input  logic [5:0]                      ret_count,
  input  logic                            free_valid,
  input  logic [4:0]                      free_dest,
  input  logic [NUM_CONTEXTS-1:0]         ctx_held,
  input  logic [11:0]                     sendable_cells,
  input  logic                            tier2_change_valid,
  input  logic [4:0]                      tier2_change_dest,
  input  logic [11:0]                     tier2_change,
  input  logic [NUM_DESTS-1:0]            xoff_eff,

  // Configuration
  input  logic [NUM_PORTS-1:0][11:0]      cfg_port_vid,
  input  logic [15:0]                     cfg_pcp_class,
  input  logic [11:0]                     cfg_reserve,
  input  logic [3:0]                      cfg_dt_alpha,
  input  logic [11:0]                     cfg_backlog_limit,

  // VLAN map access
  input  logic                            map_we,
  input  logic [11:0]                     map_addr,
  input  logic [7:0]                      map_wdata,
  output logic [7:0]                      map_rdata,
  input  logic                            map_swap,
  output logic                            map_busy,
  output logic                            map_active,
  output logic                            map_wr_err,

  // Events
  output logic [NUM_PORTS-1:0]            ev_good,
  output logic [NUM_PORTS-1:0][10:0]      ev_good_bytes,
  output logic [NUM_PORTS-1:0]            ev_fcs_err,
  output logic [NUM_PORTS-1:0]            ev_runt,
  output logic [NUM_PORTS-1:0]            ev_oversize,
  output logic [NUM_PORTS-1:0]            ev_code_err,
  output logic [NUM_PORTS-1:0]            ev_lost,
  output logic [NUM_PORTS-1:0][7:0]       ev_lost_count,
  output logic [NUM_PORTS-1:0]            ev_unmapped,
  output logic [NUM_PORTS-1:0]            ev_adm_drop
);

  // Round robin over eight requests, where "above" marks the ports after the
  // last grant. It is built from prefix ORs rather than an increment, which
  // keeps a carry chain out of the one-cycle intake loop.
  function automatic logic [7:0] prefix_or(logic [7:0] value);
    logic [7:0] result;
    result[0] = value[0];
    for (int p = 1; p < 8; p++)
      result[p] = result[p-1] | value[p];
    return result;
  endfunction

  function automatic logic [7:0] round_robin(logic [7:0] request, logic [7:0] above);
    logic [7:0] masked;
    masked = request & above;
    if (masked != 8'd0)
      return masked & ~(prefix_or(masked) << 1);
    return request & ~(prefix_or(request) << 1);
  endfunction

  function automatic logic [7:0] next_above(logic [7:0] request, logic [7:0] above);
    logic [7:0] masked;
    masked = request & above;
    if (masked != 8'd0)
      return prefix_or(masked) << 1;
    return prefix_or(request) << 1;
  endfunction

  function automatic logic [2:0] port_index(logic [7:0] grant);
    logic [2:0] index;
    index = '0;
    for (int p = 0; p < 8; p++)
      index |= grant[p] ? 3'(p) : 3'd0;
    return index;
  endfunction

  // Port ownership. A port is claimed from the pop of a good descriptor until
  // its frame is handed over or skipped, and guarded for three more cycles
  // after a hand-over until the packer's busy flags show it.
  logic [NUM_PORTS-1:0] claimed;
  logic [1:0]           guard_count;
  logic [NUM_PORTS-1:0] port_guard;
  logic [6:0]           guard_ctx;

  // -------------------------------------------------------------------------
  // Intake, one descriptor a cycle
  // -------------------------------------------------------------------------

  // The port to pop is chosen a cycle ahead and registered, so desc_ready and
  // the descriptor select start at a flop and the ports' slices stay out of
  // the round robin's loop. A port popped in this cycle is left out of the
  // next choice because its next descriptor is not visible yet, so one port
  // alone is taken at most every other cycle.
  logic [NUM_PORTS-1:0] intake_request;
  logic [NUM_PORTS-1:0] intake_good;
  logic [NUM_PORTS-1:0] intake_grant;
  logic [NUM_PORTS-1:0] intake_pick;
  logic [NUM_PORTS-1:0] intake_take;
  logic [NUM_PORTS-1:0] intake_above;
  rx_desc_t             intake_desc;

  always_comb begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      intake_good[p]    = desc[p].status == RX_GOOD;
      intake_request[p] = desc_valid[p] && !intake_pick[p] &&
        (!intake_good[p] || !(port_busy[p] || claimed[p] || port_guard[p]));
    end
    intake_grant = round_robin(intake_request, intake_above);
    desc_ready   = intake_pick;
    intake_take  = intake_pick & desc_valid;
    intake_desc  = '0;
    for (int p = 0; p < NUM_PORTS; p++)
      intake_desc |= intake_pick[p] ? desc[p] : '0;
  end

  logic       in1_valid;
  logic [2:0] in1_port;
  rx_desc_t   in1;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      intake_pick  <= '0;
      in1_valid    <= 1'b0;
      intake_above <= '1;
    end else begin
      intake_pick <= intake_grant;
      in1_valid   <= intake_take != '0;
      if (intake_grant != '0)
        intake_above <= next_above(intake_request, intake_above);
    end

  always_ff @(posedge core_clk) begin
    in1_port <= port_index(intake_pick);
    in1      <= intake_desc;
  end

  // Receive events
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      ev_good     <= '0;
      ev_fcs_err  <= '0;
      ev_runt     <= '0;
      ev_oversize <= '0;
      ev_code_err <= '0;
      ev_lost     <= '0;
    end else begin
      ev_good     <= '0;
      ev_fcs_err  <= '0;
      ev_runt     <= '0;
      ev_oversize <= '0;
      ev_code_err <= '0;
      ev_lost     <= '0;
      if (in1_valid) begin
        unique case (in1.status)
          RX_GOOD:     ev_good[in1_port]     <= 1'b1;
          RX_FCS_ERR:  ev_fcs_err[in1_port]  <= 1'b1;
          RX_RUNT:     ev_runt[in1_port]     <= 1'b1;
          RX_OVERSIZE: ev_oversize[in1_port] <= 1'b1;
          default:     ev_code_err[in1_port] <= 1'b1;
        endcase
        ev_lost[in1_port] <= in1.lost != 8'd0;
      end
    end

  always_ff @(posedge core_clk)
    for (int p = 0; p < NUM_PORTS; p++) begin
      ev_good_bytes[p] <= in1.length;
      ev_lost_count[p] <= in1.lost;
    end

  // VLAN and class of good frames
  logic               in2_valid;
  logic [2:0]         in2_port;
  logic [11:0]        in2_vid;
  logic [1:0]         in2_class;
  logic [10:0]        in2_length;
  logic [5:0]         in2_resv;
  logic [TS_BITS-1:0] in2_ts;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) in2_valid <= 1'b0;
    else          in2_valid <= in1_valid && in1.status == RX_GOOD;

  always_ff @(posedge core_clk) begin
    in2_port   <= in1_port;
    in2_vid    <= in1.is_tagged && in1.vid != 12'd0 ? in1.vid : cfg_port_vid[in1_port];
    in2_class  <= cfg_pcp_class[{in1.pcp, 1'b0} +: 2];
    in2_length <= in1.length;
    in2_resv   <= cells_reserved(in1.length);
    in2_ts     <= in1.ts;
  end

  // -------------------------------------------------------------------------
  // VLAN map, active and shadow copies
  // -------------------------------------------------------------------------

  logic        active_copy;
  logic        copy_pending;
  logic [11:0] copy_read_addr;
  logic        copy_read;
  logic        copy_write_valid;
  logic [11:0] copy_write_addr;
  logic        host_write;
  logic        shadow_we;
  logic [11:0] shadow_addr;
  logic [7:0]  shadow_wdata;
  logic [7:0]  bank_rdata [2];
  logic [7:0]  active_rdata;

  // The active copy has one read port for lookups and the background copy.
  // A lookup always wins, so the copy takes 4,096 cycles plus one for every
  // lookup made meanwhile.
  assign copy_read    = copy_pending && !in2_valid;
  assign host_write   = map_we && !map_busy;
  assign shadow_we    = copy_write_valid || host_write;
  assign shadow_addr  = copy_write_valid ? copy_write_addr : map_addr;
  assign active_rdata = active_copy ? bank_rdata[1] : bank_rdata[0];
  assign shadow_wdata = copy_write_valid ? active_rdata : map_wdata;

  for (genvar b = 0; b < 2; b++) begin : bank
    logic is_active;
    assign is_active = active_copy == 1'(b);

    // Writes are held off during reset as well, because the first core_clk
    // edge reaches the write request's flops while they still hold their
    // start values.
    hs_vlan_map_bank copy (
      .clk        (core_clk),
      .write_en   (!is_active && shadow_we && !core_rst),
      .write_addr (shadow_addr),
      .write_data (shadow_wdata),
      .read_addr  (!is_active ? map_addr : (in2_valid ? in2_vid : copy_read_addr)),
      .read_data  (bank_rdata[b])
    );
  end

  logic read_copy;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      active_copy      <= 1'b0;
      map_busy         <= 1'b0;
      copy_pending     <= 1'b0;
      copy_write_valid <= 1'b0;
      copy_read_addr   <= '0;
      map_wr_err       <= 1'b0;
    end else begin
      map_wr_err       <= map_busy && (map_we || map_swap);
      copy_write_valid <= copy_read;
      if (map_swap && !map_busy) begin
        active_copy    <= !active_copy;
        map_busy       <= 1'b1;
        copy_pending   <= 1'b1;
        copy_read_addr <= '0;
      end else begin
        if (copy_read) begin
          copy_read_addr <= copy_read_addr + 12'd1;
          if (copy_read_addr == 12'hFFF)
            copy_pending <= 1'b0;
        end
        if (copy_write_valid && copy_write_addr == 12'hFFF)
          map_busy <= 1'b0;
      end
    end

  always_ff @(posedge core_clk) begin
    copy_write_addr <= copy_read_addr;
    read_copy       <= !active_copy;
    map_rdata       <= read_copy ? bank_rdata[1] : bank_rdata[0];
  end

  assign map_active = active_copy;

  // -------------------------------------------------------------------------
  // Lookup result, unmapped drop or slot
  // -------------------------------------------------------------------------

  logic               in3_valid;
  logic               in3_copy;
  logic [2:0]         in3_port;
  logic [1:0]         in3_class;
  logic [10:0]        in3_length;
  logic [5:0]         in3_resv;
  logic [TS_BITS-1:0] in3_ts;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) in3_valid <= 1'b0;
    else          in3_valid <= in2_valid;

  always_ff @(posedge core_clk) begin
    in3_copy   <= active_copy;
    in3_port   <= in2_port;
    in3_class  <= in2_class;
    in3_length <= in2_length;
    in3_resv   <= in2_resv;
    in3_ts     <= in2_ts;
  end

  // The EBR output has no register of its own and a clock-to-output time of
  // about half the cycle, so the entry is registered before any decision.
  logic               in4_valid;
  logic [2:0]         in4_port;
  logic [1:0]         in4_class;
  logic [10:0]        in4_length;
  logic [5:0]         in4_resv;
  logic [TS_BITS-1:0] in4_ts;
  // Bits 6:5 of a map entry are reserved
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]         in4_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               in4_mapped;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) in4_valid <= 1'b0;
    else          in4_valid <= in3_valid;

  always_ff @(posedge core_clk) begin
    in4_entry  <= in3_copy ? bank_rdata[1] : bank_rdata[0];
    in4_port   <= in3_port;
    in4_class  <= in3_class;
    in4_length <= in3_length;
    in4_resv   <= in3_resv;
    in4_ts     <= in3_ts;
  end

  assign in4_mapped = in4_entry[7];

  // Slots, one frame per port
  logic [NUM_PORTS-1:0]                    slot_valid;
  logic [NUM_PORTS-1:0][6:0]               slot_ctx;
  logic [NUM_PORTS-1:0][10:0]              slot_length;
  logic [NUM_PORTS-1:0][5:0]               slot_resv;
  logic [NUM_PORTS-1:0][TS_BITS-1:0]       slot_ts;

  // -------------------------------------------------------------------------
  // Admission
  // -------------------------------------------------------------------------

  typedef enum logic [2:0] {
    A_SELECT,
    A_FETCH,
    A_READ,
    A_CHECK,
    A_APPLY
  } admit_state_e;

  admit_state_e       admit_state;
  logic [2:0]         cand_port;
  logic [6:0]         cand_ctx;
  logic [10:0]        cand_length;
  logic [5:0]         cand_resv;
  logic [TS_BITS-1:0] cand_ts;
  logic [4:0]         cand_dest;
  logic               admit;

  logic [NUM_PORTS-1:0] admit_request;
  logic [NUM_PORTS-1:0] admit_grant;
  logic [2:0]           admit_port;

  assign cand_dest = cand_ctx[6:2];

  logic [6:0]         pick_ctx;
  logic [10:0]        pick_length;
  logic [5:0]         pick_resv;
  logic [TS_BITS-1:0] pick_ts;

  // Age order of the slots. Bit q of ahead in age[p] is set while slot q
  // holds a frame stamped no later than slot p. Both bits of a pair are
  // written when either slot is loaded. The oldest slot is picked even while
  // its context is busy, because a younger frame taken ahead of it would
  // share the packer with it and delay it further.
  logic [NUM_PORTS-1:0] stamped_before;
  logic [NUM_PORTS-1:0] oldest;

  always_comb
    for (int q = 0; q < NUM_PORTS; q++)
      stamped_before[q] = $signed(slot_ts[q] - in4_ts) <= 0;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : age
    logic [NUM_PORTS-1:0] ahead;

    for (genvar q = 0; q < NUM_PORTS; q++) begin : pair
      if (q == p) begin : self
        assign ahead[q] = 1'b0;
      end else begin : other
        logic first;

        always_ff @(posedge core_clk)
          if (in4_valid && in4_mapped && in4_port == 3'(p))
            first <= stamped_before[q];
          else if (in4_valid && in4_mapped && in4_port == 3'(q))
            first <= !stamped_before[p];

        assign ahead[q] = first;
      end
    end

    assign oldest[p] = slot_valid[p] && (ahead & slot_valid) == '0;
  end

  always_comb begin
    admit_request = oldest;
    admit_grant   = admit_request & ~(prefix_or(admit_request) << 1);
    admit_port    = port_index(admit_grant);
    pick_ctx      = '0;
    pick_length   = '0;
    pick_resv     = '0;
    pick_ts       = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      pick_ctx    |= admit_grant[p] ? slot_ctx[p] : '0;
      pick_length |= admit_grant[p] ? slot_length[p] : '0;
      pick_resv   |= admit_grant[p] ? slot_resv[p] : '0;
      pick_ts     |= admit_grant[p] ? slot_ts[p] : '0;
    end
  end

  // Context of the candidate and of the frame in the output register, which
  // are the same frame from the pick until the hand-over. The flag is looked
  // up alone, to avoid a 128-way multiplexer for every slot, and registered
  // before any decision, so the route from the packer's flags ends at a flop
  // right after the select. A sample is trusted only when no frame was handed
  // over in its cycle or in the three before it (the guard), because the
  // packer may raise the flag of that frame as late as the third cycle.
  // release_valid shows a fall one cycle ahead of the flag.
  logic frame_sent;
  logic frm_pending;
  logic ctx_free;
  logic release_hit;

  assign release_hit = release_valid && release_ctx == cand_ctx;

  always_ff @(posedge core_clk)
    ctx_free <= (!ctx_busy[cand_ctx] && !(port_guard != '0 && guard_ctx == cand_ctx)
                 || release_hit) && !frame_sent;

  // Unit counts
  logic [NUM_DESTS-1:0][11:0] units;
  logic [11:0]                free_cells;
  logic [11:0]                sendable;
  logic [NUM_DESTS-1:0][11:0] tier2;
  logic [11:0]                tier2_sum;
  logic [NUM_DESTS-1:0]       held_view;
  logic [NUM_DESTS-1:0]       xoff_seen;
  logic [4:0]                 scan_dest;
  logic [11:0]                units_read;
  logic                       held_read;

  // Rule (c) charges a frame for the ticks it has already waited since its
  // stamp, at 25/16 cells a tick, which is one cell per 56.9 ns (tier 1 at
  // 17.58 M cells/s). A frame held back behind older frames or a busy port
  // then joins a shorter queue and still meets its deadline.
  logic [TS_BITS-1:0] cand_age;
  logic [12:0]        age_cells;
  logic [13:0]        snap_extra;

  assign cand_age = now_ts - cand_ts;

  always_ff @(posedge core_clk) begin
    if (admit_state == A_FETCH)
      age_cells <= cand_age >= 16'd2048 ? 13'd4095
                 : 13'(cand_age) + 13'(cand_age >> 1) + 13'(cand_age >> 4);
    if (admit_state == A_READ)
      snap_extra <= 14'(age_cells) + 14'(cand_resv);
  end

  // The buffer's ctx_held flags are registered here and looked up in A_READ.
  // The copy then shows them as they were in A_FETCH, so the decision is the
  // one a direct lookup in A_FETCH gives, and the route from the buffer ends
  // at a flop instead of running through the 128-way multiplexer.
  logic [NUM_CONTEXTS-1:0] held_copy;

  always_ff @(posedge core_clk)
    held_copy <= ctx_held;

  // Snapshots for the check
  logic [11:0] snap_units;
  logic        snap_held;
  logic        snap_ctx_held;
  logic [11:0] snap_free;
  logic [11:0] snap_threshold;
  logic [11:0] snap_sendable;
  logic [12:0] snap_limit;
  logic [14:0] scaled_free;

  assign scaled_free = (cfg_dt_alpha[3] ? {free_cells, 3'b000} : 15'd0)
                     + (cfg_dt_alpha[2] ? {1'b0, free_cells, 2'b00} : 15'd0)
                     + (cfg_dt_alpha[1] ? {2'b00, free_cells, 1'b0} : 15'd0)
                     + (cfg_dt_alpha[0] ? {3'b000, free_cells} : 15'd0);

  logic admit_drop;
  assign frame_sent = frm_valid && frm_ready;
  assign admit_drop = admit_state == A_APPLY && !admit;

  // A frame that fails rule (c) starts a drain, in which rule (c) also fails
  // until the buffer's queued tier-1 cells are down to an eighth of the
  // limit. Otherwise a deep queue makes the packer close tails unmerged, and
  // their extra cells hold the queue at the limit for as long as short frames
  // keep coming. The end is judged on queued cells alone, because the units
  // also count an open cell for every context. The cells still queued at the
  // end are older than any tail opened after it and leave first, so they no
  // longer count against that tail's hold when it is judged.
  logic        draining;
  logic        snap_drained;
  logic        backlog_pass;
  logic        backlog_rule;

  assign backlog_pass = 14'(snap_limit) >= 14'(snap_sendable) + snap_extra;
  assign backlog_rule = backlog_pass && (!draining || snap_drained);

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      admit_state <= A_SELECT;
      admit       <= 1'b0;
      draining    <= 1'b0;
      frm_pending <= 1'b0;
      frm_valid   <= 1'b0;
    end else begin
      unique case (admit_state)
        A_SELECT:
          if (admit_grant != '0 && !frm_pending)
            admit_state <= A_FETCH;
        A_FETCH:
          admit_state <= A_READ;
        A_READ:
          admit_state <= A_CHECK;
        A_CHECK: begin
          admit <= ({1'b0, snap_free} >= 13'(cand_resv) + (snap_held ? 13'(cfg_reserve) : 13'd0))
                && ({1'b0, snap_threshold} >= 13'(snap_units) + 13'(cand_resv))
                && (snap_held || backlog_rule)
                && (snap_held || !snap_ctx_held);
          if (!snap_held)
            draining <= !backlog_rule;
          admit_state <= A_APPLY;
        end
        A_APPLY:
          admit_state <= A_SELECT;
        default:
          admit_state <= A_SELECT;
      endcase

      // Hand-over once the context is known free
      if (admit_state == A_APPLY && admit)
        frm_pending <= 1'b1;
      if ((frm_pending || (admit_state == A_APPLY && admit)) && (ctx_free || release_hit))
        frm_valid <= 1'b1;
      if (frame_sent) begin
        frm_pending <= 1'b0;
        frm_valid   <= 1'b0;
      end
    end

  always_ff @(posedge core_clk) begin
    if (admit_state == A_SELECT && !frm_pending) begin
      cand_port   <= admit_port;
      cand_ctx    <= pick_ctx;
      cand_length <= pick_length;
      cand_resv   <= pick_resv;
      cand_ts     <= pick_ts;
    end

    if (admit_state == A_READ)
      snap_ctx_held <= held_copy[cand_ctx];

    if (admit_state == A_READ) begin
      snap_units     <= units_read;
      snap_held      <= held_read;
      snap_free      <= free_cells;
      snap_threshold <= 12'(scaled_free >> 3);
      snap_sendable  <= sendable;
      snap_limit     <= 13'(cfg_backlog_limit) + 13'(tier2_sum);
      snap_drained   <= sendable_cells <= cfg_backlog_limit >> 3;
    end

    if (admit_state == A_APPLY && admit) begin
      frm_port <= cand_port;
      frm_ctx  <= cand_ctx;
      frm_len  <= cand_length;
      frm_resv <= cand_resv;
      frm_ts   <= cand_ts;
    end
  end

  // Slot state
  logic in4_slot;
  assign in4_slot = in4_valid && in4_mapped;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      slot_valid <= '0;
    end else begin
      if (admit_state == A_APPLY)
        slot_valid[cand_port] <= 1'b0;
      if (in4_slot)
        slot_valid[in4_port] <= 1'b1;
    end

  always_ff @(posedge core_clk)
    if (in4_slot) begin
      slot_ctx[in4_port]    <= {in4_entry[4:0], in4_class};
      slot_length[in4_port] <= in4_length;
      slot_resv[in4_port]   <= in4_resv;
      slot_ts[in4_port]     <= in4_ts;
    end

  // Claims, guard and skips
  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      claimed     <= '0;
      guard_count <= '0;
      port_guard  <= '0;
      guard_ctx   <= '0;
      skip_valid  <= '0;
      ev_unmapped <= '0;
      ev_adm_drop <= '0;
    end else begin
      skip_valid  <= '0;
      ev_unmapped <= '0;
      ev_adm_drop <= '0;

      claimed <= claimed | (intake_take & intake_good);

      if (in4_valid && !in4_mapped) begin
        claimed[in4_port]     <= 1'b0;
        skip_valid[in4_port]  <= 1'b1;
        ev_unmapped[in4_port] <= 1'b1;
      end

      if (admit_drop) begin
        claimed[cand_port]     <= 1'b0;
        skip_valid[cand_port]  <= 1'b1;
        ev_adm_drop[cand_port] <= 1'b1;
      end

      if (frame_sent) begin
        claimed[frm_port]    <= 1'b0;
        guard_count          <= 2'd3;
        port_guard           <= '0;
        port_guard[frm_port] <= 1'b1;
        guard_ctx            <= frm_ctx;
      end else if (guard_count != 2'd0) begin
        guard_count <= guard_count - 2'd1;
        if (guard_count == 2'd1)
          port_guard <= '0;
      end
    end

  always_ff @(posedge core_clk)
    for (int p = 0; p < NUM_PORTS; p++)
      skip_words[p] <= (admit_drop && cand_port == 3'(p)) ? frame_words(cand_length)
                                                          : frame_words(in4_length);

  // -------------------------------------------------------------------------
  // Unit accounting. One update a cycle: an admission first, then a queued
  // surplus return, then a queued cell free. Queued decrements only make the
  // counts look fuller for a few cycles.
  // -------------------------------------------------------------------------

  localparam int QUEUE_DEPTH = 16;

  (* ram_style = "distributed" *)
  logic [10:0] ret_queue [QUEUE_DEPTH];
  (* ram_style = "distributed" *)
  logic [4:0]  free_queue [QUEUE_DEPTH];
  logic [4:0]  ret_wptr, ret_rptr;
  logic [4:0]  free_wptr, free_rptr;
  logic        ret_pending, free_pending;

  assign ret_pending  = ret_wptr != ret_rptr;
  assign free_pending = free_wptr != free_rptr;

  always_ff @(posedge core_clk) begin
    if (ret_valid)
      ret_queue[ret_wptr[3:0]] <= {ret_dest, ret_count};
    if (free_valid)
      free_queue[free_wptr[3:0]] <= free_dest;
  end

  // Requests to the count registers, one a cycle, taken in this order: an
  // admission, the candidate's read for the check, a queued surplus return,
  // a queued cell free, and otherwise one step of the held scan. Queued
  // decrements only make the counts look fuller for a few cycles.
  typedef enum logic [1:0] {
    R_NONE,
    R_UPDATE,
    R_READ,
    R_SCAN
  } request_e;

  request_e          request;
  logic [4:0]        request_dest;
  logic signed [7:0] request_delta;
  logic              take_ret;
  logic              take_free;
  logic [10:0]       ret_head;

  request_e             applied;
  logic [4:0]           applied_dest;
  logic [NUM_DESTS-1:0] applied_select;
  logic signed [7:0]    applied_delta;

  assign ret_head = ret_queue[ret_rptr[3:0]];

  always_comb begin
    take_ret      = 1'b0;
    take_free     = 1'b0;
    request       = R_UPDATE;
    request_dest  = cand_dest;
    request_delta = 8'sd0;
    if (admit_state == A_APPLY && admit) begin
      request_delta = $signed({2'b00, cand_resv});
    end else if (admit_state == A_FETCH) begin
      request = R_READ;
    end else if (ret_pending) begin
      take_ret      = 1'b1;
      request_dest  = ret_head[10:6];
      request_delta = -$signed({2'b00, ret_head[5:0]});
    end else if (free_pending) begin
      take_free     = 1'b1;
      request_dest  = free_queue[free_rptr[3:0]];
      request_delta = -8'sd1;
    end else begin
      request      = R_SCAN;
      request_dest = scan_dest;
    end
  end

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) applied <= R_NONE;
    else          applied <= request;

  always_ff @(posedge core_clk) begin
    applied_dest   <= request_dest;
    applied_select <= NUM_DESTS'(1) << request_dest;
    applied_delta  <= request_delta;
  end

  // Applied one cycle later from registers, so that each request sees every
  // earlier one. The destination is also kept one-hot, which turns the
  // 32-way reads into a shallow AND-OR tree.
  logic        xoff_read;
  logic        scan_flip;
  logic        sendable_change;
  logic [11:0] flip_units;

  always_comb begin
    units_read = '0;
    held_read  = 1'b0;
    xoff_read  = 1'b0;
    for (int d = 0; d < NUM_DESTS; d++)
      if (applied_select[d]) begin
        units_read |= units[d];
        held_read  |= held_view[d];
        xoff_read  |= xoff_seen[d];
      end

    scan_flip       = applied == R_SCAN && held_read != xoff_read;
    sendable_change = applied == R_UPDATE && !held_read;
  end

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      units      <= '0;
      free_cells <= 12'(NUM_CELLS);
      sendable   <= '0;
      held_view  <= '0;
      xoff_seen  <= '0;
      scan_dest  <= '0;
      ret_wptr   <= '0;
      ret_rptr   <= '0;
      free_wptr  <= '0;
      free_rptr  <= '0;
    end else begin
      if (applied == R_UPDATE) begin
        for (int d = 0; d < NUM_DESTS; d++)
          if (applied_select[d])
            units[d] <= units_read + 12'(applied_delta);
        free_cells <= free_cells - 12'(applied_delta);
      end
      for (int d = 0; d < NUM_DESTS; d++)
        if (scan_flip && applied_select[d])
          held_view[d] <= xoff_read;
      sendable <= sendable + (sendable_change ? 12'(applied_delta) : 12'd0) + flip_units;
      xoff_seen <= xoff_eff;
      if (request == R_SCAN)
        scan_dest <= scan_dest + 5'd1;

      if (ret_valid)  ret_wptr  <= ret_wptr + 5'd1;
      if (take_ret)   ret_rptr  <= ret_rptr + 5'd1;
      if (free_valid) free_wptr <= free_wptr + 5'd1;
      if (take_free)  free_rptr <= free_rptr + 5'd1;
    end

  // Tier-2 cells of each destination
  // The buffer reports every change of a destination's tier-2 count. The
  // copies are summed over the destinations that held_view shows free, so
  // that rule (c) takes sendable and tier2_sum from one view of XOFF. A
  // change that meets the scan's flip of its destination is counted by the
  // flag the flip leaves. The flips reach both sums through the same two
  // registers, which keeps the 32-way reads out of the adders, and both sums
  // take a flip in the same cycle.
  logic                 change_valid;
  logic [NUM_DESTS-1:0] change_select;
  logic [11:0]          change_cells;
  logic [11:0]          change_read;
  logic [11:0]          flip_read;
  logic                 change_free;
  logic [11:0]          change_term;
  logic                 flip_valid;
  logic                 flip_subtract;
  logic [11:0]          flip_units_read;
  logic [11:0]          flip_tier2_read;
  logic [11:0]          tier2_terms;

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) change_valid <= 1'b0;
    else          change_valid <= tier2_change_valid;

  always_ff @(posedge core_clk) begin
    change_select <= NUM_DESTS'(1) << tier2_change_dest;
    change_cells  <= tier2_change;
  end

  always_comb begin
    change_read = '0;
    flip_read   = '0;
    for (int d = 0; d < NUM_DESTS; d++) begin
      change_read |= change_select[d] ? tier2[d] : '0;
      flip_read   |= applied_select[d] ? tier2[d] : '0;
    end

    if (scan_flip && (change_select & applied_select) != '0)
      change_free = !xoff_read;
    else
      change_free = (change_select & held_view) == '0;
  end

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      tier2       <= '0;
      tier2_sum   <= '0;
      change_term <= '0;
      flip_valid  <= 1'b0;
      flip_units  <= '0;
      tier2_terms <= '0;
    end else begin
      for (int d = 0; d < NUM_DESTS; d++)
        if (change_valid && change_select[d])
          tier2[d] <= change_read + change_cells;
      change_term <= change_valid && change_free ? change_cells : 12'd0;
      flip_valid  <= scan_flip;

      flip_units  <= !flip_valid ? 12'd0 : flip_subtract ? 12'(-flip_units_read) : flip_units_read;
      tier2_terms <= change_term
                   + (!flip_valid ? 12'd0 : flip_subtract ? 12'(-flip_tier2_read) : flip_tier2_read);

      tier2_sum <= tier2_sum + tier2_terms;
    end

  always_ff @(posedge core_clk) begin
    flip_subtract   <= xoff_read;
    flip_units_read <= units_read;
    flip_tier2_read <= flip_read;
  end

`ifndef SYNTHESIS
  // The copied and registered lookups against direct ones
  logic fetch_ctx_held;

  always_ff @(posedge core_clk)
    if (admit_state == A_FETCH)
      fetch_ctx_held <= ctx_held[cand_ctx];

  int unit_sum;
  int held_sum;
  int tier2_free_sum;

  // Flips and changes still on their way to the sums
  logic [11:0] flip_pending_units;
  logic [11:0] tier2_pending;

  assign flip_pending_units = flip_units
                            + (!flip_valid ? 12'd0 : flip_subtract ? 12'(-flip_units_read) : flip_units_read);
  assign tier2_pending      = tier2_terms + change_term
                            + (!flip_valid ? 12'd0 : flip_subtract ? 12'(-flip_tier2_read) : flip_tier2_read);

  always_comb begin
    unit_sum       = 0;
    held_sum       = 0;
    tier2_free_sum = 0;
    for (int d = 0; d < NUM_DESTS; d++) begin
      unit_sum += int'(units[d]);
      if (!held_view[d]) begin
        held_sum       += int'(units[d]);
        tier2_free_sum += int'(tier2[d]);
      end
    end
  end

  // Checks are skipped while in reset, which needs core_rst as data here
  /* verilator lint_off SYNCASYNCNET */
  always @(negedge core_clk)
    if (!core_rst) begin
      if (applied == R_UPDATE && applied_delta < 0 && units_read < 12'(-applied_delta))
        $error("hs_classifier: units[%0d] would go negative (%0d %0d)",
               applied_dest, units_read, applied_delta);
      if (applied == R_UPDATE && applied_delta > 0 && free_cells < 12'(applied_delta))
        $error("hs_classifier: admission beyond %0d cells", NUM_CELLS);
      if (free_cells > 12'(NUM_CELLS))
        $error("hs_classifier: total units above %0d", NUM_CELLS);
      if (ret_valid && ret_wptr - ret_rptr == 5'(QUEUE_DEPTH))
        $error("hs_classifier: return queue overflow");
      if (free_valid && free_wptr - free_rptr == 5'(QUEUE_DEPTH))
        $error("hs_classifier: free queue overflow");
      if (unit_sum + int'(free_cells) != NUM_CELLS)
        $error("hs_classifier: units sum to %0d with %0d free", unit_sum, free_cells);
      if (admit_state == A_CHECK && snap_ctx_held != fetch_ctx_held)
        $error("hs_classifier: ctx_held[%0d] copied as %0d, read as %0d in A_FETCH",
               cand_ctx, snap_ctx_held, fetch_ctx_held);
      if (12'(held_sum - int'(flip_pending_units)) != sendable)
        $error("hs_classifier: sendable %0d, expected %0d less %0d in flight",
               sendable, held_sum, flip_pending_units);
      if (12'(tier2_free_sum - int'(tier2_pending)) != tier2_sum)
        $error("hs_classifier: tier2_sum %0d, expected %0d less %0d in flight",
               tier2_sum, tier2_free_sum, tier2_pending);
      if (frm_valid && ctx_busy[frm_ctx])
        $error("hs_classifier: frame of port %0d offered to context %0d while ctx_busy is set",
               frm_port, frm_ctx);
      if (frm_valid && port_guard != '0 && guard_ctx == frm_ctx)
        $error("hs_classifier: frame of port %0d offered to context %0d within the guard",
               frm_port, frm_ctx);
      if (frm_pending && frm_ctx != cand_ctx)
        $error("hs_classifier: candidate context %0d moved while context %0d waits",
               cand_ctx, frm_ctx);
    end
  /* verilator lint_on SYNCASYNCNET */
`endif

endmodule
