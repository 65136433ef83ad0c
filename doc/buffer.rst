Cell buffer, queues and scheduler
=================================

``hs_buffer`` holds every closed cell until the fabric may take it. The packer
writes a cell as two 32-byte halves, we store it with SECDED in one of 2,048
buffer cells and link it onto the FIFO queue of its context. The scheduler
picks a queue for every cell slot of the link, and the read side sends that
queue's head cell to the transmit link as four 16-byte words and returns the
buffer cell to the free list. Everything runs on ``core_clk`` (90 MHz).

The unit is built from these files in ``rtl/buffer``:

.. table:: Modules

   ===================  =====================================================
   Module               Contents
   ===================  =====================================================
   hs_buffer            free list, queue operations, sweep, read control,
                        counts and events
   hs_buffer_store      16 data banks, SECDED encode and decode, read
                        pipeline, cell-out queue
   hs_buffer_seq        per-destination sequence counters and restart
                        flags
   hs_buffer_sched      eligibility, earliest-deadline tree, next-cell
                        slots, tier-2 round robin, share counter,
                        proposal check
   hs_edf_level         one registered level of the deadline tree
   hs_sdp_ram           block RAM template (write port A, read port B)
   hs_secded_pkg        Hsiao (72,64) code
   ===================  =====================================================

Ports
-----

The cell write, cell out and status signals follow :doc:`units`. The table
lists the rest and anything this unit adds to them.

.. table:: hs_buffer ports besides those of :doc:`units`

   ===================  ====  ====  =============================================
   Signal               Dir   Bits  Meaning
   ===================  ====  ====  =============================================
   core_clk             in    1
   core_rst             in    1     active high, asserted asynchronously
   xoff_eff             in    32    destination ``d`` is held while bit ``d`` is
                                    set (``xoff | {32{~link_up}}``)
   link_up              in    1     gates ``idle_close_req``
   now_ts               in    16    core timestamp, one tick in eight cycles
   cfg_ecc_inject       in    2     0 off, 1 flip one data bit, 2 flip two
   cfg_tier2_share      in    8     one cell in this many goes to tier 2
                                    while both tiers wait (0 acts as 1)
   cfg_seq_enable       in    32    bit ``d`` stamps a sequence number into
                                    the cells sent to destination ``d``
   ecc_inject_done      out   1     pulse, the injection has been applied
   ev_enqueue           out   1     pulse, a cell joined a queue
   ev_dequeue           out   1     pulse, a cell left a queue
   ev_ecc_corrected     out   2     one bit per word of a 16-byte read, set
                                    for a corrected single-bit error
   ev_ecc_uncorrected   out   2     one bit per word, set for an
                                    uncorrectable word
   ev_ptr_parity        out   1     pulse, a stored pointer failed parity
   ptr_fatal            out   1     level, cleared only by ``core_rst``
   queue_valid          out   1     a cell was queued or taken, see below
   queue_take           out   1     it was taken
   queue_bucket         out   12    ``deadline[15:4]`` of that cell
   queue_blocked        out   1     the cell is not among ``sendable_cells``
   moved_change         out   12    tier-1 cells of a counted destination that
                                    an operation turned tier 2
   moved_visit          out   12    tier-1 cells removed from
                                    ``sendable_cells`` by a cursor visit
   ===================  ====  ====  =============================================

The two ECC event outputs are two bits wide because a read returns two words
in one cycle and both can be in error. A counter adds the number of set bits.

Cell store
----------

The store has 16 banks of 1,024 words of 72 bits (64 data and 8 check bits).
Each bank is four DP16KD blocks in 1,024 x 18 mode, so the data takes 64
EBRs. A cell is eight 64-bit words. Word ``w`` of buffer cell ``c`` (byte
``8w`` first, in bits 63:56) lives here:

.. table:: Bank mapping

   ==============  ====================================================
   Item            Value
   ==============  ====================================================
   bank            ``{c[0], w[2:0]}``, 0 to 15
   address         ``c[10:1]``
   half 0 write    words 0 to 3, banks ``{c[0], 0..3}``
   half 1 write    words 4 to 7, banks ``{c[0], 4..7}``
   read ``k``      words ``2k`` and ``2k+1``, banks ``{c[0], 2k}`` and
                   ``{c[0], 2k+1}``
   ==============  ====================================================

A half therefore writes four different banks and a read touches two. Port A
of every block only writes and port B only reads, so a write and a read never
meet on a port, whatever cells they address. For example, buffer cell 1,029
(``0x405``) keeps its words at address 514 of banks 8 to 15, and the second
read of that cell fetches banks 10 and 11.

Writes
~~~~~~

A half is registered on acceptance and encoded and written in the next cycle.
``cw_ready`` is high when a free cell is waiting for half 0, and for half 1
when the previous enqueue has been taken (it always has, two cycles on). The
unit takes one half per cycle, which is 45 M cells/s.

ECC code
~~~~~~~~

We use a Hsiao (72,64) code. The check column of data bit ``i`` is the
``i``-th 8-bit value of odd weight, taken in numeric order among the 56
values of weight 3 and then the first 8 of weight 5 (``0x1F``, ``0x2F``,
``0x37``, ``0x3B``, ``0x3D``, ``0x3E``, ``0x4F``, ``0x57``). Check bit ``j`` is
the XOR of the data bits whose column has bit ``j`` set. On a read the
syndrome is the stored check XOR the recomputed one.

.. table:: Decoding

   ============================================  ========================
   Syndrome                                      Result
   ============================================  ========================
   zero                                          clean
   equal to the column of data bit ``i``         bit ``i`` flipped back,
                                                 corrected
   weight one                                    check bit in error, data
                                                 clean, corrected
   anything else                                 uncorrectable
   ============================================  ========================

Every column has odd weight, so two flipped bits always give an even,
non-zero syndrome and are never mistaken for one.

Reads
~~~~~

A cell is read as four 16-byte words in four consecutive cycles, so the
store can deliver 22.5 M cells/s against the link's 18.75 M. Each read passes
four register stages: the bank output (banks that were not read are loaded
with zero), the bank multiplexer (a plain OR of the eight even or eight odd
banks), the syndromes and the SECDED correction. The corrected words enter a
16-word queue in LUT RAM that drives ``cq_*``. A cell that was taken for
sending shows its first word on ``cq_data`` seven cycles later and its last
word three cycles after that when ``cq_ready`` stays high. At most three cells are in flight
between the choice and the last word leaving ``cq``.

A corrected word raises its ``ev_ecc_corrected`` bit and goes out corrected.
An uncorrectable word raises its ``ev_ecc_uncorrected`` bit and goes out as
read, and the cell carries ``cq_bad`` on its last word, so the link inverts
the cell CRC and the far end drops it. The queue is unaffected in both cases.

Sequence stamp
~~~~~~~~~~~~~~

