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
route. Release 1.2, for bring-up and field support, is specified and partly
built: the image identifies itself and counts the cells sent and flushed
for each destination.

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
of all RTL, the
reference model's 192 unit tests, the 56 short scenarios of the top-level
testbench (short frames on all eight ports with errors, stalls, every
single-domain reset and the first access after it, register fields, a VLAN
map swap, ECC injection, flow-control clock stops, an absent PHY clock,
drifting clocks, a port reopening inside a frame, also with a tail that
looks like a preamble, the sequence number and hold of release 1.1, and
the identification and cell counts of release 1.2),
and synthesis and packing of the whole design for the device.
`bash .ci/run` installs what is missing, runs `make test` and then checks
that each planted fault in `tests/mutants.tsv` is caught. On a clean clone
of commit ea25feb with an empty HOME it took 15.2 minutes (913 s).

## Full-size runs

| Command | What it does |
|---|---|
| `make release` | every release check below, from committed files (`make -k release` to run on past a failure) |
| `make full` | synthesis, place and route on seeds 1 to 4 side by side, timing summary, clock-crossing bounds on every seed that met, RGMII budget and fixed RXC routes of every seed, placement picture, bitstream |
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

Release 1.1.1 (commit 1d1f028, run 11 in `runs/`) is the last complete
release, and it met every sign-off item. Main now carries the first RTL of
release 1.2: the core clock margin steps, identification (VERSION, BUILD_ID,
FEATURES) and the per-destination cell counts (CELLS_SENT, FLUSHED), and the
RTL of the latency and occupancy monitor. Capture adjust and the lane test
are specified but not built (known issue 11). The table gives the state of
main from run 12, the run of commit 58aec38 from a clean clone with an empty
`build/`. Later commits add planted faults 16 and 17, the monitor, whose
units were run out of context alone (run 13), and documents and run records.

| Requirement | State | Evidence |
|---|---|---|
| Whole function at full size: 8 ports, 128 contexts, 4,096 VLANs, 2,048 cells in 16 banks, 18 lanes, sequence number and hold | built | `rtl/`, synthesised, placed and routed in run 12 |
| Every clock met on the routed device with real pins, hold too, on the committed seed and one of three others | met on all four seeds | run 12: core_clk 92.9, 98.6, 96.1 and 92.5 MHz on seeds 1 (committed) to 4 against 90; tx_clk 207.4 to 224.6 against 150; no hold violation (run 11, release 1.1.1: seeds 1 to 3 met, seed 4 at 85.1 MHz) |
| Every clock on a global network | met on all four seeds | run 12, `flow/timing_summary.py` fails a seed whose promoted clock got no global |
| Every port with its pin and I/O standard, the same pins and clocks as release 1.0 | met | `constraints/holt_seg.lpf` unchanged since release 1.0, checked in CI against the bank plan and the published pin table |
| Clock crossings listed, synchronised and bounded in the routed delays | met on every seed | `flow/cdc_bounds.txt`, 36 of 36 pairs within bound on all four seeds of run 12 |
| Interface timing budgets, assumed figures marked | written, RGMII checked on every seed | `doc/pins.rst`; RGMII budget positive on all four seeds of run 12 (worst 0.50 ns, port 3), every RXC route locked, with the same DCC and delay on every seed |
| Bitstream packs | met | run 12, seed 1 |
| Self-checking top-level testbench in CI | 56 of 56 pass | `make tb-ci`; `bash .ci/run` passed on the clone of run 12 |
| Full-rate runs show the stated rates and the 15 us bound, at reset values and with both features on | 18 of 18 pass in each pass | `make tb-release`: one context at 17.10 M cells/s, 64- and 65-byte frames over 64 and 128 contexts with no drop, a sequence number wrap, a drain started by a burst whose last drop came 8.70 us after it against 21.9 us, worst latency 13.61 us over both passes |
| Release 1.0 cell stream at reset values | every release 1.0 scenario passes; cell counts moved in some (known issue 12) | run 12; r4_long_then_short gives the cells and drops of release 1.0 |
| Access in the first cycle after each reset, per domain, also with both features on | passes | `first_cycle`, `first_cycle_bridge`, `first_cycle_rx3`, `seq_first_cycle`, `seq_resets`, and `ident_registers` for the identification registers |
| Smoke test on the synthesized netlist | passes, at reset values and with both features on | `make gate` in run 12 |
| Short four-state run shows no unknown control output | passes | `make fourstate`: smoke_short, phy_absent_short and smoke_short_features under Icarus |
| 90 % line coverage of the RTL by the testbench | 99.1 % | `make coverage` in run 12: Verilator line points of the RTL over the CI and full-rate runs (1,130 of 1,140); lowest file `hs_rx_mac.sv` at 95.0 % |
| Protocol models | pass | `make model`: link 356,249 states, packer pipeline 1.5 M states (safety, and with liveness), hold 0.9 M and 1.8 M states, no error, each inside its own limit |
| Reference model unit tests | 192 pass | `make model-test` |
| Planted faults caught by CI | 12 of 12, 5 more listed as equivalent | run 12 (10 of 10), and all 12 in `bash .ci/run` on a clean clone of ea25feb; `tests/mutants.tsv`, `doc/verification.rst` |
| Design review table with a test or run per finding | 26 of 29 rows covered, 25 passing in run 12 and V4 passing in CI since, not yet in a run record; V1 to V3 planned | `doc/design_review.rst` |
| No unit grown by more than a tenth (the field upgrade) | met by release 1.1.1 | run 11, `make units`: largest growth the packer, +3.81 % in LUTs. Release 1.2 has no growth limit; run 12 reports the host port at +31.62 % in LUTs against release 1.1.1 (known issue 11) |

