Units and their interfaces
==========================

holt-seg is split into the units below. Each one has a page of its own in
this folder for its internals, and this page fixes what passes between them.
Shared sizes and types are in ``rtl/pkg/hs_pkg.sv``.

.. table:: Units

   =================  ===================================  ======================
   Module             Function                             Clocks
   =================  ===================================  ======================
   holt_seg_top       pins, I/O cells, PLLs, reset sync    all
   hs_main            wiring of the units below            all
   hs_rx_port (x8)    RGMII MAC, checks, crossing FIFO     rx_clk[n], core_clk
   hs_classifier      VLAN map, class, admission           core_clk
   hs_packer          context state, crossbar, slots,      core_clk
                      drain, close scanner
   hs_buffer          cell buffer, queues, scheduler       core_clk
   hs_tx_link         crossing FIFO, CRC, slots, training  core_clk, tx_clk
   hs_fc_rx           word lock, clock monitor, XOFF       fc_clk, tx_clk,
                                                           core_clk
   hs_host            QSPI slave, register bridge,         host_clk, core_clk,
                      core registers and counters          tx_clk
   =================  ===================================  ======================

Conventions
-----------

Every stream uses ``valid`` and ``ready``, and a transfer happens in a cycle
where both are high. A sender never withdraws ``valid`` or changes its data
before the transfer. Reset inputs are active high, asserted asynchronously and
released synchronously to their own clock by ``holt_seg_top``. Control flops
take the reset asynchronously. Data flops need none.

The core timestamp ``now_ts`` is 16 bits and advances once every eight
``core_clk`` cycles (one tick is 88.9 ns, and the count wraps after 5.83 ms).
A 15 us budget is 168.75 ticks. ``hs_main`` owns the counter and gives it
to the receive ports, the classifier, the packer and the buffer.

Whole frames travel as 16-byte words with byte 0 in bits 127:120. A frame
starts on a word boundary, and the bytes after its end in the last word are
zero.

Receive port to core
--------------------

``hs_rx_port`` takes the IDDRX1F outputs of one RGMII port. ``rx_rise`` is
``{RX_CTL, RXD[3:0]}`` sampled at a rising edge of RXC and ``rx_fall`` the
same pins at the falling edge that follows, both presented together on the
next rising edge. In RGMII the rising sample carries data bits 3:0 and
``RX_DV``, the falling one bits 7:4 and ``RX_DV xor RX_ER``.

.. table:: hs_rx_port, core side

   ===================  ====  ====  ==============================================
   Signal               Dir   Bits  Meaning
   ===================  ====  ====  ==============================================
   desc_valid           out   1     a frame descriptor is at the head
   desc_ready           in    1     pop the descriptor
   desc                 out   54    ``rx_desc_t``, see below
   rd_en                in    1     pop one data word of the frame at the head
   rd_data              out   128   the word, valid exactly two cycles after
                                    ``rd_en``
   skip_valid           in    1     discard the data of the frame at the head
   skip_words           in    7     its word count, ``ceil(length / 16)``
   port_idle            in    1     no frame of this port is being read; a port
                                    reset is carried out only while it is high
   soft_rst_req         in    1     reset this port's domain (from the host)
   alive                out   1     RXC has toggled within the last 2.8 us
   open                 out   1     the port is out of reset on both sides
   ===================  ====  ====  ==============================================

.. table:: rx_desc_t

   =========  ====  ===========================================================
   Field      Bits  Meaning
   =========  ====  ===========================================================
   status     3     0 good, 1 FCS error, 2 runt (under 64 bytes), 3 oversize
                    (over 1,518 bytes untagged or 1,522 tagged), 4 RX_ER or
                    a carrier fault inside the frame
   length     11    bytes from the destination address through the FCS,
                    saturating at 2,047
   is_tagged  1     an 802.1Q tag (TPID 0x8100) follows the source address
   vid        12    VLAN of the tag, zero when untagged
   pcp        3     priority of the tag, zero when untagged
   lost       8     frames lost for lack of FIFO or descriptor space since the
                    previous descriptor, saturating
   ts         16    ``now_ts`` when the descriptor became visible to the core
   =========  ====  ===========================================================

