Rates and latency
=================

holt-seg takes up to 987 MB/s of frames from eight gigabit ports, packs them
in the core at up to 1.44 GB/s and sends one 64-byte cell every 53.3 ns on the
fabric link. The link is the narrowest stage, so what decides whether a
traffic pattern fits is its cell count, and merging the frames of a context
into shared cells is what makes short frames fit. A tick of ``now_ts`` is
eight ``core_clk`` cycles (88.9 ns) and a link slot is 0.6 ticks.

A frame of L bytes is counted from the first byte of its destination address
through its FCS, which is what the cells carry. On the wire it also takes
8 bytes of preamble and SFD and 12 bytes of gap, so a port at line rate
delivers ``125 MB/s x L / (L + 20)`` and ``125 M / (L + 20)`` frames a
second.

Throughput
----------

.. table:: Capacity and worst demand of each unit and interface

   ===============================  ==========================  ==============================
   Stage                            Capacity                    Worst demand at line rate
   ===============================  ==========================  ==============================
   RGMII, one port                  125 MB/s                    987 MB/s for all eight, at
                                                                1,522-byte frames
   Port FIFO, write side            one word per 16 bytes at    7.8 M words/s (16k+1-byte
                                    125 MB/s                    frames)
   Port FIFO, read side             one 16-byte word a cycle,   62.3 M beats/s (1,521-byte
                                    90 M words/s shared         frames)
   Packer beats                     90 M beats/s, 1.44 GB/s     62.3 M beats/s, 69 %
   Packer, one context              one cell per 4 cycles,      987 MB/s, 76 % (below)
                                    1.305 GB/s
   Drain, packer to buffer          2 cycles a cell,            23.8 M cells/s (64-byte frames
                                    45 M cells/s                never merged)
   Cell buffer write                32 bytes a cycle,           as the drain
                                    45 M cells/s
   Cell buffer read                 16 bytes a cycle,           18.75 M cells/s (the link)
                                    22.5 M cells/s
   Fabric link                      18.75 M cells/s,            17.0 M cells/s (1,518-byte
                                    9.6 Gb/s                    frames merged), more outside
                                                                the envelope below
   Flow-control link                one word per 106.7 ns,      all 32 XOFF levels in every
                                    9.375 M words/s             word
   ===============================  ==========================  ==============================

The beat demand of a port is ``ceil(L / 16)`` beats per ``L + 20`` byte times.
It is largest just past a multiple of 16 bytes, and at 1,521 bytes it reaches
96 beats per 1,541 byte times, so eight ports need 62.3 M beats/s. The
65-byte frames of the requirements need five beats each, 58.8 M beats/s.

The cell rate of a traffic pattern depends on merging. A frame that shares
cells with the frames before and after it in its context costs its bytes
plus two sub-header bytes per segment, with a few pad bytes where a cell ends
with fewer than three free. A frame that merges with none costs
``ceil(L / 58)`` whole cells.

.. table:: Cell rates at line rate on all eight ports

   ======  ===========  =============  ===============
   L       Frames/s     Merged         Never merged
   ======  ===========  =============  ===============
   64      11.90 M      13.53 M, 72 %  23.81 M, 127 %
   65      11.76 M      13.57 M, 72 %  23.53 M, 125 %
   117     7.30 M       14.96 M, 80 %  21.90 M, 117 %
   1,518   0.650 M      17.04 M, 91 %  17.56 M, 94 %
   1,522   0.649 M      17.04 M, 91 %  17.51 M, 93 %
   ======  ===========  =============  ===============

The percentages are of the link's 18.75 M cells/s.

The requirements' figures
-------------------------

We recomputed the rates that the requirements give. None contradicts ours, but
two differ by definition, and one earlier estimate was wrong.

.. table:: Requirements' figures recomputed

   ===========================================  ===========================================
   Figure                                       Arithmetic
   ===========================================  ===========================================
   Eight ports of 1,518-byte frames, about      ``8 x 125 MB/s x 1,518 / 1,538`` = 987.0 MB/s
   985 MB/s                                     with the FCS, 984.4 MB/s without it. The
                                                requirements count the frame without its FCS.
                                                We carry the FCS and size for 987 MB/s, which
                                                is above the external figure.
   About 1.09 GB/s of cells, 8.7 Gb/s           650,195 frames/s x 26.2 cells x 64 bytes =
                                                1.090 GB/s = 8.72 Gb/s (merged)
   16 pairs at 600 Mb/s, 9.6 Gb/s               18.75 M slots/s x 64 bytes x 8 = 9.6 Gb/s
   Packing core 90 MHz x 16 bytes, 1.44 GB/s    as stated
   11.8 Mpps of 65-byte frames, five beats      ``8 x 125 M / 85`` = 11.76 Mpps, 58.8 M
                                                beats/s
   15 us                                        168.75 ticks
   45,000 LUTs and 120 RAMs                     The unit estimates sum to both. A 16-byte
                                                read side needs four PDPW16KD per port
                                                (128 bits over 36-bit ports), so we
                                                count 128 EBRs. Both are estimates, not
                                                targets.
   65-byte frames merged, 13.1 M cells/s        That estimate counted one sub-header per
   (earlier estimate)                           frame. A 65-byte frame always has two
                                                segments, so it is 13.57 M cells/s (72 %).
   ===========================================  ===========================================

One context at line rate
------------------------

Eight ports sending 1,522-byte frames to one context need 987 MB/s through
it, a cell every 5.3 cycles on average. The classifier gives a context one
frame at a time, and the beats of that frame arrive back to back, so while a
frame streams a cell fills every 3.625 beats. The packer gives each context
two slots and frees a slot three cycles after the beat that filled it
(:doc:`packer`, slot hand-off), so a frame streams at one beat a cycle. The
classifier hands over the next frame of the context two cycles after the last
beat (:doc:`ingress`, Busy contexts), so a frame of n beats takes n + 2
cycles and a 1,522-byte frame 98. The eight frames of one round take
``8 x 98`` = 784 cycles (8.7 us) of the 12.3 us the ports need to deliver
them, 71 %. The turnaround allows up to four cycles, which would still give
one cell per four cycles, 1.305 GB/s. Each port waits at most seven frames
(7.6 us), in which it receives 953 bytes more, well inside its 8 KB FIFO.
``full_1522_one_context`` delivers all 1,600 frames in 42,200 cells at
17.10 M cells/s, with a worst latency of 11.99 us.

Short frames test the hand-over rather than the slots. At line rate eight
ports deliver a frame every 7.6 cycles, and every frame of one context must
then be handed over within that time.

