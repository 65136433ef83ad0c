Design review
=============

The plan was reviewed before any design work by reading concrete cases through
it and recomputing its budgets, and it was then fixed. Rows R1 to R8 are the
faults of that review, which looked at ordinary operation, at limits and mode
changes, and at budgets. Rows L1 to L4 were found later by reading the plan,
rows L5 and L6 by the same kind of review of two later architecture changes
(the receive ports' event FIFO on ``core_clk`` and the admission drain), row
L7 in the place-and-route runs, and rows D1 to D3 came out of the derivations
in :doc:`rates`. Each row names
the test or run that covers it, by its name in :doc:`verification`, and the
make target of ``make release`` that runs it. The ``tb-ci`` and
``model-test`` targets run as part of ``make test``.

The states are those of run 29 in ``runs/``, the release 1.2.1 run, from the
CI set, both passes of the full-rate runs, the four-state and gate-level
runs, the designer benches, the Murphi models and the unit tests.

.. table:: Review findings

   ===  ==============================================  ========  ==================================  ======================  ===========  =======
   #    Failing case                                    Severity  Fix, or reason for none             Covered by              Run by       State
   ===  ==============================================  ========  ==================================  ======================  ===========  =======
   R1   64- or 65-byte frames at line rate spread over  high      Cells close on a deadline, early    full_64_64ctx,          tb-release   passing
        64 or 128 contexts. A context sees a frame                into an idle slot. The envelope in  full_64_128ctx,
        every 5.4 to 10.9 us, longer than any fixed               which line rate and the bound both  full_65_64ctx,
        flush timeout that fits 15 us, so every tail              hold is derived in the rates page,  full_65_128ctx,
        is flushed alone and each frame costs two                 and traffic outside it is dropped   full_117_128ctx
        cells, 23.8 M cells/s against 18.75 M. The                by admission.
        buffer fills in 0.4 ms, a fifth of good frames
        are dropped and latency reaches 109 us.
   R2   One 1,518-byte frame into one context, or all   medium    Drain at 32 bytes a cycle and a     full_1522_one_context,  tb-release,  passing
        eight ports into one context. A cell fills                slot turnaround of at most four     slot assertion in       model
        every 3.6 beats but the drain took 4 cycles a             cycles (packer page). A third slot  hs_packer, packer
        cell, so a slot could be overwritten, and a               per context is the fallback.        Murphi model
        turnaround of 7 to 8 cycles limits one context
        to 895 to 979 MB/s against 987 MB/s.
   R3   One destination held in XOFF for seconds while  high      Dynamic threshold per destination   xoff_hold,              tb-ci,       passing
        all 32 run at line rate. Its queue takes all              and a reserve that a held           xoff_beyond_fill        tb-release
        2,048 cells in about 4 ms, and the other 31               destination cannot claim, sized in
        destinations then lose frames.                            the rates page.
   R4   (A) With round robin over queues, eight         medium    Tier 1 earliest deadline first      r4_long_then_short,     tb-release   passing
        1,522-byte frames to one context, then 64-byte            over destinations not held, tier 2  r4_backlog_release
        frames to others, delay the last long frame to            for cells queued under XOFF.
        about 31 us. (B) With oldest first, a 213-cell
        backlog released at XON goes ahead of fresh
        frames, about 21 us.
   R5   A frame admitted with one cell against a        medium    Reserve ceil(L/58) + 1 cells        admission_edge, units   tb-ci        passing
        50-byte open cell waits, the flush closes that            whatever the fill, charge each      assertion in
        cell, and the frame opens two cells against               open cell, return the surplus at    hs_classifier
        one reservation, so the free list can                     the last beat.
        underflow when the buffer is full.
   R6   A core reset alone sets the transmit FIFO       medium    Both sides of each crossing FIFO    reset_core, reset_tx,   tb-ci        passing
        write pointer to 0 while the read side is at              reset through a handshake, the      reset_fc, reset_rx3,
        12, so 20 stale words go out with a fresh CRC.            surviving side closed until         reset_host, reset_pin,
        A port reset alone shows stale words as                   release, tx reset at a slot         first_cycle,
        frames. A tx reset cuts a cell on the wire.               boundary. Outcomes in the clocks    first_cycle_bridge,
                                                                  page.                               first_cycle_rx3
   R7   fc_clk stops at a reseat and returns 3 s        medium    Clock loss holds the fc domain in   fc_clk_stop,            tb-ci,       passing
        later. Word lock and XOFF were frozen with it,            reset, the monitor counts edges in  fc_clk_stop_1ms,        tb-release,
        so the link leaves training at once on stale              a tx_clk window, relink needs       fc_clk_wrong, link      model
        state. A clock far below 150 MHz could delay              fresh words and a fresh far lock.   Murphi model
        the loss past 1 us.
   R8   A 115-byte frame into an empty context leaves   medium    Fewer than three free bytes close   r8_frames, reference    tb-ci,       passing
        one free byte in its second cell, too few for             the cell as padding without a       model unit tests        model-test
        a pad sub-header. A 114-byte frame leaves two,            sub-header, and no segment is
        where a start sub-header with no data would be            empty.
        read as padding.
   L1   117-byte frames at line rate over 128           high      Backlog limit, admission rule (c).  full_117_128ctx         tb-release   passing
        contexts. Admission did not limit the link
        backlog, so the queue grew past the 15 us
        bound instead of dropping.
   L2   Cells queued while their destination was held   medium    Guaranteed tier-2 share and         r4_backlog_release      tb-release   passing
        could starve after XON behind fresh traffic               admission rule (d).
        and block new frames of their context.
   L3   Two slots with a six-cycle turnaround carry     medium    Turnaround of at most four cycles   full_1522_one_context,  tb-release,  passing
        one context at 870 MB/s, below 987 MB/s,                  and a stall instead of an           packer Murphi model     model
        because half the reuse time is spent filling.             overwrite, shown in the packer
                                                                  page. Three slots are the
                                                                  fallback.
   L4   A receive port reset in mid-frame left the      medium    The port core side carries out a    reset_rx3               tb-ci        passing
        packer waiting for the rest of the frame, with            reset only between frames
        its context locked and its port slot held, and            (port_idle).
        stalled the other ports.
   L5   XOFF or XON of a destination holding 840        medium    Rule (c) takes both sums from the   tb_xoff_drain           benches,     passing
        tier-2 cells. Rule (c) takes sendable and                 classifier's own view of XOFF. The  (classifier bench),     tb-release
        tier2_cells from two sweeps that follow the               buffer reports every change of a    tb_xoff_views (buffer
        change 4 to 66 cycles apart, so the next                  destination's tier-2 count, and     bench),
        decision sees the backlog off by 840 and                  the classifier sums its copies      full_64_xoff_backlog\_
        starts a drain: 90 frames of the other                    over the destinations it shows      flap to _3
        destinations dropped where the change alone               free, so a flip moves units and
        costs 5 or 6.                                             tier-2 cells in the same cycle.
   L6   A core or port reset released while a           low       Stated in the clock and reset       l6_reopen_core,         tb-ci        passing
        1,518-byte frame is on the wire. The port                 page: the tail is counted once as   l6_reopen_port,
        reopens after about 154 ns, the MAC sees                  a code error and not delivered.     l6_sfd_tail_core,
        RX_DV without a start delimiter and counts                The MAC takes a start delimiter     l6_preamble_tail_core,
        the tail as a code error, where the reset                 only after it has seen RX_DV low    l6_sfd_tail_port,
        tables said nothing is counted.                           since its reset, so a tail that     l6_preamble_tail_port,
                                                                  starts with 0xD5 is a code error    tb_rx_reopen (ingress   benches
                                                                  too.                                bench)
   L7   Nine clocks drive block RAM (core_clk and       high      The receive ports write their       every promoted clock    full         passing
        eight RXC) and nextpnr reaches block RAM                  frame FIFO on core_clk behind a     on a global network
        clock pins from globals 0 to 7 only. The                  LUT RAM event FIFO, so only
        clock that finds none is left unrouted and                core_clk drives block RAM.
        the timing report still shows it met.
   D1   A tier-2 share of one cell in eight leaves      medium    Default cfg_tier2_share of 16,      xon_release_1518        tb-release   passing
        tier 1 16.41 M cells/s while a released                   which leaves tier 1 17.58 M
        backlog drains, below the 17.04 M cells/s of              cells/s.
        line-rate 1,518-byte frames, so fresh frames
        of other destinations queue past the bound or
        are dropped.
   D2   A close margin that covers only the fixed       medium    Margin of 24 ticks built from all   sync_tails,             tb-ci,       passing
        pipeline (about 10 ticks). Eight ports end                its parts, in the rates page.       full_65_128ctx          tb-release
        64-byte frames in the same tick into fresh
        contexts, and a tail crossing its threshold
        just after the scanner passed it waits a whole
        sweep (16 ticks) and then queues behind seven
        tails that the threshold did not count, so its
        last byte leaves up to 1.8 us after its
        deadline.
   D3   A frame held back by a busy context reaches     low       Admission takes the slot with the   r4_long_then_short,     tb-release   passing
        admission after frames with later stamps and              oldest stamp, and the admitted      recovery_drain_burst
        adds cells with an earlier deadline after                 frame waits in the output
        them. Rule (c) bounds each such frame but not             register while its context is
        their sum. After a burst, short frames then               busy. Rule (c) charges 25/16 cell
        stayed unmerged with the queue at its limit,              for every tick the frame has
        and 16 % of them were dropped.                            waited, and a frame that fails it
                                                                  starts a drain down to 30 queued
                                                                  cells. The scenario keeps the
                                                                  bound and fails on any drop after
                                                                  the recovery time of the rates
                                                                  page.
   U1   A destination has seen number 40,000. After a   medium    The restart flag is set on every    seq_restart_loss_ecc,   tb-ci,       passing
        core reset its first cell, then the only                  cell from a restart until the       seq_restart_loss_tx,    tb-release
        flagged one, is lost (fabric drop,                        number first wraps. A flagged cell  seq_wrap
        uncorrectable word, tx reset). The card sees              after an unflagged one, or one
        number 1 unflagged and counts 25,536 lost                 that does not rise, is a restart
        cells where there was a restart.                          (formats page).
   U2   Rolling upgrade: card 3 runs release 1.1 and    medium    SEQ_ENABLE, one bit per             seq_mixed_enable,       tb-ci        passing
        card 12 still runs release 1.0, which may                 destination card, cleared by        every release 1.0
        reject nonzero header bits 15:0 (the release              reset. A clear bit sends bits 22:0  scenario at reset
        1.0 fabric model does), so card 12 could drop             as zero. Setting a bit restarts     values
        every cell from card 3.                                   that destination.
   U3   Hold 60 ticks, threshold 32. The sweep picks    low       The idle close carries the          hold_candidate_race,    tb-ci,       passing
        context 9's old, lightly filled cell. Before              deadline and fill its sweep         hold_shared_stamp\_     model
        the idle close is made, a 64-byte frame fills             judged, and P2 closes only while    walk, assertion in
        that cell and opens a lightly filled one of               the cell still has that deadline    hs_packer, packer
        age 0, which the idle close then takes                    and at least that fill. Not         Murphi model
        against its hold.                                         applied at hold 0, as in release
                                                                  1.0 (packer page).
   U4   Threshold 20, hold 120 ticks, a fill-12 cell    low       The scanner copy keeps the fill,    hold_settings_write     tb-ci        passing
        open. The host writes threshold 0. A light                and each sweep step compares it
        bit stored at P3 stays set, so the cell stays             with the threshold in force.
        held for up to 10.7 us more instead of going
        at the next sweep. Raising the threshold
        fails the other way.
   U5   cfg_budget written from 165 to 120 while        low       Hold 0 skips the age test.          hold_budget_write       tb-ci        passing
        cells are open. The age derived from their                Otherwise the age is taken as a
        deadlines is 45 ticks short, so with hold 0               signed value against the budget in
        young cells would be held (not the release                force, and the interface page
        1.0 behaviour) or, read unsigned, always                  states that a budget write shifts
        eligible.                                                 the hold of open cells.
   U6   The counters were planned to advance at most    low       Takes of one destination can come   seq_burst_after_idle    tb-ci        passing
        once per 4.8 core cycles. After an idle                   every 4 cycles, and the counter
        spell the read side takes a cell every 4                  update bypasses to the next take
        cycles for one destination, so a                          of the same destination.
        read-modify-write pipelined on 4.8 cycles
        stamps two cells alike.
   ===  ==============================================  ========  ==================================  ======================  ===========  =======

Rows U1 to U6 come from the same kind of review of the field upgrade
(release 1.1: the per-destination sequence number and the programmable hold),
read against the release 1.0 design.

The specification also settles some lesser points. The shadow copy of the
VLAN map is brought up to date after a swap by a background copy
(:doc:`interface`), a storm of short bad fragments cannot starve the
classifier (:doc:`ingress`), 64-bit counters are read through a capture
register, the capture margin of the bottom ports' fabric-routed RXC takes an
allowance for process, voltage and temperature (:doc:`pins`), and the frame
lane's 32 bits leave 24 for the cell CRC (:doc:`formats`).

Release 1.2 review
------------------

The release 1.2 plan (identification, RGMII capture adjust, fabric lane test,
latency and occupancy monitor) was reviewed in the same way, by reading where
each new part meets the release 1.1 design, and the plan was changed for
every finding below. Every part of the release 1.2 RTL is built, and rows V1
to V5 have their tests.

.. table:: Release 1.2 review findings

   ===  ==============================================  ========  ==================================  ======================  ===========  =======
   #    Failing case                                    Severity  Fix, or reason for none             Covered by              Run by       State
   ===  ==============================================  ========  ==================================  ======================  ===========  =======
   V1   A scan moves port 4 from tap 3 to 62 on a       high      Delay cells, TARGET and PRESENT     tap_survives_resets,    tb-release,  passing
        board with 1.5 ns of skew. A core reset, the              are reset only by configuration     tap_written_resets      tb-ci
        only way to clear PTR_FATAL, also resets the              and the board reset. The
        port and reloads tap 3, so the port drops                 controller never pulses MOVE at
        every frame until a new scan. A host reset                an end and leaves one through
        returns the controller's present tap to 3                 LOADN, so it counts no step that
        while the cells stay at 62, and restoring 62              the cells ignore (clocks page).
        then drives the cells to 121.
   V2   The budget gives port 4 a window from tap -45   medium    A run cut off at tap 0 or 127 is    tap_scan_cut_off,       tb-release   passing
        to 50. The scan sees 0 to 50 and centres at               placed half the predicted window    tap_scan_inside
        25, which cuts the setup slack from 0.98 ns               width (28 or 48 taps) from its
        at the committed tap to 0.43 ns.                          visible edge. The pins page lists
                                                                  every port's whole predicted
                                                                  window.
   V3   The testbench's RXC has no insertion delay, so  medium    The testbench gives each RXC its    every release 1.1       tb-ci,       passing
        with a real DELAYF model the 78 taps of port              routed pin-to-DCC delay and the     scenario,               tb-release
        3 put its data 50 ps before the capture edge,             assumed global insertion, so the    tap_committed_capture
        and every release 1.1 scenario that uses port             committed taps centre the data as
        3 fails.                                                  in the budget.
   V4   A frame is admitted while its destination is    medium    A cell is judged only if its        monitor_xoff_relink,    tb-ci,       passing
        held. After XON its cell waits behind the                 destination was free from its       monitor_budget_low      tb-release
        904-cell tier-2 run of its context and is                 first frame's admission to its
        taken 0.77 ms later, so the monitor reports a             take and it was not queued behind
        worst latency of 0.78 ms and a late cell                  tier-2 cells of its context. The
        where the contract was never in force. Every              packer's tag with a hold epoch
        relink does the same.                                     carries the rule to the take
                                                                  (rates page).
   V5   A tx reset drops up to five cells already       low       FLUSHED counts, per destination,    flushed_tx_reset,       tb-ci        passing
        taken and numbered. The destination reports a             the cells that a tx reset drops     cell_counts_clear
        gap of five that CELLS_SENT shows as sent.                after their take, so CELLS_SENT
                                                                  less FLUSHED is what went on the
                                                                  wire.
   ===  ==============================================  ========  ==================================  ======================  ===========  =======

.. table:: Tests of the release 1.2 rows

   =====================  ==================================================================
   Test                   What it must show
   =====================  ==================================================================
   tap_survives_resets    A scan of port 4, then a core, a port and a host reset in turn,
                          each followed by traffic on port 4 with no loss, and PRESENT read
                          back equal to the setting of the delay cell models (V1). Port 4
                          has 1.5 ns of skew, the scan sets tap 62, and a second host
                          reset lands while the controller steps. Passing.
                          ``tap_written_resets`` does the same in CI with the tap
                          written instead of scanned. Passing, and failing on a copy whose
                          core reset reloads the committed taps.
   tap_scan_cut_off       The host model scans a port whose PHY model puts the committed
                          tap outside the window and the window across tap 0. The port
                          loses frames until the scan, and the chosen tap lies half the
                          predicted width inside the visible edge (V2). Port 3 with its RXC
                          1.5 ns early sees taps 0 to 45 and takes tap 17. Passing.
   tap_scan_inside        The same with a window inside the range, centred (V2). Port 0
                          with its RXC 0.8 ns late sees taps 54 to 110 and takes tap 82.
                          Passing.
   tap_committed_capture  Every port captures cleanly at its committed tap with the RXC
                          delay, DELAYF and IDDRX1F window models in place (V3). Every
                          release 1.1 scenario runs with the same models. Passing, and
                          every port loses frames when the bench drops the RXC insertion.
   monitor_xoff_relink    One destination held past its fill, then XON, then three relinks,
                          all under traffic. No late cell is counted, and each class
                          minimum equals the one the scoreboard computes for the cells
                          the rule admits (V4). Written, and passing in CI.
   monitor_budget_low     BUDGET set below what the pipeline needs. Late cells are counted
                          and match the scoreboard (V4). Written, and passing in CI.
   flushed_tx_reset       Two tx resets in mid-traffic with numbering on, one with the link
                          running and one after force train has filled the transmit FIFO.
                          Each must flush taken cells, CELLS_SENT less FLUSHED equals, per
                          destination, the cells the fabric model received, and CELLS_SENT
                          adds up to DEQUEUED (V5). Written, and passing in CI on the
                          working tree with the cell-count RTL (:doc:`verification`).
   cell_counts_clear      A CLEAR in mid-run under traffic. Each CELLS_SENT lies between
                          the cells taken after the CLEAR and those from its start, and
                          every FLUSHED reads 0 (V5). Written and passing in the same run.
   =====================  ==================================================================

The same review settled some lesser points, each with a test. Lane test
lowers ``link_up_tx`` itself, since force train does not, and the last cell
starts within 33.3 ns of the write (``lane_test_stop``, which also checks the
relink from a fresh hunt). A locked lane checker runs free, so one line error
counts once (``lane_check_inject`` for our two checkers, and
``lane_test_stop`` for the far end's 17, one injected bit on each lane and
exactly one error counted). Both tests are written and pass in CI, with
``lane_resets`` for the reset values and the first reads after a tx and an fc
reset (:doc:`verification`). The late count's comparison point and the
effect of a BUDGET write on the monitor are specified in :doc:`rates`.

Release 1.2.1 review
--------------------

Runs and reading of the release 1.2 image against the specification found
the cases below, and release 1.2.1 mends them, except where the state says
otherwise. Each scenario failed on the release 1.2 RTL. Rows W8 and W9, and
the fix of W4, come from runs of the first release 1.2.1 image (commit
370d9cf), on which their scenarios failed. Row W10 comes from runs of the
image of run 24 (commit 6242d97), on which ``full_65_128ctx_turns_held``,
``_held_8`` and the three backlog cases failed at reset values, and the
eight held cases, ``_held_two`` and the three backlog cases failed with both
features on. ``_held_late`` and ``_held_flap`` passed on that image and are
kept as regression cases.
Rows W11 and W12 come from runs of the image of run 25 (commit 1a8b35d).
There ``full_65_128ctx_turns_held_peaks``, ``_5`` and ``_6`` dropped all 16
frames of the destinations never held at reset values, ``_held_peaks_2`` to
``_4`` passed at reset values, and all six dropped 16 or 17 of them with both
features on. ``full_64_xoff_backlog_flap`` to ``_3`` dropped 70 to 84 frames
and ``full_65_128ctx_turns_flap_8`` one or two frames of destinations never
held, in both passes.
Row W13 comes from the place and route of run 26 (RTL of commit 3ad36af),
whose committed seed missed core_clk.

.. table:: Release 1.2.1 review findings

   ===  ==============================================  ========  ==================================  ======================  ===========  =======
   #    Failing case                                    Severity  Fix, or reason for none             Covered by              Run by       State
   ===  ==============================================  ========  ==================================  ======================  ===========  =======
   W1   A port reset while a popped frame of the port   medium    The port offers no descriptor once  rx_reset_flush,         tb-ci,       passing
        waits for a busy context. The port keeps                  a reset has started, takes the      tb_rx_port (ingress     benches
        popping descriptors while it drains, so all               reads of frames already handed      bench)
        seven waiting frames are forwarded with the               on, and flushes the rest.
        reset bit held and FLUSHED stays 0.
   W2   A board reset under traffic. The tx logic       medium    The board reset and a PLL A unlock  pin_reset_training,     tb-release,  passing
        waits for a slot boundary, which needs the                reset the tx logic at once, and     tb_link (link bench)    benches
        stopped tx_clk, so a cell decided before the              the transmit FIFO's cells are
        reset goes out ahead of the first training                dropped. A tx soft reset still
        slot.                                                     waits for a slot boundary.
   W3   Eight ports send 64-byte frames into one        high      Admission no longer waits for the   full_64_one_context,    tb-release   passing
        context. A blocked candidate is retried every             context. The admitted frame waits   full_65_one_context
        three cycles, so the context takes a frame                in the output register and is
        every 12 cycles against 7.6 needed, and 40 %              handed over in the first cycle the
        of the frames are dropped.                                context is free.
   W4   65-byte frames over 128 contexts in strict      high      A partial cell's close threshold    full_65_128ctx_turns,   tb-release   passing
        turn. An in-step round closes two cells per               counts an upper bound of the cells  full_64_128ctx_turns,
        frame, the queue shortens every hold, tails               due before it, in 16-tick buckets,  full_65_128ctx_phase,
        close unmerged and a drain drops every frame              and cells fall due in deadline      full_65_128ctx_phase\_
        for 10.5 us.                                              order. The round's late cells       2 and _3,
                                                                  leave before they are due ahead of  tb_packer_ahead
                                                                  any tail.                           (packer bench)
   W5   The far end slips its word phase by one         low       Each kind of word event crosses     fc_slip_1, fc_slip_2,   tb-ci,       passing
        fc_clk cycle. The loss of word lock and the               into tx_clk on a toggle of its      fc_slip_15, tb_link     tb-release,
        hunt's first good word cross one cycle apart              own.                                                        benches
        on one toggle, and the third bad word and the
        loss are not counted.
   W6   A priority-tagged frame (VID 0) is mapped by    medium    A tagged frame with VID 0 takes     priority_tag_port_vid,  tb-ci,       passing
        map entry 0 instead of its port's VLAN.                   PORT_VID, and the class of its      model unit test         model-test
                                                                  PCP.
   W7   The flow-control capture rests on the           medium    fc_rx_clk's DCC and pin route are   fc.txt of make full     full         passing
        dedicated pin-to-DCC route of fc_rx_clk,                  locked before placement, and every
        which no run locked or checked. A route                   seed's route, DCC and delay are
        across fabric would leave no hold margin.                 checked against the budget.
   W8   Four-state simulation from power-up. The        medium    Every control flop whose load       smoke_short,            fourstate    passing
        flush scanner's due and eligible flops load               depends on its own value takes the  phy_absent_short,
        only on the sweep's advance, which is formed              reset.                              smoke_short_features
        from them, so they stay unknown and no close                                                  (Icarus)
        is ever raised.
   W9   117-byte frames over 128 contexts in turn,      medium    The drain ends at an eighth of the  full_117_128ctx_turns   tb-release   passing
        overload. A drain that runs down to 7 queued              backlog limit in queued cells. The
        cells leaves the link idle after it, and the              cells left at its end are due
        link carries 18.0 M cells/s against the                   before any tail opened after it,
        stated 18.39 M.                                           so they take nothing off its hold.
   W10  65-byte frames over 128 contexts in strict      high      The buffer reports every enqueue    full_65_128ctx_turns\_  tb-release,  passing
        turn while one destination is held, or after              and take with whether the cell is   held to _held_8,        benches
        a released backlog. The held destination's                sendable, and the cells that leave  _held_two, _held_late,
        cells and the backlog's tier-2 cells count as             the sendable count in bulk. Cells   _held_flap,
        due before every tail, tails close unmerged               queued blocked leave the counts,    full_65_128ctx_turns\_
        and a drain drops the frames of the other 31              and cells moved in bulk leave them  backlog to _backlog_3,
        destinations for 11 us.                                   as in row W11.                      tb_packer_ahead
                                                                                                      (packer bench)
   W11  65-byte frames over 128 contexts in strict      high      Tier-1 cells that leave the         full_65_128ctx_turns\_  tb-release,  passing
        turn while 28 destinations are held for 0.5 us            sendable count in bulk are taken    held_peaks to _6,       benches
        at the peaks of the queue, four times. Their              off every later count, stopping at  tb_packer_ahead
        queued tier-1 cells count as due before every             zero. They still count against a    (packer bench)
        tail for 33 to 64 buckets and twice after the             tail open at the hold, up to the
        release, and a drain drops all frames of the              number moved, and a cell that
        four destinations never held.                             rejoins at a release counts
                                                                  against every tail until it is
                                                                  sent (README known issues).
   W12  XOFF of a destination with about 630 tier-2     high      As L5, one view of XOFF for both    full_64_xoff_backlog\_  tb-release   passing
        cells cleared and set every microsecond while             sums of rule (c).                   flap to _3,
        eight other destinations take 64-byte frames                                                  full_65_128ctx_turns\_
        at line rate. Rule (c) counts the tier-2 cells                                                flap_8
        in sendable but not in tier2_cells during each
        change, and 57 to 86 of 720 frames are
        dropped.
   W13  The committed seed of the image of run 26       high      The state memory is cleared after   make full (committed    full, tb-ci  passing
        misses core_clk at 85.1 MHz. P1 replaced the              reset, one context a cycle, with    seed), reset_core,
        state entries not yet written by zero, looked             the beat queue shut, and P1 takes   reset_pin, seq_resets
        up in 128 flags that the placer put at the                the memory output as it is. A
        edge of the device, and the lookup crossed the            simulation check fires if an op
        device twice between P1 and P2.                           enters P1 during the clear.
   ===  ==============================================  ========  ==================================  ======================  ===========  =======
