Floorplan
=========

The pins set the shape of the design. The receive ports sit on the top and
bottom edges, the fabric link and the flow-control receiver on the right edge,
and the host port on the left. Everything else is placed by nextpnr, except
the two link units, which ``flow/floorplan.py`` keeps in a region beside their
pins (columns 96 to 125, rows 16 to 82). The transmit link runs at 150 MHz
into 18 ODDRX2F cells in banks 2 and 3, and in run 02 the placer had put part
of it near the top edge, 3.5 ns of routing away from its gearing cells.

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
   =========================  =========  ==============================================

Each run record in ``runs/`` has a picture of its placement, one colour per
unit, drawn by ``flow/placement_png.py`` from the routed design. In the runs so
far the cell buffer takes the middle and lower left of the device, with its
16 banks of block RAM in the EBR rows, and the packing engine sits on both
sides of it. The receive ports spread along the top and the right half,
because their FIFOs use EBRs in the upper rows and their capture cells are on
the top and bottom edges.

No other region is set. We checked that the core-clock paths of runs 01 and
02 were limited by logic depth and by combinational handshakes between units,
not by distance forced by the pins, so a region would not have helped them.