.. table:: Frames into one context at line rate on eight ports

   ======  ===========  ==================  =====  ====================
   L       Frames/s     Cycles per frame,   Beats  Cycles per frame,
                        needed                     handed over
   ======  ===========  ==================  =====  ====================
   64      11.90 M      7.56                4      6
   65      11.76 M      7.65                5      7
   1,522   0.649 M      138.8               96     98
   ======  ===========  ==================  =====  ====================

Their merged cells need 13.5 M cells/s, 72 % of the link, so 64- and 65-byte
frames into one context fit, with 21 % and 8 % of the hand-over time to
spare. A run outside the committed scenarios sent tagged 64-byte frames of
one VLAN and one PCP on all eight ports with the minimum gap for 60 us
(720 frames), and then 65-byte frames (712). No frame was dropped, and the
worst latencies were 1.49 and 1.61 us.

With a six-cycle turnaround the same stream would give 58 bytes per six
cycles, 870 MB/s, less than the 987 MB/s needed. That is why the turnaround
is four cycles and a beat that finds its slot still draining stalls instead
of overwriting it. A third slot per context is the fallback.

Traffic envelope
----------------

A partial cell stays open to merge with the next frame of its context until
its deadline comes near. With the defaults below it stays open for
``cfg_budget - cfg_close_margin`` = 141 ticks (12.5 us) after its first
frame's time stamp, less 5/8 tick for each cell due before it that is queued
when it is judged. Frames of one length spread evenly over K contexts at line
rate reach each context every ``K / F`` seconds, where F is the frame rate of
all eight ports, and they merge while that is within the hold. Such traffic
keeps one or two cells due ahead of a tail, the cells of the tails that the
frames just before it completed, so we allow two cells (1.25 ticks) and take
``K <= F x 139.75 ticks`` = ``F x 12.42 us``.

Frames that never merge overload the link only in the bands below. Outside
these bands any spread works.

.. table:: Overload bands and the widest spread that still merges

   ===========  ============================  ==============
   Length       Cells/s if never merged       Largest K
   ===========  ============================  ==============
   64 to 86     23.81 M to 18.87 M            128 to 117
   117 to 139   21.90 M to 18.87 M            90 to 78
   175 to 193   20.51 M to 18.78 M            63 to 58
   233 to 246   19.76 M to 18.80 M            49 to 46
   291 to 299   19.29 M to 18.81 M            39 to 38
   349 to 353   18.97 M to 18.77 M            33
   ===========  ============================  ==============

The allowance matters only at the edge. With tagged frames on all eight ports
at line rate, each next frame taking the next context in turn, 8,000 frames
of 175 bytes over 63 contexts lost none, and over 64 contexts (12.48 us
between the frames of a context, 0.6 tick inside the hold at an empty queue)
131 were dropped by admission. The same traffic lost none at the largest K
of the table for 86, 139, 193, 233 and 349 bytes, and none at one context
more than the table gives for 86, 117 and 291 bytes (118, 91 and 40
contexts). These runs were made on the RTL of commit 80f989c.

Inside the envelope, line rate and the bound both hold. For example, 64- and
65-byte frames merge over all 128 contexts, with 1.7 us (13 %) of hold time to
spare (the next frame comes after 10.9 us), also when they take the contexts
in strict turn (end of the next section). 117-byte frames over 128 contexts
are outside. Each context sees a frame every 17.5 us, every frame costs three
cells and the offer is 21.9 M cells/s. The queue then grows, the
``sendable_cells`` term of the close threshold grows with it and shortens the
hold, and admission rule (c) below drops whole frames once the backlog limit
is reached, each time followed by a drain down to 30 queued cells. The admitted
frames still meet the bound. Mixed traffic fits when its cell rate stays below
the link, where a frame counts as merged only if its context's next frame
comes within the hold time.

.. table:: 117-byte frames over 128 contexts in turn, 12,000 frames (``full_117_128ctx_turns``)

   ===========================  ================  ================
   Figure                       Reset values      Both features on
   ===========================  ================  ================
   Admission drops              1,846 (15.4 %)    1,878 (15.7 %)
   Link rate from 20 us         18.47 M cells/s   18.47 M cells/s
   Worst latency                14.14 us          14.19 us
   ===========================  ================  ================

The figures are those of run 25 under Verilator. The link
rate is counted from 20 us after the start to the end of the traffic. The
drain costs some throughput in overload, because every frame is dropped
while the queue runs down. Before admission had a drain, the same traffic
lost 1,670 frames (13.9 %) at 18.72 M cells/s, and with the drain as first
built, which ended at 30 units of the rule (c) backlog, it lost 1,905
(15.9 %) at 18.39 M cells/s. The scenario takes the latter as its bounds.
The worst latency is higher than with those releases, because the tails
now stay open for as long as the cells due before them allow.

The release scenario ``full_117_128ctx`` picks
its contexts at random, so about half of its tails merge, it stays under the
link (18.40 M cells/s) and it drops nothing, with or without the drain.

While tier 2 holds a released backlog, tier 1 keeps 15/16 of the link
(17.58 M cells/s with the default share). The bands then widen (for example
64 to 93 and 117 to 150 bytes) and narrow bands appear up to 1,515 bytes.
Such traffic is admitted at the reduced rate, and the excess is dropped,
until the backlog has drained.

Latency bound
-------------

The bound is 15 us from a frame's last byte at the RGMII pins to its last
byte at the LVDS pins, for each frame whose destination is not held while it
waits. We split it as follows.

.. table:: Budget of the latency bound

   =====================================================  =========  ==========
   Part                                                   Ticks      Time
   =====================================================  =========  ==========
   Ingress, pins to descriptor visible with its stamp     3.4        0.30 us
   (allowance, the port page gives about 0.1 us)
   Deadline, ``cfg_budget`` after the stamp               165        14.67 us
   Total                                                  168.4      14.97 us
   =====================================================  =========  ==========

The stamp is the tick in which the descriptor became visible, so the real time
is up to one tick later and the deadline can only come early. The deadline is
the time by which the frame's last byte must reach the LVDS pins. Two things
keep a cell within it. A full cell is queued at once, and admission keeps the
queue short enough (rule (c)). A partial cell is closed when

``deadline - now_ts <= cfg_close_margin + (ahead x 5) / 8``

which leaves the link time of the cells queued ahead (0.6 ticks each, 5/8 in
the threshold) plus a fixed margin for everything else. The scheduler sends
the earliest deadline first, so ``ahead`` is an upper bound of the sendable
cells whose deadline is not later than the cell's, in buckets of 16 ticks
(close threshold, :doc:`packer`), and cells fall due in the order of their
deadlines. A cell
with an earlier deadline that closes later would be sent ahead of the closed
one, and the order keeps that to the cells of one sweep, which the margin
below allows for.

