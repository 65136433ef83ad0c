Interface and registers
=======================

The host processor sees holt-seg through a QSPI slave and a 16-bit word
address space of 32-bit registers. The slave runs on ``host_clk`` (50 MHz)
and oversamples the QSPI pins, so it needs no clock from the host and keeps
working while the other domains are in reset. Registers of the host block
live in ``host_clk``. Registers of the core and transmit blocks live in their
domains and are reached through the request and acknowledge bridge of
``hs_host``, which gives up after a fixed time, so an access to a domain that
is in reset or has lost its clock ends with an error status instead of hanging
the port.

Ports and pins
--------------

Every top-level port bit is listed below with its pin, bank and I/O standard.
The table is generated from ``constraints/holt_seg.lpf`` by
``flow/pin_table.py``, and CI checks that the constraints still match it. The
bank plan and the interface timing budgets are in :doc:`pins`.

.. include:: pin_table.inc

QSPI frames
-----------

The slave uses SPI mode 0. ``qspi_cs_n`` falling starts a frame and rising
ends it. The host drives data on the falling edge of ``qspi_sck`` and both
sides sample on the rising edge. Every frame begins with a command byte on
``IO0`` alone, most significant bit first. Everything after the command goes
four bits a clock with ``IO3`` carrying the most significant bit of each
nibble. Addresses and data are sent most significant nibble first.

.. table:: Commands

   =======  =====  =========================================================
   Command  Code   Clocks after ``qspi_cs_n`` falls
   =======  =====  =========================================================
   WRITE    0x32   8 command, 4 address, 8 data (20 clocks)
   READ     0xEB   8 command, 4 address, 10 dummy, 2 status, 8 data
                   (32 clocks)
   =======  =====  =========================================================

A WRITE is carried out once its twentieth rising edge has been seen. A WRITE
cut short by ``qspi_cs_n`` rising has no effect. An unknown command byte makes
the slave ignore the rest of the frame and set ``BAD_COMMAND`` in
``BRIDGE_STATUS``. Clocks after the last field of a frame are ignored, and the
read data on ``IO`` after the last data nibble is undefined.

For a READ, the host releases ``IO[3:0]`` after the falling edge of the first
dummy clock. The slave drives ``IO[3:0]`` from the rising edge of the tenth
dummy clock until ``qspi_cs_n`` rises. The request to the register block
leaves when the last address nibble has been seen, and the ten dummy clocks
give the bridge time to finish or to time out (see the timing below), so the
status byte that follows is always final.

.. table:: Status byte of a READ

   ======  ========  ===========================================================
   Bits    Field     Meaning
   ======  ========  ===========================================================
   7:4     marker    ``4'b1010``. A host that reads anything else has lost the
                     slave (bad wiring, no configuration, wrong mode).
   3:2     reserved  Zero
   1:0     result    0 OK, 1 TIMEOUT (no acknowledge within the bridge
                     time-out), 2 IN_RESET (target domain in reset, no access
                     made), 3 REFUSED (address outside every block, or bridge
                     still busy with the previous access)
   ======  ========  ===========================================================

Data read with a result other than OK is zero. A WRITE has no status field,
and its result is kept in ``BRIDGE_STATUS``, which the host can read in the
next frame.

Timing
~~~~~~

The slave samples ``qspi_sck``, ``qspi_cs_n`` and ``IO`` through two-flop
synchronisers on ``host_clk`` (20 ns) and acts on an edge one cycle after the
second flop shows it. Each phase of ``qspi_sck`` must therefore last at least
two ``host_clk`` periods plus margin, and read data can change up to four
``host_clk`` periods plus pad delays after the rising edge that asks for it.
The slave changes ``IO`` after a rising edge (the one on which the host sampled
the previous nibble), which keeps a full clock period for the output path.
Pad and board figures below are assumed estimates, not measurements.

.. table:: QSPI timing at the pins

   ===================================================  ======  ======  =======
   Parameter                                            Min     Max     Unit
   ===================================================  ======  ======  =======
   ``qspi_sck`` frequency                                       8       MHz
   ``qspi_sck`` high time                               50              ns
   ``qspi_sck`` low time                                50              ns
   ``qspi_cs_n`` low to first rising edge               50              ns
   Last rising edge to ``qspi_cs_n`` high               50              ns
   ``qspi_cs_n`` high between frames                    1,000           ns
   ``IO`` setup to rising edge (host drives)            20              ns
   ``IO`` hold after rising edge (host drives)          45              ns
   Rising edge to ``IO`` valid (slave drives)                   100     ns
   ``IO`` hold after next rising edge (slave drives)    40              ns
   ``qspi_cs_n`` high to ``IO`` released                        100     ns
   ===================================================  ======  ======  =======

The valid time comes from 3 ns input pad (assumed), up to two ``host_clk``
periods to catch the edge including one lost to metastability, two more for
the second flop and the output register, and 8 ns output pad (assumed), which
is 91 ns. With a host setup time of 10 ns and 2 ns of board delay each way
(both assumed), a clock period of 115 ns is the least that works, so 8 MHz
(125 ns) is the limit.

The dummy phase is sized at 8 MHz, where it is shortest. The request leaves
at most 100 ns after the rising edge of the last address clock. The bridge
time-out is 40 ``host_clk`` cycles (800 ns), and the answer or the time-out is
in the status register at most 60 ns later, so the result is settled 960 ns
after that edge. The status byte is loaded when the tenth dummy edge is seen,
which is at least 1,290 ns after it. A normal core access takes at most
300 ns (below), so the time-out only fires on a dead or held domain.

