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
cell's close threshold counts only the sendable cells due before it, so short
frames over 128 contexts in strict turn are admitted, also while a
destination is held or a released backlog drains, a drain ends at 30
queued cells, every flow-control word event is counted, a priority-tagged
frame takes its port's VLAN, the four-state run starts from defined scanner
flops, and the flow-control clock route is locked and checked on every
seed.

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
of commit 1251a66 with an empty HOME it took 16 minutes (927 s), and
24 minutes (1,410 s) on 14d2d72 beside the release runs of run 25.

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

Release 1.2.1 (RTL and flow of commit 1a8b35d, run 25 in `runs/`) is the
current release. It repairs release 1.2 without new function (see the
introduction). VERSION reads 0x00010201, BUILD_ID 0xD082FA9C and FEATURES
0x1F. The table gives the state of main from run 25: place and route, the
four-state and gate-level runs, the unit sizes and the models on a clean
clone of 1a8b35d with an empty `build/`, and the simulation checks on a
clean clone of 14d2d72, which adds scenarios, the close threshold bench and
documents and changes no RTL, constraint or flow file. Later commits change
tests, benches, the planted-fault script, documents and run records only, so
BUILD_ID is the same. No ECO or layout
patch was used, and none is kept in the tree.

| Requirement | State | Evidence |
|---|---|---|
| Whole function at full size: 8 ports, 128 contexts, 4,096 VLANs, 2,048 cells in 16 banks, 18 lanes, sequence number and hold, and the bring-up features of release 1.2 | built | `rtl/`, synthesised, placed and routed in run 25 |
| Every clock met on the routed device with real pins, hold too, on the committed seed and one of three others | met on all four seeds | run 25: core_clk 93.9, 92.5, 93.1 and 93.4 MHz on seeds 1 (committed) to 4 against 90 (known issue 1); tx_clk 198.8 to 213.2 against 150; fc_rx_clk 162.8 to 185.5 against 150; host_clk 141.0 to 156.2 against 50; no hold violation |
| Every clock on a global network | met on every seed | run 25, `flow/timing_summary.py` fails a seed whose promoted clock got no global |
| Every port with its pin and I/O standard, the same pins and clocks as release 1.0 | met | `constraints/holt_seg.lpf` unchanged since release 1.0, checked in CI against the bank plan and the published pin table |
| Clock crossings listed, synchronised and bounded in the routed delays | met on every seed | `flow/cdc_bounds.txt`, 44 pairs, all within bound on seeds 1 to 4 of run 25; least margin host_clk to core_clk, 8.94 ns against 11.1 ns |
| Interface timing budgets, assumed figures marked | written; RGMII and flow-control capture checked on every seed | `doc/pins.rst`; run 25: every RXC route locked with the same DCC and delay on every seed, worst RGMII slack 0.50 ns; `fc_rx_clk` on X123/Y46/RDCC0 over its dedicated route, 0.250 ns from pin to DCC on every seed, 0.92 ns setup and hold margin (`fc.txt`) |
| Bitstream packs | met | run 25, seed 1 (1,463,808 bytes) |
| Self-checking top-level testbench in CI | 73 of 73 pass, with the range checker in every run | `make tb-ci` in `bash .ci/run` on a clean clone of 1251a66 with an empty HOME |
| Full-rate runs show the stated rates and the 15 us bound, at reset values and with both features on | 46 of 46 at reset values and 46 of 46 with both features on | `make tb-release` in run 25: 64- and 65-byte frames over 128 contexts in strict turn with no drop in five phases of the ports, and with no drop of another destination while one or two destinations are held, one is held from 40 us in or 34 times, or a released backlog drains (fourteen scenarios); 117-byte frames over 128 contexts in turn at 18.47 M cells/s with 15.4 and 15.7 % dropped (bounds 18.39 M and 15.9 %); one context of 1,522-byte frames; 64- and 65-byte frames from all ports into one context with no drop; drains ending at most 6.69 us after their burst against 21.9 us; five board resets with training first after each; worst latency 14.19 us |
| Release 1.1.1 behaviour at reset values | every earlier scenario passes; the cell stream moved (known issue 12) | run 25 |
| Access in the first cycle after each reset, per domain, also with both features on | passes | `first_cycle`, `first_cycle_bridge`, `first_cycle_rx3`, `seq_first_cycle`, `seq_resets`, `ident_registers`, `tap_committed_capture`, `lane_resets`, `monitor_first_access` |
| Smoke test on the synthesized netlist | passes, at reset values and with both features on | `make gate` in run 25 |
| Short four-state run shows no unknown control output | passes | `make fourstate` in run 25: smoke_short, phy_absent_short and smoke_short_features under Icarus |
| 90 % line coverage of the RTL by the testbench | 99.5 % | `make coverage` in run 25: 1,316 of 1,323 Verilator line points over the CI and release sets; lowest file `hs_rx_mac.sv` at 96.6 % |
| Protocol models | pass | `make model` in run 25: link 356,249 states, packer pipeline 1.5 M states (safety, and with liveness), hold 0.9 M and same stamp 1.8 M states, no error, each inside its own limit |
| Designer benches | pass | `make benches` in run 25, among them the close threshold bench (1,364,701 cycles, 72,960,023 checks, the bound by the sendable cells checked every cycle); each of its 11 planted changes fails it (`make -C tb/unit/packer ahead_planted`) |
| Reference model unit tests | 238 pass | `make model-test` in `bash .ci/run` |
| Planted faults caught by CI | 19 of 19, 10 more listed as equivalent | `tests/mutants.tsv`, `doc/verification.rst`, `bash .ci/run` on 1251a66 (29 planted, 0 not caught) |
| Design review table with a test or run per finding | every row covered and passing | `doc/design_review.rst` |
| No unit grown by more than a tenth (the field upgrade) | met by release 1.1.1 | run 11. Releases 1.2 and 1.2.1 have no growth limit; run 25 reports each unit's growth against run 24 (`runs/25-held-destinations`, known issue 17) |

