Verification
============

Sign-off rests on one self-checking testbench on the real top level, with a
bit-exact Python model of the classifier and packer as the reference. The
testbench drives ``holt_seg_top`` at its pins, so the PLL, I/O cell and
gearing models of ``sim/primitives`` sit in the path, and each scenario is
checked end to end from RGMII nibbles to LVDS lanes. Two Murphi models check
the link protocol and the packer pipeline, and the flow adds lint, synthesis,
a gate-level smoke test, a four-state run and line coverage.
:doc:`testbench` describes the bench and how a scenario is written.

Testbench
---------

The bench has these parts:

* Eight RGMII PHY models, each on its own 125 MHz clock with an offset within
  +/-100 ppm and a slow drift. RXC is delayed 2.0 ns from the data, an assumed
  PHY setting. A model can send bad FCS, runts, oversize frames and RX_ER in
  mid-frame, can stop its clock or never start it, and records the time of
  each frame's last byte at the pins.
* A fabric receiver model that samples the 16 data lanes and the frame lane
  on both edges of the forwarded clock, aligns to the slot marker, checks the
  CRC-24 of every slot, reports far lock after 16 good training slots, and
  logs each cell with its slot type, CRC result and the time of its last
  byte at the pins.
* A flow-control transmitter model that sends a word every 16 ``fc_clk``
  cycles with the XOFF vector of the scenario's schedule and the far lock of
  the receiver model. It can corrupt words, stop its clock and run at a wrong
  frequency.
* A QSPI host model with write and read tasks per :doc:`interface`. It checks
  the status marker of each read, and can send a bad command byte or cut a
  WRITE short.
* Two probes that look inside the design: the slot probe on the packer's
  slot memory and the reset probe on each domain's reset (:doc:`testbench`).
* A tap on the cell buffer's output toward the transmit link, which logs every
  cell as it was stamped, with the core reset and SEQ_ENABLE.
* A hold checker beside the packer's flush scanner, a second model of the
  programmable hold that judges every idle close.
* A scoreboard in Python that runs after the simulation.

The scoreboard checks in each scenario that:

* all slot CRCs are good, except for cells sent bad on purpose,
* all cells unpack, and each good admitted frame comes back byte-exact,
  FCS included, and in order within its context for each port,
* the cell stream of each context equals the reference model's for the
  recovered frame order and close points (a cell closed before it was full
  marks a close point),
* each bad frame is counted in its counter and never delivered,
* a frame still on the wire when its port leaves reset is never delivered
  and is expected in the port's code-error counter, taking the release time
  from the reset probe,
* no good frame is lost except by admission, an unmapped VLAN, a lack of
  port FIFO space or, in the reset tests, the flushes that :doc:`clocks`
  lists, and each of these losses equals its counter,
* the latency of each frame whose destination was not held between its two
  pin times is at most 15 us,
* every cell that left the buffer carries the sequence number and restart
  flag of :doc:`formats` for the core resets and SEQ_ENABLE values it met,
  and bits 22:0 zero where its destination's bit is clear,
* a receiver model per destination reads a restart exactly where one
  happened and counts as gaps exactly the cells that were lost for a known
  reason (bad CRC, unlocked far end, reset flush).

The hold checker requires every idle close to close a cell that was eligible
under the hold, the earliest eligible candidate to be taken, and a close
under a hold to act only on the cell whose deadline it carried.

Latency runs from the RXC edge that carries the frame's last nibble at the
PHY pins to the end of the slot that carries the frame's last segment at the
fabric pins. That end is up to 47 ns later than the frame's own last byte, so
the figure errs on the safe side. :doc:`testbench` gives the windows in which
a destination counts as held.

Every run starts Verilator's variables without a reset value at random values
drawn from the scenario's seed, so a fault that hides behind a zero start
value shows, and the same scenario repeats bit for bit.

Tests
-----

``python3 tb/run.py --ci`` runs the CI set (``make tb-ci``), and
``python3 tb/run.py <test>`` runs any test by name. Each test is a scenario
file in ``tests/cases`` of the same name. A test that fails on the design
stays in the set with a ``known_miss`` entry that gives the fault. It still
runs, is reported as MISS, and fails the set once it passes, until the entry
is removed. An entry that holds for one simulator or one release pass only is
keyed by it (``icarus``, ``verilator``, ``reset values`` or ``features``).

