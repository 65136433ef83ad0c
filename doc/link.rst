Fabric transmit link and flow-control receiver
==============================================

Two units sit between the cell buffer and the fabric. ``hs_tx_link`` takes
cells from the buffer in ``core_clk``, moves them into ``tx_clk`` and sends
them as slots on 16 data lanes, a frame lane and a clock lane, as fixed in
:doc:`formats`. ``hs_fc_rx`` receives the flow-control words on ``fc_clk``,
finds and keeps word lock, watches ``fc_clk`` itself, and hands the link state
and the XOFF vector to the transmit side and the core. The transmit side sends
cells only while ``link_up_tx`` from the receiver is high.

Transmit link
-------------

Crossing FIFO
~~~~~~~~~~~~~

The FIFO holds four cells of four 128-bit words in LUT RAM, written in
``core_clk`` and read asynchronously in ``tx_clk``. Next to each cell we keep
its CRC-24 and the ``cq_bad`` flag in a four-entry LUT RAM. The CRC is folded
in word by word as the buffer writes the cell, so it is complete when the last
word arrives, and a bad cell has it stored already inverted. The slot
sequencer never computes a CRC.

Only whole cells cross. The write side counts committed cells and the read
side counts cells sent, both as 3-bit Gray counts through two flops. A slot can
start a cell only when the write count shows a committed cell that has not
been sent, so a half-written cell never goes out. The read count moves on in
the last cycle of the cell's slot, after its last word has been read.

``cq_ready`` is high while the port is open and the cell slot being filled is
free. The buffer can therefore write one cell every four ``core_clk`` cycles
(44 ns), faster than the link takes them (53.3 ns).

Slots and lanes
~~~~~~~~~~~~~~~

The sequencer counts eight ``tx_clk`` cycles per slot. In the second-last
cycle of a slot (cycle 6) it loads the inputs of its decision into flops:
``link_up_tx`` and the force-train bit, the pending tx reset, and from the
FIFO whether a whole cell is waiting, with that cell's CRC and bad flag. In
the last cycle these flops alone decide the next slot:

.. table:: Slot decision at each boundary

   =====================================  ===========  ========================
   Condition                              Next state   Next slot
   =====================================  ===========  ========================
   ``link_up_tx`` low or force train set  TRAIN        training
   otherwise, a whole cell is waiting     RUN          cell
   otherwise                              RUN          idle
   =====================================  ===========  ========================

The frame word of the next slot is loaded in the same cycle and shifted out
four bits a cycle. We decide one cycle early because the reset and FIFO flags
can be placed far from the frame word in a full build, and there a path from
them through the CRC selection into ``frame_shift`` took 7.6 ns against the
6.67 ns period. An event in the last cycle of a slot is taken at the following
boundary. During a cell slot, cycle ``k`` reads word ``k/2`` of the cell and
sends its upper half in even cycles and its lower half in odd ones. The lane
flops are loaded one cycle after the sequencer, so the first cycle of a slot
appears on ``lane_d0`` to ``lane_d3`` one cycle after the decision. The clock
lane is a constant ``0101`` and keeps running through a reset.

The fixed CRCs of idle and training slots (``0x35749C`` and ``0xBB1334``) are
computed from the slot contents by a package function at elaboration, so
they cannot drift from the pattern.

Flow-control receiver
---------------------

Word lock
~~~~~~~~~

Every ``fc_clk`` cycle the four IDDRX1F outputs are shifted into a 64-bit
window in the order of :doc:`formats` (lane 0 rising, lane 0 falling, lane 1
rising, lane 1 falling). One cycle later the sync field and the CRC-16 of the
window are compared, and one cycle after that a ``word_good`` flag is ready
for that window position. The lock machine uses it as follows:

.. table:: Word lock states

   =======  ==============================================  =================
   State    Leaves on                                       To
   =======  ==============================================  =================
   HUNT     a good window at any position                   CHECK, 1 good
   CHECK    a bad word at the phase                         HUNT
   CHECK    the fourth good word in a row at the phase      LOCKED
   LOCKED   the third bad word in a row at the phase        HUNT
   =======  ==============================================  =================

A 4-bit phase counter marks the word boundary 16 cycles after the last one.
``far_lock`` and ``xoff`` are taken from every good word at the tracked phase
and from nothing else. The good-word counter counts those words. The bad-word
counter counts bad words at the locked phase only, because a bad word while
checking just restarts the hunt.

Clock monitor
~~~~~~~~~~~~~

