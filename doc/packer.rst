Packing engine
==============

``hs_packer`` turns admitted frames into 64-byte cells by the packing rule of
:doc:`formats`. It reads 16-byte beats from the port FIFOs, one per core
cycle in total, and sends every beat and every close request of the flush
scanner down one five-stage pipeline. The pipeline keeps each context's open
cell in a small state memory, shifts the beat to the fill offset, inserts
sub-headers and writes the bytes into one of the context's two cell slots.
A full or closed slot is handed to the drain, which reads it in two cycles
and writes it to ``hs_buffer``.

Everything runs on ``core_clk`` and is reset by ``core_rst``. While
``core_rst`` is asserted ``frm_ready``, ``rd_en``, ``cw_valid`` and every event
output stay low. A reset drops the open cells, the queued cells and the frames
in progress. It returns no reservation, so it must be applied together with
the classifier and the buffer. After a reset the packer clears its state
memory, one context a cycle for 128 cycles (1.4 us), and keeps the beat queue
shut until the clear ends. Frames admitted meanwhile wait with their data in
the port FIFOs.

Ports
-----

.. table:: hs_packer ports beside those of :doc:`units`

   ==================  ====  =====  =============================================
   Signal              Dir   Bits   Meaning
   ==================  ====  =====  =============================================
   core_clk            in    1
   core_rst            in    1      active high, asserted asynchronously
   rd_en               out   8      pop one word from port ``p`` (bit ``p``)
   rd_data             in    8x128  word of port ``p`` in ``rd_data[p]``, valid
                                    two cycles after ``rd_en[p]``
   now_ts              in    16
   xoff_eff            in    32     destination ``d`` held when bit ``d`` is set
   sendable_cells      in    12
   queue_valid         in    1      the buffer queued or took a cell
   queue_take          in    1      it was a take
   queue_bucket        in    12     ``deadline[15:4]`` of that cell
   queue_blocked       in    1      the cell is not among ``sendable_cells``
   moved_change        in    12     tier-1 cells that turned tier 2
   moved_visit         in    12     tier-1 cells whose destination is now held
   idle_close_req      in    1      pulse
   cfg_budget          in    9      ticks from ``frm_ts`` to a frame's deadline
   cfg_close_margin    in    9      ticks, see the flush scanner below
   cfg_fill_threshold  in    7      bytes, below which an open cell is lightly
                                    filled
   cfg_hold            in    36     ticks, class ``k`` in bits ``9k+8:9k``
   ev_close_full       out   1      a cell closed because it was full
   ev_close_deadline   out   1      a deadline close closed a cell
   ev_close_idle       out   1      an idle close closed a cell
   ev_drain_stall      out   1      a beat waited a cycle for a slot
   ==================  ====  =====  =============================================

The ``frm_*``, ``port_busy``, ``ctx_busy``, ``ret_*``, ``cw_*``,
``idle_close_req`` and ``sendable_cells`` signals are as in :doc:`units`.
Event outputs are one-cycle pulses.

Frames and beats
----------------

An admitted frame is stored in a table with one entry per port, which holds
its context, the bytes still to read, its first-beat flag, its reservation and
its deadline ``frm_ts + cfg_budget`` (16-bit wrapping ticks). ``frm_ready`` is
high whenever the packer is out of reset. The sender must offer a frame only
when ``port_busy`` of its port and ``ctx_busy`` of its context are low, as the
classifier does (see :doc:`ingress`). In simulation the packer reports an
offer that breaks this rule as an error. We dropped the packer's own check
of both flags because its 128-way lookup of ``ctx_busy`` by ``frm_ctx`` sat
between the classifier's output registers and the frame table, which are far
apart on the device. It was the critical path of one seed in each of two
full-device runs (11.5 and 12.2 ns).

``port_busy[p]`` is the entry's valid bit and drops as the last beat of the
frame is issued. ``ctx_busy[c]`` is set when a frame of context ``c`` is
admitted and cleared one cycle after its last beat is issued, so the next
frame of the context can be admitted while the last beat is still in the
pipeline. Its beats enter the pipeline after that beat.

The issue stage picks one port a cycle, round robin over the ports with a
frame in the table, and sets ``rd_en[p]`` from a register. The beat's entry
goes into the beat queue at once, and the word is written into the data queue
two cycles after ``rd_en``. Both queues are 16 deep and held in LUT RAM, and
at most 15 beats are issued and not yet popped from the data queue. A frame
length of at least one byte is assumed.

.. table:: Beat queue entry (61 bits)

   ========  ====  ==========================================================
   Field     Bits  Meaning
   ========  ====  ==========================================================
   port      3
   ctx       7
   left      11    bytes of the frame still to read (``r``), this beat included
   first     1     first beat of the frame
   deadline  16    deadline of the frame
   resv      6     reservation of the frame
   bytes     5     ``b = min(16, r)``, the bytes the beat carries
   last      1     ``r <= 16``, the last beat of the frame
   span      5     ``b + 2`` on a first beat, else ``b``
   limit     6     ``64 - span``, the fill above which the beat overflows an
                   open cell
   ========  ====  ==========================================================

The last four fields are the beat terms. Each port's terms are worked out
from its frame table entry beside the arbiter, and the issue stage only
selects them, so SEL loads them into P1 straight from the queue read. Release
1.1 derived them at SEL from ``left`` and ``first`` of the head, which put a
compare and two adders between the read pointer ``beat_rd`` and ``p1_limit``.
That was the worst core path of seed 4 in run 10 (2.97 ns of logic and
7.27 ns of routing), and out of context the same read into
``p2_follow_limit`` limited seed 2 to 117.0 MHz. Queuing the terms costs
260 LUTs and 2 flops in the units table (``make units``), most of them in the
per-port terms and the wider select.

Pipeline
--------

Every op is either a beat or a close of one context. Ops move through the
stages in order, one stage a cycle, and never overtake each other.

