Bring-up and programming guide
==============================

holt-seg needs very little from the host before it passes traffic. Once
``rst_n`` is high and both PLLs have locked, the fabric link trains against
the far end by itself, and each receive port whose RXC runs starts taking
frames. The one thing the host must supply is the VLAN map. Both copies of it
are empty after the device is configured, so all frames are dropped as
unmapped until a map has been written and swapped in. All other settings have
working reset values, and :doc:`rates` derives those of admission and the
deadlines.

The host reaches the image through the QSPI slave and the three register
blocks of :doc:`interface`, which also defines the registers, the QSPI frame
and the pins. The clock and reset plan is in :doc:`clocks`, the bank plan and
the interface budgets in :doc:`pins`, and the placement in :doc:`floorplan`.
This page only puts them in the order a bring-up needs.

Nothing here has been tried on a board. The sequences below were run in
simulation on the RTL, with the testbench's QSPI host at 8 MHz driving the
pins of ``holt_seg_top``, and the last section lists which run covers what.

Building the bitstream
----------------------

A checkout builds with Yosys 0.69 and its built-in ``read_slang``,
nextpnr-ecp5 0.11.1 with the Trellis database, ``ecppack`` and Python 3.
Verilator and Icarus are only needed for the tests. Results go under
``build/`` (or the folder given as ``BUILD=``), in a folder named by a hash of
the stage's inputs, so a checkout whose sources did not change reuses what is
already there.

.. table:: Make targets that produce the image

   ==============  ============================================  ==========================================
   Target          Work                                          Result
   ==============  ============================================  ==========================================
   make synth      Yosys synthesis, cell counts checked          ``build/synth/<key>/holt_seg_top.json``
   make pnr        place and route on one seed, 1 by default     ``build/pnr/<key>/seed1/``, with
                                                                 ``routed.config``, ``report.json``,
                                                                 ``nextpnr.log`` and ``status``
   make bitstream  ``ecppack --compress`` of that seed           ``build/pnr/<key>/holt_seg_top.bit``
   make full       seeds 1 to 4, timing summary, crossing        ``build/pnr/<key>/``, with
                   bounds, RGMII and flow-control budgets,       ``summary.txt``, ``cdc.txt``,
                   placement picture and the bitstream of        ``rgmii.txt``, ``fc.txt``,
                   seed 1                                        ``placement.png`` and the bitstream
   ==============  ============================================  ==========================================

For a quick image, run both steps in one command::

   make pnr bitstream

The bitstream target finds its folder from the netlist, so in a fresh checkout
it must run in the same command as ``make pnr`` (or after it). It only checks
that a routed design exists. nextpnr's exit status is kept in ``status`` next
to the routed design and must be 0, because nextpnr runs with no option that
lets timing fail. An image for a board should come from ``make full``, which
writes the bitstream and then fails unless all clocks are met, hold included,
on the committed seed and on one other.

The committed seed is 1 (``SEED`` in the Makefile). It matters beyond timing.
The RGMII data taps (``RGMII_DELAY_TAPS`` in ``holt_seg_top``) were set from
the routed clock delays of that seed. Every RXC route to its clock buffer is
locked, so the delays are the same on every seed, and ``make full`` checks
the budget and the fixed delays on all four.

From an empty build folder, ``make pnr bitstream`` took 32 minutes, about 6
of them in synthesis. ``make full`` places and routes its four seeds side by
side. The project has no target that loads the image into the device or its
configuration flash, and bitstreams are not committed.

Power-up and reset
------------------

``rst_n`` is the board reset, active low, with the pin's pull-up enabled. While
it is low both PLLs are held in reset and so are all clock domains. When it
rises, each part of the image comes up as soon as its clock runs, and nothing
waits for the host.

.. table:: Start-up order

   ====  ==================================  ==============================================
   Step  Event                               What the host sees
   ====  ==================================  ==============================================
   1     ``rst_n`` low                       The QSPI slave does not answer, as before
                                             configuration, so a READ status byte lacks
                                             the ``1010`` marker. ``host_irq_n`` is
                                             released.
   2     PLL A (``tx_pll``) locks            ``host_clk`` runs and the host block leaves
                                             reset three edges later. ID reads
                                             ``0x48530001`` with status ``0xA0``.
                                             ``tx_clk`` starts and the fabric lanes send
                                             training slots.
   3     PLL B (``core_pll``) locks          The core block answers instead of giving
                                             IN_RESET. The cell buffer fills its free list
                                             for 22.8 us before it stores a cell.
   4     ``fc_clk`` arrives from the far     After two good monitor windows (at most
         end                                 640 ns) RESET_STATUS bit 2 clears and the
                                             receiver hunts for word lock.
   5     Four good words, then a word with   The link is up and the next slot is a cell or
         ``far_lock`` set                    idle slot. LINK_STATUS reads ``0x1F`` and
                                             XOFF_STATUS shows the far end's vector in
                                             place of all ones.
   6     RXC of port ``n`` runs              RESET_STATUS bit ``3+n`` clears, and
                                             PORT_STATUS bits ``n`` (alive) and ``8+n``
                                             (open) are set.
   ====  ==================================  ==============================================

Steps 2 and 3 can come in either order, and steps 4 to 6 depend only on the
far end and the PHYs. The host should therefore poll ID until it reads
``0x48530001`` with status ``0xA0``, then poll RESET_STATUS (``0x0003``) until
bits 0 and 1 are clear and bits 16 and 17 are set. With all external clocks
running it reads ``0x00030000``. Bit 2 stays set while ``fc_clk`` is absent,
and bit ``3+n`` while RXC of port ``n`` is absent, and neither stops the rest
of the image.

