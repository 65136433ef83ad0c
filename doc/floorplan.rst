Floorplan
=========

The pins set the shape of the design. The receive ports sit on the top and
bottom edges, the fabric link and the flow-control receiver on the right edge,
and the host port on the left. nextpnr places almost everything. The pre-place
script ``flow/floorplan.py`` adds the few constraints below, and it runs on
every seed before the placer starts.

.. table:: Resources of the device that set the plan

   =========================  =========  ==============================================
   Resource                   Available  Use
   =========================  =========  ==============================================
   EBR (DP16KD)               208        116 (cell buffer 70, port FIFOs 32, packer 8,
                                         VLAN map 4, host counters 2)
   PLL                        4          2 (core clock; transmit and host clocks)
   Edge clock bridge          2          1, banks 2 and 3 on one edge clock
   CLKDIVF                    4          1, ``tx_clk``
   Global clock (DCC)         56         12 (three generated clocks, eight receive
                                         clocks, the flow-control clock)
   Global network             16         12, of which 9 need one of networks 0 to 7
                                         (see below), where nextpnr has 8
   =========================  =========  ==============================================

.. table:: Regions

   ================  =======  =====  ==============================================
   Region            Columns  Rows   Cells
   ================  =======  =====  ==============================================
   ``link_right``    96-125   16-82  ``main.tx_link`` and ``main.fc_rx``
   ``reset_centre``  50-61    49-56  the three flops of the ``core_rst``
                                     synchroniser
   ================  =======  =====  ==============================================

The transmit link runs at 150 MHz into 18 ODDRX2F cells in banks 2 and 3, and
in run 02 the placer had put part of it near the top edge, 3.5 ns of routing
away from its gearing cells, so both link units are kept beside their pins.

Core reset
----------

``core_rst`` is the asynchronous reset of 4,261 flops, and those flops cover
the whole device. Wherever its driver sits inside that spread, the net's
bounding box stays the same, so the placer has no reason to move it. In every
seed of run 05 it ended up towards the top right, next to the host that drives
its reset input, and router1 then had to reach the far left from there. In seed 4 of run 05 the driver was
at X108/Y16 and 2,134 of its loads were in columns 0 to 39. We placed that
seed again (the placement checksum matched) and routed it with router debug
output. From iteration 40,000 on, 13,505 of the 13,575 arcs that router1
worked on belonged to ``core_rst``, and most of the wires it ripped up were
vertical wires in columns 16 to 40. Its queue of remaining arcs then stayed
at about 170,000 and later 152,000, and that is where the hour went.
Seeds 1 and 3 had the driver near the same corner and also slowed down, but
recovered.

We therefore hold the synchroniser in the middle of the device, near the
centroid of its loads. The four seeds below are the same netlist before and
after. The second set also carries the clock network changes described next,
so it is not a change of the reset region alone.

.. table:: ``core_rst`` driver and router1 time, same netlist

   ====  ========  ==========================  ========  ============
   Seed  Driver    router1 before              Driver    router1 now
   ====  ========  ==========================  ========  ============
   1     X115/Y32  980 s                       X61/Y49   863 s
   2     X100/Y41  732 s                       X61/Y50   690 s
   3     X107/Y13  1,037 s                     X61/Y49   727 s
   4     X108/Y16  stopped after 3,143 s       X60/Y49   777 s
   ====  ========  ==========================  ========  ============

Before the change, router1 spent 179, 22, 260 and more than 2,999 s of those
times in batches of 1,000 arcs that took over 10 s each. Now it spends 11 to
14 s there on every seed.

Since release 1.1 each core unit leaves reset through a release stage of its
own, fed from the synchroniser's second flop (:doc:`clocks`), so the
synchroniser drives 14 stage flops and 35 other flops, and the largest
release net has 1,376 loads. The stages are placed by the placer near their
units. The region is kept. Without it, seed 1 of the release 1.1 RTL routed
at 93.8 MHz in 706 s of router1 (94.5 MHz and 791 s with it). A seed 4
without it had a placer estimate of 87.2 MHz and was stopped before its
routing ended, so one routed seed is all the evidence, and that is too little
to drop the region (run 08).

