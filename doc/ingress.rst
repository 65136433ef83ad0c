Receive ports and classifier
============================

Each of the eight receive ports (``hs_rx_port``) turns the RGMII nibbles of
one PHY into checked frames in a store-and-forward FIFO, and describes every
frame to the core with a descriptor. The classifier (``hs_classifier``) takes
the descriptors, finds each good frame's context in the VLAN map, and either
admits the frame to the packer or drops it. Bad frames never leave the port
FIFO. The interfaces between the units are fixed in :doc:`units`, and this
page covers what happens inside them.

Receive port
------------

Frame checks
~~~~~~~~~~~~

The MAC runs on ``rx_clk``. An ``RX_DV`` burst opens a frame at the SFD
(``0xD5``), after any number of preamble bytes (``0x55``), including none.
Every byte after the SFD is counted, goes through the CRC-32 and is stored,
and the outer tag is taken from bytes 12 to 15 when bytes 12 and 13 are
``0x8100``. The frame ends when ``RX_DV`` falls. Its status is the first of
these that applies:

.. table:: Frame status

   ====  ===========  ====================================================
   Code  Status       Condition
   ====  ===========  ====================================================
   4     code error   ``RX_ER`` with ``RX_DV`` anywhere after the SFD, or a
                      burst with ``RX_ER`` or a byte other than ``0x55``
                      before its SFD, or a burst that ends before an SFD,
                      or a burst already under way when the MAC leaves reset
   2     runt         fewer than 64 bytes
   3     oversize     more than 1,518 bytes, or 1,522 with a tag
   1     FCS error    CRC register not ``0xDEBB20E3`` after the last byte
   0     good         none of the above
   ====  ===========  ====================================================

A burst without an SFD gives a code error of length 0. A false carrier
(``RX_DV`` low with ``RX_ER`` high) outside a burst is ignored.

After a reset the MAC opens no frame until it has seen ``RX_DV`` low. The
tail of a frame that was on the wire when the port left reset is therefore
one code error of length 0, whatever its first bytes are. Without the rule a
tail whose first byte after the release was ``0xD5``, or ``0x55`` and then
``0xD5``, opened a frame there and came out as a runt or an FCS error, and
it was delivered as good when the bytes after that look-alike SFD happened
to form a frame with its FCS. The same holds for a frame whose preamble was
under way at the release, since the MAC cannot tell it from payload bytes.
The flag that records ``RX_DV`` low is loaded from the pin sample in the
same edge as the input register, because the input register shows its reset
value rather than the line in the first cycle.

Clock crossing
~~~~~~~~~~~~~~

Only the MAC and the clock-activity divider run on ``rx_clk``. The MAC's
words and frame ends cross to ``core_clk`` through a 16-entry event FIFO in
LUT RAM, and everything behind it, the frame FIFO's block RAM included, runs
on ``core_clk``. Block RAM is kept off the receive clocks because
nextpnr-ecp5 can drive a block RAM clock pin only from global clock networks
0 to 7. When each port wrote its frame RAM on its own ``rx_clk``, nine clocks
reached block RAM, and the ninth was left unrouted while the timing report
still showed it as met.

An entry holds one 16-byte word, or one frame end with the frame's status,
length and tag fields, 160 bits in all. A frame start takes no entry of its
own. It is marked on the frame's next entry, and the write side applies it
before that entry. The write pointer crosses in Gray code through two flops,
and the read side takes one entry a cycle once the pointer shows it.

The FIFO has no full flag, because it cannot fill. A frame of n bytes after
the SFD holds the MAC for at least n + 2 cycles (SFD, bytes and one cycle
with ``RX_DV`` low) and gives ceil(n/16) words and one end. The densest case
is therefore a one-byte frame without preamble, one idle cycle apart, which
gives two entries in three cycles. A burst without an SFD gives one entry in
two. At 125 MHz + 100 ppm that is 83.34 M entries/s, against the 89.99 M/s
that ``core_clk`` at 90 MHz - 100 ppm takes out. An entry is taken at most
three core edges after its write (two synchroniser flops and the take), or
four when an earlier entry came in the same core cycle. At most six
``rx_clk`` edges fall in those 44.4 ns, and they write at most four entries,
so the fill stays at five or less.

Frame FIFO
~~~~~~~~~~

Frame bytes, FCS included, are packed into 16-byte words (byte 0 in bits
127:120, bytes after the end zero) and written to a 512 x 128-bit RAM in four
EBRs, with both ports on ``core_clk``. The write pointer of the frame being
received runs ahead of a committed pointer. When the frame ends good, the
committed pointer moves up to it. Otherwise the write pointer is rewound, so
a bad frame leaves no data behind. A frame start also rewinds it, which drops
the words of a frame that a reset of the MAC cut short.

Only the descriptor makes a frame visible to the core. It is written to a
128-entry LUT RAM after the frame's status is known, when the data words are
already in the RAM. Both FIFOs are written and read on ``core_clk``, so the
write side checks its room against the read pointers directly, and the core
side follows the descriptor write pointer without a synchroniser. The core
side adds ``ts`` as the descriptor passes its visible pointer, which follows
the write pointer by one entry a cycle.