Each destination card has a 16-bit counter and a restart flag. When the read
side takes a cell of a destination whose ``cfg_seq_enable`` bit is set, word
0 of that cell leaves with the flag in header bit 16 and the count in bits
15:0, and the counter then advances by one, modulo 2^16. Cells are numbered
in the order the read side takes them, whatever their class or tier, so a
destination sees its numbers rise by exactly one per cell sent. The counter
is chosen by the destination of the queue the scheduler took
(``read_context[6:2]``, carried beside the read), never by the header bits
read back, so an uncorrectable header cannot advance the wrong counter.

``hs_buffer_seq`` keeps the 32 counters and flags in LUT RAM (32 x 17 bits)
beside 32 ``live`` flops. The read of word 0 takes its counter in the cycle
in which its syndrome is formed. In the next cycle, beside the correction,
the counter is written back advanced and the stamp is registered.
The stamp replaces word bits 112 to 96 as the corrected word enters the
cell-out queue, after the SECDED correction, so a cell whose word was
uncorrectable still takes a number and leaves with ``cq_bad``. The far end
then drops it on its CRC and sees a gap. The stage adds no cycle, and
``cq_valid``, ``cq_ready`` and the seven cycles from take to first word are
as before. With the enable bit clear the word is left as read, so bits 22:0
stay zero as the packer wrote them.

Takes come at least four cycles apart, and the write-back is visible two
cycles after the read, so the next take of the same destination always reads the
advanced value. The write is also forwarded to a take in the very next
cycle, so the stage stays right if the read side ever takes faster.

The restart state is a count of 0 with the flag set. A destination reads as
restart while its ``live`` flop is clear, and the memory itself is never
cleared. ``core_rst`` clears every ``live`` flop, and a clear enable bit
holds its destination's flop clear, so setting the bit starts that
destination from a restart exactly as a core reset does. The first write
after that sets ``live``. The flag stays set on every cell until the count
wraps, so it is on exactly the cells numbered 0 to 65,535 after a restart.
For destination 6, class 0, the headers after a core reset run
``0x30010000``, ``0x30010001`` and so on to ``0x3001FFFF``, and then
``0x30000000``, ``0x30000001``. A transmit reset or a relink does not touch
the counters.

Error injection
~~~~~~~~~~~~~~~

When ``cfg_ecc_inject`` is non-zero, the next half accepted has data bit 0
(value 1) or data bits 0 and 1 (value 2) of its first word flipped after
encoding, and ``ecc_inject_done`` pulses once. The unit injects once per
non-zero period of ``cfg_ecc_inject``, so the register that drives it is
expected to clear itself on ``ecc_inject_done``. The flip lands in word 0 or
word 4 of the cell.

Free list and queues
--------------------

Free list
~~~~~~~~~

Free buffer cells wait in a FIFO of 2,048 entries (2 EBRs), each an 11-bit
cell number with a parity bit. After ``core_rst`` is released the list is
filled with cells 0 to 2,047, one a cycle. That takes 2,048 cycles, 22.8 us at
90 MHz, and ``cw_ready`` stays low until it is done. The head of the list is
prefetched into the block RAM output register, so one cell can be taken every
cycle. A cell returns to the list in the cycle after its last word has been
read from the banks, and ``free_valid`` pulses with its destination on
``free_dest`` at the same time.

Queue state
~~~~~~~~~~~

Each of the 128 context queues is a linked list. The link memory (2,048
entries of 36 bits, 4 EBRs) holds, for every cell, the number of the next cell
with its parity bit and that next cell's deadline and monitor tag. Keeping
them with the link means that a dequeue gets the new head's deadline and tag
in the same read. The tag took the 8 bits that the 28-bit entries of release
1.1 left unused in the four EBRs.

.. table:: State per queue

   ==============  =========  =============================================
   Field           Storage    Meaning
   ==============  =========  =============================================
   head            LUT RAM    first cell, 11 bits and parity
   tail            LUT RAM    last cell, 11 bits and parity
   count           LUT RAM    cells queued, 0 to 2,048
   tier2_count     LUT RAM    length of the tier-2 run at the front
   mark            LUT RAM    cells that were queued at the last epoch
                              boundary and are still there
   nonempty        both       count is not zero
   single          flip-flop  count is one
   double          flip-flop  count is two
   tier2           flip-flop  the head is tier 2 (``ctx_held``)
   expired         flip-flop  the head was found late by the sweep
   head deadline   both       deadline of the head cell
   head tag        LUT RAM    monitor tag of the head cell
   ==============  =========  =============================================

The LUT RAM contents are only trusted while ``nonempty`` is set, so a reset
needs to clear the flip-flops only. The exception is the two LUT RAM copies
of ``nonempty`` itself, one read by the queue operation's lookup and one by
the sweep cursor. They are written with the flags and cleared while the free
list fills, before any operation can run. A LUT RAM read of 128 entries takes
about 40 LUTs, far less than a 128-way select of flip-flops (see the attempts
at the end of this page).

Queue operations
~~~~~~~~~~~~~~~~

Queue state changes through one operation a cycle. An operation is chosen
and its entry read in one cycle, and computed and written back in the next
(the flip-flop state one cycle later), with a bypass when an operation hits
a queue that one of the two before it changed. The dequeue
commit goes first, then the enqueue, then the sweep.

* Enqueue. Runs once per cell, after half 1. If the queue was empty the cell
  becomes the head. Otherwise the link of the old tail is written with the new
  cell, its deadline and its tag. The cell becomes the tail and the count goes
  up. The tag's ``ok`` bit is cleared when ``held`` is set for the
  destination in the operation's cycle or the queue's ``tier2_count`` is not
  zero (:doc:`rates`).
* Dequeue. The read side takes a proposal of the scheduler only when the
  check registered with it has passed (see the choice pipeline), so the
  queue is non-empty and its destination is not held in the cycle of the
  take. It reads the head's link in the first read cycle, and the commit in
  the next cycle makes the next cell the head. An enqueue that links a cell behind the head
  while the link read is in flight is caught and its value used in place of
  the block RAM output, which is undefined for a read that meets a write.
* Sweep. Described below with the tiers.

Takes and occupancy
~~~~~~~~~~~~~~~~~~~

The monitor's view of a take is formed beside the commit. In the cycle after
the accept the read side reads the head's deadline and tag from their LUT RAM
copies, addressed by a second copy of ``read_context`` that Yosys must keep,
because ``read_context`` also feeds the queue lookup. Nothing writes that
head before the commit, so the values are those of the cell taken. The
commit registers them with ``now_ts`` and the destination's ``hold_epoch``
of that cycle. In the next cycle the cell is judged and its residual formed
from those copies, and every take output is registered again, so it is valid
with ``take_valid`` two cycles after the commit, one cycle after
``ev_dequeue``. The split keeps the epoch select and the deadline arithmetic
out of the commit cycle, where they were the worst core path of one seed.
None of this logic feeds the scheduler or the queue operation.

``occupancy`` is a counter of its own, raised when half 0 takes a cell from
the free list and lowered when the read side returns it, and cleared by
``core_rst``. While the free list fills it reads 0.

The destination on ``cq_dest`` travels with each word through the store's
read stages and its cell-out queue, so it always belongs to the word on
``cq_data``.