.. table:: Bridge round trip, worst case

   ===================================================  =======================
   Step                                                 Time
   ===================================================  =======================
   Request through two flops into ``core_clk``          3 cycles, 33 ns
   Register port answer, ``reg_req`` to ``reg_ack``     at most 16 cycles,
                                                        178 ns
   Acknowledge through two flops into ``host_clk``      3 cycles, 60 ns
   Capture of the read data                             1 cycle, 20 ns
   Total through the core register port                 291 ns
   Total through the transmit register port (150 MHz)   207 ns
   ===================================================  =======================

Every register port (core and transmit) must answer ``reg_req`` with
``reg_ack`` within 16 cycles of its clock.

Example write
~~~~~~~~~~~~~

We set ``cfg_budget`` to 165 ticks, that is WRITE to address ``0x1030`` with
data ``0x000000A5``.

.. table:: WRITE 0x1030 = 0x000000A5

   ========  =====================  ==========================================
   Clocks    Lines                  Values
   ========  =====================  ==========================================
   1 to 8    ``IO0``                0, 0, 1, 1, 0, 0, 1, 0 (command 0x32)
   9 to 12   ``IO[3:0]``            1, 0, 3, 0 (address)
   13 to 20  ``IO[3:0]``            0, 0, 0, 0, 0, 0, A, 5 (data)
   ========  =====================  ==========================================

The slave sends the access into ``core_clk`` after clock 20. The host raises
``qspi_cs_n`` and keeps it high for at least 1 us, after which
``BRIDGE_STATUS.LAST_RESULT`` holds the outcome.

Example read
~~~~~~~~~~~~

We read the good-frame counter of port 2. Its low word is at ``0x1140`` and
its value is 123,456 (``0x0001E240``).

.. table:: READ 0x1140

   ========  =====================  ==========================================
   Clocks    Lines                  Values
   ========  =====================  ==========================================
   1 to 8    ``IO0``                1, 1, 1, 0, 1, 0, 1, 1 (command 0xEB)
   9 to 12   ``IO[3:0]``            1, 1, 4, 0 (address)
   13 to 22  none                   dummy, the host releases ``IO`` after the
                                    falling edge of clock 13
   23 to 24  ``IO[3:0]``            A, 0 (status 0xA0, OK)
   25 to 32  ``IO[3:0]``            0, 0, 0, 1, E, 2, 4, 0
   ========  =====================  ==========================================

A READ of ``0x1141`` in the next frame returns the upper half captured by this
read, here zero. If the core domain had been in reset, clocks 23 and 24 would
carry A, 2 (IN_RESET) and the data would be zero.

Address map
-----------

.. table:: Blocks

   ===============  ==========  ===============================================
   Addresses        Domain      Reached through
   ===============  ==========  ===============================================
   0x0000-0x0FFF    host_clk    the slave itself
   0x1000-0x1FFF    core_clk    the core register port, offset = address[11:0]
   0x2000-0x2FFF    tx_clk      the transmit register port, offset =
                                address[11:0]
   0x3000-0xFFFF    none        refused (result REFUSED, no access)
   ===============  ==========  ===============================================

Inside a block, an address with no register reads zero and ignores writes,
with result OK. Fields marked ``w1c`` are cleared by writing 1 and ignore 0.
Fields marked ``w`` read as zero. Reserved bits read zero.

Host block
~~~~~~~~~~

The host block is reset by the board reset (``rst_n``) and by bit 31 of
SOFT_RESET.

.. table:: Host block registers

   =======  =============  =====  ==========  ======  ==================================================
   Address  Register       Bits   Reset       Access  Effect
   =======  =============  =====  ==========  ======  ==================================================
   0x0000   ID             31:0   0x48530001  ro      The letters HS and release 1
   0x0001   SCRATCH        31:0   0           rw      None, for bus checks
   0x0002   SOFT_RESET     0      0           rw      Core domain held in reset while 1
   \        \              1      0           rw      Tx domain held in reset while 1
   \        \              2      0           rw      Fc domain held in reset while 1
   \        \              10:3   0           rw      Bit 3+n holds receive port n in reset
   \        \              31     0           w       1 resets the host domain when the frame ends
   0x0003   RESET_STATUS   10:0   live        ro      Domain in reset, bit order as SOFT_RESET, taken
                                                      from the domain's reset through a
                                                      synchroniser. Bits 3 to 10 show the
                                                      port's board reset only, see below
   \        \              16     live        ro      PLL A (tx_pll) locked
   \        \              17     live        ro      PLL B (core_pll) locked
   0x0004   BRIDGE_STATUS  1:0    0           ro      LAST_RESULT, result of the latest core or tx
                                                      access, coded as in the status byte
   \        \              8      0           w1c     TIMEOUT_SEEN
   \        \              9      0           w1c     IN_RESET_SEEN
   \        \              10     0           w1c     REFUSED_SEEN
   \        \              11     0           w1c     BAD_COMMAND, an unknown command byte was received
   0x0005   INT_STATUS     0      0           w1c     PTR_FATAL, ptr_fatal rose
   \        \              1      0           w1c     ECC_UNCORRECTED, an uncorrectable word was read
   \        \              2      0           w1c     LINK_DOWN, link_up_tx fell
   \        \              3      0           w1c     LINK_UP, link_up_tx rose
   \        \              4      0           w1c     BRIDGE_ERROR, a core or tx access ended with a
                                                      result other than OK
   \        \              5      0           w1c     MAP_DONE, a VLAN map swap and its copy ended
   \        \              15:8   0           w1c     PORT_DEAD, bit 8+n when alive[n] fell
   0x0006   INT_ENABLE     15:0   0           rw      host_irq_n is low while INT_STATUS & INT_ENABLE is
                                                      not zero
   =======  =============  =====  ==========  ======  ==================================================