The core side reads the descriptor RAM into an output stage of two
registers, the head (``desc``) and a spare behind it. An entry is read
whenever the spare is empty, whatever ``desc_ready`` does. ``desc_ready``
only chooses whether the head keeps its entry or takes the spare's or the one
being read, so it never reaches the RAM pointers or an adder in the same
cycle. This matters because ``desc_ready`` comes from the classifier's round
robin over all eight ports and arrives late. The word count of a popped good
frame is added to the owed words one cycle after the pop, and a read or skip
in that cycle is already accepted.

The register slice in ``hs_main`` between each port and the classifier
(``desc_slice``) buffers the same stream again, and both stay. The slice is
the only register on the ready path from the classifier back to the ports,
and only the consumer's side can register a ready. The output stage could
go now that ``desc_ready`` comes from the slice's flop, which would save
about 110 flops a port, but the descriptor would then appear a cycle earlier,
the port would hold 128 descriptors instead of 130, and the flush step that
acts on the head and spare would need rewriting, so it was left for a later
change with a full run of its own.

A frame is lost when the FIFO lacks room for it. A good frame needs its data
words and a descriptor entry, and a bad frame needs only the entry. Lost
frames are counted in the ``lost`` field of the next descriptor, saturating
at 255. The descriptor FIFO holds 128 entries plus the two output registers,
which covers the 128 smallest good frames (4 words each) that fit in 512
words. Frames over 1,536 bytes stop being stored at that point, because they
are oversize anyway.

.. table:: Port read timing (core_clk)

   ===============================  ==========================================
   Action                           Timing
   ===============================  ==========================================
   descriptor after the end of a    the end enters the event FIFO on the
   frame                            third ``rx_clk`` edge after the input
                                    register sees ``RX_DV`` low, and the
                                    descriptor is at the head
                                    (``desc_valid``) six ``core_clk`` edges
                                    later, or seven when the frame's last
                                    word is taken in the cycle before
   ``rd_en`` to ``rd_data``         exactly two cycles
   next descriptor after a pop      the following cycle, if one is visible,
                                    so ``desc_ready`` held high takes one
                                    descriptor a cycle
   ``rd_en`` or ``skip_valid``      ignored, because they cannot come from a
   with no popped frame unread      consumer that keeps the protocol
   ===============================  ==========================================

``rd_en`` and ``skip_valid`` must not be asserted in the same cycle.

Clock activity
~~~~~~~~~~~~~~

Bit 1 of a free-running counter on ``rx_clk`` toggles every four RXC cycles.
It is synchronized into ``core_clk``, and ``alive`` falls when it has not
changed for 255 cycles (2.8 us). The counter has no reset, so a pin reset of
the port does not look like a dead clock. Nothing on the core side waits for
``rx_clk``. Frames already described are read and skipped as usual when the
PHY clock stops, and the port reset below still finishes.

Port reset
~~~~~~~~~~

The port has three reset groups, each asserted asynchronously and released
on its own clock:

.. table:: Port reset groups

   ==================  ==================================  =====================
   Group               Asserted by                         Released on
   ==================  ==================================  =====================
   MAC and event FIFO  pin reset (``rx_rst``) or           ``rx_clk``
   write side          ``hold_frontend``
   event FIFO read     pin reset (``rx_rst``) or           ``core_clk``
   side                ``hold_frontend``
   pointer group       ``hold_pointers`` only              ``core_clk``
   ==================  ==================================  =====================

Both sides of the event FIFO are thus emptied together. The pointer group
holds the write pointers of the frame and descriptor FIFOs, the lost count
and the flags of the event just taken, so a pin reset alone cannot move a
pointer while the core reads it. The taken event passes through one flop of
the pointer group before it reaches any pointer, and an asynchronous reset of
the event FIFO therefore cannot leave a pointer half updated. In the device
the pin reset only comes with the board reset, which resets the pointer group
as well.

A port reset starts on ``soft_rst_req`` or when the core side sees the rx
side in reset (a pin reset). It runs on ``core_clk``:

1. ``open`` falls and ``desc_valid`` falls with it, so no further
   descriptor is popped. Reads and skips of the frames already popped are
   still taken, and the port waits until ``port_idle`` is high and every
   popped good frame has been read or skipped.
2. ``hold_frontend`` puts the MAC and the event FIFO in reset. Any frame
   being received is cut, together with the events of a frame that are still
   in the event FIFO. After six cycles the descriptor write pointer is final.
3. Each visible descriptor still in the FIFO, good or bad, is popped in its
   own cycle with an ``ev_flushed`` pulse.
4. ``hold_pointers`` puts the pointer group in reset and the core pointers
   are cleared. Both holds are released after eight cycles, but not while
   ``soft_rst_req`` is high, so a SOFT_RESET bit that stays set holds the
   port here.
5. ``open`` rises once the rx side reports itself out of reset.

The output closes at once because every frame popped during the wait is
owed as well. An open output would keep handing frames to ``desc_slice``
under traffic, and the port would reach step 2 only with its FIFO empty.

A descriptor popped in the cycle in which ``open`` falls is owed from the
next cycle, so the wait of step 1 covers it. The frames that still go out
after the request are the good frames popped while ``open`` was high.
The classifier takes a good descriptor of a port only while the port has no
frame in the classifier or the packer, and ``desc_slice`` holds two entries,
so at most three good frames of the port go out: the one claimed by the
classifier or being read by the packer, and the two in the slice.