.. table:: Close margin

   =====================================================  =========
   Part                                                   Ticks
   =====================================================  =========
   Scanner lateness, one sweep of 32 steps and two        4.3
   stages, 34 cycles
   Close op, drain queue (10 cells) and enqueue,          3.1
   25 cycles
   Tails of other ports that end in the same tick and     4.2
   close after ours, seven cells
   Scheduler decision and buffer read, 22 cycles          2.8
   Cells already taken from the buffer (three in its      5.0
   read side, four in the transmit FIFO), own slot,
   output cells
   Resolution of ``now_ts``                               1.0
   Tier-2 share, 0.64 instead of 0.625 ticks per queued   3.6
   cell, up to 240 cells
   Total                                                  24.0
   =====================================================  =========

The default ``cfg_close_margin`` is 24, the total rounded up. The scanner
sweeps four contexts a cycle to keep its row small (:doc:`packer`), because
every tick of margin is taken off the hold of every open cell. With this
default ``full_65_128ctx`` and ``full_64_128ctx`` delivered all 24,000 frames
each in run 25, with worst latencies of 13.70 and 13.72 us and least
residuals of 15 ticks or more.

A full cell that joins the queue waits behind at most the tier-1 units that
admission allowed for destinations not held, ``cfg_backlog_limit`` = 240
cells, plus the seven already taken from the buffer (three in its read side,
four in the transmit FIFO). Tier-2 cells are not among them, because they
only take the guaranteed share, which the 56.9 ns per cell below already
allows for. With tier 1 served at no less than 17.58 M cells/s
that is ``247 x 56.9 ns`` = 14.05 us, and with 0.3 us of ingress and 0.2 us
of read and serialiser the last byte leaves after 14.55 us.

The bound rests on these conditions:

* the destination is not held, and LINK_CTRL does not force the link to
  train, from the frame's arrival until its last cell is sent,
* the traffic is inside the envelope, or admission drops the excess,
* ``cfg_tier2_share`` is at least 16, so that tier 1 keeps 17.58 M cells/s,
* the defaults below (or values derived the same way) are set,
* after a core or board reset, the frame reaches its port once the buffer
  has rebuilt its free list (22.8 us, :doc:`buffer`). A frame that arrives
  during the rebuild waits for it, so admission may drop it by its age
  charge, or it leaves later than 15 us, which MIN_RESIDUAL and LATE_CELLS
  show.

A frame that reaches admission later than a frame with a later stamp (one
that reached its slot just after a pick) adds cells with an earlier deadline after the other
was admitted. Each such frame passes rule (c) at its admission, and we
have no closed bound for their sum. The full-rate runs measure it.

The tightest case inside the envelope is 65-byte frames over 128 contexts.
The next frame of a context comes after 10.9 us (122.4 ticks) and the hold is
141 ticks less 0.625 per cell due before the tail, so merging holds while at
most 29 such cells are queued. At 72 % load the queue is normally a few
cells, and a frame that waits a few ticks in admission while the eight ports
line up still finds its tail open. The spare matters because the loop is
unstable. A tail closed unmerged adds a cell that is due early, the other
holds get shorter, and more tails close unmerged until admission drops
frames.

The queue rises most when every next frame on any port takes the next
context in turn, so that the tails of all contexts fill in step. A 65-byte
frame adds 9 bytes to its context's tail (fill 13, 22, and so on up to 58),
and the frame that meets a tail of 58 closes two cells. Every seventh round
(every eighth at 64 bytes) therefore sends two cells per frame, 23.5 M
cells/s for one round of 10.9 us, and the queue can rise by up to
``(23.5 - 18.75) M/s x 10.9 us`` = 52 cells. The first cell of each such pair
completes the old tail and is due about 43 ticks after it is queued. The
second holds the rest of the new frame and carries its deadline, 165 ticks
out. The scheduler sends the first cells at once, and the later ones are
gone about 7 us after the round, long before they could be due ahead of any
open tail. They therefore count against no hold, and the round costs the
tails nothing. Counted against every tail, as with one threshold over all
sendable cells, the 52 cells took 32 ticks off every hold, more than the
18.6 ticks to spare, and the rounds ended in a drain that dropped about
10 % of the frames. ``full_65_128ctx_turns``, ``full_64_128ctx_turns`` and
``full_65_128ctx_phase``, ``full_65_128ctx_phase_2`` and
``full_65_128ctx_phase_3`` send this pattern with different phases of the
port clocks and the first context, and none of them drops a frame. ``full_65_128ctx`` and
``full_64_128ctx`` pick each frame's context at random, so their tails do
not fill in step.

The cells of a held destination and the tier-2 cells of a released backlog
are never sent ahead of a tier-1 tail. Cells queued while their destination
is held, or as tier 2, count against no hold while they stay so, although
their deadlines are early or past. Tier-1 cells held or turned tier 2 after
they were queued still count against the tails open at that time until those
close, and cells that rejoin at a release count against every tail until
they are sent. Counted against every
tail, a destination held through the pattern or a backlog of 24 long frames
released just before it made the round run away as above, and about 120
frames of the other destinations were dropped. ``full_65_128ctx_turns_held``
to ``_held_8`` hold one destination from before the traffic until after it,
``_held_two`` two destinations, ``_held_late`` one from 40 us into it and
``_held_flap`` one that is held and released 34 times through it.
``full_65_128ctx_turns_backlog`` to ``_backlog_3`` release a backlog 3 us
before it. None of them drops a frame of another destination.

Admission
---------

Admission takes or drops a whole frame, counting in cells. For each
destination d it keeps ``units[d]``, the cells reserved for its frames in
flight, the open cells of its contexts and its cells in the buffer.
``free = 2,048 - sum(units)`` and ``held`` is ``xoff_eff[d]``. A frame of L
bytes needs ``R = ceil(L / 58) + 1`` units and is admitted only when all of
these hold:

(a) ``R <= free - (held ? cfg_reserve : 0)``
(b) ``units[d] + R <= (free x cfg_dt_alpha) / 8``
(c) if not held, ``sendable - tier2_sum + R + A <= cfg_backlog_limit``,
    where ``sendable`` is the sum of ``units`` over destinations that are not
    held, ``tier2_sum`` is the buffer's count of their tier-2 cells and A is
    the age charge of :doc:`ingress`, and no drain is in progress (below)
(d) if not held and ``ctx_held`` is set for the frame's context (it still
    holds cells queued while its destination was held), drop

Any other outcome is an admission drop.

Rule (c) leaves tier-2 cells out because they never delay tier 1 beyond the
guaranteed share. If they counted, a released backlog would enter
``sendable`` in full at the XON. For example, a destination held until it
reaches its limit of about 900 cells pushes ``sendable`` far above 240 at its
release, and the fresh frames of every other destination would be dropped
for the 0.8 ms the backlog takes to drain.