Pointer parity
~~~~~~~~~~~~~~

Parity is checked on every pointer where it is used: the free cell taken for
half 0, the head when a read starts, the old tail at an enqueue onto a
non-empty queue, and the next pointer at a commit that leaves the queue
non-empty. A failure pulses ``ev_ptr_parity`` and sets ``ptr_fatal``. From
then on ``cw_ready`` stays low and no further cell is taken for sending,
because the queues can no longer be trusted. A read already started
completes. Only ``core_rst`` clears the state.

Scheduler
---------

Eligibility
~~~~~~~~~~~

A queue is eligible when it is non-empty, its destination is not held
(``held``, the second register stage behind ``xoff_eff``) and fewer than
three cells are in flight to ``cq``. Each eligible queue is in one of two
tiers, decided by its head.

* Tier 1 holds queues whose head has been waiting under the latency contract.
  The earliest head deadline wins. Two deadlines are compared by the sign of
  their 16-bit difference, which orders them the same way as comparing each
  one with ``now_ts`` as a signed difference (see the wrap argument below).
  Ties go to the lower context number.
* Tier 2 holds the rest. Class 0 goes first, and within the class the
  destinations are served round robin, starting after the one served last.

Tier 2 is served when tier 1 has no eligible queue. While both tiers have
eligible queues, the scheduler counts the tier-1 cells sent. When that count
reaches ``cfg_tier2_share - 1`` the next cell comes from tier 2 and the count
restarts, so with the default of 8 a backlog in tier 2 gets one cell in eight
and can never starve.

The share rule is registered. ``share_due`` is loaded every cycle from the
count that the share counter will hold next (cleared, kept or raised by one),
compared with a local copy of ``cfg_tier2_share``, so the tier choice starts
at a flop and the host block's register drives only that copy. At a constant
setting the rule gives the same choice in every cycle as the compare it
replaced, and a simulation assertion in ``hs_buffer_sched`` checks this
whenever the setting has been steady for three cycles. A new setting acts two
cycles later than the compare did, which is well inside the uncertainty of a
register write that crosses from ``host_clk``.

Tier membership
~~~~~~~~~~~~~~~

Every queue keeps ``tier2_count``, the number of cells at its front that are
tier 2. The head is tier 2 when this count is non-zero or the head is
expired. The count is set as follows:

* An enqueue while the destination is held makes every cell in the queue
  tier 2, the new one included (``tier2_count = count + 1``).
* A sweep visit while the destination is held does the same for the cells
  queued so far.
* At an epoch boundary the cells that were queued at the previous boundary
  join tier 2 (see the wrap argument).
* A dequeue lowers ``tier2_count`` by one when it is not zero.

This goes slightly further than marking each cell held or not at enqueue. A
cell that was queued while its destination was free but then sat through a
hold is no longer under the latency contract, and at the release it belongs
with the backlog rather than ahead of fresh frames. A cell still waiting in a
queue that becomes held is treated the same way. As a result the tier-2 cells
of a queue are always a run at its front, and a count is all we need to
store. ``ctx_held`` is the tier-2 flag of each queue's head, which is high
exactly while the queue holds a tier-2 cell.

Choice pipeline
~~~~~~~~~~~~~~~

A proposal is formed in eight register stages after the queue flags, one
tree level each, so that no stage has more than one 16-bit comparison:

.. table:: Choice pipeline

   =====  ===============================================================
   Stage  Work
   =====  ===============================================================
   1      eligible queues of each tier, with the drop mask below
   2      tier-1 level 1, ordered by ``right_first`` without a comparator
   3 - 7  tier-1 levels 2 to 6, drop at the inputs of levels 3 and 4
   8      level 7, tier choice and share rule, proposal check, the take
   =====  ===============================================================