Only a good frame has data in the FIFO. After popping a good descriptor the
consumer either reads all its words with ``rd_en`` or discards them with one
``skip_valid``. It may pop the next descriptor before it has read the data.

Classifier to packer
--------------------

The classifier takes descriptors round robin over the ports, skipping a port
whose previous frame is still in the packer. For each frame it either admits
it or drops it, and it offers an admitted frame to the packer only while the
frame's context is free.

.. table:: Admitted frame, classifier to packer

   ===========  ====  =======================================================
   Signal       Bits  Meaning
   ===========  ====  =======================================================
   frm_valid    1
   frm_ready    1     from the packer
   frm_port     3     port whose FIFO holds the data
   frm_ctx      7     ``destination * 4 + class``
   frm_len      11    frame length in bytes
   frm_resv     6     cells reserved for it, ``ceil(length / 58) + 1``
   frm_ts       16    descriptor time stamp
   ===========  ====  =======================================================

.. table:: Packer to classifier

   =============  ====  =====================================================
   Signal         Bits  Meaning
   =============  ====  =====================================================
   port_busy      8     the port has a frame in the packer
   ctx_busy       128   the context has a frame in the packer
   release_valid  1     ``ctx_busy[release_ctx]`` falls at the end of this
                        cycle
   release_ctx    7
   ret_valid      1     reservation surplus returned at the frame's last beat
   ret_dest       5
   ret_count      6     ``frm_resv`` less the cells the frame opened
   =============  ====  =====================================================

Admission counts in cells. For every destination it keeps ``units[d]``,
the cells reserved for frames in flight plus the open cells of its contexts
plus its cells in the buffer. A frame of L bytes reserves
``ceil(L / 58) + 1`` units. Every cell that a frame opens spends one of them,
and the rest come back through ``ret``. A cell leaves ``units`` when the
buffer frees it after sending (``free`` below). The sum over all destinations
never exceeds 2,048, so the buffer cannot overflow. The threshold, reserve and
backlog rules that decide admission are given in :doc:`rates`.

Packer to buffer
----------------

A closed cell is written as two 32-byte halves in consecutive transfers,
half 0 first.

.. table:: Cell write, packer to hs_buffer

   ============  ====  ======================================================
   Signal        Bits  Meaning
   ============  ====  ======================================================
   cw_valid      1
   cw_ready      1     from the buffer
   cw_ctx        7
   cw_half       1     0 for bytes 0 to 31, 1 for bytes 32 to 63
   cw_data       256   byte 0 of the half in bits 255:248
   cw_deadline   16    tick by which the cell's earliest frame end must
                       reach the pins
   ============  ====  ======================================================

.. table:: Buffer to packer and classifier

   ==================  ====  ==================================================
   Signal              Bits  Meaning
   ==================  ====  ==================================================
   idle_close_req      1     pulse: the scheduler has nothing it may send and
                             the transmit FIFO has room, so close the open cell
                             with the earliest deadline
   sendable_cells      12    tier-1 cells queued for destinations that are not
                             held, to the packer's close thresholds and to the
                             classifier's drain
   take_valid          1     pulse, a cell was taken for sending (below)
   queue_valid         1     pulse, a cell was queued or taken, to the packer's
                             close thresholds two cycles before
                             ``sendable_cells`` shows it
   queue_take          1     with ``queue_valid``, the cell was taken
   queue_bucket        12    with ``queue_valid``, ``deadline[15:4]`` of the
                             cell
   queue_blocked       1     with ``queue_valid``, the cell is not among
                             ``sendable_cells`` (its destination is held or it
                             is tier 2)
   moved_change        12    tier-1 cells that an operation turned tier 2, to
                             the packer
   moved_visit         12    tier-1 cells that left ``sendable_cells`` because
                             their destination is held, to the packer
   tier2_change_valid  1     an operation changed its destination's tier-2
                             cell count, to the classifier
   tier2_change_dest   5
   tier2_change        12    the change, two's complement
   free_valid          1     a cell was sent and its buffer cell freed
   free_dest           5
   ctx_held            128   the context's queue holds cells queued while its
                             destination was held
   ==================  ====  ==================================================

