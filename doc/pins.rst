Pins, banks and interface budgets
=================================

The board fixes the sides: PHYs on the top and bottom at 2.5 V, the fabric
connector on the right and the host on the left. We place every group so that
its clock reaches its capture or gearing cells through dedicated routing
wherever the package allows it. The per-pin table is generated from
``constraints/holt_seg.lpf`` and is in :doc:`interface`, and
``flow/check_constraints.py`` checks the file against the plan below in CI.

Banks
-----

.. table:: Bank use

   ====  ======  =====  ==========================================================
   Bank  Side    VCCIO  Use
   ====  ======  =====  ==========================================================
   0     top     2.5 V  RGMII ports 0 and 1, RXC on PCLKT0_0 and PCLKT0_1
   1     top     2.5 V  RGMII ports 2 and 3, RXC on PCLKT1_0 and PCLKT1_1
   2     right   2.5 V  data lanes 0 to 7 (LVDS outputs), flow-control lanes and
                        clock (LVDS inputs, clock on PCLKT2_0)
   3     right   2.5 V  frame lane, forwarded clock, data lanes 8 to 15, 25 MHz
                        reference on LRC_GPLL0T_IN
   4     bottom  2.5 V  RGMII ports 4 to 7, all 24 pins of the bank
   6     left    none   unused
   7     left    3.3 V  QSPI, board reset, interrupt (3.3 V host assumed)
   8     bottom  --     configuration
   ====  ======  =====  ==========================================================

Banks 2 and 3 together have 28 A/B pairs that can drive true LVDS, and the
18 transmit lanes take the pairs of rows 23 to 44 in bank 2 and 47 to 74 in
bank 3, with the frame lane and the forwarded clock in the middle. The
flow-control inputs use C/D pairs of bank 2, so no output pair is spent on
them. One 300 MHz edge clock serves both banks: PLL A's CLKOP goes through
ECLKBRIDGECS and the bridge's ECLKSYNCB to the edge clock of banks 2 and 3,
and a single CLKDIVF makes ``tx_clk`` from it, so every ODDRX2F sees the same
edge clock and the same divided clock.

Ports 0 to 3 have their RXC on the four clock pins of banks 0 and 1. Bank 4
has no clock-capable pin, so RXC of ports 4 to 7 reaches its DCC through
fabric routing. The route of every RXC is fixed, as listed under RGMII receive
below.

RGMII receive
-------------

At 125 MHz double data rate a bit lasts 4 ns. We use two PHY settings. The
top ports' PHYs delay RXC by 2 ns internally (RGMII-ID), so RXC arrives in the
middle of the data eye and the data taps only have to make up for our own
clock insertion. The bottom ports' PHYs send RXC edge-aligned with the data,
and the fabric route of RXC supplies most of the shift. DELAYG on each data
pin trims the rest in steps of 25 ps.

The clock delay that the taps make up for starts with the route from the RXC
pin to its DCC. ``flow/floorplan.py`` binds every port's DCC to a fixed site
and locks that route before placement, so the delay is the same on every seed
and every netlist. Ports 0 to 2 take their clock pin's dedicated wire into the
centre mux. Port 3 is on PCLKT1_1, but nextpnr has no dedicated path from that
pad, so its RXC crosses fabric like those of ports 4 to 7 and enters the centre
mux at the entry point listed. How the routes were chosen is described in
:doc:`floorplan`.

.. table:: RXC routes from pin to DCC

   ====  ====  =========  =============  ======================  ======  ====
   Port  Pin   Clock pin  DCC            Path                    ns      Taps
   ====  ====  =========  =============  ======================  ======  ====
   0     C17   PCLKT0_0   X67/Y0/TDCC2   dedicated, 5 pips       0.250   50
   1     A17   PCLKT0_1   X67/Y0/TDCC4   dedicated, 5 pips       0.250   50
   2     A18   PCLKT1_0   X67/Y0/TDCC1   dedicated, 5 pips       0.250   50
   3     E17   PCLKT1_1   X67/Y0/TDCC3   fabric, X60/Y1 JD7      0.946   78
   4     AM28  --         X67/Y95/BDCC3  fabric, X75/Y94 JD7     1.067   3
   5     AM30  --         X67/Y95/BDCC0  fabric, X61/Y94 JD7     1.975   39
   6     AG28  --         X67/Y95/BDCC1  fabric, X60/Y94 JD7     2.107   44
   7     AK29  --         X67/Y95/BDCC2  fabric, X74/Y94 JD7     1.889   36
   ====  ====  =========  =============  ======================  ======  ====

The delays are nextpnr's figures for the locked routes. The routed SDF gives
the same figures on the four seeds of run 10 and on the four seeds of
run 11, which has all eight routes locked. The taps are those committed in ``RGMII_DELAY_TAPS``.

