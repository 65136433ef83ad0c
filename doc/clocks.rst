Clocks and resets
=================

holt-seg has thirteen clock domains. Two PLLs make the core, transmit and
host clocks from the 25 MHz board reference, and the eight receive clocks and
the flow-control clock come in from outside. All pairs of domains are treated
as asynchronous, even those that share PLL A, so each crossing has a
synchroniser and a routed-delay bound that a script checks against the nextpnr
report.

Clock domains
-------------

.. table:: Clock domains

   ============  ==========  =============================================  ==========
   Domain        Frequency   Source                                         Period
   ============  ==========  =============================================  ==========
   core_clk      90 MHz      PLL B (``core_pll``) CLKOP                     11.11 ns
   tx_eclk       300 MHz     PLL A (``tx_pll``) CLKOP through ECLKBRIDGECS  3.33 ns
                             and ECLKSYNCB
   tx_clk        150 MHz     CLKDIVF /2 of ``tx_eclk``                      6.67 ns
   host_clk      50 MHz      PLL A CLKOS                                    20.0 ns
   fc_clk        150 MHz     forwarded by the far end on ``fc_rx_clk``,     6.67 ns
                             +/-100 ppm
   rx_clk[0..7]  125 MHz     RXC of each PHY, +/-100 ppm                    8.0 ns
   ============  ==========  =============================================  ==========

.. table:: PLL settings

   ===  ========  =========  ======  =======  =================  ===============
   PLL  CLKI_DIV  CLKFB_DIV  PFD     VCO      Output dividers    Outputs
   ===  ========  =========  ======  =======  =================  ===============
   A    1         12         25 MHz  600 MHz  CLKOP 2, CLKOS 12  300 MHz, 50 MHz
   B    5         18         5 MHz   720 MHz  CLKOP 8            90 MHz
   ===  ========  =========  ======  =======  =================  ===============

Both PLLs feed back from CLKOP. No VCO in the 400 to 800 MHz range divides
down to 90, 150 and 300 MHz together, which is why the core clock has its own
PLL.

The 18 transmit lanes span banks 2 and 3, so PLL A's CLKOP goes through
ECLKBRIDGECS to the ECLKSYNCB that drives the edge clock of both banks, and a
single CLKDIVF divides it by two. ``tx_clk`` is the CLKDIVF output itself. It
clocks the SCLK input of all ODDRX2F cells and all of ``hs_tx_link``, so the
gearing port receives the divided clock at its boundary and there is no
crossing between the transmit logic and the gearing. The CLKDIVF is held in
reset until PLL A is locked.

The fabric link forwards a 300 MHz clock on lane 17 (pattern ``0101``
through an ODDRX2F), so the far end needs no relation to our reference.
``fc_clk`` enters on a PCLK pin pair in bank 2.

Clock crossings
---------------

The routed delay of each path between two domains must stay under the bound
in the table, which is one period of the faster of the two clocks (rounded
down to 6.6 ns for 150 MHz). That keeps a Gray bus within one code step and a
handshake-held bus stable for at least one cycle before it is used. nextpnr
does not honour false paths, so these paths appear in its report as ordinary
cross-domain paths. ``flow/cdc_check.py`` reads them from the routed report of
every seed that met timing, compares each clock pair with ``flow/cdc_bounds.txt`` and fails on any path
over its bound and on any clock pair that the table does not list. PLL lock inputs are
asynchronous levels and are synchronised like row 20.