A 7-bit Gray counter runs on ``fc_clk`` and no reset reaches it, so it keeps
counting while the rest of the domain is held. In ``tx_clk`` it passes two
synchronizer flops and is converted to binary. Every 32 ``tx_clk`` cycles
(213.3 ns) we take the difference to the previous sample. A window with 28 to
36 edges is good. A clock from 131.3 to 168.8 MHz gives good windows only and
is kept. A clock that stops or runs below 126.6 or above 173.4 MHz gives bad
windows only and is lost within 500 ns (Stop budget below). In between, a
window can count either way, so the link can go down and come back again while
the clock stays there, with each loss counted. One bad
window declares the clock lost and counts a clock loss. Two good windows in a
row declare it good again, and the first window after a tx reset is only used
as a starting sample.

While the clock is lost the monitor holds the fc domain in reset. The reset
asserts asynchronously, so it takes effect with ``fc_clk`` stopped, and it is
released on the second ``fc_clk`` edge after the clock is good again. Word
lock, far lock and the XOFF vector are therefore cleared on every loss, and
relink starts from a fresh hunt.

Status into tx_clk and core_clk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Word lock and far lock cross into ``tx_clk`` as levels through two flops.
``link_up_tx`` is their AND with the monitor's clock-good flag, registered.
Each kind of word event (good word, bad word, lock lost) has a toggle of its
own in ``fc_clk``, which crosses through two flops, and each edge counts one
event while ``fc_clk_good`` is high. Events of different kinds can fall in the
same cycle or in neighbouring ones. After a slip of the word phase by one
cycle, for example, the third bad word loses the lock and the hunt takes the
first good word at the new phase in the next cycle. Events of one kind are
spaced by the lock machine:

.. table:: Spacing of word events of one kind

   ==========  ==============  ===================================================
   Event       Fewest fc_clk   Cause
               cycles apart
   ==========  ==============  ===================================================
   good word   16              from HUNT to the next boundary, or one boundary to
                               the next
   bad word    16              one boundary to the next
   lock lost   97              a good word in HUNT (1), three more boundaries to
                               LOCKED (48) and three bad boundaries (48)
   ==========  ==============  ===================================================

A toggle is seen once per edge if its level holds for two ``tx_clk`` cycles
and the routed bound (about 20 ns), and 16 cycles are 107 ns. A simulation
check in ``hs_fc_rx`` fails on any pair closer than the table allows. The
toggles take no reset and stand still while the fc domain is in reset, so an
fc reset makes no edge. A tx reset clears the value last seen of each toggle,
but it also holds ``fc_clk_good`` low for at least two windows, so an edge
that this shows is not counted.

The XOFF vector and a locked flag (word lock and far lock) reach ``core_clk``
as a 33-bit snapshot. The fc side loads a new snapshot whenever the previous
one has been acknowledged, so snapshots follow one another about every 70 ns.
In ``core_clk`` we raise ``link_up`` only when the latest snapshot is locked,
``link_up_tx`` (through two flops) is high, and the snapshot is less than 32
``core_clk`` cycles (356 ns) old. A stopped ``fc_clk`` ends the snapshots, so
the core drops ``link_up`` even before the monitor has decided.

Bring-up and relink
-------------------

After any reset, and after every loss, the link goes through the same steps:

#. The monitor sees two good windows, which takes 427 to 640 ns.
#. The fc domain leaves reset and hunts. Four good words at one phase take at
   least 427 ns.
#. The far end has been receiving our training slots all along. Once a good
   word carries ``far_lock``, ``link_up_tx`` rises.
#. At the next slot boundary the transmit side enters RUN and the core sees
   ``link_up`` a few cycles later.

A loss of word lock or of far lock skips the first step. In the designer's
bench relink took 1.02 to 1.16 us after ``fc_clk`` returned and about 250 ns
after a word lock loss, since good words were still arriving.

Stop budget
-----------

The requirement is that no new cell starts later than 1 us after ``fc_clk``
stops or word lock is lost. We count from the event to the last cell start at
the pins. The figures use 6.67 ns for one ``tx_clk`` or ``fc_clk`` cycle, and
the ODDRX2F latency is an assumed two ``tx_clk`` cycles.

.. table:: fc_clk stops, or runs below 126.6 or above 173.4 MHz

   ============================================================  ==========
   Step                                                          Time
   ============================================================  ==========
   A whole window after the fault, at most two windows           426.7 ns
   Sampling lag (Gray flop, two synchronizers, binary flop)      26.7 ns
   Window difference and judgement, two cycles                   13.3 ns
   ``link_up_tx`` register                                       6.7 ns
   Last cell decided a cycle before the boundary, to the lanes   13.3 ns
   ODDRX2F to the pins (assumed)                                 13.3 ns
   Total                                                         500.0 ns
   ============================================================  ==========

For a clock that simply stops the first line is shorter, because the window
in progress can only stay good if it had already counted 28 edges (186.7 ns)
when the clock stopped. That case totals 313.3 ns.