In simulation the ID read that ended 4 us after ``rst_n`` rose got no marker,
and the next one, 5 us later, read the ID. That delay comes from the PLL
model, so on the board the host should allow for the lock time given in the
device data sheet.

For 4 us (200 ``host_clk`` cycles) after a domain leaves reset, the interrupt
sources of that domain are ignored, because ``alive`` and the link state start
from zero. A link that comes up within that time sets no LINK_UP.

A loss of PLL lock at run time acts like a board reset of the domains behind
that PLL, and no interrupt reports it.

* PLL A resets the host block and the transmit domain. SOFT_RESET, SCRATCH and
  INT_ENABLE return to zero, the link trains again, and the transmit counters
  restart from zero.
* PLL B resets the core domain including its configuration and counters, as
  a board reset does. The core block then reads its reset values.

A host that has to notice this can keep a known value in SCRATCH and one
non-default setting in the core block, and check both with its periodic
counter reads. After a board reset or a loss of PLL B, the host configures the
image again from the start, map included.

Configuring and enabling the ports
----------------------------------

There is no port enable bit. A port runs as soon as its RXC runs, and its good
frames are forwarded once their VLAN is mapped. An untagged frame takes the
VLAN in PORT_VID of its port, and a tagged frame the VID of its tag, except
that a priority tag (VID 0) also takes PORT_VID. Its class comes from its PCP
through PCP_CLASS, with PCP 0 for an untagged frame.

In the example below, untagged frames on port ``n`` belong to VLAN 100 + ``n``,
VLANs 100 to 107 go to destinations 0 to 7, and tagged VLAN 200 goes to
destination 31. Classes keep the reset mapping of PCP_CLASS, so an untagged
frame is class 3 and, for example, an untagged frame on port 3 lands in
context 15 (destination 3, class 3). A map entry is ``0x80`` plus the
destination.

.. table:: Configuration after power-up

   ====  ======  ===============  =================  =========================================
   Step  Access  Address          Value              Purpose
   ====  ======  ===============  =================  =========================================
   1     READ    ``0x0000``       ``0x48530001``     ID, polled until the status byte is
                                                     ``0xA0``
   2     READ    ``0x0003``       ``0x00030000``     both PLLs locked, no domain in reset
   3     WRITE   ``0x0001``       ``0x5A5AA5A5``     SCRATCH, read back as a bus check
   4     WRITE   ``0x1000`` to    ``0x064`` to       PORT_VID of ports 0 to 7
                 ``0x1007``       ``0x06B``
   5     READ    ``0x1012``       bit 1 clear        MAP_CTRL, BUSY must be 0 before writing
   6     WRITE   ``0x1010``       ``0x064``          MAP_ADDR, VLAN 100
   7     WRITE   ``0x1011``       ``0x80`` to        MAP_DATA eight times. MAP_ADDR advances
                                  ``0x87``           after each write, so VLANs 100 to 107
                                                     get destinations 0 to 7.
   8     WRITE   ``0x1010``       ``0x0C8``          MAP_ADDR, VLAN 200
   9     WRITE   ``0x1011``       ``0x9F``           destination 31
   10    WRITE   ``0x1012``       ``0x1``            SWAP
   11    READ    ``0x1012``       ``0x4``            polled while it reads ``0x6`` (BUSY, at
                                                     least 45.5 us), then ACTIVE is 1
   12    READ    ``0x0004``       ``0x00000000``     BRIDGE_STATUS, no access failed
   13    WRITE   ``0x1050``       ``0x1``            CLEAR of the core counters
   14    READ    ``0x1050``       bit 1 clear        CLEAR_BUSY, polled
   15    READ    ``0x0005``       usually            INT_STATUS, MAP_DONE from the swap
                                  ``0x0020``
   16    WRITE   ``0x0005``       value of step 15   clears the bits that were read
   17    WRITE   ``0x0006``       ``0xFF1F``         INT_ENABLE, all sources but MAP_DONE
   18    READ    ``0x2001``       ``0x1F``           LINK_STATUS, link up and running
   19    READ    ``0x1042``       ``0xFFFF``         PORT_STATUS, all eight ports alive
                                                     and open
   ====  ======  ===============  =================  =========================================

A WRITE frame has no status field. Its result is in ``LAST_RESULT`` of
BRIDGE_STATUS once the 1 us between frames has passed, and the ``_SEEN`` bits
collect all failures since they were last cleared, which is why step 12 can
check the whole sequence at once. If the host polled the core block before
step 2 and got IN_RESET, IN_RESET_SEEN is set, and writing ``0xF00`` to
BRIDGE_STATUS clears it. MAP_CTRL bit 3 (REFUSED) must also be clear after
step 11, or a map write arrived while BUSY and was lost.

Frames that arrived before step 11 were dropped as unmapped and counted, and
the CLEAR in step 13 starts the counters from the configured state.
INT_STATUS may also hold LINK_UP (``0x0008``) when the link came up after the
hold-off of the previous section. The admission and deadline settings
(``0x1020`` to ``0x1032``) keep their reset values unless a card has a reason,
and :doc:`rates` shows how those values were derived. A setting written
during traffic applies to frames admitted after its acknowledge.

At 8 MHz a WRITE takes 2.5 us and a READ 4 us, so with the 1 us gap between
frames the testbench makes one WRITE every 3.56 us and one READ every 5.06 us.
The sequence above takes about 0.2 ms, of which the swap takes about 50 us.

