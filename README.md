# holt-seg

holt-seg is the ingress segmenter image of a line card's fabric interface, on
a Lattice LFE5U-85F-8 in CABGA756. It receives frames on eight RGMII gigabit
ports, checks them, maps each by VLAN and priority to one of 128 contexts
(32 destination cards, 4 classes), packs their bytes into 64-byte cells,
buffers 2,048 cells with SECDED, and sends the cells over a 9.6 Gb/s LVDS link
under per-destination flow control. A host configures it and reads its
counters over QSPI. Release 1.1, the field upgrade, adds a per-destination
sequence number with a restart flag to the cell header and a programmable
hold that keeps a lightly filled cell open for later frames of its context.
Both are off at reset, and the image then sends the cell stream of
release 1.0. Release 1.1.1 keeps the function of release 1.1, brings the
cell buffer back within its growth limit, counts a frame tail seen at a
port's reopen as the specification says, and locks every receive clock
route. Release 1.2, for bring-up and field support, identifies the image
(VERSION, BUILD_ID, FEATURES), lets the host step each RGMII port's capture
delay to centre its window on the board, tests the fabric and flow-control
lanes with PRBS-31 at both ends, keeps the smallest latency residual of each
class and the buffer's occupancy high-water mark, and counts the cells sent
and flushed for each destination. With every new setting at its reset value
it keeps the function of release 1.1.1 (known issue 12 gives the cell
counts that moved). Release 1.2.1 repairs release 1.2 without new function:
a receive-port reset flushes the frames waiting in the port FIFO, a board
reset or a PLL A unlock sends no stale cell, eight ports of short frames
into one context are admitted at line rate, the flush scanner sweeps four
contexts a cycle so the close margin falls from 36 to 24 ticks, a partial
cell's close threshold counts, as an upper bound, the sendable cells due
before it, so short frames over 128 contexts in strict turn are admitted, also while
destinations are held or a released backlog drains, rule (c) of admission
takes both of its sums from one view of XOFF, so a destination's XOFF
changes cost the others no frame, a drain ends at 30 queued cells, every
flow-control word event is counted, a priority-tagged
frame takes its port's VLAN, the four-state run starts from defined scanner
flops, the packer clears its state memory after reset so that its P1 read
hangs on no flags placed apart, and the flow-control clock route is locked
and checked on every seed.

The design is described in `doc/`, starting at `doc/index.rst`. The cell,
link and flow-control formats are in `doc/formats.rst`, the units and their
signals in `doc/units.rst`, and the registers, QSPI frame and pins in
`doc/interface.rst`. `doc/design_review.rst` is the review table with the test
that covers each finding.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the top level and the units |
| `constraints/` | pins, I/O standards and clocks (`holt_seg.lpf`) |
| `sim/primitives/` | behavioural models of the ECP5 primitives, for simulation only |
| `tb/` | top-level testbench, scenario generator and scoreboard; `tb/unit/` holds the designers' unit benches |
| `model/` | bit-exact Python reference model (`hsmodel`) and the Murphi protocol models |
| `tests/` | scenarios (`cases/`), reference-model unit tests (`unit/`), planted faults (`mutants.tsv`) |
| `flow/` | synthesis, place-and-route and report scripts |
| `runs/` | the record of each full-size run, with a placement picture |

## Tools

Yosys 0.69 with its built-in `read_slang`, nextpnr-ecp5 0.11.1 with the
Trellis database, Verilator 5.046, Icarus Verilog 13 and Python 3 (standard
library only). The Murphi models need Debian's `rumur` and a C compiler.

## Test

```
make test
```

