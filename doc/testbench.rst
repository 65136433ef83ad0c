Top-level testbench
===================

The testbench drives ``holt_seg_top`` at its pins, with the behavioural models
of the Lattice primitives in place of the I/O cells and PLLs. Around it sit
eight RGMII PHY models, a fabric receiver, a flow-control transmitter and a
QSPI host, all in ``tb/``. Python in the same folder writes the stimulus for a
scenario, and after the run a scoreboard reads the logs of the models and
checks them against the reference model in ``model/hsmodel``. The simulator
is Verilator (``--binary --timing``), and the same bench compiles under Icarus
for a short four-state run.

Structure
---------

.. table:: Bench modules

   ===================  =========================================================
   Module               Function
   ===================  =========================================================
   tb_top               Board clocks and reset, the models, the control script
   tb_rgmii_phy (x8)    Sends the frames of ``port<n>.stim`` on its own drifting
                        RXC and logs the time of each frame's last byte
   tb_fabric_rx         Samples the fabric lanes, finds the slots, checks every
                        CRC-24 and logs every cell
   tb_lane_check        The far end's lane check inside tb_fabric_rx, a PRBS-31
                        checker on each of the 17 lanes
   tb_fc_tx             Sends flow-control words with the XOFF vector and
                        ``far_lock``, and can corrupt words, stop its clock,
                        run at a wrong frequency, slip its word phase or send
                        the far end's lane test pattern
   tb_qspi_host         Register reads and writes at 8 MHz, QSPI mode 0, and
                        frames with an unknown command byte or cut short
   tb_pieces            The models above checked against each other, without the
                        design
   tb_rgmii_decoder     RGMII decoder used only by tb_pieces
   tb_lane_pieces       The lane pattern of tb_fc_tx and tb_lane_check against
                        ``hsmodel.prbs``, without the design
   tb_qspi_check        The QSPI host model against the design's QSPI slave
                        (``hs_host_qspi``) and a simple responder
   tb_slot_monitor      Probe on the packer's slot memory, which logs every
                        write into a slot that the drain has not read out yet
   tb_reset_probe       Probe on the reset of every domain
   tb_hold_check        Second model of the hold beside the flush scanner, which
                        judges every idle close
   tb_monitor_probe     Probe on the admissions, cell writes, releases, takes,
                        ``xoff_eff`` and ``now_ts``, for the monitor checks
   tb_range_check       Checks the range of the close threshold distances and
                        the use of the classifier's guard context
   tb_tap_host          The host model's capture tap accesses: the window scan
                        and the check of PRESENT against the delay cell models
   ===================  =========================================================

All bench files use ``timescale 1ps/1fs``, so clock offsets of a fraction of a
ppm are kept exactly. The 25 MHz reference is exact. Each RGMII clock starts
at its own offset within 95 ppm of 125 MHz and walks by a fixed step every
few thousand cycles, turning back at 95 ppm. The flow-control clock is
150 MHz with its own offset, and a scenario can move it far outside the
tolerance to act as a wrong clock.

Each PHY model sends its data with the timing that the RGMII budget of
:doc:`pins` assumes for its port, as described under Capture timing below. A
frame is preceded by seven preamble bytes and the SFD, and frames
are at least 12 byte times apart. RX_ER is shown by clearing RX_CTL on the
falling edge of one byte in the middle of the frame. A stopped PHY holds its
pins where they are, so its clock simply disappears.

The fabric receiver samples every lane half a bit (833 ps) after each edge of
``fab_tx_clk``. It hunts for a training slot whose frame-lane marker and
CRC-24 are good and declares lock after 16 such slots in a row at one phase.
Lock is reported to the flow-control model as ``far_lock``. Once locked it
checks every slot, logs every cell and drops lock after four bad slots in a
row or when the clock has been still for 200 ns.

A scenario can also make the far end lose lock on purpose, by a far-end reset
or by corrupting slots on their way into the receiver. The receiver then keeps
its slot phase, because the design's slot timing has not changed, so it can
still log what arrives: a cell that reaches the unlocked far end is logged as
dropped, and every change between training and running slots is logged with
the start time of the slot. It locks again only on 16 training slots. The same
mode log is written during normal bring-up, from the first locked slot on. A
corrupted slot is logged with its true contents, so the scoreboard knows which
frames the far end lost.

A board reset stops PLL A, so ``fab_tx_clk`` stands still and the receiver
drops its lock and its slot phase. Its hunt would pass over any slot that is
not training, so we watch the return of the clock separately. After the clock
has been still for 100 ns, every position at which the frame-lane marker ends
on a high clock is judged as a slot, at any phase, once all 32 of its bits
came after the return. This goes on until the receiver has seen a good
training slot and is locked again. The first good training slot is logged,
and so is every good idle or cell slot (or inverted-CRC cell) found on the
way, with its contents. A slot that the stop cut is never judged, because
some of its bits came before the stop. A false marker with a matching CRC-24
at a wrong phase has a chance of about 2\ :sup:`-30`.

.. table:: restart.log lines

   ===  ===============================  ==========================================
   Tag  Fields                           Content
   ===  ===============================  ==========================================
   R    still, back                      The last sample before the stop and the
                                         start of the first bit after it
   T    start                            First good training slot
   C    start, end, type, good, data     Idle (0) or cell (1) slot ahead of the
                                         lock, ``good`` 0 for an inverted CRC
   L    time                             Receiver locked again, end of the watch
   X    time                             The clock stopped again during the watch
   N    count                            Returns of the clock, at the end
   ===  ===============================  ==========================================

The flow-control model sends one word every 16 ``fc_clk`` cycles. Data is
launched a quarter period ahead of each clock edge at the pins. The model's
``fc_clk`` stands for the clock at the capture cells, 1.25 ns later than at the
pin (the dedicated pin-to-DCC path and the assumed global insertion), which is
what the 50 taps of the data lanes make up for, so the IDDRX1F model samples in
the middle of the bit. It logs every word with its start and end
at the pins, whether it was sent good, and its ``far_lock`` and XOFF fields.
A word interrupted by a clock stop ends when its last bit has been sent after
the restart.

A slip of the word phase is a number of filler cycles (all four bits zero)
sent once after a word, so that every later word starts that many cycles
later. The model writes the start and end of the filler and its length to
``fc_slip.log`` (``S start end cycles``). A slip of 1 to 15 cycles moves the
word off the phase that the design has locked on.

Capture timing
--------------

The design's RGMII and flow-control data pass through the DELAYF and DELAYG
models of ``sim/primitives``, which delay the data by 25 ps a tap
(``delay_step``, assumed) with no fixed part, as the budget does. The delay is
a transport delay, so pulses shorter than it pass. A DELAYF tracks the tap that
``LOADN`` and ``MOVE`` set, ignores ``MOVE`` at an end like the vendor's model
and raises ``CFLAG`` there, and a DELAYG is a DELAYF that never moves. The
IDDRX1F model checks every sample against the assumed 0.3 ns setup and 0.3 ns
hold of the budget. A sample whose data changed inside that window is
corrupted: under Icarus it becomes X, and under Verilator, which has no X, it
is inverted, so that a run stays repeatable and a marginal capture is always
wrong. A change exactly on the boundary passes, with 1 ps allowed for the
rounding of real-valued times.

The clock at the capture cells is the design's ``rgmii_rxc`` pin, because the
clock routing in simulation has no delay. The PHY model therefore launches its
data earlier than that clock by the port's routed pin-to-DCC delay (listed in
``tb/rgmii_timing.py`` from :doc:`pins`), the assumed 1.0 ns of the global
network and the board skew of the scenario. Ports 0 to 3 hold their data from
1.0 ns before their RXC edge at the pins to 1.0 ns after it, and ports 4 to 7
from 0.5 ns to 3.5 ns after it, which are the assumed PHY windows of the
budget. In the rest of each bit, a data line that changes toggles at least
every 500 ps, so any capture edge there sees a change within its 0.6 ns of
setup and hold. A line that keeps its value does not move. ``stimgen`` writes
these figures for every port into ``port<n>_timing.txt``, from
``flow/io_budget.txt`` and the RXC table.

With these models a port captures cleanly at tap ``t`` exactly when the formula
of the predicted windows in :doc:`pins` holds, and the committed taps sit in
the middle of those windows. ``board_skew_ns`` in a scenario makes a port's RXC
reach its pin later than its data by that many ns, and a negative value makes
it earlier, so the window moves up or down by 40 taps per ns. For example,
port 4 with 1.5 ns of skew has its window at 15 to 110 taps, and its committed
tap 3 captures every changing bit wrongly.

The window scan of :doc:`bringup` runs in ``tb_tap_host``, as one control
operation. It reads PORT_STATUS and TAP[n], then for every tap from 0 to 127
writes TAP[n], reads it until BUSY is clear and checks that TARGET and PRESENT
equal the tap and that all five delay cell models of the port are at PRESENT.
It then waits ``settle_us``, reads GOOD_FRAMES, FCS_ERRORS, RUNTS, OVERSIZE and
CODE_ERRORS, waits ``dwell_us`` and reads them again. The rises and the time
between the two GOOD_FRAMES reads go to ``scan<n>.txt``. The bench then calls
``model/hsmodel/tap_scan.py`` on that file through ``$system``, so the tap is
chosen by the reference model's rule as host software would choose it, writes
the chosen tap and checks it as before. ``stimgen`` adds the CLEAR of the
guide's last step. Icarus has no ``$system``, so a scan fails there. A tap is
clean when no error counter rose and GOOD_FRAMES rose by the frames that the
partner sent between the two reads, give or take one at each end. The bench
waits 2 us and dwells 5 us by default instead of the guide's 20 us and 10 ms,
because its partner sends only 64-byte frames. With the four other counter
reads the two GOOD_FRAMES reads are about 25 us apart, so about 37 frames are
counted at each tap, and one tap takes about 66 us. A scan of 128 taps takes
about 8.5 ms of simulated time, so the scans are release scenarios.

``tb/tap_checks.py`` judges the taps after the scoreboard. For every scan it
chooses the tap again from ``scan<n>.txt`` with ``hsmodel.tap_scan`` and
requires the one that the bench set. The clean run must equal the port's
window as the timing above gives it, clamped to 0 to 127, and the chosen tap
must lie inside the window, at half the predicted width from the visible edge
when the run was cut off. A port whose committed tap lies outside its window
must lose at least one good frame before its first scan. Its frames may be
lost from the start until 20 us after that scan, or after its first TAP[n]
write outside a scan, and any port's frames during its own scans. Every
other good frame must be delivered as usual. A recorded read of TAP[n] must
show TARGET and PRESENT, with BUSY clear, at the last tap written to the port
before the mark ahead of the read (``host.log`` has every write, the scan's
too), or at the committed tap. ``tap.log`` lists every
PRESENT check (``C``) and every scan's start (``B``) and result (``S``).