## Known issues

1. **Core clock margin is thin on two seeds.** Run 12 meets 90 MHz on every
   seed (92.9, 98.6, 96.1 and 92.5 MHz), but seeds 1 and 4 keep less than a
   tenth of the period. The worst core paths are new: the buffer's read side
   through the transmit FIFO's `word_in` back into the scheduler's
   `accept` (seed 1) or into the FIFO's CRC memory (seed 3), and the
   placement stage's header select from `p3_base` into `p4_header_b`
   (seeds 2 and 4). The beat span, the `ctx_busy` lookup, the packer's state
   memory read and the scheduler's `decision_context`, which limited runs 09
   to 11, are off the list. Run 11 (release 1.1.1) missed core_clk on seed 4
   at 85.1 MHz.
2. **The buffer alone misses its out-of-context aim.** 110.3 MHz against
   120 MHz in `make ooc` on the RTL of run 12 (seed 1), limited by the
   scheduler's path from `t2_context` into `next_single`; 111.4 MHz with
   the buffer of release 1.1.1, limited by a next-cell slot into
   `proposal_group` (`doc/buffer.rst`). Every other unit meets its aim
   (run 12 record). Only seed 1 was run. With the latency monitor the buffer
   is 105.5 MHz on seed 1 and 113.4 MHz on seed 2 (104.3 MHz there before),
   limited by routing-bound scheduler paths that the monitor does not touch,
   and the packer keeps 120.8 MHz (run 13).
3. **The buffer is larger than estimated.** 5,920 and 6,844 LUTs for the
   buffer and the scheduler against 4,500 and 3,500, mostly the 127 tree
   multiplexers of 23 bits in the scheduler. The estimates are not targets.
   The buffer's figure moves by about 400 LUTs between syntheses whose
   buffer RTL is the same (5,530 in run 11).
4. **Admission in the reverse order of the two XOFF views.** When the buffer
   sees an XON first, or the classifier an XOFF first, rule (c) is loosened
   by the destination's tier-2 cells for up to 62 cycles (`tb_xoff_views`).
   A change of XOFF for a destination with many tier-2 cells while the
   backlog sits at its limit could then push frames past the 15 us bound, by
   up to 1.5 us with 64-byte frames and 12.3 us with long frames waiting at
   every port (`doc/rates.rst`). The bench saw 12 units admitted in one
   window, 5 beyond the limit's margin. No top-level run makes such a change
   at the limit, and the design is not changed.
5. **The drain costs throughput in overload.** With 117-byte frames spread
   evenly over 128 contexts (a case not among the committed scenarios) the
   link carried 18.39 M cells/s with the drain against 18.72 M without it.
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
   of the routed clock delay as its allowance for the others.
9. **The gate-level run checks function only.** It has no delays, runs
   neither probe nor the RTL's simulation-only checks, and is two-state.
10. **Designer benches run in the release set, not in CI.** `make benches`
    took 9.3 minutes in run 12.
11. **Release 1.2 is partly built.** Capture adjust (DELAYF and its
    controller) and the fabric lane test and check are specified in the
    interface, clock, pin, link and bring-up pages but are not in the RTL or
    the testbench, so review rows V1 to V3 have no test. The latency and
    occupancy monitor is in the RTL, its unit benches and the top-level
    scenarios (row V4). FEATURES reads 0x3 although the monitor is in, where
    bit 4 is due. The cell counts
    take 64 event accumulators of 8 flops in the host port, which grew by
    1,234 LUTs (+31.62 %); accumulating in LUT RAM would take far less.
12. **The cell stream at reset values is no longer that of release 1.1.1.**
    The classifier's registered `ctx_busy` lookup admits a frame that waited
    on a busy context up to two cycles later, so 14 CI scenarios and 9
    full-rate runs of run 12 close some cells differently from run 11 (at
    most 27 cells in a scenario). Every scenario passes and the worst
    latencies are unchanged, but the plan asks for the release 1.1.1 stream
    with every new setting at its reset value.
13. **One clause of the monitor's rule is not shown by a test.** The
    testbench reaches cells that are left out only because they queue
    behind tier-2 cells of their context (22 in `monitor_xoff_relink`, after
    a relink), but their residuals are above the least of their class, so a
    design that judged them would read the same registers. A planted fault
    that drops the clause was not caught (`doc/verification.rst`).