runs what CI runs: the constraint checks, Verilator lint and an Icarus build
of all RTL, the reference model's 238 unit tests, the 73 short scenarios of
the top-level testbench (short frames on all eight ports with errors,
stalls, every single-domain reset and the first access after it, register
fields, a VLAN map swap, ECC injection, flow-control clock stops and bad
words, an absent PHY clock, drifting clocks, a port reopening inside a
frame, also with a tail that looks like a preamble, the sequence number and
hold of release 1.1, and the identification, capture taps, lane test,
monitor and cell counts of release 1.2, with each port's capture timed
against its window, the port reset flush, word phase slip and priority
tag of release 1.2.1, and BUDGET at its largest), with a range checker on
the close threshold distances and the classifier's guard in every run, and
synthesis and packing of the whole design for the device.
`bash .ci/run` installs what is missing, runs `make test` and then checks
that each planted fault in `tests/mutants.tsv` is caught. On a clean clone
of commit b5a3f6e with an empty HOME it took 26 minutes (1,540 s) beside the
full-rate runs and coverage of run 29.

## Full-size runs

| Command | What it does |
|---|---|
| `make release` | every release check below, from committed files (`make -k release` to run on past a failure) |
| `make full` | synthesis, place and route on seeds 1 to 4 side by side, timing summary, clock-crossing bounds on every seed that met, RGMII and flow-control budgets with the fixed RXC and `fc_rx_clk` routes of every seed, placement picture, bitstream |
| `make pnr SEED=n` | one seed |
| `make ooc` | every unit alone, out of context, at about a third above its clock |
| `make units` | LUTs, flops and EBR of every unit from a hierarchical synthesis of the whole design, with each unit's growth against release 1.1.1 (`flow/units_release_1.1.1.txt`) and release 1.0 (`flow/units_baseline.txt`); release 1.2 has no growth limit, so growth is reported, not failed |
| `make benches` | the designers' unit benches under `tb/unit` |
| `make tb-release` | the full-rate testbench runs, at reset values and again with numbering on for every destination and the largest hold |
| `make gate` | the smoke scenario on the synthesized netlist, at reset values and with both features on |
| `make fourstate` | the short four-state runs under Icarus, one of them with both features on |
| `make coverage` | line coverage of the RTL over the CI and release runs, failing below 90 % |
| `make model` | the Murphi models |
| `make bitstream` | packs the committed seed's result |

Every stage reads only committed files, and its results go under `build/`,
keyed by the content of its inputs. Each seed of place and route stops after
80 minutes (`PNR_MINUTES`) and is then reported as failed with the reason.

## Status

Release 1.2.1 (RTL and flow of commit 69febda, run 29 in `runs/`) is the
current release. It repairs release 1.2 without new function (see the
introduction). VERSION reads 0x00010201, BUILD_ID 0xBD3607C8 and FEATURES
0x1F. The table gives the state of main from run 29: place and route, the
four-state and gate-level runs, the unit sizes, the models, the designer
benches and the out-of-context runs on a clean clone of 69febda with an
empty `build/`, and the full-rate runs and coverage on a second clean clone
of it. Later commits change documents and run records only, so BUILD_ID is
the same. No ECO or layout patch was used, and none is kept in the tree.