Host-block accesses do not change ``LAST_RESULT``. An access at ``0x3000`` or
above belongs to no block, ends with REFUSED, and sets ``LAST_RESULT`` and
``REFUSED_SEEN`` like a refused core or transmit access, but it does not raise
BRIDGE_ERROR. The interrupt sources
are levels from other domains taken through two-flop synchronisers, except the
uncorrectable ECC event, which arrives as a toggle. The core side holds that
toggle for eight ``core_clk`` cycles after each flip and merges the events of
the hold into one flip after it, so a burst of uncorrectable words raises
ECC_UNCORRECTED at least once and ``ECC_UNCORRECTED`` in the counters gives
their number. Edges of a source are
ignored while its domain is in reset and for 200 ``host_clk`` cycles (4 us)
after the reset ends, because ``alive`` and the link state restart from zero
and would otherwise raise false events. A source edge in the same cycle as a
``w1c`` of its bit leaves the bit set.

Core block
~~~~~~~~~~

Configuration registers and counters of the core block are reset only by the
board reset, so a soft reset of the core domain keeps them. Status and
one-shot fields are cleared by the core reset as well. The reset column shows
the value after the board reset. The VLAN map keeps its contents through a
core reset, and copy 0 becomes the active copy. After a completed swap both
copies are equal, so traffic resumes on the same map. If the shadow held
writes not yet swapped, or the reset stopped the background copy, the host
must reload the map after the reset.

.. table:: Core block registers (address = 0x1000 + offset)

   =======  ==============  =====  ======  ======  ====================================================
   Offset   Register        Bits   Reset   Access  Effect
   =======  ==============  =====  ======  ======  ====================================================
   0x000+n  PORT_VID[n]     11:0   0x001   rw      cfg_port_vid[n], the VLAN of untagged and
                                                   priority-tagged (VID 0) frames on port n (n = 0 to
                                                   7)
   0x008    PCP_CLASS       15:0   0x05AF  rw      cfg_pcp_class, class of PCP p in bits 2p+1:2p. The
                                                   reset value maps PCP 7 and 6 to class 0, 5 and 4 to
                                                   1, 3 and 2 to 2, 1 and 0 to 3.
   0x010    MAP_ADDR        11:0   0       rw      VLAN map entry for the next MAP_DATA access.
                                                   Advances by one, wrapping, after each accepted
                                                   MAP_DATA read or write.
   0x011    MAP_DATA        7:0    none    rw      A write goes to the shadow copy, a read returns the
                                                   shadow copy. Entry layout below.
   0x012    MAP_CTRL        0      0       w       SWAP, 1 requests a swap of active and shadow
   \        \               1      0       ro      BUSY, a swap is pending or the background copy runs
   \        \               2      0       ro      ACTIVE, index of the active copy
   \        \               3      0       w1c     REFUSED, a MAP_DATA write or a SWAP arrived while
                                                   BUSY and was discarded
   0x020    RESERVE         11:0   512     rw      cfg_reserve, cells a held destination cannot claim
   0x021    DT_ALPHA        3:0    8       rw      cfg_dt_alpha, per-destination limit free * alpha / 8
   0x022    BACKLOG_LIMIT   11:0   240     rw      cfg_backlog_limit, cells for destinations not held
   0x030    BUDGET          8:0    165     rw      cfg_budget, ticks from the descriptor time stamp to
                                                   the deadline
   0x031    CLOSE_MARGIN    8:0    24      rw      cfg_close_margin, ticks
   0x032    TIER2_SHARE     7:0    16      rw      cfg_tier2_share, one cell in this many goes to tier
                                                   2 while it has an eligible queue. 0 counts as 1.
   0x033    FILL_THRESHOLD  6:0    0       rw      cfg_fill_threshold, bytes. An open cell is lightly
                                                   filled while its fill, header included, is below
                                                   this value. 0 makes no cell light.
   0x034+k  HOLD[k]         8:0    0       rw      cfg_hold[k], ticks of age before an idle close may
                                                   take a lightly filled cell of class k (k = 0 to
                                                   3). 0 skips the age test.
   0x040    ECC_INJECT      1:0    0       rw      cfg_ecc_inject, 1 flips one data bit and 2 flips two
                                                   in the next word written to the cell buffer, then
                                                   the field clears itself
   0x041    BUFFER_STATUS   0      0       ro      PTR_FATAL, a pointer parity error was seen. Only a
                                                   core reset clears it.
   \        \               1      0       w1c     ECC_CORRECTED_SEEN
   \        \               2      0       w1c     ECC_UNCORRECTED_SEEN
   0x042    PORT_STATUS     7:0    0       ro      alive[n] in bit n
   \        \               15:8   0       ro      open[n] in bit 8+n
   0x043    XOFF_STATUS     31:0   all 1   ro      xoff_eff, bit d set while destination d is held
   0x044    SEQ_ENABLE      31:0   0       rw      cfg_seq_enable, bit d numbers the cells sent to
                                                   destination d (:doc:`formats`). A change from 0
                                                   to 1 restarts its numbering.
   0x050    COUNTER_CTRL    0      0       w       CLEAR, 1 zeroes every counter of the core block
   \        \               1      0       ro      CLEAR_BUSY, the clear sweep is running
   =======  ==============  =====  ======  ======  ====================================================