.. table:: CI tests (short, with stalls, errors, resets and drifting clocks)

   =========================  ==============================================================
   Test                       What it shows
   =========================  ==============================================================
   bench_models               The bench models agree with each other and with the reference
                              model, without the design.
   bench_qspi                 The QSPI host model against the design's QSPI slave and a
                              simple responder, including an IN_RESET status.
   bench_scoreboard           The scoreboard passes a consistent set of logs and fails copies
                              with one cell byte changed, a slot written before its drain
                              read, and each of five sequence faults (a skipped number, a
                              cell lost with no cause, a missing restart flag, a number for
                              a destination whose bit is clear, and a core reset that does
                              not restart). It also passes a true ``expected_routes``
                              entry on the consistent logs and fails a wrong
                              destination and a VLAN that was never sent.
   smoke                      All eight ports, frames of 64 to 1,522 bytes, a few errors of
                              every kind, drifting clocks and one fabric stall through XOFF.
   smoke_short                The first frames of smoke and one register read, the four-state
                              run's scenario.
   r8_frames                  113-, 114-, 115- and 65-byte frames into empty and partly filled
                              contexts, equal to the model cell by cell (R8).
   registers                  Reset values, read and write fields and w1c bits of the host,
                              core and tx blocks, refused addresses, a bad command byte, a cut
                              WRITE, counter capture across a carry of the low word (set up by
                              a bench-side deposit) and CLEAR against counting traffic.
   map_swap                   VLAN map writes, a SWAP and the background copy during traffic.
                              No frame is routed by a mix of copies, writes while BUSY are
                              refused.
   ecc_inject                 One-bit and two-bit injections. The one-bit words are corrected
                              and counted, the two-bit cells leave with an inverted CRC, are
                              dropped by the receiver model and are counted.
   admission_edge             The buffer held at the admission edge (free count down to three
                              cells) by held destinations while idle and deadline closes race
                              admitted frames. The classifier's assertion never fires and no
                              good frame is lost except by admission (R5).
   sync_tails                 Eight ports end 64-byte frames in the same tick into 128 fresh
                              contexts. All frames meet the bound (D2).
   reset_core                 Core reset alone in mid-traffic, then the earliest register
                              access. No stale cell reaches the wire (R6).
   reset_tx                   Tx reset alone in mid-traffic. No cell is cut, the link relinks
                              (R6).
   reset_fc                   Fc reset alone in mid-traffic. All destinations held, relink from
                              a fresh hunt, no cell lost from the buffer (R6).
   reset_rx3                  Port 3 reset alone, requested while the packer reads a long
                              frame of port 3 and failing unless the probe shows that. The
                              reset waits for the frame, the other ports run on (R6, L4).
   reset_pin                  Board reset through rst_n in mid-traffic, then reconfiguration.
   reset_host                 Host reset while core and tx soft resets are held. They are
                              released and the next QSPI frame is served (R6).
   l6_reopen_core             Core reset alone while port 2 sends 1,518-byte frames back to
                              back and the other ports are idle. The ports reopen inside a
                              frame of port 2, whose tail is read back as exactly one
                              CODE_ERRORS of port 2 and zero of every other port. No other
                              frame outside the reset is lost (L6).
   l6_reopen_port             Port 5 reset alone while it sends 1,518-byte frames back to
                              back and the other ports run on. The port reopens inside a
                              frame, whose tail is exactly one CODE_ERRORS of port 5, and
                              every frame of the other ports is delivered (L6).
   l6_sfd_tail_core           l6_reopen_core with the bytes of port 2's frame that arrive
                              during the reset replaced by 0xD5, so the tail that the MAC
                              sees after the reopen starts with 0xD5. The tail must be
                              exactly one CODE_ERRORS of port 2, with no FCS error, runt or
                              oversize, and is never delivered (L6).
   l6_preamble_tail_core      The same with 0x55 during the reset and 0xD5 in the first byte
                              after the release, so the tail starts 0x55 0x55 0xD5 (L6).
   l6_sfd_tail_port           l6_reopen_port with the 0xD5 tail on port 5 (L6).
   l6_preamble_tail_port      l6_reopen_port with the 0x55 0x55 0xD5 tail on port 5 (L6).
   first_cycle                A flow-control word on the first ``fc_clk`` edge after each
                              release of the fc domain, and cells waiting in the buffer at the
                              first ``tx_clk`` edge after the tx release. Runs twice and
                              compares every log byte for byte (R6).
   first_cycle_bridge         Both register bridges with a request one far cycle before, in
                              and one after the release of the far reset, and QSPI reads in
                              the first and second ``host_clk`` cycle after a host reset (R6).
   first_cycle_rx3            A PHY frame whose first nibble meets the first ``rx_clk`` edge
                              after port 3 leaves reset (R6).
   xoff_hold                  One destination held while the others run (R3, short).
   fc_clk_stop                fc_clk stops for 20 us. The last cell starts less than 1 us after
                              the stop, and relink needs fresh words with far lock (R7).
   fc_clk_wrong               fc_clk 30 % slow for 20 us. The link stays down until 150 MHz
                              returns (R7).
   dead_phy                   The clock of port 5 stops in mid-traffic. The other ports keep
                              their rate and the bound, PORT_DEAD is raised.
   phy_absent                 The clock of port 5 never runs from power-up while the other
                              seven carry line-rate traffic. The port reads dead and closed.
   seq_all_xoff               Numbering on for every destination, mixed frames with FCS
                              errors to six destinations in every class, and destinations 0
                              and 11 held by XOFF and released at different times. Cells of
                              one destination leave from both tiers and still rise by one.
   seq_mixed_enable           A rolling upgrade. Destinations 3 and 20 are numbered from the
                              start and 12 and 27 are not. At 40 us 12 is enabled and 20
                              disabled, and at 80 us 20 is enabled again and restarts from 0
                              (U2).
   seq_restart_loss_ecc       A core reset in a quiet spell after about 80 numbered cells a
                              destination, then a two-bit ECC error in the first cell
                              written after it. The first cell of destination 0 after the
                              restart leaves with a bad CRC, and the receiver must read the
                              restart from the next one (U1).
   seq_restart_loss_tx        As above, but the link is held in training so that the first
                              cells after the restart wait in the transmit FIFO, where a tx
                              reset flushes them (U1).
   seq_burst_after_idle       After 20 us of idle link, 1,518-byte frames at line rate on
                              all ports into destination 9, held from 25 to 45 us. The
                              backlog leaves back to back, with two takes of the destination
                              at most 4 core cycles apart (U6).
   seq_relink_gap             Numbering on while the far end loses lock on two corrupted
                              slots and fc_clk later stops for 20 us. Every gap that the
                              receivers count equals the cells sent to the unlocked far end.
   seq_resets                 Core, tx, fc and rx3 resets alone in mid-traffic, then a board
                              and a host reset, with numbering and a hold of 60 ticks. The
                              core and board resets restart every destination, the others
                              leave gaps only, and the settings survive every reset but the
                              board reset (R6).
   seq_first_cycle            first_cycle with numbering on and a hold of 60 ticks (R6).
   hold_light_zero            Light load, 64-byte frames at 10 % of line rate into eight
                              contexts, with threshold 64 and no hold. At least 1.33 cells
                              per frame.
   hold_light_middle          The same with a hold of 60 ticks (5.3 us). At most 1.33 cells
                              per frame, because held tails merge with the next burst.
   hold_light_max             The same with a hold of 511 ticks. No idle close is made, and
                              there are at most 1.30 cells per frame.
   hold_candidate_race        Hold 60 ticks and threshold 32, with traffic in which a frame
                              often fills the judged cell and opens a young light one before
                              the idle close reaches P2. That close does nothing, and at
                              least 5 such races must be counted (U3).
   hold_settings_write        Threshold and hold writes in mid-traffic, with the threshold
                              taken to 0 and 64 and a hold taken to 30, 511 and 0 ticks.
                              Every sweep step is judged with the settings in force (U4).
   hold_budget_write          The budget lowered from 165 to 120 ticks and raised again,
                              once with every hold at 0, where every cell stays eligible as
                              in release 1.0, and once with holds of 60 ticks, which move by
                              45 ticks for the cells already open (U5). Then, with the holds
                              back at 0, eight light tails are kept open by XOFF while the
                              budget drops to 40 ticks, and they must be idle-closed as soon
                              as XOFF ends.
   hold_shared_stamp          Pairs of ports end 100-byte frames together into one context
                              each, so both frames share a stamp, with threshold 48 and holds
                              of 60 ticks. At least one idle close must be judged on the
                              first frame's cell (fill 48) and reach P2 after the second
                              frame left a cell of fill 34 with the same deadline, and it
                              must do nothing (U3). Each pair has its own fixed period, so
                              the pair ends drift over the sweep.
   hold_shared_stamp_walk     The same pairs at one period, with every gap one byte time
                              longer than the last, modulo 48, so the pair ends fall at
                              every phase of the sweep (U3).
   registers_upgrade          Reset values and read and write fields of FILL_THRESHOLD,
                              HOLD[0..3] and SEQ_ENABLE, distinct values written from the
                              last register to the first and read back, and the values kept
                              over a core soft reset.
   ident_registers            VERSION, BUILD_ID and FEATURES after the board reset, after a
                              write of each, and as the first access after core, tx, fc, rx3,
                              board and host resets in traffic. BUILD_ID must equal the hash
                              that the scoreboard takes of the checkout, and ``0x0007``,
                              ``0x000B`` and ``0x000F`` read zero.
   flushed_tx_reset           Two tx resets in heavy traffic with every destination but one
                              numbered, the first with the link running and the second after
                              force train has filled the transmit FIFO. Both must flush taken
                              cells. For every destination CELLS_SENT less FLUSHED equals the
                              cells that reached the fabric, and CELLS_SENT adds up to
                              DEQUEUED (V5).
   cell_counts_clear          A CLEAR in mid-run under traffic and no reset, with two
                              destinations numbered and two not. Each CELLS_SENT lies between
                              the cells taken after the CLEAR and those taken from its start,
                              and every FLUSHED reads zero.
   lane_test_stop             LANE_TEST under traffic. Sends stop within the stop budget of
                              the register write, the far end's checkers lock on all 17 lanes
                              and count one error for each LANE_INJECT write of lanes 0 to 16
                              and none for LANE 20 or a write outside lane test, and leaving
                              the mode resets the fc domain and relinks on fresh words with
                              every taken cell accounted.
   lane_check_inject          LANE_CHECK with the far end's pattern under traffic. The link
                              drops with one word lock loss and three bad words, both checkers
                              lock, each far-end injection counts once in LANE_ERRORS while
                              LANE_BITS grows at 300 Mb/s, a lane test left under LANE_CHECK
                              sets LOCK_LOST through its restart, and the return of words
                              relinks by itself and sets LOCK_LOST again.
   lane_resets                Reset values and fields of the lane registers, a tx reset in
                              lane test and lane check, and an fc reset in lane check, each
                              followed at once by a read of every lane register, with every
                              destination held so that the tx reset finds the transmit FIFO
                              empty.
   monitor_xoff_relink        Destination 0 held past its fill and then in 2 us pulses while
                              its backlog drains, destinations 5 and 9 held in turn under long
                              frames, and three fc_clk stops with their relinks. No late cell,
                              each MIN_RESIDUAL equal to the scoreboard's least judged residual
                              and OCCUPANCY_MAX to its peak level (V4).
   monitor_budget_low         BUDGET at 24 ticks. LATE_CELLS equals the judged cells that the
                              scoreboard finds below a residual of 6, and each MIN_RESIDUAL
                              its least residual (V4).
   monitor_clear_takes        BUDGET at 20 ticks, then 165, and a CLEAR 30 us later under
                              takes. Every read lies within the bounds of the CLEAR, and
                              nothing from before it remains.
   monitor_first_access       The six monitor registers as the first access after a core
                              reset, which keeps them, and after a CLEAR with cells held in
                              the buffer, where MIN_RESIDUAL reads ``0x7FFF`` and
                              OCCUPANCY_MAX the cells held.
   murphi_link_far_lock_loss  Counterexample families of the link model (:doc:`models`).
   murphi_link_relink_stale
   murphi_link_stop_combined
   murphi_link_xoff_skid
   murphi_packer_bypass       Counterexample families of the packer model.
   murphi_packer_slot_reuse   The slot reuse case bunches closes by raising CLOSE_MARGIN
                              above the budget, and needs at least 4 beats that waited for
                              a slot.
   priority_tag_port_vid      Port 2 has PORT_VID 105 and port 6 has 107, map entries 105 and
                              107 lead to destinations 5 and 7, and entry 0 is valid with
                              destination 31. Frames tagged with VID 0 and PCP 5 on port 2
                              and PCP 6 on port 6 take their port's VLAN, so they must
                              arrive at destination 5 class 1 and destination 7 class 0.
                              The scenario gives these routes itself (``expected_routes``),
                              so the check does not rest on the reference model's mapping.
                              Port 2 also sends frames tagged with VLANs 105 and 100 and
                              untagged ones.
   rx_reset_flush             A port 3 soft reset with seven short frames waiting in its
                              FIFO. At most three are forwarded, FLUSHED counts the rest and
                              the port reopens.
   fc_slip_1                  A slip of the flow-control word phase by one cycle. Word lock
                              is lost with three bad words counted, and the link relinks.
   =========================  ==============================================================

The four tail tests failed on the MAC of release 1.1, which took the tail
as a frame start at its 0xD5 and counted one FCS error instead of a code
error (FCS_ERRORS 1 and CODE_ERRORS 0 on the cut port). The MAC now waits
for RX_DV low after its reset before it takes a start delimiter, and all four
pass. The PHY model writes the cut into ``port<n>_tail.log``, and the scoreboard
fails a run in which no frame was cut at least one byte before the release
and 64 bytes before its end. The MAC's first byte after its reset was sent an
RXC edge before the release, so it is always a replaced byte. A scratch run
with 0x00 during the reset and 0xD5 after the release gave one code error,
which shows that the MAC sees a replaced byte ahead of the 0xD5. A copy of
``l6_sfd_tail_port`` that asks for the pattern on port 4, which is never
reset, failed because no frame was cut.

The requirements ask for an access in the first cycle after each reset ends,
for every domain. Where the pins can place a transfer on that edge, the test
is at the top level and the bench times its stimulus from the reset net seen
through the hierarchy. The register bridges cannot be reached that way,
because a QSPI frame takes several microseconds, so they are driven directly.