``flow/rgmii_budget.py`` takes each port's pin-to-DCC delay from the routed
SDF of every seed that routed, adds the global network insertion, and computes
setup and hold slack at the IDDRX1F for the committed taps
(``RGMII_DELAY_TAPS`` in ``holt_seg_top``), after taking off a spread of 15 %
of the routed clock delay for process, voltage and temperature and the board
skew. nextpnr times a single corner, so this spread is our allowance for the
others. It prints one table per seed with every port's DCC site and route
from the routed design. A seed fails when a port has negative slack, no
pin-to-DCC delay in the SDF, a route that is not locked, or a clock that got no
global network (see :doc:`floorplan`), since the budget assumes one. The script
then lists each port's delay and DCC over the seeds and fails when either
differs between them, because the taps are set for one delay. For the four
seeds of a run it is called as::

   python3 flow/rgmii_budget.py rtl/top/holt_seg_top.sv flow/io_budget.txt \
       build/pnr/<key>/seed1 build/pnr/<key>/seed2 build/pnr/<key>/seed3 build/pnr/<key>/seed4

The figures it uses are these, and every one marked assumed comes from a data
sheet or a board estimate rather than from a report of ours:

.. literalinclude:: ../flow/io_budget.txt
   :end-before: # Flow-control receive

For example, port 6 has 2.107 ns from pin to DCC on every seed. Its RXC edge
reaches the IDDRX1F about 3.11 ns after the pin edge, and the data is stable
from 0.5 to 3.5 ns after it. With the committed 44 taps (1.10 ns) the data
window at the cell is 1.60 to 4.60 ns, which leaves 0.84 ns of setup and
0.83 ns of hold after the cell's own setup and hold and the spread. The taps
of ports 4 to 7 are the centring values that the script prints for the locked
routes. With the board skew raised to 0.6 ns three ports go negative and the
script fails, as it should.
The results of the committed run are in the run records.

Fabric transmit
---------------

A lane carries 600 Mb/s, so the unit interval is 1.667 ns. The far end
deskews every lane on the training pattern and then samples in the middle of
each lane's own eye, so only the eye of each lane matters, not the skew
between lanes.

.. table:: Transmit eye, per lane

   =========================================  ========  ========
   Term                                       ns        Source
   =========================================  ========  ========
   unit interval                              1.667
   ODDRX2F output skew and duty-cycle error   0.20      assumed
   PLL A output jitter, peak to peak          0.10      assumed
   board and connector                        0.05      assumed
   eye left at the far end                    1.32
   eye the far end needs                      0.60      assumed
   margin                                     0.72
   =========================================  ========  ========

The gearing cells take ``tx_clk`` from CLKDIVF at their SCLK input, and the
logic that feeds them runs on the same net, so the 150 MHz register-to-gearing
path is timed by nextpnr as an ordinary ``tx_clk`` path.

Flow-control receive
--------------------

The far end sends a 150 MHz clock centred in the eye of two data lanes at
300 Mb/s each (3.33 ns unit interval). ``fc_rx_clk`` enters on PCLKT2_0, and
``flow/floorplan.py`` binds its DCC to X123/Y46/RDCC0 and locks the pin's
dedicated wire into the centre mux, as for RXC of ports 0 to 2. The clock
reaches the IDDRX1F after the pin-to-DCC delay of that route and the global
network (1.0 ns, assumed). DELAYG delays both data lanes by 50 taps (1.25 ns,
``FC_DELAY_TAPS`` in ``holt_seg_top``), which the host cannot change, so the
taps match a pin-to-DCC delay of 0.25 ns. nextpnr gives the locked route
0.250 ns (five pips of 50 ps), and run 24 read 0.250 ns from the routed SDF
of all four seeds, with the DCC on X123/Y46/RDCC0 on each.

.. table:: Flow-control capture

   =========================================  ========  ==========================
   Term                                       ns        Source
   =========================================  ========  ==========================
   half unit interval either side of centre   1.667
   far-end clock-to-data skew                 0.30      assumed
   tap error against the insertion            0.10      assumed
   IDDRX1F setup or hold                      0.30      assumed
   board skew                                 0.05      assumed
   clock insertion less the data taps         0.00      pin-to-DCC 0.250 ns,
                                                        routed SDF of run 24
   margin on each side                        0.92
   =========================================  ========  ==========================

A clock that arrives later than the taps assume moves the capture edge
towards the end of the eye, so the difference adds to the setup margin and
comes off the hold margin. ``flow/fc_budget.py`` takes the pin-to-DCC
delay from the routed SDF of every seed and the other figures from
``flow/io_budget.txt``:

.. literalinclude:: ../flow/io_budget.txt
   :start-after: # Flow-control receive

It prints one row per seed with the DCC site, the route and both margins. A
seed fails when the route is not locked or does not pass the pin's clock wire,
when the clock has no global network, when the SDF has no delay for it, or
when a margin is below zero, and the script also fails when the delay or the
DCC differs between seeds. ``make full`` keeps its report in ``fc.txt`` beside
``rgmii.txt``. For example, a route across fabric as long as port 3's
(0.946 ns) would leave 1.61 ns of setup and 0.22 ns of hold, and one as long
as port 6's (2.107 ns) would leave -0.94 ns of hold, so the script would fail.