Slot probe
----------

``tb_slot_monitor`` looks inside the design. ``tb_top``
connects it by hierarchical references to ``dut.main.packer``, and it keeps
its own state for each of the 256 cell slots (context times 2 plus slot),
built from three kinds of events only:

.. table:: Probe inputs

   ====================  ======================================  ==========================
   Event                 Signals                                 Stage
   ====================  ======================================  ==========================
   close                 ``u_drain.push_valid``, ``push_ctx``,   P3, taken as P5 two cycles
                         ``push_slot``                           later
   write                 ``col_we[c]``, ``col_addr[c]``          P5, one row per column
   drain read            ``u_drain.read_go``, ``read_addr``      the slot memory read
   ====================  ======================================  ==========================

The packer's ``full`` flags and its own seal bits are not read, so a fault in
them cannot hide from the probe. A slot goes from open to closed, to half 0
read and to half 1 read, and the next write opens it again. We move the close
from P3 to P5 because the closing beat writes its own last bytes in P5, two
cycles after it hands the cell to the drain, and the place stages never
stall. Within one cycle the writes are judged first, then the close, then the
read, which is the order the hand-off table of the packing engine page gives
for an idle drain (the close and the half 0 read fall in the same cycle).

A write into a slot that is closed or has only half 0 read is a violation,
including a write in the cycle of the half 1 read. A close of a slot that is
still closed, or a read out of turn, is an order error. A core reset puts
every slot back to open, as it does in the packer. The probe also counts the
cycles in which ``ev_drain_stall`` was high, as a figure and not as state.

A reuse is the first write into a slot after its half 1 read. It is quick
when it comes at most 4 cycles after that read (the earliest possible is
2). A wait is one unbroken run of slot-stall cycles, in which one beat
holds in P2. The probe writes ``slots.log`` with up to 20 violation, 20
order-error and 20 wait lines (``S``, with the start time, start cycle and
length of the wait) and a summary: closes, half 0 and half 1 reads, column
writes, reuses, quick reuses, the shortest reuse gap, violations, order
errors, core resets, slot-stall cycles and waits.

Reset probe
-----------

``tb_reset_probe`` also looks inside the design. It follows the reset of
each domain as that domain's logic sees it and logs every change in
``probe.log``. These are ``core_rst``, ``tx_rst``, the reset that
``hs_fc_rx`` makes from ``fc_rst`` and its clock monitor, and the MAC reset of
each receive port (``frontend_rst``), which covers the board reset and the
port's own soft reset. The SOFT_RESET bit of each port is logged too. The PHY
and flow-control models take these levels from the probe, so that a scenario
can put its stimulus on the first clock edge after a release. The ``probes``
key of a scenario turns this on, and ``tb/reset_checks.py`` judges the
result after the scoreboard.

.. table:: Probe settings

   ======================  ==========================================================
   Setting                 Stimulus and check
   ======================  ==========================================================
   ``align_rx`` n          A frame of port n that would start while the port is in
                           reset or its SOFT_RESET bit is set waits for a release
                           with the bit clear. Its first preamble nibble is then
                           sampled on the first RXC edge after the release. That
                           frame must be delivered, and the port must not leave
                           reset while its bit is set.
   ``align_fc``            A release of the flow-control logic cuts the word on the
                           line, and a fresh word starts on the first ``fc_clk``
                           edge after it. The fifth word from there is sent with a
                           bad CRC. It reaches the locked phase only if the first
                           word was taken, so FC_BAD_WORDS must equal the number of
                           these words since the last tx release.
   ``tx_first_cycle``      The probe counts the cells in the buffer (enqueue less
                           dequeue events) at the first ``tx_clk`` edge after each
                           tx release. At least one cell must wait there, and at
                           least that many must reach the fabric afterwards.
   ``reset_mid_read`` n    The SOFT_RESET write of the scenario's port reset is held
                           before its last clock until the packer has read the first
                           word of a frame of port n of 800 bytes or more. The
                           request must reach the port's core side while that frame
                           is read, and the port must enter reset only after its
                           last word.
   ``phy_absent`` n        RXC of port n never runs and the PHY sends nothing.
   ``port_flush``          ``port``, ``waiting`` and ``forwarded_at_most``. The
                           probe writes ``flush.log`` with the port's SOFT_RESET
                           bit, its request on the core side, every descriptor it
                           hands on, every frame of it that the packer takes, every
                           ``ev_flushed`` pulse and ``open[n]``. Exactly
                           ``waiting`` good frames of the port must have ended
                           before the bit rose, none of them taken by the packer.
                           At most ``forwarded_at_most`` of them may be delivered
                           and taken while the bit is set, FLUSHED of the port
                           (recorded reads before the write and after the bit
                           clears) must rise by exactly the others, the port must
                           enter reset while the bit is set and reopen after it.
   ``board_reset_slots``   Every board reset after ``go`` is judged from
                           ``restart.log``. The lanes must stop within 1 us of
                           ``rst_n`` falling, and from their return until the far
                           end locks again no whole idle or cell slot may pass.
                           After the lock no cell may reach the unlocked far end
                           and running slots must not start before the lock. A cell
                           found there is reported with its destination and
                           number and the number of the last whole cell to that
                           destination before the reset.
   ``fc_slip``             ``at_us`` and ``cycles`` (1 to 15). The far end slips
                           its word phase by that many cycles after the word on
                           the line at ``at_us``. The link must be running at the
                           slip, go to training and run again. LINK_DOWN_EVENTS,
                           FC_BAD_WORDS and WORD_LOCK_LOSSES, each recorded once
                           under the mark ``slip counters before`` and once under
                           ``slip counters after`` (read after the relink), must
                           rise by exactly 1, 3 and 1.
   ======================  ==========================================================

A probe setting that does not hold fails the run, for example a release
followed by no aligned frame, an aligned start that is not on the next edge,
or a port reset request that landed outside the read. The first cycle of the
register ports cannot be reached from the pins, because a QSPI frame only
ends about 2.5 us after the write that releases a reset. ``first_cycle_bridge``
therefore drives two ``hs_host_bridge`` instances directly, with ``core_clk``
(90 MHz) and ``tx_clk`` (150 MHz) on their far sides and a small register
port behind each. For every bridge a request rises in the far cycle before
the far reset is released, in the first far cycle after it, and in the
second. The first must never be carried out and ends with TIMEOUT, the other
two must be carried out once and end with OK and the register's data. The
same bench holds the host domain's own register port, the QSPI slave with the
host block. After a host reset a READ frame starts in the first and in the
second ``host_clk`` cycle after the release, and it must be served with the
reset value of a register that was written before the reset.

Cell tap
--------

The sequence number is stamped in the buffer's read path, and a cell lost on
the link never reaches the fabric receiver, so the scoreboard needs every cell
that left the buffer. ``tb_top`` taps the buffer's output toward the transmit
link (``cq_valid``, ``cq_ready``, ``cq_data``, ``cq_last`` and ``cq_bad``) on
the falling edge of ``core_clk`` and writes ``cells.log``. The same log
records the core reset and SEQ_ENABLE as the buffer sees them (``core_rst``
and ``buffer.cfg_seq_enable``), once at the start and then on every change.
Times are in picoseconds, as in the other logs.

.. table:: cells.log lines

   ===  =================================  ==========================================
   Tag  Fields                             Content
   ===  =================================  ==========================================
   R    time, level                        Core reset at the buffer
   S    time, value                        SEQ_ENABLE at the buffer in hex, with X
                                           or Z where it is unknown
   C    offer time, take time, bad, data   One cell. The offer time is the first
                                           cycle in which word 0 was valid, the take
                                           time the handshake of word 3, ``bad`` the
                                           ``cq_bad`` flag and data the 64 bytes.
   X    time, words                        A cell that ended after other than four
                                           words
   N    count                              Cells logged, written at the end of the
                                           run
   ===  =================================  ==========================================

Word 0 is stamped before it is first offered, so the offer time bounds the
stamp from above, and the scoreboard orders cells against resets and
SEQ_ENABLE changes by it. A log without its ``N`` line, or whose count differs
from the cells listed, fails the run, because the simulation did not end
cleanly.

Lane test and lane check
------------------------

Both ends of the fabric link are ours, so the bench models the far end's side
of the lane modes in :doc:`link`, and ``hsmodel.prbs`` is the reference for
the pattern and the checker. A scenario drives both ends from its ``lanes``
entry (below).

The far end's lane check is ``tb_lane_check``, one checker per fabric lane
(16 data lanes and the frame lane) fed with every bit that ``tb_fabric_rx``
samples, in wire order. Each checker runs the SEED, VERIFY and LOCKED states
of the link page, seeding from 32 bits, and counts in windows of 32 bits,
which here are one slot long. While the check is on, the first slot at the
tracked phase that is neither a good slot nor an inverted-CRC cell is taken
as the start of our pattern. The receiver then drops its slot lock with the
reason ``lane``, which the scoreboard treats like a forced loss, and keeps
the slot phase through the pattern, so a cell in the pattern or the return of
training is still seen. It also hunts for a marker at other phases, because a
tx reset in lane test can move the slot grid. It locks again on 16 training
slots as usual. The checker writes ``lanes.log``, and ``tb_top`` adds the
LANE_TEST bit as ``hs_tx_link`` holds it, through the hierarchy:

.. table:: lanes.log lines

   ===  =========================================  ======================================
   Tag  Fields                                     Content
   ===  =========================================  ======================================
   C    time, 1 or 0                               Lane check started or stopped
   K    time, 1 or 0                               LANE_TEST in the design changed
   P    time                                       Start of the first slot that was not
                                                   a slot
   L    time, lane                                 Checker locked
   E    time, lane, mismatches, first              Window that started locked with
                                                   mismatches, with the time of its
                                                   first one
   U    time, lane                                 Checker lost its lock
   S    time, lane, bits, errors, locked           Counts when the check stopped
   N    windows                                    Windows seen, at the end of the run
   ===  =========================================  ======================================

The far end's lane test is in ``tb_fc_tx``. When it is set, the model
finishes the word on the line and then sends PRBS-31 on both lanes from the
seeds of :doc:`formats`, rising-edge bit first, until the mode is cleared.
The next word starts on the following cycle. An injection inverts the next
rising-edge bit of the chosen lane and is ignored outside the pattern.
``fc.log`` gains ``T time 1`` and ``T time 0`` around the pattern and
``I time lane`` for each injection. The scoreboard counts every destination
as held from the start of the pattern until 30 us after its end, as for a
clock stop.

``tb/lanes.py`` judges a run that has a ``lanes`` entry:

.. table:: Lane checks

   ================  ==============================================================
   Check             Rule
   ================  ==============================================================
   Stop              For every LINK_CTRL write that sets LANE_TEST, the far end
                     sees the pattern, and where the scenario gives
                     ``stop_within_us`` a cell started in the 2 us before the
                     write. No cell starts later than 33.3 ns (the stop budget
                     of the link page) after the LANE_TEST bit was set in the
                     design, none from ``stop_within_us`` after it until LANE_TEST
                     is cleared, and none from the first pattern slot until
                     training returns.
   Far-end count     Every checker locks exactly once in each pattern and keeps
                     its lock. Each window with mismatches in the pattern holds
                     exactly one, on the lane of a LANE_INJECT write that began
                     before it and ended at most 300 ns earlier, and every such
                     write of LANE 0 to 16 after that lane locked is counted once.
                     A LANE value of 17 to 31, or a write outside lane test, must
                     give nothing (a bad slot fails the run there).
   Relink            After LANE_TEST clears, the reset probe must show the fc
                     domain reset within 60 ns of the return of training. The link
                     runs only after four good words sent whole after its release
                     and a word with ``far_lock`` that started after the far end
                     locked again.
   Registers         Each ``read`` group and each recorded read after a tx or fc
                     reset is compared with an expected state (below).
   ================  ==============================================================

The expected state of the registers follows the events of the run:

* LINK_CTRL bits 2:0 and the LANE field of LANE_INJECT read as last written,
  and every lane register reads zero after a tx or board reset.
* LINK_STATUS shows neither RUN nor ``link_up_tx`` while LANE_TEST is set,
  and neither ``link_up_tx`` nor word lock once the far end has sent its
  pattern for 1 us.
* LOCK reads 3 when LANE_CHECK and the far end's pattern have both been on
  for 1 us and no fc reset is near, and 0 when no checker can run. The 1 us
  allows for the 96 bits that a checker needs to lock (320 ns) and for the
  window report.
* LANE_ERRORS equals the far-end injections made while the checkers were
  surely locked. The end of the pattern with LANE_CHECK on adds 8 to 64 and
  sets LOCK_LOST. An fc reset, or the restart when LANE_TEST clears, sets
  LOCK_LOST of a checker that was locked under LANE_CHECK, and a
  ``clear_lost`` clears it.
* LANE_BITS is a multiple of 32, never falls without a tx reset, stands still
  while no checker can run, and between two reads in a steady lock grows at
  300 Mb/s within 100 bits.

The stop and relink checks need the hierarchy (the LANE_TEST probe and the
reset probe), so they fail in a gate-level run. A soft reset of the fc
domain is followed at once by a read of LINK_CTRL, as for the tx domain. That
read ignores bits 2:1, because an fc reset keeps them, and the lane checks
judge them instead.

The far end loses its lock on our pattern and reports ``far_lock`` clear
within a word, which takes the design's link down whether or not LANE_TEST
holds ``link_up_tx`` low. ``lane_test_stop`` therefore forces ``far_lock`` high
(the ``far_lock`` action) while the pattern runs, so that the LINK_STATUS
read in the pattern shows the hold itself, and hands it back to the
receiver's lock before LANE_TEST clears.

``bench_lanes`` checks the models themselves. ``tb_lane_pieces`` captures
every edge of ``tb_fc_tx`` in lane test with three injections and compares
both lanes with ``hsmodel.prbs`` from their seeds. It also feeds one
``tb_lane_check`` with three lanes of stored bits: the pattern with single
errors and two errors in one window, the pattern broken by random data and
resumed elsewhere, and a lane stuck at 1, then inverted, then correct. Every
lock, error window, loss and final count must equal what
``hsmodel.prbs.Checker`` gives for the same bits. With the checker's second
tap moved from bit 27 to bit 26, or lane 1 of the pattern seeded with
``0x7FFFFFFD``, the bench failed.

Each fault below was planted by hand in a copy of the RTL, one at a time, and
the scenario failed as the table shows.

.. table:: Planted lane faults

   ==========================================  =================  ==========================================
   Fault                                       Scenario           Seen
   ==========================================  =================  ==========================================
   ``link_up_tx`` not held low in lane test    lane_test_stop     LINK_STATUS ``0x1E`` in lane test
   LANE_INJECT of lane n inverts lane n - 1    lane_test_stop     errors on lanes without a write, and
                                                                  injections not counted
   no restart of the clock monitor when        lane_test_stop     no fc domain reset when training
   LANE_TEST clears                                               resumed
   locked checker shifting in received bits    lane_check_inject  LANE_ERRORS 6 and 3 for 2 and 1
   no hold, and the pattern only once the      lane_test_stop     811 cells after the stop, no pattern,
   link is down                                                   LINK_STATUS ``0x1F`` in lane test
   LANE_ERRORS not reset by a tx reset         lane_resets        reset values and the reads after the
                                                                  tx reset
   ==========================================  =================  ==========================================

Hold checker
------------

``tb_hold_check`` is a second model of the programmable hold. It follows the
packer's flush scanner (``dut.main.packer.u_scan``) through hierarchical
references and keeps its own copy of each context's open flag, deadline and
fill, taken from the copy writes of P3. In every core cycle it judges every
context by the hold rule with the threshold, holds and budget in force in
that cycle. A cell is eligible when its fill, header included, is at least
FILL_THRESHOLD, when the hold of its class is 0, or when its slack to the
deadline, as a signed 16-bit difference, is at most the budget less the hold.
This is the rule of ``hsmodel.hold``, written again in SystemVerilog.

Time in the checker is counted in sweep steps. A step is a core cycle, except
a cycle in which a deadline close waits for the pipeline. An idle close comes
from the idle round that ended before its request, so its cell was judged at
most two rounds of 128 steps before the close is taken. The checker allows a
window of 288 steps, which adds the scanner's own stages and the wait for
the pipeline.

.. table:: Hold checker rules

   ==================  ========================================================
   Rule                Finding when it fails
   ==================  ========================================================
   Closed as taken     An idle close carried out by the packer
                       (``ev_close_idle``) follows a copy write of the same
                       context in the cycle before, and an idle close taken
                       from the scanner for that context.
   Carried deadline    Where a hold is in force (threshold and the class's
                       hold both above 0), the closed cell has the deadline
                       that the idle close carried.
   Carried candidate   An idle close taken from the scanner carries the
                       context, deadline and fill of the scanner's candidate
                       as they stood when the request raised it, however
                       long it waited for SEL.
   Eligible cell       The closed cell was open and eligible, with that
                       deadline, at some step in the window before the take.
   Earliest first      A take never passes over a context not held by XOFF
                       that has been eligible with one deadline for a whole
                       window and has an earlier deadline. This is judged
                       only when XOFF has not changed for a window.
   Answered request    When such a context waits at an idle request and no
                       close was taken in the last 160 steps, an idle close
                       is taken within 64 steps.
   ==================  ========================================================

With a threshold of 0, or a hold of 0 in its class, a cell is always eligible,
and an idle close takes whatever cell its context has, as in release 1.0. The carried-deadline rule
therefore applies only where a hold is in force, while the other rules also
judge every run at reset values. The checker writes its first 20 findings to
``hold.log`` and ends the log with a summary line of counts.

.. table:: Hold checker counts

   ========  ================================================================
   Count     Events
   ========  ================================================================
   takes     Idle closes taken from the scanner
   closes    Idle closes carried out
   aged      Closes of a lightly filled cell under a hold above 0, which had
             therefore reached its hold
   dropped   Takes that closed nothing within 256 cycles or before the next
             take
   races     Dropped takes whose context by then had an open cell with
             another deadline (the U3 case)
   shared    Dropped takes whose context by then had an open cell with the
             carried deadline and a fill below the carried one (the
             same-stamp case)
   compared  Takes judged by the earliest-first rule
   watched   Idle requests judged by the answered-request rule
   held      Idle requests while a cell of a destination not held by XOFF
             was kept open by its hold
   settings  Changes of the budget, threshold or a hold after the first cycle
   errors    Findings, including those past the first 20
   ========  ================================================================

The ``hold_check`` key of a scenario bounds these counts, so that a scenario
fails when it never reached the case it was written for.

Range checker
-------------

``tb_range_check`` checks, in every cycle of every RTL run, two internal
values whose ranges the design's logic takes for granted, so that no output
shows a change outside them. It samples on the falling edge of ``core_clk``.

* Close threshold distances. ``hs_packer_ahead`` bins each handover, and each
  queue event that leaves its later counts, by the distance of the cell's
  deadline bucket from its base, modulo 4,096 buckets. Its thermometer code
  counts a distance of up to 32 as ahead of base and any larger one as behind
  it. The checker requires every distance to be at most 32, or at least 2,048
  (behind base by at most half the range), and records the farthest of each
  kind. A deadline is a frame's stamp plus ``cfg_budget``, at most 511 ticks,
  and base trails the bucket of ``now_ts`` only in the first tick of a
  bucket, so 32 is the farthest a handover can lie.
* Guard context. The classifier reads ``guard_ctx`` only while ``port_guard``
  is nonzero. The checker requires ``port_guard`` to be zero until a frame has
  been sent to the packer after the classifier's reset, and ``guard_ctx`` to
  hold the context of the last frame sent whenever ``port_guard`` is nonzero.

Each finding is written to ``range.log`` with its time and core cycle, the
first 20 of them, and also to the simulation log, so that a scenario that the
scoreboard does not judge fails on it too. The log ends with a summary line.

.. table:: Range checker counts

   ===============  ==========================================================
   Count            Events
   ===============  ==========================================================
   ahead            Handovers and queue events at most 32 buckets past base
   farthest_ahead   The largest of their distances, -1 if there was none
   behind           Handovers and queue events behind base
   farthest_behind  The farthest of them behind base, in buckets, -1 if none
   guards           Frames sent to the packer, each of which starts a guard
   errors           Findings, including those past the first 20
   ===============  ==========================================================

The ``range_check`` key of a scenario bounds these counts as ``hold_check``
does. The gate-level build leaves the checker out, like the other probes.

Monitor checks
--------------

The latency and occupancy monitor is judged from what the cells and frames
show, never from the monitor's own state. ``tb_monitor_probe`` follows the
core through hierarchical references into ``dut.main`` and writes
``monitor.log``, sampled on the falling edge of ``core_clk`` like the cell tap.
It reads no tag, epoch, residual or register of the monitor.

.. table:: monitor.log lines

   ===  =================================  ==========================================
   Tag  Fields                             Content
   ===  =================================  ==========================================
   F    time, port, context, length,       A frame taken by the packer (``frm_valid``
        stamp, budget                      and ``frm_ready``), with ``frm_ts`` and
                                           ``cfg_budget``
   D    time, port                         A frame of the port dropped at admission
                                           (``ev_adm_drop``)
   W    time, context, half                One half of a cell written into the buffer
   R    time                               A cell returned to the free list
                                           (``free_valid``)
   T    time, destination, now_ts          A take (``take_valid``, ``take_dest``),
                                           with ``now_ts`` of the commit, two cycles
                                           before
   X    time, vector                       ``xoff_eff`` after a change
   Z    time, level                        ``core_rst`` after a change
   N    count                              F, D, W, R and T lines, written at the end
   ===  =================================  ==========================================