SOFT_RESET is written as a whole word, so a host that holds one domain in
reset must read the register and write it back with only that bit changed.
Holding bit ``3+n`` keeps port ``n`` out of service. Its open bit
(PORT_STATUS bit ``8+n``) falls within a few core cycles of the write, and
only the good frames that the port had already handed on, at most three, are
forwarded after that. The port flushes the rest of its FIFO into FLUSHED and
then stays in reset, with the open bit low, until the bit is cleared.
RESET_STATUS bit ``3+n`` follows only the board reset of the port's clock,
not this bit, so the host should watch the open bit instead.

Loading and swapping the VLAN map
---------------------------------

The map has two copies of 4,096 entries, one per VLAN. Lookups read the
active copy and the host reads and writes the shadow copy. A SWAP makes the
shadow active between two lookups, so each frame is looked up wholly in the
old copy or wholly in the new one. The image then copies the new active copy
over the new shadow in the background, with BUSY set, and MAP_DONE is raised
when the copy ends. From then on the shadow equals the active copy, so the
next change only needs the entries that differ.

For example, to move VLAN 105 from destination 5 to destination 12 and drop
VLAN 107 in service:

.. table:: Map update in service

   ====  ======  ===========  ===========  =========================================
   Step  Access  Address      Value        Purpose
   ====  ======  ===========  ===========  =========================================
   1     READ    ``0x1012``   bit 1 clear  BUSY must be 0
   2     WRITE   ``0x1010``   ``0x069``    MAP_ADDR, VLAN 105
   3     WRITE   ``0x1011``   ``0x8C``     destination 12
   4     WRITE   ``0x1010``   ``0x06B``    MAP_ADDR, VLAN 107
   5     WRITE   ``0x1011``   ``0x00``     entry not valid, frames counted as
                                           unmapped
   6     WRITE   ``0x1012``   ``0x1``      SWAP
   7     READ    ``0x1012``   bit 1 clear  polled, or wait for MAP_DONE
   8     READ    ``0x1012``   bit 3 clear  no write was refused
   ====  ======  ===========  ===========  =========================================

A MAP_DATA read returns the shadow entry at MAP_ADDR and advances MAP_ADDR like
a write, so the host can read back what it wrote before it swaps. While BUSY is
set, MAP_DATA writes and SWAP are discarded and set REFUSED (MAP_CTRL bit 3,
cleared by writing ``0x8``), and MAP_ADDR does not advance. A host that
checks BUSY before it starts cannot hit this, because BUSY only rises after a
SWAP.

The background copy takes 4,096 ``core_clk`` cycles (45.5 us) plus one cycle
for each lookup made meanwhile. Writing the whole map takes 4,097 WRITEs, about
14.6 ms at 8 MHz, so a full reload costs far more than the copy.

A core reset keeps the contents of both copies and makes copy 0 active, so
ACTIVE reads 0 afterwards. After a completed swap both copies are equal and
traffic resumes on the same map. If the reset came during the background
copy, or while the shadow held writes not yet swapped, the host must load the
whole map again and swap.

Link training and flow control
------------------------------

The host has no part in link bring-up. The transmit side sends training slots
until the flow-control receiver reports the link up, which needs a running
``fc_clk``, word lock on four good words, and a good word with ``far_lock``
set. The link then enters RUN at the next slot boundary. LINK_STATUS
(``0x2001``) shows how far it has got.

.. table:: LINK_STATUS during bring-up

   =====  ==========================================  ===============================
   Value  Meaning                                     Where to look if it stays
   =====  ==========================================  ===============================
   0x00   no ``fc_clk``, or ``fc_clk`` outside        far-end clock, ``fc_rx_clk``
          131.3 to 168.8 MHz (from 126.6 to 131.3     pair
          and from 168.8 to 173.4 MHz it can
          change to 0x04 and back)
   0x04   clock good, hunting for word lock (0x14     ``fc_rx_d`` pairs, far-end word
          in a hunt after a loss of word lock,        format, FC_GOOD_WORDS
          because bit 4 keeps ``far_lock`` of the
          last good word)
   0x0C   word lock, far end not yet locked on our    our transmit lanes and the
          training                                    far-end receiver
   0x1E   link up, held in TRAIN by LINK_CTRL         ``0x2000``, write 0 to release
   0x1F   link up, in RUN
   =====  ==========================================  ===============================

LINK_CTRL (``0x2000``) holds the link in TRAIN while its bit 0 is set. The far
end then keeps receiving the training pattern and no cell is sent, which is
useful while the far-end receiver is being aligned.

The link goes down when ``fc_clk`` stops or runs below 126.6 or above
173.4 MHz, when three bad words in a row end word lock, or when a good word arrives with
``far_lock`` clear. No new cell starts after that. The derivations in
:doc:`link` give at most 500 ns from a clock fault and 406.7 ns from the first
of three bad words to the last cell start at the pins, against the
specification's 1 us. The slot on the wire is finished, and the transmit side
sends training until the link is up again. A clock that stays between 126.6
and 131.3 MHz or between 168.8 and 173.4 MHz can take the link down and
bring it back again and again, and each loss is counted.

.. table:: What the host sees on a link loss

   ===============================  ===============================================
   Item                             During the loss and after
   ===============================  ===============================================
   INT_STATUS                       LINK_DOWN, then LINK_UP when the link is back
   LINK_STATUS                      as in the table above
   XOFF_STATUS                      ``0xFFFFFFFF``, all destinations held, until
                                    the link is up again
   LINK_DOWN_EVENTS                 one more
   FC_CLOCK_LOSSES                  one more for a clock fault
   WORD_LOCK_LOSSES, FC_BAD_WORDS   one more loss and its bad words for lost word
                                    lock
   Cells in the buffer              kept, and sent after relink
   New frames                       admitted and queued until the buffer nears
                                    1,536 cells (2,048 less the reserve of 512),
                                    or less when few destinations carry the
                                    traffic, then admission drops
   ===============================  ===============================================