A request that arrives while the port is open is latched, so a pulse of
``soft_rst_req`` is enough. The latch is cleared from step 2 on, because the
reset under way serves it, so one request never resets the port twice. A core
reset starts at step 4. With a dead ``rx_clk``, steps 1 to 4 finish on
``core_clk`` alone and the port stays closed in step 5 until the clock runs
again.

The rx side reports itself out of reset with a flag that is cleared by the
MAC group's reset and set on the next ``rx_clk`` edge. The flag starts at
zero, as the device configures it, so a port whose PHY clock never ran stays
closed even where its reset never had an edge, as under Verilator's random
initial values. The core side also takes nothing from the event FIFO while
the flag is low, because a write pointer that was never clocked is unknown in
a four-state run.

.. table:: Outcome of a port reset

   =====================================  =====================================
   Item                                   Outcome
   =====================================  =====================================
   good frame popped while ``open`` was   read or skipped as usual before the
   high (at most three, see above)        reset goes ahead
   descriptors in the FIFO, not popped    flushed, one ``ev_flushed`` pulse
                                          each, their data discarded
   frame on the wire at step 2, or a      cut and not counted
   frame whose end is still in the event
   FIFO then
   ``lost`` count not yet reported        cleared, not reported
   frame on the wire when the rx side     its tail is reported as a code
   leaves reset                           error of length 0
   SOFT_RESET bit held set                the port stays in reset until the
                                          bit clears, then opens once
   first cycle with ``open`` high         ``desc_valid`` is low (the FIFO is
                                          empty), and ``rd_en`` or
                                          ``skip_valid`` there is ignored
   =====================================  =====================================

Classifier
----------

Intake
~~~~~~

The classifier takes one descriptor a cycle, round robin over the ports. A
bad descriptor is taken whenever it is at the head. A good one is taken only
when its port has no frame in the packer (``port_busy``) and none in the
classifier. Each port has at most one good frame inside the classifier, which
keeps the skips of a port in order with its reads.

The port to pop is chosen a cycle ahead and registered, and that register
drives ``desc_ready`` and the descriptor select. A port popped in a cycle is
left out of the choice made in the same cycle, because its next descriptor is
not visible yet, so one port alone is taken at most every other cycle. We
register the choice because the round robin, the select and the ready of the
ports' register slices formed one loop from the slices, which the placer puts
near the ports at the top and bottom edges, to the classifier and back. That
loop was the critical path of one seed in each of two full-device runs (11.9
and 12.7 ns).

Bad descriptors end in the cycle after they are taken, with their event. A
storm of short fragments on one port therefore costs the others at most one
intake cycle in two, and every port with a waiting descriptor is served
within eight cycles. At 90 MHz each port can be taken at 11.25 M descriptors
per second, against 1.49 M good frames per second at line rate. In the
designer's bench a port sending runts in every cycle was served 9,874 to
9,914 times in 20,000 cycles over the default seed and seeds 1 to 10, while
good descriptors on the other ports waited at most 7 cycles. Before the
choice was registered the figures were 19,701 and 6 cycles.

Context
~~~~~~~

A tagged frame uses its VID, and an untagged one uses ``cfg_port_vid`` of
its port. A priority tag (VID 0) names no VLAN, so such a frame also uses
``cfg_port_vid`` of its port, but keeps the PCP of its tag. The entry of the
active map copy at that VLAN is ``{valid, reserved[1:0], dest[4:0]}``, and an
entry without ``valid`` drops the frame as unmapped. The class is
``cfg_pcp_class[2p+1:2p]`` for PCP ``p``, with PCP 0 for an untagged frame,
so the context is ``dest * 4 + class``. For example, with
``cfg_pcp_class = 0xE4E4``, a frame tagged with VID 100 and PCP 6 whose entry
is ``0x85`` goes to context 22 (destination 5, class 2). The same frame tagged
with VID 0 on a port whose ``cfg_port_vid`` is 100 goes to context 22 as
well, whatever entry 0 holds.

The map entry is registered in the fabric before anything depends on it,
because the EBR has no output register here and its clock-to-output delay
alone is about 4.3 ns. A mapped frame is therefore in its slot, and an
unmapped one is skipped with its ``ev_unmapped`` pulse, in the fifth cycle
after its descriptor was taken.

A mapped frame waits in its port's slot until admission picks it. Admission
always picks the slot with the oldest stamp, whatever its context, and
decides it by the rules under Admission below. An admitted frame moves to the
output register and is offered to the packer once its context is free. No
other frame is picked while it waits there, so younger frames wait behind it
instead of going ahead. We do this because a younger frame admitted first
would share the packer with the waiting one and delay it further. The order
is kept in an 8 x 8 age matrix that is updated when a slot is loaded. Stamps
are compared as wrapping 16-bit differences, and of two equal stamps the slot
loaded first goes first. The packer must raise ``port_busy`` and ``ctx_busy``
by the third cycle after a frame is transferred, because the classifier's own
guards cover no longer than that (see Busy contexts below). The packer relies
on the classifier and does not test the flags again when it takes a frame
(see :doc:`packer`).