The bits of BUFFER_STATUS 1 and 2 and all of ECC_INJECT are cleared by the
core reset. The reset value of ``cfg_dt_alpha``, ``cfg_reserve``,
``cfg_backlog_limit``, ``cfg_budget``, ``cfg_close_margin`` and
``cfg_tier2_share`` is derived in :doc:`rates`.

FILL_THRESHOLD, HOLD[k] and SEQ_ENABLE are configuration registers like the
others, so a core reset keeps them. The sequence counters and restart flags
behind SEQ_ENABLE are core state and restart on every core reset
(:doc:`formats`). With all three at their reset value of zero, no cell is
lightly filled, every header has bits 22:0 zero, and the packer closes cells
exactly by the release 1.0 rules. The hold and threshold are chosen in
:doc:`bringup` and their effect is derived in :doc:`rates`.

.. table:: VLAN map entry (MAP_DATA)

   ====  ========  =============================================
   Bits  Field     Meaning
   ====  ========  =============================================
   7     valid     0 drops the frame, counted as unmapped
   6:5   reserved  Written as zero
   4:0   dest      Destination card
   ====  ========  =============================================

A good frame is looked up at the VID of its tag. An untagged frame, and a
frame whose tag carries VID 0 (a priority tag, which names no VLAN), is
looked up at PORT_VID of its port instead. The class is the PCP_CLASS entry
of the tag's PCP, or of PCP 0 for an untagged frame, and the context is
``dest * 4 + class``. For example, a frame tagged with VID 0 and PCP 5 on a
port whose PORT_VID is 105 takes entry 105 and the class of PCP 5, whatever
entry 0 holds.

The map has 4,096 entries, one per VLAN, in two copies. Lookups read the
active copy only. The host reads and writes the shadow copy only. A SWAP makes
the shadow copy active between two lookups, and the hardware then copies the
new active copy into the new shadow in the background (4,096 ``core_clk``
cycles, 45.5 us), so the shadow starts equal to the active copy and the next
change needs only the entries that differ. BUSY covers the swap and the copy.
Both copies are zero after configuration of the device, so all VLANs are
unmapped until the host loads the map. A typical update checks that BUSY is
zero, writes MAP_ADDR, writes MAP_DATA for each entry in turn, writes SWAP and
then polls BUSY or waits for MAP_DONE.

Counters
~~~~~~~~

Counters are 64 bits, read-only, and kept in block RAM behind a small event
accumulator per counter. They are zero after the board reset, keep their
values through a core reset, and are zeroed by CLEAR in COUNTER_CTRL. A
counter is read as a low word at the even address and a high word at the odd
address. Reading the low word captures the whole 64-bit value, returns its
lower half and keeps the upper half in the block's capture register. A read of
the high word of the same counter as the previous core-block read returns the
captured upper half. A high-word read after any other access returns the live
upper half, which can be inconsistent with a low word read earlier.

.. table:: Per-port counters, low word at 0x1100 + 0x20 * n + 2 * k

   ==  ==================  =======================================================
   k   Counter             Counted event
   ==  ==================  =======================================================
   0   GOOD_FRAMES         frame with a good FCS and length (``ev_good``)
   1   GOOD_BYTES          bytes of those frames, FCS included (``ev_good_bytes``)
   2   FCS_ERRORS          FCS error (``ev_fcs_err``)
   3   RUNTS               frame under 64 bytes (``ev_runt``)
   4   OVERSIZE            frame over 1,518 bytes untagged or 1,522 tagged
                           (``ev_oversize``)
   5   CODE_ERRORS         RX_ER or a carrier fault inside a frame
                           (``ev_code_err``)
   6   LOST_NO_SPACE       frames lost for lack of FIFO or descriptor space
                           (``ev_lost``, adds the ``lost`` field)
   7   UNMAPPED_DROPS      good frame whose VLAN entry is not valid
                           (``ev_unmapped``)
   8   ADMISSION_DROPS     good, mapped frame refused by admission
                           (``ev_adm_drop``)
   9   FLUSHED             frame discarded from the FIFO by a port reset
                           (``ev_flushed``)
   ==  ==================  =======================================================

.. table:: Global counters, low word at 0x1200 + 2 * k

   ==  ==================  =======================================================
   k   Counter             Counted event
   ==  ==================  =======================================================
   0   CLOSED_FULL         cell closed because it was full (``ev_close_full``)
   1   CLOSED_DEADLINE     cell closed by the deadline scanner
                           (``ev_close_deadline``)
   2   CLOSED_IDLE         cell closed into an idle link slot (``ev_close_idle``)
   3   DRAIN_STALLS        cycle in which a beat waited for a slot
                           (``ev_drain_stall``)
   4   ENQUEUED            cell written into the cell buffer (``ev_enqueue``)
   5   DEQUEUED            cell read out to the transmit link (``ev_dequeue``)
   6   ECC_CORRECTED       word with a corrected single-bit error
                           (``ev_ecc_corrected``)
   7   ECC_UNCORRECTED     word with an uncorrectable error
                           (``ev_ecc_uncorrected``)
   8   PTR_PARITY          pointer parity error (``ev_ptr_parity``)
   ==  ==================  =======================================================

A good frame counts in GOOD_FRAMES whether it is then delivered or dropped
by the classifier. The frames delivered from port n are therefore
GOOD_FRAMES less UNMAPPED_DROPS and ADMISSION_DROPS. A frame flushed from the
port FIFO by a port reset counts in FLUSHED and never in GOOD_FRAMES. Frames still in a port FIFO when the core domain is reset
are discarded without being counted, because the port's core side is in reset
too.