.. table:: First access after a reset, per domain

   ======  ====================  ==================================================
   Domain  Test                  Transfer in the first cycle
   ======  ====================  ==================================================
   core    first_cycle_bridge    register request at the core-side bridge
   tx      first_cycle           cells waiting at the first ``tx_clk`` edge
   tx      first_cycle_bridge    register request at the tx-side bridge
   fc      first_cycle           flow-control word on the first ``fc_clk`` edge
   host    first_cycle_bridge    QSPI READ starting in the first ``host_clk`` cycle
   rx      first_cycle_rx3       PHY frame on the first ``rx_clk`` edge of port 3
   ======  ====================  ==================================================

.. table:: Full-rate tests (Verilator, outside CI, needed for a release)

   ======================  ===============================================================
   Test                    What it shows
   ======================  ===============================================================
   full_1522_one_context   Eight ports of 1,522-byte frames into one context at line rate.
                           No port FIFO overflow, no slot written while draining, the
                           bound on all frames (R2, L3).
   full_64_64ctx           64-byte frames at line rate over 64 contexts. Line rate, no
                           admission drop, the bound (R1).
   full_64_128ctx          As above over 128 contexts (R1).
   full_65_64ctx           65-byte frames over 64 contexts (R1).
   full_65_128ctx          65-byte frames over 128 contexts, the tightest case inside the
                           envelope (R1, D2).
   full_117_128ctx         117-byte frames over 128 contexts picked at random, outside the
                           envelope in the rates page's sense. About half the tails merge,
                           the offer stays under the link and nothing is dropped; the bound
                           holds (R1, L1).
   full_64_one_context     Eight ports of 64-byte frames of one VLAN and one PCP at line
                           rate into one context for 60 us, so that the context must take
                           a frame every 7.6 core cycles. No admission drop, every frame
                           delivered in order, and the bound on every frame.
   full_65_one_context     The same with 65-byte frames.
   full_65_128ctx_turns    65-byte frames at line rate on eight ports for 120 us, in which
                           each next frame to start on any port takes the next of the 128
                           contexts (``"turns"``). Each open tail then waits as long as an
                           even spread allows for the next frame of its context. No
                           admission drop, and the bound on every frame.
   full_64_128ctx_turns    The same with 64-byte frames for 150 us (W4).
   full_65_128ctx_phase    full_65_128ctx_turns with other phases of the port clocks
                           (seed 38, W4).
   full_65_128ctx_phase_2  The same at seed 39, where port 7 starts the walk over the
                           contexts (W4).
   full_65_128ctx_phase_3  The same at seed 58, where port 2 starts it (W4).
   full_117_128ctx_turns   117-byte frames in the same turns, 12,000 frames, so that no
                           tail merges. The overload is dropped at admission, at most
                           1,905 frames (15.9 %), the link carries at least 18.39 M
                           cells/s from 20 us after the start, and the bound holds for
                           every admitted frame (L1).
   xoff_beyond_fill        Destination 0 held for 5 ms, past its fill time, while the
                           others run at line rate. No loss for the others (R3).
   r4_long_then_short      Eight 1,522-byte frames to one context, then 64-byte frames to
                           other contexts, twice. The bound on all frames, and no admission
                           drop after the recovery time of the rates page (R4 case A, D3).
   recovery_half_burst     Four 1,522-byte frames to one context, half the burst of
                           r4_long_then_short, then 64-byte frames to other contexts,
                           twice. No admission drop after the recovery time of the
                           rates page.
   recovery_drain_burst    Seven 1,522-byte frames to one context, the smallest burst of
                           this pattern that starts the drain, then 64-byte frames,
                           twice. Each burst must start a drain, shown by a drop that only
                           rule (c) can make, and no frame may be dropped once the
                           recovery time of the rates page (21.9 us) has passed.
   r4_backlog_release      A 213-cell backlog released at XON while fresh 64-byte frames
                           of other destinations arrive. The bound on fresh frames, the
                           backlog drains, rule (d) drops end (R4 case B, L2).
   xon_release_1518        One destination held until it reaches its limit, then released
                           while line-rate 1,518-byte frames run to the others. Tier 1
                           keeps line rate and the bound while tier 2 drains (D1).
   full_mixed              Random lengths and contexts inside the envelope at line rate on
                           all ports for 10 ms (D3).
   fc_clk_stop_1ms         fc_clk stopped for 1 ms. Stop time and relink measured (R7).
   seq_wrap                Eight ports of 1,522-byte frames into one context of
                           destination 5, the only numbered one, for 67,520 cells. The
                           far end must see the number go from 65,535 flagged to 0 with
                           the flag clear (``seq_wraps_at_least`` 1), and every cell
                           carries the stamp of the model (U1).
   phy_absent_short        phy_absent cut short, the scenario of the second four-state run.
   smoke_features          smoke with SEQ_ENABLE all ones, FILL_THRESHOLD 64 and every HOLD
                           at 511, the second scenario of the gate-level run.
   smoke_short_features    smoke_short with the same settings, the third four-state run.
   pin_reset_training      Five board resets under line-rate traffic. Training only from
                           the return of the lanes until the far end locks again.
   fc_slip_2               fc_slip_1 with slips of 2 and 15 cycles.
   fc_slip_15
   ======================  ===============================================================

The CI set must stay under about eight minutes of simulation with eight jobs.
The full-rate tests run long enough to reach steady state and report frames,
cells, drops and worst latency.

Field upgrade
-------------

Release 1.1 adds the per-destination sequence number and the programmable
hold. Both are off at their reset values, where every cell must be exactly a
release 1.0 cell, so every scenario that does not set them runs unchanged and
the stamp check requires bits 22:0 zero in each of its cells. The ``seq_*``
and ``hold_*`` tests above set them, and the hold checker and the sequence
checks judge every top-level RTL run.

The release set also runs a second time with ``tb/run.py --features``, which
sets SEQ_ENABLE to all ones, FILL_THRESHOLD to 64 and every HOLD to 511 ticks
in each scenario (``make tb-release``). A hold of 511 ticks is past what the
deadline close allows, so no idle close is made. These runs must pass every
check of the first pass, the latency bound among them, at the hold's limit
and with every cell numbered. ``make gate`` runs ``smoke_features`` on the
netlist after ``smoke``, and ``make fourstate`` adds ``smoke_short_features``
under Icarus, so the new logic is also seen at gate level and in four-state
values with both features on.

.. table:: Field upgrade review rows

   ===  ========================  ===============================================
   Row  Covered by                How
   ===  ========================  ===============================================
   U1   seq_restart_loss_ecc,     The first cells after a core reset are lost,
        seq_restart_loss_tx,      once to a bad CRC and once to a tx reset. The
        seq_wrap (release),       receiver must read the restart from a later
        model unit tests          cell (``seq_late_restarts_at_least`` 1), and the
                                  stamp check requires the flag on every cell up
                                  to the wrap. The release run sends one
                                  destination past its first wrap, so the flag
                                  is seen to end exactly there. The unit tests
                                  work the 40,000 case of :doc:`formats`.
   U2   seq_mixed_enable, every   Bits set and cleared in mid-traffic, and a bit
        scenario at reset values  set again restarting from 0. At reset values
                                  every cell must have bits 22:0 zero.
   U3   hold_candidate_race,      The test counts the races in which the judged
        hold_shared_stamp, hold   cell was replaced before the close and fails
        checker, P2 assertion     if the close took the young cell.
        in ``hs_packer``, packer  ``hold_shared_stamp`` does the same for the
        Murphi model, packer      same-stamp case, where only the carried fill
        bench                     tells the cells apart. The packer
                                  asserts that no light cell is idle-closed
                                  before its hold, the Murphi hold runs check
                                  the carried deadline and fill, and the packer
                                  bench makes a stale idle close with and
                                  without a hold.
   U4   hold_settings_write       Threshold and hold writes in mid-traffic,
                                  judged at every sweep step with the values in
                                  force, so a cell kept held after a write or
                                  closed too early is a finding.
   U5   hold_budget_write, model  Budget writes with every hold at 0 and with a
        unit tests                hold, judged against the budget in force. At
                                  hold 0 the budget also drops by 125 ticks
                                  under cells kept open by XOFF, which an age
                                  test would hold until their deadline close.
                                  The unit tests give the shift for a budget
                                  lowered and raised.
   U6   seq_burst_after_idle,     Takes of one destination 4 core cycles apart
        buffer bench              at the top level (``seq_take_spacing_at_most``
                                  4), and takes in every cycle in the stamp
                                  stage's own bench, with every number checked.
   ===  ========================  ===============================================

The same-stamp case of the idle close (:doc:`packer`) is reached at the top
level by ``hold_shared_stamp`` and ``hold_shared_stamp_walk``. Two ports on
equal clocks end 100-byte frames together into one context, so both
descriptors get the same stamp and the cells the same deadline. With
threshold 48 the first frame leaves a cell of fill 48, eligible by its fill,
and the second fills it and leaves one of fill 34, light and younger than its
hold of 60 ticks. The sweep must read the context in the few cycles between
the two frames, which the pins cannot place, so each scenario gives it 200
pairs and requires the checker's ``shared`` count (a take that closed nothing
while its context held a cell with the carried deadline and a smaller fill)
to be at least 1.