The classifier decides the frames of one port in order, so
``tb/monitor_checks.py`` pairs each port's admissions and drops one for one
with its good frames, checking context and length on every admission, and
each take with the cell of ``cells.log`` in the same place between core
resets. Unpacking the tapped cells of each context gives every cell's first
frame (the one of its first sub-header) and the frames that end in it. A
take's residual is the first frame's stamp plus its budget less ``now_ts`` in
the commit cycle, as a signed 16-bit value, which is the arithmetic of
:doc:`rates` done from the bench's side.

A cell is left out when its destination was held in any cycle from its first
frame's admission to the take. The bench cannot see ``tier2_count``, so it
bounds the second clause of the rule from the enqueues instead. A cell is
surely tier 2 when an enqueue of its context while the destination was held
found it queued, and it may be tier 2 when it was queued at any time while
the destination was held, or for longer than epoch aging allows. A cell
queued behind a surely tier-2 cell is left out, and one behind a cell that
may be tier 2 is on the edge. So is a cell with a hold edge within 4 cycles
of its admission or take, because the tag, the epoch and ``xoff_eff`` are
registered a cycle or two apart. A cell on the edge may go either way, and
the checks below allow both.

Each recorded read of a monitor register falls between two lines of
``bench.log``, and the value must lie between what the takes give from the
start of the last clear to the later line and from the end of that clear to
the earlier line. A CLEAR and a board reset are clears, a core reset is not.
MIN_RESIDUAL[k] must be the least residual of the judged cells of class k,
or ``0x7FFF`` when there are none, LATE_CELLS the number of judged cells with
a residual below 6, and OCCUPANCY_MAX the highest buffer level, counted from
the level at the clear. The level is the number of cells whose first half
was written and that have not been returned, and a core reset sets it to 0.

The check also tests the arithmetic of :doc:`rates` against the pin times.
For every judged cell the time from its first frame's last byte at the RGMII
pins to its last bit at the fabric receiver must lie above ``B - r - 1``
ticks (B the budget and r the residual) and below the bound that the residual
gives, and for every class the
worst latency of the frames that end in judged cells must be below the bound
that the MIN_RESIDUAL read gives. A cell whose destination was held between
its take and its last bit is left out of this, because a link loss just after
the take keeps it in the transmit FIFO until the relink (:doc:`rates`).

The ``monitor`` key of a scenario turns the checks on and adds the reads of
the six registers after the drain. It can bound the counts, so that a
scenario fails when it missed its case.

.. table:: Monitor bounds

   ====================  ==========================================================
   Bound                 Meaning
   ====================  ==========================================================
   judged_at_least       Takes surely judged since the last clear (default 1)
   excluded_at_least     Takes surely left out by the rule
   behind_at_least       Takes left out only for the tier-2 cells ahead of them
   maybe_at_most         Takes on the edge of the rule
   late                  ``min`` and ``max`` of the final LATE_CELLS
   occupancy_at_least    Least final OCCUPANCY_MAX
   ====================  ==========================================================

A read that cannot be judged fails the run, for example after a core reset
that dropped taken cells, or when a judged cell's first frame is not known.

The control script
------------------

``tb_top`` runs a plain list of operations from ``ctrl.txt``, one a line as
four hex numbers (operation and three arguments). It is written by
``tb/stimgen.py`` and is not meant to be edited. The sequence for every scenario is: board reset,
host configuration (ID check, port VLANs, classes, settings, VLAN map and
swap), wait for the fabric receiver to see a running link, start of traffic
(``go``), the timed events of the scenario, drain, and reading of the
counters. The run ends when all PHYs have finished (or were stopped) and no
cell has appeared for the quiet time, or fails when the time limit passes
first.

Writing a scenario
------------------

A scenario is a JSON file in ``tests/cases/``. Times are in microseconds after
``go``. The bench rejects a scenario with a key, nested key or model check that
it does not implement, and names the file and the key, before anything runs.

.. table:: Scenario keys

   =============================  ========================================================
   Key                            Meaning
   =============================  ========================================================
   description                    One line, printed by ``--list``
   ci                             true for the CI set, otherwise a release run
   seed                           Seed of frame contents, lengths and clock offsets
   limit_us                       Time from ``go`` by which traffic must have drained
   quiet_us                       Time without cells that ends the drain (default 30)
   clocks                         ``rx_ppm`` (eight offsets, default random),
                                  ``drift_ppm`` and ``drift_cycles`` (the walk step),
                                  ``fc_ppm``
   vlans                          VLAN to destination, written into the map
   port_vid, pcp_class            Port VLANs and the class of each PCP, default the
                                  register reset values
   settings                       Core settings by name, as numbers or strings such as
                                  ``"0xFFFFFFFF"``: ``reserve``, ``dt_alpha``,
                                  ``backlog_limit``, ``budget``, ``close_margin``,
                                  ``tier2_share``, ``fill_threshold``, ``hold0`` to
                                  ``hold3``, ``hold`` (all four classes) and
                                  ``seq_enable``
   setting_writes                 ``at_us`` and ``settings``, the same names written in
                                  mid-traffic between two marks in ``bench.log``
   ports                          Per port (``"0"`` to ``"7"``) or ``"all"``, a list of
                                  items as below
   xoff                           ``at_us`` and ``vector``, a level held until the next
   fc_stops                       ``at_us`` and ``for_us``
   fc_ppm                         ``at_us`` and ``ppm``, a new fc_clk offset
   fc_corrupt                     ``at_us`` and ``count`` of words sent with a bad CRC
                                  and with their far_lock and XOFF bits inverted
   phy_stops                      ``at_us`` and ``port``
   far_resets                     ``at_us``. The far end drops its lock and clears the
                                  XOFF vector it sends, which stays clear until the next
                                  ``xoff`` event.
   fabric_corrupt                 ``at_us`` and ``slots``. That many slots in a row reach
                                  the fabric receiver with a bad CRC, and it loses lock
                                  after the last one.
   resets                         ``at_us``, ``domain`` (core, tx, fc, rx0 to rx7, pin)
                                  and ``hold_us`` (default 5, and 1 for pin)
   no_admission_drops             true where every good frame must be delivered
   no_admission_drops_after_us    A time in us after ``go``. Every good frame whose last
                                  byte reaches the RGMII pins later must be delivered.
   drop_destinations              The only destinations whose frames may be dropped at
                                  admission
   expect_bad_cells               Cells that must arrive with an inverted CRC (default 0)
   free_cells_at_most             The free count of admission must come down to this
                                  many cells at least once after ``go``
   seq_take_spacing_at_most       Core cycles. Two cells of one numbered destination
                                  must leave the buffer at most this far apart at
                                  least once.
   seq_late_restarts_at_least     Restarts that the receivers must read from a cell
                                  numbered above 0, that is after the first cells of
                                  the restart were lost
   seq_wraps_at_least             Wraps that the far end must receive, each a cell
                                  numbered 65,535 with the restart flag followed by
                                  one numbered 0 without it, in one destination
   cells_per_frame                ``min`` and ``max`` of the cells received per
                                  delivered frame
   hold_check                     Bounds on the hold checker's counts by name, a
                                  number for the least count or ``min`` and ``max``
   link_rate                      ``min`` and ``max`` of the cells on the fabric link
                                  in M cells/s, counted from ``from_us`` after ``go``
                                  (default 0) to the last byte of the last frame at
                                  the RGMII pins
   admission_drops                ``max``, the most frames dropped at admission as the
                                  ports' ADMISSION_DROPS add up, and ``max_share``,
                                  the most as a share of the frames sent
   accesses                       Groups of register accesses, each with ``ops`` and
                                  either ``at_us`` or ``before`` (``configure`` or
                                  ``go``), see below
   final_reads                    Registers read after the drain, each with ``address``,
                                  ``value`` and ``mask``
   model                          ``file`` and ``constant`` name the protocol model and the
                                  design choice behind the scenario, and ``checks`` lists
                                  the properties it must show (below)
   resets ``record``              Addresses read first after the release of that reset,
                                  ahead of the usual read, and recorded in ``bench.log``.
                                  After a board reset they follow the ID poll.
   identification                 ``features``, the FEATURES value of the image, and
                                  ``reads``, the least number of recorded reads of each
                                  of VERSION, BUILD_ID and FEATURES (below)
   board_skew_ns                  Per port (``"0"`` to ``"7"``), how many ns later RXC
                                  reaches the pin than the data, default 0
   cell_counts                    Reads CELLS_SENT and FLUSHED of all 32 destinations
                                  after the drain and checks them (below).
                                  ``flushed_at_least`` is the least number of taken cells
                                  that every tx reset of the scenario must flush.
   lanes                          ``events``, each with ``at_us`` and one action, and
                                  ``stop_within_us``, the bound of the stop check. The
                                  actions are ``link_ctrl`` (a LINK_CTRL write),
                                  ``inject`` (a LANE_INJECT write of INJECT and that
                                  LANE), ``far_check`` and ``far_test`` (the far end's
                                  modes, true or false), ``far_inject`` (an injection on
                                  far-end lane 0 or 1), ``far_lock`` (0 or 1 to force the
                                  reported ``far_lock``, 2 to follow the receiver),
                                  ``read`` (LINK_CTRL, LINK_STATUS, LANE_STATUS, then
                                  LANE_BITS and LANE_ERRORS of both lanes, low words) and
                                  ``clear_lost`` (LANE_STATUS written with ``0x300``).
                                  Marks in ``bench.log`` surround each event.
   expected_routes                ``port``, ``vid``, ``destination`` and ``class``, and
                                  optionally ``pcp``. Every good frame that the port
                                  sends tagged with that VID (and PCP) must be
                                  delivered once, in that destination and class. The
                                  check looks only at where each frame arrived, so it
                                  holds whatever the reference model maps the frame to,
                                  and it fails when the port sent no such frame.
   monitor                        Reads the monitor's registers after the drain and
                                  judges them and every recorded read of them, with the
                                  bounds of the monitor checks (above)
   =============================  ========================================================

Every recorded read of VERSION, BUILD_ID or FEATURES must return status OK
and the value of the checkout that the bench was built from. The scoreboard
takes VERSION from ``flow/release.txt`` and computes BUILD_ID itself, as the
first four bytes of the SHA-256 of the files that :doc:`interface` lists,
joined in that order. It does not call the flow's generator, so the two are
checked against each other. A scenario that records these reads without an
``identification`` entry fails.