.. table:: Word lock lost, from the end of the third bad word at the pins

   ============================================================  ==========
   Step                                                          Time
   ============================================================  ==========
   IDDRX1F, window, check, flag and lock state, five cycles      33.3 ns
   Two synchronizer flops and the ``link_up_tx`` register        20.0 ns
   Metastability allowance, one cycle                            6.7 ns
   Last cell decided a cycle before the boundary, to the lanes   13.3 ns
   ODDRX2F to the pins (assumed)                                 13.3 ns
   Total                                                         86.7 ns
   ============================================================  ==========

Counted from the start of the first bad word, three words (320 ns) come on
top, which gives 406.7 ns. Both cases leave at least 500 ns of the 1 us
budget. The bench measured the time from the event to the last cell start on
the lane flops. Over twelve clock stops at random phases (six each under
Icarus and Verilator) it was 101 to 283 ns, for a clock switched to 100 MHz
293 and 333 ns, and after three bad words 40 ns.

XOFF skid
---------

The skid bound is the most cells that can start for a destination after the
end of its XOFF word at the pins. It has three delays:

.. table:: XOFF path

   ==================================================  ==========
   Step                                                Time
   ==================================================  ==========
   Pins to ``xoff`` in ``fc_clk`` (five cycles)        33.3 ns
   Snapshot to ``core_clk``, worst case                86.7 ns
   Scheduler to the last cell committed (assumed)      133.3 ns
   Total, T                                            253.3 ns
   ==================================================  ==========

The first line covers the IDDRX1F, the window, the check, the flag and the
update of ``xoff``. The second assumes a snapshot was loaded just before the
new XOFF landed, so it has to be taken (three ``core_clk`` cycles) and
acknowledged (three ``fc_clk`` cycles) before the next one carries the new
value (three ``core_clk`` cycles). The third is the time from ``xoff`` in
``core_clk`` to the last cell the scheduler can still commit to the transmit
FIFO under the old value. We assume 12 ``core_clk`` cycles until the
scheduler's own page gives the figure.

At the moment the word ends, the transmit FIFO can hold four cells for the
destination, and all of them will start later. During T the scheduler can add
one cell for every cell slot that frees, and a slot frees at most once every
53.3 ns. The bound is therefore

   N = 4 + ceil(T / 53.3 ns) = 4 + ceil(4.75) = 9 cells.

Each further 53.3 ns of scheduler delay adds one cell. The bench measured at
most 100 ns from the end of a word at the pins to ``xoff`` in ``core_clk``,
within the 120 ns of the first two lines.

Cells left in the FIFO when the link goes down stay there and are sent after
relink. They were chosen under the XOFF state before the loss and are part of
the four cells above.

Resets
------

Each unit has a reset per clock domain (``core_rst``, ``tx_rst``, ``fc_rst``)
from ``holt_seg_top``. A lost ``fc_clk`` acts as a fourth reset of the fc
domain.

The tx reset is special, because it comes in two kinds. ``tx_rst`` carries
every source, and a SOFT_RESET tx reset reaches ``hs_tx_link`` through it
alone. Seen in ``tx_clk`` (two flops), it waits for the end of the current
slot, and no cell starts at that boundary. A reset first seen in the last
cycle of a slot misses that slot's decision and waits for the end of the next
slot. The reset is applied one cycle later, when the lane flops have sent the
slot's last cycle, so a cell on the wire is always complete.

The board reset and a loss of PLL A lock also arrive on ``tx_hard_rst``, a
synchroniser of their own in ``hs_main``, which applies the reset at once and
without a clock. These sources stop ``tx_clk`` (the board reset holds PLL A in
reset), so a boundary would only come once the clock returned, and the slot
decided before the stop would then still go out. Instead the slot on the wire
is cut, the lanes hold their reset values while the clock is stopped, and the
first slot after the release is a training slot. The cells in the transmit
FIFO are dropped through the handshake below. The configuration start value of
the synchroniser makes the power-up reset one of these.

The crossing FIFO is emptied on both sides through a request and acknowledge
handshake. The core side raises the request when it is reset and when it sees
``tx_rst`` or a tx side that has been reset. It closes ``cq_ready`` at once.
The tx side answers at the first slot boundary whose decision cycle saw the
request, where it drops every cell that has not started. Only then does the
core side zero its own count, and two cycles later it drops the request, so
the zeroed count reaches ``tx_clk`` before the request falls. The port reopens
when the acknowledge has fallen too. A core reset alone thus never lets a
stale cell out, which was the failing case of finding R6 in
:doc:`design_review` (write count 0, read count 12). The read count is zeroed
only in this handshake and takes no tx reset, just as the write count takes
no core reset. A hard reset comes while the core side is still open, and a
read count that jumped to zero under it could show the core side free space.