Transmit block
~~~~~~~~~~~~~~

The transmit block lives in ``tx_clk`` inside ``hs_tx_link``. The
flow-control receiver delivers its status and counters to it in ``tx_clk``
time, so they stay readable while ``fc_clk`` is stopped. The whole block,
counters included, is reset by the tx domain reset, and that reset is the only
way to clear its counters.

.. table:: Transmit block registers (address = 0x2000 + offset)

   ======  ===================  =====  =====  ======  ==============================================
   Offset  Register             Bits   Reset  Access  Effect
   ======  ===================  =====  =====  ======  ==============================================
   0x000   LINK_CTRL            0      0      rw      ``force_train``, holds the link in TRAIN
   0x001   LINK_STATUS          0      0      ro      state is RUN
   \       \                    1      0      ro      ``link_up_tx``
   \       \                    2      0      ro      ``fc_clk`` good (the monitor)
   \       \                    3      0      ro      word lock
   \       \                    4      0      ro      far-end lock (``far_lock`` of the last good word)
   0x010   CELL_SLOTS           63:0   0      ro      slots that carried a cell
   0x012   IDLE_SLOTS           63:0   0      ro      idle slots sent in RUN
   0x014   TRAINING_SLOTS       63:0   0      ro      training slots
   0x016   LINK_DOWN_EVENTS     63:0   0      ro      changes from RUN to TRAIN
   0x018   BAD_CRC_CELLS        63:0   0      ro      cells sent with an inverted CRC
   0x01A   FC_GOOD_WORDS        63:0   0      ro      good flow-control words
   0x01C   FC_BAD_WORDS         63:0   0      ro      bad flow-control words at the locked phase
   0x01E   WORD_LOCK_LOSSES     63:0   0      ro      losses of word lock
   0x020   FC_CLOCK_LOSSES      63:0   0      ro      losses of ``fc_clk`` by the monitor
   ======  ===================  =====  =====  ======  ==============================================

Each counter occupies its offset (low word) and the next (high word). Reading
the low word of a counter captures its high word in the same cycle, and a read
of any high word in the block returns the latest capture (zero after a tx
reset). Unlike the core block, the transmit block has no live high-word
read.

Release 1.2 registers
---------------------

Release 1.2 adds the registers below for bring-up and field support. Each one
sits at an address, or in bits, that the release 1.1 RTL does not decode and
reads as
zero: the host block at ``0x0008`` to ``0x000A`` and ``0x0010`` to
``0x0017``, the core block at ``0x060`` to ``0x064``, ``0x212`` and ``0x300``
to ``0x37F``, and the transmit block in LINK_CTRL bits 2:1, at ``0x002``,
``0x003`` and from ``0x022`` on. ``0x0007`` stays free, because the release 1.1 register test
reads it as zero. With every new field at its reset value the image behaves
exactly as release 1.1.

Identification and capture adjust (host block)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slave serves these registers itself, in ``host_clk``. VERSION, BUILD_ID
and FEATURES are constants of the image. TAP[n] is reset only by the board
reset, which holds the delay controller's reset (:doc:`clocks`), and not by
bit 31 of SOFT_RESET.

.. table:: Host block registers of release 1.2

   ========  ==========  =====  ==========  ======  ==================================================
   Address   Register    Bits   Reset       Access  Effect
   ========  ==========  =====  ==========  ======  ==================================================
   0x0008    VERSION     7:0    0           ro      patch number
   \         \           15:8   2           ro      minor release number
   \         \           23:16  1           ro      major release number
   0x0009    BUILD_ID    31:0   per build   ro      the first 32 bits of the SHA-256 hash of the
                                                    files that built the image (below)
   0x000A    FEATURES    0      per image   ro      sequence numbering (SEQ_ENABLE)
   \         \           1      per image   ro      programmable hold (FILL_THRESHOLD, HOLD[k])
   \         \           2      per image   ro      capture adjust (TAP[n])
   \         \           3      per image   ro      lane test and lane check (LINK_CTRL bits 2:1)
   \         \           4      per image   ro      latency and occupancy monitor
   0x0010+n  TAP[n]      6:0    committed   rw      TARGET, tap that the delay cells of port n are
                                                    stepped to (n = 0 to 7)
   \         \           14:8   committed   ro      PRESENT, tap of the delay cells now
   \         \           15     0           ro      BUSY, PRESENT differs from TARGET or a step or
                                                    reload is under way
   ========  ==========  =====  ==========  ======  ==================================================

VERSION therefore reads ``0x00010201``. A FEATURES bit reads 1 only when the
image has that capability, and bits 31:5 read zero, so release 1.2 reads
``0x0000001F``. Writes to all three are ignored. A
release 1.0 or 1.1 image reads zero at all three, which is how a host tells
them apart (:doc:`bringup`). The committed tap of TAP[n] is the port's entry of
``RGMII_DELAY_TAPS``: 50 for ports 0 to 2, 78 for port 3 and 3, 39, 44 and 36
for ports 4 to 7, so TAP[4] reads ``0x00000303`` after configuration.