``cell_counts`` matches the cells of ``cells.log`` with those that the fabric
receiver logged, good, bad or dropped at an unlocked far end, so every taken
cell is either on the wire or lost. A lost cell must have left the buffer
within the flush window of a tx reset. Without a CLEAR, CELLS_SENT[d] must
equal the cells of destination d in ``cells.log``, CELLS_SENT[d] less
FLUSHED[d] the cells of d on the wire, and the sum of CELLS_SENT must equal
DEQUEUED. After a CLEAR, CELLS_SENT[d] must lie between the cells offered
after the end of the CLEAR and those offered from its start, FLUSHED[d]
between the flushes of tx resets that began after the CLEAR and those that
ended after its start, and DEQUEUED and the sum of CELLS_SENT within the sum
of those bounds. A core or board reset drops cells that no counter records,
so a scenario with one of them and ``cell_counts`` fails.

A port item is either one frame, with ``length``, ``vid`` (absent for an
untagged frame), ``pcp``, ``error`` (``fcs``, ``runt``, ``oversize`` or
``rx_er``), ``gap`` in byte times and ``repeat``, or a generator with
``count``, ``length`` (a range, or a list with ``"pick": true``), ``vids``,
``pcps``, ``rate`` (share of line rate) and ``errors`` (share of each kind).
With ``"sequence": true`` the generator walks every VLAN and PCP pair in turn
instead of drawing them. With ``"gap_walk": N`` the gap after the generator's
i-th frame is i modulo N byte times longer than its rate gives, so a periodic
stream meets the core's own periodic logic, such as the flush scanner's sweep,
at every phase instead of one. With ``"start_us": T`` the generator's first
preamble starts T us after ``go``, which leaves room for an XOFF or a burst of
other frames ahead of it. A start before the end of the port's earlier frames
fails the scenario.
For example, this sends 20 random frames on every port at half rate, with
some FCS errors, to two VLANs::

   "ports": {"all": [{"count": 20, "length": [64, 1522], "vids": [100, 101],
                      "rate": 0.5, "errors": {"fcs": 0.1}}]}

With ``"turns": true`` the generators of all ports share one walk, in the
order of ``sequence``. Their frames are put in the order in which their
preambles start, worked out from the gaps, the lengths and each port's clock
offset, and each frame takes the next pair. ``full_65_128ctx_turns`` walks
VLANs 100 to 131 and PCPs 6, 4, 2 and 0, which the default PCP_CLASS maps to
classes 0 to 3, so the n-th frame to start on any port goes to context n
modulo 128 and every context gets a frame every 128 frame times (10.9 us for
65-byte frames). The
order leaves out each port's phase at ``go`` and its drift, which with the
default drift move a start by less than 25 ns in the first millisecond, so
frames that start that close together may trade turns.

Register accesses
~~~~~~~~~~~~~~~~~

A group of ``accesses`` runs its ``ops`` in order, starting at ``at_us`` or
just before configuration or ``go``. A group before configuration starts
with the ID poll that follows the board reset, so it reads the reset values.
Addresses and values are numbers or strings such as ``"0x1008"``.

.. table:: Access operations

   ======================================  =================================================
   Operation                               Effect
   ======================================  =================================================
   ``write``, ``data``                     QSPI WRITE
   ``read``, ``value``, ``mask``,          QSPI READ. The status byte must be the one named
   ``status``, ``nonzero``                 (``ok`` by default, ``timeout``, ``in_reset`` or
                                           ``refused``) and the data under ``mask`` must
                                           equal ``value`` (default 0), or with
                                           ``"nonzero": true`` must not be zero.
   ``poll``, ``value``, ``mask``           READ until the data matches, at most 200 times
   ``wait_us``                             Wait
   ``bad_command``, ``address``, ``data``  A frame with this command byte, followed by the
                                           clocks of a WRITE of ``data`` to ``address``
   ``cut_write``, ``data``, ``clocks``     A WRITE that ends after ``clocks`` (1 to 19)
   ``deposit``, ``value``                  Writes the 64-bit ``value`` into the counter whose
                                           low word is at the address, from the bench (below)
   ``map``                                 Writes VLAN to destination entries into the shadow
                                           copy, ``null`` for an invalid entry
   ``swap``                                Writes SWAP. The scoreboard routes frames by the
                                           new map from here on.
   ``clear``                               Writes CLEAR and polls CLEAR_BUSY until it is low
   ``mark``                                A mark in ``bench.log``, for example ``"reset core
                                           start"`` around soft resets that the group makes
                                           itself
   ``record``                              QSPI READ whose data and status go to
                                           ``bench.log``, judged by the scoreboard
   ``tap_check``                           READ TAP[n] of the port named until BUSY is clear,
                                           and PRESENT must equal the tap of all five delay
                                           cell models of the port
   ``tap_scan``, ``settle_us``,            The window scan of the port named (Capture
   ``dwell_us``                            timing, above), then CLEAR. The port needs one
                                           frame item with a ``repeat``, so that the
                                           partner's rate is known.
   ======================================  =================================================

A deposit writes the counter where the design keeps it. A core counter is a
word of the counter RAM in ``hs_host_counters``, and the bench writes it on a
falling edge of ``core_clk`` in which no stage of the read-modify-write
pipeline holds that word, because a visit in flight would write the old value
back. A tx counter is the pair of registers in its ``hs_link_counter``. Counting
goes on from the deposited value, so a deposit just below a carry makes the
upper half change a few microseconds later under traffic. ``registers`` uses
this to read a captured upper half that is not zero and differs from the live
one, which no CI run could reach by counting.

A soft reset writes the domain's SOFT_RESET bit, reads a register of the
domain and expects IN_RESET, waits ``hold_us``, clears the bit and at once
reads a register whose value is known. The QSPI frame timing puts that read
about 2.5 us after the write that releases the reset, which is the earliest
access the host can make. An access in the very first cycle after the release
cannot be made from the pins. A board reset is followed by a full
reconfiguration.

Running
-------

``python3 tb/run.py <scenario>...`` builds the bench once into
``build/tb/obj`` and runs each scenario in ``build/tb/<scenario>/``.
``--ci`` runs every scenario marked for CI, ``--release`` every other
top-level scenario and ``--list`` lists them. ``--jobs N`` runs N scenarios
at a time, ``--coverage`` builds with line coverage into ``build/tb/obj_cov``
and leaves a ``coverage.dat`` in each scenario folder, and ``--icarus`` runs
under Icarus instead. ``--build DIR`` puts the builds and the scenario
folders in ``DIR`` instead of ``build/tb``, so runs in one checkout stay
apart. Each scenario prints one line with PASS or FAIL and its figures, and
the script exits non-zero when any scenario fails or a tool or file is
missing. The file list of the build is
kept in ``sources()`` in ``tb/run.py``.

``--features`` runs every top-level scenario with FILL_THRESHOLD 64, every
HOLD at 511 ticks and SEQ_ENABLE all ones, set over the scenario's own
``settings``, and puts the runs in ``build/tb-features`` unless ``--build``
names another folder. A threshold of 64 makes every partial cell lightly
filled, and a hold of 511 ticks is longer than the deadline close allows
(165 - 24 = 141 ticks at the default budget and close margin), so no idle
close is made and every cell closes full or at its deadline. This is the
field upgrade at its limit, with numbering on every cell. ``make tb-release``
runs the release set once at reset values and once with ``--features``.

Four scenarios need no top level. ``bench_lanes`` runs ``tb_lane_pieces``
(above). ``bench_models`` runs ``tb_pieces``, in which
the PHY model feeds the decoder, lanes made by ``hsmodel.link`` feed the
fabric receiver, and the flow-control words are checked with
``hsmodel.link.fc_word_check``. ``bench_qspi`` runs ``tb_qspi_check``, which
writes and reads through the design's QSPI slave and expects the responder's
data and an IN_RESET status for block 2. ``bench_scoreboard`` runs the
scoreboard on a consistent set of logs made with the model and on a copy with
one cell byte changed, and passes only if the first passes and the second
fails. It also checks ``expected_routes`` on the consistent logs, where the
true route of port 0's VLAN 100 must pass, and a wrong destination and a VLAN
that the port never sent must fail. The bounds of ``link_rate`` and
``admission_drops`` are tried there too. On the consistent logs, which carry
1.40 M cells/s from ``go`` and no drop, a bound that holds must pass. A rate
bound of 1,000 M cells/s, a copy whose ADMISSION_DROPS of port 0 reads 1
against a ``max`` of 0 or a ``max_share`` of 5 %, and an unknown key in
either entry must fail.

Repeatable runs
---------------

Verilator starts every variable without a reset value at a random value
drawn from the scenario's seed (``+verilator+rand+reset+2`` and
``+verilator+seed+<seed>``, passed by ``tb/run.py``), so a top-level scenario
gives the same logs on every run, and another seed tries other starting
values. A failure that comes and goes with the seed therefore points at logic
that depends on how it starts. The seed must be a positive integer, because Verilator picks a seed of
its own for 0. With ``"repeat": true`` the scenario is run a second time from
the same stimulus files in ``repeat/``, and the run fails unless every log
but ``sim.log``, which holds wall-clock figures, is equal byte for byte.
``first_cycle`` does this in CI. The benches without a top level start from
zeros, and Icarus starts from unknown values.

What is checked
---------------

The scoreboard fails the run on any of the following.

