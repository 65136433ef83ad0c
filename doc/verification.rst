Verification
============

Sign-off rests on one self-checking testbench on the real top level, with a
bit-exact Python model of the classifier and packer as the reference. The
testbench drives ``holt_seg_top`` at its pins, so the PLL, I/O cell and
gearing models of ``sim/primitives`` sit in the path, and each scenario is
checked end to end from RGMII nibbles to LVDS lanes. Two Murphi models check
the link protocol and the packer pipeline, and the flow adds
lint, synthesis, a gate-level smoke test, a four-state run and line coverage.
:doc:`testbench` describes how a scenario is written.

Testbench
---------

The bench has these parts:

* Eight RGMII PHY models, each on its own 125 MHz clock with an offset within
  +/-100 ppm and a slow drift. RXC is delayed 2.0 ns from the data, an assumed
  PHY setting. A model can send bad FCS, runts, oversize frames and RX_ER in
  mid-frame, can stop its clock, and records the time of each frame's last
  byte at the pins.
* A fabric receiver model that samples the 16 data lanes and the frame lane
  on both edges of the forwarded clock, aligns to the slot marker, checks the
  CRC-24 of every slot, reports far lock after 16 good training slots, and
  logs each cell with its slot type, CRC result and the time of its last
  byte at the pins.
* A flow-control transmitter model that sends a word every 16 ``fc_clk``
  cycles with the XOFF vector of the scenario's schedule and the far lock of
  the receiver model. It can corrupt words, stop its clock and run at a wrong
  frequency.
* A QSPI host model with write and read tasks per :doc:`interface`. It checks
  the status marker of each read and can time an access to the first cycle
  after a reset ends.
* A scoreboard in Python that runs after the simulation.

From the pins the earliest register access after a soft reset is released
comes about 2.5 us later, because the QSPI frame that releases it must end
first. The reset tests make that access. The register port in the very first
cycle after its domain's release is exercised by ``first_cycle``, which
drives the bridge directly.

The scoreboard checks in each scenario that:

* all slot CRCs are good, except for cells sent bad on purpose,
* all cells unpack, and each good admitted frame comes back byte-exact,
  FCS included, and in order within its context for each port,
* the cell stream of each context equals the reference model's for the
  recovered frame order and close points (a cell closed before it was full
  marks a close point),
* each bad frame is counted in its counter and never delivered,
* no good frame is lost except by admission, an unmapped VLAN, a lack of
  port FIFO space or, in the reset tests, the flushes that :doc:`clocks`
  lists, and each of these losses equals its counter,
* the latency of each frame whose destination was not held between its two
  pin times is at most 15 us.

Latency runs from the RXC edge that carries the frame's last nibble at the
PHY pins to the end of the slot that carries the frame's last segment at the
fabric pins. That end is up to 47 ns later than the frame's own last byte, so
the figure errs on the safe side. :doc:`testbench` gives the windows in which
a destination counts as held.

Tests
-----

``python3 tb/run.py --ci`` runs the CI set (``make tb-ci``), and
``python3 tb/run.py <test>`` runs any test by name. Each test is a scenario
file in ``tests/cases`` of the same name.