The order holds among the frames in their slots at the pick. A frame is in
its slot from the fifth cycle after its descriptor was taken, and the pick
comes five cycles before the frame it chose is dropped or offered to the
packer. A frame that reaches its slot after the pick waits for the next one
even when its stamp is older. That pick comes only after the packer has
taken the admitted frame. Our packer takes it in the first cycle, but the
classifier does not rely on that, and its bench holds ``frm_ready`` low for
thousands of cycles. The wait is charged to the frame by rule c like any
other.

Busy contexts
~~~~~~~~~~~~~

Admission decides a frame without looking at its context. The admitted frame
waits in the output register (``frm_pending``), and ``frm_valid`` rises only
in a cycle in which its context is known to be free. Two registered sources
say so:

* ``ctx_free``, loaded every cycle with ``!ctx_busy[cand_ctx]``. The
  candidate's context is held from its pick until its hand-over, so it is
  also the context of the frame in the register.
* ``release_valid`` and ``release_ctx`` from the packer, which announce that
  the flag falls at the end of the cycle. A match with ``cand_ctx`` sets
  ``frm_valid`` for the next cycle directly, and sets ``ctx_free`` as well.

The 128-way select of ``ctx_busy`` thus ends at the ``ctx_free`` flop, one
register away from any decision, and the release needs only a 7-bit compare
of packer flops. The flags come from the packer's frame table, which the
placer puts far from admission. With a decision taken straight from the
select, that route was the worst core path of seed 3 in run 09 (8.84 ns of
routing).

A sample is a cycle older than the flop that holds it, so we look at both
edges of a flag. Take a frame of context c that is transferred in cycle T,
and whose last beat the packer issues in cycle I.

.. table:: Edges of ``ctx_busy[c]`` and the next frame of context c

   ====================  ===============  =======================================
   Edge                  ``ctx_busy[c]``  Next frame of context c
   ====================  ===============  =======================================
   rise, our packer      high from T+1    samples in T (the transfer) and T+1 to
                                          T+3 (the guard) are not trusted, later
                                          ones see the flag
   rise, latest allowed  high from T+4    as above, the flag is seen from T+4
   fall, our packer      low from I+2     ``release_valid`` in I+1, transfer in
                                          I+2
   fall without          low from F       sampled in F, ``ctx_free`` in F+1,
   ``release_valid``                      transfer in F+2
   ====================  ===============  =======================================

Our packer issues the beats of a frame of n beats in T+1 to T+n, so
``release_valid`` comes in T+n+1 and the next frame of the context is
transferred in T+n+2, the first cycle in which the packer takes it
(:doc:`packer`, Frames and beats). Admission picks and decides that frame in
T+1 to T+5, which is in time for any frame of four beats or more. One context
of 64-byte frames (four beats) therefore takes a frame every 6 cycles, and
one of 65-byte frames (five beats) every 7, where eight ports of such frames
at line rate need one every 7.6 cycles.

The guard is the one of the intake. It blocks samples of the sent frame's
context for three cycles after the transfer, and a sample in the transfer
cycle itself is not trusted either, so a flag that rises as late as T+4 is
still seen. With the present admission no sample from those cycles is ever
used, because the next pick starts after the transfer and the first sample
that can raise ``frm_valid`` is taken in A_CHECK, in T+4. The guard keeps the
hand-over rule independent of the length of admission. A copy of the
classifier without it passes the classifier bench.

A frame that waits in the register is not charged for that wait by rule c.
No other frame is admitted while it waits, so nothing joins the queue ahead
of it that its check did not count, and the queue only drains. The wait ends
when the frame of its context in the packer has issued its last beat. Every
beat still to issue belongs to a frame that the check counted, and its 16
bytes are at least 16/60 of a cell, 1.37 cycles of tier-1 link time, while
the packer issues a beat in every cycle in which it holds a frame. So the
wait ends before the counted queue could have been sent, and the bound rests on the check as before. This
holds while the packer does not stall and no destination with a frame in the
packer is held. A held destination's frames are not counted and can lengthen
the wait by their remaining beats, which we have not bounded. A frame that
waits in its slot behind older frames is charged for that time as before.

Three simulation checks cover the hand-over. ``frm_valid`` while
``ctx_busy`` of ``frm_ctx`` is set is an error, and so is ``frm_valid`` while
the guard covers ``frm_ctx``. The third requires ``cand_ctx`` to stay equal
to ``frm_ctx`` while a frame waits. A copy of the classifier that raises
``frm_valid`` without the context test stops the classifier bench at the
first check. The packer bench checks that ``release_valid`` comes only in the
last cycle of its context's flag, once per frame, and a packer that clears
the flag a cycle after ``release_valid`` fails it.

In a synthesis of the classifier alone (``synth_ecp5 -nowidelut``) the unit
takes 2,244 LUT4s and 1,686 flops, against 2,267 and 1,685 in release 1.2.
The change has not been placed and routed.

VLAN map
~~~~~~~~

The map has two copies of 4,096 x 8 bits, each in two EBRs. Lookups read the
active copy. The host writes the shadow copy, and ``map_rdata`` always shows
the shadow entry at ``map_addr``, two cycles after the address. A
``map_swap`` pulse exchanges the copies at the next clock edge, so every
lookup reads exactly one copy. The new shadow is then overwritten from the
new active copy in the background, with ``map_busy`` high. The copy shares
the active copy's read port with lookups, and a lookup takes the port first,
so the copy takes 4,096 cycles plus one for each lookup made during it.