Reservation
~~~~~~~~~~~

A frame opens at most ``ceil(L / 58)`` cells whatever fill it meets. Each cell
it opens carries 58 of its bytes except the last, and bytes placed in an
already open cell only lower the count. The open cell already holds a unit.
The reservation must not depend on the fill seen at admission, because the
fill can change before the frame's first beat. In the failing case of the
review, a frame admitted with one cell against a 50-byte open cell waited
behind another port. The flush closed the 50-byte cell meanwhile, and the
frame then opened two cells against one reservation, so the free list could
run dry. ``ceil(L / 58)`` covers that case, and the extra unit is a spare that
the packer returns at the frame's last beat with the rest of the surplus. It
costs at most eight units, one per port with a frame in flight.

Defaults
~~~~~~~~

.. table:: Admission and scheduling defaults

   =====================  =========  ========================================
   Register               Default    Reason
   =====================  =========  ========================================
   ``cfg_budget``         165        15 us less 0.3 us of ingress
   ``cfg_close_margin``   24         table above
   ``cfg_backlog_limit``  240        ``(15 - 0.3 - 0.2) us / 56.9 ns`` = 254
                                     cells, less the seven taken from the
                                     buffer and a rounding margin
   ``cfg_dt_alpha``       8          a single held destination can take half
                                     of what the others leave
   ``cfg_reserve``        512        room for one destination that is not
                                     held to reach the backlog limit
   ``cfg_tier2_share``    16         tier 1 keeps 93.75 % of the link
   =====================  =========  ========================================

The backlog limit must also admit the bursts inside the envelope. The
largest is eight 1,522-byte frames finishing together, which puts 216 cells
(11.5 us of link time) in front of the last tail. They hold ``8 x 28`` = 224
units, about 232 with the open tails of their contexts. With 64-byte frames
over 128 contexts there are up to 128 open cells, three units for each of
eight frames in flight and a few queued cells, about 160.

The reserve and the threshold were sized on three cases.

*One destination held for seconds while the other 31 run at line rate.* The
held destination fills at 1/32 of 17.0 M cells/s, 0.53 M cells/s. Rule (b)
with alpha 8 stops it at ``units <= free``, about
``(2,048 - 240) / 2`` = 904 cells, after 1.7 ms. It then drops its frames
and the others keep at least 904 free cells.

*Many destinations held.* Rule (a) stops the held ones together once free
falls to 512. A destination that is not held can then grow while
``u + R <= 512 - u`` (rule (b), the held cells no longer growing), so up to
242 cells, just above the backlog limit. The others never lose a frame to the
held ones.

*Overload.* 117-byte frames over 128 contexts (above) keep at most 240 units
for destinations that are not held, so the queue stays within 14.05 us and
the excess is dropped.

Rule (d) keeps the order within a context. A context whose destination was
held and then released still has tier-2 cells, and a new frame would queue in
tier 1 ahead of them. Its frames are dropped until its tier-2 cells have gone,
which takes at most ``2,048 / 1.17 M`` = 1.75 ms with the guaranteed share and
a full tier 1.

XOFF changes
~~~~~~~~~~~~

Rule (c) takes both of its sums from one view of XOFF, the held state that
the classifier's own scan keeps (:doc:`ingress`). ``sendable`` adds up the
units and ``tier2_sum`` the tier-2 cells of the destinations that this state
shows free. The buffer reports every change of a destination's tier-2 count,
and the classifier keeps a copy per destination, so when the scan flips a
destination its units and its tier-2 cells enter or leave both sums in the
same cycle. A destination released with 630 tier-2 cells therefore adds its
units and its 630 cells together, and the backlog of the others is judged
as it was.

The scan follows a change of ``xoff_eff`` within 2 to 75 cycles
(``tb_xoff_views``), and the scheduler two cycles after ``xoff_eff``. In
between, rule (c) counts the destination's tier-1 backlog by the scan's
state, which is the ordinary lag of admission behind XOFF. Its tier-2 cells
never enter the rule on their own.

``full_64_xoff_backlog_flap`` and its two variants show it at full rate. One
destination holds about 630 tier-2 cells, eight ports send 64-byte frames to
eight other destinations at line rate, and the held destination's XOFF is
cleared and set every microsecond, 40 times. No frame is dropped.
``full_65_128ctx_turns_flap_8`` holds eight destinations for 2.125 us and
releases them for 1.5 us during strict turns over 128 contexts, and only
frames of the held ones are dropped. ``tb_xoff_views`` in ``tb/unit/buffer``
(``make views``) connects the real buffer and classifier and checks at every
decision that the backlog judged equals the units less the tier-2 cells of
the destinations that the classifier shows free.

Recovery after a burst
----------------------

A deep queue shortens the hold of every partial cell by 5/8 of a tick per
queued cell, and from about 200 queued cells on a tail is closed as soon as
it is written. Short frames then stop merging. Spread over many contexts,
64-byte frames that never merge need 23.8 M cells/s, more than the link
carries, so the queue cannot fall, and rule (c) drops just enough frames to
hold the backlog at its limit for as long as the short frames last.

This is what the testbench showed in ``r4_long_then_short`` (eight 1,522-byte
frames into one context, then 64-byte frames over 96 contexts at line rate,
twice) before admission had a drain. From the short frames' first admission
drop on, 208 to 220 cells stayed queued, fewer than a dozen cells were open,
an admitted frame cost 1.9 cells, and two or three frames were dropped every
microsecond until the short frames ended.

Drain
~~~~~

A frame that fails rule (c) therefore starts a drain. During a drain, rule
(c) fails for every frame of a destination that is not held, until the
buffer's ``sendable_cells``, its tier-1 cells queued for destinations that
are not held, has fallen to ``cfg_backlog_limit / 8`` (30 cells with the
default). The next frame is checked against the full limit as usual, and the
drain ends when it passes. Frames of held destinations are decided by rules
(a) and (b) as before. The drain only drops more, so the latency bound rests
on rule (c) exactly as above.

The end is judged on queued cells and not on ``sendable``, because
``sendable`` also counts the open cell of every context and the reservations
of frames in flight. With short frames over 128 contexts that is about 130
units, so a drain judged on ``sendable`` could not end before every open
tail had been closed at its deadline, and it would drop every frame of every
destination for about a hold time.