Relink needs no register access and keeps the configuration. After a clock
fault the receiver starts from a fresh hunt once the clock has been good for
two windows, so old lock or XOFF state cannot let a cell out early. In the
``fc_clk_stop`` run the last cell started 108 ns after the clock stopped, and
the first cell after the return started 1.44 us after the clock came back.

Cells queued while their destination was held come out after relink as tier
2. They take one link slot in ``cfg_tier2_share`` (16 by default) while fresh
traffic is waiting, and any idle slot. Until they have gone, new frames of
the same contexts are dropped by admission to keep the order within each
context (rule (d) of :doc:`rates`), so ADMISSION_DROPS keeps rising for a
while after a long loss. With the defaults that lasts at most 1.75 ms. The
15 us latency bound does not apply to frames whose destination was held.

Per-destination flow control works the same way for one destination at a
time. XOFF_STATUS (``0x1043``) shows which destinations the far end holds at
present. Frames for a held destination are still admitted and queued until
it reaches its share of the buffer, and after that they are admission drops.
The far end must have room for the cells that still leave after its XOFF
word, nine per destination with the figures of :doc:`link`.

A soft reset of the transmit or flow-control domain also relinks from a fresh
hunt. A transmit reset clears the transmit counters, because that reset is
their only clear.

Sequence numbers and the hold
-----------------------------

Both features of release 1.1 are off after a board reset, and the image then
sends exactly the release 1.0 cell format. The host turns them on once the
rest of the configuration is done, and can do so in service.

The ID register still reads ``0x48530001``, so host software written for
release 1.0 runs unchanged. A host that must know whether the image has the
field upgrade writes FILL_THRESHOLD (``0x1033``) and reads it back, because
release 1.0 reads zero at that address.

Numbering
~~~~~~~~~

A destination card that still runs release 1.0 may reject cells with nonzero
header bits 22:0, so numbering is enabled per destination card. While cards
of a chassis are upgraded one at a time, the host sets bit ``d`` of
SEQ_ENABLE (``0x1044``) once destination card ``d`` runs release 1.1, and
leaves the bits of the other cards clear. SEQ_ENABLE is written as a whole
word, so the host reads it and writes it back with the new bit set.

For example, cards 3 and 12 of a chassis have been upgraded and card 20 is
upgraded next. SEQ_ENABLE holds ``0x00001008``. Once card 20 reports release
1.1, the host writes ``0x00101008``. The next cell to card 20 carries number 0
with the restart flag, and card 20 reads it as a restart of our numbering.
Cells to cards 3 and 12 keep their running numbers.

A card that is taken back to release 1.0 needs its bit cleared before it
returns to service. Clearing a bit and setting it again restarts that
destination, so the host can also use this to resynchronise one destination
without a core reset. A core reset keeps SEQ_ENABLE and restarts every
enabled destination at once.

Hold and threshold
~~~~~~~~~~~~~~~~~~

The hold trades latency for fewer, fuller cells on a lightly loaded link.
FILL_THRESHOLD (``0x1033``) sets the fill in bytes, header included, below
which a partial cell counts as lightly filled, and HOLD[k]
(``0x1034`` to ``0x1037``) the age in ticks (88.9 ns) that such a cell of
class ``k`` must reach before an idle slot may close it. Cells at or above the
threshold are closed into idle slots as in release 1.0. The 15 us bound is
kept whatever the values, because the deadline close does not look at them.

* A threshold of 64 holds every partial cell. A lower threshold, for example
  32, lets a cell that is already half full go at the first idle slot and
  holds only those with little in them.
* A hold of 0 for a class turns the hold off for it. A class that carries
  latency-sensitive traffic can keep 0 while the others hold.
* A hold only helps when the next frame of a context comes within it. On the
  light-load pattern of :doc:`rates`, where a context sees a frame every
  6.72 us, a hold of 60 ticks (5.3 us) lowered the cells per 64-byte frame
  from 1.444 to 1.286 in run 10, and the largest hold to 1.261. The price is
  latency, because a held tail waits for the next frame of its context, at
  most until its deadline close.
* With the default budget and margin, a hold of 141 ticks or more never ends
  before the deadline close, so such a cell always waits until it is due.
  Any value up to 511 is accepted.

A write takes effect at the next sweep step that reads each context, within
0.4 us. A BUDGET write also moves the hold of the cells already open by the
size of the change (:doc:`interface`, where requests meet), so the host
should change the budget while the link is quiet if the exact hold matters.

Interrupts
----------

``host_irq_n`` is an open-drain output, low while INT_STATUS & INT_ENABLE is
not zero. The image enables no pull-up on it, so the board must provide one.
Each INT_STATUS bit records an event and stays set until the host writes 1
to it. A bit is therefore no guide to the present state, which the host reads
from the status registers named below.

.. table:: Interrupt sources

   ====  ===============  ==================================  ====================================
   Bit   Name             Raised when                         Read next
   ====  ===============  ==================================  ====================================
   0     PTR_FATAL        a buffer pointer failed parity      BUFFER_STATUS, PTR_PARITY, then a
                                                              core soft reset
   1     ECC_UNCORRECTED  an uncorrectable word was read      ECC_UNCORRECTED, BAD_CRC_CELLS
   2     LINK_DOWN        ``link_up_tx`` fell                 LINK_STATUS, FC_CLOCK_LOSSES,
                                                              WORD_LOCK_LOSSES
   3     LINK_UP          ``link_up_tx`` rose                 LINK_STATUS
   4     BRIDGE_ERROR     a core or transmit access ended     BRIDGE_STATUS, then repeat the
                          other than OK                       access if it timed out
   5     MAP_DONE         a swap and its copy ended           MAP_CTRL, next map update may start
   8+n   PORT_DEAD        ``alive[n]`` fell                   PORT_STATUS, the PHY of port ``n``
   ====  ===============  ==================================  ====================================