.. table:: Requests that meet on the map

   ====================================  =====================================
   Requests                              Outcome
   ====================================  =====================================
   host write and a lookup, any cycle    never collide, because the write
                                         goes to the shadow. Lookups see it
                                         after the next swap.
   host write in the cycle of            accepted. It lands in the copy that
   ``map_swap``                          becomes active, and is copied into
                                         the new shadow.
   host write while ``map_busy``         refused, ``map_wr_err`` pulses
   ``map_swap`` while ``map_busy``       refused, ``map_wr_err`` pulses
   lookup in the cycle of ``map_swap``   reads the old active copy, and every
                                         later lookup reads the new one
   host read while ``map_busy``          returns the old entry until the
                                         copy has passed it
   ====================================  =====================================

Admission
~~~~~~~~~

Admission counts cells. A frame of L bytes reserves R = ceil(L / 58) + 1
units. For each of the 32 destinations ``units[d]`` holds what its frames
have reserved and not yet returned or freed. It goes up by R at admission,
down by ``ret_count`` on ``ret_valid`` and down by one on ``free_valid``.
With total the sum of all units, free = 2,048 - total, and sendable the sum
over destinations that are not held, a frame for destination d and context c
that has waited ``age`` ticks since its stamp is admitted only when all of
these hold:

.. table:: Admission rules

   ====  =============================================================  =========
   Rule  Condition                                                      Applies
   ====  =============================================================  =========
   a     R <= free - ``cfg_reserve``, or R <= free when d is not held   always
   b     units[d] + R <= (free x ``cfg_dt_alpha``) >> 3                 always
   c     sendable - ``tier2_sum`` + R + A <= ``cfg_backlog_limit``,     d not held
         and no drain is in progress
   d     ``ctx_held[c]`` is low                                         d not held
   ====  =============================================================  =========

The age charge A in rule c is 25/16 cell for every tick the frame has waited,
computed as ``age + (age >> 1) + (age >> 4)`` and held at 4,095 from 2,048
ticks on. Tier 1 is served at no less than one cell per 56.9 ns, which is
25/16 cells a tick, so a frame that has already used part of its budget is
only admitted to a queue that is shorter by what tier 1 sends meanwhile.
The age is taken from ``now_ts``, an input driven by the time base in
``hs_main``, in the cycle of the context check. ``tier2_sum`` counts the
tier-2 cells of the destinations that are not held, mostly cells queued
while their destination was held. Those cells only take the tier-2 share,
so they are left out of sendable to avoid dropping fresh frames for as long
as a released backlog drains. The buffer reports every change of a
destination's tier-2 count (``tier2_change_valid``, ``tier2_change_dest``,
``tier2_change``), the classifier keeps a copy of each count, and
``tier2_sum`` adds up the copies of the destinations that its own held state
shows free, the same state that sendable follows.

A frame that fails rule c starts a drain (``draining``). While it lasts,
rule c fails for every frame whose destination is not held, until the read
step finds the buffer's ``sendable_cells`` (its queued tier-1 cells) at most
``cfg_backlog_limit >> 3``, 30 cells with the default limit. The frame that
finds it there is checked against the full limit, and its result sets or
clears ``draining`` again. Frames of held destinations leave the flag alone.
Without the drain a deep queue makes the packer close every tail unmerged,
and the extra cells hold the backlog at the limit for as long as short frames
keep arriving. The end is judged on queued cells rather than on units,
because the units also hold an open cell for every context and the
reservations of frames in flight. :doc:`rates` gives the reason for the
level and bounds the time the drain takes.

A dropped frame's data is discarded with a skip. For example, with the
defaults of :doc:`rates` and an empty buffer, a 1,500-byte frame reserves 27 units and is
admitted. If destination 4 is held, holds 1,800 units and free is 248, its
next frame fails rule a (27 > 248 - 512), while a fresh frame for an unheld
destination with sendable at 200 still passes rule c (227 <= 240). If that
frame has waited 10 ticks (0.9 us) behind older frames, A is
10 + 5 + 0 = 15 and it fails (242 > 240). With 30 tier-2 cells queued it
passes again (212 <= 240). Without them, its failure starts a drain, and the
frames after it for unheld destinations are dropped until the buffer holds
no more than 30 queued tier-1 cells.

One frame is decided at a time, in five cycles: pick a slot, take its age,
read the counts, apply the rules, and move it to the output register or drop
it. A pick waits while an admitted frame is in the register, so with
``frm_ready`` high and the context free an admitted frame takes six cycles
and a dropped one five. That is 15 M admitted frames per second, against
11.9 M for 64-byte frames on all ports. While the frame in the register
waits for its context, admission decides no other frame.
The counts live in registers with a single update path that applies one request
a cycle, one cycle after it is taken, in this order: an admission, the read
for the next check, a queued return, a queued free. Returns and frees wait in
two 16-entry queues, which only makes the counts look fuller for a few
cycles. The held state of each destination follows ``xoff_eff`` one
destination a cycle in otherwise idle cycles, so sendable and ``tier2_sum``
always match it. When a destination's state flips, its units and its tier-2
copy pass through the same two registers and reach both sums in the same
cycle. A tier-2 change is counted by the state its destination has in the
cycle it arrives, so a change that meets a flip of its destination is
counted by the state the flip leaves.
A change of XOFF reaches admission within 32 idle cycles, which under load
takes longer (49 to 66 cycles at 12 M frames/s in a classifier bench).