.. table:: Outcome of each reset

   ========  ===================  ==================  ==================  ==================
   Aspect    tx_rst               core_rst            fc_rst              fc_clk lost
   ========  ===================  ==================  ==================  ==================
   Flushed   FIFO cells not yet   FIFO cells not yet  word lock, far      as fc_rst
             started, link state  started, the cell   lock, XOFF (all
             (TRAIN), LINK_CTRL,  being written,      held)
             all counters, the    core snapshot
             monitor              (``link_up`` low,
                                  ``xoff`` all ones)
   Counted   nothing, counters    nothing             RUN to TRAIN in     a clock loss, RUN
             restart from zero                        LINK_DOWN_EVENTS    to TRAIN
   Reopens   register port at     ``cq_ready`` after  link after four     link after two good
             the internal         the handshake       good words and      windows, four good
             release,                                 far lock            words and far lock
             ``cq_ready`` after
             the handshake
   First     reset values         ``cq_ready`` and    tx block served,    tx block served,
   cycle     (LINK_STATUS 0,      ``link_up`` low     bits 3 and 4 read   status bits 0
   after     counters 0)                              0 until lock, bit
                                                      2 follows the
                                                      monitor (0x04)
   ========  ===================  ==================  ==================  ==================

Notes on the table:

* A tx reset also resets the tx part of ``hs_fc_rx``. The monitor restarts
  with the clock lost, so the fc domain is reset too and the link relinks from
  a fresh hunt.
* A cell that the core side was writing when a tx reset closed the port is
  finished by the buffer after the port reopens. Its remaining words are taken
  and dropped, so the next cell starts at word 0.
* No register access is taken while a tx reset waits for its boundary or is
  applied. A request that is pending then is served after the release, with
  reset values.
* A hard reset drops the cells of the FIFO and the cell cut on the wire, and
  with the core domain still running (PLL A alone) they are reported in
  FLUSHED. A cell whose slot ended in the cycle before the reset already
  counts as sent, although the reset clears the lane flops before its last
  cycle leaves them, so it is lost without a report. The same holds for the
  cycles that the ODDRX2F cells hold when the clock stops.
* A loss of PLL A lock while ``tx_clk`` still runs asserts the hard reset at
  any point of a cycle. The count of cells sent has no reset, but its enable
  comes from flops that the reset clears, so in that cycle the count can
  take a value that is neither the old nor the next one. The flush report
  formed from it is then wrong for that one reset; later reports take the
  difference from the new value and are right. This follows from reading the
  RTL and has not been simulated.
* Dropped cells are not counted by the link. The bench measured ``cq_ready``
  back 89 ns after a core reset and 241 ns after a tx reset, and the first
  register read served 96 ns after ``tx_rst`` fell. That reset was first
  seen in the last cycle of a slot, so it waited for the end of the next
  slot.

Registers
---------

The transmit block is reached through the ``tx_clk`` register port. Offsets
are word addresses inside the block. Reads of unused offsets return zero and
writes to them, or to read-only registers, are ignored. ``reg_ack`` is high
in the third cycle after the edge that first sees ``reg_req``. A new access
is taken only after ``reg_req`` has been seen low since the last
acknowledge.

.. table:: Transmit block registers

   ======  ================  =====  =====  ======  ===========================================
   Offset  Name              Bits   Reset  Access  Meaning
   ======  ================  =====  =====  ======  ===========================================
   0x000   LINK_CTRL         0      0      rw      force train, holds the link in TRAIN
   0x001   LINK_STATUS       0      0      ro      state is RUN
   \       \                 1      0      ro      ``link_up_tx``
   \       \                 2      0      ro      ``fc_clk`` good
   \       \                 3      0      ro      word lock
   \       \                 4      0      ro      far lock
   0x010   CELL_SLOTS        63:0   0      ro      cell slots sent
   0x012   IDLE_SLOTS        63:0   0      ro      idle slots sent
   0x014   TRAINING_SLOTS    63:0   0      ro      training slots sent
   0x016   LINK_DOWN_EVENTS  63:0   0      ro      changes from RUN to TRAIN
   0x018   BAD_CRC_CELLS     63:0   0      ro      cells sent with an inverted CRC
   0x01A   FC_GOOD_WORDS     63:0   0      ro      good flow-control words at the tracked
                                                   phase
   0x01C   FC_BAD_WORDS      63:0   0      ro      bad flow-control words at the locked phase
   0x01E   WORD_LOCK_LOSSES  63:0   0      ro      losses of word lock by bad words
   0x020   FC_CLOCK_LOSSES   63:0   0      ro      losses of ``fc_clk`` by the monitor
   ======  ================  =====  =====  ======  ===========================================

Each counter is a low word at its offset and a high word at the next. Reading
a low word captures the high word of the same counter in the same cycle, and
the next read of any high word returns that capture. A slot is counted in its
last cycle, and every count reaches the register one cycle after its event.
Only a tx reset clears the counters.

Ports
-----

The ports of :doc:`units` are kept. The table lists the ones that page leaves
to this unit.