A service routine reads INT_STATUS, writes the same value back to clear
just those bits, and then handles each one. An event that arrives after the
read stays set, and one that arrives in the same cycle as the clear also
stays set, so nothing is lost. For example, INT_STATUS reads ``0x0104`` after
the PHY of port 0 stopped its clock and the link dropped. The host writes
``0x0104`` to ``0x0005``, and ``host_irq_n`` is released unless a new event
came in. It then finds PORT_STATUS bit 0 low, and LINK_STATUS shows which step
of the relink is still missing.

Some events have no interrupt and are seen only in counters and status bits:
bad frames, unmapped and admission drops, lost frames, corrected ECC words,
and a loss of PLL lock. Edges are also ignored while the domain of their
source is in reset and for 4 us after, so a soft reset of the transmit domain
raises no LINK_DOWN.

The ECC_UNCORRECTED bit is raised from a toggle that the core side holds for
eight core cycles after each flip, merging the uncorrectable reads of that
time into one flip. A burst of them therefore raises the bit at least once,
and the ECC_UNCORRECTED counter gives their number.

Reading counters
----------------

Counters are 64 bits, with a low word at the even address and a high word at
the odd one. Reading the low word captures the whole value. In the core
block, the next core-block access must be the high-word read of the same
counter to get the captured upper half. Any other core-block access in
between, including one from an interrupt routine, makes the high-word read
return the live upper half, which may not match the low word. The transmit
block keeps one capture for all its counters, and a high-word read there
always returns the latest capture.

For example, GOOD_BYTES of port 2 has its low word at ``0x1142``. READ
``0x1142`` returns ``0x2A05F200`` and READ ``0x1143`` right after it returns
``0x00000001``, so the count is ``0x12A05F200``, 5,000,000,000 bytes.

The low words wrap too fast to be read alone. GOOD_BYTES of a port at line
rate wraps after about 35 s, and CELL_SLOTS after 229 s with the link full.
Reading all counters of the image (98 counters, two READs each) takes about
1 ms at 8 MHz.

.. table:: Clearing counters

   ================  =====================================================
   Counters          Cleared by
   ================  =====================================================
   Core block        CLEAR (WRITE ``0x1050`` = 1, then poll bit 1 of
                     ``0x1050`` until 0), a board reset, a loss of PLL B
   Transmit block    a transmit-domain reset only, which also drops the
                     link
   ================  =====================================================

Core counters keep their values through a core soft reset. The CLEAR sweep
visits one counter after another, so an event during the sweep is cleared
when its counter has not been reached yet and counted when it has. The
transmit counters are best treated as free running, with the host keeping the
differences between its reads.

Once traffic has stopped, a few relations between counters make good checks
of the data path. The testbench checks the last two in each run without a
reset.

* GOOD_FRAMES less UNMAPPED_DROPS and ADMISSION_DROPS is the number of frames
  of a port that went into cells. Frames flushed by a port reset were not
  counted as good.
* CLOSED_FULL, CLOSED_DEADLINE and CLOSED_IDLE add up to ENQUEUED.
* DEQUEUED equals CELL_SLOTS, as long as neither block was reset.

Error outcomes
--------------

.. table:: Errors as the host sees them

   =======================  ======================================  ======================  ==========================
   Event                    Effect on traffic                       Counted in              Status and interrupt
   =======================  ======================================  ======================  ==========================
   bad frame                FCS error, runt, oversize, RX_ER or     FCS_ERRORS, RUNTS,      none
                            carrier fault. The frame is dropped at  OVERSIZE or
                            its port.                               CODE_ERRORS of the
                                                                    port
   VLAN not mapped          frame dropped                           GOOD_FRAMES and         none
                                                                    UNMAPPED_DROPS
   admission drop           whole frame dropped                     GOOD_FRAMES and         XOFF_STATUS shows the held
                                                                    ADMISSION_DROPS of the  destinations
                                                                    arrival port
   port FIFO overflow       frame lost at the port                  LOST_NO_SPACE, when     none
                                                                    the port's next frame
                                                                    ends
   single-bit ECC error     word corrected, cell sent intact        ECC_CORRECTED           BUFFER_STATUS bit 1
   uncorrectable ECC error  cell sent with an inverted CRC and      ECC_UNCORRECTED,        BUFFER_STATUS bit 2,
                            dropped by the far end, with the frame  BAD_CRC_CELLS           INT_STATUS bit 1
                            bytes in it
   pointer parity error     no cell taken or sent until a core      PTR_PARITY              BUFFER_STATUS bit 0,
                            reset, so frames are then lost at                               INT_STATUS bit 0
                            admission or at the ports
   dead PHY                 RXC stops. The frame on the wire is     nothing at the stop     PORT_STATUS bit ``n`` low
                            not delivered, and the other ports are                          within 2.8 us,
                            unaffected.                                                     INT_STATUS bit ``8+n``
   ``fc_clk`` lost          the clock stops or runs below 126.6     FC_CLOCK_LOSSES,        LINK_STATUS, XOFF_STATUS
                            or above 173.4 MHz. No new cell within  LINK_DOWN_EVENTS        all ones, INT_STATUS bits
                            1 us, all destinations held, then                               2 then 3
                            relink.
   word lock lost           as above, after three bad words         WORD_LOCK_LOSSES,       as above
                                                                    FC_BAD_WORDS,
                                                                    LINK_DOWN_EVENTS
   far end loses lock       as above                                LINK_DOWN_EVENTS        LINK_STATUS bit 4 low,
                                                                                            INT_STATUS bits 2 then 3
   register access fails    none, or unknown for a write that       none                    BRIDGE_STATUS,
                            timed out                                                       INT_STATUS bit 4
   =======================  ======================================  ======================  ==========================

