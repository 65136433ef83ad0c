Cell, link and flow-control formats
===================================

These formats are ours at both ends of the fabric link. The RTL, the reference
model and the testbench models all follow this page, and any change to it is a
change of release.

Byte and bit order
------------------

Every multi-byte field is big-endian, and byte 0 of a cell is the first byte
on the wire. Inside the design a group of bytes travels as a vector with the
earliest byte in the most significant bits, so byte 0 of a 16-byte beat is
``data[127:120]`` and byte 15 is ``data[7:0]``. A frame is carried whole, from
the first byte of its destination address through its FCS, without preamble
or SFD.

Cell
----

A cell is 64 bytes: a 4-byte header followed by 60 payload bytes.

.. table:: Cell header, bytes 0 to 3 as one 32-bit word

   ========  ===========  ===================================================
   Bits      Field        Meaning
   ========  ===========  ===================================================
   31:27     destination  Destination card, 0 to 31
   26:25     class        Traffic class, 0 (highest) to 3
   24:23     type         0 data. Values 1 to 3 are reserved and never sent.
   22:17     reserved     Sent as zero, ignored by the receiver
   16        restart      Set from a restart of the destination's numbering
                          until its sequence number first wraps (below)
   15:0      sequence     Per-destination sequence number (below)
   ========  ===========  ===================================================

The context of a cell is ``destination * 4 + class``, so there are 128
contexts. Bits 31:23 are the same in every cell of a context.

The payload is a run of segments. A segment is a 2-byte sub-header followed by
1 to 58 bytes of one frame.

.. table:: Sub-header

   ========  ========  =====================================================
   Bits      Field     Meaning
   ========  ========  =====================================================
   15        first     The segment holds the first byte of its frame
   14        last      The segment holds the last byte of its frame
   13:11     port      Receive port of the frame, 0 to 7
   10:6      reserved  Zero
   5:0       length    Frame bytes in this segment, 1 to 58
   ========  ========  =====================================================

A sub-header whose length is zero is padding. It is all zero, and every byte
after it up to byte 63 is zero too. A cell with one or two bytes left after its
last segment has those bytes zero and no sub-header. A segment is never empty.
The receiver therefore walks the payload from byte 4, reads a sub-header,
takes ``length`` bytes, and stops at a zero length or when fewer than three
bytes remain.

Packing rule
~~~~~~~~~~~~

The packing engine and the reference model place bytes by the same rule. Each
context has at most one open cell, with ``fill`` bytes written (header
included). For a frame of L bytes:

1. If the context has no open cell, open one and write the header, so
   ``fill = 4``.
2. Write a segment of ``n = min(remaining, 64 - fill - 2)`` bytes. Its
   ``first`` bit is set for the first segment of the frame and its ``last``
   bit when ``n`` equals what remained. Then ``fill += 2 + n``.
3. If ``64 - fill < 3``, the cell is full. It is closed with zero padding and
   the context has no open cell.
4. Repeat from step 1 until the frame is written.

After the last segment the cell stays open, so the next frame of the context
can share it. An open cell is closed early by a close event (see the packing
engine in :doc:`units`), which pads it with a zero sub-header when three or
more bytes are free, or with one or two zero bytes otherwise. A close event
for a context without an open cell, or for one whose frame is still being
written, does nothing.

Step 3 is what makes a 114-byte frame into an empty context close its second
cell with two zero bytes (4 + 2 + 56 = 62), and a 115-byte frame close it with
one (4 + 2 + 57 = 63). A 113-byte frame leaves three bytes free and its second
cell stays open.

Example
~~~~~~~

Context 9 (destination 2, class 1) has no open cell. A 100-byte frame arrives
from port 5, then 64-byte frames from ports 0 and 3, then a 65-byte frame from
port 1.

.. table:: Cells produced

   =====  ======  ========================================================
   Cell   Bytes   Content
   =====  ======  ========================================================
   A      0-3     header ``0x12000000``
   A      4-5     ``0xA83A`` first, port 5, length 58
   A      6-63    bytes 0 to 57 of the 100-byte frame; A is full
   B      0-3     header ``0x12000000``
   B      4-5     ``0x682A`` last, port 5, length 42
   B      6-47    bytes 58 to 99 of the 100-byte frame
   B      48-49   ``0x800E`` first, port 0, length 14
   B      50-63   bytes 0 to 13 of the first 64-byte frame; B is full
   C      0-3     header
   C      4-5     ``0x4032`` last, port 0, length 50
   C      6-55    bytes 14 to 63 of that frame
   C      56-57   ``0x9806`` first, port 3, length 6
   C      58-63   bytes 0 to 5 of the second 64-byte frame; C is full
   D      0-3     header
   D      4-5     ``0x583A`` last, port 3, length 58
   D      6-63    bytes 6 to 63 of that frame; D is full
   E      0-3     header
   E      4-5     ``0x883A`` first, port 1, length 58
   E      6-63    bytes 0 to 57 of the 65-byte frame; E is full
   F      0-3     header
   F      4-5     ``0x4807`` last, port 1, length 7
   F      6-12    bytes 58 to 64; F stays open with 51 bytes free
   =====  ======  ========================================================