.. table:: Clock crossings

   ===  ========================  ==================================  ========================  ================
   #    Crossing                  Method                              Synchroniser              Bound
   ===  ========================  ==================================  ========================  ================
   1    rx_clk[n] to core_clk,    LUT RAM written on rx_clk, read     none, read two or more    8.0 ns
        MAC events                after the pointer has crossed       core cycles after the
                                                                      write
   2    rx_clk[n] to core_clk,    Gray write pointer of the event     two flops in core_clk     8.0 ns
        event FIFO pointer        FIFO
   3    rx_clk[n] to core_clk,    pin reset asserts the read-side     reset synchroniser in     8.0 ns
        pin reset                 reset of the event FIFO             core_clk
   4    core_clk to rx_clk[n],    hold level asserts the reset of     reset synchroniser in     8.0 ns
        port reset                the MAC and the event FIFO          rx_clk
   5    rx_clk[n] to core_clk,    divided RXC toggle, loss after 255  two flops in core_clk     8.0 ns
        activity                  core cycles
   6    rx_clk[n] to core_clk,    out-of-reset flag as a level,       two flops in core_clk     8.0 ns
        port reset state          read by the port reset sequence
   7    core_clk to tx_clk,       LUT RAM, whole cells as 3-bit Gray  two flops in tx_clk       6.6 ns
        cells                     counts, CRC stored with the cell
   8    tx_clk to core_clk,       Gray read count                     two flops in core_clk     6.6 ns
        cells
   9    core_clk and tx_clk,      request and acknowledge levels      two flops each way        6.6 ns
        FIFO reset
   10   fc_clk to tx_clk, clock   Gray cycle counter sampled in       two flops in tx_clk       6.6 ns
        monitor                   32-cycle windows
   11   fc_clk to tx_clk, status  word lock and far lock as levels,   two flops in tx_clk       6.6 ns
                                  one toggle per kind of word event
   12   tx_clk to fc_clk, clock   the monitor asserts the fc reset    fc reset synchroniser     6.6 ns
        loss
   13   fc_clk to core_clk, XOFF  33-bit snapshot held under a        two flops on the toggle,  6.6 ns
        and link_up               toggle, acknowledged by a toggle    word taken after it
                                  back
   14   core_clk to fc_clk,       toggle                              two flops in fc_clk       6.6 ns
        snapshot acknowledge
   15   host_clk to core_clk,     request level and a 45-bit bus      two flops on the request  11.1 ns
        register access           held until the answer
   16   core_clk to host_clk,     answer level and 32-bit read data   two flops on the answer   11.1 ns
        register answer           held until the request drops
   17   host_clk and tx_clk,      as 15 and 16                        as 15 and 16              6.6 ns
        register access
   18   host_clk to core, tx and  SOFT_RESET bits assert the domain   the domain reset          11.1 ns, 6.6 ns,
        fc, soft resets           reset                               synchroniser              6.6 ns
   19   host_clk to core_clk,     SOFT_RESET bits 3 to 10 as levels,  two flops in core_clk     11.1 ns
        port resets               done by the port (rows 4 and 6)
   20   core and tx to host_clk,  RESET_STATUS, interrupt levels      two flops in host_clk     11.1 ns, 6.6 ns
        status                    (ptr_fatal, map_busy, alive,
                                  link_up_tx) and the ECC toggle
   21   tx_clk to core_clk, link  ``link_up_tx`` as a level, part of  two flops in core_clk     6.6 ns
        state                     ``link_up``
   22   host_clk to rx_clk[n],    LOADN, MOVE and DIRECTION from      none, the delay cells     8.0 ns
        delay controls            flops, held for cycles around each  act on the pins alone
                                  step
   ===  ========================  ==================================  ========================  ================

``tx_eclk`` and ``tx_clk`` meet only inside the ODDRX2F cells, whose gearing
is phase-aligned by the CLKDIVF, so they are not a crossing. The LUT RAM read
paths of rows 1 and 7 are asynchronous reads of a cell written by the other
clock. The bound makes the data settle well before the two cycles the pointer
needs to cross. No block RAM is clocked by a receive clock, because
nextpnr-ecp5 drives block RAM clock pins only from global networks 0 to 7, so
``core_clk`` is the one clock on the receive ports' EBRs.

Levels cross through ``hs_sync``, a chain of two flops in the receiving clock
(three for the lane report toggle of row 11). The host block, the QSPI pins, the
register bridges and the port reset requests of row 19 use its asynchronous
reset, and the link crossings use none. The event FIFO pointer of each receive
port uses its asynchronous reset too, taken from the FIFO's read-side reset.

Reset structure
---------------

Every domain has one reset synchroniser (``hs_reset_sync``, written out in
``hs_main`` for the core domain as described below). ``host_clk`` has a
second one for the delay controller, and ``tx_clk`` a second one for the
reset that the transmit link applies at once (``tx_hard_rst``). Each asserts
asynchronously and releases on the third edge of its clock. Control
flops take the synchronised reset asynchronously and data flops take none.