Level 1 needs no comparator because the order of the two queues of a pair
changes only when one of their heads changes. The buffer keeps one flag per
pair (``right_first``, set when the odd queue's head deadline comes first)
and recomputes it in the write-back of every new head, against the other
head's deadline, which a second copy of the deadline memory supplies to the
queue operation. The tier-2 path registers the class, the candidate set, the
lowest candidate and its number, and its result is as old as the tier-1
root. A new proposal comes out every cycle, and the read side takes one at
most every four cycles.

Proposal check
~~~~~~~~~~~~~~

The last stage also looks up the live flags of its three candidates (the two
level-6 entries and the tier-2 choice), and the hold of the two next-cell
slots described below, in parallel with the level-7 comparison. It checks
whether the queue is non-empty and its destination not held, using
``hold_sample`` a cycle before it becomes ``held``, and whether the take will
leave the queue empty. The flags are those of the cycle of the take with one
exception. The commit of the previous take reaches the flags at the end of
the fourth cycle after it, so for a proposal of that same queue the emptying
test uses ``double`` in place of ``single``.

``xoff_eff`` is registered twice in the buffer, first into ``hold_sample``
and then into ``held``. The check used to read ``xoff_eff`` directly. On the
device its 32-way selects by the destinations of the next-cell slots were
then placed beside the flow-control receiver at the right edge, and the path
from the slots to the take carried about 8 ns of routing out and back. It
was the critical path of two seeds on the full device (83.4 and 83.5 MHz).
With the local sample a hold reaches the buffer one cycle (11 ns) later,
which is small against the 107 ns of one flow-control word.

The same stage decides the take itself. The read side gives the scheduler
the next state of its own readiness (``take_ready_next``, built from the
next values of ``read_count``, ``in_flight`` and ``init_busy``), and the
scheduler registers ``take_planned`` when the proposal passes its check and
the read side will have room. A queue is therefore never taken empty or
held. ``accept`` is ``take_planned`` gated only by ``ptr_fatal``, which
is left out of the next-state term because the free-list parity check
behind it starts at a block RAM output with a clock-to-out of 4.3 ns. A
take happens in the same cycle as when ``accept`` was formed from the read
side's registers.

The flags, the head deadlines and ``right_first`` are written one cycle
after the queue memory, from a register stage of their own. These nets reach
every leaf of the tree, and the register keeps the compute logic of the
queue operation off them. The lookup of the next queue operation forwards
both the operation being computed and this stage.

Stale proposals
~~~~~~~~~~~~~~~

A proposal rests on queue state about ten cycles old. After a take, the
tree still carries the old head of that queue, and its deadline, until the
commit has written the new head and that head has climbed the tree. Left
alone, the queue would win the next two proposals on the deadline of the
cell just sent. In the r4_long_then_short scenario this let the deep
context of eight long frames send ahead of short frames with earlier
deadlines, and 558 frames missed the 15 us bound.

To avoid this, every tier-1 take, and every take that empties a queue,
drops that queue for the take cycle and the four after it. The queue is
kept off the leaves, any entry naming it is removed at the inputs of levels
3 and 4, and a tier-2 choice naming it is passed over. The next take can come four cycles
later, and its proposal was formed from level-3 entries chosen before the
take, so a removed entry takes its whole subtree with it.

The drop check at levels 3 and 4 is built from registers close to each
node. ``take_drop`` is registered with the take. Beside the proposal the
scheduler registers ``proposal_group``, its destination as a one-hot
vector, and keeps ``recent_group``, the same vector for the queue in the
drop window. An entry at the input of level 3 covers the four classes of
one destination, so it needs its own bit of each vector and a compare of
its two low context bits. An entry at level 4 picks one of two bits with
its third context bit. The node compares the two deadlines without looking
at the drop inputs, and the drop check only meets the comparison in the
final select. After a ``ptr_fatal`` the drop logic still runs on
``take_planned``, which changes nothing that can be seen, because no cell
is taken again until ``core_rst``.

A tier-1 queue that still has cells competes meanwhile at the root with
the deadline of its next cell. The link read of the take returns that
deadline two cycles after the take, and the scheduler loads it into one of
two next-cell slots in the same cycle as ``commit_link``. The slot stays
valid for nine cycles, until the tree shows the new head, so the proposal
for a take four cycles after the first one already sees it. A slot wins at
the root only when its deadline is strictly earlier than both level-6
entries, and it is cleared when its queue is taken again or when the commit
finds the next cell in tier 2. Two slots are needed because takes of two
deep queues can overlap, and with one slot the bench saw a queue left out
while the other deep queue held the slot.

A slot also registers at its load whether a take will empty the queue.
The flags then still show the count before the first take, so ``double``
gives the answer, and later enqueues can only make it pessimistic.

We first fed the slot from the commit cycle through a bypass. That put the
tier check of the queue operation and the slot multiplexer in front of the
128-way flag lookups of the proposal check, and the unit fell to 74.3 MHz.
Loading from the link read a cycle earlier leaves only registers at the
root.

For example, context 9 holds 30 cells, each with a deadline 10 ticks after
the one before, and context 7 holds single cells at deadlines in between.
When the head of context 9 (deadline T) is taken, a slot shows T + 10 two
cycles later, and context 7 at T + 4 is sent first. Before the slots, the
next proposal still named context 9 at T.

Together with the other cases this gives the following departures from
earliest deadline first.

.. table:: Departures from the specified order

   ===========================================  ============================
   Case                                         Effect
   ===========================================  ============================
   proposal taken four cycles after a tier-1    the other seven queues of its
   take or a take that emptied a queue          group of eight (contexts
                                                ``8k`` to ``8k+7``) can be
                                                left out
   proposal taken five to seven cycles after    the other three queues of its
   such a take                                  group of four can be left out
   only the dropped group holds tier-1 cells    the link slot stays unused,
                                                and tier 2 does not take it
   third deep tier-1 take within eight cycles   the slot closer to its end is
   of the first                                 reused, so its queue can miss
                                                one proposal
   next cell in tier 2                          it can be sent as tier 1 in
                                                the cycle before the commit
                                                clears its slot
   next cell turned tier 2 by an epoch          it can still be sent as tier
   boundary while in a slot                     1 for up to nine cycles
   ===========================================  ============================

Each departure sends one cell one link slot (53.3 ns) ahead of a cell with
an earlier deadline. The unused link slot in the third case is why 64
single-cell queues drain in 257 cycles rather than 252. Tier 2 never gains a
link slot from a drop, because the tier choice takes "any tier-1 queue" from
an OR of the leaves carried beside the tree, which nothing drops, and from
the next-cell slots. From the cycle a cell is linked onto an empty queue, its first word reaches ``cq_data`` after 17
cycles and its last after 20, six more than with the previous four-stage
tree. The admission margin in :doc:`rates` counts this time.

R4 worked examples
~~~~~~~~~~~~~~~~~~

Case A is a deep queue holding a fresh frame back. All eight ports finish a
1,522-byte frame for context 9 at about tick T, and then 64-byte frames arrive
for other contexts. The descriptors of the long frames all carry about T, so
every one of their cells has a deadline near T + 169. A 64-byte frame that ends
2 us later (23 ticks) has a deadline of T + 192.

.. table:: Case A, sending order

   ===================================  ==============  ==================
   Cells                                Deadline        Sent
   ===================================  ==============  ==================
   context 9, up to 216 cells           T + 169         first, in 11.5 us
   other contexts, one 64-byte frame    T + 192 onward  after, by deadline
   ===================================  ==============  ==================

The last cell of the long frames leaves 11.5 us after T, inside the 15 us
budget, and each short frame is served in its deadline order after them.
Round robin would have alternated with the short frames and stretched the
long burst to about 31 us.

Case B is a released backlog. Destination 5 is held for 2 ms and context 20
collects 213 cells meanwhile, all tier 2. At the release, fresh frames keep
arriving for other destinations at the full ingress rate of 17.0 M cells/s.
Oldest first would send the whole backlog first and hold the fresh frames
for 213 x 53.3 ns = 11.4 us beyond their own queueing. With the tiers the
fresh cells stay in tier 1 and the backlog takes one slot in eight.

.. table:: Case B with cfg_tier2_share = 8

   ====================================  ==================================
   Quantity                              Value
   ====================================  ==================================
   tier-2 rate while tier 1 is busy      18.75 / 8 = 2.34 M cells/s
   backlog drained in                    213 / 2.34 M = 91 us
   tier-1 service meanwhile              16.4 M cells/s against 17.0 M in
   tier-1 growth over the drain          about 55 cells, 2.9 us at most
   ====================================  ==================================

A fresh frame therefore waits at most about 2.9 us longer than with no
backlog at all, against 11.4 us with oldest first. A share of 16 gives tier 2
6.25% of the link, which fits inside the 9.2% the link has spare at full
ingress, so tier 1 does not grow at all and the backlog takes about 182 us.

Timestamp wrap
~~~~~~~~~~~~~~

``now_ts`` wraps every 65,536 ticks (5.83 ms), while a held cell may wait for
seconds. The hardware only sees ``now_ts - deadline`` modulo 2^16, so it must
never compare deadlines that lie 2^15 ticks or more apart. We make sure of
that with three rules.

1. Tier 2 never compares deadlines. Any cell that waited through a hold is
   tier 2 (rules above), so a hold of any length cannot produce a wrong
   comparison.
2. Epoch aging. Bit 13 of ``now_ts`` toggles every 8,192 ticks (0.73 ms). At
   the first sweep visit of a queue after a toggle, ``tier2_count`` becomes at
   least ``mark``, and ``mark`` becomes the current count. Dequeues lower
   ``mark`` like ``tier2_count``. A cell still queued at two boundary visits in
   a row is thus tier 2.
3. Head window. The sweep marks a head expired when ``now_ts - deadline``,
   taken as unsigned 16 bits, lies in [2^14, 2^15), that is 1.46 to 2.91 ms
   late. The flag stays until the head changes, and a new head is checked at
   its queue's next visit.

The sweep visits one queue a cycle. A visit that must write state waits for
the operation slot, which is free in at least one cycle of four, so a full
round takes at most 512 cycles, or 64 ticks. Whether a visit needs a write is
taken from flags one cycle old, read a cycle ahead at the cursor's next
position from the copy of ``nonempty`` and from a LUT RAM of the
``now_ts[13]`` seen at each queue's last visit. That memory has no reset. The
cursor writes every entry within 128 cycles of ``core_rst``, long before the
free list is full and the first cell can be queued. A queue that turned
non-empty in that cycle holds only new cells, and they are counted from the next boundary, which
keeps the bound below. A late head found by the visit is marked one cycle
later, unless an operation touched its queue in between.

Now take any tier-1 head at tick t. By rule 2 it was queued after the visit
for the boundary before last, so it has waited less than 2 x 8,192 + 64 =
16,448 ticks. Its deadline was set by the packer to a frame end plus 169
ticks, and that frame ended before the cell was closed. We also assume that
the packer never hands over a cell more than 4,096 ticks (364 us) after its
deadline, which its deadline close keeps far below. The true lateness
``t - deadline`` of every tier-1 head therefore lies between -169 and
16,448 + 4,096 = 20,544 ticks. Any two such deadlines are less than 20,713
ticks apart, below 2^15 = 32,768, so the sign of their 16-bit difference is
the sign of their true difference, and each one compared with ``now_ts`` as a
signed 16-bit value is correct too. Rule 3 catches a head that turns late at
the front of its queue, and rule 2 covers the cells behind it, which the head
window never sees.

Status outputs
--------------

``sendable_cells`` counts the tier-1 cells queued for destinations that are
not held. The tier-2 cells of a queue are its ``tier2_count``, so an expired
head without tier-2 cells is served in tier 2 but still counted in
``sendable_cells``. Every destination keeps its tier-1 count in LUT RAM, and
every queue operation changes its destination's count two cycles later by
the difference it made to ``count - tier2_count``.

The total is a running sum rather than an adder tree. A change of a
destination that counts reaches it five cycles after its queue operation.
A cursor visits one destination a cycle and adds or removes its count when
its ``held`` bit no longer matches, so the total follows ``xoff_eff`` within
36 cycles (0.4 us).

The tier-2 cells are not totalled here. Each queue operation that changes
its destination's tier-2 count gives ``tier2_change_valid`` three cycles
later, with the destination and the change, and the classifier keeps its own
count per destination and sums them over the destinations that it sees free
(:doc:`ingress`). Rule (c) of :doc:`rates` then takes both of its sums from
one view of XOFF. For example, when destination 3 is held and a sweep turns
its 32 queued cells tier 2, ``tier2_change`` reports +32 for destination 3,
and at the release the classifier adds those 32 to its sum in the cycle it
adds the destination's units.

The packer's close thresholds count the sendable cells by deadline, so the
buffer reports what changes ``sendable_cells`` in the cycle that the running
sums take it, two cycles before the total shows it. Each enqueue and each
take gives ``queue_valid`` with the cell's deadline bucket, and
``queue_blocked`` when the cell is not counted: its destination is not
counted or the cell is tier 2. A taken cell is tier 2 when its queue held
tier-2 cells, since those are the first cells of the queue. Tier-1 cells
that leave the total otherwise are reported as numbers, ``moved_change``
when a sweep or an enqueue to a held destination turns them tier 2, and
``moved_visit`` when the cursor removes a destination that is now held.
Cells that rejoin the total when a destination is released are not reported
(:doc:`packer`, close threshold).

``idle_close_req`` is a one-cycle pulse when the link is up, fewer than three
cells are in flight and no queue of a destination that is not held holds a
cell. The last condition is an OR of the queue flags two cycles old, taken
beside the scheduler because its proposal trails a new cell by ten cycles.
After a pulse the next comes at least eight cycles later.

Events
------

.. table:: Event outputs

   ===================  ======  =====================================================
   Event                Kind    When
   ===================  ======  =====================================================
   ev_enqueue           pulse   a cell was linked onto its queue
   ev_dequeue           pulse   a cell was committed as sent and left its queue
   ev_ecc_corrected     2 bits  one bit per word read with a corrected error
   ev_ecc_uncorrected   2 bits  one bit per word read with an uncorrectable error
   ev_ptr_parity        pulse   a pointer failed parity (several in one cycle count
                                once)
   ptr_fatal            level   set with the first parity failure until ``core_rst``
   ecc_inject_done      pulse   an ECC error was injected
   ===================  ======  =====================================================

Reset
-----

``core_rst`` flushes every queue, cancels the cells in flight to ``cq`` and
clears ``ptr_fatal``, the share and round-robin state and the sequence
numbers, so every destination restarts. ``cq_valid`` is low
in reset and stays low until a new cell is read. The free list then refills
over 2,048 cycles with ``cw_ready`` low. No ``free_valid`` is sent for the
flushed cells, so the admission counts in the same domain must be cleared by
the same reset.

The scheduler has its own release stage (``hs_reset_stage``, instance
``sched_reset``), set by ``core_rst`` and cleared on the next edge, so its 585
reset flops are off the buffer's release net. It leaves reset one cycle after
the rest of the buffer. No queue can hold a cell
that early, because the free list is still refilling, and the scheduler's
state does not move from its reset values while every queue is empty. A
simulation assertion checks that no queue is non-empty in that cycle.

Results
-------

The unit is checked with ``make -C tb/unit/buffer lint sim icarus pnr``. The
``pnr`` target runs ``flow/ooc.sh``, which places the unit out of context at
the 120 MHz of ``flow/ooc_targets.txt`` with the static placer and seed 1.

.. table:: Out-of-context build, before and after the timing work

   ==========================  ================  ================
   Figure                      Before            After
   ==========================  ================  ================
   core_clk after routing      87.4 MHz          101.3 MHz
   TRELLIS_COMB (nextpnr)      12,726            12,363
   LUT4 (Yosys)                8,548             9,097
   CCU2C (Yosys)               1,215             715
   TRELLIS_DPR16X4 (Yosys)     185               241
   TRELLIS_FF                  6,970             8,499
   DP16KD                      70                70
   ==========================  ================  ================

The "before" column is the committed unit run through the same flow (its
earlier figure of 91.7 MHz was placed against a 90 MHz target). Its worst path ran from the queue flags through the leaf eligibility and two
levels of the deadline tree into the level-2 register (11.4 ns). We changed
these paths:

.. table:: Paths changed

   ===============================================  ==========================
   Path                                             Change
   ===============================================  ==========================
   flags, eligibility and two tree levels           eligibility registered,
                                                    one tree level a stage
   queue operation into the flags of all 128        flag write stage
   queues
   level-1 comparators                              ``right_first``, computed
                                                    once per new head
   proposal check on the take path (128-way         registered with the
   lookups of ``nonempty`` and ``held``)            proposal
   SECDED syndrome and correction in one stage      two stages
   priority select into the 128-way flag lookups    ``lookup_context``,
                                                    registered a cycle ahead
   per-destination counters and two adder trees     running sums with a
   for ``sendable_cells``                           cursor, counts in LUT RAM
   12-bit count compares in the enqueue write-back  the ``nonempty`` flag
   ===============================================  ==========================

The unit still misses 120 MHz alone, so the third that the full device takes
back would leave it near 68 MHz against the 90 MHz core clock. The worst path
left (9.9 ns) runs through one level-3 node of the deadline tree: the 16-bit
comparison, the drop check on its inputs and the output multiplexer, with
about 6 ns of the path in routing. A drop check fed only from registers
shortens it, but the 64 single-cell queues then drain in 261 cycles, over
the bench's limit at that time (260 cycles, a count an earlier build had
reached). No hold violation was reported.

