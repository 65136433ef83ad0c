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

Receive clocks through fabric
-----------------------------

Bank 4 has no clock pin, so RXC of ports 4 to 7 enters the clock network
through one of four fabric entry points near the bottom centre of the device.
Left to itself, nextpnr picks the DCC from the netlist and routes the way to it
with the rest of the design, so the delay moved with every change and every
seed (1.07 to 1.44 ns for port 4 over the three seeds of run 05, 1.6 ns in
earlier runs). The script now binds each of the four DCCs to a fixed site and,
before placement, locks the lowest-delay route from the pad to its entry
point. The DCCs and entry points are the ones nextpnr chose itself in run 05.
Entries on the right side of the device's middle would be closer to ports 4
and 5, and nextpnr accepts them, but ecppack has no setting for them on a
bottom DCC's input and stops, so they are not used.

Port 3 needs the same treatment although its RXC is on a clock pin
(PCLKT1_1). The other three top clock pins reach the DCCs through a dedicated
wire, but in the nextpnr device database the pad of PCLKT1_1 (X69/Y0) has no
connection into the wire that feeds that pin's clock input, so the router can
only take fabric. Unlocked, the route moved with the seed (0.946 ns on three
of four seeds of one netlist, 1.096 ns on the fourth). Port 3 now gets the
site and entry that nextpnr chose itself on the 0.946 ns seeds, TDCC3 through
the top-left entry at X60/Y1, and the locked route gives the 0.946 ns that the
committed taps of port 3 were set for. The fastest entry from this pad would
be X61/Y1 into TDCC1, TDCC2 or TDCC8 (0.574 ns), which would need new taps for
port 3.

If the global clock order above has put another clock on one of these DCC
sites, that clock moves to a site that the receive clocks left free, so every
clock stays on a site that nextpnr chose.

.. table:: Fixed clock paths through fabric

   ====  =====  =============  =============  ===============
   Port  Pad    DCC            Entry point    Pin to DCC (ns)
   ====  =====  =============  =============  ===============
   3     E17    X67/Y0/TDCC3   X60/Y1 JD7     0.946
   4     AM28   X67/Y95/BDCC3  X75/Y94 JD7    1.067
   5     AM30   X67/Y95/BDCC0  X61/Y94 JD7    1.975
   6     AG28   X67/Y95/BDCC1  X60/Y94 JD7    2.107
   7     AK29   X67/Y95/BDCC2  X74/Y94 JD7    1.889
   ====  =====  =============  =============  ===============

The delays are those of the locked routes. The SDF of every routed seed gives
the same figures, and :doc:`pins` uses them for the capture budget.
``flow/rgmii_budget.py`` reads every port's delay from the SDF of each routed
seed and fails when one differs between seeds.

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