.. table:: Checks

   ==============================  ============================================
   Check                           Rule
   ==============================  ============================================
   Bench finished                  ``DONE`` in ``bench.log``, no bench errors,
                                   no ``$error`` or assertion message from the
                                   design in the simulation log
   Register accesses               Status OK and the expected data, IN_RESET
                                   while a domain is held, and every ``read``
                                   of the scenario
   Slots                           Every slot after lock has a good marker and
                                   CRC. Bad slots are only tolerated around a
                                   tx or board reset, inverted-CRC cells only
                                   where the scenario expects them. Every slot
                                   that ``fabric_corrupt`` asks for is
                                   corrupted.
   Cells                           Header type and bits 22:17 zero, and
                                   ``hsmodel.cell.unpack_cell`` accepts every
                                   cell
   Inverted-CRC cells              Each one is a sent cell with bits 0 and 1
                                   of byte 7 or byte 39 flipped, which is the
                                   two-bit injection in word 0 or 4. Its
                                   frames count as lost at the far end.
                                   ECC_UNCORRECTED and BAD_CRC_CELLS equal
                                   their number.
   Map swaps                       Near a ``swap`` a frame may go by either
                                   copy, and no frame that went by the old
                                   copy ends more than 2 us after one that
                                   went by the new
   Frames                          Each good, mapped frame comes back byte-exact
                                   (FCS included), in its own context, at most
                                   once, and in order per port and context
   Bad frames                      Never delivered, and counted in their port's
                                   FCS, runt, oversize, code-error or unmapped
                                   counter
   Reopened port                   A frame on the wire when its port leaves
                                   reset (more than 16 ns from either end) is
                                   one code error, and neither it nor its
                                   tail is delivered
   Loss                            Every missing good frame is an admission drop
                                   and the port's ADMISSION_DROPS counter equals
                                   their number. LOST_NO_SPACE stays zero. No
                                   drop after ``no_admission_drops_after_us``.
                                   Frames in cells that the far end dropped are
                                   reported as lost at the far end instead.
   Far end                         No cell reaches an unlocked far end later than
                                   80 ns after the end of the first good word
                                   that reports the loss, and none before the
                                   first lock
   Cell stream                     Per context, the cells with header bits
                                   22:0 cleared equal ``hsmodel.packer.pack``
                                   of the recovered frame order and close
                                   points
   Latency                         At most 15 us, except for frames whose
                                   destination was held in that time
   Link loss                       After an fc_clk stop or wrong frequency, no
                                   cell starts 1 us or more after the event
   Cell counts                     DEQUEUED and CELL_SLOTS equal the cells seen,
                                   and the three close counters add up to
                                   ENQUEUED (runs without resets). After a
                                   CLEAR, DEQUEUED lies between the cells that
                                   started after it and those from its start,
                                   and the close sum is not checked.
   Free count                      At or below ``free_cells_at_most`` once
   Slot probe                      ``slots.log`` ends with its summary, and the
                                   probe saw no write into a closed slot and
                                   no order error
   Stamps                          Every cell in ``cells.log`` carries in bits
                                   22:0 what ``hsmodel.seq.Stamper`` gives for
                                   the logged core resets and SEQ_ENABLE
                                   values. The number rises by one per cell of
                                   its destination, the restart flag is set on
                                   exactly the cells numbered 0 to 65,535
                                   after each restart, and a destination whose
                                   bit is clear gets bits 22:0 zero. Every
                                   cell has four words, and none leaves while
                                   SEQ_ENABLE is unknown.
   Gaps                            The good cells of each destination arrive in
                                   the order in which they left the buffer. A
                                   cell that never arrived was sent with a bad
                                   CRC, reached an unlocked far end or left in
                                   the flush window of a reset. The gap that
                                   ``hsmodel.seq.Receiver`` counts before a
                                   cell equals the numbered cells missing
                                   there.
   Restart reading                 Each destination's receiver reads a restart
                                   at exactly the first cell it gets after
                                   each core or board reset and each
                                   SEQ_ENABLE bit set, and nowhere else
   Take spacing                    Met at least once, where the scenario gives
                                   ``seq_take_spacing_at_most``
   Late restarts                   At least ``seq_late_restarts_at_least``
                                   restarts read from cells numbered above 0
   Wraps                           At least ``seq_wraps_at_least`` wraps among
                                   the good cells received, counted per
                                   destination in arrival order
   Cells per frame                 Cells received per delivered frame within
                                   ``cells_per_frame``, and at least one frame
                                   delivered
   Hold checker                    ``hold.log`` ends with its summary and lists
                                   no finding, and every count lies within
                                   ``hold_check``
   Range checker                   ``range.log`` ends with its summary and lists
                                   no finding, and every count lies within
                                   ``range_check``
   Link rate                       Cells on the fabric link within
                                   ``link_rate``, over at least 10 us
   Admission drops                 The sum of ADMISSION_DROPS within
                                   ``admission_drops``
   Lane modes                      The lane checks above, where the scenario
                                   has ``lanes``
   Unknown values                  No X or Z on the fabric outputs,
                                   ``host_irq_n`` or driven QSPI data after the
                                   board reset (Icarus only)
   ==============================  ============================================

A close point is a cell with three or more free bytes after its last
segment, because the packing rule only leaves that much room when a close
event ended the cell. The frame events and close points of a context are fed
to the model in the order they were seen, and the model's cells must match
the received ones byte for byte.

Around a reset some loss is allowed. A frame whose last byte reached the pins
from 30 us before a core, tx or board reset until 2 us after it may be lost,
and so may a frame of a reset receive port within 20 us of that reset. Such
losses are reported as reset losses. The counters then only have to lie
between the count of frames outside these windows and the count of all
frames. After a truncating reset the model comparison of a context restarts
at the first cell that opens with the start of a frame. A tx reset drops
nothing but the taken cells of the transmit FIFO, so with the cell tap it
truncates only the contexts that lost such a cell. A frame of any other
context is reassembled across it, which matters when its last cell stays
open in the packer while the link is down.

Counters are read once at the end, low words only. No run counts past
2\ :sup:`32` and every QSPI read costs 5 us of simulated time. A CLEAR
works like a board reset for the frame counters. Frames that end before
2 us ahead of its write are not counted, and those up to the end of its
sweep may or may not be.

Frames near a map swap are routed by the old or the new copy. A frame whose
last byte comes 5 us or less before the SWAP write starts, or before the write
has ended, may go by either, and the scoreboard takes the context it arrived
in. A VLAN that is mapped in one copy and unmapped in the other cannot be
judged there, and the run fails if a frame of it falls in that window.

The sequence checks allow 2 us after each SEQ_ENABLE change, because a cell
is stamped some cycles before it leaves the buffer. A cell in that time may
carry the stamp of either value, and once one carries the new value, the new
value stays. The flush window of a reset runs from 5 us before the start of a
core, tx or board reset until 2 us after its end. Each kind of sequence
failure is reported for its first 10 cells and then as a count. The result
line gives the cells that left the buffer, the numbered cells received, the
cells counted lost, the restarts read against those expected, and the
closest two cells of one numbered destination in core cycles.

Latency
-------

Latency is measured from the falling RXC edge that carries the last nibble of
a frame at the PHY pins to the middle of the last bit of the slot that holds
the frame's last segment at the fabric pins. The second point is up to seven
cycles of the slot (47 ns) later than the frame's own last byte, so the
figure errs on the safe side.

A destination counts as held from the first flow-control word that sets its
XOFF bit until 1 us after the word that clears it. Every destination counts
as held while the link is down: from an fc_clk stop or a wrong frequency until
30 us after the clock returns, for 5 us after a corrupted word, and from the
start of a core, tx, fc or board reset until 30 us after it ends, and while
the fabric receiver sees training slots, as when LINK_CTRL forces the link to
train. A frame is exempt when this hold overlaps the 15 us after its last
byte.

Far-end losses
~~~~~~~~~~~~~~

A cell that is on the wire when the far end loses lock, or that starts while
the word reporting the loss is on its way, is dropped by the far end and the
design cannot avoid it. We allow such cells until 80 ns after the end of the
first good word with ``far_lock`` clear, which is the budget of the link page
for a lost word lock and covers the same path from the pins to the last cell
start. While no good word has reported the loss (for example because
``fc_clk`` stopped), every cell is allowed, and the stop is bounded by the
link-loss check instead. The frames in dropped cells, and in cells that a
scenario corrupted, are counted as lost at the far end. They are still
compared with the packing model, because the design sent them. From a forced
loss until 30 us after the far end locks again, every destination counts as
held for the latency check.

Model checks
------------

The ``checks`` of a scenario's ``model`` entry come from the protocol models.
Each is measured from the logs, printed with its figure after the PASS or FAIL
line, and fails the run when it does not hold or when the scenario never gave
it anything to measure.

.. table:: Model checks

   ==================================  ==============================================
   Check                               Measurement
   ==================================  ==============================================
   no_cell_to_unlocked_far_end         At least one forced far-end loss happens. The
                                       cells that reach the unlocked far end are
                                       counted and must meet the far-end rule above.
   stop_within_us T                    For every far-end loss, fc_clk stop and wrong
                                       fc_clk, the link must return to training, and
                                       no cell may start ``T`` or more after the
                                       event. The event is the far end's loss of
                                       lock or the clock change at the fc pins.
   relink_fresh_words                  After a clock return, training is left only
                                       after the fourth fresh good word and a fresh
                                       good word with ``far_lock`` set. A word is
                                       fresh when it ends 400 ns or more after the
                                       clock returns at the pins. After a far-end
                                       loss, training is
                                       left only after a good word with ``far_lock``
                                       set that started after the far end locked
                                       again.
   xoff_skid_cells N                   For every destination that is held, at most
                                       ``N`` of its cells start between the end of
                                       the first good word that carries its XOFF
                                       and the end of the first good word that
                                       clears it. The destination must have started
                                       a cell in the 2 us before, or the skid was
                                       not exercised.
   cells_match_model                   The cell stream check compared at least one
                                       cell and at least one early close, and no
                                       context differed.
   slot_not_written_before_drain_read  The slot probe saw at least one close and one
                                       drain read, as many half 1 reads as closes
                                       (runs without resets), at least one quick
                                       reuse, at least as many waits as the
                                       check's argument (1 or more) and no
                                       violation
   ==================================  ==============================================

The 400 ns of ``relink_fresh_words`` is the earliest time at which the
``fc_clk`` monitor can take the clock back: a first window that still counts
28 edges (186.7 ns) and a whole second window (213.3 ns). A word that ends
sooner can only be known to the receiver from before the loss.

The mode log of the fabric receiver gives the training and relink times. A
check that needs it fails when the receiver had no slot phase at the event.

Scenarios
---------