.. table:: Additional ports

   ====================  =====  ==============  ======================================
   Signal                Dir    Clock           Meaning
   ====================  =====  ==============  ======================================
   core_rst, tx_rst      in     own domain      both units
   tx_hard_rst           in     tx_clk          ``hs_tx_link``, board reset or PLL A
                                                unlocked, applied at once
   fc_rst                in     fc_clk          ``hs_fc_rx``
   fc_reset              out    fc_clk          the fc domain's own reset, for
                                                RESET_STATUS
   fc_clk_good           out    tx_clk          ``hs_fc_rx`` to ``hs_tx_link``
   fc_word_lock          out    tx_clk          as above
   fc_far_lock           out    tx_clk          as above
   ev_fc_good_word       out    tx_clk          pulse, as above
   ev_fc_bad_word        out    tx_clk          pulse, as above
   ev_fc_lock_loss       out    tx_clk          pulse, as above
   ev_fc_clock_loss      out    tx_clk          pulse, as above
   ====================  =====  ==============  ======================================

The clock-loss reset of the fc domain is applied inside ``hs_fc_rx``. A
top-level ``fc_rst`` that also follows the lost clock does no harm, because
the monitor's Gray counter takes no reset at all and starts from its
configuration value.

Clock crossings
---------------

.. table:: Crossings of the two units

   ===========================  ==============================  ===================
   Crossing                     Method                          Receiving side
   ===========================  ==============================  ===================
   core_clk to tx_clk, cells    LUT RAM, committed cell count   two flops and a
                                as 3-bit Gray                   binary flop
   tx_clk to core_clk           cells sent, 3-bit Gray          two flops
   core_clk to tx_clk           FIFO flush request, level       two flops and one
                                                                more flop
   tx_clk to core_clk           acknowledge, tx reset seen,     two flops
                                ``tx_rst`` itself, levels
   fc_clk to tx_clk             7-bit Gray edge count           two flops
   fc_clk to tx_clk             word lock, far lock, levels     two flops
   fc_clk to tx_clk             three word event toggles        two flops
   fc_clk to tx_clk             lane checker lock, levels       two flops
   fc_clk to tx_clk             lane window toggle and flags    three and two flops
   tx_clk to fc_clk             clock lost, asynchronous reset  two-flop release
   tx_clk to fc_clk             LANE_CHECK, level               two flops
   fc_clk to core_clk           33-bit snapshot under a toggle  two flops on the
                                                                toggle
   core_clk to fc_clk           snapshot acknowledge toggle     two flops
   tx_clk to core_clk           ``link_up_tx``, level           two flops
   ===========================  ==============================  ===================

Implementation
--------------

Each unit was synthesized alone with ``synth_ecp5 -nowidelut`` and placed and
routed out of context with ``nextpnr-ecp5 --85k --package CABGA756 --speed 8
--out-of-context --placer static``, with ``tx_clk`` and ``fc_clk`` constrained
to 200 MHz and ``core_clk`` to 120 MHz.

.. table:: Out-of-context results with the lane modes, seeds 1 and 2 (MHz)

   ==========  =====  =====  =====  =======  ===  ============  ============  ============
   Unit        LUT4   CCU2C  FF     DPR16X4  EBR  core_clk      tx_clk        fc_clk
   ==========  =====  =====  =====  =======  ===  ============  ============  ============
   hs_tx_link  1,963  414    1,927  39       0    187.7, 195.3  222.1, 227.4
   hs_fc_rx    296    30     457    0        0    343.3, 323.6  250.9, 232.7  212.8, 228.7
   ==========  =====  =====  =====  =======  ===  ============  ============  ============

Both units meet the 200 MHz aim on both seeds and stay below their LUT
estimates (3,200 and 2,300). The cell FIFO and its CRC store take 39 LUT RAM
cells instead of the four EBRs of the estimate. The cross-domain paths, which
nextpnr reports but does not constrain, are at most 1.8 ns.

The lane modes cost ``hs_tx_link`` 424 LUT4 and 898 flops (the 17 generators,
the inject flops and the four lane counters) and ``hs_fc_rx`` 106 LUT4 and 168
flops. Without them the same flow gave 192.5 and 196.5 MHz in ``core_clk``
and 247.9 and 240.8 MHz in ``tx_clk`` for ``hs_tx_link``, and 262.0 and
271.2 MHz in ``fc_clk`` for ``hs_fc_rx``. The worst ``tx_clk`` path is now
the read multiplexer of the 13 counters into ``counter_pick`` (4.5 ns). The
first checker reached only 146 MHz in ``fc_clk``, because the 31-input zero
test of the seed and the mismatch adder fed the next state and from there
the run and error counts. The zero test now comes from a flop one cycle
behind the state, and the lock-loss threshold is decoded from the error count
and the two mismatch bits without the adder.