The synchroniser's flops start set. A flop with an asynchronous set is
loaded with one by the configuration anyway, so Yosys maps the start value at
no cost and the RTL starts in the state the device starts in. The tx domain
needs it in simulation. In the device the set input holds the chain as a
level, but the RTL acts only on a rising edge of the reset or on a clock
edge. At power-up the reset is already high, so it has no rising edge, and
``tx_clk`` only starts when PLL A locks, which is also when the reset input
falls. Without the start value ``tx_rst`` and ``tx_hard_rst`` would go from
unknown to low without ever being high. ``hs_tx_link`` would then skip its
power-up reset, and its slot counter, slot type and lanes would stay unknown
in the four-state run, so the link would never train.

The output is driven by an ``always_comb``, which runs once at time zero
after every flop process has started, so the start value reaches the flops of
the domain as a rising edge. A receive port whose PHY clock is absent from
power-up depends on this. Its rx side never sees a clock edge, and without
the edge its MAC and its event FIFO write pointer would stay unknown in a
four-state run. The ``rx_up`` flag that the core side samples does not rely
on the edge. Under Verilator's random initial values the synchroniser output
can start high and give no edge at all, so the flag has a start value of
zero, the value the configuration loads.

Core release stages
~~~~~~~~~~~~~~~~~~~

``core_rst`` would otherwise go to the asynchronous reset of about 4,000
flops spread over most of the die. Instead every core unit takes its reset
from a release stage of its own (``hs_reset_stage``), a flop that is set
asynchronously by the second flop of the core synchroniser and cleared on the
next ``core_clk`` edge. A stage therefore falls on the same edge as the
synchroniser's third flop, ``core_rst``, and every unit enters and leaves
reset on the same edges as ``core_rst``. Each release net then covers one
unit instead of the die. The placer puts a stage flop somewhere inside the
box of its loads rather than at their centre, because the wire length of the
net does not change inside that box, but even so no release route is longer
than 5.3 ns (table below). The core synchroniser is written out in
``hs_main`` because the stages need its second flop, and ``core_rst`` itself
resets only the time base and the port reset requests (35 flops).

No stage flop drives more than 1,500 flops. That is about 190 logic tiles at
four slices a tile and two flops a slice, a patch of some 14 by 14 tiles,
which is the size of the larger units. The buffer's reset flops exceed it,
so the scheduler inside the buffer has a second stage of its own, fed by the
buffer's stage (:doc:`buffer`). The scheduler leaves reset one edge after the
rest of the core, while every queue is still empty.

.. table:: Core release stages (loads counted in the synthesized netlist)

   ============================  ===============================================  =====
   Stage                         Flops it resets                                  Loads
   ============================  ===============================================  =====
   ``buffer_reset``              ``hs_buffer`` without its scheduler              1,376
   ``packer_reset``              ``hs_packer``                                    755
   ``classifier_reset``          ``hs_classifier``                                655
   ``buffer.sched.sched_reset``  the scheduler, released one edge later           585
   ``rx_core_reset``, 8 copies   core side of a receive port and its              67
                                 descriptor slice                                 each
   ``link_core_reset``           core side of ``hs_tx_link`` and ``hs_fc_rx``     50
   ``host_core_reset``           core side of ``hs_host``                         29
   ============================  ===============================================  =====

All stage flops have the same inputs, so their ``always_ff`` carries a
``keep`` attribute. Without it Yosys merges them into a single flop. The
synthesized netlist keeps all 14, each with its attribute. ``core_cfg_rst``
has no stage. It resets only the configuration registers and counters of the
core block (1,190 flops) and falls on the same edge as the stages.

nextpnr-ecp5 times a release like any other register path. Its timing model
gives the LSR pin of a flop a setup time of 0.29 ns to the clock, whether the
flop resets asynchronously or not. A small placed design in which one stage
flop resets a 512-flop shift register reports the release as its critical
path, ending at an LSR pin. The release paths of the core are therefore
checked against ``core_clk`` on every seed, and none of them is among the
worst paths. The table gives their worst route from ``report.json``
(``detailed_net_timings``) of the four release seeds, with the slack at
90 MHz after 0.40 ns clock to output and the setup time.