The logic is 3% smaller than before. Level 1 lost its 64 comparators and the
destination counts moved into LUT RAM, and the pipeline registers and the
candidate lookups spend most of that again. The unit stays well above the
8,000 LUTs estimated for the buffer and scheduler. Most of the difference is
the 127 multiplexers of the deadline tree, 23 bits each, which any 128-way
choice made every cycle needs.

With this unit the top-level testbench passes its CI set (22 scenarios) and
the release scenarios ``xoff_beyond_fill`` and ``xon_release_1518``. The
last two fail with rule (c) of :doc:`rates` taken without the tier-2 cells,
because frames of other destinations are dropped at the release.

The next-cell slots were added later to make the release scenario
r4_long_then_short meet the 15 us bound. We ran that scenario, the CI set
and the out-of-context build before and after them.

.. table:: Next-cell slots, before and after

   ================================  ==================  ==================
   Figure                            Before              After
   ================================  ==================  ==================
   r4_long_then_short                FAIL                PASS
   frames over 15 us                 558                 0
   worst latency                     16.39 us            13.41 us
   admission drops                   399                 394
   CI set (22 scenarios)             pass                pass
   core_clk after routing            101.3 MHz           101.4 MHz
   TRELLIS_COMB (nextpnr)            12,363              12,674
   LUT4 (Yosys)                      9,097               9,310
   CCU2C (Yosys)                     715                 754
   TRELLIS_FF                        8,499               8,558
   ================================  ==================  ==================