In a full build with this unit (seeds 1 and 2) ``tx_clk`` reached 169.0 and
181.1 MHz against its 150 MHz constraint, and the worst ``tx_clk`` paths,
5.9 and 5.5 ns, stay inside the slot sequencer.

A full build with the lane modes, placed and routed on seed 1 alone, met
every clock with no hold violation. ``tx_clk`` reached 201.5 MHz, with its
worst path (5.0 ns) in the counter read multiplexer, and ``fc_rx_clk``
163.6 MHz, with its worst path (6.1 ns) in a lane checker. The crossing check
passed on that seed, with 1.4 ns from ``fc_clk`` to ``tx_clk`` and 1.9 ns back.
The other release seeds were not run for it.

The CRC logic is written as one masked XOR per output bit. The loop form that
states the CRC bit by bit synthesized as a ripple of 128 stages and reached
only 30 MHz in ``core_clk``, because the tools do not rebalance it.

Designer's bench
----------------

``tb/unit/link/run.sh`` runs a smoke bench of both units under Icarus, and
``run.sh verilator`` runs it under Verilator. It is the designer's own check,
and the unit's official tests are kept with the testbench. The bench drives
random cells with stalls and occasional ``cq_bad``, deserializes the lanes,
checks every slot's marker and CRC, the training and idle contents and the
clock lane, and requires every cell back in order. A flow-control generator
feeds ``hs_fc_rx`` with XOFF changes, bad words, clock stops and a 100 MHz
clock, and the far-end lock follows our training slots. It also resets the
core and tx domains in mid-traffic, accesses the ports in the first cycle
after each reset, uses force train and reads every counter. A sweep resets the
transmit link alone once in every cycle of the slot while cells flow, with the
receiver's tx reset held low so that the link is still up when the reset meets
the slot decision, and the bench fails if a reset is applied in a cell slot.
Cells that were queued when a reset hit may be dropped and nothing else. With
``+plant_fault`` the bench flips one lane bit and must fail, which it does.

Four hard resets under traffic stop ``tx_clk`` for 0.2 to 3 us, at once or up
to three cycles after the reset, and from the clock's return until relink
only training slots may appear. Every cell that a hard reset drops must come
back in the flush report, except one whose slot ended in the cycle before the
reset. Three slips of the flow-control word phase (by one, five and one
cycles) must each add 3 to FC_BAD_WORDS, 1 to WORD_LOCK_LOSSES and 1 to
LINK_DOWN_EVENTS. ``run.sh`` also fails on any ``$error`` of the RTL, which
Icarus prints without stopping.

For the lane modes the bench sets LANE_TEST under traffic and compares every
bit of the 17 lanes with a bit-serial PRBS-31 model started from the seeds,
expecting exactly the two injected bits (lane 5 and the frame lane) and none
for lane 20. It requires ``link_up_tx`` low from two cycles after the write,
no cell start after the stop, no slot counted during the pattern, force train
without effect, and, after LANE_TEST is cleared with force train still set, a
word lock loss, no clock loss, one link-down event and a relink in TRAIN. A
far-end model then sends PRBS-31 on both flow-control lanes under LANE_CHECK.
The bench checks the lock of both checkers, the rate of LANE_BITS, one count
for each single inverted bit, a burst of 24 that costs lane 1 alone its lock
and sets its LOCK_LOST bit, the lock loss when words return, and that clearing
LANE_CHECK stops the counters and sets no LOCK_LOST. A lane stuck at 0 and
then at 1 must not lock while the other lane keeps its lock. In that run the last cell
started 7 ns after the LANE_TEST write (at the lane flops), ``link_up_tx``
came back 1.06 us after LANE_TEST was cleared, the checkers locked 430 to
443 ns after the pattern began, and each lane counted 0.298 bits per ns.
Four faults were planted by hand and each failed the bench. A checker that
shifts in received bits while locked counted 3 and 6 errors for 1 and 2, a
generator with a wrong tap failed the reference comparison, a checker
without the zero test locked on a lane stuck at 0, and ``link_up_tx`` without
the lane test hold rose during the pattern.

The bench passes under Icarus 13 and Verilator 5.046. It also fails on any
unknown control output after the power-up resets. It does not model the
ODDRX2F or IDDRX1F cells, and it does not run a clock stop of 1 ms or the 3 s
of a reseat. It was not run on the synthesized netlist.

Lane test and lane check (release 1.2)
--------------------------------------

Release 1.2 lets the board and field teams qualify the connector and the
backplane lanes without traffic. Each direction of the link has a test mode
at its sending end, which replaces slots or words with the PRBS-31 pattern
of :doc:`formats`, and a check mode at its receiving end, which counts the
bits in error on each lane. Both ends are ours, so the far end's side is part
of this specification too. With LINK_CTRL bits 2:1 at zero both units behave
exactly as in release 1.1.