| Requirement | State | Evidence |
|---|---|---|
| Whole function at full size: 8 ports, 128 contexts, 4,096 VLANs, 2,048 cells in 16 banks, 18 lanes, sequence number and hold, and the bring-up features of release 1.2 | built | `rtl/`, synthesised, placed and routed in run 29 |
| Every clock met on the routed device with real pins, hold too, on the committed seed and one of three others | met on all four seeds; some figures fell against run 26 (known issue 1) | run 29: core_clk 93.4 (seed 1, committed), 97.0, 99.3 and 96.7 MHz against 90; tx_clk 190.9 to 216.7 against 150; fc_rx_clk 160.0 to 180.4 against 150; host_clk 128.7 to 137.4 against 50; receive clocks 158.2 to 211.8 against 125; no hold violation |
| Every clock on a global network | met on every seed | run 29, `flow/timing_summary.py` fails a seed whose promoted clock got no global |
| Every port with its pin and I/O standard, the same pins and clocks as release 1.0 | met | `constraints/holt_seg.lpf` unchanged since release 1.0, checked in CI against the bank plan and the published pin table |
| Clock crossings listed, synchronised and bounded in the routed delays | met on every seed, the committed one among them | `flow/cdc_bounds.txt`, 44 pairs, all within bound on seeds 1 to 4 of run 29; least margin host_clk to core_clk on seed 4, 8.93 ns against 11.1 ns |
| Interface timing budgets, assumed figures marked | written; RGMII and flow-control capture checked on every seed | `doc/pins.rst`; run 29: every RXC route locked with the same DCC and delay on every seed, worst RGMII slack 0.50 ns; `fc_rx_clk` on X123/Y46/RDCC0 over its dedicated route, 0.250 ns from pin to DCC on every seed, 0.92 ns setup and hold margin (`fc.txt`) |
| Bitstream packs | met | run 29, seed 1 (1,467,625 bytes) |
| Self-checking top-level testbench in CI | 73 of 73 pass, with the range checker in every run | `make tb-ci` in `bash .ci/run` on a clean clone of b5a3f6e (RTL of 69febda) with an empty HOME |
| Full-rate runs show the stated rates and the 15 us bound, at reset values and with both features on | 56 of 57 at reset values with one listed miss, and 57 of 57 with both features on | `make tb-release` in run 29: 64- and 65-byte frames over 128 contexts in strict turn with no drop in five phases of the ports, and with no drop of a destination never held while one, two or eight destinations are held, one is held from 40 us in or 34 times, 28 are held at the queue's peaks, or a released backlog drains (twenty-one scenarios); 64-byte frames to eight destinations with no drop through 40 XOFF changes of a destination holding about 630 tier-2 cells; 117-byte frames over 128 contexts in turn at 18.47 M cells/s with 15.4 and 15.7 % dropped (bounds 18.39 M and 15.9 %); one context of 1,522-byte frames; 64- and 65-byte frames from all ports into one context with no drop; five board resets with training first after each; worst latency 14.19 us. `full_65_128ctx_turns_held_peaks_idle` fails on the hold checker at reset values (known issue 4) |
| Release 1.1.1 behaviour at reset values | every earlier scenario passes; the cell stream moved (known issue 12) | run 29 |
| Access in the first cycle after each reset, per domain, also with both features on | passes | `first_cycle`, `first_cycle_bridge`, `first_cycle_rx3`, `seq_first_cycle`, `seq_resets`, `ident_registers`, `tap_committed_capture`, `lane_resets`, `monitor_first_access` |
| Smoke test on the synthesized netlist | passes, at reset values and with both features on | `make gate` in run 29 |
| Short four-state run shows no unknown control output | passes | `make fourstate` in run 29: smoke_short, phy_absent_short and smoke_short_features under Icarus |
| 90 % line coverage of the RTL by the testbench | 99.5 % | `make coverage` in run 29: 1,322 of 1,329 Verilator line points over the CI and release sets; lowest file `hs_rx_mac.sv` at 96.6 % |
| Protocol models | pass | `make model` in run 29: link 356,249 states, packer pipeline 1.5 M states (safety, and with liveness), hold 0.9 M and same stamp 1.8 M states, no error, each inside its own limit |
| Designer benches | pass | `make benches` in run 29, among them the close threshold bench (1,364,701 cycles, 72,960,023 checks, the bound by the sendable cells checked every cycle) and `tb_xoff_views`, which checks the backlog of rule (c) against the buffer's queues at every decision; each of the close threshold bench's 13 planted changes fails it (`make -C tb/unit/packer ahead_planted`, run 26; the unit has not changed since) |
| Reference model unit tests | 238 pass | `make model-test` in `bash .ci/run` |
| Planted faults caught by CI | 19 of 19, 10 more listed as equivalent | `tests/mutants.tsv`, `doc/verification.rst`, `bash .ci/run` on b5a3f6e (29 planted, 0 not caught) |
| Design review table with a test or run per finding | every row covered and passing | `doc/design_review.rst` |
| No unit grown by more than a tenth (the field upgrade) | met by release 1.1.1 | run 11. Releases 1.2 and 1.2.1 have no growth limit; runs 26 and 29 report each unit's size and growth (`runs/`, known issue 17) |