The worst path after the change is again a level-3 node of the deadline
tree with its drop check, from ``decision_context`` (9.9 ns, 6.9 ns of it in
routing). No hold violation was reported. The release scenarios
``xoff_beyond_fill`` and ``xon_release_1518`` were not run again.

Registered take and local drop checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On the full device (run 05, seed 1) the worst core path was then 10.88 ns
against 11.11 ns, from the read side's ``read_count`` register to a level-3
register of the tree, with 9.0 ns of routing. It crossed two nets with a
large fan-out. ``accept`` (38 loads, driven by the LUT that combined
``take_ready`` with the registered proposal check) fed ``take_drop`` (63
loads), which reached the drop check of every level-3 and level-4 input, the
tier-2 check and the drop window registers. Out of context, seed 1 stopped
at the same node, this time from ``decision_context``. Synthesis had built
the tier-2 round-robin mask (``~((2 << d) - 1)``) as a 32-bit carry chain
and reused its outputs to decode ``decision_context`` for the drop checks,
so the whole chain sat in front of the level-3 select.

We did not add a stage this time. The changes move logic off those nets
and keep every take in the same cycle:

.. table:: Changes

   ==================================================  ==========================================
   Change                                              Effect
   ==================================================  ==========================================
   take registered from ``take_ready_next`` and the    no logic between the read side's state
   proposal check, ``accept`` gated by ``ptr_fatal``   and the loads of the take
   only
   ``proposal_group`` and ``recent_group``, one bit    each tree input reads its own bits and
   per destination                                     compares two context bits
   ``proposal_group`` selected from one-hot forms of   no decoder behind the root select
   the candidates (``t2_lowest``, a group vector
   loaded with each slot, 4-bit decodes of the two
   level-6 entries)
   deadline order in ``hs_edf_level`` taken without    the drop check runs beside the
   the drop inputs                                     comparison, not in front of it
   tier-2 round-robin mask from equality terms         no carry chain shared with the drop checks
   late check on ``lookup_active`` and                 the operation select is off the enables of
   ``lookup_context``, without the terms that          the per-queue flags
   ``late_touched`` already covers
   epoch rule compares ``mark`` with both candidates   the held select is not in front of the
                                                       12-bit comparator
   ==================================================  ==========================================

We ran ``flow/ooc.sh`` (static placer, seed 1) and the same nextpnr command
with seeds 2 and 3 on its netlist, before and after the change.

.. table:: Out-of-context build, registered take

   ==========================  ==================  ==================
   Figure                      Before              After
   ==========================  ==================  ==================
   core_clk, seed 1            101.4 MHz           111.4 MHz
   core_clk, seed 2            106.1 MHz           112.5 MHz
   core_clk, seed 3            106.0 MHz           109.3 MHz
   TRELLIS_COMB (nextpnr)      12,674              12,795
   LUT4 (Yosys)                9,310               9,449
   CCU2C (Yosys)               754                 745
   TRELLIS_DPR16X4 (Yosys)     241                 241
   TRELLIS_FF                  8,558               8,715
   DP16KD                      70                  70
   ==========================  ==================  ==================

.. table:: Worst path of each run

   ======  ======  ======================================  =======  =======  ========
   Run     Seed    Start and end                           Total    Logic    Routing
   ======  ======  ======================================  =======  =======  ========
   Before  1       ``decision_context`` to a level-3       9.86     2.95     6.91
                   register, through the carry chain
                   of the tier-2 mask
   Before  2       queue operation request to the          9.42     1.84     7.59
                   ``expired`` flag of queue 114,
                   through ``sel_context`` and the
                   late check
   Before  3       the same, to the ``tier2`` flag of      9.43     2.02     7.42
                   queue 112
   After   1       ``sweep_cursor`` to the sweep's         8.97     2.02     6.96
                   late register, through the head
                   deadline lookup
   After   2       ``t2_context`` to ``take_drop``,        8.89     1.84     7.05
                   through the tier-2 drop check and
                   the tier choice
   After   3       ``lookup_context`` to ``op_tier2``,     9.15     1.84     7.31
                   the 128-way flag lookup of the
                   queue operation
   ======  ======  ======================================  =======  =======  ========

The tree and its enable no longer appear among the worst paths, and the
slowest of the three seeds went from 101.4 to 109.3 MHz. The unit still
misses 120 MHz alone. What limits it now is spread over three places, each
with about 7 ns of routing in 9 ns: the sweep's head deadline lookup, the
tier-2 drop check in front of the registered take, and the 128-way flag
lookups of the queue operation. A first version decoded ``proposal_group``
behind the root select, and one seed stopped there at 101.8 MHz (9.82 ns),
which is why the group is now selected from one-hot forms of the
candidates.