.. table:: Pipeline stages (an op selected in cycle ``t - 1`` is in P1 in cycle ``t``)

   =====  ===========  =======================================  ==========================================
   Stage  Name         Reads                                    Writes
   =====  ===========  =======================================  ==========================================
   SEL    select       head of beat queue, close request,       P1 register with the beat terms of the
                       drain queue count                        head, pops the beat queue or accepts the
                                                                close
   P1     read         state memory at ``ctx``, P3 result,      P2 register (state copy, same-as-ahead
                       P2 context, slot flags of ``ctx``        bit, slot flags, slot needs, precomputed
                                                                beat terms)
   P2     update       P2 register, P3 result (bypass)          P3 register (new state, closed cell),
                                                                slot needs of the P3 result
   P3     commit       P3 register, head of data queue          state memory, scanner copy, drain queue,
                                                                slot flag of a closed cell, frame cell
                                                                count, ``ret_*``, events
   P4     place        P4 register                              P5 register (eight column words with
                                                                byte enables and row addresses)
   P5     write        P5 register                              slot memory
   =====  ===========  =======================================  ==========================================

The state memory and the scanner copy are LUT RAM with a combinational read
and a write at the end of the cycle. LUT RAM has no reset, and the clear
after reset (above) ends before any op enters P1, so P1 takes the memory
output as it is, and the only select between the memory and the P2 register
is the bypass from P3. The data queue is popped by a beat in P3, which is always at
least one cycle after its word arrived.

Context state
-------------

.. table:: State of one context (32 bits, 128 entries)

   =========  ====  ==========================================================
   Field      Bits  Meaning
   =========  ====  ==========================================================
   fill       6     bytes of the open cell written, header included, or 0 when
                    the context has no open cell
   slot       1     slot that holds the open cell, or that the next cell will
                    use when ``fill`` is 0
   in_frame   1     a frame of the context has passed its first beat but not
                    its last
   deadline   16    deadline of the open cell
   tag        8     monitor tag of the open cell, ``ok`` in bit 7 and the hold
                    epoch in bits 6:0 (:doc:`units`)
   =========  ====  ==========================================================

Between frames ``fill`` is 0 or from 6 to 61. Inside a segment it can reach
63. Each slot has a flag, ``full``, held in flops for all 256 slots. P3 sets
it when the slot's cell is closed, and the drain clears it when it starts to
read the cell.

Update rule
~~~~~~~~~~~

P2 applies the packing rule to one beat at a time. With ``f`` the fill,
``first`` and ``last`` the beat's flags and ``b`` its byte count:

.. table:: Beat update in P2

   ============  ===========================================================
   Term          Value
   ============  ===========================================================
   base          ``6`` when ``f = 0``, else ``f + 2`` on a first beat, else
                 ``f``. Byte 0 of the beat goes to position ``base``.
   q             ``base + b``
   overflow      ``f != 0`` and ``q > 64``. The beat fills the open cell
                 (cell A) and the rest, ``q - 64`` bytes, starts a new cell
                 (cell B) in the other slot.
   close         ``f != 0`` and (``q >= 64``, or ``last`` and ``q >= 62``)
   new fill      ``q - 58`` on overflow, else 0 on close, else ``q``
   new slot      ``slot`` inverted on close
   new in_frame  ``not last``
   opens a cell  ``f = 0`` or overflow
   ============  ===========================================================

A beat into a context without an open cell (``f = 0``) opens it with ``q`` at
most 22, so it can neither close nor overflow. The deadline of the open cell
becomes the frame's deadline when the beat opens a cell. On a first beat into
an open cell it becomes the earlier of the two, compared as a signed 16-bit
difference. A closed cell takes the deadline it had after that merge.

The tag follows the deadline through the same terms. A beat that opens a cell
gives it the frame's tag, which the frame table took at admission, and a
first beat into an open cell clears ``ok`` unless the two tags are equal. The
tag is an 8-bit compare and a select beside the deadline's subtraction, so it
adds no LUT level to the P2 loop, and the drain carries it to ``cw_tag``.
It reaches P2 through a 16-entry tag queue beside the beat queue rather than
in the beat queue itself, because the issue select that writes the beat
queue limits the packer out of context. The tag queue is written a cycle
after the issue, from registered copies of the port and slot, and the frame
table still holds the frame's tag then, since a new frame on that port can
be admitted in that cycle at the earliest. P1 reads the tag by the slot that
SEL popped. The
unit bench runs in lock step with the release 1.1 packer (``make compare``
in ``tb/unit/packer``), with the tag field left out of the state compare.

Segments start only at the start of a beat (a first beat, or ``f = 0``) and at
the start of cell B. The sub-header of cell A goes to positions ``base - 2``
and ``base - 1`` with length ``min(r, 64 - base)``, ``first`` from the beat and
``last`` set when ``r <= 64 - base``. The sub-header of cell B goes to positions
4 and 5 with length ``min(r - k, 58)`` and ``last`` set when ``r - k <= 58``,
where ``k = 64 - base`` is the number of bytes that went into cell A.

For example, a 115-byte frame into an empty context gives beats with
``r`` = 115, 99, 83, 67, 51, 35, 19, 3. The first opens cell A at ``base = 6``
with sub-header ``first``, length 58. The fourth beat reaches ``q = 70``, so
its first 10 bytes end cell A (``ev_close_full``) and its last 6 bytes start
cell B with sub-header ``last``, length 57 and fill 12. The last beat gives
``q = 63`` with ``last`` set, which closes cell B with one pad byte.

Bypass
~~~~~~

The state of an op is written to the state memory at the end of P3, so the
two ops behind it would read a stale entry. Two bypasses cover them:

* In P1 the memory output is replaced by the P3 result when P3 holds an op of
  the same context. The memory write of that op lands at the end of the same
  cycle.
* In P1 the op also records whether the op in P2 has its context. In P2 that
  op is then in P3, and the P2 logic takes its result instead of the copy
  taken in P1.

P2 evaluates the rule twice, once on the P3 result and once on the copy from
P1, and picks one result at the end. The loop that must close in one cycle
is therefore the P3 register, the update and that final select. Ops three or
more stages ahead have already written the memory when P1 reads it.
Back-to-back beats of one context run at one beat a cycle.

Close
-----

A close op for context ``c`` closes the open cell when ``fill != 0`` and
``in_frame`` is clear, and for a guarded idle close also the cell's deadline
equals the one that the close carries and its fill is at least the carried
fill (flush scanner below). It sets ``fill`` to 0,
inverts ``slot`` and hands the cell to the drain with its fill. Otherwise it
changes nothing and counts nothing. A close op writes no slot memory. The drain zeroes every byte of a
cell from its fill to byte 63 and puts the header in bytes 0 to 3, which
gives the zero pad sub-header for three or more free bytes and the one or two
bare pad bytes otherwise.