Rule d reads ``ctx_held`` through a local copy. The 128 flags from the buffer
are registered in the classifier every cycle, and the read step selects the
candidate's flag from that copy. The copy holds the flags of the context
check cycle, where a direct lookup would read them, and the candidate's
context does not change between the two steps, so the decision is exactly the
one a direct lookup gives. The long route from the buffer then ends at a flop,
and the 128-way select starts at one.

Simulation assertions check that total never exceeds 2,048, that no unit
count goes negative, that the sum of the units plus free is 2,048, that
sendable and ``tier2_sum`` match the held state, allowing for the flips and
changes still in their registers, that neither queue overflows, and that the
copied ``ctx_held`` flag matches a direct lookup. The checks of the
context decision are given under Busy contexts.

Defaults
~~~~~~~~

``hs_ingress_pkg`` holds the reset values that the register block loads
(``RESERVE_DEFAULT``, ``DT_ALPHA_DEFAULT`` and ``BACKLOG_LIMIT_DEFAULT``).
They are the figures derived in :doc:`rates`.

Ports
-----

The core-side stream ports of both units are in :doc:`units`. The ports
below are added here.

.. table:: hs_rx_port, added ports

   ============  ====  ====  ==================================================
   Signal        Dir   Bits  Meaning
   ============  ====  ====  ==================================================
   rx_clk        in    1     RXC of the port
   rx_rst        in    1     pin reset in ``rx_clk`` time
   rx_rise       in    5     ``{RX_CTL, RXD}`` at the rising edge
   rx_fall       in    5     ``{RX_CTL, RXD}`` at the falling edge
   core_clk      in    1
   core_rst      in    1
   now_ts        in    16    core time stamp
   ev_flushed    out   1     one descriptor flushed by a port reset
   ============  ====  ====  ==================================================

``port_idle`` can be driven with ``~port_busy`` of the port. The port also
waits for every popped good frame to be read or skipped, so it needs no term
from the classifier.

.. table:: hs_classifier, configuration and map ports

   =================  ====  =====  ============================================
   Signal             Dir   Bits   Meaning
   =================  ====  =====  ============================================
   cfg_port_vid       in    8x12   VLAN of untagged and VID 0 frames, per
                                   port
   cfg_pcp_class      in    16     class of PCP ``p`` in bits 2p+1:2p
   cfg_reserve        in    12     rule a
   cfg_dt_alpha       in    4      rule b, in eighths
   cfg_backlog_limit  in    12     rule c
   map_we             in    1      write ``map_wdata`` to the shadow entry at
                                   ``map_addr``
   map_addr           in    12
   map_wdata          in    8
   map_rdata          out   8      shadow entry at ``map_addr``, two cycles
                                   later
   map_swap           in    1      pulse, exchange the copies
   map_busy           out   1      background copy running
   map_active         out   1      copy in use for lookups
   map_wr_err         out   1      pulse, a write or swap was refused
   =================  ====  =====  ============================================

Events
------

Every event is a one-cycle pulse in the bit of its port. The classifier
emits events for at most one descriptor a cycle, and ``ev_good_bytes`` and
``ev_lost_count`` are valid in the lane whose pulse is set.

.. table:: Ingress events

   ================  ======  ==============  ================================
   Event             Bits    Unit            Counts
   ================  ======  ==============  ================================
   ev_good           8       hs_classifier   descriptors with good status
   ev_good_bytes     8x11    hs_classifier   their length, with ``ev_good``
   ev_fcs_err        8       hs_classifier   FCS errors
   ev_runt           8       hs_classifier   runts
   ev_oversize       8       hs_classifier   oversize frames
   ev_code_err       8       hs_classifier   code errors and carrier faults
   ev_lost           8       hs_classifier   descriptors with a nonzero
                                             ``lost`` field
   ev_lost_count     8x8     hs_classifier   that field, with ``ev_lost``
   ev_unmapped       8       hs_classifier   good frames with an invalid map
                                             entry
   ev_adm_drop       8       hs_classifier   good frames dropped by admission
   ev_flushed        1 each  hs_rx_port      descriptors flushed by a reset
   ================  ======  ==============  ================================

Every good frame counted by ``ev_good`` ends in exactly one of three ways:
sent to the packer, counted by ``ev_unmapped``, or counted by
``ev_adm_drop``.

Results
-------

The figures come from ``synth_ecp5 -nowidelut`` and from nextpnr-ecp5 out of
context (``--85k --package CABGA756 --speed 8 --placer static``) on seeds 1
and 2. ``make timing`` in ``tb/unit/ingress`` repeats these runs and fails
when either unit misses its aim. LUTs are the placed ``TRELLIS_COMB`` count,
which includes the LUT RAM cells.