## Known issues

1. **The core clock's margin rests on routing, and some clock figures
   fell.** Run 29 (commit 69febda) meets every clock on all four seeds:
   core_clk 93.4 (seed 1, committed), 97.0, 99.3 and 96.7 MHz against 90.
   The packer's P1 state read hangs on no flags that the placer can put
   apart from P1 and P2 (`doc/packer.rst`, Pipeline), where run 26 missed
   at 85.1 MHz on the committed seed. The worst paths of run 29 are buffer paths
   from the transmit side to the scheduler (seeds 1 and 2, 1.84 ns logic
   and 8.87 ns routing, 1.48 and 8.83 ns), the drain into the buffer's
   allocation (seed 3, 2.20 and 7.87 ns) and P3 into the held-copy update
   (seed 4, 2.02 and 8.33 ns), each about four fifths wire, so the 3.8 % margin
   of the committed seed rests on placement. The 256 slot flags are still
   placed near an edge, behind the registered select into `p2_full`, and
   lie on no worst path. Against run 26 these figures fell and were not
   restored: core_clk on seed 4 (96.7 against 97.2 MHz), fc_rx_clk on seed
   2 (160.0 against 178.3), host_clk on seeds 2 to 4 (128.7, 129.2 and 129.7
   against 136.8, 133.3 and 136.2) and the slowest receive clock on seeds 2
   to 4 (173.4, 158.2 and 166.1 against 174.8, 164.6 and 171.5). Each stays
   far above its target, and the logic of those clocks did not change,
   apart from the BUILD_ID constant. Two
   other attempts were not kept: registering the written flag as the op
   enters P1 (run 27: 80.1, 90.3, 89.8 and 88.7 MHz, the select then
   followed the beat queue's read), and holding the loop's flops and LUTs
   in a fixed region (run 28: 88.5, 86.6, 85.3 and 87.3 MHz, the P3
   registers went with them and the long wire moved onto P3 to P4).
2. **The buffer and the packer alone miss their out-of-context aim.** On
   the RTL of run 26 the buffer reaches 103.4, 110.8 and 105.9 MHz on seeds
   1 to 3 against 120 MHz, up from 101.3, 103.8 and 98.1 MHz in run 25 now
   that it no longer sums tier-2 cells, limited by the queue operation's
   writes into the head LUT RAMs and by the totals cursor, all mostly wire.
   Run 14 gave 105.5 and 113.4 MHz, limited by scheduler paths from
   `t2_context` into `take_drop` and the tree into `next_single`
   (`doc/buffer.rst`); run 29 gives the same three figures. The packer
   reaches 116.2 and 112.1 MHz on seeds 1 and 2 in run 29 (111.4 and 108.4
   MHz in run 26), limited by the scanner's `sweep_index` into a bank's
   `test_later_due`. The classifier meets its aim at 128.1 and 130.3 MHz
   (`runs/26-one-view-and-bulk-moves`).
3. **The buffer is larger than estimated.** 6,153 and 6,851 LUTs for the
   buffer and the scheduler against 4,500 and 3,500 (run 17), mostly the 127
   tree multiplexers of 23 bits in the scheduler. The estimates are not
   targets. The buffer's figure moves by about 400 LUTs between syntheses
   whose buffer RTL is the same.
4. **The hold checker counts sweep steps that the scanner does not take.**
   `full_65_128ctx_turns_held_peaks_idle` fails at reset values, as a listed
   miss, on the hold checker: at the end of its traffic an idle request got
   no idle close within 64 steps while context 1 had been eligible for 778.
   A trace of the scanner showed a run of deadline closes, one every three
   cycles, while the queue emptied. The scanner holds its sweep from a
   deadline close's raise to the cycle after its take, and the checker
   counts the take cycle and the one after it as steps, so its count ran
   ahead of the sweep. The request came before the scanner's round had
   ended and found no candidate, which the packer page allows. The checker
   is not changed in this release, and the same scenario passes with both
   features on.
5. **The drain costs throughput in overload.** With 117-byte frames over
   128 contexts in turn (`full_117_128ctx_turns`) run 29 carried 18.47 M
   cells/s and dropped 15.4 % at reset values (18.47 M and 15.7 % with both
   features on). Before admission had a drain the same traffic carried
   18.72 M cells/s and dropped 13.9 %. A drain drops every frame while the
   queue runs down to 30 cells, which the recovery after a burst needs.
6. **Packer Murphi model is cut down.** The model uses a scaled cell and beat
   size and two frames. Three frames did not finish within five minutes with
   the verifier build of release 1.1 and have not been tried since.
7. **Field upgrade cases not reached at the top level.** The stamp stage's
   forward path (takes of one destination less than four cycles apart) is
   covered only by its unit bench, because the top level never takes a
   destination that often. The scoreboard assumes a SEQ_ENABLE write reaches
   the cells offered from 2 us after it. Planted faults 8 and 9 in the
   scanner survived their checks and are counted as equivalent, one because
   the order among equal deadlines is not specified and one because
   Verilator wraps the wider index (`doc/verification.rst`).
8. **Assumed interface figures.** The RGMII, LVDS and flow-control budgets
   rest on PHY, IOLOGIC and global-network figures marked assumed in
   `doc/pins.rst`; nextpnr times one corner, so the RGMII budget takes 15 %
   of the routed clock delay as its allowance for the others. The delay
   controller's step timing (MOVE held 40 ns, DIRECTION 60 ns ahead) is
   assumed to cover the DELAYF cell's needs and is not a data-sheet figure,
   and the testbench's capture models use the budget's assumed 0.3 ns setup
   and hold with sharp window edges and no jitter.
9. **The gate-level run checks function only.** It has no delays, runs
   neither probe nor the RTL's simulation-only checks, and is two-state. The
   window scan, the PRESENT check and the lane test's stop and relink checks
   read the RTL hierarchy, so they run at RTL only.
10. **Designer benches run in the release set, not in CI.** `make benches`
    took 14 minutes in run 29 beside the other stages. The close threshold
    bench's planted changes (`ahead_planted`) run only by hand.
11. **Lane test corner cases.** LANE_TEST set and cleared within one slot,
    before any pattern slot has gone out, lowers `link_up_tx` for a few
    cycles without restarting the clock monitor (found by reading, not
    tested or specified). The scoreboard's flush window does not reach cells
    that waited in the transmit FIFO through a long link-down, so
    `lane_resets` holds every destination before its tx reset.
12. **The cell stream at reset values is no longer that of release 1.1.1.**
    The classifier's registered `ctx_busy` lookup admits a frame that waited
    on a busy context up to two cycles later, so some scenarios close cells
    differently from run 11 (at most 27 cells in a scenario in run 12).
    Release 1.2.1 moves it further: a frame of a busy context is handed over
    in the cycle the context is released, the scanner sweeps four contexts a
    cycle with a close margin of 24 ticks, a partial cell's close threshold
    counts an upper bound of the sendable cells due before it (known issue
    18), and the scanner's copy write
    and take are registered, so tails close at other times. Every scenario
    that passed before passes and the worst latencies stay within the bound,
    but the plan asks for the release 1.1.1 stream with every new setting at
    its reset value.
13. **One clause of the monitor's rule is not shown by a test.** The
    testbench reaches cells that are left out only because they queue
    behind tier-2 cells of their context (22 in `monitor_xoff_relink`, after
    a relink), but their residuals are above the least of their class, so a
    design that judged them would read the same registers. A hand-planted
    fault that drops the clause was not caught; planted fault 27, which
    inverts the clause, is (`doc/verification.rst`).
14. **The window scans are short and run in the release set only.** Each
    scan takes about 15 minutes of simulation, with a dwell of 5 us per tap
    where the bring-up guide asks for 10 ms, which is enough only because
    the bench's link partner sends 64-byte frames. CI covers the taps with
    written targets (`tap_written_resets`) and the committed taps
    (`tap_committed_capture`).
15. **Two edge cases of the transmit hard reset.** A cell whose slot ended
    in the cycle before a board reset or PLL A unlock counts as sent but is
    lost without a FLUSHED report, as are the cycles held in the ODDRX2F
    cells. A PLL A unlock while `tx_clk` still runs can leave the unreset
    count of cells sent between two values for one cycle and so put one
    flush report off (`doc/link.rst`, found by reading, not simulated).
16. **The hand-over wait is bounded only while the packer runs freely.** A
    frame that waits in the classifier's output register for its busy
    context is not charged for the wait. The argument that the wait ends
    before the counted queue could be sent holds while the packer does not
    stall and no destination with a frame in the packer is held; with a held
    destination the wait can grow by that frame's remaining beats, which is
    not bounded (`doc/ingress.rst`). No scenario has shown a late frame.
17. **The close thresholds by deadline are large.** `hs_packer_ahead` and
    the scanner's per-bank threshold selects took the packing engine from
    9,085 to 14,856 LUTs and from 2,704 to 4,869 flops (run 25 against run
    19). Most of it is the 32 later counts of 12 bits with their shift and
    step, and the five pipeline stages of 16 thresholds. Taking bulk moves
    off every count in place of the moved sums left the packer at 14,903
    LUTs and 4,862 flops in run 26, and the state memory's clear in place of
    the written flags at 14,740 LUTs and 4,742 flops in run 29. The
    classifier's tier-2 copies took it from about 2,750 to 3,374 LUTs and
    from about 1,710 to 2,210 flops, and the buffer fell to 6,432 LUTs and
    5,625 flops. The whole design is 51,530 LUTs flat (run 29). The estimates of the requirements are not targets,
    and the device has room, but a narrower design (fewer near buckets,
    counts held in LUT RAM) was not tried.
18. **Three approximations in the close thresholds.** A tail falls due in
    the order of its deadline only up to the change of the counts in the two
    cycles between the thresholds and the scanner's judge stage, and a tail
    224 ticks or more from its deadline takes the threshold over all
    sendable cells with five cycles more lag than the single threshold had.
    Both can only shift a close by a few cycles, and the second matters only
    with more than 320 sendable cells (`doc/packer.rst`, found by reading, not
    shown by a run). Tier-1 cells that leave the sendable count in bulk, when
    their destination is held or they turn tier 2, come without their
    deadlines. Their number is taken off every later count, so they still
    count against a tail that was open at the hold and is due after them, by
    up to the number moved, until that tail closes, and a cell that rejoins
    the sendable count at a release counts against every tail until it is
    sent. The count so stays an upper bound of the sendable cells due before
    the tail, as the rates page states, and not the exact count. An exact
    count needs each destination's cells per deadline bucket, which the
    unit does not keep. `full_65_128ctx_turns_held_peaks` to `_6`, with 28
    destinations held at the queue's peaks, drop no frame of another
    destination in runs 26 and 29.
19. **The classifier's guard is not seen at the ports.** After a frame is
    sent to the packer, the classifier keeps its context from the next
    candidate for three cycles, until the packer's busy flag can show it. A
    copy that guards the wrong context (`guard_ctx` loaded with the context
    plus one) failed each of the 68 CI scenarios that run the design on the
    range checker's compare alone. No scoreboard check and no simulation
    check of the RTL failed, and no scenario was written to show what the
    guard prevents (`doc/verification.rst`).