Global clock networks
---------------------

nextpnr-ecp5 lets a global network reach block RAM clock pins and any other
fabric input only on networks 0 to 7, and it hands networks out in the order
in which it happens to store the DCCs. A clock that finds none of networks
0 to 7 left is skipped by the global router, and router1 skips every global
clock, so that clock drives nothing in the bitstream while the timing report
still shows it met. In every nextpnr log kept from the first place and route
to run 05, this happened to ``core_clk`` and to two receive clocks on every
seed (ports 0 and 5 in run 05, which two depended on the netlist). In the
bitstream of seed 1 of run 05, 32 of the 5,155 tiles whose flops are all on
``core_clk`` have a clock connection at all, against 250 of 250 for
``tx_clk``.

``core_clk`` and the eight receive clocks each drove block RAM, so nine of
our twelve clocks needed one of networks 0 to 7. ``flow/floorplan.py`` moves
the clocks that need one onto the DCCs that the global router visits first,
largest fanout first, so they take networks 0 to 7 before any clock that only
drives flops. Every DCC keeps its site, but the DCC cell names no longer match
the clocks they carry. Even so, one of the nine (``rgmii_rxc[7]``) found no
network, so the receive ports now write their frame FIFOs on ``core_clk``
behind a small LUT RAM crossing (:doc:`ingress`), and only ``core_clk`` drives
block RAM. ``flow/timing_summary.py`` marks every seed with a clock that got
no global network as not met, naming the clock.

Receive clock routes
--------------------

The RGMII and flow-control data taps are set for one delay from each receive
clock pin to its DCC, so that delay must not change with the seed or with the
netlist. The script binds the DCC of every RXC and of ``fc_rx_clk`` to a fixed
site and, before placement, locks the lowest-delay route from the pad to the
DCC input. The placer cannot move a locked DCC and router1 leaves a net alone
once all its pips are bound, so each route ends up in the routed design as it
was locked. The sites and delays of all nine clocks are listed in :doc:`pins`.

Ports 0 to 2 are on the clock pins PCLKT0_0, PCLKT0_1 and PCLKT1_0. Each pad
reaches the centre mux of the top edge through its pin's dedicated wire, in
five pips of 50 ps (0.250 ns). nextpnr names the wires of the three routes as
follows, from pad to DCC input::

   port 0  X65/Y0/JPADDIA_PIO  X66/Y0/JPADDI  X66/Y0/JINCK  X0/Y0/G_JPCLKT00
           X0/Y0/G_TDCC2CLKI  X0/Y0/G_CLKI_TDCC2
   port 1  X63/Y0/JPADDIA_PIO  X67/Y0/JPADDI  X67/Y0/JINCK  X0/Y0/G_JPCLKT01
           X0/Y0/G_TDCC4CLKI  X0/Y0/G_CLKI_TDCC4
   port 2  X71/Y0/JPADDIA_PIO  X68/Y0/JPADDI  X68/Y0/JINCK  X0/Y0/G_JPCLKT10
           X0/Y0/G_TDCC1CLKI  X0/Y0/G_CLKI_TDCC1

Up to release 1.1 nextpnr found these routes itself, and they were not locked.
nextpnr places a DCC for each clock while it promotes the clocks to global
networks, one clock after another, and prefers a site that the clock's source
reaches directly. Ports 0 to 2 come after ``core_clk``, ``tx_clk`` and
``rgmii_rxc[5]`` in that order, and each still found such a site free. A
netlist with another fanout order or one more clock could leave a port only
DCCs that its pin cannot reach. The router would then cross fabric, with a
delay that the taps are not set for and that moves with the seed, as port 3's
did before it was locked. The DCCs are now bound to the sites that nextpnr
chose in run 10 (TDCC2, TDCC4 and TDCC1). The route search is kept to the top
row of the device, which holds the pads, the clock pins' wires and the centre
mux, so it cannot fall back to fabric. Each of these pins reaches three DCCs
of the top edge, all in the same 0.250 ns (port 0 also TDCC5 and TDCC10, for
example), so no faster route exists. When ``core_clk`` and port 0 were given
each other's DCC before the script ran, the script put ``core_clk`` back on
TDCC0 and locked port 0 on TDCC2 through the same five pips.