Buffer to transmit link
-----------------------

A cell goes to the transmit link as four 16-byte words.

.. table:: Cell out, hs_buffer to hs_tx_link (core_clk)

   ===========  ====  =======================================================
   Signal       Bits  Meaning
   ===========  ====  =======================================================
   cq_valid     1
   cq_ready     1     from the link
   cq_data      128   cell bytes ``16w`` to ``16w+15`` for word ``w``
   cq_last      1     word 3 of the cell
   cq_bad       1     on word 3: an uncorrectable word was read, so the cell
                      goes out with an inverted CRC
   ===========  ====  =======================================================

When a destination's bit of ``cfg_seq_enable`` is set, word 0 of each of
its cells leaves with the sequence stamp in header bits 16:0 (word bits 112
to 96), and the transmit link computes the cell CRC over it as over any other
byte. With the bit clear the word is the one the packer wrote. The stamp
stage is described in :doc:`buffer`.

Field upgrade settings
----------------------

The hold and the sequence number are set through three core registers of
:doc:`interface`. ``hs_host`` drives them in ``core_clk`` time to the units
below. They are reset by the board reset alone, so a core soft reset keeps
them. All three are zero at reset, and the cell stream is then that of
release 1.0.

.. table:: Settings from hs_host (core_clk)

   ===================  ====  ==========  ===============================================
   Signal               Bits  To          Meaning
   ===================  ====  ==========  ===============================================
   cfg_fill_threshold   7     hs_packer   bytes, an open cell is light while its fill
                                          is below this value (0 makes no cell light)
   cfg_hold             36    hs_packer   ticks, the hold of class ``k`` in bits
                                          ``9k+8:9k`` (0 means no age test)
   cfg_seq_enable       32    hs_buffer   bit ``d`` numbers the cells sent to
                                          destination ``d``
   ===================  ====  ==========  ===============================================

``hs_packer`` also uses ``cfg_budget`` for the hold, because the scanner takes
a cell's age from its deadline (``age = cfg_budget - slack``). An idle close
passes over a light cell until its hold has run out, and the deadline close,
which is unchanged, still bounds its wait.

Flow control into the core
--------------------------

``hs_fc_rx`` gives ``link_up_tx`` in ``tx_clk`` time to the transmit link and
``link_up`` with ``xoff[31:0]`` in ``core_clk`` time to the core. The core
uses ``xoff_eff = xoff | {32{~link_up}}`` everywhere. The four IDDRX1F outputs
of the flow-control lanes reach ``hs_fc_rx`` as ``fc_rise[1:0]`` and
``fc_fall[1:0]``, indexed by lane.

Transmit lanes
--------------

``hs_tx_link`` drives ``lane_d0`` to ``lane_d3``, 18 bits each and bit ``i``
for lane ``i``. Lanes 0 to 15 are the data lanes, 16 the frame lane and 17 the
forwarded clock. ``lane_d0`` is the bit sent first and feeds ODDRX2F input
``D0``. The outputs are registered on ``tx_clk``, which is the CLKDIVF output
that also clocks the ODDRX2F cells.

Register ports
--------------

``hs_host`` reaches the other domains through a request and acknowledge
register port, one in ``core_clk`` time and one in ``tx_clk`` time. The
flow-control receiver keeps its status registers in ``tx_clk`` time, because
its own clock can stop.

.. table:: Register port (one per domain)

   ==========  ====  =======================================================
   Signal      Bits  Meaning
   ==========  ====  =======================================================
   reg_req     1     level, held until ``reg_ack``
   reg_we      1
   reg_addr    12    word address inside the domain's block
   reg_wdata   32
   reg_ack     1     pulse, one cycle
   reg_rdata   32    valid with ``reg_ack``
   ==========  ====  =======================================================

