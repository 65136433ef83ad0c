Protocol models
===============

Two Murphi models check the parts of the design whose ordering rules are easy
to get wrong: the fabric link with its flow control, and the packing engine's
context-state pipeline. Both are written for Rumur and live in
``model/murphi``. ``make -C model/murphi`` generates, compiles and runs them,
and fails if a model reports an error or does not finish within its time
limit (below). They are not part of CI. ``make -C model/murphi mutants``
plants one fault per design choice and requires each run to fail with the
matching message.

Results
-------

Measured with Rumur v2025.02.02, verifiers generated with ``--pack-state off``,
built with ``cc -O3 -mcx16`` and run on 4 threads (``THREADS`` in the
Makefile) at a load average of 6 to 8 on the 15-core build machine. The
failing run stops at its first error, so its count is the states explored
until then.

.. table:: Model runs

   ============================  ==========  =====  ===================  ========
   Run                           States      Time   Properties           Result
   ============================  ==========  =====  ===================  ========
   link.m                        356,249     16 s   safety and liveness  no error
   packer.m, two frames          1,510,173   37 s   safety               no error
   packer.m, one frame           64,059      10 s   safety and liveness  no error
   packer.m, two frames          1,510,173   308 s  safety and liveness  no error
   packer.m, hold                921,819     21 s   safety               no error
   packer.m, hold, same stamp    1,811,817   43 s   safety               no error
   ============================  ==========  =====  ===================  ========

Most of the link time is Rumur's liveness pass, which runs on one thread.
With the judged deadline alone, and no carried fill, the same-stamp run fails
(hold findings below).

Run time
~~~~~~~~

With the release 1.1 model and build the runs explored only 6,000 to 10,000
states a second, and the same-stamp run came within 5 s of a five-minute
limit on a busy machine.
Neither the state nor the hash table was the cause. A packer state takes 690
to 703 bits and a link state 84 bits, Rumur already picks an 8-bit value
type, and a seen-state set allocated at its final size up front gave the same
time as the default growing one.

The time goes into firing rules. Rumur stores every variable, local ones
included, at its exact bit width and reaches it through generic bit-field
routines, and it copies records bit by bit. A profile of the same-stamp run on
one thread (``perf``) put 57 % of the time in those routines and 17 % in the
cycle procedure. Each state fired 35 rules on average, because the rulesets
enumerate every combination of environment choices and most combinations
differ only in a choice that the cycle never reads: the judged context when
nothing is judged, the request context when no close is requested, a tick at
the last tick, and no room at the drain while the drain cannot start a cell.
Each of those firings computed a whole cycle to reach a state already in the
set. The link fired 53 rules a state for the same reason, with corrupted
words in slots that carry no word and pushes beyond the room in the FIFO.

Three changes remove the cost:

* The guards hold every choice that the cycle will not read at one value
  (``Distinct`` in ``packer.m``, the word and push terms of the link rule).
  Every dropped firing gives exactly the successor of a firing that is kept,
  so the states, the transitions and the checks are the same. The state
  counts are unchanged, and on one thread the hold run without the carried
  values stops after the same 537,771 states with the same 12-cycle trace as
  before.
* The verifiers are compiled at ``-O3``, where the compiler inlines the
  bit-field routines. This alone took the one-thread hold run of the release
  1.1 model from 394 s to 283 s of CPU time at a load of about 20.
* ``--pack-state off`` stores Rumur's own per-state data unpacked, which
  saves another 6 to 14 % of CPU time.

A safety run now explores 12,700 to 14,400 states a second on one thread.
Four threads kept 3.8 to 4 cores busy before and after the change, so the
thread count was never the limit, and the long release times came from the
cost per state and the load.

.. table:: Verifier time on 4 threads, before and after

   ============================  ==========  ==========  ======  =====
   Run                           Rules       Rules       Before  After
                                 before      after
   ============================  ==========  ==========  ======  =====
   link.m                        18,780,504  3,607,460   86 s    16 s
   packer.m, two frames          15,432,360  7,581,303   92 s    37 s
   packer.m, one frame           559,128     250,281     24 s    10 s
   packer.m, hold                32,176,608  5,852,457   94 s    21 s
   packer.m, hold, same stamp    63,241,632  12,411,837  184 s   43 s
   ============================  ==========  ==========  ======  =====