The function is unchanged. In the bench the cycle and queue of every take,
the cycle and first four bytes of every word on ``cq_data``, and the
``tier2`` and ``expired`` flags of every cycle match the committed design,
so the departures from the specified order above still hold as listed. The
CI set (22 scenarios) and the release scenarios ``r4_backlog_release``,
``xon_release_1518``, ``full_117_128ctx`` and ``xoff_beyond_fill`` pass. We
did not place the full device again, so the effect on the 10.88 ns path of
run 05 has not been measured. No hold violation was reported in any of the
six runs.

The designer's smoke bench (``tb/unit/buffer``) runs in Verilator and checks
the content and per-context order of every cell that leaves. Its phases are
deadline order with a deep queue and a pair whose odd queue comes first, the
rate over single-cell queues, hold and release with the tier share and the
two totals, ECC injection of one and two bits, link down and idle close
requests, aging through a timestamp wrap, 1,500 cells of random traffic with
random holds and link stalls, reset in mid-traffic, and a corrupted
free-list pointer. In every cycle it also checks that a take names a
non-empty queue whose destination is not held, that no commit finds an empty
queue, and that ``lookup_context`` and ``lookup_active`` match the
operation they were registered for. After the random traffic it compares
both totals with a direct sum over the queues. It is a designer's check and does not replace the unit
testbench. Under Icarus the bench runs only its four-state mode (``make
icarus``), which releases reset and checks that no control output is unknown
for 300 cycles. A full bench run under Icarus is too slow to be useful.

.. table:: Bench results

   ==========================================  ===============================
   Check                                       Result
   ==========================================  ===============================
   ``make lint`` (Verilator, Icarus, Yosys)    clean
   ``make sim``                                PASS, 67,499 cells, no error
   64 single-cell queues, ``cq_ready`` high    257 cycles for the 63 cells
                                               after the first, limit 302
   ``make icarus``                             PASS
   ==========================================  ===============================

The rate check holds the scheduler to the link's pace. A link slot is eight
``tx_clk`` cycles at 150 MHz (53.33 ns), which is 4.8 ``core_clk`` cycles at
90 MHz, so the 63 cells after the first may take at most
63 x 4.8 = 302.4 cycles while cells wait. It replaced a limit of 260 cycles
that only recorded what an earlier build reached.

The original checks were each seen to fail, when the bench was written, on a
copy of the RTL with one planted bug: the deadline comparison inverted, the share never due, the SECDED correction
removed, the hold demotion removed, the epoch aging removed, the link forward
removed, and (four-state mode) ``ptr_fatal`` left without reset. The checks
added with the new pipeline failed on these bugs: ``right_first`` inverted
(cells sent ahead of an earlier pair member), the ``double`` lookup replaced
by ``single`` (a queue taken while empty), the drop window never opened or one
cycle short (a queue taken while empty and, under the earlier limit of 260
cycles, the single-queue rate missed), and queue changes
added to the totals while their destination is held (both total checks).
Taking the tier choice from the root's valid bit instead of the OR beside the
tree gave a tier-2 cell after only four tier-1 cells before the level-3 drop
was added. With the level-3 drop in place the bench no longer sees that bug.
The order check no longer exempts a queue sent twice in a row. On the
scheduler without next-cell slots it reported 12 order errors in phase 1,
and with only one of the two slots in use four. The rate check with its
present limit failed on a copy whose read side waits for ``read_count`` to
reach zero before the next take (314 cycles against 302). The check that
``lookup_active`` equals the selected operation failed 178 times on a copy
that leaves out its sweep term.

Not covered by the bench: the parity checks on the head, tail and link
pointers (only the free-list check is exercised), the round-robin order
inside one class of tier 2, the length of the next-cell window (a window cut
from nine cycles to five still passes), the tier-2 cases of a next cell, and
hold time.

Sequence stamp checks
~~~~~~~~~~~~~~~~~~~~~

For the stamp the smoke bench writes a real header into word 0 of each cell
(reserved and sequence bits zero) and runs every phase with
``cfg_seq_enable`` at ``0x5A5AF0F0``, so enabled and disabled destinations
mix throughout. The destination and cycle of each take are recorded, and
every cell that leaves is checked against a counter model of that
destination: bits 22:17 zero, bits 22:0 zero while the destination is
disabled, and otherwise the expected number and flag. A cell taken from 4
cycles before to 12 cycles after a change of its enable bit may show either
setting. A second bench (``tb_buffer_seq.sv``, ``make seq``) drives
``hs_buffer_seq`` alone with a take in 70% of the cycles over four
destinations, random enable changes and resets, so the forward to a take in
the very next cycle is used, which the buffer itself never needs.

.. table:: Stamp results

   ===============================================  ===============================
   Case                                             Result
   ===============================================  ===============================
   takes of one destination back to back            80 cells, takes 4 cycles apart,
   (phase 7)                                        numbers rise by one
   enable set for destination 9 and cleared for     40 cells stamped after the
   destination 4 in mid-traffic (phase 8)           change, from a restart
   core reset in mid-traffic (phase 6)              numbering restarts
   65,540 cells to destination 25 (phase 9)         65,536 cells flagged, then
                                                    number 4 with the flag clear
   uncorrectable word (phase 3)                     the bad cell takes its number
   whole smoke bench                                67,499 cells, 66,569 stamped,
                                                    no error
   ``make seq``                                     82,663 stamps, 1,519 takes
                                                    right behind one of the same
                                                    destination, wrap at 65,536,
                                                    no error
   ``make icarus``                                  PASS
   ===============================================  ===============================

Each check was seen to fail on a copy of the RTL with one planted bug: the
flag cleared one count early (both benches), the counter indexed by
``read_context[5:1]`` (smoke bench), the ``live`` flops kept while the
enable bit is clear (stage bench) and the forward removed (stage bench). The
smoke bench passes with the forward removed, as expected with takes at
least four cycles apart.

Out of context the unit still misses 120 MHz, as it did before the stamp.
We placed the netlists from before and after the stamp with seeds 1 to 5.
Seed 1 is ``flow/ooc.sh`` and the others use the same nextpnr command.

.. table:: Out-of-context build, sequence stamp

   ==========================  ==================  ==================
   Figure                      Before              After
   ==========================  ==================  ==================
   core_clk, seed 1            106.9 MHz           105.7 MHz
   core_clk, seed 2            105.5 MHz           99.5 MHz
   core_clk, seed 3            109.8 MHz           104.8 MHz
   core_clk, seed 4            114.3 MHz           103.5 MHz
   core_clk, seed 5            104.1 MHz           106.5 MHz
   TRELLIS_COMB (nextpnr)      12,809              13,033
   TRELLIS_FF                  8,747               8,867
   TRELLIS_RAMW                241                 251
   DP16KD                      70                  70
   ==========================  ==================  ==================

The mean over the five seeds fell from 108.1 to 104.0 MHz. No worst path
of the after runs passes through the stamp stage. They are the unit's known
limits, each with 7.4 to 8.2 ns of routing: the sweep cursor's lookups
(seeds 4 and 5), the queue operation into ``w_right_first`` (seed 2), the tier-2
drop check into ``take_drop`` (seed 1) and the free-list parity check into
``ptr_fatal`` (seed 3). We take the loss to come from the placement of 224
more cells in a unit whose paths are mostly routing, but we have not shown
that. On the full device (run 09) no worst core path of the four seeds
runs through the buffer or the stamp stage.