The drain applies the same two steps to every cell, so the slot memory never
holds the header, and stale bytes from the slot's previous cell are never
sent.

Stalls
------

These are the only places where an op waits:

.. table:: Stalls

   ============================  =============================================
   Where                         Condition
   ============================  =============================================
   issue                         15 beats issued and not yet popped from the
                                 data queue. No ``rd_en`` is set.
   SEL                           the drain queue holds more than 10 cells.
                                 A bubble goes to P1.
   P2 (slot stall)               a beat that opens a cell needs a slot whose
                                 ``full`` flag is set. P2, P1 and SEL hold,
                                 P3 gets a bubble and ``ev_drain_stall``
                                 pulses.
   ============================  =============================================

A beat needs slot ``slot`` when ``f = 0`` and slot ``not slot`` on overflow.
P2 checks the flags that P1 copied for the op's context, with a release by
the drain and a close in P3 in that same cycle already applied. While P2 holds, it copies the
flags again every cycle, keeps the state it selected, and drops its
same-as-ahead bit because P3 now holds a bubble. The flag set by the op
directly ahead is missed by the P1 copy. That op closed a slot that the next
op of its context never needs, because after a close the next cell goes into
the other slot, and a cell opened by an overflow holds at most 21 bytes and
cannot overflow on the next beat.

The beat queue takes words that are already in flight when the pipeline
holds, so the ports never see the stall except through a late ``rd_en``.

The stall gates SEL, P1, P2 and the scanner's sweep, so it has to arrive
early. P2 therefore does not compare the fill with the limit in the stall
cycle. Each of its two bypass candidates comes with a registered pair of
bits that names the slot the beat would need, and the stall is that pair
ANDed with the copied flags, two LUT levels from flops. The pair for the copy
from P1 is computed in P1 from the state memory output and the P3 result,
each compared before the bypass select. The pair for the P3 result is
computed in P2 by the op ahead, from its own terms. If that op leaves no
open cell, the beat behind needs the slot that the next cell will use.
Otherwise the fill it leaves is its fill plus its span for a beat, or its
fill unchanged for a close, so P2 compares its fill with a limit for the
beat behind that has the span already taken off (``64 - span`` of that
beat, less the span of the op ahead when that op is a beat). A cell that
the op ahead opens or starts by overflow holds at most 23 bytes and never
reaches a limit, which is 46 or more, so those cases need no compare.
While P2 holds, the pair of the candidate it selected is kept. P1 gets the
beat terms (bytes, span, limit) from flops, loaded at SEL from the beat queue.
The limit for the beat behind is still formed at SEL, as ``p1_limit`` less
the span at the head of the queue, so one 6-bit subtractor remains between
the queue read and ``p2_follow_limit``.

With the compare in front of it, the stall was the slowest core path on
three of four seeds of the full device before release 1.1: from
``p2_limit`` through the stall into the enable of the scanner's sweep
registers, 2.38 ns of logic and up to 8.7 ns of routing. A simulation check
compares the stall with the old compare in every cycle.

SEL takes a pending close when no beat is waiting or when the op it selected
last was a beat, so closes get at least every other cycle under full load.

Slot hand-off to the drain
--------------------------

The drain takes the closed cells in order from a 16-entry queue. It starts a
cell only when its output queue (8 halves) has room for both halves, so half 1
is always read in the cycle after half 0. A cell closed by the op in P2 in
cycle ``t`` goes through these steps when the drain is idle:

.. table:: Hand-off of one slot

   =========  ===============================================================
   Cycle      Event
   =========  ===============================================================
   t          P2 closes the cell
   t+1        P3 pushes the drain queue entry (context, slot, fill, deadline,
              tag)
              and sets ``full``
   t+2        the drain pops the entry, registers the half 0 row address and
              clears ``full``
   t+3        slot memory reads half 0. P5 writes the last bytes of the cell,
              which lie in half 1. The drain registers the half 1 address.
              A P2 op may take the slot.
   t+4        slot memory reads half 1
   t+6        the earliest write of a new cell into the slot, in half 0
   =========  ===============================================================

The slot is therefore free three cycles after the beat that filled it passed
P2. Releasing it before the reads is safe because the first write of a new
cell lands three cycles after that cell passes P2 and always falls in half 0
(positions 4 to 21), and the writes that reach half 1 come one cycle later
still. The last bytes of a closing beat always lie in half 1, because
``q >= 62`` and the beat spans at most 18 positions, so they start at 44 or
above. Every older op of the slot has written by ``t+2``.

The drain presents ``cw_*`` from its output queue, and ``cw_valid`` rises
four cycles after the drain pops the entry at the earliest. It needs 2 cycles a cell, 45 M cells/s, against the
link's 18.75 M cells/s, so a backlog in the drain queue comes only from
``cw_ready`` held low. When the drain queue holds more than 10 cells SEL
stops, which bounds it at 16 with the ops in flight.

One context fed by eight ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Eight ports sending 1,522-byte frames at line rate to one context deliver
``8 x 10^9 / (8 x 1,542)`` = 648,600 frames/s, each of 96 beats, so the context
needs 62.3 M beats/s of the 90 M. The frames come one at a time, and the
beats of a frame arrive back to back. A full cell in the middle of a frame
takes 58 bytes, which is 3.625 beats, so inside a frame a cell closes every
3 or 4 cycles (17.0 M cells/s on average, one every 5.3 cycles).

Cell ``k`` goes into slot ``s``, cell ``k + 1`` into the other slot, and
cell ``k + 2`` into ``s`` again. Cell ``k + 2`` is opened by the beat that
closes cell ``k + 1`` (by overflow) or by a later beat, so slot ``s`` is
needed again one close interval after it was filled. Two closes of one
context inside a frame are at least 3 cycles apart, since a cell opened by a
beat holds at most 21 bytes and needs 41 more, which takes three beats. The
slot is free for a P2 op 3 cycles after the close, so with two slots the
context never waits for the drain while the drain is idle. A third slot per
context is not needed.

A close op that closes a cell opened by the last beat of a frame in the cycle
before can make the next frame's first beat wait one cycle. That case is rare
and costs one cycle.

Flush scanner
-------------