Some rows need a word more.

* Admission drops are expected for traffic outside the envelope of
  :doc:`rates`, for a destination held past its share, during a link loss and
  for a while after relink. The full-rate runs of short frames inside the
  envelope show none, but the run of eight long frames followed by short ones
  still drops some, which is listed as a known issue.
* A lost frame is added to LOST_NO_SPACE only when the next frame of that
  port ends, and a port reset discards a count not yet added. The port FIFO
  holds 8 KB and 128 frames, and no full-rate run has overflowed it, so a
  rising count points at a core that has stopped taking frames.
* After a pointer parity error the buffer cannot be trusted. The host
  recovers with a core soft reset (SOFT_RESET bit 0 set, then cleared), which
  discards the queued cells and keeps the configuration, the counters and
  the map as described above.
* The frame that a dead PHY was sending is not delivered. When RXC comes back,
  ``alive`` rises and the cut frame is counted once in CODE_ERRORS. A port
  reset while the clock is dead discards the cut frame without a count, as
  for any frame cut at the pins (:doc:`clocks`).
* A WRITE that timed out may or may not have taken effect, so the host writes
  it again once the domain answers. IN_RESET and REFUSED accesses had no
  effect.

ECC_INJECT (``0x1040``) can exercise the two ECC rows on a board with
traffic running. Writing 1 flips one bit of the next cell written to the
buffer, which is corrected and counted. Writing 2 flips two bits, so one cell
goes out with an inverted CRC and the far end should drop it. The field clears
itself once the flip is applied.

Identifying the image (release 1.2)
-----------------------------------

Release 1.2 adds identification registers to the host block, and the RTL
has them. ID still reads ``0x48530001``, so host software written for
earlier releases starts as before. VERSION (``0x0008``) tells the
releases apart.

.. table:: Reading VERSION

   ==============  ============================================================
   VERSION         Image
   ==============  ============================================================
   ``0x00000000``  release 1.0 or 1.1, which do not decode the address. Only
                   then is the FILL_THRESHOLD probe of the section on sequence
                   numbers needed. It reads back what was written in release
                   1.1 and zero in release 1.0.
   ``0x00010200``  release 1.2.0 (major 1, minor 2, patch 0)
   ``0x00010201``  release 1.2.1, the repairs of release 1.2 with the same
                   FEATURES
   ==============  ============================================================

A host that needs a capability should test its bit in FEATURES (``0x000A``)
rather than compare release numbers. A bit reads 1 only when the image has
the capability. Release 1.2 reads ``0x0000001F`` (numbering, hold, capture
adjust, lane test and latency monitor). BUILD_ID
(``0x0009``) is 32 bits of the hash of the files that built the image
(:doc:`interface`), and the run record of a release gives it, so a card in
the field can be matched with the run that produced its image. For example,
the host reads ``0x00010201``, ``0x3F9A61C2`` and ``0x0000001F`` at
``0x0008`` to ``0x000A``, each with status ``0xA0``, and looks up
``3f9a61c2`` among the run records.

Centring the RGMII capture (release 1.2)
----------------------------------------

Release 1.2 replaces each port's fixed data delay with one that the host can
step (TAP[n] at ``0x0010 + n``). After configuration every port captures with the taps that the budget of
:doc:`pins` set for assumed PHY and trace figures. On a real board the
host can scan the taps of a port and move them to the middle of the window
in which the port receives without errors.

The scan needs a link partner, such as a tester, that sends good frames to
the port without a pause at a known rate, for example 64-byte frames at line
rate (1.488 M frames/s). The VLAN map does not have to be loaded, because
GOOD_FRAMES counts every good frame, mapped or not. The port's other traffic
is lost while the scan runs, so the card should not be in service.

.. table:: Scan of port n

   ====  ==================================================================
   Step  Action
   ====  ==================================================================
   1     READ PORT_STATUS (``0x1042``). Bits ``n`` and ``8+n`` must be set.
   2     READ TAP[n] and note the committed tap in bits 6:0.
   3     For each tap ``t`` from 0 to 127, steps 4 to 8.
   4     WRITE TAP[n] = ``t``.
   5     READ TAP[n] until BUSY (bit 15) is clear. PRESENT (bits 14:8)
         must read ``t``.
   6     Wait 20 us, so that frames cut by the step have ended (a
         1,522-byte frame lasts 12.3 us).
   7     READ the low words of GOOD_FRAMES, FCS_ERRORS, RUNTS, OVERSIZE
         and CODE_ERRORS of port n (``0x1100 + 0x20 n`` plus 0, 4, 6, 8
         and 10), wait 10 ms, and read them again.
   8     The tap is clean when no error counter moved and GOOD_FRAMES rose
         by the frames that the partner sent in the 10 ms, give or take
         one at each end.
   9     Find the widest run of clean taps, ``lo`` to ``hi``. Of two equal
         runs take the one that holds the committed tap, or else the lower.
   10    Choose the tap by the rule below, WRITE it to TAP[n], and READ
         TAP[n] until BUSY is clear.
   11    Record the run and the chosen tap with the card's serial number,
         and compare the run with the predicted window of :doc:`pins`.
   12    WRITE CLEAR (``0x1050``), because the scan has raised the port's
         error counters.
   ====  ==================================================================