Reference clock and host
------------------------

The 25 MHz reference is on LRC_GPLL0T_IN, the dedicated input of the PLL in
the lower right corner. One PLL takes it from there directly and the other
through the global network, as nextpnr places them. The QSPI port is sampled by
``host_clk`` and its timing budget, which sets the 8 MHz limit on
``qspi_sck``, is in :doc:`interface`.

Predicted capture windows (release 1.2)
---------------------------------------

Release 1.2 lets the host move each port's data taps over the whole range of
0 to 127 and scan for the window in which the port receives without errors
(:doc:`bringup`). Each data pin's DELAYG has become a DELAYF with the same
committed tap, and the pins, I/O standards and clocks stay as they are. This section gives the window that each port should
show, so that a scan on a board can be compared with the budget above.

A tap ``t`` delays the data by ``0.025 t`` ns, and the capture is clean when
the delayed data is stable from the IDDRX1F setup time before the RXC edge at
the cell to its hold time after it. The PHY's data is stable from ``start``
to ``end`` after the RXC edge at the pins, and that edge reaches the cell
after ``C``, the pin-to-DCC delay plus the 1.0 ns global insertion. The
capture is therefore clean for

``C + iddr_hold - end <= 0.025 t <= C - iddr_setup - start``

The predicted window leaves out the spread that the budget takes off each
side (15 % of the pin-to-DCC delay and the board skew). A scan measures one
board at one temperature, where those terms are a fixed offset rather than an
uncertainty, so it should show the whole window if the assumed figures hold.
The width does not depend on the clock path. It is
``(1.0 + 1.0) - 0.3 - 0.3`` = 1.4 ns (56 taps) for the top ports and
``(3.5 - 0.5) - 0.3 - 0.3`` = 2.4 ns (96 taps) for the bottom ports.

For example, port 4 has 1.067 ns from pin to DCC in run 10, so
``C = 1.067 + 1.0`` = 2.067 ns. The lower edge is ``2.067 + 0.3 - 3.5`` =
-1.133 ns, or -45.3 taps, and the upper edge ``2.067 - 0.3 - 0.5`` = 1.267 ns,
or 50.7 taps. Taps -45 to 50 capture cleanly, and the 45 taps below 0 lie
outside the range of the cell. The committed tap 3 is 48.3 taps from the
lower edge and 47.7 from the upper one. The budget takes ``0.15 x 1.067 + 0.05`` =
0.210 ns (8.4 taps) off each side, which leaves -36 to 42, and at tap 3 it
gives ``1.267 - 0.075 - 0.210`` = 0.98 ns of setup slack, as the script
prints.

.. table:: Predicted window of each port, in taps of 25 ps

   ====  =========  ==========  ========  ===========  ========  =========  ===========
   Port  PHY delay  Pin to      Clock at  Predicted    Below 0   Committed  Inside the
                    DCC (ns)    the cell  window                 tap        spread
                                (ns)
   ====  =========  ==========  ========  ===========  ========  =========  ===========
   0     internal   0.250       1.250     22 to 78     none      50         26 to 74
   1     internal   0.250       1.250     22 to 78     none      50         26 to 74
   2     internal   0.250       1.250     22 to 78     none      50         26 to 74
   3     internal   0.946       1.946     50 to 105    none      78         58 to 98
   4     none       1.067       2.067     -45 to 50    45 taps   3          -36 to 42
   5     none       1.975       2.975     -9 to 87     9 taps    39         5 to 73
   6     none       2.107       3.107     -3 to 92     3 taps    44         11 to 77
   7     none       1.889       2.889     -12 to 83    12 taps   36         1 to 70
   ====  =========  ==========  ========  ===========  ========  =========  ===========

The delays are those of run 10 for ports 3 to 7 and the dedicated path of
ports 0 to 2. A route that changes moves its port's window by the change in
delay divided by 25 ps. No window reaches past tap 127, but the four bottom
ports all reach below 0, so a scan of them shows a run cut off at tap 0. The
DELAYF step is taken as the same 25 ps as DELAYG's (``delay_step``, assumed).

A run cut off by the range has only one edge that the scan can see, so its
middle is not the window's. The bring-up guide places the tap half the
predicted width from the visible edge, which is 28 taps for ports 0 to 3 and
48 taps for ports 4 to 7. For port 4 on a board that matches the budget the
scan sees taps 0 to 50, and the tap goes to ``50 - 48`` = 2, with 1.01 ns of
setup and 0.97 ns of hold slack after the spread. The middle of the visible
run, tap 25, would leave only 0.43 ns of setup slack, which was the failing
case V2 of :doc:`design_review`.

The testbench models this timing (:doc:`testbench`), and its scans find
exactly the runs that the formula gives, for example 0 to 45 for port 3 with
its RXC 1.5 ns early. A clean run narrower than the predicted width, or one
shifted from the prediction by more than the spread, means that an assumed
figure does not hold for that board. The board team should find which one before the card
ships, because the budget above rests on them.
