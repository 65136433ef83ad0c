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
   hs_buffer_sched      eligibility, earliest-deadline tree, tier-2 round
                        robin, share counter
   hs_edf_level         one level of the deadline tree
   hs_sdp_ram           block RAM template (write port A, read port B)
   hs_secded_pkg        Hsiao (72,64) code
   ===================  =====================================================

The unit does not import ``hs_pkg``. That package declares a field named
``tagged``, which is a SystemVerilog keyword, so none of the three tools
parses it yet.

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
   ecc_inject_done      out   1     pulse, the injection has been applied
   ev_enqueue           out   1     pulse, a cell joined a queue
   ev_dequeue           out   1     pulse, a cell left a queue
   ev_ecc_corrected     out   2     one bit per word of a 16-byte read, set
                                    for a corrected single-bit error
   ev_ecc_uncorrected   out   2     one bit per word, set for an
                                    uncorrectable word
   ev_ptr_parity        out   1     pulse, a stored pointer failed parity
   ptr_fatal            out   1     level, cleared only by ``core_rst``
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
three register stages: the bank output (banks that were not read are loaded
with zero), the bank multiplexer (a plain OR of the eight even or eight odd
banks) and the SECDED correction. The corrected words enter a 16-word queue
in LUT RAM that drives ``cq_*``. A cell that was taken for sending shows its
first word on ``cq_data`` six cycles later and its last word three cycles
after that when ``cq_ready`` stays high. At most three cells are in flight
between the choice and the last word leaving ``cq``.

A corrected word raises its ``ev_ecc_corrected`` bit and goes out corrected.
An uncorrectable word raises its ``ev_ecc_uncorrected`` bit and goes out as
read, and the cell carries ``cq_bad`` on its last word, so the link inverts
the cell CRC and the far end drops it. The queue is unaffected in both cases.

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
entries of 28 bits, 4 EBRs) holds, for every cell, the number of the next cell
with its parity bit and that next cell's deadline. Keeping the deadline of the
next cell with the link means that a dequeue gets the new head's deadline in
the same read.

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
   nonempty        flip-flop  count is not zero
   single          flip-flop  count is one
   tier2           flip-flop  the head is tier 2 (``ctx_held``)
   expired         flip-flop  the head was found late by the sweep
   head deadline   both       deadline of the head cell
   ==============  =========  =============================================

The LUT RAM contents are only trusted while ``nonempty`` is set, so a reset
needs to clear the flip-flops only.

Queue operations
~~~~~~~~~~~~~~~~

Queue state changes through one operation a cycle. An operation is chosen
and its entry read in one cycle, and computed and written back in the next,
with a bypass when two operations in a row hit the same queue. The dequeue
commit goes first, then the enqueue, then the sweep.

* Enqueue. Runs once per cell, after half 1. If the queue was empty the cell
  becomes the head. Otherwise the link of the old tail is written with the new
  cell and its deadline. The cell becomes the tail and the count goes up.
* Dequeue. The read side takes a queue proposed by the scheduler only if it
  is still non-empty and its destination is not held in that cycle. It reads
  the head's link in the first read cycle, and the commit in the next cycle
  makes the next cell the head. An enqueue that links a cell behind the head
  while the link read is in flight is caught and its value used in place of
  the block RAM output, which is undefined for a read that meets a write.
* Sweep. Described below with the tiers.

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
(``xoff_eff``, sampled into a register) and fewer than three cells are in
flight to ``cq``. Each eligible queue is in one of two tiers, decided by its
head.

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

The choice takes four register stages. The tier-1 tree has seven levels of
comparators with a register after levels 2, 4 and 6, and the tier-2 path
registers the eligible queues, then picks the class, then the destination.
The final stage applies the share rule. A new proposal comes out every cycle,
and the read side takes one at most every four cycles.

The proposal is therefore based on queue state four cycles old. A proposal
is checked against the live flags before it is used, so an empty or held
queue is never dequeued. A queue whose last cell has just been taken is
masked until its commit is visible, so that the next proposal does not name
it and waste a slot. In the cycle of the take the mask acts on the level-2
register of the tree, where one node holds the four classes of one
destination, and for that one choice the other classes of the destination
are skipped too. Tier 2 is masked from the following cycle only, so a stale
tier-2 choice of a queue that just emptied costs one cycle. A deep queue is
not masked, and it can be proposed once more on the deadline of the head it
is losing. Apart from these two single-choice effects, the order is exactly
earliest deadline first, and a cell is overtaken by at most one cell, which
costs one slot (53.3 ns).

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
taken from flags one cycle old. A queue that turned non-empty in that cycle
holds only new cells, and they are counted from the next boundary, which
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

``sendable_cells`` is the sum of the cells queued for destinations whose
``xoff_eff`` bit is low. It is a pipelined sum of 32 per-destination counts
and follows a change three cycles later.

``idle_close_req`` is a one-cycle pulse when the link is up, fewer than three
cells are in flight and no queue is eligible. After a pulse the next comes at
least eight cycles later.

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
clears ``ptr_fatal`` and the share and round-robin state. ``cq_valid`` is low
in reset and stays low until a new cell is read. The free list then refills
over 2,048 cycles with ``cw_ready`` low. No ``free_valid`` is sent for the
flushed cells, so the admission counts in the same domain must be cleared by
the same reset.

Results
-------

The unit is checked with ``make -C tb/unit/buffer lint sim pnr``.
Place and route is out of context with ``nextpnr-ecp5 --85k --package
CABGA756 --speed 8 --out-of-context --placer static --freq 90``.

.. table:: Out-of-context build

   ==========================  =======================================
   Figure                      Value
   ==========================  =======================================
   LUT4 (Yosys)                8,548
   CCU2C (Yosys)               1,215
   TRELLIS_DPR16X4 (Yosys)     185
   TRELLIS_FF                  6,970
   TRELLIS_COMB (nextpnr)      12,726 of 83,640
   DP16KD                      70 (64 data, 2 free list, 4 link)
   core_clk after routing      91.7 MHz against 90 MHz
   ==========================  =======================================

The unit meets 90 MHz alone but not the 120 MHz we aim for, so it has no
margin for the third that the full device takes back. The worst path left
runs from the queue flags through the leaf eligibility and two levels of the
deadline tree into the level-2 register (10.9 ns). The logic is also larger
than the 8,000 LUTs estimated for the buffer and scheduler together, mostly
because of the 127 comparators of the deadline tree. Hold time was not
checked in this run.

The designer's smoke bench (``tb/unit/buffer``) runs in Verilator and checks
the content and per-context order of every cell that leaves. Its phases are
deadline order with a deep queue, the rate over single-cell queues, hold and
release with the tier share, ECC
injection of one and two bits, link down and idle close requests, aging
through a timestamp wrap, reset in mid-traffic, and a corrupted free-list
pointer. It is a designer's check and does not replace the unit testbench.
Under Icarus the bench runs only its four-state mode (``make icarus``),
which releases reset and checks that no control output is unknown for 300
cycles. A full bench run under Icarus is too slow to be useful.

Each bench check was seen to fail on a copy of the RTL with one planted bug:
the deadline comparison inverted, the share never due, the SECDED correction
removed, the hold demotion removed, the epoch aging removed, the link forward
removed, and (four-state mode) ``ptr_fatal`` left without reset.

Not covered by the bench: the parity checks on the head, tail and link
pointers (only the free-list check is exercised), the round-robin order
inside one class of tier 2, and the unit inside the top-level testbench.
With ``cq_ready`` held high, 64 queues of one cell each drained at exactly
four cycles a cell (252 cycles for the 63 cells after the first).