Core units report events to the counters in ``hs_host`` as one-cycle pulses
(``ev_*``) or as a byte count with a valid pulse. The list of counters and
the register map are in :doc:`interface`.

Top-level ports
---------------

Pins, banks and I/O standards are in :doc:`interface`. The port names are
fixed here because the testbench and the constraints share them.

.. table:: holt_seg_top ports

   ================  =====  ====  =============================================
   Port              Dir    Bits  Meaning
   ================  =====  ====  =============================================
   ref_clk_25        in     1     25 MHz reference
   rst_n             in     1     board reset, active low
   rgmii_rxc         in     8     RXC of port ``n`` in bit ``n``
   rgmii_rx_ctl      in     8     RX_CTL of port ``n``
   rgmii_rxd         in     32    RXD[3:0] of port ``n`` in bits ``4n+3:4n``
   fab_tx_d          out    16    data lanes, LVDS (true side named)
   fab_tx_frame      out    1     frame lane, LVDS
   fab_tx_clk        out    1     forwarded 300 MHz clock, LVDS
   fc_rx_d           in     2     flow-control data lanes, LVDS
   fc_rx_clk         in     1     forwarded 150 MHz flow-control clock, LVDS
   qspi_sck          in     1     host serial clock
   qspi_cs_n         in     1     host chip select, active low
   qspi_io           inout  4     host data
   host_irq_n        out    1     interrupt to the host, open drain, active low
   ================  =====  ====  =============================================

Release 1.2 signals
-------------------

Release 1.2 adds the signals below for the cell counts, the capture adjust,
the lane test and the latency monitor. Every signal above keeps its meaning,
and with the new settings at their reset values none of the new ones changes
what release 1.1 sends. The registers behind them are in
:doc:`interface`, and the monitor's rule is derived in :doc:`rates`.

Hold epoch
~~~~~~~~~~

``hs_main`` keeps a 7-bit count per destination of the rising edges of its
``xoff_eff`` bit, wrapping, cleared by ``core_rst``. A link loss raises every
bit of ``xoff_eff`` that was low, so it counts for every destination not
already held. ``xoff_eff`` is all ones while the link is down, which it is
after a core reset, so the count sees no edge at the release. A count changes
one cycle after the edge, and the packer sees that edge in ``xoff_eff`` in
the same cycle, so a frame admitted in the edge's cycle already has ``ok``
clear.

.. table:: Hold epoch, hs_main to hs_packer and hs_buffer (core_clk)

   ==========  ====  =========================================================
   Signal      Bits  Meaning
   ==========  ====  =========================================================
   hold_epoch  224   count of destination ``d`` in bits ``7d+6:7d``
   ==========  ====  =========================================================

Cell tag
~~~~~~~~

Every cell carries an 8-bit tag from the packer to the buffer: an ``ok`` bit
in bit 7 and an epoch in bits 6:0. It is the packer's per-context flag of the
monitor, extended by the epoch so that the buffer can see a hold that starts
after the cell has closed.

.. table:: Cell write, packer to hs_buffer, added signal

   ===========  ====  ======================================================
   Signal       Bits  Meaning
   ===========  ====  ======================================================
   cw_tag       8     the cell's tag, the same value with both halves
   ===========  ====  ======================================================

The packer forms it as follows.

* When a frame is taken (``frm_valid`` and ``frm_ready``), its entry in the
  frame table gets ``ok = not xoff_eff[d]`` and ``epoch = hold_epoch[d]`` of
  its destination ``d`` in that cycle.
* A beat that opens a cell (``f = 0``, or cell B of an overflow) gives the
  cell the tag of its frame. The tag is kept in the context state beside the
  deadline, so the state grows from 24 to 32 bits.
* The first beat of a frame into an open cell keeps the cell's epoch and
  clears its ``ok`` bit unless the frame's tag is equal to the cell's, that is
  ``ok`` set and the same epoch.