Dropping every short frame for a few microseconds loses fewer frames than
holding the queue at the limit. An admitted 64-byte frame that cannot merge
takes two cells of the link, where a merged one takes 1.14, so each frame
admitted in the loop keeps the queue deep for the frames after it. After
the drain the tails must merge again. The cells still queued at its end
belong to frames stamped before it started, so they are due before any tail
opened after it and leave within ``30 x 0.6`` = 18 ticks. A new tail is
judged only after 122 ticks or more, when they have gone, so they take
nothing off its hold (close threshold, :doc:`packer`). The first frame into
each context after the drain queues only its full cell, at most 11.9 M
cells/s against the link's 18.75 M, so the queue stays short and the tails
merge as in the envelope above.

The end level is also what keeps the link busy in overload. The frames
admitted at the end of a drain reach the buffer about a microsecond later,
and until then the link sends the cells still queued. A drain that ran down
to 7 cells left the link idle for part of that time after every drain, and
117-byte frames over 128 contexts in turn carried 18.0 M cells/s with it,
against the rates of the overload table above with the end at 30 cells.

Time to recover
~~~~~~~~~~~~~~~

In-envelope traffic returns to zero admission drops within a fixed time
after the largest burst that admission accepts. Rule (c) lets such a burst
take the whole backlog limit of 240 units, and eight 1,522-byte frames that
end together come close with 224 units. The time runs from the burst's last
byte at the RGMII pins.

.. table:: Recovery after the largest burst and after smaller ones

   ==============================================  ==========  ==============  ==============  ==============
   Step                                            Bound       Eight frames    Seven frames    Four frames
                                                               into one        into one        into one
                                                               context         context         context
   ==============================================  ==========  ==============  ==============  ==============
   Ingress, last byte to a visible descriptor      0.3 us      0.3 us          0.3 us          0.3 us
   Admission of the burst                          13.7 us     8.0 us          6.9 us          3.5 us
   Drain                                           14.67 us    14.67 us        14.67 us        14.67 us
   Total                                           28.7 us     23.0 us         21.9 us         18.5 us
   ==============================================  ==========  ==============  ==============  ==============

The burst is admitted first, because admission takes frames oldest first.
Frames that share a context are handed over one after another, each after
the previous one has issued its beats, and each is admitted shortly before
its hand-over. A 1,522-byte frame takes 96 beats and the hand-over two
cycles more, so the eighth frame is handed over ``7 x 98`` cycles (7.6 us)
after the first, and we allow 8.0 us. Four such frames, half the burst with
112 units, are all handed over ``3 x 98`` cycles (3.3 us) after the first,
and we allow 3.5 us. Seven frames take ``6 x 98`` cycles (6.5 us), and we
allow 6.9 us. In general no frame waits longer than 154 ticks
(13.7 us), because from there its age charge alone exceeds the limit and it
is dropped.

With the backlog at its limit, the first frame after the burst that does not
fit fails rule (c) and starts the drain. During the drain no frame of a
destination that is not held is admitted, so every tier-1 cell queued for
such a destination belongs to a frame stamped before the drain started. Each
leaves the link by its frame's deadline, ``cfg_budget`` (165 ticks,
14.67 us) after the stamp, so the queue is below the end level within
14.67 us, and the first frame after that which passes rule (c) ends the
drain. When the backlog is all queued cells at the start it is over sooner,
after ``(240 - 7) / 18.75 M`` = 12.4 us. After the drain the traffic merges
again as shown above, so no later frame fails rule (c).

A frame whose last byte reaches the pins after the total has passed is
decided after the drain and is not dropped. This holds while no destination
is released from XOFF during the recovery, because a release adds the
destination's backlog to ``sendable``.

In ``r4_long_then_short`` the second burst ends 125.5 us after the
testbench starts traffic, which is also the origin of its ``at_us`` times
(12.3 us for a 1,522-byte frame, 150 frames of 84 byte times, and 12.3 us for
the second 1,522-byte frame on each port). No frame that ends after
``125.5 + 23.0`` = 148.5 us may be dropped, and the scenario sets
``no_admission_drops_after_us`` to 148.5.

Note that the bursts of this scenario stay below the limit. The link sends
the long frames' cells while the packer writes them, so the backlog peaks
near 100 units. The drain starts instead when the short frames that waited
behind the burst are decided, since their age charges of up to 180 cells fill
the rest of the limit. For a burst below the limit the arithmetic above does
not bound when that happens. In the run it happened 11.0 us after the second
burst ended, the drain lasted 3.2 us, and the last dropped frame had ended
8.7 us after the burst. The run gave these figures.

.. table:: r4_long_then_short, before and after the drain

   ==============================================  ===========  ===========
   Figure                                          Before       After
   ==============================================  ===========  ===========
   Frames sent                                     2,416        2,416
   Admission drops                                 394          119
   Frames over 15 us                               0            0
   Worst latency                                   13.41 us     13.48 us
   Cells per admitted short frame                  1.92         1.28
   Queued cells                                    208 to 220   0 to 7
   Open cells, average                             7            72
   Last dropped frame's end after the burst        100.8 us     8.7 us
   ==============================================  ===========  ===========

The After column is that of a drain that ended on the rule (c) backlog at
30 units. With the present drain, which ends at 30 queued cells, and the
close threshold by deadline, run 25 passes the scenario with 62 drops and a
worst latency of 13.65 us. Its other figures were not measured again.

The same scenario with seeds 41, 42 and 43 in place of its own gave 388 to
400 drops without the drain and 113 to 121 with it. With the drain the last
dropped frame ended 9.4 us after the second burst in each of them, and
without it 166 to 173 dropped frames ended after 148.5 us.

The half burst has the same weakness, because it stays further below the
limit. Its column takes the drain to start when the burst has been admitted,
as the eight-frame column does, and ``recovery_half_burst`` checks the result.
It sends a 1,522-byte frame into one context on each of ports 0 to 3, then
64-byte frames over 96 contexts at line rate on all eight ports, twice. Ports
4 to 7 stay idle while the long frames arrive, so their short frames start
with those of ports 0 to 3. The second burst ends 125.5 us after traffic
starts, as in ``r4_long_then_short``, and the scenario sets
``no_admission_drops_after_us`` to ``125.5 + 18.5`` = 144.0 us.

Run 24 admitted all 2,408 frames with a worst latency of 13.61 us, so rule
(c) never failed and no drain started. Seeds 41, 42 and 43 gave the same,
with worst latencies of 13.44 to 13.48 us, in runs of the classifier that
handed over the next frame of a context six cycles after its last beat. A short frame that waits behind
four long frames waits at most about 3.5 us and is charged about 60 cells by
rule (c), where behind eight it was charged up to 180. These runs show that
a half burst of this kind costs no frame, but they do not bound the recovery
after every smaller burst.

Smallest burst that starts the drain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To see the recovery time at work, a run needs a burst that starts the
drain. We keep the pattern of ``recovery_half_burst`` and look for the
smallest number k of 1,522-byte frames into one context (on ports 0 to
k - 1) at which rule (c) fails.