.. table:: Unit results

   ==============  ======  =====  ====  ===========  ===============  ==========
   Unit            LUTs    FFs    EBRs  LUT RAM      core_clk         rx_clk
   ==============  ======  =====  ====  ===========  ===============  ==========
   hs_rx_port      1,887   918    4     152 x 16x4   171.2-175.6 MHz  182.3-198.9
                                                                      MHz
   hs_classifier   2,889   1,684  4     5 x 16x4     134.8-138.0 MHz
   ==============  ======  =====  ====  ===========  ===============  ==========

Both units meet their aims of 120 MHz on ``core_clk`` and 165 MHz on
``rx_clk``. The classifier row is from ``flow/ooc.sh`` on seed 1 and the
same nextpnr command on seed 2, taken before the context check was
registered, and it was not repeated with the registered check. Out of context
the flags arrive at input ports, so the lookup's route only shows in a full
build (see Busy contexts). The port's worst ``rx_clk`` path on seed 2 runs
inside the MAC, through the byte-lane counter into the enables of the word
being packed.

The event FIFO costs the port 40 LUT RAM cells and 228 LUTs. Before it, with
the frame RAM written on ``rx_clk``, the port took 1,659 LUTs and 857 FFs and
reached 168.0 to 175.4 MHz on ``core_clk`` and 165.5 to 183.1 MHz on
``rx_clk``. In a synthesis of the whole design, ``core_clk`` now drives the
clock pins of all 116 EBRs, where the eight receive clocks drove 32 of them
before.

A unit placed alone is not timed from or to registers outside it, so the
handshake between the ports and the classifier only shows in a full build.
There it starts at the head register of one port, passes the classifier's
intake round robin and ends in another port. When the pop drove the port's
owed-word adder and descriptor pointers directly, that path took 12.7 ns
against the 11.1 ns period. With the output stage, ``desc_ready`` reaches
only flop enables and data inputs in the port (59 of them), through at most
four LUTs and no carry chain, where it used to pass nine LUT levels and five
carry cells.

This is not enough in a full build. We placed and routed the whole design
with this port on seeds 1 and 2, and ``core_clk`` reached 65.3 and 76.0 MHz.
The worst path on both seeds is still the handshake, now ending at the head
register load of another port, and takes 15.3 and 13.2 ns. Most of it is the
classifier's intake logic (about six LUT levels) and the routes between ports
at the top and bottom of the die, 7.5 ns on seed 2. The port cannot remove
that part while it keeps one descriptor a cycle, because a ready signal can
only be registered on the consumer's side. A registered intake in the
classifier would end the path there.

Three structures keep the classifier above its aim, and a change to the unit
should keep them:

* The map entry is registered before the claim, skip and slot logic use it.
  Without that register the EBR's clock-to-output delay started a 9.4 ns
  path into the claim flags.
* Both round-robin arbiters are built from prefix ORs, and the slot fields
  are picked with the one-hot grant. With an increment and a decrement on
  carry chains, the intake loop from a claim flag through the grant to the
  pointer took 9.9 ns, and the slot pick through an encoded index 8.9 ns.
* The unit counts are addressed through a one-hot copy of the destination.
  A 32-way index followed by a separate negation took 8.5 ns into sendable.
* A flip's units and tier-2 copy are registered after the 32-way read and
  again after the negation, before they reach the sums. With the read, the
  negation and a three-input add in one cycle the path into ``tier2_sum``
  took 9.4 ns (106.6 MHz alone).

The worst paths left run through the unit counts and the age order. On
seed 1 the worst runs from ``applied_select`` through the count read into the
``sendable`` adder (7.80 ns, 128.1 MHz), and on seed 2 from an age matrix
flop through the slot pick into ``cand_ts`` (7.68 ns, 130.3 MHz).

Yosys duplicates a RAM that has a read-write port and a second read port, so
each map copy is written as one write port and one read port. That is why
the background copy shares the read port with lookups.

The designer's benches in ``tb/unit/ingress`` run on Verilator. The port
bench sends 1,093 frames through one port on an RXC that drifts between 7.92
and 8.08 ns. The frames are good, bad-FCS, runt, oversize, ``RX_ER``,
bad-preamble and zero-preamble frames, and the bench reads or skips them and
checks every byte. It also covers both FIFO overflows, a soft reset in
mid-traffic, a reset held by an unread frame, a dead RXC and a pin reset.
With ``desc_ready`` held high it requires twelve waiting descriptors in
twelve cycles, and it reads a frame starting in the cycle after its pop.
A port reset requested while ``desc_ready`` stays high, with six 64-byte
frames waiting and ``port_idle`` low, must let out only the descriptor
popped in the request's own cycle and flush the other five. A port that
keeps its output open until the wait ends pops all six and flushes none.

Three parts of the port bench cover the event FIFO and the reset fixes. Forty
frames spaced apart, which take the FIFO's pointers round several times, must
each reach the head within 12 core cycles of their end, and take 9 to 10. Four hundred one-byte and empty
frames without preamble, one idle cycle apart, and a hundred two cycles
apart, must come out as runts with no loss, and the FIFO peaks at three
entries. A SOFT_RESET request held for 3,000 cycles during traffic must keep
the MAC in reset and the port closed, and the port must then open once and
stay open while it delivers a frame that starts one byte time after the
release.
Each part fails on a faulty copy. A port whose event write pointer skipped
its Gray wrap delivered a descriptor 503 cycles late and lost frames, the
previous port left reset 372 times under the held request, and with
``core_clk`` slowed to 40 MHz (``+core_half=12.5``) the dense frames overflow
the FIFO and its simulation check stops the run. The bench's tag flag now
comes from the bytes as sent, because in a frame under 18 bytes the FCS
overwrites part of the tag. This showed up as a false error at the slow
clock, which changes the frames the bench draws.