The scanner keeps its own copy of each open cell, written a cycle after P3
writes the state memory: the open flag (``fill != 0`` and ``in_frame`` clear), the
cell deadline and the fill (6 bits). The copy is split into four banks of 32
contexts by ``ctx[6:5]``, and each step of the sweep reads entry ``ctx[4:0]``
of all four banks, so a sweep visits the 128 contexts in 32 steps. The four
contexts of a step (for example 5, 37, 69 and 101) have the same class.
Context ``c`` is due when its slack ``deadline_c - now_ts`` (a signed
16-bit value) has fallen to the close threshold of its deadline, described
below. The scanner then raises a deadline close for ``c`` and pauses until it
has cleared the request, two cycles after SEL takes it. ``close_take`` comes
through the pipeline stall, so the scanner registers it before it clears the
request and masks the request in the cycle between. Logic of the stall that
fed the request flops, or of the P3 state that fed the copy, was placed
beside the scanner at the edge of the device and lay on the packer's slowest
paths (runs 18 and 23). When several contexts of one step are due, their
closes are raised one at a time, lowest bank first, and the sweep moves on
after the last of them.

The step takes three stages. The bank outputs go straight into the slack
subtractors, the due and eligibility compares and the order of the four
deadlines are registered in the judge stage, and the raise and the step's
idle choice are made from those flops. A cell that falls due just after its
step is therefore raised at most 34 cycles (4.25 ticks) later, one sweep and
two stages, plus three cycles for each other due context of its step once
SEL takes their closes. This is the scanner's row of the close margin
(:doc:`rates`).

Close threshold
~~~~~~~~~~~~~~~

A partial cell must leave enough time for the cells that the scheduler sends
ahead of it. The scheduler sends the earliest deadline first, so those are
the sendable cells with an earlier deadline, not the whole queue. Cells of
held destinations and tier-2 cells are never among them, because tier 2
only takes the share that the close margin already allows for. The
threshold of a cell whose deadline lies in bucket ``j`` (buckets of 16 ticks,
``deadline[15:4]``, counted from the bucket of ``now_ts``) is

``cfg_close_margin + (count_j x 5) >> 3``

where ``count_j`` bounds from above the sendable cells whose deadline is not
later than bucket ``j``, together with the cells that the drain has handed
to the buffer and the buffer has not yet queued. The second term is the link
time of those cells in ticks, since a cell slot of 53.3 ns is 0.6 of an
88.9 ns tick. With one threshold over all sendable cells, a round of in-step
tails that queued many cells with late deadlines shortened the hold of every
other tail, and the tails that then closed unmerged queued more cells
(:doc:`rates`). Counting the cells of a held destination or of a released
backlog had the same effect, since their deadlines are early or past.

``hs_packer_ahead`` keeps the counts as

``count_j = min(S, S + F - later_j)``, at no less than zero,

where ``S`` is ``sendable_cells``, ``F`` the cells handed over and not yet
queued and ``later_j`` the cells known to be later than bucket ``j``. A cell
joins ``later``
when the drain hands over its first half, binned by its deadline. 32
counters hold, for each bucket ``j``, the cells later than ``j``, and when
``now_ts`` enters a new bucket every counter moves down one place, so a
sendable cell whose deadline has passed counts as ahead of every tail. 33
buckets reach 528 ticks, beyond the largest ``cfg_budget`` of 511.

The buffer reports each enqueue and take (``queue_valid``, ``queue_take``,
``queue_bucket``) two cycles before ``sendable_cells`` shows it, with
``queue_blocked`` set when the cell is not among the sendable cells: its
destination is held or the cell is tier 2. A cell queued blocked leaves
``later``, so it no longer counts at all, and a sendable cell leaves it when
it is taken. A blocked take leaves ``later`` as it is. Every enqueue also
ends the cell's part in ``F``. The unit registers ``sendable_cells`` once,
so the counts and ``S`` always stand for the same events.

Tier-1 cells also leave ``S`` in bulk, when their destination is held
(``moved_visit``, from the cursor of the totals) or when the sweep or a held
enqueue turns them tier 2 (``moved_change``). Their buckets are not known
then, so their number is taken off every later counter, which stops at zero,
in the cycle that the queue events of the same moment reach the counters.
Each counter held at most that many of the moved cells and never more than
its own value, so it loses at least the moved cells it held. Whatever it
loses beyond them only raises the count of its bucket, and so only closes
tails earlier, until the bucket falls behind ``base``.

For example, with 40 cells later than bucket 3 and 12 later than bucket 9,
a destination held with 5 tier-1 cells in buckets 4 and 6 takes both
counters down by 5, to 35 and 7. The count of bucket 3 is then exact, and
that of bucket 9 is 5 too large, although none of the held cells is later
than bucket 9. At a constant ``cfg_budget`` a tail whose first frame
arrived after the hold has a deadline no earlier than any cell then queued or
in flight, so its bucket's counter held no cell at the hold and its count is
exact. The error falls on the tails already open with deadlines
after the held cells, at most by the cells moved, and it ends when they
close. A cell that rejoins ``S`` when its destination is released is not
binned again and counts as ahead of every tail until it is sent, as does a
cell that was queued blocked. A cell that waited 2^16 ticks (5.8 ms, a
destination held that long) can look as if it were in the window again, and
its take then lowers a counter that it was never in, which only closes cells
earlier. The counters saturate at zero for the same reason.

So a held destination's cells count against no tail whose frame arrived
after the hold, and against an older tail only up to the number moved. ``count_j``
is never above ``S``, so the cells of held destinations and tier-2 cells are
left out of the bound by ``sendable_cells`` too.

Thresholds are given for the 16 buckets from that of ``now_ts``. A cell 224
ticks or more from its deadline takes the threshold over all sendable cells.
A handed-over cell reaches the judge stage's compare nine cycles after the
drain hands over its first half, as it did through ``sendable_cells`` before
the counts by deadline, so the cells that the close margin allows for in the
drain and the enqueue are the same. A queue event reaches it nine cycles
after the buffer reports it, which for an enqueue is fifteen cycles after
the handover.