Synthesised alone, ``hs_buffer_seq`` takes 150 LUT4, 8 CCU2C, 10
TRELLIS_DPR16X4 and 105 flops, and the buffer synthesised alone grows from
11,917 to 12,117 LUTs (LUT4, two per CCU2C, four per TRELLIS_DPR16X4) and by
120 flops.

In the per-unit table of ``make units`` the release 1.1 unit (``hs_buffer``
without ``hs_buffer_sched``) grew from 5,825 to 6,416 LUTs, or 10.15 %,
which is over the tenth allowed to the field upgrade. The stamp stage is 206
of the 591 LUTs. Most of the rest is the logic of ``hs_buffer`` itself, although
its RTL only gained the two connections to the store. We synthesised the
buffer alone (``flow/unit_synth.tcl`` with ``TOP=hs_buffer``), where that
logic maps to 386 more LUT4 than in release 1.0, to find out why:

.. table:: Own LUT4 of ``hs_buffer``, buffer synthesised alone

   ================================================  ========  ===========
   RTL                                               Default   No ``&dch``
   ================================================  ========  ===========
   release 1.1                                       3,655
   release 1.1, ``cfg_seq_enable`` as last port      3,651
   release 1.1, enables registered in ``hs_buffer``  3,644
   release 1.0 ``hs_buffer`` and store               3,269     3,592
   same, with an unused 32-bit input port            3,655     3,590
   ================================================  ========  ===========

The network that ABC receives for ``hs_buffer`` has the same 12,288 AND
gates in every row. Only the 32 inputs of ``cfg_seq_enable``, which pass
straight through to the store, are added. An unused port of the same width
gives exactly the release 1.1 figure, and with the choice computation
(``&dch -f -r``) left out of the ABC script the two release 1.0 rows come
within 2 LUT4. The growth is therefore a variation of ABC's mapping of
unchanged logic, not logic that the stamp added. The last column was run
only to find the cause, and the flow is unchanged.

Registering the enables in ``hs_buffer`` made the figure worse (6,453
LUTs, +10.78 %), so we cut logic from the unit instead. The largest items
were selects of per-queue flip-flops by a context number. The sweep cursor
read ``nonempty``, ``epoch_seen`` and ``needs_visit`` that way, and
``needs_visit`` was itself 128 flops with a gate each. The queue operation
read ``nonempty`` by ``lookup_context``. We made three attempts, each on the
release 1.1 RTL:

1. The sweep cursor reads LUT RAM copies of ``nonempty`` and of its epoch bit
   a cycle ahead, and ``needs_visit`` and ``epoch_seen`` are gone.
2. The head pointers move from LUT RAM into a block RAM.
3. The queue operation reads ``nonempty`` from a LUT RAM copy.

"Alone" is ``hs_buffer`` without ``hs_buffer_sched`` synthesised by itself
(``flow/unit_synth.tcl`` with ``TOP=hs_buffer``), and the next columns are
the unit's row of ``make units``.

.. table:: Attempts on the size of the unit

   ==================  =====  ==========  ========  =====  ===
   RTL                 Alone  make units  Change    Flops  EBR
   ==================  =====  ==========  ========  =====  ===
   release 1.1         6,444  6,416       +10.15 %  5,696  70
   attempt 1           5,598  5,990       +2.83 %   5,443  70
   attempt 2           5,874  5,884       +1.01 %   5,684  71
   attempt 3           5,990  6,373       +9.41 %   5,696  70
   1 and 3, committed  5,527  5,916       +1.56 %   5,443  70
   ==================  =====  ==========  ========  =====  ===

The same RTL can map about 400 LUTs apart in the two synthesis runs
(attempts 1 and 3), which is the variation described above, but every
attempt is a cut in both.

We kept attempts 1 and 3. Attempt 2 alone gives the lowest whole-design
figure, but it takes a 71st EBR and puts the block RAM's clock-to-out in
front of the read address of the 16 banks and the link memory, where the
LUT RAM head has a flop. Attempts 1 and 3 also remove 253 flops and take
three 128-way selects out of the cursor's lookups and one out of the queue
operation's, two of the unit's known limits. The committed unit is 491 LUTs
under the limit of 6,407, and the growth check of ``make units`` passes. In
the release 1.1.1 run (run 11), with the packer and MAC changes of that
release beside it, the same buffer RTL came to 5,530 LUTs (-5.06 %).

The stamp stage is unchanged. Its ``live`` vector and select account for 97
of its 150 LUT4 (the stage alone maps to 53 LUT4 without them), but a
version that writes ``live`` from a registered one-hot destination took 208
LUT4, and we found no cheaper form with the same behaviour.

None of the attempts changes what is seen at the unit's ports. The copies are
written on the same edges as the flags, the cursor reads a cycle ahead what
the flops would show at its visit, and the late check gets the flag write of
that cycle forwarded. The head memory of attempt 2 is never read in the cycle
in which the same head is written, since a commit writes four cycles after its
take and an enqueue into an empty queue writes before the flags show a cell.
To check this we ran the smoke bench on the release 1.1 RTL and on every
attempt with each output of the unit, and the queue of every take, written
out in every cycle. All 350,909 cycles match for attempts 1, 2 and 3 and the
committed RTL, and the release 1.1 and committed RTL also match with random
initial values in every register and memory (Verilator ``--x-initial
unique``, seed 7). A copy whose cursor reads ``nonempty`` at its present
position instead of its next differs from cycle 2,967 on, and its bench run
fails with 6 errors. The trace is a one-off check and is not part of the
bench.

With the committed RTL, ``make lint``, ``make bench-buffer`` (smoke bench,
stage bench and four-state run) and the CI set of the top-level testbench (47
scenarios) pass. We placed the unit out of context with ``flow/ooc.sh`` (seed
1 only) for the committed RTL and, with the same tools, for the release
1.1 RTL:

.. table:: Out-of-context build, attempts 1 and 3

   ==========================  ==================  ==================
   Figure                      Release 1.1         Committed
   ==========================  ==================  ==================
   core_clk, seed 1            90.6 MHz            111.4 MHz
   worst path                  11.04 ns, 9.21 ns   8.98 ns, 6.96 ns
                               routing             routing
   TRELLIS_COMB (nextpnr)      13,059              12,617
   TRELLIS_FF                  8,877               8,624
   TRELLIS_RAMW                251                 275
   DP16KD                      70                  70
   ==========================  ==================  ==================

The release 1.1 run stopped at the sweep, from ``sweep_cursor`` through
the lookups of ``epoch_seen`` and the head deadline into the late register.
The committed run stops in the scheduler, from a next-cell slot through the
level-6 select into ``proposal_group``, a path that the change does not
touch. The release 1.1 figure is well below the 105.7 MHz recorded above
for the same seed, so one seed says little about the size of the gain. The
other seeds and the full device were not run.