* A close carries the tag into the drain queue entry, and the drain puts it
  on ``cw_tag``.

The buffer clears ``ok`` at the enqueue when its destination is held (its
own ``held``, two cycles behind ``xoff_eff``) or the queue's ``tier2_count``
is not zero, and keeps the tag beside the cell: in
the link memory entry that links the cell (the 28-bit entries leave 8 bits
of the four EBRs unused) and in the head fields of the queue state. At the
take it judges the cell when ``ok`` is set and the epoch equals
``hold_epoch[d]`` in the cycle of the take.

Take interface
~~~~~~~~~~~~~~

The buffer reports every take to the core block of ``hs_host``, from the
commit of the take, which is the cycle that gives the cell its sequence
number. The core block keeps the monitor's results. The packer learns of
takes through ``queue_valid`` instead, which comes in step with
``sendable_cells``.

.. table:: Takes, hs_buffer to hs_host (core_clk)

   ==============  ====  ====================================================
   Signal          Bits  Meaning
   ==============  ====  ====================================================
   take_valid      1     pulse, a cell was taken for sending, two cycles
                         after the commit
   take_dest       5     its destination, from the queue (``read_context``)
   take_class      2     its class
   take_judged     1     with ``take_valid``, the cell meets the monitor's
                         rule
   take_residual   16    the head deadline less ``now_ts`` in the commit
                         cycle, signed ticks
   take_late       1     with ``take_judged``, ``take_residual`` is below 6
   occupancy       12    level, cells taken from the free list and not yet
                         returned (0 to 2,048)
   ==============  ====  ====================================================

Flushed cells
~~~~~~~~~~~~~

A tx reset drops the cells that the transmit FIFO holds and has not started,
and the cell that its core side was writing. These cells were taken and
numbered, so the link reports them for the per-destination count FLUSHED.
The buffer passes each cell's destination beside its words, and the core side
of the FIFO keeps it with each of its four cells.

.. table:: Flush report

   ==============  ====  ==========  ==========================================
   Signal          Bits  Direction   Meaning
   ==============  ====  ==========  ==========================================
   cq_dest         5     hs_buffer   destination of the cell on ``cq_data``,
                         to link     the same on its four words
   flush_valid     1     link to     pulse, one taken cell was dropped by a tx
                         hs_host     reset (core_clk)
   flush_dest      5     link to     its destination
                         hs_host
   ==============  ====  ==========  ==========================================

The core side sends one pulse per dropped cell, at most four, after the FIFO
handshake of the reset. It sends none for a core reset, because it is in
reset itself.

Capture delay controller
~~~~~~~~~~~~~~~~~~~~~~~~

Each RGMII port's five data inputs pass through DELAYF in place of DELAYG,
with ``DEL_MODE`` USER_DEFINED and ``DEL_VALUE`` from ``RGMII_DELAY_TAPS`` as
before, so capture after configuration is that of release 1.1. The five cells
of a port share one set of controls from the controller in ``hs_host``
(``hs_tap_ctrl``). ``CFLAG`` is left open, because the controller keeps
its own end flags.

.. table:: Delay controller, hs_host to holt_seg_top (host_clk)

   ==============  =====  ====  ===============================================
   Signal          Dir    Bits  Meaning
   ==============  =====  ====  ===============================================
   tap_loadn       out    8     bit ``n`` to ``LOADN`` of port ``n``'s cells.
                                Low returns them to ``DEL_VALUE``. Low while
                                ``tap_rst`` is asserted, without a clock.
   tap_move        out    8     bit ``n`` to ``MOVE``, one step on each
                                falling edge
   tap_direction   out    8     bit ``n`` to ``DIRECTION``, 0 more delay,
                                1 less
   tap_rst         in     1     the controller's reset, from the board reset
                                alone
   ==============  =====  ====  ===============================================

``hs_host`` also takes ``RGMII_DELAY_TAPS`` as a parameter, for the reset
value of each port's target and present tap. The controller and its timing
are in :doc:`clocks`.