With a threshold per bucket, a tail could fall due before one with an
earlier deadline, if the bucket between them holds many cells. The earlier
tail would then close after the later one and be sent ahead of it, which the
close margin does not allow for. So a cell is also due when any later bucket
is due at its first tick (``near_due``, worked out in the unit from the same
thresholds and one tick ahead of ``now_ts``), and when the threshold over all
sendable cells reaches 224 ticks. The cells then fall due in the order of
their deadlines, as with a single threshold, up to the change of the counts
within the two cycles between the unit and the judge stage. Such a close
can only come early.

With the defaults a queue of about 225 cells that are all due before a tail
uses up its whole hold, and the tail is then closed as soon as it is
written. What stops short frames from staying unmerged behind such a queue
is the drain in admission (:doc:`rates`).

Idle close
~~~~~~~~~~

During each idle round of four sweeps (128 steps) the scanner also notes a
candidate for an idle close: the open context with the earliest deadline
whose destination is not held in ``xoff_eff`` and whose cell is eligible.
Each step picks the earliest of its four contexts, and the round keeps the
earliest of its steps. Among equal deadlines the RTL keeps the lower bank
and then the earlier step, but the order is not specified. On
``idle_close_req`` it raises an idle close for that context, if the last
complete round found one and its destination is still not held, and then
forgets it. So at most one idle close is made per round (128 cycles, about
1.4 us, while no deadline close waits). A request that finds no candidate,
or an idle close still waiting, is dropped. A deadline close goes ahead of
an idle close.

The round is four sweeps long, and not one, so that idle closes keep the
rate on which the hold and its light-load figures rest (:doc:`rates`). At
one candidate per sweep nearly every tail of the light-load pattern would be
closed in the 1.4 us between reaching a hold of 60 ticks and the next burst.

A cell is lightly filled while its fill is below ``cfg_fill_threshold``, and
the hold keeps a lightly filled cell from an idle close until it is old
enough, so that later frames of its context can merge into it. For context
``c`` of class ``k = c[1:0]`` the sweep step computes

.. table:: Eligibility for an idle close

   ============  ==============================================================
   Term          Value
   ============  ==============================================================
   slack         ``deadline_c - now_ts`` as a signed 16-bit value, as in the
                 deadline test
   light         ``fill_c < cfg_fill_threshold``
   eligible      not ``light``, or ``cfg_hold[k] = 0``, or
                 ``slack <= cfg_budget - cfg_hold[k]`` as a signed comparison
   ============  ==============================================================

The deadline is the stamp of the cell's earliest frame plus ``cfg_budget``, so
``cfg_budget - slack`` is the cell's age in ticks and the last term reads
"age at least the hold". The step uses the threshold, holds and budget in
force in its own cycle, and the copy holds the fill rather than a light bit,
so a write of any of them reaches cells already open at their next sweep
step. With ``cfg_fill_threshold = 0`` no cell is light, and with
``cfg_hold[k] = 0`` class ``k`` has no age test, either of which gives the
idle closes of release 1.0.

Because the age is taken against the budget in force, a budget write moves
the hold of every cell already open by the size of the change. For example,
with a hold of 60 ticks a cell opened under a budget of 165 becomes eligible
60 ticks after its stamp. If the budget is then written to 120, the same cell
is eligible only 105 ticks after its stamp, still ahead of its deadline
close at 141 ticks with the default margin. A hold of zero never looks at the
age, so a budget write changes nothing there.

The deadline close does not look at the threshold or the hold, so every cell
is still closed in time for the 15 us bound. A hold of
``cfg_budget - cfg_close_margin - ((sendable_cells x 5) >> 3)`` or more is
reached only when the cell is due anyway, and acts as an infinite hold. With
the defaults that is any hold of 141 ticks or more at an empty queue, and the
largest value, 511, is infinite at any queue depth.

An idle close carries the deadline that its sweep step judged (``close_deadline``
beside ``close_ctx``), and P2 closes the cell only while the context's open
cell still has exactly that deadline. The candidate can be up to two rounds
old when SEL takes the close, and meanwhile the judged cell may have closed
and a new one opened. For example, with a hold of 60 ticks and a threshold of
32, the sweep finds context 9's cell of fill 20 at an age of 70 ticks and
picks it. Before the idle close is taken, a 64-byte frame of context 9 fills
that cell with 42 bytes and leaves its last 22 bytes in a new cell of fill 28,
lightly filled and of age 0. That cell has the frame's deadline, not the
judged one, so the idle close passes it by. A close that finds no open cell,
a frame in progress or another deadline does nothing and counts nothing.

The same check covers a merge that lowered the deadline of the judged cell,
which happens when a frame with an older stamp merges into it. The cell is
then left open until the next sweep judges it again.

Two frames of one context whose descriptors became visible in the same tick
give cells with the same deadline. If the judged cell was eligible by its
fill, and the second frame filled it and left a lightly filled cell, the
deadline alone would let the idle close take that cell before its hold (the
packer Murphi model finds this case, :doc:`models`). The idle close therefore
also carries the fill that its sweep step judged (``close_fill``), and P2
closes only while the cell's fill is at least that value. A cell with the
judged deadline has the judged cell's age, and a fill at least the judged one
is not light where the judged one was not, so such a cell is eligible
whenever the judged one was.

The carried deadline and fill apply only where a hold can keep a cell open.
An idle close is guarded when ``cfg_fill_threshold`` and its class's
``cfg_hold[k]`` are both non-zero as SEL takes it. The flag of each class
comes from the scanner, which derives it from the registered copies of the
settings that its sweep uses, so nothing is added to the P2 loop. An
unguarded idle close closes whatever cell is open when it reaches P2, as in
release 1.0, which is legal because with no hold every cell is eligible. The reset values therefore give
exactly the release 1.0 close points.

Reservations
------------

P3 counts the cells each frame opens, per port. At the last beat of a frame
it sends ``ret_valid`` with ``ret_dest = ctx[6:2]`` and
``ret_count = frm_resv`` less that count. A frame that starts in an open cell
does not count that cell.

Slot memory
-----------

The slot memory holds 256 slots (context times 2 plus slot) of 64 bytes in
eight columns. Column ``i`` is one EBR in its 512 x 36 mode (DP16KD), used as
32 bits with four byte enables, and holds words ``i`` and ``i + 8`` of every slot
(bytes ``4i`` to ``4i + 3`` and ``32 + 4i`` to ``32 + 4i + 3``) at rows
``slot_id x 2`` and ``slot_id x 2 + 1``. Each column has its own write
address, so the half 0 row of one slot and the half 1 row of another are
written in the same cycle. The drain reads one row in all eight columns,
32 bytes a cycle.