If F is closed now, bytes 13 and 14 hold the zero pad sub-header and bytes 15
to 63 are zero.

Sequence number
~~~~~~~~~~~~~~~

Release 1.1 can number the cells that this card sends to each destination
card, so that the destination finds a lost cell as a gap in the numbers.
Numbering is switched on per destination by bit ``d`` of SEQ_ENABLE
(:doc:`interface`). While the bit is clear, bits 22:0 of every cell to ``d``
are zero, exactly as in release 1.0, and a release 1.0 receiver sees no
change.

For a destination whose bit is set, the buffer keeps a 16-bit counter and a
restart flag. Each cell sent to ``d`` carries the counter in bits 15:0 and
the flag in bit 16, and the counter then advances by one modulo 2^16. Cells
are numbered in the order in which the cell buffer's read side takes them,
over all four classes and both scheduler tiers together, so the numbers of a
destination rise by exactly one per cell put on the link. A cell whose
buffer read found an uncorrectable word still takes its number. The far end
drops it for its bad CRC, and it shows as a gap. The number and flag are
written into the header before the transmit link computes the cell CRC, so
the CRC covers them.

A restart sets the counter to 0 and the flag to 1. These events restart a
destination:

* a core reset, from the board reset or SOFT_RESET bit 0,
* a change of its SEQ_ENABLE bit from 0 to 1.

The flag stays set until the counter first wraps, so it is set on exactly the
cells numbered 0 to 65,535 after the restart. The cell that carries 65,535 is
the last flagged one, and the cell after it carries 0 with the flag clear. A
tx reset, an fc reset, link training and a relink do not touch the counters,
so the cells that such an event loses appear at the destination as a gap.

The destination card keeps, per source card, the last number it accepted and
the flag of that cell. A cell tells it one of these:

.. table:: Reading a numbered cell

   ======================================================  ===================
   Cell, compared with the last one from the same source   Meaning
   ======================================================  ===================
   flag clear, number one above the last                   in order
   flag clear, number further above the last               gap, cells lost
   flag set, last cell had the flag clear                  restart
   flag set, last cell flagged, number not above the last  restart
   flag set, last cell flagged, number above the last      in order or gap
   flag clear, number not above the last                   never sent
   ======================================================  ===================

Flagged numbers run from 0 to 65,535 without wrapping, so two flagged numbers
are compared as plain unsigned values. Every other comparison takes the
difference modulo 2^16.

Because every cell up to the first wrap is flagged, losing the first cells
after a restart cannot hide it. For example, a destination has seen number
40,000 with the flag clear. After a core reset the cells numbered 0 to 2 are
lost, and the next cell arrives with number 3 and the flag set. That is a
restart, not a gap of 25,539 cells. Only a restart whose 65,536 flagged
cells are all lost reads as a gap, and at the link's 18.75 M cells/s that
takes at least 3.5 ms of lost cells to one destination.
A second restart while the flag is still set is seen only if its first
surviving cell has a number not above the last one received. If more cells
are lost than the destination had received since the previous restart, it
reads as a gap.

In the example above, with numbering on for destination 2 and a core reset
just before, cell A carries the header ``0x12010000``, cell B ``0x12010001``
and so on. The numbers count the cells to destination 2 of every class, so if
a cell of another class to destination 2 is sent between A and B, it carries
number 1 and B carries 2.

The header has no source field. We assume that the fabric tells the
destination card which card sent each cell, as it must for the numbers to be
kept per source.

Fabric transmit link
--------------------

The link has 16 data lanes (``D0`` to ``D15``), a frame lane ``F`` and a
forwarded clock lane, all at 600 Mb/s. The logic runs on ``tx_clk`` at
150 MHz and every lane takes 4 bits a cycle through an ODDRX2F. A slot is
eight ``tx_clk`` cycles (53.33 ns) and carries one cell of 64 bytes on the
data lanes and 32 bits on the frame lane.

In cycle ``k`` (0 to 7) of a slot the data lanes carry the 64-bit word
``W[k]`` made of slot bytes ``8k`` to ``8k+7``, byte ``8k`` in ``W[k][63:56]``.
Lane ``i`` sends ``W[k][4i+3]``, ``W[k][4i+2]``, ``W[k][4i+1]``, ``W[k][4i]``
in that order, which are ODDRX2F inputs ``D0`` to ``D3``. The frame lane sends
its 32-bit word ``FL`` most significant bit first, 4 bits a cycle
(``FL[31-4k]`` to ``FL[28-4k]`` in cycle ``k``). The clock lane sends ``0101``
every cycle, a 300 MHz clock whose edges line up with the data transitions,
and the receiver centres its own sampling point.

.. table:: Frame lane word

   =======  ========  =======================================================
   Bits     Field     Meaning
   =======  ========  =======================================================
   31:26    marker    ``6'b110100`` in every slot
   25:24    type      0 idle, 1 cell, 2 training, 3 reserved
   23:0     crc       CRC-24 of the 64 bytes on the data lanes in this slot
   =======  ========  =======================================================