.. table:: Release paths of the core after routing

   ====  ========================  ========================  ========================  ========================
   Seed  synchroniser to stages    stages to unit flops      ``core_rst``              ``core_cfg_rst``
   ====  ========================  ========================  ========================  ========================
   1     2.69 ns, slack 7.74 ns    5.23 ns, slack 5.20 ns    2.79 ns, slack 7.64 ns    2.68 ns, slack 7.75 ns
   2     3.34 ns, slack 7.09 ns    4.41 ns, slack 6.02 ns    3.78 ns, slack 6.65 ns    4.09 ns, slack 6.34 ns
   3     2.85 ns, slack 7.58 ns    4.97 ns, slack 5.46 ns    3.59 ns, slack 6.84 ns    3.18 ns, slack 7.25 ns
   4     2.92 ns, slack 7.51 ns    4.64 ns, slack 5.79 ns    3.03 ns, slack 7.40 ns    2.52 ns, slack 7.91 ns
   ====  ========================  ========================  ========================  ========================

The assertion of a reset is asynchronous and needs no timing check. The
synchroniser inputs (board reset, PLL lock, ``SOFT_RESET``) reach the LSR
pins of the synchroniser flops through LUTs. nextpnr reports them as
unconstrained or cross-domain paths, and row 18 of the crossing table bounds
the ``SOFT_RESET`` ones.

Each receive port has three more of these synchronisers: one in ``rx_clk``
time for its MAC and the write side of its event FIFO, and two in ``core_clk``
time, for the read side of the event FIFO and for the write pointers of its
frame FIFO. Its core side holds all three in reset during a port reset
(:doc:`ingress`). The rx side of a port leaves reset on the third ``rx_clk``
edge after both the pin reset and the core side's hold have ended, and
``open`` rises one ``rx_clk`` edge and three ``core_clk`` edges after that.
After a board reset the hold ends last, on the eighth core edge after
``core_rst`` falls, so a port with a running PHY clock opens 11 ``core_clk``
and 4 ``rx_clk`` edges after ``core_rst`` falls (about 154 ns).

.. table:: Reset sources

   ==============  =========================================================
   Reset           Asserted by
   ==============  =========================================================
   host_rst        board reset, PLL A not locked, SOFT_RESET bit 31
   core_rst        board reset, PLL B not locked, SOFT_RESET bit 0
   core_cfg_rst    board reset, PLL B not locked
   tx_rst          board reset, PLL A not locked, SOFT_RESET bit 1. The
                   transmit link takes it at a slot boundary.
   tx_hard_rst     board reset, PLL A not locked, for the transmit link,
                   which applies it at once
   fc_rst          board reset, SOFT_RESET bit 2, ``fc_clk`` lost, tx_rst
   rx_rst[n]       board reset, SOFT_RESET bit 3+n carried out by the port's
                   core side between frames
   tap_rst         board reset alone, in ``host_clk`` for the delay
                   controller (TAP[n] and the delay cells)
   ==============  =========================================================

``core_cfg_rst`` resets only the configuration registers and the counters of
the core block, so that a core reset alone keeps the configuration. A reset of
the transmit domain restarts the clock monitor, which then counts ``fc_clk``
as lost, so the flow-control domain is reset too and the link relinks from a
fresh hunt.

Reset of one domain alone
-------------------------

A reset of one domain must not corrupt the crossings out of it. Both sides of
each crossing FIFO are emptied through a request and acknowledge handshake,
and the side that stays up keeps its port closed until the other side is
released. No port accepts a transfer while the logic behind it is in reset.
The tables below give the outcome of each domain's reset.

.. table:: Reset of the core domain alone

   ============  ==============================================================
   Aspect        Outcome
   ============  ==============================================================
   Flushed       Open cells, queued cells (the free list is rebuilt), admission
                 units, the frames in the port FIFOs and the core side of the
                 transmit FIFO. Configuration and counters are kept, and the
                 VLAN map keeps its contents with copy 0 active
                 (:doc:`interface`).
   Counted       Nothing. Discarded cells and frames, and frames that reach a
                 port while the core is in reset, are not counted. A frame
                 still on the wire when a port reopens is counted once as a
                 code error (CODE_ERR) and not delivered.
   Reopens       The rx FIFOs when both sides have left the handshake. cw_ready
                 after the free list is rebuilt (22.8 us, :doc:`buffer`).
                 cq_valid with the first cell queued. Frames that reach a port
                 during the rebuild wait for it, so admission may drop them and
                 the others can miss the latency bound (:doc:`rates`).
   First access  Served. Configuration and counters read their kept values,
                 MAP_CTRL.ACTIVE and BUFFER_STATUS read 0, XOFF_STATUS reads
                 all ones until the first fresh snapshot.
   ============  ==============================================================