A beat writes at most one word per column. Without overflow its bytes span at
most 18 positions, five words. With overflow, cell A takes positions 47 to 63
at most (words 11 to 15) and cell B positions 4 to 21 at most (words 1 to 5),
so no column gets two words. Half 0 is written in slot ``not slot`` on
overflow and in slot ``slot`` otherwise, half 1 always in slot ``slot``.

Two row banks of 256 x 256 bits would need 16 EBRs, because a PDPW16KD port
is at most 36 bits wide and each bank would use eight of them at half depth.
The column layout holds the same 16 KB in 8 EBRs.

Checks in the RTL
-----------------

Simulation builds (``SYNTHESIS`` undefined) report these hazards with
``$error``:

* a slot is written after the write of its closing op and before the drain
  has read its half 1,
* the drain reads half 1 of a slot that no op has closed,
* the drain reads a row of a column in the cycle in which P5 writes it.

A fourth check compares the registered slot stall with the fill compare it
replaces, in every cycle out of reset. Another fires when an op enters P1
while the state memory is still being cleared; it fired on a copy whose
clear never ends and whose beat queue is not shut during it.

Release 1.1 adds a fifth, for the hold: an idle close that closes a lightly
filled cell whose age is below ``cfg_hold[k]``, judged by the threshold, hold
and budget in force in that cycle. Note that it also fires after a
threshold, hold or budget write that lands between a sweep step and its
close, so a bench that writes them in mid-traffic must allow for that.

Resources and timing
--------------------

``hs_packer`` alone was synthesized and placed by the project's
out-of-context flow (``flow/ooc.sh``, ``synth_ecp5 -nowidelut``, static
placer, 120 MHz target, seed 1). Seeds 2 to 4 were placed from the same
netlist with the same nextpnr options. The first column is the packer before
its beat terms were queued (commit 8c17812).

.. table:: Out-of-context results

   ===========================  ==========================  ==========================
   Figure                       Terms derived at SEL        Terms queued
   ===========================  ==========================  ==========================
   LUT4                         6,340                       6,484
   CCU2C (carry pairs)          354                         372
   TRELLIS_DPR16X4 (LUT RAM)    229                         234
   TRELLIS_FF                   2,377                       2,379
   DP16KD                       8                           8
   TRELLIS_COMB after packing   8,836                       9,070
   Fmax, seeds 1, 2, 3, 4       123.8, 117.0, 119.3, 121.1  122.4, 124.2, 119.9, 119.0
   ===========================  ==========================  ==========================

No seed has a hold violation. The worst path of each seed:

.. table:: Worst core path out of context

   ====  ===============================================  ===============================================
   Seed  Terms derived at SEL                             Terms queued
   ====  ===============================================  ===============================================
   1     ``p3_base`` into ``p4_header_b``, 8.08 ns        issue arbiter into the beat queue, 8.17 ns
   2     ``beat_rd`` into ``p2_follow_limit``, 8.55 ns    ``p3_base`` into ``p4_header_b``, 8.05 ns
   3     ``beat_rd`` into ``p2_follow_limit``, 8.39 ns    issue arbiter into the beat queue, 8.34 ns
   4     ``beat_rd`` into ``p1_limit``, 8.26 ns           issue arbiter into the beat queue, 8.40 ns
   ====  ===============================================  ===============================================

No path from ``beat_rd`` is the worst on any seed now. The issue arbiter's
write is the round-robin pick of ``issue_port`` from ``port_busy`` and the
mask, then the eight-way select of the 61-bit entry into the LUT RAM, with
about 2 ns of logic and 6.2 to 6.4 ns of routing. It limited two seeds in
an earlier out-of-context run as well, and the four new fields add to the
fanout of ``issue_port``. Seeds 3 and 4 miss the 120 MHz aim on it by 0.01
and 0.07 ns.

The state memory read of seed 2 in run 10 (``p1_beat`` context into
``p2_state``) is unchanged. Yosys already takes the read address out of
``p1_beat.ctx`` into flops of their own, and each row bit drives only the
48 LUT RAM cells, so the copy that would cut its fanout is in the netlist
today. We
also placed a version with the memory split into eight banks, each read
through its own copy of the row address (6 loads a flop). It was
cycle-exact, but the read into the slot needs was still the worst path of
its seed 2 at 8.11 ns, against 8.02 ns for the same read without the banks
(the worst path of one seed). Most of the path is the eight-way read select
and the fill compare behind it, and the copies cost 28 flops of the unit's
growth margin, so the banks were not kept.

The four-bank flush scanner was placed the same way on seed 1, against the
packer just before it (commit d11e1ac). The worst path of both is ``p3_base``
into ``p4_header_b`` (8.27 and 8.12 ns), so the scanner adds no critical
path. Placed alone with the same tools and options, the scanner reaches
179.7 MHz.

.. table:: Out-of-context results of the four-bank scanner, seed 1

   ===========================  ==========================  ==========================
   Figure                       One context a cycle         Four contexts a cycle
   ===========================  ==========================  ==========================
   LUT4                         6,809                       6,989
   CCU2C (carry pairs)          372                         498
   TRELLIS_DPR16X4 (LUT RAM)    258                         258
   TRELLIS_FF                   2,443                       2,681
   TRELLIS_COMB after packing   9,539                       10,049
   Fmax                         120.8                       123.1
   ===========================  ==========================  ==========================

Most of the 238 new flops are the per-bank copies of the test stage (slack,
deadline, fill and flags) and the new judge stage, and most of the new carry
pairs are the four slack, due and age compares and the six deadline orders
of a step.

On the full device, P2 takes the P1 state read under the stall in the same
cycle, so that read must not hang on flops that the placer can put far from
P1 and P2. The state memory is LUT RAM, and its 32 data bits tie it to P2
and P3. It has no flags for entries not yet written, since it is cleared
after reset (Pipeline). The 256 slot flags are flops behind a 128-way
select and have few nets to the rest of the packer, so the placer puts them
near an edge of the device (their median lies between columns 5 and 33
and rows 49 and 90 on the four seeds of run 29). Their select ends in
``p2_full``, so only the stall, one LUT level after ``p2_full``, crosses
that distance, and no worst path of run 29 runs through them. Holding the loop's flops and LUTs in a fixed region took the P3
registers with them, away from the placement stage, and moved the long wire
onto the P3 to P4 path (run 28).