.. table:: CI scenarios

   ======================  ==========================================================
   Name                    Content
   ======================  ==========================================================
   bench_models            Bench models against each other and ``hsmodel.link``
   bench_qspi              QSPI host model against the design's QSPI slave
   bench_scoreboard        Scoreboard against clean logs and logs with a planted
                           error, slot write or sequence fault, its
                           ``expected_routes`` check with a true and two false
                           routes, and its ``link_rate`` and ``admission_drops``
                           bounds met and missed
   bench_lanes             Lane pattern and lane checker of the bench against
                           ``hsmodel.prbs``
   smoke                   Eight ports, 64 to 1,522 bytes, every error kind, drifting
                           clocks, one XOFF stall
   smoke_short             The first frames of smoke, for the four-state run
   r8_frames               113, 114, 115 and 65-byte frames into empty and partly
                           filled contexts (R8)
   reset_core              Core reset in mid-traffic (R6)
   reset_tx                Transmit reset in mid-traffic (R6)
   reset_fc                Flow-control reset in mid-traffic (R6)
   reset_rx3               Reset of receive port 3 in mid-traffic (R6)
   reset_pin               Board reset in mid-traffic
   l6_reopen_core          Core reset ending while port 2 is inside a 1,518-byte
                           frame, the tail one code error (L6)
   l6_reopen_port          Port 5's own reset ending inside a 1,518-byte frame
                           (L6)
   reset_host              Host reset while the core and tx soft resets are held,
                           then the next QSPI frame and the first core and tx
                           accesses (R6)
   first_cycle             Tx and fc resets, each met on the first edge of its clock
                           after the release (R6)
   first_cycle_bridge      Both register bridges and the host port in the first
                           cycles after a reset (R6)
   first_cycle_rx3         A frame on the first RXC edge after port 3 leaves reset
                           (R6)
   registers               Reset values, fields, w1c bits, refused addresses, a bad
                           command byte, a cut WRITE, counter capture and CLEAR
                           under traffic
   map_swap                Map writes, two swaps with their background copy and
                           refused writes during traffic
   ecc_inject              Two one-bit and two two-bit ECC injections under traffic
   admission_edge          28 destinations held until the free count is down to a
                           few cells, while short frames to the other four race
                           idle and deadline closes (R5)
   sync_tails              Eight ports end 64-byte frames together into 128 fresh
                           contexts
   xoff_hold               One destination held while the others run, no drop for
                           the others
   fc_clk_stop             fc_clk stopped for 20 us (R7)
   fc_clk_wrong            fc_clk 30% slow for 20 us (R7)
   dead_phy                Port 5 loses its clock, the others keep running, and
                           PORT_STATUS and INT_STATUS show the dead port
   phy_absent              Port 5's clock never runs, the other seven at line rate
   seq_all_xoff            Numbering for every destination, six destinations in
                           every class, two held by XOFF and released apart, so one
                           destination's cells leave from both tiers
   seq_mixed_enable        Destinations 3 and 20 numbered and 12 and 27 not, then
                           12 enabled and 20 disabled, then 20 enabled again (U2)
   seq_restart_loss_ecc    Core reset, and the first cell of destination 0 after it
                           sent with a bad CRC through a two-bit ECC injection (U1)
   seq_restart_loss_tx     Core reset with the link held in training, then a tx
                           reset that flushes the first cells after it (U1)
   seq_burst_after_idle    A held backlog of destination 9 released after an idle
                           spell, two takes at most 4 core cycles apart (U6)
   seq_relink_gap          Far-end loss on two corrupted slots and a 20 us fc_clk
                           stop with numbering on, every gap equal to the loss
   seq_resets              Core, tx, fc, rx3, board and host resets with numbering
                           and a hold of 60 ticks, settings kept by all but the
                           board reset
   seq_first_cycle         first_cycle with numbering and a hold of 60 ticks
   hold_light_zero         Light load, threshold 64 and no hold, at least 1.33
                           cells per frame
   hold_light_middle       The same with a hold of 60 ticks, at most 1.33 cells
                           per frame
   hold_light_max          The same with a hold of 511 ticks, no idle close and at
                           most 1.30 cells per frame
   hold_candidate_race     Hold 60 ticks, threshold 32, frames that fill the judged
                           cell before its idle close, at least 5 races (U3)
   hold_settings_write     Threshold and hold writes in mid-traffic (U4)
   hold_budget_write       Budget writes in mid-traffic with and without a hold,
                           and a drop to 40 ticks under held light cells at hold
                           0 (U5)
   hold_shared_stamp       Pairs of ports end frames together into one context,
                           threshold 48 and holds of 60 ticks, each pair at its
                           own fixed period, at least one same-stamp idle close
                           that does nothing (U3)
   hold_shared_stamp_walk  The same with the pair ends walked over the sweep by
                           ``gap_walk`` 48 (U3)
   tap_committed_capture   Every port at its committed tap with the capture timing
                           models: TAP[n] reset values, PRESENT against the delay
                           cells, a host reset with TAP[4] as its first access, and
                           every frame received clean (V3)
   tap_written_resets      Port 4 with RXC 1.5 ns late and TAP[4] written to 62,
                           then core, port and host resets, one host reset while the
                           controller steps, with no loss after each and PRESENT
                           equal to the delay cells (V1)
   registers_upgrade       Reset values and fields of FILL_THRESHOLD, HOLD[k] and
                           SEQ_ENABLE, writes that must not reach a neighbour,
                           values kept over a core reset
   lane_test_stop          LANE_TEST under traffic, an injection on each of the 17
                           lanes and one on LANE 20, then the relink
   lane_check_inject       LANE_CHECK with the far end's pattern under traffic,
                           three far-end injections, a lane test left under
                           LANE_CHECK, the return of words
   lane_resets             Reset values and fields of the lane registers, and every
                           lane register read first after a tx and an fc reset
   murphi_link_*           The four link counterexamples of the protocol models
   murphi_packer_*         The two packer counterexamples of the protocol models
   priority_tag_port_vid   Priority-tagged frames (VID 0) on ports 2 and 6, whose
                           PORT_VID is 105 and 107, with map entry 0 valid to
                           destination 31, must reach destinations 5 and 7
   rx_reset_flush          Port 3 reset with seven 64-byte frames waiting behind
                           seven 1,522-byte frames of one context: at most three
                           forwarded, the others in FLUSHED
   fc_slip_1               A one-cycle slip of the flow-control word phase,
                           LINK_DOWN_EVENTS +1, FC_BAD_WORDS +3 and
                           WORD_LOCK_LOSSES +1
   budget_max              BUDGET at 511 ticks, its largest, at a quarter of line
                           rate, so that handovers reach the last bucket of the
                           close thresholds' window: the range checker must see
                           one 32 buckets past base
   ======================  ==========================================================

.. table:: Release scenarios, run outside CI

   ==================================  ========================================================
   Name                                Content
   ==================================  ========================================================
   full_1522_one_context               Eight ports of 1,522-byte frames into one context (R2)
   full_64_64ctx                       64-byte frames over 64 contexts at line rate (R1)
   full_64_128ctx                      64-byte frames over 128 contexts at line rate (R1)
   full_65_64ctx                       65-byte frames over 64 contexts at line rate (R1)
   full_65_128ctx                      65-byte frames over 128 contexts at line rate (R1)
   full_117_128ctx                     117-byte frames over 128 contexts, outside the
                                       envelope (R1)
   full_64_one_context                 Eight ports of 64-byte frames into one context for
                                       60 us, no admission drop
   full_65_one_context                 The same with 65-byte frames
   full_65_128ctx_turns                65-byte frames at line rate, each next frame to start
                                       on any port into the next of 128 contexts, for 120 us
   full_64_128ctx_turns                The same with 64-byte frames, for 150 us
   full_65_128ctx_phase                full_65_128ctx_turns with other phases of the port
                                       clocks (seed 38)
   full_65_128ctx_phase_2              The same at seed 39, where port 7 starts the walk
   full_65_128ctx_phase_3              The same at seed 58, where port 2 starts it
   full_117_128ctx_turns               117-byte frames in the same turns, 12,000 frames. The
                                       overload is dropped at admission, at most 1,905
                                       frames, and the link carries at least 18.39 M cells/s
                                       from 20 us after ``go``
   full_65_128ctx_turns_held           full_65_128ctx_turns with destination 0 held by XOFF
                                       from 3 us before the traffic until 20 us after it.
                                       No frame of another destination may be dropped
   full_65_128ctx_turns_held_2 to _4   The same with destination 17 at seed 33, 9 at seed 39
                                       and 26 at seed 58
   full_65_128ctx_turns_held_5 to _8   The same at seed 38 with destination 13 held, 13 with
                                       the walk starting at VLAN 113, 0 at seed 58 and 1 at
                                       seed 38
   full_65_128ctx_turns_held_late      full_65_128ctx_turns_held with destination 18 held from
                                       40 us after the traffic starts until 20 us after it
                                       ends, at seed 44. The XOFF comes just after the
                                       destination's cells of the fourth round are queued
   full_65_128ctx_turns_held_flap      full_65_128ctx_turns_held with destination 30 held for
                                       2.125 us and released for 1.5 us, 34 times from the
                                       start of the traffic, at seed 46. The period is a third
                                       of the 10.88 us round, so every third XOFF meets the
                                       destination's cells of the round in the queue. Its
                                       frames may be dropped
   full_65_128ctx_turns_held_two       full_65_128ctx_turns_held with destinations 6 and 22
                                       held, at seed 52
   full_65_128ctx_turns_backlog        24 tagged 1,518-byte frames for destination 0 queued
                                       while it is held, XON 15 us after the last of them,
                                       and the traffic of full_65_128ctx_turns from 3 us
                                       after the XON. Frames of destination 0 may be dropped
                                       while its tier-2 cells remain, no others
   full_65_128ctx_turns_backlog_2, _3  The same with destination 17 at seed 33 and 9 at
                                       seed 39
   full_65_128ctx_turns_held_peaks     full_65_128ctx_turns for 240 us (2,824 frames, seed
                                       38). From 69 and from 138 us into the traffic, where
                                       the queue peaks, every destination but 22, 25, 26 and
                                       28 is held for 0.5 us four times 1.5 us apart, while
                                       the held ones have cells queued. Only frames of the
                                       held destinations may be dropped
   full_65_128ctx_turns_held_peaks_2   The same with 3, 9, 17 and 30 never held at seed 39
   to _6                               and the walk from VLAN 113, 0, 11, 20 and 31 at seed
                                       58 from VLAN 107, 5, 14, 22 and 27 at seed 44 from
                                       VLAN 124, and 22, 25, 26 and 28 at seed 42 from VLAN
                                       124 and from VLAN 100
   full_65_128ctx_turns_held_peaks\_   The same with 3, 9, 17 and 30 never held at seed 42
   idle                                from VLAN 113. A known miss at reset values (the hold
                                       checker, README known issues)
   full_65_128ctx_turns_flap_8         full_65_128ctx_turns_held_flap with destinations 0 to
                                       7 held, at seed 38. Only their frames may be dropped
   full_64_xoff_backlog_flap           Destination 0 held from go, 24 tagged 1,518-byte
                                       frames for it from 3 us (about 630 tier-2 cells), and
                                       65 us after the last ends, 64-byte frames with PCP 7
                                       at line rate for 60 us, each port to one destination
                                       of its own. From 10 us into them XOFF of destination
                                       0 is cleared for 1 us and set for 1 us, 20 times, and
                                       then cleared. No frame may be dropped
   full_64_xoff_backlog_flap_2, _3     The same with destination 17 held at seed 46 and 9
                                       at seed 52, and other destinations for the ports
   xoff_beyond_fill                    Destination 0 held for 5 ms, the others at line rate
                                       (R3)
   r4_long_then_short                  Eight 1,522-byte frames into one context, then 64-byte
                                       frames elsewhere (R4 case A)
   r4_backlog_release                  A held backlog released at XON among fresh frames
                                       (R4 case B)
   fc_clk_stop_1ms                     fc_clk stopped for 1 ms (R7)
   seq_wrap                            One numbered destination at full rate past the wrap
                                       of its number, 67,520 cells (U1)
   xon_release_1518                    Destination 0 held to its limit, then released among
                                       1,518-byte frames at line rate (D1)
   full_mixed                          Random lengths and contexts at line rate for 10 ms (D3)
   recovery_half_burst                 Half the largest accepted burst, then in-envelope
                                       64-byte frames, no drop after the recovery time
   tap_scan_inside                     Port 0 with RXC 0.8 ns late, committed tap below the
                                       window: frames lost until the scan, which centres the tap
                                       at 82 in the run of 54 to 110 (V2)
   tap_scan_cut_off                    Port 3 with RXC 1.5 ns early, committed tap above the
                                       window of -10 to 45: frames lost until the scan, which
                                       places the tap 28 below the visible edge, at 17 (V2)
   tap_survives_resets                 Port 4 with RXC 1.5 ns late, scanned to tap 62, then core,
                                       port and host resets, one host reset while the controller
                                       steps, with no loss after each and PRESENT equal to the
                                       delay cells (V1)
   phy_absent_short                    phy_absent cut to two frames a port, for the four-state
                                       run
   smoke_features                      smoke with numbering for every destination and the
                                       largest hold, for the gate-level run
   smoke_short_features                smoke_short with the same settings, for the four-state
                                       run
   pin_reset_training                  Five board resets of 0.2 to 3 us under line-rate
                                       traffic to eight numbered destinations, training only
                                       from the return of the lanes until the far end locks
   fc_slip_2, fc_slip_15               fc_slip_1 with slips of 2 and 15 cycles
   ==================================  ========================================================