.. table:: Reset of the tx domain alone

   ============  ==============================================================
   Aspect        Outcome
   ============  ==============================================================
   Flushed       The transmit FIFO, the tx block and its counters, the link
                 state (back to TRAIN). Cells in the buffer are kept.
   Counted       Each taken cell that the FIFO drops, in FLUSHED of its
                 destination once the handshake ends. The tx counters restart
                 from zero.
   Reopens       cq_ready when the FIFO handshake ends. Cells go out after
                 relink (training, four good words, far lock).
   First access  Served with reset values, LINK_STATUS 0 and counters 0.
   ============  ==============================================================

.. table:: Reset of the fc domain alone

   ============  ==============================================================
   Aspect        Outcome
   ============  ==============================================================
   Flushed       Word lock, far lock and the XOFF snapshot. All destinations
                 are held and the link trains.
   Counted       A change from RUN to TRAIN in LINK_DOWN_EVENTS.
   Reopens       The link comes up after four good words and a word with far
                 lock.
   First access  No register block in the domain. The tx block is served.
                 LINK_STATUS bits 3 and 4 read 0 until lock, and bit 2
                 follows the clock monitor in ``tx_clk``, which this reset
                 does not touch (0x04 with a good clock).
   ============  ==============================================================

.. table:: Reset of the rx[n] domain alone

   ============  ==============================================================
   Aspect        Outcome
   ============  ==============================================================
   Flushed       Frames in the port FIFO not yet handed on to the
                 classifier, events in the event FIFO and the frame being
                 received at the pins. Nothing more is handed on once the
                 port sees the request. The good frames already handed on (at
                 most three) are delivered or dropped as usual, and the reset
                 goes ahead after the last of them, between frames.
   Counted       Flushed frames in FLUSHED of port n. A frame cut at the pins
                 is not counted, and one still on the wire when the port
                 reopens is counted once as a code error.
   Reopens       open[n] when the rx side has left reset, once, after the
                 SOFT_RESET bit has cleared. A dead rx_clk keeps the port
                 closed and nothing else waits on it.
   First access  No register block in the domain. PORT_STATUS shows open[n] low
                 until the port reopens.
   ============  ==============================================================

.. table:: Reset of the host domain alone

   ============  ==============================================================
   Aspect        Outcome
   ============  ==============================================================
   Flushed       Host block registers, the QSPI slave and the bridge. Soft
                 resets held in SOFT_RESET are released.
   Counted       Nothing.
   Reopens       The slave takes the next frame that starts after the release.
   First access  Reset values. INT_ENABLE is 0, so host_irq_n is released.
   ============  ==============================================================

Notes on these tables:

* A core reset empties the buffer but not the far end, so cells that were
  queued are lost to the destination. The transmit side finishes its current
  slot and sends idle slots until the FIFO handshake ends, so no stale cell
  goes out (the failing case of the review, where the core side's pointer went
  to 0 while the read side was at 12).
* A SOFT_RESET tx reset waits for the end of the current slot, so no cell is
  cut on the wire. The board reset and a loss of PLL A lock stop ``tx_clk``,
  so they reset the transmit link at once through ``tx_hard_rst``. The slot
  on the wire is cut and the lanes stop, the cells in the transmit FIFO are
  dropped, and the first slot after the clock returns is a training slot
  (:doc:`link`).
* An fc reset keeps the queued cells. The cells of held destinations wait in
  tier 2 after relink.
* A port reset waits until the packer has read the frames that the port has
  handed on, so a context is never left locked with its reservation held. A
  port reset with a dead ``rx_clk`` still completes on the core side.
* In all cases an access that reaches a register port in the first cycle
  after its domain's reset is released is served normally (:doc:`interface`).

The unit pages give the detail: :doc:`ingress` for the ports and the
classifier, :doc:`packer`, :doc:`buffer` and :doc:`link`.

Sequence numbers and hold settings across resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequence counters and restart flags of :doc:`formats` live in the cell
buffer's read path on ``core_clk``. FILL_THRESHOLD, HOLD[k] and SEQ_ENABLE
are core configuration registers, reset by ``core_cfg_rst`` only.