The before times were taken at a load average of 4 to 11 and the after
times at 6 to 8.

Time limits
~~~~~~~~~~~

Every run has its own limit, twice the time one thread takes for its states
on this machine, rounded up to 10 s. A 4-thread run therefore reaches its
limit only if it gets less than half a core for the whole run, or if its
state count doubles, and either is worth a stop. The one-thread times were
measured with four runs side by side at a load average of about 7. At a load
of 19 to 24 the one-thread same-stamp run took 200 s, still inside its limit.

.. table:: Time limits

   ============================  ==========  ========  =====
   Run                           One thread  States/s  Limit
   ============================  ==========  ========  =====
   link.m                        25 s        14,400    50 s
   packer.m, two frames          118 s       12,800    240 s
   packer.m, one frame           17 s        3,800     40 s
   packer.m, two frames, live    357 s       4,200     720 s
   packer.m, hold                65 s        14,200    130 s
   packer.m, hold, same stamp    142 s       12,700    290 s
   ============================  ==========  ========  =====

The runs with liveness spend most of their time in the single-threaded
liveness pass, so their rate is lower and they gain less from threads. The
one-thread time of the two-frame liveness run was not measured as one run.
It is the two-frame search on one thread (118 s) and the liveness pass
(239 s), and on four threads the run took 308 s beside other simulations. The
planted-fault runs use the limit of the run they modify. They stop at their
first error, and the longest (``packer_no_stall``, 1,112,136 states) takes
98 s on its one thread.

Link model
----------

The link model (``link.m``) advances one cell slot (53.3 ns) per rule firing.
The environment picks, for every slot, whether the forward slot is corrupted,
whether a flow-control word is corrupted, whether the far end changes XOFF,
how many cells the scheduler offers and whether ``fc_clk`` stops, stops with a
reseat of the far card, or starts again. Everything else is deterministic.

It contains these parts, following :doc:`formats` and :doc:`link`:

* the scheduler, which commits up to two cells a slot into a four-cell crossing
  FIFO and acts on XOFF four slots late (about the 253 ns of the skid budget),
* the transmit side, which picks TRAIN or RUN at each slot boundary from
  ``link_up_tx`` and sends training, idle or cell slots,
* the far end, which locks after two good training slots, loses lock after two
  bad slots, and returns a word every second slot with its lock and XOFF,
* the flow-control receiver, which locks after four good words in a row,
  loses lock after three bad ones, and takes XOFF and far lock from good
  words only,
* the ``fc_clk`` monitor with four-slot windows, one bad window to declare the
  clock lost and two good ones to take it back, holding the receiver in reset
  while the clock is lost,
* one slot of latency for ``link_up_tx``, ``link_up`` and the XOFF snapshot.

One destination is modelled, because XOFF acts on each destination alone.
The word phase search is folded into the good-word count, and the
``LINK_CTRL`` force train, the tx and core resets and the CRC contents are
left out. The slot in which ``fc_clk`` stops counts as a good one, since a
late stop can leave 28 edges in the window, so every modelled stop lasts at
least one further slot. A clock glitch shorter than a slot therefore appears
only as bad words.

.. table:: Link checks

   ========================================  ==================================================
   Check                                     Failing condition
   ========================================  ==================================================
   no cell to an unlocked far end            a cell reaches a far end that lost lock, unless it
                                             was in flight or sent before any word reporting
                                             the loss was received
   relink after a clock loss                 TRAIN is left before four good words received after
                                             the loss and a good word with ``far_lock``
   stop within 1 us                          the transmitter is still in RUN 18 slots after the
                                             clock stopped or the far end lost lock
   XOFF skid                                 more than 9 cells start after the first good word
                                             that carries a destination's XOFF
   relink (liveness)                         some reachable state cannot reach RUN again
   FIFO drains (liveness)                    some reachable state cannot empty the FIFO
   ========================================  ==================================================

Findings and decisions
~~~~~~~~~~~~~~~~~~~~~~