The CRC is CRC-24 with polynomial ``0x864CFB``, initial value ``0xB704CE``,
no reflection and no final inversion, over the 64 slot bytes in order. Idle
and training slots carry a CRC of their data too, so every slot is checked.
A cell whose buffer read found an uncorrectable word is sent with its CRC
inverted, and the receiver drops it.

An idle slot carries 64 zero bytes. A training slot carries byte ``T[k]`` in
all eight bytes of ``W[k]``, with ``T = FF 00 FF 00 F0 0F CC 33``, so every
lane sees transitions at every spacing it needs to align.

Link states
~~~~~~~~~~~

The transmit side is in ``TRAIN`` after reset and sends training slots only.
It enters ``RUN`` at a slot boundary once the flow-control receiver reports
the link up (below). In ``RUN`` it sends cell slots whenever a whole cell is
waiting in the crossing FIFO and idle slots otherwise. When the link goes down
it finishes the current slot and returns to ``TRAIN`` at the next slot
boundary. The host can hold the link in ``TRAIN`` through the link control
register.

A soft reset of the transmit side also waits for the end of the current
slot. The board reset and a loss of the transmit PLL's lock stop the lanes at
once instead, so the slot on the wire is cut and the receiver sees a slot
with a bad CRC or no marker. The first slot after the clock returns is a
training slot, and the cells that were waiting to be sent are dropped.

Flow-control link
-----------------

The far end returns one 64-bit word every 16 ``fc_clk`` cycles (106.7 ns) on
two data lanes at 300 Mb/s, double data rate on a forwarded 150 MHz
``fc_clk``.

.. table:: Flow-control word

   =======  =========  ======================================================
   Bits     Field      Meaning
   =======  =========  ======================================================
   63:52    sync       ``12'hE4B``
   51       far_lock   The far end holds word lock on our transmit link
   50:48    reserved   Zero
   47:16    xoff       Bit ``d`` set holds destination ``d``
   15:0     crc        CRC-16 (polynomial ``0x1021``, initial value
                       ``0xFFFF``, no reflection, no final inversion) over
                       bits 63:16 as six bytes, most significant first
   =======  =========  ======================================================

In cycle ``j`` (0 to 15) of a word, lane 0 carries bit ``63-4j`` on the
rising edge and ``62-4j`` on the falling edge, and lane 1 carries ``61-4j``
and ``60-4j``. The receiver captures each lane with an IDDRX1F, so every
``fc_clk`` cycle yields four bits in a known order and only the word phase
(one of 16) has to be found.

A word is good when its sync field and its CRC match. The receiver hunts by
checking the last 64 bits in every cycle. It declares word lock after four
good words in a row at the same phase, and loses it after three bad words in
a row, where a bad word is one at the locked phase whose sync or CRC fails.
The XOFF vector and ``far_lock`` are taken from good words only. XOFF is a
level, so a lost word costs only its delay.

The link is up when all of these hold: ``fc_clk`` is present (the monitor
below), word lock is held, and the last good word had ``far_lock`` set. While
the link is down every destination is treated as held, no new cell starts,
and the transmit side sends training.

The ``fc_clk`` monitor runs on ``tx_clk``. It counts ``fc_clk`` cycles in
windows of 32 ``tx_clk`` cycles (213 ns) through a Gray-coded counter and
calls the clock lost when a window sees fewer than 28 or more than 36. A lost
clock holds the flow-control domain in reset, so word lock and the XOFF
snapshot are cleared. The clock is taken back after two good windows in a
row, and the domain then starts from a fresh hunt. Relink therefore needs four
good words received after the clock returned, and a word with ``far_lock``
set, before any cell is sent.

Lane test pattern (release 1.2)
-------------------------------

Release 1.2 adds a lane test to both links, described in :doc:`link`. While one side of a link is in lane test it sends a
PRBS-31 sequence instead of slots or words, on each of its data lanes and on
the frame lane, and its clock lane keeps running as before. The cell, frame
lane and flow-control word formats above are unchanged.

Every lane has a generator of its own with a 31-bit state ``s[30:0]``. Each
bit it sends is ``b = s[30] xor s[27]``, and the state then becomes
``{s[29:0], b}``, which is the polynomial x^31 + x^28 + 1. The bits go out in
the order they are made. On a transmit lane the four bits of a ``tx_clk``
cycle are ODDRX2F inputs ``D0`` to ``D3``, first bit on ``D0``. On a
flow-control lane the rising-edge bit of an ``fc_clk`` cycle comes before its
falling-edge bit.

On entry to lane test, lane ``i`` starts from ``s = 0x7FFFFFFF xor i``, where
``i`` is 0 to 15 for our data lanes, 16 for the frame lane, and 0 or 1 for the
far end's flow-control lanes. Our transmit side starts the pattern at a slot
boundary, with the first bit of every lane in the first cycle after it.
Distinct seeds keep
neighbouring lanes from carrying the same bits in step, which would hide
crosstalk. A checker finds its place in the sequence from the received bits
alone, so the seeds matter only for repeatable simulation.