.. table:: Effect of each domain's reset on numbering and hold

   ===============  =====================  ===================  ====================
   Reset            Counters               Restart flags        Settings
   ===============  =====================  ===================  ====================
   core alone       restart at 0           set                  kept
   tx alone         kept, still counting   kept                 kept
   fc alone         kept, still counting   kept                 kept
   rx[n] alone      kept                   kept                 kept
   host alone       kept                   kept                 kept
   board reset or   restart at 0           set                  reset to 0
   PLL B loss
   ===============  =====================  ===================  ====================

A core reset empties the buffer, so the first cell to each enabled
destination after it carries number 0 with the restart flag, and the
destination reads a restart even if the first cells are lost (:doc:`formats`).
SEQ_ENABLE is kept, so numbering goes on for the same destinations without a
host write.

A tx or fc reset, and the relink that follows, lose the cells in the transmit
FIFO and any cell on the wire, but not the numbers those cells took. The
destination sees the loss as a gap in an unflagged run, which is what the
number is for.

A host-domain reset alone returns only the host block to its reset values.
The core registers keep their values, because they live in the core domain.
After a board reset, or a loss of PLL B, the threshold and holds are zero and
SEQ_ENABLE is clear, so the image sends the release 1.0 cell format until the
host sets them again.

Release 1.2 across clocks and resets
------------------------------------

Release 1.2 adds a delay controller in ``host_clk``, lane modes and checkers
in the link domains and a latency monitor in ``core_clk``. They need no new
clock, and the signals that cross use clock pairs already in the crossing
table, except the delay controls. The delay cells share the IOLOGIC with the
capture flops, so nextpnr times their control pins against RXC and reports a
``host_clk`` to ``rgmii_rxc[n]`` pair, which row 22 bounds.

Capture delay controller
~~~~~~~~~~~~~~~~~~~~~~~~

The controller sits in ``hs_host`` on ``host_clk``. It drives ``LOADN``,
``MOVE`` and ``DIRECTION`` of each port's five DELAYF cells from flops, and
the cells act on those pins alone, never on RXC. A port with a dead PHY clock
is therefore stepped like any other, and a dead clock cannot stall the
controller. Each step moves the cells by one tap.

.. table:: One step (host_clk cycles)

   =====  ================================================================
   Cycle  Action
   =====  ================================================================
   0      ``DIRECTION`` set, 0 for more delay and 1 for less
   1, 2   ``MOVE`` high
   3      ``MOVE`` low, and the cells step on this falling edge. PRESENT
          moves by one in the same cycle.
   4      ``DIRECTION`` may change from here on
   5 - 7  no action
   =====  ================================================================

A step takes eight cycles (160 ns), so a move of one tap is done long before
the host's next access (at least 3.56 us at 8 MHz), and a move across the
whole range takes ``127 x 160 ns`` = 20.3 us. ``DIRECTION`` is stable from
60 ns before the falling edge of ``MOVE`` to 20 ns after it, and ``MOVE``
stays high for 40 ns. We assume these cover the cell's needs. They are not
data-sheet figures. The routes are bounded by row 22 of the crossing table at
8.0 ns, so the skew between two pins of one port stays well inside the 20 ns
after the falling edge.

A delay cell raises ``CFLAG`` when a step up reaches tap 127 or a step down
reaches tap 0, and while ``CFLAG`` is high it ignores ``MOVE``. The vendor's
simulation model ignores it in either direction, so a cell at an end does
not step back. The controller never pulses ``MOVE`` at an end. It keeps an
end flag of its own, set by the step that reaches 0 or 127. To move away from
an end it holds ``LOADN`` low for two cycles, which returns the cells to
``DEL_VALUE`` (the committed tap), sets PRESENT to the committed tap, clears
the flag and steps from there. The reload takes one slot of eight cycles
like a step, with ``LOADN`` low in cycles 0 and 1 and PRESENT set to the
committed tap in cycle 0. For example, port 4 left at tap 127 by a scan
and written to 62 reloads tap 3 and takes 59 steps up, about 9.5 us. So the
controller counts no step that a cell ignores, and PRESENT always equals the
cells' setting.