.. table:: Modes at each end

   ==============================  ==============================  ==============================
   Direction                       Sending end                     Receiving end
   ==============================  ==============================  ==============================
   fabric lanes, ours to the far   LANE_TEST in our LINK_CTRL:     the far end's lane check: a
   end                             PRBS-31 on the 16 data lanes    checker on each of the 17
                                   and the frame lane              lanes, counters in its own
                                                                   registers
   flow-control lanes, the far     the far end's lane test:        LANE_CHECK in our LINK_CTRL:
   end to us                       PRBS-31 on both lanes           a checker on each of the two
                                                                   lanes, counters in our
                                                                   transmit block
   ==============================  ==============================  ==============================

In both directions the clock lane keeps running, so the receiving end's
clock monitor and capture stay as they are. Both directions can be tested at
once.

Lane test
~~~~~~~~~

Setting LANE_TEST holds ``link_up_tx`` low in its ``tx_clk`` register in
``hs_fc_rx``, whatever word lock and far lock say. The transmit link, the
core (through row 21 of the crossing table in :doc:`clocks` and the snapshot
rule above) and LINK_STATUS all see a link loss, so the transmit side leaves RUN exactly as
on a real one: no new cell starts, every destination is held, and cells wait
in the buffer or are refused by admission as it fills. The cells already in
the transmit FIFO stay there and are sent after relink. The mode lowers
``link_up_tx`` itself because force train, the nearest existing mode, does
not, and the far end's loss of lock on the pattern would lower it only once
the far end has noticed and told us. The hold lasts until the last pattern
slot has ended and the clock monitor has restarted (below), so clearing
LANE_TEST never lets ``link_up_tx`` rise on the lock state of the pattern
time.

.. table:: Stop after LANE_TEST is set

   ============================================================  ==========
   Step                                                          Time
   ============================================================  ==========
   LINK_CTRL loaded, in the cycle of the acknowledge             0
   ``link_up_tx`` register                                       6.7 ns
   Last cell decided a cycle before the boundary, to the lanes   13.3 ns
   ODDRX2F to the pins (assumed)                                 13.3 ns
   Total                                                         33.3 ns
   ============================================================  ==========

The last cell therefore starts within 33.3 ns of the write, well inside the
specification's 1 us. The slot decision gains a first row: while LANE_TEST is
set the next slot is a pattern slot, ahead of every row of the decision table
above. The sequencer keeps counting slots of eight cycles, and the first
pattern slot reloads the 17 generators with their seeds. Pattern slots have
no marker and no CRC, and none of the slot counters counts them. A change
from RUN to the pattern counts once in LINK_DOWN_EVENTS.

LANE_INJECT inverts one bit of the chosen lane in the pattern, the first bit
that the lane sends in the second ``tx_clk`` cycle after the write. The lane
is the one that the same write gives. The generator itself is not changed,
so the far end's checker of that lane must count exactly one error for each
injection, which shows that every checker works before a long run is
trusted. The pattern starts at the first slot boundary after LANE_TEST is
set, so an injection written in the eight cycles before it is lost.

At the first slot boundary whose decision sees LANE_TEST clear, training
slots resume. At the same time ``hs_tx_link`` restarts the clock monitor as a
tx reset does, which resets the fc domain without counting a clock loss. The
link then relinks from a fresh hunt by the steps of bring-up and relink
above. The far end needs our training to lock again, and we need four good
words received after the restart and one with ``far_lock``. No lock, far lock
or XOFF state from the pattern time can let a cell out early.

Lane check
~~~~~~~~~~

While LANE_CHECK is set, each flow-control lane has a checker in ``fc_clk``
beside the word lock logic. It takes the lane's two bits of every cycle in
wire order and runs these states:

.. table:: Lane checker states

   =======  ==================================================  ===========================
   State    Work                                                Next
   =======  ==================================================  ===========================
   SEED     shifts received bits into its state for 16 cycles   VERIFY, or SEED again if
            (32 bits, the state keeping the last 31)            the state is all zero
   VERIFY   predicts each bit from its state and shifts the     LOCKED after 64 bits
            prediction in                                       without a mismatch, SEED
                                                                at the first mismatch
   LOCKED   predicts and runs free, counting bits and           SEED, with LOCK_LOST set,
            mismatches in windows of 32 bits (16 cycles)        after a window with 8 or
                                                                more mismatches
   =======  ==================================================  ===========================

A locked checker never takes a received bit into its state, so a single line
error is one mismatch. Only a window that started locked can end the lock. A checker that fed the received bits back, as in SEED,
would count it three times, once for each term of the polynomial. Random data
passes VERIFY with odds of 2^-64, and gives fewer than 8 mismatches in 32
bits with odds of about 0.1 %, so a checker on anything but the pattern falls
out of lock within a window or two. A lane stuck at 0 never leaves SEED, and a
lane stuck at 1 or with its pair's polarity swapped fails every prediction,
so neither can lock.