The receiver must be held in reset while the clock is lost. Without the hold
the model leaves TRAIN as soon as the clock is back, on a word count and a far
lock from before the stop, which is the R7 case of :doc:`design_review`.
Without the far-lock term in ``link_up`` a far end that lost lock on corrupted
slots receives cells while it still reports ``far_lock`` low.

The model confirms the skid figure of :doc:`link`. With its own delays the
largest skid found is 7 cells (a bound of 6 fails), below the 9 that the
specification gives. Cells left in the FIFO across a relink stay inside that
count, because the count starts at the first good XOFF word and a lost word
lock stops new cells.

The slowest stop found is 11 slots (587 ns). The far end loses lock, the next
two words are corrupted, and ``fc_clk`` then stops before a good word
arrives, so the loss is seen only through the monitor. A bound of 10 slots
fails.

A cell sent in the slot in which the far end loses lock, or while the report of
that loss is on its way, is lost at the far end. The model accepts this
because the design cannot avoid it, and the testbench should count such cells
as lost only around a forced loss.

Packer model
------------

The packer model (``packer.m``) advances one ``core_clk`` cycle per rule
firing. It follows :doc:`packer` stage by stage: the frame table and
round-robin issue, a two-entry beat queue, SEL with its close arbitration and
drain-queue stop, P1 with the P3 bypass and the same-as-ahead bit, P2 with the
update rule and the slot stall, P3 with the state write, the drain queue entry
and the ``full`` flag, P4 and P5 with the slot memory writes, and a drain that
pops an entry every second cycle, clears ``full`` and reads half 0 and half 1
in the two cycles after. The environment admits frames, raises close requests
for either context and decides whether the drain has room.

Sizes are scaled so that the state space stays small. One unit stands for a
byte position, and the scale keeps the three size facts that :doc:`packer`
relies on: a beat into an empty context cannot close it, a cell opened by an
overflow cannot overflow on either of the next two beats, and a cell opened by
a beat needs three more beats to close.

.. table:: Packer model sizes

   ==========================  ==========  =========================
   Item                        Model       Design
   ==========================  ==========  =========================
   Cell, header, sub-header    10, 1, 1    64, 4, 2 bytes
   Beat                        2           16 bytes
   Contexts, ports, slots      2, 2, 2     128, 8, 2 per context
   Frame lengths               3, 12       1 to 1,522 bytes
   Frames per run              2           unbounded
   Beat queue                  2           16
   Drain queue, SEL stop       5, >1       16, >10
   ==========================  ==========  =========================

A 12-unit frame fills two cells and overflows when it follows another
12-unit frame, so two frames reach slot reuse, the overflow path and the slot
stall. Three frames did not finish within five minutes with the verifier
build of release 1.1 and have not been tried with the current one. On the
two-frame model Rumur's liveness pass takes 239 s on one thread after a 35 s
search, so the two frames are checked twice, once for safety alone and once
with liveness, and a one-frame run checks liveness in seconds. The safety run
asserts that work moves in every cycle in which the drain has room.

Reservations, the data queue and ``rd_en`` timing are left out, and so are
the deadline and the flush scanner except in the hold runs below. Close requests arrive freely, which
covers every order in which the scanner can raise them. Data is tracked as a
count of frame bytes per slot half, with a small generation number to tell
cells in one slot apart.

.. table:: Packer checks

   ========================================  ==================================================
   Check                                     Failing condition
   ========================================  ==================================================
   ownership                                 a slot half is written after the drain read it, or
                                             overwritten before the drain read it, or a slot is
                                             closed while its ``full`` flag is set
   one frame per context                     by construction, ``ctx_busy`` gates admission
   data                                      a closed cell's fill differs from the packing rule
                                             of :doc:`formats`, or the frame bytes the drain
                                             reads differ from the rule's count for that cell
   order                                     a context closes a cell that the rule has not
                                             closed next
   read and write collision                  the drain reads a slot half in the cycle P5 writes it
   no stuck pipeline                         work is outstanding, the drain has room and nothing
                                             moves
   drain queue                               more entries than it holds
   agreement when idle                       fill and ``in_frame`` differ from the rule once the
                                             pipeline is empty
   drains (liveness, one frame)              some reachable state cannot reach an empty pipeline
                                             with no full slot
   ========================================  ==================================================