The controller has a reset of its own, ``tap_rst``, from the board reset
alone, through a synchroniser in ``host_clk`` like the others. Neither PLL
lock nor any SOFT_RESET bit reaches it. ``tap_loadn`` is low while
``tap_rst`` is asserted, without a clock, because ``host_clk`` does not run
while ``rst_n`` holds PLL A in reset. A board reset therefore returns the
cells, TARGET and PRESENT to the committed taps together, and configuration
does the same through ``DEL_VALUE`` and the flops' start values. Every soft
reset keeps all three, which was the failing case V1 of :doc:`design_review`:
a core reset that reloaded tap 3 after a scan had set 62, and a host reset
that cleared PRESENT while the cells stayed at 62.

A loss of PLL A stops ``host_clk``, and the controller stops with it. A
``MOVE`` pulse that the stop stretches still ends in one falling edge and one
step, and the controller goes on when the clock returns.

New signals between domains
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. table:: Release 1.2 signals that cross

   ==========================  ===========================  ============================  ==========
   Signal                      Method                       Synchroniser                  Pair as
                                                                                          row
   ==========================  ===========================  ============================  ==========
   LANE_CHECK, tx_clk to       level                        two flops in ``fc_clk``       12
   fc_clk
   checker lock, fc_clk to     levels                       two flops in ``tx_clk``       11
   tx_clk
   checker window results,     a toggle with its            three flops on the toggle,    11
   fc_clk to tx_clk            flags (errors and lock of    two on the flags
                               each lane)
   LANE_TEST to                none, the register and       none                          none
   ``link_up_tx``              ``link_up_tx`` are both in
                               ``tx_clk``
   ``tap_*`` to the delay      asynchronous cell inputs     none                          22
   cells
   cells sent, tx_clk to       3-bit Gray count of the      two flops in ``core_clk``     8
   core_clk                    cells sent, started by the
                               configuration, no reset
   ==========================  ===========================  ============================  ==========

The checker reports once per 16 ``fc_clk`` cycles, so the toggle has time to
settle before the next report. The monitor runs in ``core_clk`` only. The
flush report is formed in ``core_clk`` from the count of cells sent, because
the flush handshake zeroes the FIFO's read count before the core side has
seen its last value. The core side reads the count two cycles
after the handshake's acknowledge, when the last cell sent has crossed and no
new one can start.

Resets
~~~~~~

.. table:: Effect of each reset on the release 1.2 state

   ==============  ================  ====================  ===============  ===============  ==============
   Reset           TAP[n] and the    Monitor results,      Hold epochs      LINK_CTRL bits   Lane checkers,
                   cells             CELLS_SENT, FLUSHED,  and cell tags    2:1, lane        LANE_STATUS
                                     LATE_CELLS                             counters
   ==============  ================  ====================  ===============  ===============  ==============
   core alone      kept              kept                  cleared, with    kept             run on
                                                           the cells
   tx alone        kept              kept, dropped taken   kept             cleared, so      stopped, as
                                     cells in FLUSHED                       both modes end   LANE_CHECK
                                                                                             clears
   fc alone, or    kept              kept                  kept             kept             restart from
   fc_clk lost                                                                               seeding
   rx[n] alone     kept              kept                  kept             kept             run on
   host alone      kept, steps go    kept                  kept             kept             run on
                   on
   PLL A lost      kept, stepping    kept                  kept             cleared (tx      stopped
                   waits for the                                            reset)
                   clock
   PLL B lost      kept              cleared               cleared          kept             run on
   board reset     committed taps    cleared               cleared          cleared          stopped
   ==============  ================  ====================  ===============  ===============  ==============

Notes on the table:

* A core reset keeps the monitor's results, like the counters, so the worst
  residual before a reset stays readable after it. The buffer is empty after
  the reset, and the tags and epochs go with its cells.
* A core reset also drops the cells that the transmit FIFO holds (:doc:`link`),
  but the FIFO's core side is in reset and reports none of them, and the
  buffer's read side drops the taken cells that have not reached the FIFO.
  CELLS_SENT less FLUSHED can then exceed what went on the wire by up to
  seven cells per core reset (four in the FIFO and three in flight in the
  read side). Numbering restarts at the same reset, so a destination card
  sees a restart rather than a gap.
* A tx reset ends lane test and lane check and zeroes the lane counters.
  Like every tx reset it restarts the clock monitor, so the link relinks from
  a fresh hunt.
* An fc reset, from SOFT_RESET bit 2, a lost ``fc_clk`` or the end of lane
  test, clears the checkers' lock, and a checker that was locked sets its
  LOCK_LOST bit. The counters keep their values.