.. table:: CI tests (short, with stalls, errors, resets and drifting clocks)

   ================  ====================================================================
   Test              What it shows
   ================  ====================================================================
   bench_models      The bench models agree with each other and with the reference model,
                     without the design: PHY model against a small decoder, fabric
                     receiver against lanes from the model, flow-control model against
                     its word check.
   bench_qspi        The QSPI host model against the design's QSPI slave and a simple
                     responder, including an IN_RESET status.
   bench_scoreboard  The scoreboard passes a consistent set of logs and fails a copy with
                     one cell byte changed.
   first_cycle       The register bridge alone, with a request raised one cycle before,
                     in and one cycle after the release of the far reset. The outcomes of
                     the interface page, no access carried out late.
   smoke             All eight ports, frames of 64 to 1,522 bytes, a few errors of every
                     kind, drifting clocks and one fabric stall through XOFF. All
                     scoreboard checks.
   r8_frames         113-, 114-, 115- and 65-byte frames into empty and partly filled
                     contexts, with closes in between, equal to the model cell by cell
                     (R8).
   registers         Reset values, read and write fields and w1c bits of the host, core
                     and tx blocks, refused addresses, a bad command byte, counter
                     capture and CLEAR against counting traffic.
   map_swap          VLAN map writes, a SWAP and the background copy during traffic. No
                     frame is routed by a mix of copies, writes while BUSY are refused.
   ecc_inject        One-bit and two-bit injections. The one-bit word is corrected and
                     counted, the two-bit cell goes out with an inverted CRC, is dropped
                     by the receiver model and is counted.
   admission_edge    The buffer held at the admission edge by a held destination while
                     idle and deadline closes race admitted frames. The units assertion
                     never fires and no good frame is lost except by admission (R5).
   sync_tails        Eight ports end 64-byte frames in the same tick into 128 fresh
                     contexts, then stop. All frames meet the bound (D2).
   reset_core        Core reset alone in mid-traffic, and a register read in the first
                     cycle after it ends. No stale cell reaches the wire, the outcome is
                     as the clocks page gives (R6).
   reset_tx          Tx reset alone in mid-traffic. No cell is cut, the link relinks,
                     first access after release reads reset values (R6).
   reset_fc          Fc reset alone in mid-traffic. All destinations held, relink from a
                     fresh hunt, no cell lost from the buffer (R6).
   reset_rx3         Port 3 reset alone in mid-traffic, landing while the packer reads
                     one of its frames. The reset waits for the frame, flushed frames are
                     counted, the other ports and contexts run on (R6, L4).
   reset_pin         Board reset through rst_n in mid-traffic, then reconfiguration and
                     the earliest register access.
   reset_host        Host reset while core and tx soft resets are held. They are released
                     and the next QSPI frame is served (R6).
   xoff_hold         One destination held while the others run. Its cells wait in tier 2,
                     the others keep the bound and lose nothing (R3, short).
   fc_clk_stop       fc_clk stops for 20 us. The last cell starts less than 1 us after
                     the stop, and relink needs fresh words with far lock (R7).
   fc_clk_wrong      fc_clk 30 % slow for 20 us. The monitor calls it lost within 1 us
                     and the link stays down until 150 MHz returns (R7).
   dead_phy          The clock of port 5 stops in mid-traffic. The other ports keep line
                     rate and the bound, alive falls and PORT_DEAD is raised.
   ================  ====================================================================

.. table:: Full-rate tests (Verilator, outside CI, needed for a release)

   =====================  ===============================================================
   Test                   What it shows
   =====================  ===============================================================
   full_1522_one_context  Eight ports of 1,522-byte frames into one context at line rate.
                          No port FIFO overflow, no slot written while draining, the
                          bound on all frames (R2, L3).
   full_64_64ctx          64-byte frames at line rate over 64 contexts. Line rate, no
                          admission drop, the bound (R1).
   full_64_128ctx         As above over 128 contexts (R1).
   full_65_64ctx          65-byte frames over 64 contexts (R1).
   full_65_128ctx         65-byte frames over 128 contexts, the tightest case inside the
                          envelope (R1, D2). Reports the cell rate (13.57 M cells/s
                          expected).
   full_117_128ctx        117-byte frames over 128 contexts, outside the envelope. The
                          bound kept, the link full, the excess counted as admission
                          drops (R1, L1).
   xoff_beyond_fill       Destination 0 held for 5 ms, past its fill time, while the
                          others run at line rate. No loss for the others (R3).
   r4_long_then_short     Eight 1,522-byte frames to one context, then 64-byte frames to
                          other contexts. The bound on all frames (R4 case A, D3).
   r4_backlog_release     A 213-cell backlog released at XON while fresh 64-byte frames
                          of other destinations arrive. The bound on fresh frames, the
                          backlog drains, rule (d) drops end (R4 case B, L2).
   xon_release_1518       One destination held until it reaches its limit (about 900
                          cells), then released at XON while line-rate 1,518-byte frames
                          run to the other destinations. Tier 1 keeps line rate and the
                          bound while tier 2 drains (D1).
   full_mixed             Random lengths and contexts inside the envelope at line rate on
                          all ports for 10 ms. Worst latency reported (D3).
   fc_clk_stop_1ms        fc_clk stopped for 1 ms. Stop time and relink measured (R7).
   =====================  ===============================================================