Bank 4 has no clock pin, so RXC of ports 4 to 7 enters the clock network
through one of four fabric entry points near the bottom centre of the device.
Left to itself, nextpnr picked the DCC from the netlist and routed the way to
it with the rest of the design, so the delay moved with every change and every
seed (1.07 to 1.44 ns for port 4 over the three seeds of run 05, 1.6 ns in
earlier runs). For these ports the script locks the lowest-delay route from the
pad to the entry point and the fixed pips from there through the centre mux.
The DCCs and entry points are the ones nextpnr chose itself in run 05. Entries
on the right side of the device's middle would be closer to ports 4 and 5, and
nextpnr accepts them, but ecppack has no setting for them on a bottom DCC's
input and stops, so they are not used.

Port 3 needs the same treatment although its RXC is on a clock pin
(PCLKT1_1). In the nextpnr device database the pad of PCLKT1_1 (X69/Y0) has
no connection into the wire that feeds that pin's clock input, so the router
can only take fabric. Unlocked, the route moved with the seed (0.946 ns on
three of four seeds of one netlist, 1.096 ns on the fourth). Port 3 now gets
the site and entry that nextpnr chose itself on the 0.946 ns seeds, TDCC3
through the top-left entry at X60/Y1, which gives the 0.946 ns that the
committed taps of port 3 were set for. The fastest entry from this pad would be
X61/Y1 into TDCC1, TDCC2 or TDCC8 (0.574 ns), which would need new taps for
port 3.

``fc_rx_clk`` is on PCLKT2_0 of the right edge and is locked like ports 0
to 2. Its pad reaches three DCCs of the right edge through the pin's
dedicated wire (RDCC0, RDCC10 and RDCC13), all in five pips of 50 ps
(0.250 ns). nextpnr itself placed the DCC on RDCC0, so the script binds it
there. On a side edge the pads and the centre mux are not in one row, so the
route search keeps to the pad's column and the global wires of the mux, and
the script stops if the route it finds does not pass the pin's clock wire.
The locked route is::

   fc_rx_clk  X126/Y44/JPADDIC_PIO  X126/Y45/JPADDI  X126/Y45/JINCK
              X0/Y0/G_JPCLKT20  X0/Y0/G_RDCC0CLKI  X0/Y0/G_CLKI_RDCC0

If nextpnr has placed another clock's DCC on one of these sites, that clock
moves to a site that the locked clocks left free, so every clock stays on a
site that nextpnr chose.

The script prints each clock's DCC, path and delay, and the pips of the
dedicated routes, on standard output, which ``flow/pnr.sh`` keeps in
``console.txt``. That shows what was locked before placement, so the locks
are checked in the routed design as well.
``flow/rgmii_budget.py`` reads each port's DCC site and the strength of every
wire and pip of its route from ``routed.json``, and its delay from the SDF, on
every routed seed. It fails when a route is not locked, and when a delay or a
DCC site differs between seeds. Run 10 predates the locks of ports 0 to 2, and
on its seeds the script reports those three routes as not locked and fails.
Run 11, the first release run with all eight routes locked, passes on all
four seeds. ``flow/fc_budget.py`` reads ``fc_rx_clk`` in the same way, fails
in the same cases and also when its route does not pass the pin's clock wire,
and judges the flow-control budget of :doc:`pins` with the routed delay.

Placement pictures
------------------

Each run record in ``runs/`` has a picture of its placement, one colour per
unit, drawn by ``flow/placement_png.py`` from the routed design. In the runs so
far the cell buffer takes the middle and lower left of the device, with its
16 banks of block RAM in the EBR rows, and the packing engine sits on both
sides of it. The receive ports spread along the top and the right half,
because their FIFOs use EBRs in the upper rows and their capture cells are on
the top and bottom edges.

We checked that the core-clock paths of runs 01 and 02 were limited by logic
depth and by combinational handshakes between units, not by distance forced by
the pins, so no region is set for the core units.