Findings and decisions
~~~~~~~~~~~~~~~~~~~~~~

The pipeline as specified passes every check. Both the slot stall and the P3
bypass are needed: without the stall a new cell overwrites a slot before the
drain has read it, and without the bypass two ops of one context act on stale
state and reuse a full slot. The model takes the P1 flag copy from the flops,
so it misses a close by the op two stages ahead, while P2 applies the close of
the op directly ahead in its own cycle. No check fails with that reading.

The reference packing rule runs when SEL takes an op, on whole frames, and
treats a close during a frame as doing nothing. The pipeline's results are
compared with it in P3 and at the drain.

Hold and idle closes
~~~~~~~~~~~~~~~~~~~~

For release 1.1 the model gained the parts of the flush scanner that the hold
needs, behind the constant ``HOLD_MODEL``:

* every open cell has a deadline, the stamp of its earliest frame, set by the
  beat that opens the cell and lowered by a first beat with an older stamp,
  as in :doc:`packer`,
* P3 writes the scanner copy (open flag, deadline and fill) with the state
  memory,
* a tick counter ``now`` and frame stamps from 0 to 2, a hold of one tick and
  a threshold of 5 units, so a cell is eligible when its fill is at least 5
  or its age ``now - deadline`` is at least 1,
* idle closes that carry the deadline and fill their sweep judged, taken by
  SEL after any deadline close, and the P2 condition that closes the cell
  only while it still has the carried deadline (``CARRIED_DEADLINE``) and,
  where ``CARRIED_FILL`` is set, at least the carried fill,
* the reference packing rule applies the same condition, so the data, order
  and agreement checks cover idle closes that do nothing.

The sweep is not modelled step by step. In any cycle the environment may
judge any context whose copy shows an eligible open cell and raise an idle
close for it, which waits until SEL takes it. Candidates that are not the
earliest deadline are therefore checked too. The judged close waits only for
SEL, not for the end of a sweep and an idle request, so the cell can change
under it only through ops already issued when it was judged. We expect a
longer wait to give nothing new, because P2 compares the cell with the
carried values whatever the delay, but the runs do not show it. XOFF,
settings writes and the budget are left out, and deadline closes are still
raised freely for either context, which covers the deadline scanner.

The two frames of a hold run come from one port, with lengths of 3 and 6
units. Either frame into a cell opened by the other fills it and leaves a
cell of fill 4, lightly filled, which is the U3 case of :doc:`design_review`. The
drain always has room. Without ``SAME_STAMP`` the first frame is stamped at
tick 0 and the second at tick 1, so every frame has a stamp of its own. With
it, both frames may carry the same stamp, as two frames of one context that
become visible in the same tick do.

.. table:: Hold checks

   ========================================  ==================================================
   Check                                     Failing condition
   ========================================  ==================================================
   no light cell idle-closed before its      an idle close in P3 has closed a cell whose fill
   hold (invariant)                          is below the threshold and whose age is below the
                                             hold
   agreement when idle                       as above, and the deadline of each open cell
                                             differs from the rule's
   ========================================  ==================================================

Hold findings
^^^^^^^^^^^^^

With the P2 condition removed (``CARRIED_DEADLINE`` and ``CARRIED_FILL``
false), the invariant fails after 12 cycles. A 3-unit frame leaves a cell of fill 5, eligible by
its fill. A tick later a 6-unit frame of the same context is admitted, and
while its beats are on their way the cell is judged and an idle close raised.
The frame fills the judged cell and leaves a new one of fill 4 and age 0,
which the idle close then takes. This is the U3 case of :doc:`design_review`
at the model's scale.

With the condition, and frames with stamps of their own, the hold run passes.

With two frames sharing a stamp, the carried deadline alone is not enough,
and the invariant fails after 12 cycles. The trace is the one above without
the tick, so the 3-unit frame has the stamp of the 6-unit one. Both cells
have the deadline of the shared stamp, so P2 cannot tell them apart. The
judged cell was eligible by its fill, and the new one has a smaller fill and
the same age, too young for the hold. Carrying the judged fill as well and
closing only while the cell's fill is at least that value removes the case.
A cell with the judged deadline and at least the judged fill has the same
age and at least the same fill as the judged one, so it is eligible by the
same rule. The packer therefore carries the judged fill as well
(``close_fill``, :doc:`packer`), and with it the same-stamp run passes.