The CI set must stay under about eight minutes of simulation. The full-rate
tests run long enough to reach steady state and report frames, cells, drops
and worst latency.

Protocol models
---------------

``make model`` runs the two Murphi models with Rumur outside CI. The link
model covers bring-up, relink, the fc_clk monitor with a clock stop and XOFF
as a level. It checks that no cell is sent while the far end is not locked or
the link is down, that relink needs fresh words with far lock, freedom from
deadlock, and the skid bound. The packer model covers the context-state
pipeline cycle by cycle with its bypass, close ops and the slot hand-off, at
two contexts, two ports and two slots. It checks slot ownership, data, cell
order and deadlock. Each counterexample becomes a scenario in
``tests/cases``. :doc:`models` gives their sizes, run times, what they leave
out and what they found.

Reference model
---------------

The model in ``model/hsmodel`` is the definition the scoreboard compares
against. Its unit tests in ``tests/unit`` are written from :doc:`formats` and
:doc:`units` alone and run in CI (``make model-test``). They cover the three
CRCs against their published check values, header and sub-header encodings,
the worked example of :doc:`formats` byte by byte, the 113-, 114- and 115-byte
frames, closes with 0 to 3 and 58 free bytes, unpacking of each cell kind,
random round trips, malformed cells, the flow-control word, the lane mapping,
classification and the reservation.

Lint, synthesis and implementation
----------------------------------

.. table:: Flow checks

   ====================  ============================================  =======
   Check                 What passes                                   Set
   ====================  ============================================  =======
   ``make lint``         ``verilator --lint-only -Wall`` with no       CI
                         warning, waivers only with a reason
   parse and compile     Yosys ``read_slang`` and ``iverilog -g2012``  CI
                         on all RTL
   ``make synth``        ``synth_ecp5`` with the cell counts checked   CI
                         (``flow/check_synth.py``)
   ``make pack``         the netlist packs for the device              CI
   ``make constraints``  every port has its pin and I/O standard       CI
   ``make mutants``      each planted fault is caught                  CI
   ``make seeds``        all clocks met, hold too, on the committed    release
                         seed and on at least one of three others,
                         all four reported
   ``make full``         seeds, crossing bounds                        release
                         (``flow/cdc_check.py``), placement picture
   ====================  ============================================  =======

No option that allows failing or unconstrained timing is used anywhere.

The planted faults are rows of ``tests/mutants.tsv``, drawn by
``flow/mutants.py`` from a fixed list of operators, at least three of them
and one in the constraints. The table is committed before any run, and rows
are only added.

Gate-level smoke test
---------------------

The ``smoke`` scenario also runs on the synthesized netlist (Yosys
``write_verilog`` of the ``synth_ecp5`` result with the ECP5 cell models) and
must pass the same scoreboard. It is a release check.

Four-state run
--------------

A short part of ``smoke`` (its first frames on all ports, one register read)
runs under Icarus with four-state values. After reset no control output
(``fab_tx_d``, ``fab_tx_frame``, ``fab_tx_clk``, ``qspi_io`` while driven,
``host_irq_n``) may be X or Z, and the run fails on the first one that is.

Coverage
--------

The CI tests run with Verilator line coverage, merged over all of them with
``verilator_coverage``. The goal is 90 % of the RTL's lines. Lines that no
test reaches are listed with the reason, and a line left out of the count
needs one.

Designer benches
----------------

``tb/unit`` holds the unit designers' benches. They help bring a unit up
and are not part of sign-off.

State
-----

None of the tests above has run on the design yet. Scenario files exist for
the tests that :doc:`testbench` lists. ``reset_host``, ``first_cycle``,
``registers``, ``map_swap``, ``ecc_inject``, ``admission_edge``,
``sync_tails``, ``xon_release_1518`` and ``full_mixed`` are planned and have
none yet. The gate-level smoke test, the four-state run, the coverage
measurement and the parse-and-compile check have no make target yet. The
review table in :doc:`design_review` holds the state of each test that covers
a finding.
