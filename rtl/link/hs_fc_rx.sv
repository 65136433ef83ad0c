// Flow-control receiver
//
// The fc_clk domain shifts in four bits a cycle, checks sync and CRC-16 on
// every 64-bit window, and tracks the word phase through hunt, check and lock.
// A monitor on tx_clk counts fc_clk cycles per 32-cycle window and holds the
// fc_clk domain in reset while the clock is lost, so no lock or XOFF state
// outlives a clock loss. Status reaches tx_clk through synchronizers and the
// word events as one toggle per kind, and the XOFF vector reaches core_clk as
// a word snapshot under a toggle handshake. In lane check two PRBS-31
// checkers, one per lane, seed from the received bits and then run free, and
// report their mismatches to tx_clk once every 16 cycles.
module hs_fc_rx
  import hs_link_pkg::FC_SYNC, hs_link_pkg::crc16_header_xor, hs_link_pkg::prbs_two;
(
  input  logic        fc_clk,
  input  logic        fc_rst,
  input  logic [1:0]  fc_rise,
  input  logic [1:0]  fc_fall,
  output logic        fc_reset,

  input  logic        tx_clk,
  input  logic        tx_rst,
  output logic        link_up_tx,
  output logic        fc_clk_good,
  output logic        fc_word_lock,
  output logic        fc_far_lock,
  output logic        ev_fc_good_word,
  output logic        ev_fc_bad_word,
  output logic        ev_fc_lock_loss,
  output logic        ev_fc_clock_loss,

  input  logic        lane_test,
  input  logic        lane_test_end,
  input  logic        lane_check,
  output logic [1:0]  lane_lock,
  output logic        ev_lane_window,
  output logic [1:0]  lane_window_counted,
  output logic [11:0] lane_window_errors,

  input  logic        core_clk,
  input  logic        core_rst,
  output logic        link_up,
  output logic [31:0] xoff
);

  localparam int WINDOW_MIN  = 28;
  localparam int WINDOW_MAX  = 36;
  localparam int STALE_LIMIT = 32;

  // ------------------------------------------------------- fc_clk domain reset

  logic [1:0] fc_reset_chain;

  // Asserted at once by a lost clock, released on fc_clk once it runs again
  wire fc_reset_async = fc_rst | ~fc_clk_good;

  always_ff @(posedge fc_clk or posedge fc_reset_async)
    if (fc_reset_async) fc_reset_chain <= 2'b11;
    else                fc_reset_chain <= {fc_reset_chain[0], 1'b0};

  assign fc_reset = fc_reset_chain[1];

  // ------------------------------------------------------------ edge counter

  // No reset reaches this counter, because the monitor must see the clock
  // come back while the rest of the domain is held in reset. Only its
  // differences are used, so the configuration value is enough to start it.
  /* verilator lint_off PROCASSINIT */
  logic [6:0] edge_count = '0;
  logic [6:0] edge_gray  = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge fc_clk) begin
    edge_count <= edge_count + 7'd1;
    edge_gray  <= (edge_count + 7'd1) ^ ((edge_count + 7'd1) >> 1);
  end

  // ----------------------------------------------------------- word checking

  logic [63:0] window;
  logic [15:0] crc_calc, crc_seen;
  logic        sync_ok, word_good;
  logic [32:0] fields_check, fields_good;

  always_ff @(posedge fc_clk or posedge fc_reset)
    if (fc_reset) begin
      window       <= '0;
      crc_calc     <= '0;
      crc_seen     <= '0;
      sync_ok      <= 1'b0;
      fields_check <= '0;
      word_good    <= 1'b0;
      fields_good  <= '0;
    end else begin
      window       <= {window[59:0], fc_rise[0], fc_fall[0], fc_rise[1], fc_fall[1]};

      crc_calc     <= crc16_header_xor(window[63:16]);
      crc_seen     <= window[15:0];
      sync_ok      <= (window[63:52] == FC_SYNC);
      fields_check <= {window[51], window[47:16]};

      word_good    <= sync_ok & (crc_calc == crc_seen);
      fields_good  <= fields_check;
    end

  // -------------------------------------------------------------- word lock

  typedef enum logic [1:0] {
    HUNT,
    CHECK,
    LOCKED
  } lock_state_e;

  lock_state_e lock_state;
  logic [3:0]  phase;
  logic [1:0]  run_count;
  logic        far_lock;
  logic [31:0] xoff_fc;

  wire boundary = (phase == 4'd0);

  // Good words at the tracked phase and bad words at the locked phase
  wire good_event = word_good && (lock_state == HUNT || boundary);
  wire bad_event  = !word_good && lock_state == LOCKED && boundary;
  wire loss_event = bad_event && run_count == 2'd2;

  always_ff @(posedge fc_clk or posedge fc_reset)
    if (fc_reset) begin
      lock_state   <= HUNT;
      phase        <= '0;
      run_count    <= '0;
      far_lock     <= 1'b0;
      xoff_fc      <= '1;
    end else begin
      phase <= phase + 4'd1;

      if (word_good && (lock_state == HUNT || boundary))
        {far_lock, xoff_fc} <= fields_good;

      case (lock_state)
        HUNT:
          if (word_good) begin
            lock_state <= CHECK;
            phase      <= 4'd1;
            run_count  <= 2'd1;
          end
        CHECK:
          if (boundary) begin
            if (!word_good) begin
              lock_state <= HUNT;
            end else if (run_count == 2'd3) begin
              lock_state <= LOCKED;
              run_count  <= 2'd0;
            end else begin
              run_count  <= run_count + 2'd1;
            end
          end
        default:
          if (boundary) begin
            if (word_good) begin
              run_count <= 2'd0;
            end else if (run_count == 2'd2) begin
              lock_state <= HUNT;
            end else begin
              run_count <= run_count + 2'd1;
            end
          end
      endcase
    end

  wire word_lock = (lock_state == LOCKED);

  // Word events, one toggle per kind. The toggles take no reset, so an fc
  // reset makes no edge and counts nothing, and they hold still while it is
  // asserted.
  /* verilator lint_off PROCASSINIT */
  logic [2:0] event_toggle = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge fc_clk)
    if (!fc_reset) event_toggle <= event_toggle ^ {good_event, bad_event, loss_event};

`ifndef SYNTHESIS
  // A toggle crosses one event at a time only if the events of its kind are
  // spaced. The lock machine gives at least 16 cycles between good words
  // (from HUNT to the next boundary) and between bad words (one boundary
  // each), and 97 between losses (a hunt, three more good words to lock and
  // three bad ones). Events of different kinds can fall in the same cycle or
  // in adjacent ones.
  localparam logic [6:0] GOOD_SPACING = 7'd16;
  localparam logic [6:0] BAD_SPACING  = 7'd16;
  localparam logic [6:0] LOSS_SPACING = 7'd97;

  wire [2:0] events = {good_event, bad_event, loss_event};

  /* verilator lint_off PROCASSINIT */
  logic [2:0][6:0] event_age = '1;
  /* verilator lint_on PROCASSINIT */

  always @(posedge fc_clk) begin
    if (good_event && event_age[2] < GOOD_SPACING)
      $error("hs_fc_rx: good words %0d fc_clk cycles apart", event_age[2]);
    if (bad_event && event_age[1] < BAD_SPACING)
      $error("hs_fc_rx: bad words %0d fc_clk cycles apart", event_age[1]);
    if (loss_event && event_age[0] < LOSS_SPACING)
      $error("hs_fc_rx: word lock losses %0d fc_clk cycles apart", event_age[0]);
    for (int k = 0; k < 3; k++)
      if (events[k]) event_age[k] <= 7'd1;
      else if (event_age[k] != '1) event_age[k] <= event_age[k] + 7'd1;
  end
`endif

  // ---------------------------------------------------- fc_clk monitor (tx)

  logic [6:0] edge_gray_tx, edge_now, edge_last;
  logic [4:0] window_cycle;
  logic       window_primed, good_streak;

  hs_sync #(.WIDTH(7)) sync_edge_gray (
    .clk(tx_clk), .rst(1'b0), .in(edge_gray), .out(edge_gray_tx));

  function automatic logic [6:0] from_gray(input logic [6:0] value);
    logic [6:0] result;
    result[6] = value[6];
    for (int i = 5; i >= 0; i--) result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  logic [6:0] window_edges;
  logic       window_judge;

  wire window_good = (window_edges >= 7'(WINDOW_MIN)) && (window_edges <= 7'(WINDOW_MAX));

  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst) begin
      edge_now         <= '0;
      edge_last        <= '0;
      window_edges     <= '0;
      window_judge     <= 1'b0;
      window_cycle     <= '0;
      window_primed    <= 1'b0;
      good_streak      <= 1'b0;
      fc_clk_good      <= 1'b0;
      ev_fc_clock_loss <= 1'b0;
    end else begin
      edge_now         <= from_gray(edge_gray_tx);
      window_cycle     <= window_cycle + 5'd1;
      ev_fc_clock_loss <= 1'b0;

      window_judge     <= (window_cycle == 5'd31);

      if (window_cycle == 5'd31) begin
        edge_last    <= edge_now;
        window_edges <= edge_now - edge_last;
      end

      if (window_judge) begin
        window_primed <= 1'b1;
        if (!window_primed || !window_good) begin
          good_streak      <= 1'b0;
          fc_clk_good      <= 1'b0;
          ev_fc_clock_loss <= fc_clk_good;
        end else if (!fc_clk_good) begin
          good_streak <= 1'b1;
          fc_clk_good <= good_streak;
        end
      end

      // The end of lane test starts the monitor again from a first sample,
      // as a tx reset does. The fc domain is held in reset for two to three
      // windows, no clock loss is counted, and relink starts from a fresh
      // hunt.
      if (lane_test_end) begin
        window_primed    <= 1'b0;
        good_streak      <= 1'b0;
        fc_clk_good      <= 1'b0;
        ev_fc_clock_loss <= 1'b0;
      end
    end

  // ---------------------------------------------------- status and events (tx)

  logic       word_lock_tx, far_lock_tx;
  logic [2:0] event_tx, event_seen;

  hs_sync #(.WIDTH(2)) sync_status (
    .clk(tx_clk), .rst(1'b0), .in({word_lock, far_lock}), .out({word_lock_tx, far_lock_tx}));

  hs_sync #(.WIDTH(3)) sync_event (
    .clk(tx_clk), .rst(1'b0), .in(event_toggle), .out(event_tx));

  // A tx reset clears event_seen under a toggle that may be high, but it
  // also holds fc_clk_good low for two windows, so that edge counts nothing.
  wire [2:0] event_new = (event_tx ^ event_seen) & {3{fc_clk_good}};

  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst) begin
      event_seen      <= '0;
      fc_word_lock    <= 1'b0;
      fc_far_lock     <= 1'b0;
      link_up_tx      <= 1'b0;
      ev_fc_good_word <= 1'b0;
      ev_fc_bad_word  <= 1'b0;
      ev_fc_lock_loss <= 1'b0;
    end else begin
      event_seen      <= event_tx;
      fc_word_lock    <= word_lock_tx;
      fc_far_lock     <= far_lock_tx;
      link_up_tx      <= fc_clk_good & word_lock_tx & far_lock_tx & ~lane_test & ~lane_test_end;
      ev_fc_good_word <= event_new[2];
      ev_fc_bad_word  <= event_new[1];
      ev_fc_lock_loss <= event_new[0];
    end

  // ------------------------------------------------------------ lane check

  typedef enum logic [1:0] {
    CHECK_SEED,
    CHECK_VERIFY,
    CHECK_LOCKED
  } check_state_e;

  logic        lane_check_fc;
  logic [3:0]  check_cycle;
  logic        report_toggle;
  logic [1:0]  report_counted;
  logic [11:0] report_errors;
  logic [1:0]  checker_locked;

  hs_sync sync_lane_check (
    .clk(fc_clk), .rst(1'b0), .in(lane_check), .out(lane_check_fc));

  wire window_end = (check_cycle == 4'd15);

  always_ff @(posedge fc_clk or posedge fc_reset)
    if (fc_reset) begin
      check_cycle   <= '0;
      report_toggle <= 1'b0;
    end else begin
      check_cycle <= check_cycle + 4'd1;
      if (window_end) report_toggle <= ~report_toggle;
    end

  // Lane l's bits of the last cycle sit at window[3-2l:2-2l], rising edge
  // first. A locked checker shifts in its own prediction and never a
  // received bit, so one line error is one mismatch.
  for (genvar l = 0; l < 2; l++) begin : gen_checker
    check_state_e state, state_next;
    logic [30:0]  prbs;
    logic         prbs_zero, locked;
    logic [4:0]   run;
    logic [5:0]   errors;
    logic         counted;

    wire [1:0]  received  = window[3 - 2*l -: 2];
    wire [1:0]  predicted = prbs_two(prbs);
    wire [1:0]  mismatch  = received ^ predicted;
    wire [30:0] seeded    = {prbs[28:0], received};
    wire [5:0]  errors_now = errors + {5'd0, mismatch[1]} + {5'd0, mismatch[0]};

    // errors_now of 8 or more, without waiting for the adder
    wire errors_over = (errors[5:3] != 3'd0) ||
                       (errors[2:0] == 3'd7 && mismatch != 2'b00) ||
                       (errors[2:0] == 3'd6 && mismatch == 2'b11);

    // An all-zero seed would predict zeros for ever, so VERIFY sends it back.
    // prbs_zero lags the state by a cycle, so it is first valid at run 1, and
    // it keeps the 31-input test off the path into state_next.
    always_comb begin
      state_next = state;
      case (state)
        CHECK_SEED:
          if (run == 5'd15) state_next = CHECK_VERIFY;
        CHECK_VERIFY:
          if (mismatch != 2'b00 || (run != 5'd0 && prbs_zero)) state_next = CHECK_SEED;
          else if (run == 5'd31) state_next = CHECK_LOCKED;
        default:
          if (window_end && counted && errors_over) state_next = CHECK_SEED;
      endcase
      if (!lane_check_fc) state_next = CHECK_SEED;
    end

    always_ff @(posedge fc_clk or posedge fc_reset)
      if (fc_reset) begin
        state     <= CHECK_SEED;
        prbs      <= '0;
        prbs_zero <= 1'b1;
        locked    <= 1'b0;
        run       <= '0;
        errors  <= '0;
        counted <= 1'b0;
      end else begin
        state     <= state_next;
        prbs      <= (state == CHECK_SEED) ? seeded : {prbs[28:0], predicted};
        prbs_zero <= (prbs == '0);
        locked    <= (state_next == CHECK_LOCKED);
        run       <= (state_next != state) ? 5'd0 : run + 5'd1;

        if (window_end) begin
          errors  <= '0;
          counted <= (state_next == CHECK_LOCKED);
        end else if (state == CHECK_LOCKED) begin
          errors  <= errors_now;
        end
      end

    // The report of a window holds until the next window ends
    always_ff @(posedge fc_clk or posedge fc_reset)
      if (fc_reset) begin
        report_counted[l]       <= 1'b0;
        report_errors[6*l +: 6] <= '0;
      end else if (window_end) begin
        report_counted[l]       <= counted;
        report_errors[6*l +: 6] <= counted ? errors_now : 6'd0;
      end

    // A flop of its own, so the synchronizer never samples a decode
    assign checker_locked[l] = locked;
  end

  // ---------------------------------------------------- lane reports (tx)

  logic [1:0]  lane_lock_tx;
  logic        report_toggle_tx, report_seen;
  logic [13:0] report_tx;

  hs_sync #(.WIDTH(2)) sync_lane_lock (
    .clk(tx_clk), .rst(1'b0), .in(checker_locked), .out(lane_lock_tx));

  // The toggle takes one stage more than its flags, so the flags have settled
  // when the toggle edge is seen
  hs_sync #(.STAGES(3)) sync_report_toggle (
    .clk(tx_clk), .rst(1'b0), .in(report_toggle), .out(report_toggle_tx));

  hs_sync #(.WIDTH(14)) sync_report (
    .clk(tx_clk), .rst(1'b0), .in({report_counted, report_errors}), .out(report_tx));

  wire report_new = (report_toggle_tx != report_seen) & fc_clk_good;

  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst) begin
      report_seen         <= 1'b0;
      lane_lock           <= '0;
      ev_lane_window      <= 1'b0;
      lane_window_counted <= '0;
      lane_window_errors  <= '0;
    end else begin
      report_seen    <= report_toggle_tx;
      lane_lock      <= lane_lock_tx;
      ev_lane_window <= report_new;
      if (report_new) {lane_window_counted, lane_window_errors} <= report_tx;
    end

  // ------------------------------------------------------- snapshot to core

  logic        snap_req, snap_ack_fc, snap_up;
  logic [31:0] snap_xoff;

  always_ff @(posedge fc_clk or posedge fc_reset)
    if (fc_reset) begin
      snap_req  <= 1'b0;
      snap_up   <= 1'b0;
      snap_xoff <= '1;
    end else if (snap_req == snap_ack_fc) begin
      snap_req  <= ~snap_req;
      snap_up   <= word_lock & far_lock;
      snap_xoff <= xoff_fc;
    end

  logic       snap_req_core, snap_ack, snap_up_core, link_up_tx_core;
  logic [5:0] snap_age;

  hs_sync sync_snap_req (
    .clk(core_clk), .rst(1'b0), .in(snap_req), .out(snap_req_core));

  hs_sync sync_snap_ack (
    .clk(fc_clk), .rst(1'b0), .in(snap_ack), .out(snap_ack_fc));

  hs_sync sync_link_up (
    .clk(core_clk), .rst(1'b0), .in(link_up_tx), .out(link_up_tx_core));

  always_ff @(posedge core_clk or posedge core_rst)
    if (core_rst) begin
      snap_ack     <= 1'b0;
      snap_up_core <= 1'b0;
      snap_age     <= 6'(STALE_LIMIT);
      xoff         <= '1;
      link_up      <= 1'b0;
    end else begin
      if (snap_req_core != snap_ack) begin
        snap_ack     <= snap_req_core;
        snap_up_core <= snap_up;
        xoff         <= snap_xoff;
        snap_age     <= '0;
      end else if (snap_age != 6'(STALE_LIMIT)) begin
        snap_age <= snap_age + 6'd1;
      end
      link_up <= snap_up_core & link_up_tx_core & (snap_age != 6'(STALE_LIMIT));
    end

endmodule