The pair ends must also move over the sweep. At 10 % of line rate a 100-byte
frame comes every 1,200 byte times, which is 864 core cycles and exactly 27
sweeps of 32 steps, so pairs at that period meet the sweep at one phase.
Whether that phase works depends on the exact cycle of the traffic. In run 21
pairs at that period counted 25 as committed, and 0, 23, 0, 29, 0 and 0 when
every port first sent one 64-byte frame followed by a gap of 12, 19, 27, 35,
43 and 51 byte times. The two
scenarios therefore move the pair ends in two ways. ``hold_shared_stamp``
gives each pair its own fixed period of 1,201, 1,199, 1,203 or 1,197 byte
times, so the four pairs drift over the sweep by 0.7 or 2.2 cycles a frame.
``hold_shared_stamp_walk`` keeps the period of 1,200 and lengthens each
port's gap by one byte time a frame, modulo 48 (``gap_walk``), so the pair
ends move over more than the 32 cycles of a sweep. In run 21, on the RTL of
commit f1db7f1, ``hold_shared_stamp`` counted 7, and 4 to 8 with a first
frame and gaps of 12 to 55 byte times as above. ``hold_shared_stamp_walk``
counted 10, and 3 to 8 with the same first frames. On the RTL of run 24,
whose scanner registers its copy write and its take, they counted 4 and 9 as
committed, and 6 to 8 and 3 to 5 with a first frame and gaps of 19, 31, 43
and 55 byte times. On the RTL of run 25 they counted 4 and 9 again as
committed, and the other starts were not run again.

On a copy of ``hs_packer_update`` without the fill comparison in P2, the
packer's assertion stopped ``hold_shared_stamp_walk`` at 155.9 us at commit
370d9cf, at the first such close (context 27 closed with fill 34 before its
hold of 60). In run 21 the same copy stopped ``hold_shared_stamp`` at
117.5 us (context 67, fill 34). The Murphi hold run with a shared
stamp (``packer-same-stamp`` in ``model/murphi``, part of ``make model``)
still covers the case in every order of events, where the top level reaches
only the orders that its traffic happens to give. The stale idle close of the
packer bench (``tb/unit/packer``) gives its two frames different stamps, so
it covers the carried deadline and not this case.

The sequence number wraps at the top level only in ``seq_wrap``, a release
run, because a destination needs 65,536 cells, about 3.8 ms at full rate. It
sent 67,520 cells to destination 5, and two runs on a shared host took 197 s
and 312 s. The far end saw the wrap 3.84 ms after traffic started, after
exactly 65,536 flagged cells, and the number and flag of every cell matched
the model. The run with ``--features`` (every destination numbered, holds of
511 ticks) passed as well, with the wrap 3.85 ms after traffic started. Fed a
copy of its logs with only the first 40,000 cells received,
and a copy in which the cell after 65,535 kept its flag, the scoreboard failed
both on ``seq_wraps_at_least``.

The hold must also cut cells per frame at light load. ``hold_light_zero``
requires at least 1.33 cells per frame without a hold, and
``hold_light_middle`` and ``hold_light_max`` at most 1.33 and 1.30 with holds
of 60 and 511 ticks, from the same traffic and seed. The other ``seq_*``
tests cover numbering across classes and tiers, gaps at a far-end loss and a
relink, every domain's reset, and the first cycle after tx and fc resets,
with both features on.

Release 1.2
-----------

The identification registers, the per-destination cell counts, capture
adjust, the lane test and the latency monitor of release 1.2 are in the RTL,
and the tests that :doc:`design_review` names for them run in CI or in the
release set.

``ident_registers`` reads VERSION, BUILD_ID and FEATURES with the ``record``
operation, so the scoreboard judges every value. It takes VERSION from
``flow/release.txt`` and computes BUILD_ID with its own code from the files
that :doc:`interface` lists, in the Makefile's order, so the flow's generator
and the testbench check each other. The image has all five capabilities, so
the scenario expects FEATURES ``0x0000001F``. The reads come
after the board reset, after a write to each register, and as the first
access after core, tx, fc, rx3, board and host resets in traffic. The
registers sit in the host block, so the earliest access from the pins after a
host reset is the next QSPI frame. ``first_cycle_bridge`` serves a READ in the
first ``host_clk`` cycle after a host reset, but of SCRATCH, not of these
registers.

The lane tests drive both ends of the fabric link, because the far end's
side of the lane modes is modelled in the bench (:doc:`testbench`). Each of
six faults planted by hand in a copy of the RTL made one of them fail. The
top level cannot see ``link_up_tx`` held low in lane test while the far end
reports its lost lock within a word, so ``lane_test_stop`` forces the
reported ``far_lock`` high during the pattern. The first access after a
reset is the earliest that the QSPI timing allows, about 2.5 us after the
release, and not the first ``tx_clk`` cycle, which ``first_cycle_bridge``
covers for the bridge alone.

``flushed_tx_reset`` and ``cell_counts_clear`` read CELLS_SENT and FLUSHED of
all 32 destinations after the drain (``cell_counts`` in :doc:`testbench`).
The scoreboard matches the cells in ``cells.log`` with those that the fabric
receiver logged, so every taken cell is either on the wire or lost in the
flush window of a tx reset, and compares the counters with both. A core or
board reset drops the cells of the transmit FIFO without a count, as the
interface page allows, so neither scenario has one.

The sum of CELLS_SENT need not equal DEQUEUED after a CLEAR under traffic.
The clear sweep reaches the counters at different times, and a take between
the two is counted in one and cleared in the other, which the counter rule of
the interface page allows. The scoreboard therefore requires both within the
bounds of the CLEAR, and equality only when no cell left the buffer during
it.

.. table:: Release 1.2 tests

   =================  ===========================================================
   Test               Result
   =================  ===========================================================
   ident_registers    Pass. VERSION ``0x00010200``, BUILD_ID ``0x997BEEFB`` and
                      FEATURES ``0x0000001F``, each read 8 times with status OK.
   flushed_tx_reset   Pass. 2,464 cells taken, CELLS_SENT 2,464 and DEQUEUED
                      2,464. FLUSHED 6 over destinations 0, 7 and 31, of which
                      2 at the reset with the link running and 4 after force
                      train.
   cell_counts_clear  Pass. CELLS_SENT adds up to 1,355 and DEQUEUED is 1,361,
                      both within the bounds of the CLEAR. Every FLUSHED reads
                      0.
   lane_test_stop     Pass. The pattern reached the far end 33 ns after the
                      LANE_TEST bit was set, and the last cell had started 73 ns
                      before it. All 17 far-end checkers locked and counted one
                      error for each of the 17 injections, none for LANE 20 or
                      the write before lane test. The fc domain was reset 7 ns
                      before training returned and released 460 ns after it,
                      and the link ran again 1.17 us after training returned.
                      2,161 cells taken and all received, 22 frames refused by
                      admission and counted.
   lane_check_inject  Pass. LANE_ERRORS 2 and 1 for the three far-end
                      injections, and LANE_BITS grew by 12,000 on each lane in
                      40 us. Leaving a lane test under LANE_CHECK set both
                      LOCK_LOST bits with no error counted, and the checkers
                      locked again. The end of the pattern added 21 and 19
                      errors and set both LOCK_LOST bits. One word lock loss,
                      three bad words, one link-down event and no clock loss.
   lane_resets        Pass. Every lane register read zero at reset and as the
                      first access after the tx reset, and after the fc reset
                      LINK_CTRL still read ``0x4`` with LANE_ERRORS unchanged.
   =================  ===========================================================

The figures of the first three rows come from the CI run of run 17 (commit
2503b51), in which all 68 CI tests passed. Those of the lane rows come from
the lane test's own runs, described below.

Each check was seen to fail. On the release 1.1 RTL, which reads zero at
``0x1300`` to ``0x137F``, both count tests failed (CELLS_SENT[0] is 0, but
488 cells of destination 0 left the buffer). A copy of ``flushed_tx_reset``
whose second tx reset came after the traffic failed ``flushed_at_least``
(tx reset 2 flushed 0 taken cells). Fed copies of the logs with one
recorded value changed, the scoreboard reported each of BUILD_ID one higher,
FEATURES with bit 2 set, VERSION one lower, FLUSHED[0] one higher,
CELLS_SENT[7] one lower and CELLS_SENT[20] 100 higher after the CLEAR. With
one RTL file changed after the build, every BUILD_ID read failed against the
new hash.

Port flush, board reset and word phase
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three tests take their figures from the reset rules of :doc:`clocks` and
:doc:`interface` and the word lock of :doc:`formats`, and judge them with the
probe settings ``port_flush``, ``board_reset_slots`` and ``fc_slip`` of
:doc:`testbench`.

In ``rx_reset_flush`` VLANs 100 to 131 map to destinations 0 to 31. Seven
ports each end a tagged 1,522-byte frame of VLAN 100 and PCP 0 at the same
moment, and port 3 then sends seven tagged 64-byte frames of the same context
with the minimum gap. The SOFT_RESET bit of port 3 rises 0.95 us after the
last of them ends and is held for 30 us. The context is still busy with the
long frames, so all seven frames wait. The frame being read and those already
handed on to the classifier still go out, which here is at most three (the
one the classifier has claimed and two in the slice in front of it). The
other four must be flushed, and FLUSHED of port 3 must rise by exactly the
frames not forwarded. Every receive clock runs at 0 ppm without drift, so the
timing is the same in every run. Three more frames are sent after the port
has reopened and must be delivered.

``pin_reset_training`` sends line-rate frames of 200 to 1,522 bytes to
destinations 0, 5, 9, 13, 17, 20, 24 and 31, all numbered, and pulls
``rst_n`` low five times, for 0.20, 2.02, 1.17, 3.00 and 0.54 us. From the
first slot after each reset until the link is up again the lanes may carry
training slots only. A slot cut by the stopped clock may be finished, but a
whole idle or cell slot ahead of the lock fails the run, and so does any cell
of the transmit FIFO, which would carry a number continuing the destination's
run from before the reset.