The release number has one committed source, ``flow/release.txt``, which
holds ``1.2.1`` and which the flow, the documents and the testbench all read.
``flow/build_id.py`` writes the package ``hs_build_pkg`` with VERSION and
BUILD_ID to ``build/gen/hs_build_pkg.sv``, and the package is not committed,
because BUILD_ID changes with every source. Synthesis, lint, the testbench,
the gate-level run and the unit bench of ``hs_host`` all generate it before
they compile, so each of them sees the same two values. The generator stops
with an error when one of its inputs is missing, when ``flow/release.txt``
does not hold three numbers up to 255, or when the Makefile's RTL list
differs from the one it hashes. BUILD_ID is taken from these files, in this
order, read as bytes and joined without separators:

#. the RTL files in the order in which the flow passes them to synthesis
   (``RTL`` in the Makefile: the packages first, then the other files of
   ``rtl/*/`` sorted by path), without the generated package,
#. ``flow/synth.tcl``,
#. ``constraints/holt_seg.lpf``,
#. ``flow/floorplan.py`` and ``flow/pnr.sh``,
#. ``flow/release.txt``.

The hash is SHA-256, and BUILD_ID is the first four bytes of the digest as a
big-endian word, which are the first eight hex digits that ``sha256sum``
prints for the same bytes. For example, if ``sha256sum`` prints
``3f9a61c2...`` for them, BUILD_ID reads ``0x3F9A61C2``. From a checkout,
``cat $(python3 flow/build_id.py --list) | sha256sum`` prints that digest. A
run record gives the BUILD_ID of its commit, so a card can be matched with
the run that built its image. The seed is not among the inputs, because ``make
bitstream`` packs the committed seed only. The synthesis key covers every
file above and the generator as well, because a key over the RTL alone would
reuse, after a change of the constraints, a netlist that carries the old
BUILD_ID.

A write to TAP[n] sets TARGET from bits 6:0 and ignores the others, and the
controller steps the five delay cells of port n one tap at a time until
PRESENT equals it. Bits 7 and 31:16 read zero. A write while BUSY is set
replaces the target, and the controller goes on from where it is. PRESENT
always equals the setting of the cells, because the controller counts only
steps that the cells take. The steps and their timing are in :doc:`clocks`.

Latency monitor and cell counts (core block)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The monitor's results live in the core block of ``hs_host``, served through
the core register port in ``core_clk`` beside the counters, and are reset the
same way, by the board reset or a loss of PLL B and by CLEAR in
COUNTER_CTRL, but not by a core soft reset. The rule for the cells that the
monitor judges, the meaning of the residual and its conversion to a
pin-to-pin latency are in :doc:`rates`.

.. table:: Core block registers of release 1.2 (address = 0x1000 + offset)

   =======  ================  =====  ======  ======  ================================================
   Offset   Register          Bits   Reset   Access  Effect
   =======  ================  =====  ======  ======  ================================================
   0x060+k  MIN_RESIDUAL[k]   15:0   0x7FFF  ro      smallest residual of the judged cells of class
                                                     k since the last clear, signed ticks, with the
                                                     sign in bit 15 and bits 31:16 zero (k = 0 to 3).
                                                     0x7FFF means no cell was judged.
   0x064    OCCUPANCY_MAX     11:0   0       ro      most cells held in the buffer at once since the
                                                     last clear (0 to 2,048)
   =======  ================  =====  ======  ======  ================================================

CLEAR sets every MIN_RESIDUAL[k] to ``0x7FFF`` and OCCUPANCY_MAX to the
number of cells in the buffer at that moment, and zeroes the counters below
with the others.

.. table:: Global counter of release 1.2, low word at 0x1200 + 2 * k

   ==  ==================  =======================================================
   k   Counter             Counted event
   ==  ==================  =======================================================
   9   LATE_CELLS          judged cell taken with a residual below 6 ticks
                           (``take_late``)
   ==  ==================  =======================================================

.. table:: Per-destination counters, low word at 0x1300 + 4 * d + 2 * k

   ==  ==================  =======================================================
   k   Counter             Counted event
   ==  ==================  =======================================================
   0   CELLS_SENT          cell of destination d taken for sending
                           (``take_valid``), numbered or not
   1   FLUSHED             cell of destination d dropped by a tx reset after its
                           take (``flush_valid``)
   ==  ==================  =======================================================

CELLS_SENT[d] less FLUSHED[d] is the number of cells to destination d that
went on the wire, so it can be set against the gaps that destination card d
reports in our sequence numbers. A tx reset drops the taken cells that the
transmit FIFO holds and has not started, and the cell that its core side was
writing, at most four in all. They reach FLUSHED once the FIFO's reset
handshake has ended, which is after the tx reset is released. A core reset
drops the transmit FIFO's cells and the taken cells still in the buffer's read
side without counting them (:doc:`clocks`), so after a core reset the
difference can be up to seven cells above what went out. The counters read
like the others, as 64-bit values with the low word at the even address and
the capture rule of the core block. Both count the same takes, so the sum
of CELLS_SENT over all destinations equals DEQUEUED whenever no cell is
taken while a CLEAR sweeps the counter memory. A CLEAR under traffic can
leave them a few cells apart (7 in ``cell_counts_clear``), because the sweep
reaches the two counters in different cycles.

Lane test (transmit block)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The lane modes and counters live in ``hs_tx_link`` in ``tx_clk``, served
through the transmit register port with the rest of the transmit block, so the tx domain reset clears them and is the only clear of the
counters. :doc:`link` describes both modes and the far end's side.

.. table:: Transmit block registers of release 1.2 (address = 0x2000 + offset)

   ======  ===================  =====  =====  ======  ==============================================
   Offset  Register             Bits   Reset  Access  Effect
   ======  ===================  =====  =====  ======  ==============================================
   0x000   LINK_CTRL            1      0      rw      LANE_TEST, the transmit lanes send PRBS-31
                                                      and ``link_up_tx`` is held low
   \       \                    2      0      rw      LANE_CHECK, the flow-control lanes are
                                                      checked against PRBS-31
   0x002   LANE_INJECT          4:0    0      rw      LANE, 0 to 15 for a data lane and 16 for the
                                                      frame lane. Other values inject nothing.
   \       \                    8      0      w       INJECT, 1 inverts one bit sent on LANE while
                                                      in lane test, and is ignored otherwise.
                                                      Reads 0.
   0x003   LANE_STATUS          1:0    0      ro      LOCK, bit l set while the checker of
                                                      flow-control lane l is locked
   \       \                    9:8    0      w1c     LOCK_LOST, bit 8+l set when that checker lost
                                                      its lock
   0x022   LANE_BITS[0]         63:0   0      ro      bits checked on flow-control lane 0 while
                                                      locked
   0x024   LANE_ERRORS[0]       63:0   0      ro      bits found in error on lane 0 while locked
   0x026   LANE_BITS[1]         63:0   0      ro      as LANE_BITS[0], lane 1
   0x028   LANE_ERRORS[1]       63:0   0      ro      as LANE_ERRORS[0], lane 1
   ======  ===================  =====  =====  ======  ==============================================

The new counters take the low and high words and the capture rule of the
other transmit counters. A window report reaches LANE_BITS two ``tx_clk``
cycles after it arrives from ``hs_fc_rx`` and LANE_ERRORS three cycles after
it, and both halves of a counter always belong to the same window. LANE_CHECK and LANE_TEST can be set together, one
for each direction of the link. While LANE_TEST is set, force train has no
effect, and if it is still set when LANE_TEST clears the link stays in
training.

Resets seen from the host
-------------------------

Writing 1 to a SOFT_RESET bit asserts that domain's reset at once. Writing 0
releases it through the domain's reset synchroniser, so RESET_STATUS follows a
few cycles of the slower of the two clocks later. :doc:`clocks` gives what
each domain's reset flushes and counts, and when its ports reopen. From the
register side the rules are these:

* An access to the core or transmit block while that domain's SOFT_RESET bit
  or RESET_STATUS bit is set is not sent. It ends at once with IN_RESET, has
  no effect, and a read returns zero.
* The far side of the bridge takes only a request that it has seen low since
  its reset ended, so a request that was pending across a far reset is never
  carried out late.
* A request that rises in the first cycle after the domain's reset is
  released, or later, is served normally. Configuration registers then read
  what was written before the reset, status fields read their reset values,
  and counters read their kept values.
* A far clock that has stopped gives TIMEOUT after 40 ``host_clk`` cycles. A
  write that times out may or may not have taken effect, so the host must
  rewrite it once the domain is back. Until the far side has dropped its
  acknowledge, further accesses to that block end at once with REFUSED.
* A host-domain reset (bit 31 of SOFT_RESET, or the board reset) returns every
  host-block register to its reset value. This releases all soft resets that
  were held, and an access that was in flight on the bridge completes in its
  far domain without being reported.
* A receive-port soft reset closes the port within a few ``core_clk`` cycles
  of the SOFT_RESET write. ``open[n]`` in PORT_STATUS then reads 0, and the
  port hands no further frame to the classifier. The good frames it handed on
  before, at most three, are delivered or dropped as usual. Every frame still
  in the port FIFO is discarded and counts once in FLUSHED of port n.
  RESET_STATUS bit 3+n follows the port's reset from the board (``rx_rst``)
  and does not show a soft reset, so the host watches ``open[n]`` to see the
  port's soft reset carried out and ended.

Where requests meet
-------------------

The outcome, or the fact that the order is free, wherever two requests can
meet on one address or resource:

.. table:: Meeting requests

   ==================================  ==========================================================
   Requests                            Outcome
   ==================================  ==========================================================
   MAP_DATA write and a lookup         Never meet. Writes go to the shadow copy and lookups read
                                       the active copy.
   MAP_DATA write while BUSY           Discarded. The entry is unchanged, MAP_ADDR does not
                                       advance and REFUSED is set.
   MAP_DATA write, then SWAP           The write was acknowledged before the SWAP was sent, so
                                       it is in the copy that becomes active.
   SWAP and a lookup                   The swap takes effect between two lookups. Each frame
                                       is looked up wholly in the old or wholly in the new copy.
   SWAP while BUSY                     Ignored, REFUSED set.
   MAP_DATA read while BUSY            Returns the shadow entry as it stands, old or copied.
   Core reset during the copy          The copy stops and copy 0 becomes active, which can be
                                       the partly copied one. The host must reload the map and
                                       swap.
   Core reset with shadow writes not   Copy 0 becomes active. If it was the shadow, its writes
   yet swapped                         take effect at once.
   PORT_VID or PCP_CLASS write and a   The lookup uses the old or the new value (order free).
   lookup in the same cycle            Lookups after the acknowledge use the new value.
   Admission or budget write and       Frames admitted after the acknowledge use the new value.
   traffic                             Frames already admitted keep their reservation and
                                       deadline.
   Counter event and a low-word read   Order free within the cycle. The event is in this read or
   of it                               the next, never lost and never counted twice.
   Counter event and CLEAR             An event on a counter the sweep has not reached yet is
                                       cleared with it. An event after the sweep has passed the
                                       counter is counted. Reads during CLEAR_BUSY return either
                                       value.
   High-word read of another counter   Core block: the live upper half. Transmit block: the
                                       latest capture.
   ECC_INJECT write while one is       The new value replaces the pending one, and 0 cancels it.
   pending
   Register access and the domain's    Not sent, result IN_RESET, no effect (above).
   reset
   Close and a beat of one context     A close goes down the same pipeline as a beat, so they
                                       are taken in pipeline order. A close that meets a frame
                                       in progress or no open cell does nothing (:doc:`packer`).
   Idle close and deadline close of    Serialised in the same pipeline. The second finds no open
   one context                         cell and does nothing (:doc:`packer`).
   Idle close and a frame of its       The idle close carries the deadline that its sweep
   context                             judged and closes the cell only while the open cell still
                                       has that deadline. If the frame filled the judged cell
                                       and opened a new one, the idle close does nothing.
   HOLD[k], FILL_THRESHOLD or BUDGET   Each sweep step uses the values in force in its own
   write and a sweep                   cycle, so the first step that reads a context after the
                                       write judges it by the new values, and one sweep can
                                       judge some contexts by the old and others by the new.
                                       An idle close already raised is not judged again.
   BUDGET write and cells already      The age of an open cell is ``cfg_budget`` less the slack
   open                                to its stored deadline, so a write moves the hold of
                                       those cells by the size of the change. Lowering it from
                                       165 to 120 makes them count 45 ticks younger, so an idle
                                       close takes a lightly filled one 45 ticks later. Raising
                                       it makes them older by the same amount. With HOLD[k] = 0
                                       there is no age test and nothing moves.
   FILL_THRESHOLD write and an open    The scanner keeps the fill, not a light bit, so a cell
   cell                                already open is judged by the new threshold at its next
                                       sweep step.
   HOLD or FILL_THRESHOLD write and a  Never meet. Deadline closes read neither register.
   deadline close
   SEQ_ENABLE write and a take of a    A take uses bit d as it stands in the cycle of the take.
   cell for destination d              While the bit is clear the counter is held at 0 and the
                                       flag at 1, so the first take after a change from 0 to 1
                                       carries number 0 with the flag set.
   SEQ_ENABLE bit d cleared and set    The bit is cleared and set by two WRITEs, at least 3.5 us
   again                               apart. The counter is held at 0 while the bit is clear,
                                       whether or not a cell of d is taken meanwhile, so the
                                       set restarts d.
   Core reset and a set SEQ_ENABLE     The bit is kept. The counter and flag restart, so the
   bit                                 first cell to d after the reset carries 0 with the flag.
   Take in the first cycle after a     Cannot happen, because the buffer rebuilds its free list
   core reset                          (22.8 us) before it stores a cell. The first take finds
                                       every counter at 0 and every flag set.
   Two takes of one destination in     The second take sees the count written by the first
   successive read slots               (bypass), so no number repeats or is skipped. Takes can
                                       come every 4 core cycles.
   Tx or fc reset, relink and the      Never meet. The counters run on, and cells lost on the
   counters                            wire show as a gap.
   Port reset and a frame being read   The reset waits until the frame has been read
                                       (:doc:`ingress`).
   W1c of an INT_STATUS bit and a new  The bit stays set.
   event
   TAP[n] write and a reset of port n  Never meet. The delay controller runs in ``host_clk``, and
                                       no port reset reaches it or the delay cells, so steps go
                                       on during the reset and the port reopens with the cells
                                       at whatever tap the controller has reached.
   TAP[n] write while BUSY             The new TARGET replaces the old one. A step under way is
                                       finished and counted, and the controller then steps
                                       towards the new target.
   TAP[n] write and a host reset       The host reset leaves TARGET, PRESENT and the controller
                                       as they are, and steps go on through it. A write whose
                                       frame ended before the reset has taken effect.
   LANE_TEST set and a relink          ``link_up_tx`` is held low however far the relink has
                                       got, so the link never enters RUN. Word lock and the
                                       clock monitor carry on underneath and count as usual.
   LANE_TEST cleared and a relink      Clearing it resets the fc domain, so a relink under way
                                       starts again from a fresh hunt and no lock or XOFF state
                                       from the pattern time is used.
   LANE_STATUS write and a lock loss   A LOCK_LOST bit that a loss sets in the cycle of the
                                       write that clears it stays set.
   LANE_CHECK and word lock            Never meet. Word lock runs unchanged on the same bits,
                                       and the checkers only read them.
   LANE_INJECT write and the pattern   The inverted bit is the first bit of LANE in the second
                                       ``tx_clk`` cycle after the write. Outside lane test the
                                       write injects nothing. Each error needs its own write.
   CLEAR and a take                    The monitor's registers clear in one ``core_clk`` cycle.
                                       A take in that cycle is judged after the clear, so its
                                       residual can be the first of the new minimum. LATE_CELLS,
                                       CELLS_SENT and FLUSHED follow the counter rule above.
   BUDGET write and the monitor        Cells admitted before the acknowledge keep their
                                       deadlines and are judged against them, but the host
                                       converts a residual with the budget in force, so its
                                       figure for those cells is off by the size of the change.
                                       A CLEAR at least 20 us after the write leaves out every
                                       such cell that is not late under both values
                                       (:doc:`rates`).
   Tx reset and CELLS_SENT             Each take counts once in CELLS_SENT. A taken cell that
                                       the reset drops also counts once in FLUSHED. A cell still
                                       in the buffer's read side goes out after the handshake
                                       and is not flushed.
   Core reset and the monitor          The results are kept, like the counters. The cell tags
                                       and hold epochs go with the cells that the reset drops.
   ==================================  ==========================================================