The reopen bench (``tb_rx_reopen``) starts a frame, resets the port in it
and keeps ``RX_DV`` high until the MAC leaves reset, so that the MAC's first
sample is a chosen byte. It does this for a core reset, a port reset by
``soft_rst_req`` and a pin reset, and then sends a good frame, which must be
delivered intact. A busy line must give exactly one code error of length 0
and nothing else. An idle line at the release must let the next frame
through, with a preamble or with a bare SFD. Every case gives the same
result under the three resets.

.. table:: Descriptors (status and length) in tb_rx_reopen

   ==============================================  ==================  ==============
   Line at the release                             MAC before the fix  Now
   ==============================================  ==================  ==============
   busy, frame byte ``0x3C`` and 90 more bytes     code error 0        code error 0
   busy, ``0xD5`` and 30 bytes                     runt 30             code error 0
   busy, ``0xD5`` and 100 bytes                    FCS error 100       code error 0
   busy, ``0xD5`` and a good 72-byte frame         good 72, delivered  code error 0
   busy, ``0x55 0xD5`` and a good 64-byte frame    good 64, delivered  code error 0
   busy, 40 x ``0x55``, ``0xD5``, good 80 bytes    good 80, delivered  code error 0
   idle, preamble, SFD, good 66 bytes              good 66             good 66
   idle, SFD, good 65 bytes                        good 65             good 65
   ==============================================  ==================  ==============

The bench fails with 15 errors on the MAC before the fix. With the fix the
port bench failed at first, because under Verilator its frame after the held
reset reached the MAC's first sample after the release. That frame now
starts a byte time later.

The classifier bench drives its own ``now_ts`` and stamps each descriptor
up to 40 ticks back. It checks admission decisions against a reference of
the four rules and the drain, with the age charge, tier-2 counts of their own
for destinations 2, 9, 17 and 25 driven through the change inputs, whose XOFF
toggles so that changes land on the scan's flips, and a queued-cell count
(``sendable_cells``) drawn anew after each decision, so that drains also end.
With the default seed that is 957 decisions, 48 XOFF changes and 1,172
tier-2 changes. A dropped frame is
judged with the tick of its skip and an admitted one with the tick of its
first cycle in the output register, and a decision that this tick does not
explain is accepted when the tick before it does. The bench also checks the
order of every decision (4,957 with the default seed) at its pick, and fails
a decision when another port then had a mapped frame with an older stamp in
its slot. Tagged frames carry VIDs 0 to 63, so priority tags are among them.
It covers the map swap and copy, refused writes, a runt storm and random
traffic with XOFF changes and returns. It requires one descriptor a cycle
while every port offers a runt in every cycle, and at least 12 M admitted
frames per second with 64-byte frames on all ports, where it measures
15.0 M.

Its packer model raises the busy flags up to three cycles after a transfer,
the latest that the guards cover, and clears them one to four cycles after
the frame's beats. It announces a fall on ``release_valid`` for one port a
cycle, and other falls come unannounced. It fails any frame sent for a port
or context still in flight. With the default seed 786 frames waited in the
register for their context, 2,190 cycles in all, and all of those waits
ended on ``release_valid``. With 64-byte frames from all ports to one
context, the bench admits 9.78 to 10.14 M frames/s over the default seed and
seeds 1 to 10. It then runs the packer model with our packer's timing and
requires a hand-over every 6 cycles for 64-byte frames and every 7 for
65-byte frames into one context, which it measures. It ends with a directed
late rise. A frame of context 0 is sent alone, and a second frame of context
0 on another port follows it 0 to 23 cycles later, while the packer model
raises its flags on the third edge.

Copies of the classifier fail the bench where they should. One without
``release_valid`` hands over every 7 and 8 cycles and fails both rate
checks, one that raises ``frm_valid`` without the context test stops at the
hand-over check, one that ends the drain at an eighth of the limit fails two
decisions, and one that maps VID 0 by map entry 0 fails with 16 errors.

The bench passes with its default seed and with seeds 1 to 10. Before the
drain and the present order check it failed on copies of the classifier
without the age charge (34 errors), without the tier-2 cells (209) and with
slots picked by port instead of age (5,046). With the present check the copy
that picks by port fails 5,547 order checks with the default seed. The
benches are not the project's unit tests, and no gate-level or four-state
run was made.

The order check used to judge a decision when the frame was transferred to
the packer, and it failed with the default seed and seeds 1, 4, 8 and 9.
Every failure was an admitted frame that the packer held off with
``frm_ready`` low for 871 to 3,932 cycles, while the older frame had reached
its slot only after the pick. Such a frame waits for the next pick, as
described under Context, so the classifier was right and the check now
judges the pick. A copy of the classifier that leaves a slot loaded in the
cycle before the pick out of the age order fails 122 to 212 order checks with
each of the eleven seeds, where the old check reported 0 to 4. A copy that
takes a younger slot at a single pick fails that one decision.