In ``fc_slip_1`` the far end sends one filler cycle after a word while the
link runs, so every later word starts a cycle later. The three bad words at
the locked phase and the loss of word lock must be counted, and the link
must relink. ``fc_slip_2`` and ``fc_slip_15`` do the same with slips that
the crossing of word events already carries correctly, which shows that the
check counts right.

.. table:: Results on the RTL of commit d11e1ac

   ==================  ==========================================================
   Test                Result
   ==================  ==========================================================
   rx_reset_flush      Miss. All 7 waiting frames forwarded, ending 4.96 to
                       5.82 us after the bit rose, all 7 taken by the packer
                       while the bit was set, FLUSHED +0. The port went into
                       reset 3.68 us after the bit rose.
   pin_reset_training  Miss. Resets 1 and 3 let a whole slot pass in the first
                       slot after the lanes returned (2.54 and 2.53 us after
                       ``rst_n`` rose): a cell of destination 0 numbered 68
                       with the restart flag, where the last whole cell to it
                       before the reset was 67, and an idle slot. Resets 2, 4
                       and 5 sent training from the first whole slot.
   fc_slip_1           Miss. LINK_DOWN_EVENTS +1, FC_BAD_WORDS +2,
                       WORD_LOCK_LOSSES +0. Training 442 ns after the slip,
                       running again after 0.76 us.
   fc_slip_2           Pass. +1, +3 and +1.
   fc_slip_15          Pass. +1, +3 and +1.
   ==================  ==========================================================

Latency and occupancy monitor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The four ``monitor_*`` tests and every full-rate run read MIN_RESIDUAL[0..3],
OCCUPANCY_MAX and LATE_CELLS after the drain, ``monitor_clear_takes`` and
``monitor_first_access`` also in mid-run, and judge each read with the monitor checks of :doc:`testbench`. The
scoreboard forms every residual itself, from the first frame's stamp and
budget at its admission and ``now_ts`` at the take, and decides the rule from
``xoff_eff`` and the enqueues, never from the monitor's tag or epoch. Cells
whose hold edge falls within 4 cycles of their admission or take may go
either way. In ``monitor_xoff_relink`` the design judged one such cell of
class 2 (residual 33, taken 2 cycles before destination 5 was held), which
the rule allows, so MIN_RESIDUAL[2] reads 33 where the least cell judged
for certain has 35.

.. table:: Monitor tests

   ====================  ============================================================
   Test                  Result
   ====================  ============================================================
   monitor_xoff_relink   Pass. 4,430 takes judged and 2,089 left out, 22 of them only
                         for the tier-2 cells ahead of them (a long frame admitted
                         just after a relink), 7 on the edge. MIN_RESIDUAL 20, 17,
                         33 and 30, LATE_CELLS 0, OCCUPANCY_MAX 1,043, each equal to
                         the scoreboard. Worst judged latency 13.53 us against the
                         13.99 us that MIN_RESIDUAL[1] gives.
   monitor_budget_low    Pass. All 2,367 takes judged, LATE_CELLS 433 against 433
                         judged late cells, MIN_RESIDUAL -9, -16, -21 and -20.
   monitor_clear_takes   Pass. After the CLEAR, MIN_RESIDUAL 22, 31, 30 and 25 and
                         LATE_CELLS 0, although cells before it were late under the
                         20-tick budget. OCCUPANCY_MAX 18.
   monitor_first_access  Pass. The reads after the core reset equal those before it.
                         After the CLEAR every MIN_RESIDUAL reads ``0x7FFF`` and
                         OCCUPANCY_MAX 179, the cells of destination 6 held then,
                         below the 276 reached before.
   ====================  ============================================================

These figures come from one ``python3 tb/run.py --ci --jobs 3`` of commit
1934280, the first with the monitor RTL, in which all 60 CI tests passed. A
second CI run on 566b833, with the buffer's kept copy of ``read_context``,
passed all 60 with the same figures.

On commit 1934280 ``python3 tb/run.py --release --jobs 3`` passed all 18
release scenarios, and the seven full-rate runs with the monitor check each
judged every take. Their MIN_RESIDUAL reads equal the scoreboard's least
residuals (17 or 18 ticks in every class of the runs over 64 and 128
contexts, 32 in ``full_1522_one_context``), LATE_CELLS reads 0 and
OCCUPANCY_MAX equals the probe's peak (8 to 70 cells). The worst judged latency, 13.58 us in
``full_mixed``, stays 0.41 us or more below the bound that the class's
MIN_RESIDUAL gives. The seven full-rate runs with ``--features`` (threshold 64,
every hold at 511 ticks and numbering on) passed in the same way, with least
residuals of 16 to 24 ticks and the same 0.41 us of margin at least. The rest
of the ``--features`` set was not run, and neither release pass was repeated
on 566b833.

Each check was seen to fail. On the RTL without the monitor, which reads zero
at the new addresses, all four tests failed on every register read. Each of
these faults, planted by hand in the buffer or the core block of the first
monitor RTL and removed again, was caught:

.. table:: Planted monitor faults

   ===================================  ====================  =========================
   Fault                                Test                  Seen
   ===================================  ====================  =========================
   no epoch compare at the take         monitor_xoff_relink   MIN_RESIDUAL[3] -152,
                                                              LATE_CELLS 25
   CLEAR keeps OCCUPANCY_MAX            monitor_first_access  276 where 179 was due
   CLEAR keeps MIN_RESIDUAL             monitor_clear_takes   -6 to -11 where 22 to 31
                                                              were due
   late test at a residual below 5      monitor_budget_low    LATE_CELLS 388 against 433
   level one high after a write and a   monitor_xoff_relink   OCCUPANCY_MAX 1,275
   release in the same cycle                                  against 1,043
   ===================================  ====================  =========================

One fault was not caught: an enqueue that ignores ``tier2_count`` when it
clears ``ok``. The 22 cells that this clause leaves out in
``monitor_xoff_relink`` were taken with residuals of 65 to 69, above the least
of their class, so judging them changes no register. Admission rule d
refuses fresh frames for a context with tier-2 cells, so the clause only
acts in a race of a few cycles at a release (:doc:`rates`), and we have not
found a stimulus that makes those cells late.

The capture adjust tests run with the timing models of :doc:`testbench`, in
which each port's data reach the IDDRX1F model with the PHY window, RXC
insertion and taps of the budget, so every CI and release scenario now runs
with them. ``tap_committed_capture`` reads the TAP[n] reset values and checks
PRESENT against the delay cell models before and after traffic and after a
host reset, and all 320 frames of the eight ports arrive clean. The three
scans each take about 8.5 ms of simulated time and 15 minutes, so they are
release tests. Each clean run equals the window that the budget's formula
gives, and the tap chosen by ``hsmodel.tap_scan`` is the one that the
controller reached.

.. table:: Capture adjust tests

   ======================  =========================================================
   Test                    Result
   ======================  =========================================================
   tap_committed_capture   Pass. GOOD_FRAMES 40 on every port, no error counted,
                           TAP[4] ``0x00000303`` as the first access after the host
                           reset.
   tap_written_resets      Pass. TAP[4] ``0x00003E3E`` after the core reset, the
                           port 4 reset, both host resets, and 20 reached through
                           the second host reset.
   tap_scan_inside         Pass. Port 0 clean from 54 to 110, centred at 82, 52 good
                           frames lost at tap 50 before the scan.
   tap_scan_cut_off        Pass. Port 3 clean from 0 to 45, cut off at 0, tap 17
                           (27 taps above the hidden edge at -10), 52 good frames
                           lost at tap 78 before the scan.
   tap_survives_resets     Pass. Port 4 clean from 15 to 110, centred at 62, kept
                           over the core, port and host resets with no loss outside
                           their windows.
   ======================  =========================================================

With the models in, every CI scenario passed on this branch (58 of 58, in
``python3 tb/run.py`` runs of two and three jobs), and so did the 18 release
scenarios at reset values (42 min on three jobs) and the three scans.
``smoke_short`` passed under Icarus with the X-corrupting IDDRX1F model. The
``--features`` pass, the gate-level run, the rest of ``make fourstate``,
coverage, synthesis and packing were not run with them.

Each check was seen to fail. Without the RXC insertion in the bench, every
port of ``smoke_short`` counted code errors and the tap checker reported its
committed tap outside its window. With the core soft reset added to the
delay controller's reset in a copy of ``hs_main``, ``tap_written_resets``
failed on TAP[4] reading ``0x00000303`` after the core reset and on 25 to 65
frames of port 4 lost. With the model's cut-off rule replaced by the middle
of the run, two of its unit tests failed.

Protocol models
---------------

``make model`` runs the two Murphi models with Rumur outside CI. The link
model covers bring-up, relink, the fc_clk monitor with a clock stop and XOFF
as a level. It checks that no cell is sent while the far end is not locked or
the link is down, that relink needs fresh words with far lock, freedom from
deadlock, and the skid bound. The packer model covers the context-state
pipeline cycle by cycle with its bypass, close ops and the slot hand-off, at
two contexts, two ports and two slots. It checks slot ownership, data, cell
order and deadlock. Each counterexample family is a ``murphi_*`` scenario.
For release 1.1 the packer model also runs the hold, with idle closes that
carry the deadline and fill their sweep judged, once with a stamp for each
frame and once with two frames sharing a stamp (U3).
:doc:`models` gives their sizes, run times, what they leave out and what they
found.

Reference model
---------------