Counterexamples as test cases
-----------------------------

Every counterexample of release 1.0 that a design choice removes became a
scenario in ``tests/cases`` for the top-level testbench. The two
counterexamples of the hold runs are for the ``hold_candidate_race``
scenario of :doc:`design_review` (U3): a frame of the judged context that
fills the judged cell between the sweep step and the idle close, once with a
stamp of its own and once with the stamp of the frame before it, which takes
two ports ending frames of one context in the same tick. The scenario
arranges the first case, a frame with a stamp of its own, many times per run.
It does not arrange the second, so the same-stamp case rests on the model,
the packer bench and the packer's simulation check.

.. table:: Scenarios from the models

   ================================  ==============================================
   File                              Counterexample
   ================================  ==============================================
   murphi_link_relink_stale.json     relink on stale lock after a reseat
   murphi_link_far_lock_loss.json    cells to a far end that lost lock
   murphi_link_xoff_skid.json        skid with a full FIFO, bad words and a relink
   murphi_link_stop_combined.json    slowest stop, far loss then a clock stop
   murphi_packer_slot_reuse.json     slot reuse that needs the slot stall
   murphi_packer_bypass.json         back-to-back ops of one context and closes
   ================================  ==============================================

They use the scenario keys of :doc:`testbench` and add these:

.. table:: Additional scenario keys

   ================  ===============================================================
   Key               Meaning
   ================  ===============================================================
   far_resets        ``at_us``. The fabric receiver model drops its lock and XOFF
                     state and locks again only on training slots.
   fabric_corrupt    ``at_us`` and ``slots``. The fabric receiver model sees that
                     many slots in a row with a bad CRC and loses lock.
   model             ``file``, ``constant`` (the design choice whose removal gives
                     the counterexample) and ``checks``
   ================  ===============================================================

The checks are ``no_cell_to_unlocked_far_end``, ``relink_fresh_words`` (no cell
slot before four good words and a ``far_lock`` word received after the clock
returned), ``stop_within_us T`` (no cell starts later than ``T`` after the
event), ``xoff_skid_cells N`` (at most ``N`` cells of a destination start after
the end of its first good XOFF word), ``slot_not_written_before_drain_read N``
(no write into a slot before the drain has read it, and at least ``N`` beats
that waited for a slot) and ``cells_match_model``. Times are scaled from
model slots to microseconds at 53.3 ns a slot. The model's timing is coarser
than the RTL, so a scenario sets the order of events and the testbench
checks the bound.

Planted faults
--------------

.. table:: make mutants

   ==========================  ===================================  ======================================
   Run                         Change                               Expected failure
   ==========================  ===================================  ======================================
   link_no_hold                ``HOLD_FC_RESET`` false              left TRAIN on state from before the
                                                                    clock loss
   link_no_far_lock            ``NEED_FAR_LOCK`` false              cell reached a far end known to be
                                                                    unlocked
   link_short_skid             ``SKID_CELLS`` 6                     more cells than the skid after XOFF
   packer_no_stall             ``SLOT_STALL`` false                 an ownership check
   packer_no_bypass            ``P3_BYPASS`` false                  an ownership or data check
   packer_no_carried_values    ``CARRIED_DEADLINE`` and             no light cell idle-closed before its
                               ``CARRIED_FILL`` false, hold run     hold
   packer_no_carried_fill      ``CARRIED_FILL`` false, same-stamp   no light cell idle-closed before its
                               hold run                             hold
   ==========================  ===================================  ======================================

All seven fail as expected. The planted-fault runs use one thread, where
Rumur searches breadth first, so every run reports the shortest
counterexample and the same one each time. With 4 threads the first error
found varies, and ``link_no_far_lock`` failed the relink check instead in 2 of
10 runs of the release 1.1 build. The packer runs accept any message of the
group all the same.