Verification status
-------------------

The designer's smoke bench (``tb/unit/packer/tb_packer.sv``, Verilator
``--binary --timing``) compares every cell with a packing-rule model of its
own and checks the cell deadlines, the close events and, per destination,
that the reservations equal the returned surplus plus the cells sent. It
passes with these phases:

.. table:: Smoke bench phases

   =======================================  ======================================
   Phase                                    Result
   =======================================  ======================================
   example of :doc:`formats`, context 9     6 cells, every sub-header as listed
   edge lengths (114, 115, 65, 113, 1 to    144 cells match the model
   1,522 bytes) into three contexts
   600 random frames, 6 contexts, random    3,057 cells match, 172 deadline and
   ``cw_ready``, idle closes and XOFF       6 idle closes
   48 frames of 1,522 bytes, one context,   0.98 beats a cycle, no slot stall
   all eight ports
   ``cw_ready`` low for 400 cycles during   390 slot-stall cycles, cells match
   16 long frames into one context
   contexts 5, 37, 69 and 101 opened in     each raised once, at 145, 145, 145 and
   one tick, budget 165, margin 24          146 ticks (141 to 146 allowed)
   12 idle closes over two steps of four    in deadline order
   contexts and four other steps
   every phase, scanner lateness            at most 35 sweep steps from due to
                                            raised (40 allowed)
   =======================================  ======================================

The bench was seen to fail on three planted faults in copies of the RTL: the
pad-close test one byte short (cell mismatch), the last bit of the cell B
sub-header (cell mismatch), and the slot stall removed (caught by the first
RTL check above). The stall check was seen to fire on this bench when a copy
of the RTL dropped the step that keeps the P3 result's slot needs while P2
holds. With the registered stall the bench gives the same results, line for
line, as before it, and so it does with the beat terms queued.

The scanner checks were seen to fail on copies of the scanner with a sweep at
half speed and with a step that moves on after its first due context (both
found by the lateness check), and with the order bit of banks 0 and 3 or the
sign of the sweep compare inverted (idle closes out of order).

``make -C tb/unit/packer compare`` runs the same bench with a second packer
beside the one under test, taken from commit ``REFERENCE`` (8c17812 by
default, the last one before the beat terms were queued) with its modules
renamed. It needs that commit in the local history. Both see the same
inputs, and the bench compares every output port in every cycle out of
reset, together with the stall, both registered slot-need pairs and
``p1_valid``. It compares the P1 state read (``p1_memory``, ``p1_state``,
``p1_full``) whenever P1 holds an op, and the beat terms in P1 and P2,
``p1_needs`` and ``p2_follow_limit`` whenever P1 holds a beat. It fails on
any difference. The comparison needs a reference with the same flush
scanner, because the scanner decides when each cell closes. Against 8c17812,
whose scanner sweeps one context a cycle, it fails from the first idle close
on (cycle 95).

.. table:: Lock-step comparison with the packer of 8c17812

   ========================================  ==================================
   Packer under test                         Result
   ========================================  ==================================
   beat terms queued                         35,733 cycles and 20,620 beats
                                             compared, 0 mismatches
   copy with ``ctx_busy`` released one       1,135 mismatches, first in
   cycle later                               ``ctx_busy`` in cycle 14, while
                                             every check of the bench itself
                                             passed
   copy with the queued span taken from      first mismatch in ``p1_span`` in
   a register one cycle old                  cycle 8, and the cells differ
   ========================================  ==================================

A four-state Icarus run (``tb/unit/packer/tb_packer_xcheck.sv``) holds
``idle_close_req`` high with a zero budget and no frames for 400 cycles after
reset and finds no unknown control output. It fails when the reset of
``frame_active`` is removed.

In the release 1.1 run (run 10) the Murphi model of this pipeline with its
hold runs, this bench with its hold cases, the top-level hold scenarios with
the hold checker and the gate-level smoke run all passed. The smoke bench
does not run on Icarus, because it uses queues that Icarus does not support.

Close threshold bench
~~~~~~~~~~~~~~~~~~~~~

``hs_packer_ahead`` has a bench of its own (``tb/unit/packer/tb_packer_ahead.sv``,
``make -C tb/unit/packer ahead``), written from the unit's definition rather
than its arithmetic. It drives the unit alone from a model buffer and keeps
every cell on a time line that does not wrap, so the reference needs neither
the 33 slots nor the shifts.

The model buffer has 32 destinations. A handed-over cell is queued 4 to 8
cycles later, in order, and the one queue event of a cycle is that enqueue
when it is due and a take otherwise. An enqueue is blocked when its
destination is held, and the cell then stays tier 1 and rejoins
``sendable_cells`` at the release, or when the bench makes it tier 2. Takes
come in deadline order (of all cells, or the first sendable one among the
next 64), at random, and in deadline order whenever a cell is 128 buckets past its
deadline, each blocked or not by the cell's state at the take. One
destination a cycle is held, with its tier-1 cells in ``moved_visit``, or
released without an event. Tier-1 cells of a destination that is not held
turn tier 2 in bulk (``moved_change``), and those of a held one without an
event. Holds flap every 2 to 40 cycles, last 50 to 5,000 cycles, or last 600
to 3,000 ticks with the tier-1 cells kept. ``sendable_cells`` is the model's
count two cycles late. The traffic comes in phases of 100 to 4,100 cycles:
bursts with a handover every other cycle, steady and mixed traffic, idle
stretches, and drains. Deadlines lie between ``now_ts - 20`` and
``now_ts + 511``, a tenth of them on those two ends, and at most 2,040 cells
are queued or in flight. ``cfg_close_margin`` moves between 0, 24, 100, 511
and random values.

In every cycle the bench checks:

- ``near_base`` holds the low four bits of the bucket of ``now_ts`` or of
  the bucket before it, and steps by at most one.