Rule (c) first fails right after the burst, when the short frames that
waited behind it are decided. The first short frame of a port ended 84 byte
times (0.67 us, 60 cycles) after the long frames and waited until the last
of them was handed over, ``(k - 1) x 98`` cycles after the first. Its rule
(c) sum is the backlog of the burst (near 100 units, as above), its own 3
units and its age charge of ``25/16 x ((k - 1) x 98 - 60) / 8`` cells. The
short frames of the first round, one per port, come with about the same
charge and add 3 units each.

.. table:: Rule (c) sum of the first short frames after a burst of k frames

   ===  ===========  ===================  ==========================
   k    Age charge   First short frame    After the first eight
   ===  ===========  ===================  ==========================
   6    84           187                  208
   7    103          206                  227
   8    122          225                  246
   ===  ===========  ===================  ==========================

The estimate passes the limit of 240 at eight frames and comes within 13
units of it at seven. The backlog is only known to be near 100 units and a
long frame can take more than 98 cycles when the packer stalls, so the
estimate is not sharper than about ten units, and we settled k by runs of the
same pattern. Each figure below is the number of frames that admission
dropped. The table comes from runs of the classifier that handed over the
next frame of a context six cycles after its last beat, with the drain
ending on the rule (c) backlog at 30 units. With the present classifier
and drain, seed 26 at seven frames drops 51 in run 25
(``recovery_drain_burst`` below), and the other cells were not run again.

.. table:: Admission drops against the burst size

   ======  =======  =======  =======  =======
   k       Seed 26  Seed 41  Seed 42  Seed 43
   ======  =======  =======  =======  =======
   5       0
   6       0        0        0        0
   7       105      114      106      104
   ======  =======  =======  =======  =======

Six frames never failed rule (c), and seven failed it after both bursts of
every run, so seven is the smallest burst of this pattern that starts the
drain. The release scenario ``recovery_drain_burst`` is this pattern with
seven frames and seed 26. Its recovery time from the table above is 21.9 us
after each burst's end (12.4 and 125.5 us after ``go``). The scenario fails
unless a frame is dropped after each burst, and fails on any frame dropped
that ends more than 21.9 us after a burst. No destination is held and the
free count stays above 1,038 cells, so rules (a), (b) and (d) cannot drop a
frame there. Every drop is then a rule (c) failure, and the first one after
a burst starts the drain.

.. table:: recovery_drain_burst

   ==========================================  ================  ================
   Figure                                      First burst       Second burst
   ==========================================  ================  ================
   Admission drops                             22                29
   Dropped frames' ends after the burst        0.61 to 5.99 us   0.65 to 6.69 us
   Recovery time allowed                       21.9 us           21.9 us
   ==========================================  ================  ================

These are the figures of run 25. Every admitted frame met the bound (worst
latency 13.64 us), and the least free count was 1,941 cells. The first dropped frame of each burst is a port's first
short frame, which waited behind the burst, so the drain started as soon as
the burst had been admitted, as the seven-frame column assumes. The runs with
seeds 41, 42 and 43 and with ``--features`` were made with the earlier
hand-over and drain end, and gave 104 to 114 drops, with the last dropped
frame ending 7.33 to 8.72 us after a burst, and for ``--features`` the drops
and times of seed 26 with a worst latency of 13.45 us. Copies of the scenario failed as they
should, one with a recovery time of 5 us (77 frames dropped after it, the
first 5.31 us after the first burst) and one with six frames (no drop after
either burst).

Programmable hold
-----------------

Without a hold the packer closes a partial cell into every idle link slot it
can, at most one idle close per idle round of 128 cycles (1.42 us, 0.70 M
closes/s). On a lightly loaded link that sends many cells holding one short
frame. The hold
(:doc:`packer`, flush scanner) keeps a lightly filled cell from the idle
close until its age reaches ``cfg_hold[k]``, so that the next frames of its
context can merge into it. The deadline close is not changed, so the latency
bound rests on the same arithmetic as above whatever the hold.

A hold ``h`` can act before the deadline close only while

``h < cfg_budget - cfg_close_margin - ((ahead x 5) >> 3)``

because an idle close needs ``slack <= cfg_budget - h`` and the deadline close
takes the cell once ``slack <= cfg_close_margin`` plus the queue term, where
``ahead`` is the close threshold's count (an upper bound of the sendable
cells due before the cell, :doc:`packer`). With
the defaults (165 and 24) any hold of 141 ticks (12.5 us) or more acts as an
infinite hold, and the largest value, 511, does so at any queue depth. A hold
of 60 ticks (5.3 us) acts as an infinite hold once more than 129 sendable
cells are due before the cell.

Cells per frame of 64-byte frames
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A 64-byte frame into a context without an open cell fills one cell (58
bytes) and leaves a tail of 6 bytes, fill 12. A frame that merges into a
tail of fill ``f`` closes one cell and leaves a tail of ``f + 8``, until the
tail passes 52 bytes, after which the frame closes two cells. A run of ``k``
frames merged in one context, ended by an idle or deadline close, therefore
takes ``k + 1`` cells for ``k`` up to 7. If a tail is closed before the next
frame of its context arrives with probability ``p``, the runs are geometric
and the cells per frame are as follows.

.. table:: Cells per 64-byte frame against the share of tails closed alone

   =====  ====  ====  ====  ====  ====  ====  ====
   p      0     0.15  0.2   0.3   0.4   0.5   1
   Cells  1.14  1.22  1.25  1.33  1.41  1.50  2
   =====  ====  ====  ====  ====  ====  ====  ====

Light-load pattern
~~~~~~~~~~~~~~~~~~

The hold scenarios of the testbench use the pattern below, which runs for
about 1.35 ms of simulated time.

.. table:: Light-load pattern

   ======================  ====================================================
   Item                    Value
   ======================  ====================================================
   Ports                   all eight
   Frames                  64 bytes, 200 per port, rate 0.1 of line rate (one
                           frame every 840 byte times, 6.72 us, per port)
   Contexts                8: VLANs 100 to 107 map to destinations 0 to 7, every
                           frame tagged with PCP 7 (class 0 at the reset value of
                           PCP_CLASS), the VLAN drawn at random for each frame
   FILL_THRESHOLD          64, so every open cell is lightly filled
   HOLD[0] to HOLD[3]      all equal to ``h``, run at ``h`` = 0, 60 and 511
   Other settings          reset values (``cfg_budget`` 165, ``cfg_close_margin``
                           24)
   ======================  ====================================================