The model in ``model/hsmodel`` is the definition the scoreboard compares
against. Its unit tests in ``tests/unit`` are written from :doc:`formats` and
:doc:`units` alone and run in CI (``make model-test``). They cover the three
CRCs against their published check values, header and sub-header encodings,
the worked example of :doc:`formats` byte by byte, the 113-, 114- and 115-byte
frames, closes with 0 to 3 and 58 free bytes, unpacking of each cell kind,
random round trips, malformed cells, the flow-control word, the lane mapping,
classification and the reservation. For the field upgrade they cover the
stamp per destination, the end of the restart flag at the first wrap, core
and board resets, SEQ_ENABLE set and cleared, the receiver's reading of
restarts and gaps with the U1 case, and the hold's eligibility rule with a
signed slack, hold 0, the threshold and budget writes (U5).

Lint, synthesis and implementation
----------------------------------

.. table:: Flow checks

   ====================  ============================================  =======
   Check                 What passes                                   Set
   ====================  ============================================  =======
   ``make lint``         ``verilator --lint-only -Wall`` with no       CI
                         warning, waivers only with a reason
   ``make synth``        ``synth_ecp5`` with the cell counts checked   CI
                         (``flow/check_synth.py``)
   ``make pack``         the netlist packs for the device              CI
   ``make constraints``  every port has its pin and I/O standard       CI
   ``make mutants``      each planted fault not marked equivalent is   CI
                         caught
   ``make full``         four seeds placed and routed side by side,    release
                         all clocks met with hold on the committed
                         seed and one other, every promoted clock on
                         a global network, crossing bounds on every
                         seed that met (``flow/cdc_check.py``), RGMII
                         and flow-control budgets and fixed receive
                         clock routes on every routed seed, placement
                         picture, bitstream
   ``make units``        per-unit LUTs, flops and EBR from a           release
                         hierarchical synthesis of the whole design,
                         and no unit more than a tenth above the
                         release 1.0 table (``flow/unit_growth.py``)
   ``make ooc``          every unit alone, out of context              release
   ====================  ============================================  =======

No option that allows failing or unconstrained timing is used anywhere. Each
seed has a time limit (80 minutes), and a seed that reaches it is reported as
failed with the reason. The Icarus compile of the RTL is part of the
four-state run rather than a check of its own.

The planted faults are rows of ``tests/mutants.tsv``, drawn by
``flow/mutants.py`` from a fixed list of operators, at least three of them
and one in the constraints. The table is committed before any run, and rows
are only added. Rows 1 to 3 must be caught by ``smoke`` and the constraint
check. Rows 4 to 8 were drawn for release 1.1 from the two files that carry its
logic (``--file``), and each names the tests that must catch it
(``--check``).

Rows 12 to 15 were drawn after release 1.1. Row 12 is the fault that
``hold_budget_write`` used to miss, an age test kept at hold 0. We drew it from
the scanner with the first seed whose draw falls on the fill test (seed 16).
Rows 13 to 15 come from the logic changed since release 1.0. The script draws
from a whole file, so for the scanner, the core registers and the buffer's
store we took the first seed from 111 upward whose draw falls on a line added
since release 1.0 that is not a declaration. The scanner's hold limits were
left out because they are being reworked.

.. table:: Planted faults of release 1.1

   ===  ==================  ==========================================  ====================
   Row  File                Change                                      Check
   ===  ==================  ==========================================  ====================
   4    ``hs_buffer_seq``   ``&&`` to ``||`` in the update enable, so   seq_all_xoff,
                            the counter of an enabled destination       seq_restart_loss_ecc
                            advances without a take
   5    ``hs_buffer_seq``   ``count_ram`` one bit wider (``[17:0]``)    equivalent
   6    ``hs_buffer_seq``   counter write negated, so the memory is     seq_all_xoff,
                            written in the cycles without a take        seq_restart_loss_ecc
   7    ``hs_packer_scan``  ``candidate_deadline`` 17 bits wide         equivalent
   8    ``hs_packer_scan``  ``< 0`` to ``< 1`` in the candidate         equivalent to the
                            compare, so a context with the same         specification
                            deadline replaces the best so far
   9    ``hs_packer_scan``  ``sweep_ctx`` 8 bits wide                   equivalent in
                                                                        Verilator
   10   ``hs_packer_scan``  ``open_flag`` 129 bits wide                 equivalent
   11   ``hs_packer_scan``  ``==`` to ``!=`` in the hold-is-zero flag,  hold_candidate_race,
                            so a class with a hold has no age test and  hold_settings_write
                            one without a hold is held
   12   ``hs_packer_scan``  ``||`` to ``&&`` in the fill test, so a     hold_budget_write
                            light cell of a class with hold 0, and
                            every cell of a class with a hold, is aged
                            against the budget in force
   13   ``hs_packer_scan``  load of the idle close's context, deadline  hold_candidate_race,
                            and fill negated, so they follow the        hold_settings_write
                            candidate except in the cycle that raises
                            the close
   14   hs_host_core_regs   HOLD[1] written into ``cfg_hold[18:9]``,    registers_upgrade
                            so it clears bit 0 of HOLD[2]
   15   hs_buffer_store     ``&&`` to ``||`` in the stamp stage's       seq_all_xoff,
                            take, so a word 0 slot of the read          seq_restart_loss_ecc
                            pipeline takes a number without a valid
                            word
   ===  ==================  ==========================================  ====================

Row 12 survived ``hold_budget_write`` as first written. With threshold 64 it
makes the fill test false, so hold 0 gets an age test against
``cfg_budget``, and that only differs from no test while an open cell's slack
is above the budget in force, that is after the budget was lowered under it.
In the first phase of the scenario every cell opened after the write had an
earlier deadline than those opened before it, so the earliest-first rule had
nothing to find, and an idle close was made every sweep, so the
answered-request rule never waited. The scenario now holds eight light tails
by XOFF while the budget drops from 165 to 40 ticks and then releases them
with no other traffic. The faulty copy then made no idle close until their
deadline closes, and the checker reported 7 idle requests left unanswered,
the first 4.2 us after XOFF ended. The unchanged design passes with the
same cells as before the change plus the 16 of the new frames.

Row 13 survived both its scenarios at first. The faulty copy loads the idle
close's context, deadline and fill from the candidate in every cycle but the
one that raises the close. A close raised in the first cycle after a sweep
ends, which is the usual case while the link is idle, therefore carries the
candidate of the sweep before. That cell had been eligible too, and the eligible-cell rule
allows a candidate two sweeps old, so nothing was found. The hold checker now
records the candidate when a request raises an idle close, from the
scanner's ``candidate_ctx``, ``candidate_deadline`` and ``candidate_fill``,
and requires the close that SEL takes to carry exactly those. With that rule
the faulty copy gave 29 findings in ``hold_candidate_race`` and 23 in
``hold_settings_write``, and the unchanged design none.

Rows 16 and 17 are the first planted faults of release 1.2, one in each of
its two built parts. None of the operators applied to the identification
lines of ``hs_host_block``, which compare sized hex addresses, so
``flow/mutants.py`` gained ``hex_plus_one``, which adds one to a sized hex
constant. As for rows 13 to 15 we took the first seed whose draw falls on a
line added for release 1.2 that is not a declaration (73 and 10).

.. table:: Planted faults of release 1.2

   ===  ==================  ==========================================  ====================
   Row  File                Change                                      Check
   ===  ==================  ==========================================  ====================
   16   ``hs_host_block``   VERSION decoded at ``0x009``, so            ident_registers
                            ``0x0008`` reads zero and ``0x0009`` reads
                            VERSION
   17   hs_tx_cell_fifo     ``+`` to ``-`` in the transmit side's       flushed_tx_reset
                            count of cells sent, so the flush report
                            counts the wrong slots
   ===  ==================  ==========================================  ====================

Both were caught by their checks before they were committed (row 16 by
VERSION reading zero and BUILD_ID reading VERSION after every reset).

Rows 18 to 24 were drawn once the rest of release 1.2 was built, one from
each new part and its CI scenario as the check (seeds 18 to 24). Rows 18, 21
and 22 fell on declarations and widen a signal by one bit that is never set
or read, so they are marked equivalent, and rows 25 to 27 were drawn in their
place from the same files, each with the first seed from 111 upward whose
draw falls on a line added for release 1.2 that is not a declaration.

.. table:: Planted faults of the rest of release 1.2

   ===  =====================  =======================================  ========================
   Row  File                   Change                                   Check
   ===  =====================  =======================================  ========================
   18   hs_tap_ctrl            ``at_end`` 9 bits wide                   equivalent
   19   hs_link_accumulator    ``+`` to ``-`` in the low word, so a     lane_check_inject
                               lane counter counts down
   20   hs_fc_rx               ``&&`` to ``||`` in the load of the      lane_check_inject,
                               far end's fields, so a bad word's        fc_bad_words_ignored
                               far_lock and XOFF bits are taken at
                               the locked phase
   21   hs_tx_link             ``pattern_frame`` 5 bits wide            equivalent
   22   hs_buffer              ``enq_tag`` 9 bits wide                  equivalent
   23   hs_host_core_regs      XOFF_STATUS decoded at ``0x044``         monitor_first_access,
                                                                        monitor_clear_takes
   24   hs_host_counters       keyed snapshots for one group only, so   cell_counts_clear,
                               FLUSHED is not read from its own words   flushed_tx_reset
   25   hs_tap_ctrl            BUSY only while a step is under way      tap_written_resets and
                               and the taps differ                      the host bench
   26   hs_tx_link             INJECT taken from bit 9 of               lane_test_stop
                               LANE_INJECT
   27   hs_buffer              ``!=`` to ``==`` in the tier-2 test of   monitor_xoff_relink,
                               the enqueue, so a cell queued behind     monitor_budget_low
                               no tier-2 cell loses ``ok``
   ===  =====================  =======================================  ========================