The checkers count in whole windows. Every 16 ``fc_clk`` cycles each checker
reports whether the window started locked and how many mismatches it found
(0 to 32), and the report crosses into ``tx_clk`` on a toggle of its own with
its flags. The flags hold until the next window ends, and the toggle takes
one flop more than they do. The transmit block adds 32 to LANE_BITS[l]
and the mismatches to LANE_ERRORS[l] for each window that started locked,
including the one that loses the lock. Bits in SEED and VERIFY are not
counted. Each lane checks 300 Mb/s, so LANE_BITS grows by 3 x 10^8 a second,
and a run with no error in 10^12 bits (56 minutes) shows an error ratio below
3 x 10^-12 with 95 % confidence.

Setting LANE_CHECK starts both checkers from SEED, and clearing it stops them
and their counting. An fc reset, or a lost ``fc_clk``, also sends them back
to SEED. The counters are never cleared by the mode, so the host takes
differences as with the other transmit counters. The windows run on one
16-cycle count for both lanes whether or not LANE_CHECK is set, and a window
that did not start locked adds nothing. LANE_CHECK takes two ``fc_clk``
cycles to reach the checkers, so a window that ends in that time after the
write that clears it is still counted.

LOCK_LOST[l] is set in ``tx_clk`` when the lock flag of lane l falls while
LANE_CHECK is set. The fall that clearing LANE_CHECK causes arrives a few
cycles after the write and sets nothing, but a fall caused by an fc reset or a
lost ``fc_clk``, including the restart at the end of lane test, does.

LANE_CHECK does not touch word lock, which goes on hunting on the same bits.
While the far end sends its pattern there are no flow-control words, so the
link is down and the status counters move as follows.

.. table:: Flow-control counters while the far end sends its pattern

   ====================  ==================================================
   Counter               Change
   ====================  ==================================================
   WORD_LOCK_LOSSES      one, three bad words after the pattern starts
                         (at most 406.7 ns from the first, as in the stop
                         budget above)
   FC_BAD_WORDS          three, the bad words at the locked phase
   LINK_DOWN_EVENTS      one, if the link was in RUN
   FC_GOOD_WORDS         about one every 1.8 s, from pattern windows that
                         pass the sync and CRC by chance (28 bits, so
                         ``150 M / 2^28`` = 0.56 a second). Each one starts a
                         check that the next word ends, and lock never
                         follows.
   FC_CLOCK_LOSSES       none, the clock keeps running
   ====================  ==================================================

When the far end returns to words, word lock comes back after four good words
and the link relinks by itself, whether or not LANE_CHECK is still set. The
checkers then lose their lock and set LOCK_LOST.

The far end's side
~~~~~~~~~~~~~~~~~~

The far end implements the same two modes with the same pattern, checker and
counting rules. Its lane test sends PRBS-31 on its two flow-control lanes,
starting from the seeds of :doc:`formats`, while ``fc_clk`` keeps running,
and sends no words, so our link drops as in the table above. Its own cells
stop in the same way as ours. Its lane check runs one checker per lane on our
16 data lanes and our frame lane, each taking the lane's four bits of a
``tx_clk`` cycle in wire order, 600 Mb/s per lane. Its seed and its windows
are 32 bits long as ours are, so here they take eight ``tx_clk`` cycles, one
slot. Its lane test starts after the word on the line has ended, and its
words resume on the cycle after the pattern. It has an inject of one
bit on either of its lanes, and on leaving its lane test it relinks from a
fresh hunt, as we do. While our side sends the pattern the far end loses its
lock on our slots, so its words carry ``far_lock`` clear until our training
returns.

.. table:: Signals between hs_tx_link and hs_fc_rx added for the lane modes

   ====================  ===========  ========  ==========================================
   Signal                From         Clock     Meaning
   ====================  ===========  ========  ==========================================
   lane_test             hs_tx_link   tx_clk    holds ``link_up_tx`` low, LANE_TEST or a
                                                pattern slot under way
   lane_test_end         hs_tx_link   tx_clk    pulse, restarts the clock monitor without
                                                counting a loss, and holds ``link_up_tx``
                                                low in its own cycle
   lane_check            hs_tx_link   tx_clk    runs the checkers, two flops into
                                                ``fc_clk``
   lane_lock             hs_fc_rx     tx_clk    2 bits, checker of lane l locked
   ev_lane_window        hs_fc_rx     tx_clk    pulse, a checker window ended
   lane_window_counted   hs_fc_rx     tx_clk    2 bits, with the pulse, the window of
                                                lane l started locked
   lane_window_errors    hs_fc_rx     tx_clk    12 bits, with the pulse, mismatches of
                                                lane l in bits ``6l+5:6l``
   ====================  ===========  ========  ==========================================

The 17 generators hold 31 flops each, 527 in all, and make four bits a cycle
each from a few XOR gates.