The ports send 1.19 M frames/s in all. The link carries at most 2.4 M
cells/s of it, 13 %, so ``idle_close_req`` is raised nearly all the time and
the idle close decides what happens to a tail. The generator starts every
port at the same time, so the frames come in bursts of eight every 6.72 us
(75.6 ticks). A burst reaches ``8 (1 - (7/8)^8)`` = 5.25 of the eight
contexts on average, with 1.52 frames each.

*Hold 511.* No tail is eligible before it is due, so a tail is ended only by
its deadline close, 141 ticks (12.5 us) after its first frame, or by filling
up. That comes after the next burst and before the one after it, and it
ends a chain of merged frames only when the next burst has no frame for the
context, with probability ``(7/8)^8`` = 0.34. Chains ended that way cost
1.27 cells per frame.

*Hold 0.* Every tail is eligible at once. If each were closed before the next
burst, a context would cost 1.66 cells per frame. The scanner makes at most
one idle close per idle round of 128 cycles, 4.7 between two bursts against
5.25 new tails, and a close whose candidate merged after its sweep step
closes the context's new cell instead, as in release 1.0. The figure
therefore lies between 1.27 and 1.66, and depends on the pipeline's timing.

*Hold 60.* A tail becomes eligible 5.3 us after its first frame, late in the
gap before the next burst, so fewer tails are closed before it than at hold
0, and the figure lies between those of hold 0 and hold 511.

.. table:: Expected and checked figures of the light-load pattern

   ====  ======================  =====================  ====================
   Hold  Cells per frame         Checked by the         Scenario result
                                 scenario
   ====  ======================  =====================  ====================
   0     1.27 to 1.66            at least 1.33          1.439
   60    between hold 0 and 511  at most 1.33           1.322
   511   1.27                    at most 1.30, and no   1.261
                                 idle close
   ====  ======================  =====================  ====================

Cells per frame are the good cells that reach the fabric receiver model
divided by the frames delivered. Every frame must be delivered within 15 us,
and the hold checker of the testbench must find every idle close eligible
(:doc:`verification`). The worst latency is the deadline close itself
(stamp plus 141 ticks, one sweep, the close pipeline and the link), the same
path as in release 1.0. The last column comes from ``hold_light_zero``,
``hold_light_middle`` and ``hold_light_max`` in the CI set, where every frame
was delivered within 13.46 us. Hold 60 is within 0.01 of its limit. Each
context is judged every 32 steps, so a tail that has reached its hold is
usually the candidate of the next idle round.

Full-rate pattern
~~~~~~~~~~~~~~~~~

The full-rate check uses the R1 pattern (``full_64_128ctx``: 64-byte frames
at line rate on all eight ports, over 128 contexts drawn at random) with
FILL_THRESHOLD 64, every HOLD[k] at 511 and SEQ_ENABLE all ones.

At 11.9 M frames/s a context receives a frame every 10.75 us on average. Its
tail stays open for at most 141 ticks (12.5 us) less 0.625 tick per queued
cell, and with the contexts drawn at random about ``e^(-12.5 / 10.75)`` =
0.31 of the tails wait longer and are closed by their deadline, whatever the
hold. That gives about 1.33 cells per frame, 15.8 M cells/s or 84 % of the
link. The link is then idle in about one slot in six, and without a hold the
scanner makes at most one idle close per idle round, 0.70 M/s against
11.9 M tails/s, so a hold of 511 changes at most 6 % of the tails and the
cells per frame by at most 0.06. The run must show no admission drop and no frame over 15 us, as in
release 1.0.

Each destination then receives about 0.5 M cells/s. Its counter wraps after
65,536 cells, about 130 ms, so in a run of a few milliseconds every cell
carries the restart flag. The first wrap of a destination needs 65,536 cells
to it, at least 3.5 ms of the whole link.

Scheduler
---------

A queue is eligible when it is not empty, its destination is not held and
the read side has room. Tier 1 holds the queues whose head is still under the
latency contract and is served earliest deadline first, comparing deadlines
by the sign of their 16-bit difference. Tier 2 holds the queues whose head
was queued while its destination was held, sat through a hold, or was found
late by the sweep. It is served by class (0 first) and then round robin over
destinations. Tier 2 is served when tier 1 has nothing eligible, and in any
case one cell in every ``cfg_tier2_share`` while both have eligible queues,
so a released backlog can never starve. :doc:`buffer` gives the exact tier
rules and the two failing cases of the review worked through them.

Time stamps wrap after 65,536 ticks (5.83 ms), and a held cell can wait for
seconds. A signed comparison is correct while the two stamps are less than
2^15 ticks (2.91 ms) apart. Tier 2 never compares deadlines, so a hold of any
length cannot produce a wrong comparison. Cells that stay queued across two
boundaries of bit 13 of ``now_ts`` (0.73 ms apart) join tier 2, and a sweep
marks a head as expired when ``now_ts - deadline``, as an unsigned 16-bit
value, lies from 2^14 to 2^15 - 1 (1.46 to 2.91 ms late). The sweep visits
every queue within 512 cycles (64 ticks). A tier-1 head is therefore never
more than about 20,500 ticks late or ``cfg_budget`` early, well inside the
range of an exact signed comparison. :doc:`buffer` gives the full argument.

Open cells never live that long, because the deadline close takes them at
their deadline whether or not their destination is held. The packer's close
threshold reaches at most ``511 + 4,095 x 5 / 8`` = 3,070 ticks, also inside
that range.

Flow-control skid
-----------------

When a destination's XOFF word ends at the flow-control pins, cells that have
already left the buffer still go. :doc:`link` derives how many can start on
the wire after that point, along the path from the pins to the word check, the
snapshot into ``core_clk``, the scheduler and the four-cell transmit FIFO.
With the scheduler delay it assumes (12 ``core_clk`` cycles) the bound is
nine cells, and each further 53.3 ns of scheduler delay adds one. The far end
must have room for that many cells per destination.

Latency monitor (release 1.2)
-----------------------------

Release 1.2 lets the host check the latency contract in service, where there
is no pin time to compare. For every cell that
the read side of the buffer takes, the buffer forms the residual

``r = deadline - now_ts``

as a signed 16-bit value, in the cycle of the take. The core block keeps, for
each class, the smallest residual of the cells that the monitor judges
(MIN_RESIDUAL[k]) and counts the judged cells that are late (LATE_CELLS).
With ``cfg_budget`` at 165 ticks every judged cell with ``r >= 6`` meets the
contract, and the host turns the smallest residual into a bound on the
pin-to-pin latency of its class, as derived below.

Which cells are judged
~~~~~~~~~~~~~~~~~~~~~~

The contract covers a frame from pin to pin, its time in an open cell
included, while its destination is not held. A cell is therefore judged only
when both of these hold:

* its destination was not held in any cycle from the admission of the first
  frame with bytes in the cell until the take,