## Known issues

1. **Core clock margin is thin.** Run 25 meets 90 MHz on all four seeds
   with 92.5 to 93.9 MHz, a margin of 2.8 to 4.3 %. The worst core paths are
   the close threshold unit's `base` into a handover's thermometer code
   (seed 1, 2.53 ns logic and 8.13 ns routing, out to the edge of the
   device), the buffer's queue lookup from `lookup_context` into `op_tier2`
   (seed 2, 2.02 and 8.80 ns) and the free-list RAM into `ptr_fatal` (seeds
   3 and 4, 5.16 and 5.58 ns), so most of them are wire. Run 24 met 94.9,
   97.0 and 97.9 MHz on three seeds and missed by 0.33 MHz on seed 2, and
   runs 18 and 23 showed how far a seed can fall when logic shared with the
   flush scanner is placed beside it at the edge of the device (81.1, 74.5,
   90.2 and 88.2 MHz).
2. **The buffer alone misses its out-of-context aim.** 101.3, 103.8 and
   98.1 MHz on seeds 1 to 3 against 120 MHz on the RTL of run 25, against
   107.5, 103.9 and 111.1 MHz for the buffer of run 24, limited by the queue
   operation's writes into the head LUT RAMs and by the totals cursor, all
   mostly wire (`runs/25-held-destinations`). A trial that moved the queue
   events' bucket select a stage later did no better across seeds. Run 14
   gave 105.5 and 113.4 MHz, limited by scheduler paths from `t2_context`
   into `take_drop` and the tree into `next_single` (`doc/buffer.rst`). The
   packer alone reaches 109.9 MHz against the same aim, limited by the
   placement stage.
3. **The buffer is larger than estimated.** 6,153 and 6,851 LUTs for the
   buffer and the scheduler against 4,500 and 3,500 (run 17), mostly the 127
   tree multiplexers of 23 bits in the scheduler. The estimates are not
   targets. The buffer's figure moves by about 400 LUTs between syntheses
   whose buffer RTL is the same.
4. **Admission in the reverse order of the two XOFF views.** When the buffer
   sees an XON first, or the classifier an XOFF first, rule (c) is loosened
   by the destination's tier-2 cells for up to 62 cycles (`tb_xoff_views`).
   A change of XOFF for a destination with many tier-2 cells while the
   backlog sits at its limit could then push frames past the 15 us bound, by
   up to 1.5 us with 64-byte frames and 12.3 us with long frames waiting at
   every port (`doc/rates.rst`). The bench saw 12 units admitted in one
   window, 5 beyond the limit's margin. No top-level run makes such a change
   at the limit, and the design is not changed.
5. **The drain costs throughput in overload.** With 117-byte frames over
   128 contexts in turn (`full_117_128ctx_turns`) run 25 carried 18.47 M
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
    took 9 minutes in run 25 beside the other stages. The close threshold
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
    counts only the sendable cells due before it, and the scanner's copy write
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
    19), and the whole design to 51,213 LUTs flat. Most of it is the 32 later
    counts of 12 bits with their shift and step, and the five pipeline stages
    of 16 thresholds. Leaving out the blocked cells added 68 LUTs and 67 flops
    to the packer and 69 LUTs and 54 flops to the buffer (run 25 against run
    24). The estimates of the requirements are not targets, and the device
    has room, but a narrower design (fewer near buckets, counts held in LUT
    RAM) was not tried.
18. **Three approximations in the close thresholds.** A tail falls due in
    the order of its deadline only up to the change of the counts in the two
    cycles between the thresholds and the scanner's judge stage, and a tail
    224 ticks or more from its deadline takes the threshold over all
    sendable cells with five cycles more lag than the single threshold had.
    Both can only shift a close by a few cycles, and the second matters only
    with more than 320 sendable cells (`doc/packer.rst`, found by reading, not
    shown by a run). Tier-1 cells that leave the sendable count in bulk, when
    their destination is held or they turn tier 2, still count as due before
    every tail for 33 to 64 buckets (47 to 91 us), because their deadlines
    are not known then. With short frames a destination seldom has more than
    two such cells (`full_65_128ctx_turns_held_late` moved one or two, and
    `_held_flap` at most three at once), but a destination held with a long
    queue of tier-1 cells shortens every hold by 0.625 ticks a cell for that
    time. No run holds such a destination while short frames run in step.
19. **The classifier's guard is not seen at the ports.** After a frame is
    sent to the packer, the classifier keeps its context from the next
    candidate for three cycles, until the packer's busy flag can show it. A
    copy that guards the wrong context (`guard_ctx` loaded with the context
    plus one) failed each of the 68 CI scenarios that run the design on the
    range checker's compare alone. No scoreboard check and no simulation
    check of the RTL failed, and no scenario was written to show what the
    guard prevents (`doc/verification.rst`).