- ``near_thr[j]``, ``full_thr`` and ``near_due`` equal the definition.
  ``F`` counts the handovers less the enqueues. ``D_j`` counts the handed-over
  cells of buckets after ``near_base + j`` less the cells queued blocked or
  taken as sendable, plus the removals that found the count at zero, which
  the reference keeps per bucket, less the moved cells taken off each
  count, which stops at zero. The reference applies a move after the
  handover and queue event of the same cycle, which gives the unit's single
  clamp of the summed step. A queue event compares 12 bits of its bucket
  with the base, as the unit does.
- the bound. In cycle ``c`` the outputs show ``sendable_cells`` of cycle
  ``c - 6``, which is the model at the end of cycle ``c - 8``, and the queue
  events up to cycle ``c - 8``. The bench takes the sendable tier-1 cells and
  the cells in flight at the end of that cycle (after its holds, releases,
  demotions, queue event and handover), and requires ``near_thr[j]`` to lie
  between the thresholds of ``S`` and of
  ``min(S, cells of both kinds with a bucket at most near_base + j)``. The
  reference count must meet the same bound, which checks the definition
  itself.
- in seed 53, which never holds a destination nor makes a cell tier 2,
  ``near_thr[j]`` equals the threshold of that lower end, the count with
  every cell counted.

The unit answers a handover, a queue event or a moved cell after 8 cycles, a
change of ``sendable_cells`` after 6, of ``cfg_close_margin`` after 3 and of
``now_ts`` (in ``near_due``) after 2. The bench measures these lags with
single steps before the first seed and compares each output with its inputs
that many cycles back. It fails without running the seeds if a lag lies
outside 1 to 8 cycles, if an enqueue, a blocked enqueue and a take differ, or
if ``sendable_cells`` does not arrive two cycles ahead of the queue events of
the same moment. Cycle numbers in its messages count from the start of the
seed, and also if a moved cell reaches the thresholds at another lag than a
queue event. ``+bound_only`` turns off every check but the bound,
``near_base`` and the lag of ``sendable_cells``.

.. table:: Seeds of the close threshold bench

   ====  ===============  ================  ======  ==================================================
   Seed  Cycles per tick  ``now_ts`` start  Ticks   Special case
   ====  ===============  ================  ======  ==================================================
   11    8                0x8000            70,000  reset in traffic
   23    2                0xF400            20,000
   37    16               0xFC00            5,000
   41    2 to 16          0x8000            20,000
   53    3                0x0000            70,000  no holds and no tier 2, three cells of 2^16 ticks
   67    5                0xFFF0            10,000  reset in traffic
   79    2 to 16          0xFF00            12,000
   97    2                0x0000            66,000
   ====  ===============  ================  ======  ==================================================

A seed that starts away from zero holds ``now_ts`` until the base has walked
up from its reset value, and only then begins to check. A reset in traffic
comes in the second half of the seed while a destination is held. It takes
``now_ts`` back to zero and empties the model, as the core reset does, and a
cell is handed over in the first cycle after it. Seed 53 keeps three sendable
cells for about 2^16 ticks. Two are taken while their buckets alias into the
window again, one with no other cell queued and one with later cells queued,
and for the next 36 buckets ``near_thr`` may lie above the count with every
cell counted. The third is taken after the window has passed it.

The unit of commit 3ad36af~1, which added the moved cells back for 33 to 64
buckets, fails this bench at seed 11, cycle 6,555 (``near_thr[15]`` 69
against 67).

.. table:: Close threshold bench, unit of commit 3ad36af

   ===========================  =====================================================
   Run                          Result
   ===========================  =====================================================
   ``make ahead``               passes: 1,364,701 cycles checked and 72,960,023
                                checks, lag 8 cycles from a handover and from a
                                queue event
   ``make ahead_icarus``        passes, the lines of seed 37 the same as under
   (seed 37 under Icarus)       Verilator, 80,166 cycles checked in 97 s
   all eight seeds under        passes in about 23 minutes, every line of the report
   Icarus                       the same as under Verilator
   ===========================  =====================================================

Over the eight seeds there were 17,790 holds, 11,849 of them with tier-1
cells queued and 15,747 flapping, and 269 longer than 1,024 ticks. 229,975
cells were moved in 15,108 moves of at most 364 cells, and 186,180 rejoined
at a release. 14,794 moves found a later count below the cells moved and
8,582 one between zero and it, so the clamp was used. In 8,277,824 bucket
compares the bound would have failed without the moves, and 54,990 removals
found a later count at zero. Neither the exact checks nor the bound failed,
and no bound compare failed on the reference count either.

``make -C tb/unit/packer ahead_planted`` builds a copy of the unit for each
row of ``ahead_planted.tsv`` (a sed script on the unit) and requires the bench
to fail on it. It runs each copy a second time with ``+bound_only``. The
two changes that only raise the counts pass the bound, as they should.

.. table:: Planted changes in ``hs_packer_ahead`` of commit 3ad36af

   ================================================  ==================================================  ===============================
   Change                                            First failure                                       Bound checks alone
   ================================================  ==================================================  ===============================
   later counts not lowered by a blocked enqueue     seed 11 cycle 4,141, ``near_thr[0]``                seed 11 cycle 4,141
   cells in flight left out                          lag measurement, no response to a handover          seed 11 cycle 4,139
   ``moved_visit`` left out                          lag measurement, no response                        seed 11 cycle 4,980
   ``sendable_cells`` not registered                 lag measurement, ``sendable_cells`` misaligned      seed 11 cycle 4,138
   a cell 32 buckets out not counted as later        seed 11 cycle 4,420, ``near_thr[13]``               passes
   a blocked take lowers the later counts            seed 11 cycle 4,168, ``near_thr[0]``                passes
   a take ends a cell's flight as an enqueue does    seed 11 cycle 4,190, ``near_thr[10]``               seed 11 cycle 4,190
   moved cells ignored                               lag measurement, no response to ``moved_change``    seed 11 cycle 4,574
   ``moved_change`` left out                         lag measurement                                     seed 11 cycle 4,574
   no clamp at zero                                  seed 11 cycle 6,555, ``near_thr[15]``               seed 11 cycle 7,195
   a step below zero leaves the count as it was      seed 11 cycle 6,555                                 seed 11 cycle 7,529
   moved cells taken off slot 0 only                 seed 11 cycle 4,574, ``near_thr[15]``               seed 11 cycle 4,574
   up and down steps swapped                         lag measurement, no response to a handover          seed 11 cycle 10,710
   ================================================  ==================================================  ===============================