* it was not queued behind tier-2 cells of its own context.

Cells that fail the rule waited through a hold, or behind the backlog that a
hold left, which the recovery sections above bound separately. Without the
rule, a frame admitted while its destination was held, whose cell then waits
behind a 904-cell tier-2 run of its context and is taken 0.77 ms later,
would show as a worst latency of 0.78 ms and a late cell, where the contract
was never in force. This was the failing case V4 of :doc:`design_review`, and
every relink would do the same.

Admission rule d already refuses a frame for a context that has tier-2 cells
queued, as long as its destination is not held. The second condition
therefore acts only on a frame whose context check came while the
destination was held and whose admission came in the few cycles after the
release. Its tag is clean, but the cells that it opens (an overflow of the
open cell, for example) queue behind the backlog. The testbench meets this
just after a relink.

The packer keeps a per-context flag for the open cell and carries it with the
cell, as an 8-bit tag with an ``ok`` bit and a hold epoch (:doc:`units`).
``hs_main`` counts the rising edges of each destination's ``xoff_eff`` bit in
a 7-bit epoch, and a link loss raises every bit that was low. At a frame's
admission the packer notes the epoch and whether the destination is held. A
cell takes the note of the frame that opened it, and a frame that merges into
it with a different note clears ``ok``. The buffer clears ``ok`` when the cell
is queued behind tier-2 cells or while its destination is held, and keeps the
tag beside the cell. At the take the cell is judged when ``ok`` is set and the
epoch still equals that of its destination.

This is the rule exactly. The destination was free at the first frame's
admission (``ok``), no hold started after it (the epoch would have moved),
and a take never happens while the destination is held. The one inexact case
is the wrap of the epoch. A hold and its release together need at least
two flow-control words (one that sets the XOFF bit and one that clears it, or
the four of a relink), and a cell is taken only after the last release, so
128 holds between a cell's first admission and its take need 256 words, at
least ``255 x 106.7 ns`` = 27.2 us from first to last. A cell taken that long after its first frame's admission has
``r <= 165 - 306 < 0`` (27.2 us is 306 ticks) and is late in any case. The
wrap can therefore only make the monitor judge a late cell that it should
have left out, and only when its destination was held a multiple of 128
times in that time.

A train that LINK_CTRL forces is not a hold for the monitor, because it sets
no XOFF bit and moves no epoch. The cells that wait through it are judged
when the link is back, so they can lower MIN_RESIDUAL below zero and count in
LATE_CELLS, although the bound does not cover them (its conditions above).
After a forced train the host writes CLEAR in COUNTER_CTRL once LINK_STATUS
shows RUN again and those cells have gone.

Comparison point
~~~~~~~~~~~~~~~~

The deadline is the tick by which the cell's last bit must be at the LVDS
pins, but the monitor sees the cell at its take, some way before the pins. At
the take, at most two earlier cells are in the read side and four in the
transmit FIFO, one of them on the wire, so the cell leaves within seven slots,
``7 x 53.3 ns`` = 373.3 ns, and the lane register and the ODDRX2F add 20 ns.
We take the close margin's allowance for this path, 5.0 ticks (444 ns), which
covers those 393 ns. ``now_ts`` in the cycle of the take can also be up to one
tick behind the time. The last bit is therefore at the pins before
``now_ts + 6`` ticks, and a take with ``r >= 6`` meets the deadline. A judged
cell with ``r < 6`` counts in LATE_CELLS. The monitor could not show that it
met its deadline, although it may have.

Pin-to-pin latency
~~~~~~~~~~~~~~~~~~

Let a cell's earliest frame be stamped in tick ``S`` with budget ``B``, so
its deadline is ``S + B``, and let the cell be taken in tick ``T``, so that
``T - S = B - r``. The descriptor became visible no earlier than the start of
tick ``S``, and the frame's last byte was at the RGMII pins at most 0.30 us
before that (the ingress allowance of the latency budget above). The take
happened before the end of tick ``T``, and the last bit was at the LVDS pins
at most 0.444 us later. The latency of every frame that ends in the cell is
therefore below

``(T + 1 - S) x 88.9 ns + 0.444 us + 0.30 us = (B - r) x 88.9 ns + 0.833 us``

The fixed offsets are 0.30 us from the RGMII pins to the stamp, 0.444 us from
the take to the last bit at the LVDS pins, and one tick (0.089 us) for the
resolution of the two ticks. A frame that ends in the cell after the earliest
one has a later stamp, so the same bound holds for it.

The egress offset assumes that the link stays up after the take. A link loss
in the 0.44 us after it leaves the cell in the transmit FIFO, and the cell
goes out after the relink, some 20 us later in the testbench. Its destination
was held before the cell left, so the contract does not cover its frames,
but the monitor has already judged the cell at its take and counts its
residual like any other.

For example, with ``cfg_budget`` at 165 and MIN_RESIDUAL[0] reading 21
(``0x0015``), the judged frames of class 0 took less than
``(165 - 21) x 88.9 ns + 0.833 us`` = 12.80 + 0.83 = 13.63 us from pin to pin.
At ``r = 6`` the bound is ``159 x 88.9 ns + 0.833 us`` = 14.97 us, inside the
15 us contract, which is why 6 is the late threshold. A negative residual
reads as a 16-bit two's complement value, so ``0xFFF6`` is -10 and bounds the
latency by ``175 x 88.9 ns + 0.833 us`` = 16.39 us.

Budget writes
~~~~~~~~~~~~~

Each cell keeps the deadline of its admission, so a BUDGET write does not
change how a cell already admitted is judged, and the late test stays right
for every cell. The conversion above uses the budget, however, and cells
stamped before a write carry the old one. Converting their residual with the
new budget is off by the size of the change. A host that changes the budget
should therefore write CLEAR after it has waited at least 20 us. A cell
stamped before the write and taken more than 20 us (225 ticks) after it has
``r < B - 225`` under either budget, which is below 6 for any budget up to
230 ticks, so by then only cells that are late under both values can still
be judged.

Occupancy
~~~~~~~~~

The buffer also reports how many of its 2,048 cells are in use, and the core
block keeps the most since the last CLEAR (OCCUPANCY_MAX). Every cell in
the buffer holds a unit of its destination, and while no destination is held
and no tier-2 cell is queued, rule (c) admits a frame only while the units of
all destinations, its own reservation included, stay within
``cfg_backlog_limit``. The mark then stays at or below 240 cells, and the
r4_long_then_short run queued 208 to 220 before admission had its drain. A
higher mark means that a destination was held or the link was down. One destination held for seconds reaches about
904 cells (rule (b)), and several held ones together stop at 1,536, where
rule (a) keeps the reserve of 512.