Three rows survived their first check, and each showed a gap in the tests.
Row 20 survived ``lane_check_inject``, whose bad words arrive only while the
link is going down anyway, and the bench's corrupted words then carried the
fields of a good word under a failing CRC, so no scenario could tell whether
the receiver used them. The flow-control model now inverts the far_lock and
XOFF bits of a corrupted word too, and ``fc_bad_words_ignored`` reads four
bad words, no link-down event and no lock loss after two pairs of them while
a destination is held. The faulty copy drops the link at the first bad word.
Row 23 survived because no scenario read XOFF_STATUS at all.
``monitor_first_access`` now reads it with no destination held and with
destination 6 held. Row 25 survived because a host read never falls in the
100 ns at the end of the last step, where the faulty BUSY is low too early.
The host bench now checks BUSY at every ``host_clk`` cycle against its
definition, and the row's check runs the bench after the scenario. In each
case the unchanged design passes the stronger check.

Rows 5, 7, 8, 9, 10, 18, 21 and 22 are marked equivalent, so ``make mutants``
lists them and does not run them. Row 8 survived its check: it changes which of two
cells with the same deadline the idle close takes, and the packer page leaves
that order free, so no check of the specification can tell. Row 9 survived as
well. Verilator takes only the low seven bits of an index into the scanner's
128-entry arrays, so the wider counter sweeps exactly as before, and both
scenarios gave the same cells and checker counts as the unchanged design. We
did not check what synthesis makes of it. In row 10 the top bit of
``open_flag`` is never indexed by the 7-bit context. In row 5 the extra bit of ``count_ram`` is always written as 0, because
the next count is 17 bits wide, and it is dropped on the 17-bit read. In row 7
``candidate_deadline`` is loaded by zero extension from 16-bit deadlines and
truncated again into the 16-bit ``close_deadline``, so the carried value
never changes.

Rows 28 and 29 were not drawn. They are one-line faults reported against
1c2f956 that passed every CI check, and each was entered as it was reported.
``flow/mutants.py`` gained two operators for them, ``delete_statement`` and
``minus_to_plus``, which stay out of the drawing lists so that every seed
still draws the rows it drew before. No output can show either fault, for the
reasons below, so both are marked equivalent. The range checker
(:doc:`testbench`) now checks in every RTL run the ranges that the reasons
rest on, and ``budget_max`` takes the close thresholds to the top of their
window.

.. table:: Reported planted faults

   ===  ===================  =========================================  ==========
   Row  File                 Change                                     Check
   ===  ===================  =========================================  ==========
   28   ``hs_classifier``    reset of ``guard_ctx`` removed             equivalent
   29   ``hs_packer_ahead``  upper bound of the thermometer code 34     equivalent
                             buckets instead of 32
   ===  ===================  =========================================  ==========

Row 28. The classifier reads ``guard_ctx`` in two places, the free test of
the candidate's context and a simulation check, and both read it only under
``port_guard != '0``. ``port_guard`` is reset to zero, and the one statement
that sets a bit of it also loads ``guard_ctx`` with the context of the frame
being sent. From a reset on, ``port_guard`` is therefore nonzero only after
``guard_ctx`` was loaded, and the reset value is never read. Without its
reset, ``guard_ctx`` keeps its old value, or starts at a random one in
Verilator. Under Icarus it starts unknown, but ``port_guard`` is zero until
it is loaded, so ``port_guard != '0 && guard_ctx == cand_ctx`` is false and
the unknown does not reach ``ctx_free``.

Row 29. The change moves the upper bound of ``rel`` in the thermometer code
of ``hs_packer_ahead`` from 32 to 34, so the code differs only at a distance
of 33 or 34 buckets from base, modulo 4,096. An event 33 or 34 buckets ahead
of base cannot occur, and one 4,063 or 4,062 buckets behind it, which reads
the same, would need a cell about 65,000 ticks (5.8 ms) past its deadline.

* A handover's deadline is its frame's stamp plus ``cfg_budget``. The stamp
  is ``now_ts`` when the frame's descriptor became visible, so it is never
  later than ``now_ts``, and ``cfg_budget`` is at most 511 ticks. Base trails
  the bucket of ``now_ts`` by one only in the two core cycles after
  ``now_ts`` enters a new bucket. Both lie in the bucket's first tick, when a
  deadline lies at most 31 buckets past that bucket. Otherwise it lies at
  most 32 past it, so a handover lies at most 32 buckets past base.
* A blocked enqueue carries the deadline of a cell handed over a few cycles
  before, and base has only moved on since, so it lies at most 32 buckets
  past base or behind it.
* A take that leaves the later counts is the take of a tier-1 cell. A cell
  still queued at two epoch boundaries is tier 2 (:doc:`buffer`), so a
  tier-1 cell was queued less than 16,384 ticks (1,024 buckets) and a sweep
  visit before it is taken.
* A cell 65,000 ticks past its deadline at its handover, or at its take
  given the point above, would need a frame to wait about 48,000 ticks or
  more between its stamp and the handover of its cells. The ingress bounds
  that wait only while the packer runs freely (known issue 16 of the README),
  so this part rests on the runs: no handover or queue event in any CI or
  release run lay more than 34 buckets behind base, and the range checker
  fails any run in which one lies more than 2,048 behind.

What was run:

* Each fault planted in a copy of 1c2f956, with the 72 CI scenarios as they
  stood: all 72 passed, and every log but ``sim.log`` was byte for byte the
  same as the unchanged design's, except for the reads of BUILD_ID in
  ``ident_registers``, which hashes the RTL.
* A probe on the unchanged design over the same 72 scenarios found no
  scenario with BUDGET above 165 ticks. The farthest handover or queue event
  lay 11 buckets past base, so the top of the window was reached only by the
  unit bench of ``hs_packer_ahead``, which CI does not run. ``budget_max``
  now runs BUDGET at 511 ticks in CI, and the range checker must see a
  distance of 32 there.
* The unchanged design with the range checker passed the 73 CI scenarios,
  the 46 release scenarios at reset values and again with both features on,
  and ``make fourstate``, with no finding. The farthest event ahead of base
  lay 32 buckets ahead in ``budget_max`` and at most 11 in every other run.
  The farthest behind lay 34 buckets behind in the CI runs and 5 in the
  release runs. ``make gate`` passed, without the checker.
* With the range checker and ``budget_max``, each copy passed all 73 CI
  scenarios, again with every log but ``sim.log`` the same as the unchanged
  design's apart from the BUILD_ID reads.
* Row 28 also passed ``make fourstate`` under Icarus, where ``guard_ctx``
  starts unknown, with every log but ``sim.log`` the same as the unchanged
  design's.
* Row 29 also passed the unit bench (``make -C tb/unit/packer ahead``,
  eight seeds, 1,364,701 cycles, 72,960,023 checks). Its handovers, too, lie
  at most 511 ticks past ``now_ts``.

The range checker was seen to fail on three copies of the RTL, each run
with ``budget_max`` and ``smoke``:

.. table:: Planted range checker faults

   =====================================  =========================================
   Fault                                  Seen
   =====================================  =========================================
   every deadline 32 ticks later          handovers and queue events 33 and 34
   (``hs_packer``)                        buckets past base in ``budget_max``;
                                          ``smoke`` also missed the latency bound
                                          for 9 frames
   ``port_guard`` reset to ``8'h01``      port_guard 01 with no frame sent since
   (``hs_classifier``)                    the reset, in both; no other check
                                          failed
   ``guard_ctx`` loaded with ``frm_ctx    guard_ctx one above the context of the
   + 1`` (``hs_classifier``)              last frame sent, in both; no other check
                                          failed
   =====================================  =========================================

The last copy was also run over all 73 CI scenarios. The 68 that run the
design failed, each on the range checker alone, and the five that do not
(the bench self-checks and ``first_cycle_bridge``) passed. No scoreboard
check and no simulation check of the RTL failed, so no CI scenario offers a
frame to a context in the cycles that the guard covers, and the guard's
effect is not seen at the ports (known issues in the README).

Gate-level smoke test
---------------------

The ``smoke`` and ``smoke_features`` scenarios also run on the synthesized
netlist and must pass the same scoreboard. Both are release checks
(``make gate``). ``tb/gate.py`` writes
the ``synth_ecp5`` result of ``make synth`` out as Verilog with Yosys, builds
the bench around it under Verilator and checks the run with the scoreboard.
:doc:`testbench` describes the cell models, the options and what the
``GATE_LEVEL`` build leaves out. The simulation has no delays, so it checks
the function of the netlist and leaves timing to nextpnr.

To show that the test can fail, ``tb/gate.py --plant`` inverts the INIT of one
LUT4 in the written netlist (``main.tx_link.fifo.crc_mem.0.3_DI_LUT4_Z``),
which feeds one bit of the stored cell CRC in the transmit FIFO. Every cell
then reaches the fabric receiver with a bad CRC and the run fails.

These checks do not run at gate level and are not counted as passed there:

* the slot probe of the packer and the reset probe, which look into the RTL
  hierarchy,
* the hold checker and the cell tap, for the same reason, so the numbers are
  checked from the received cells alone (:doc:`testbench`),
* the range checker, for the same reason,
* the RTL's simulation-only checks in ``hs_classifier``, ``hs_packer``,
  ``hs_packer_drain`` and ``hs_rx_port``,