``make tb-release`` runs every release scenario a second time with
``--features``, so the full-rate runs must also keep the latency bound with
numbering on every cell and the largest hold.

Gate-level runs
---------------

``tb/gate.py`` runs a scenario, ``smoke`` unless told otherwise, on the
synthesized netlist instead of the RTL. It takes the JSON netlist that
``make synth`` writes, turns it into Verilog with Yosys (``read_json``,
``write_verilog -noattr``) and builds ``tb_top`` around it under Verilator
with ``GATE_LEVEL`` defined. The scenario then runs and is checked by the same
scoreboard as an RTL run, and the script prints one result line in the form
that ``tb/run.py`` uses.

The cells are simulated with the ECP5 models that ship with Yosys
(``ecp5/cells_sim.v``, and ``simcells.v`` for the tristate buffers of the QSPI
and interrupt pins), the PLL, I/O and clock cells with ``sim/primitives``, and
the block RAMs with ``sim/gate/dp16kd.v``. The Yosys library declares DP16KD
only as an empty blackbox, so the script drops that declaration from its own
copy of ``cells_sim.v`` in the build folder. No other primitive is defined in
more than one of these files.

The netlist is flat, so the bench parts that look into the design through
hierarchical references are left out under ``GATE_LEVEL``. These are the slot
probe, the reset probe, the cell tap, the hold checker, the monitor probe
and the least-free-count log, and a counter deposit fails the run there. The
scoreboard is called with ``gate_level`` set. It
then reports the slot probe as not run and fails a scenario whose model checks
need it, and the script refuses a scenario that needs the reset probe. The
RTL's own simulation-only checks (inside ``ifndef SYNTHESIS``) are not in the
netlist either.

Without the cell tap the sequence check works from the received cells alone,
with SEQ_ENABLE taken from the scenario's ``settings``, so a scenario with a
reset or a setting write fails there. A destination whose bit is clear must
get bits 22:0 zero, each numbered destination's receiver must read a restart
at its first cell and nowhere else, and the cells it counts lost must equal
its dropped and bad cells. The hold check is reported as not run, and a
scenario with ``hold_check`` fails. ``make gate`` runs ``smoke`` and then
``smoke_features``, which has no reset and no setting write.

.. table:: tb/gate.py options

   ===================  =====================================================
   Option               Meaning
   ===================  =====================================================
   --netlist FILE       JSON netlist from ``make synth`` (required)
   --scenario NAME      scenario from ``tests/cases``, default ``smoke``
   --plant [PREFIX]     invert the INIT of one LUT4, the first by name that
                        starts with PREFIX (default
                        ``main.tx_link.fifo.crc_mem``), to show that the run
                        then fails
   --timeout S          seconds allowed for the simulation, default 14,400
   --build DIR          folder for the build and the run, default
                        ``build/gate``, with ``clean/`` and ``plant/`` below it
   ===================  =====================================================

The Verilator build is reused when a hash of its input files and flags is
unchanged. Verilator splits the generated functions (``--output-split-cfuncs
2000``), because the flat netlist otherwise gives single C++ functions of
more than a megabyte, and the compiler had not finished one of them after
40 minutes at ``-O2``.

Limits
------

The slot check needs a wait because quick reuse alone does not load the
drain. Long frames into one context reuse a slot 2 cycles after its half 1
read even with the drain idle, and then a packer without the slot stall
behaves exactly like a correct one. A beat waits only when the drain still
holds the slot it needs. The drain starts a cell every second cycle and a
context closes one at most every third beat, so this takes one of two things:
another cell entering the drain queue in the cycle before the long context's
close, followed by three beats of the long context in a row, or closes that
bunch up until the drain falls behind. The first depends on the exact cycle,
so a scenario that relies on it reaches the case at some phases of the
traffic and not at others.

``murphi_packer_slot_reuse`` therefore makes the closes bunch. Six ports leave
a tail open in each of 96 contexts, and every 10 us CLOSE_MARGIN is raised to
200 ticks, above the budget of 165, so every open tail falls due at once. SEL
alternates the scanner's closes with the beats, the drain queue grows, and a
beat of the long context that overflows into its other slot finds that slot
still queued. A burst gives waits only while a long frame is in the packer,
which is why port 1 runs half a frame time behind port 0 and the margin is
raised 28 times. The scenario needs 4 waits. On the RTL of commit 6242d97,
whose scanner registers its copy write and its take, it counted 8 waits at
seed 36 and 9, 6 and 11 with seeds 37 to 39. With 14 bursts the same RTL
gave 5, 6, 3 and 6, too close to the bar. In run 21, with 14 bursts on the
RTL of commit f1db7f1, it counted 9 waits (35 slot-stall cycles) at seed 36,
and 11 to 20 waits with seeds 37 and 38 and with every port first sending one
64-byte frame followed by a gap of 19, 31, 43 or 55 byte times. Its earlier form held the
long context's destination for 40 us and released it. There the only waits
came from a single close that happened to land just ahead of the long
context's, and the same run counted one wait at seeds 36, 38 and 43 and none
at seeds 37 and 39 to 42.

The stall is also reached when many open cells close together at the XON of
``r4_backlog_release`` (20 slot-stall cycles). ``reset_core`` shows 1,571
slot-stall cycles, which we have not traced. The likely cause is
``cw_ready`` held low while the cell buffer rebuilds its free list after the
reset.

We checked the probe on a copy of the packer with the slot stall removed. In
``r4_backlog_release`` with the slot check added, the probe reports writes
into slots 248 and 30 three cycles after their close, at the same times as the
packer's own check, and the run fails. With the packer's own messages
silenced, the probe alone still fails the run. In run 21 the same removal
also fails ``murphi_packer_slot_reuse``. The packer's own check stops it at
179,721.1 ns, on a write into slot 30 (context 15, the long context) five
cycles after its close. With the packer's and the drain's own checks
silenced, the probe alone fails the run with 93 column writes into closed
slots and no wait, and context 15 arrives with three frames the scoreboard
cannot match.

The free count against the reservations (R5) is checked by the classifier's
own simulation assertions, which fail any run. The bench only logs the lowest
free count after ``go``, so ``admission_edge`` can show that it reached the
edge. It does not look at the buffer's free list itself.

Each of the five scenarios below was run once on a copy of the RTL with one
planted fault, or with a wrong expectation, under Verilator's zero initial
values, and failed as the table shows. Copies of ``r4_long_then_short`` and
``admission_edge`` with ``no_admission_drops_after_us`` at 20 and 100 failed
on every frame dropped after that time (the first at 47.3 us and 181.0 us),
and a copy of ``admission_edge`` with the default reserve and alpha failed
``free_cells_at_most`` (483 cells at the least). The new scoreboard checks
were also fed bad logs once: a map swap with the two copies of one VLAN
exchanged and its marks widened by 30 us, and an inverted-CRC cell with one
more byte changed. Both were reported.

.. table:: Planted faults

   ==============  ================================  ==================================
   Scenario        Fault                             Seen
   ==============  ================================  ==================================
   registers       wrong captured value expected,    the read, and the counters of
                   CLEAR marked but not written      ports 1 and 2 above their bounds
   map_swap        no background copy                shadow reads 0x80 for 0x88, and
                                                     83 frames in the old contexts
   ecc_inject      ``cq_bad`` never set              no inverted cell, two unknown
                                                     frames, ECC_UNCORRECTED 2
   reset_host      host reset keeps SOFT_RESET       IN_RESET on the first core and tx
                                                     reads, and no drain
   admission_edge  reservation floor(L / 58)         the classifier's assertion that
                                                     units go negative
   ==============  ================================  ==================================

The scenarios cannot show a TIMEOUT status, which needs a stopped
``core_clk`` or ``tx_clk``, or REFUSED for a busy bridge, because the host
model waits for every answer. ECC_INJECT is checked for a cancel but not for
a value that replaces a pending one.

Verilator is a two-state simulator, so the unknown-value check only means
something in the Icarus run.

The flush window of a reset assumes that the link ran until shortly before
it. Taken cells wait in the transmit FIFO while the link is down, so a tx
reset after a long lane test or link loss can flush cells that left the
buffer much earlier, and the scoreboard then reports them as lost.
``lane_resets`` therefore holds every destination from before its lane test
until the relink, so that the FIFO is empty when its tx reset comes. Without
that hold, seed 173 of the same scenario failed on four such cells, which
FLUSHED had counted correctly.

The capture models stand for one board at one temperature, with the assumed
figures of the budget exact. They leave out jitter, duty-cycle error and the
spread that the budget takes off each side, so a simulated window has sharp
edges and is as wide as the prediction, and the scans only show that the
host model and the controller find the window that the figures give. A data
line that keeps its value never corrupts a sample, as on a board, so a port
carrying only idle bytes or preamble shows no error at any tap. The models
cost simulation time, because every change of a data line is scheduled
through a delay queue and a changing line toggles up to five times per bit.
On a machine shared with other work, tb_top ran ``smoke_short`` at 16.5 to
18.3 us of simulated time per second and ``first_cycle_rx3`` at 15.2 to 15.6
us/s with them, against 21.3 and 28.2 us/s without them. The CI set, before the
two tap scenarios joined it, took 18 min 22 s on three jobs. A scan scenario
takes about 15 minutes. The PRESENT check and the scan need the
RTL hierarchy and ``$system``, so they fail in the gate-level run and under
Icarus.