The tap is chosen as follows, with ``h`` half the predicted window width, 28
taps for ports 0 to 3 and 48 for ports 4 to 7.

* A run with unclean taps on both sides is centred at ``(lo + hi) / 2``,
  rounded down.
* A run from tap 0 was cut off by the range, and only its upper edge is
  real. The tap goes to ``max(0, hi - h)``.
* A run to tap 127 was cut off at the top, and the tap goes to
  ``min(127, lo + h)``.
* A run over all 128 taps, or no clean tap, means the scan saw no edge. The
  port keeps its committed tap, and the partner, the PHY mode and the board
  need a look.

Cutting off moves the middle of the visible run away from the middle of the
window. For example, on a board that matches the budget, port 4 is clean from
tap 0 to 50. The window really runs from -45 to 50, so the tap goes to
``50 - 48`` = 2, next to the committed 3, and not to 25, which would leave
0.43 ns of setup slack instead of 1.01 ns. On a board whose port 4 RXC trace
is 1.5 ns longer than its data traces, the window moves up by 60 taps to 15
to 110. The scan sees both edges, and the tap goes to 62.

One tap takes about 10.1 ms: the WRITE (3.56 us), a READ of TAP[n]
(5.06 us), the 20 us wait, ten counter READs (50.6 us) and the 10 ms dwell.
A whole port takes about 1.3 s and all eight about 10.3 s. In 10 ms the
partner sends 14,880 frames, so a tap that corrupts one frame in 10,000 fails
with a probability of ``1 - e^(-1.488)`` = 77 %. The runs are wide, so a
marginal tap at an edge moves the chosen tap by one step at most.

The chosen taps survive every soft reset and a loss of PLL A. A board reset
or a new configuration returns the committed taps, so the host must write
the recorded taps again after each one, best right after step 2 of the
configuration after power-up and before the ports carry traffic. Stepping
moves the capture while frames arrive, so a port can count FCS or code errors
while its taps move. That is expected and stops when BUSY clears.

Testing the fabric lanes (release 1.2)
--------------------------------------

Release 1.2 has a lane test for each direction of the fabric link
(:doc:`link`). A lane test takes the link down, so cells wait in the buffer
and frames are dropped by admission as it fills, and the card should not be
in service. Both ends are our image, and
the far end's registers are its own.

.. table:: Lane test, our transmit lanes

   ====  ======================  ==============================================
   Step  Access                  Purpose
   ====  ======================  ==============================================
   1     far end                 lane check on, on our 17 lanes
   2     WRITE ``0x2000`` = 0x2  LANE_TEST. LINK_STATUS bits 1:0 read 0
                                 within a slot, INT_STATUS shows LINK_DOWN.
   3     far end                 wait until its 17 checkers are locked, clear
                                 its lock-lost bits and take its counts
   4     WRITE ``0x2002`` =      INJECT on lane ``l``, once for each lane from
         ``0x100 + l``           0 to 16. The far end must count exactly one
                                 error on each lane.
   5     far end                 dwell, then read the counts again
   6     WRITE ``0x2000`` = 0    LANE_TEST off. The link trains and relinks
                                 by itself, and LINK_STATUS returns to 0x1F.
   ====  ======================  ==============================================

.. table:: Lane check, the far end's flow-control lanes

   ====  ======================  ==============================================
   Step  Access                  Purpose
   ====  ======================  ==============================================
   1     WRITE ``0x2000`` = 0x4  LANE_CHECK
   2     far end                 lane test on. Our word lock is lost, as the
                                 link page's table of counters shows.
   3     READ ``0x2003``         until bits 1:0 read 0x3, both checkers locked
   4     WRITE ``0x2003`` =      clears LOCK_LOST
         0x300
   5     READ ``0x2022`` to      LANE_BITS and LANE_ERRORS of both lanes, low
         ``0x2029``              word then high word, as the start counts
   6     far end                 one injection on each of its lanes.
                                 LANE_ERRORS of each lane must rise by one.
   7     after the dwell         read the counts again. LANE_STATUS bits 9:8
                                 must still be clear, or the lane lost lock
                                 and bits went unchecked.
   8     far end                 lane test off. Our link relinks by itself.
   9     WRITE ``0x2000`` = 0    LANE_CHECK off
   ====  ======================  ==============================================

Both directions can run at once with LINK_CTRL at ``0x6``. The error ratio of
a lane is the rise of its LANE_ERRORS divided by the rise of its LANE_BITS. A
flow-control lane checks 300 Mb/s and a transmit lane 600 Mb/s, so a clean
run of 10^12 bits, enough to show an error ratio below 3 x 10^-12, takes
56 minutes on a flow-control lane and 28 minutes on a transmit lane. A lane
that never locks is dead, stuck or has its pair's polarity swapped. A lane
that locks and counts errors has a poor channel.

A tx soft reset also ends both modes and zeroes the lane counters. After the
test, INT_STATUS holds LINK_DOWN and LINK_UP, and LINK_DOWN_EVENTS,
WORD_LOCK_LOSSES and FC_BAD_WORDS have moved as the link page lists. Those
counts belong to the test, not to the backplane.

Checking the latency contract (release 1.2)
-------------------------------------------