* unknown values, because Verilator is two-state.

Four-state run
--------------

``make fourstate`` runs ``smoke_short``, ``phy_absent_short`` and
``smoke_short_features`` under Icarus with four-state values. After reset no
control output (``fab_tx_d``, ``fab_tx_frame``, ``fab_tx_clk``, ``qspi_io``
while driven, ``host_irq_n``) may be X or Z, and the run fails on the first
one that is.

Coverage
--------

``make coverage`` runs the CI and full-rate tests with Verilator line
coverage, merges them and fails below 90 % of the RTL's lines.

Designer benches
----------------

``tb/unit`` holds the unit designers' benches. They were written to bring
each unit up alone, and ``make benches`` runs all of them for a release. Each
bench prints PASS only when all its checks hold, and its make step or script
fails on a missing PASS, a non-zero exit, a failed build or a missing tool.
``make -k benches`` runs the others past a failure. Before the field upgrade
added its cases, the whole set took 5 min 21 s on empty build folders, most
of it the Icarus run and the single-threaded Verilator build of the host
bench, so it stays outside CI.

.. table:: Designer benches (``make benches``)

   =============  ======================================  ==========================================
   Target         Bench                                   What it checks
   =============  ======================================  ==========================================
   bench-ingress  ``tb_rx_port``, ``tb_classifier``,      Lint and Icarus compile of both units.
                  ``tb_xoff_drain``                       Frame intake, overflow and port resets of
                                                          the receive port. Map copy, admission
                                                          rules, drains and a runt storm in the
                                                          classifier. No drop at 40 XOFF changes
                                                          of a destination with 840 tier-2 cells,
                                                          and a drain on a real overload (L5).
   bench-packer   ``tb_packer``, ``tb_packer_xcheck``,    Lint and Icarus compile. Every cell
                  ``tb_packer_ahead``                     against a packing-rule model, with
                                                          back-pressure, and no unknown control
                                                          output after reset under Icarus. Tail
                                                          ages at hold 0 and under a hold per
                                                          class, fills on either side of the
                                                          threshold, a stale idle close with and
                                                          without a hold (U3), and mixed traffic
                                                          under holds. The close thresholds per
                                                          deadline bucket in every cycle, under a
                                                          model buffer with held destinations
                                                          and tier 2, against their definition
                                                          and the bound by the sendable cells,
                                                          eight seeds under Verilator and one
                                                          under Icarus.
   bench-buffer   ``hs_buffer_tb``,                       Lint, Icarus compile and Yosys read.
                  ``tb_buffer_seq``                       Deadline order, pace, held destinations,
                                                          ECC injection, link down, a time stamp
                                                          wrap, a core reset and a pointer parity
                                                          error, and a short four-state run.
                                                          Stamps of one destination taken back to
                                                          back, SEQ_ENABLE changes in traffic and
                                                          the number's wrap over 65,540 cells. The
                                                          stamp stage alone with a take in every
                                                          cycle, which uses the forwarded write
                                                          (U6).
   bench-host     ``tb_hs_host``                          Register reads and writes over QSPI,
                                                          counter reads racing events, the tx port
                                                          and a core domain in reset or without
                                                          its clock, under Icarus and Verilator.
                                                          Reset values, unused bits and read-back
                                                          of the hold and sequence registers.
   bench-link     ``tb_link``                             Transmit link and flow-control receiver
                                                          under Icarus: slots, CRC, training, word
                                                          lock and resets at every slot phase.
   =============  ======================================  ==========================================

To show that a failed check fails the target, copies of ``hs_classifier``
were built into the ingress and buffer benches, with the classifier's own
sum checks taken out so that the benches' checks decide. With a tier-2
change counted by the held state before its destination's flip,
``tb_xoff_drain`` dropped 816 frames at the XOFF changes and started no
drain in either overload, ``tb_classifier`` failed 124 decisions and
``tb_xoff_views`` found 25,493 mismatches. With the flip reaching
``sendable`` one cycle before ``tier2_sum``, ``tb_xoff_drain`` dropped 180
frames and ``tb_xoff_views`` found 5 and 2 mismatches, where
``tb_classifier`` passed. A buffer that reports only the positive changes
fails the buffer bench's per-destination compare, and one whose
``tier2_change_valid`` takes no reset fails its four-state run.

``tb_xoff_views`` in ``tb/unit/buffer`` (``make views``, run by bench-buffer)
connects the real buffer and classifier under 64-byte frames to 31
destinations, with 200 XOFF changes of destination 31, which holds 840
tier-2 cells. At every admission decision it requires the backlog that rule
(c) judges to equal the units less the tier-2 cells in the buffer's queues,
over the destinations free in the classifier's held state. That state is
taken two cycles before the read step, because a flip reaches both sums two
cycles after it, and the queues four cycles before, the time a queue update
takes to reach the classifier's copy. Each run checks 32,002 decisions with
no mismatch, and a delay one cycle off either way fails with 23 to 90
mismatches.

State at release 1.0
--------------------

The release run (run 07 in ``runs/``) made the checks of that release from a
clean clone of commit 792a017: CI with the 31 CI tests and the three planted faults,
the 13 full-rate tests, the gate-level smoke test, both four-state runs, the
Murphi models, coverage (98.8 % of the RTL's lines), the per-unit table, and
place and route on four seeds with the crossing bounds, the RGMII budget and
the bitstream. Every test passed. Timing was met on the committed seed and on
seed 4, and missed on seeds 2 and 3, which the README lists. ``make ooc`` and
the designer benches were not rerun for the release; their figures come from
the work before it. Nothing has run on hardware. The ``benches`` target, the
scenarios ``l6_reopen_core``, ``l6_reopen_port`` and ``recovery_half_burst``
and all of the field upgrade were added after that run.

State at release 1.1
--------------------

Release 1.1 needs every check above from a clean clone with the field
upgrade in: CI with the 47 CI tests and the planted faults, the 16 release
scenarios at reset values and again with ``--features``, the gate-level runs
of ``smoke`` and ``smoke_features``, the three four-state runs, the Murphi
models with the hold runs, coverage, the per-unit table against that of
release 1.0 (no unit may grow by more than a tenth), place and route on four
seeds and the designer benches. Run 10 (commit 070c35c) did all of these.
Every check passed except the per-unit table, where the cell buffer grew by
10.15 % in LUTs (README, known issues). The CI set passed 47 of 47 with 6
planted faults caught, both release passes 16 of 16 with a worst latency of
13.61 us, the gate-level and four-state runs passed, the models found no
error, coverage was 99.0 %, and core_clk met on all four seeds. Nothing has
run on hardware.


State at release 1.1.1
----------------------

Run 11 (commit 1d1f028) made the same checks from a clean clone, with the
CI set at 53 tests and 15 planted faults and the release set at 18
scenarios in each pass. Every check passed. The CI set passed 53 of 53 with
10 planted faults caught and 5 equivalent, both release passes 18 of 18 with
a worst latency of 13.61 us (the 16 scenarios of release 1.1 with the same
figures as in run 10), the gate-level and four-state runs passed, the models
found no error, coverage was 99.1 %, every unit stayed within a tenth of
release 1.0, and core_clk met on seeds 1 to 3 and missed on seed 4 at
85.1 MHz (README, known issues). Nothing has run on hardware.

State at the first RTL of release 1.2
-------------------------------------

Run 12 (commit 58aec38) made the same checks from a clean clone with the
first release 1.2 RTL in: identification, the cell counts and the core clock
margin steps. Every check passed. The CI set passed 56 of 56 with 10 planted
faults caught and 5 equivalent (rows 16 and 17 came after it), both release
passes 18 of 18 with a worst latency of 13.61 us, the gate-level and
four-state runs passed, the models found no error, coverage was 99.1 %, and
core_clk met on all four seeds. The classifier's change moved the cell and
drop counts of 14 CI scenarios and 9 full-rate runs (README, known issues).
Capture adjust, the lane test and the monitor are not built, and their
tests are not written. Nothing has run on hardware.

State at release 1.2
--------------------

Run 17 (commit 2503b51) made the release checks from a clean clone with the
whole of release 1.2 in. The CI set passed 68 of 68 with 19 planted faults
caught and 8 equivalent, both release passes 21 of 21 with a worst latency of 13.62 us, the gate-level and four-state runs passed,
the designer benches passed, the models found no error, coverage was 99.4 %
over the CI runs and 13 of the full-rate runs, and core_clk met on all four
seeds at 95.6 MHz or more. Run 16, the first attempt from commit efd88bb, met
timing on all four seeds as well but could not build the four-state run,
which led to the Icarus build in ``make lint``. Nothing has run on hardware.

State at release 1.2.1
----------------------

Run 29 (commit 69febda) made the release checks from clean clones. The CI
set, on a clean clone of b5a3f6e with the same RTL, passed 73 of 73 with 19
planted faults caught and 10 equivalent. The release passes gave 56 of 57 at reset values, with
``full_65_128ctx_turns_held_peaks_idle`` failing on the hold checker as a
listed miss, and 57 of 57 with both features on, with a worst latency of
14.19 us. The gate-level and four-state runs passed, the designer benches
passed, the models found no error and coverage was 99.5 %. core_clk met on
all four seeds at 93.4 MHz or more, with hold and the crossing bounds on
every seed. Runs 26 to 28 of the same release are kept in ``runs/``: run 26
missed core_clk on the committed seed, and runs 27 and 28 were attempts at
it that were not kept. Nothing has run on hardware.