Release 1.2 keeps, for each class, the smallest residual of the cells taken
under the contract, and counts those that could have missed their deadline
(:doc:`rates`). A host can read these in service and turn them into a
latency bound for each class.

.. table:: Reading the monitor

   ==========================  ===================================================
   Register                    Use
   ==========================  ===================================================
   MIN_RESIDUAL[k] at          signed ticks in bits 15:0. ``0x7FFF`` means no cell
   ``0x1060 + k``              of class k was judged since the last clear.
                               Otherwise the class's frames took less than
                               ``(BUDGET - r) x 88.9 ns + 0.833 us`` from pin to
                               pin.
   LATE_CELLS at ``0x1212``    judged cells taken with ``r < 6``. It stays at zero
                               while every class reads 6 or more.
   OCCUPANCY_MAX at            most cells in the buffer at once. Up to 240 with no
   ``0x1064``                  destination held.
   BUDGET at ``0x1030``        the budget that the conversion needs
   ==========================  ===================================================

With the default budget, every class at 6 or more and LATE_CELLS at zero show
that each judged frame took less than 14.97 us, inside the 15 us contract.
For example, MIN_RESIDUAL reads 21, 18, 40 and ``0x7FFF``. Classes 0 to 2
stayed below 13.63, 13.90 and 11.94 us, and class 3 carried nothing that
the monitor judged.

The monitor judges only cells whose destination was free from the admission
of their first frame until their take, and that were not queued behind the
backlog of a hold. After an XOFF, a relink or a lane test, the cells that
waited are left out, so the figures speak only for traffic under the
contract. A rising LATE_CELLS with no destination held points at settings
below what the pipeline needs (BUDGET, CLOSE_MARGIN or TIER2_SHARE away from
the defaults of :doc:`rates`) or at a fault.

CLEAR in COUNTER_CTRL restarts the monitor, but it also zeroes every counter
of the core block. A host that wants the worst figure of each interval should
read the counters it keeps first and then write CLEAR. After a BUDGET write it
should wait at least 20 us before that CLEAR, so that no cell stamped under
the old budget is converted with the new one.

CELLS_SENT[d] (``0x1300 + 4d``) and FLUSHED[d] (``0x1302 + 4d``) count the
cells that this card took for destination card ``d`` and those of them that a
tx reset dropped before they reached the wire. Their difference is what went
out, so the gaps that destination card reports in our sequence numbers can be
matched. For example, card 12 reports a gap of three cells at the time of a
tx soft reset on this card, and FLUSHED[12] rose by three at that reset. A
gap with no matching rise in FLUSHED points at the fabric, or at a cell sent
with an inverted CRC (BAD_CRC_CELLS).

Of the release 1.2 sections above, identification, the centring of the
capture and the cell counts have been simulated, and the lane test and the
monitor have not.

What has been simulated
-----------------------

Every top-level run starts with the configuration of this page. The
testbench polls ID, writes PORT_VID, PCP_CLASS and settings where the scenario
sets them, loads the map, swaps and polls BUSY, waits for the link, and reads
counters at the end. Nothing has been run on a board. The ``smoke`` scenario
also passes on the synthesized netlist, without delays. The PLL lock times,
QSPI margins and pin timing of the hardware are estimates (see :doc:`pins`
and :doc:`interface`).

.. table:: Coverage of this page in simulation

   ==========================  ==============================================================
   Topic                       Runs
   ==========================  ==============================================================
   power-up and configuration  all top-level scenarios, ID poll, map load and swap included
   register fields             ``registers``: reset values, fields, w1c bits, refused
                               addresses, a bad command byte, a cut WRITE
   board reset in traffic      ``reset_pin``, followed by a full configuration
   soft resets                 ``reset_core``, ``reset_tx``, ``reset_fc``, ``reset_rx3`` and
                               ``reset_host``, with IN_RESET while the core or transmit
                               domain is held and the first access after the release;
                               ``first_cycle``, ``first_cycle_bridge`` and
                               ``first_cycle_rx3`` for the first cycle of each domain
   map update in service       ``map_swap``, with writes refused while BUSY
   link loss and relink        ``fc_clk_stop``, ``fc_clk_wrong``, ``fc_clk_stop_1ms``, and
                               corrupted words in ``smoke``
   dead PHY                    ``dead_phy`` and ``phy_absent``, with PORT_STATUS and
                               PORT_DEAD
   bad frames                  ``smoke`` and the other scenarios with errors
   ECC injection               ``ecc_inject``, one-bit and two-bit
   counters                    low words at the end of each run, compared with the
                               counts kept by the testbench; the 64-bit capture and CLEAR
                               in ``registers``
   numbering and hold          the ``seq_*`` and ``hold_*`` scenarios, and the full-rate
                               runs with SEQ_ENABLE all ones and every HOLD at 511
   capture taps and the scan   ``tap_committed_capture`` (TAP[n] reset values and a host
                               reset), the scan with a window inside the range
                               (``tap_scan_inside``) and one cut off at tap 0
                               (``tap_scan_cut_off``), and taps kept over core, port and
                               host resets (``tap_survives_resets``,
                               ``tap_written_resets``), with the PHY timing of
                               :doc:`pins` modelled as :doc:`testbench` describes
   ==========================  ==============================================================

These parts of the page have been exercised only in the unit designers'
benches, or not at all:

* a pointer parity error (buffer bench only),
* LINK_CTRL held in TRAIN (link bench only),
* ``host_irq_n`` asserted, and the interrupt bits other than PORT_DEAD and
  LINK_DOWN (ECC_UNCORRECTED in the host bench only, the rest not checked),
* the loss of either PLL at run time and the restart of a stopped RXC (not
  run).
