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
release 1.0.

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

runs what CI runs: the constraint checks, Verilator lint of all RTL, the
reference model's 192 unit tests, the 47 short scenarios of the top-level
testbench (short frames on all eight ports with errors, stalls, every
single-domain reset and the first access after it, register fields, a VLAN
map swap, ECC injection, flow-control clock stops, an absent PHY clock,
drifting clocks, a port reopening inside a frame, and the sequence number
and hold of release 1.1), and synthesis and packing of the whole design for
the device. `bash .ci/run` installs what is missing, runs `make test` and
then checks that each planted fault in `tests/mutants.tsv` is caught.
On a clean clone of commit b942c3f it took 11.5 minutes.

## Full-size runs

| Command | What it does |
|---|---|
| `make release` | every release check below, from committed files (`make -k release` to run on past a failure) |
| `make full` | synthesis, place and route on seeds 1 to 4 side by side, timing summary, clock-crossing bounds on every seed that met, RGMII budget and fixed RXC routes of every seed, placement picture, bitstream |
| `make pnr SEED=n` | one seed |
| `make ooc` | every unit alone, out of context, at about a third above its clock |
| `make units` | LUTs, flops and EBR of every unit from a hierarchical synthesis of the whole design, failing when a unit is more than a tenth above the release 1.0 table (`flow/units_baseline.txt`) |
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

This is release 1.1, the field upgrade. Its figures come from run 10 in
`runs/`, the release run of commit 070c35c from a clean clone with an empty
`build/`. Later commits change documents and run records only. Every
sign-off item is met except the growth limit of one unit (known issue 2).
Run 09 is the first release run of release 1.1, which missed core_clk on
the committed seed. Release 1.0 is run 07 (commit 792a017).

| Requirement | State | Evidence |
|---|---|---|
| Whole function at full size: 8 ports, 128 contexts, 4,096 VLANs, 2,048 cells in 16 banks, 18 lanes, sequence number and hold | built | `rtl/`, synthesised, placed and routed in run 10 |
| Every clock met on the routed device with real pins, hold too, on the committed seed and one of three others | met on all four seeds | run 10: core_clk 102.1, 90.9, 94.2 and 97.6 MHz on seeds 1 (committed) to 4 against 90, tx_clk 213.7 to 233.6 against 150, no hold violation; seed 2 has 0.11 ns of slack (known issue 1) |
| Every clock on a global network | met on all four seeds | run 10, `flow/timing_summary.py` fails a seed whose promoted clock got no global |
| Every port with its pin and I/O standard, the same pins and clocks as release 1.0 | met | `constraints/holt_seg.lpf` unchanged since release 1.0, checked in CI against the bank plan and the published pin table |
| Clock crossings listed, synchronised and bounded in the routed delays | met on every seed | `flow/cdc_bounds.txt`, 36 of 36 pairs within bound on all four seeds of run 10 |
| Interface timing budgets, assumed figures marked | written, RGMII checked on every seed | `doc/pins.rst`; RGMII budget positive on all four seeds of run 10 (worst 0.50 ns, port 3), every RXC route locked with the same delay on every seed |
| Bitstream packs | met | run 10, seed 1 |
| Self-checking top-level testbench in CI | 47 of 47 pass | `make tb-ci`; `bash .ci/run` passed on the release clone of run 10 |
| Full-rate runs show the stated rates and the 15 us bound, at reset values and with both features on | 16 of 16 pass in each pass | `make tb-release`: one context at 17.10 M cells/s, 64- and 65-byte frames over 64 and 128 contexts with no drop, worst latency 13.61 us over both passes |
| Release 1.0 cell stream at reset values | every release 1.0 scenario passes unchanged | run 10; r4_long_then_short gives the cells and drops of release 1.0 |
| Access in the first cycle after each reset, per domain, also with both features on | passes | `first_cycle`, `first_cycle_bridge`, `first_cycle_rx3`, `seq_first_cycle`, `seq_resets` |
| Smoke test on the synthesized netlist | passes, at reset values and with both features on | `make gate` in run 10 |
| Short four-state run shows no unknown control output | passes | `make fourstate`: smoke_short, phy_absent_short and smoke_short_features under Icarus |
| 90 % line coverage of the RTL by the testbench | 99.0 % | `make coverage` in run 10: Verilator line points of the RTL over the CI and full-rate runs (1,086 of 1,097); lowest file `hs_rx_mac.sv` at 92.7 % |
| Protocol models | pass | `make model`: link 356,249 states, packer pipeline 1.5 M states, hold 0.9 M and 1.8 M states, no error |
| Reference model unit tests | 192 pass | `make model-test` |
| Planted faults caught by CI | 6 of 6, 5 more listed as equivalent | `tests/mutants.tsv`, `doc/verification.rst` |
| Design review table with a test or run per finding | 24 of 24 rows covered, all passing in run 10 | `doc/design_review.rst` |
| No unit grown by more than a tenth | **not met** for the cell buffer | run 10, `make units`: cell buffer and queue manager +10.15 % in LUTs, every other unit within a tenth, no EBR change (known issue 2) |

## Known issues

1. **Core clock margin is thin on three seeds.** Run 10 meets 90 MHz on
   every seed (102.1, 90.9, 94.2 and 97.6 MHz), but seeds 2 to 4 each keep a
   path within a tenth of the period: the packer's state memory read from
   `p1_beat` into `p2_state` (seed 2, 0.11 ns of slack), the buffer's
   `total_cursor` into its `count_visit` LUT RAM (seed 3), and the packer's
   beat span into `p1_limit` at SEL (seed 4). Runs 08 to 10 removed the
   share compare, the `ctx_held` lookup and the packer's slot stall from the
   critical paths. The classifier's 128-way `ctx_busy` lookup (run 09,
   seed 3) is also still in place. The next steps are registering the span
   when a beat is issued, and a local `ctx_busy` copy with one more guard
   cycle after a hand-over.
2. **The cell buffer grew by more than a tenth.** 6,416 LUTs against 5,825
   in release 1.0 (+10.15 %, 9 LUTs over the limit). The stamp stage itself
   is 206 LUTs. The rest is ABC mapping the buffer's unchanged logic to 386
   more LUT4: the release 1.0 buffer with an unused 32-bit input port added
   gives exactly the release 1.1 figure, and without ABC's choice step the
   release 1.0 buffer maps to 3,592 LUT4 either way, so the release 1.0
   baseline was a favourable mapping (`doc/buffer.rst`). Registering the
   enables in the buffer made it worse (+10.78 %). A lasting pass needs a
   real cut of more than 40 LUTs in the unit.
3. **The buffer alone misses its out-of-context aim.** 105.5 to 112.5 MHz
   against 120 MHz in release 1.0, and 99.5 to 106.5 MHz on five seeds
   with the field upgrade (the out-of-context runs in `doc/buffer.rst`, made
   before run 10 and not repeated in it),
   limited by the queue-operation lookup, the sweep's head-deadline lookup
   and the scheduler's root select.
4. **The buffer is larger than estimated.** 6,416 and 6,860 LUTs for the
   buffer and the scheduler against 4,500 and 3,500, mostly the 127 tree
   multiplexers of 23 bits in the scheduler. The estimates are not targets.
5. **A frame tail that starts with 0xD5 after a reopen.** The L6 tests show
   a tail counted once as a code error and not delivered. From reading the
   MAC, a tail whose first byte after the reopen is 0xD5 (or 0x55 then 0xD5)
   would be taken as a frame start and counted as an FCS error or runt
   instead. This is not tested.
6. **Recovery after a smaller burst is bounded only for one case.**
   `recovery_half_burst` (half the largest accepted burst) showed no drop on
   four seeds, but it never started the drain, so the derived 18.5 us was
   not stressed, and other burst sizes are not shown. In the reverse order
   of the two XOFF views, rule (c) is loosened by the destination's tier-2
   cells for up to about 50 cycles; this was not measured.
7. **The drain costs throughput in overload.** With 117-byte frames spread
   evenly over 128 contexts (a case not among the committed scenarios) the
   link carried 18.39 M cells/s with the drain against 18.72 M without it.
8. **Packer Murphi model is cut down.** Three frames did not finish within
   five minutes, so liveness is checked with one frame and safety with two,
   at a scaled cell and beat size. The hold run with a shared stamp took
   295 s in run 10, under the load of the other release checks, 5 s inside
   the five-minute limit.
9. **Field upgrade cases not reached at the top level.** No top-level run
   reaches a counter wrap (at most 42,166 cells to one destination), the
   same-stamp case of the idle close and the stamp stage's forward path are
   covered only by unit benches and the Murphi model, and a planted fault
   that keeps the age test at hold 0 after a budget write is not caught by
   `hold_budget_write`. The scoreboard assumes a SEQ_ENABLE write reaches
   the cells offered from 2 us after it. Planted faults 8 and 9 in the
   scanner survived their checks and are counted as equivalent, one because
   the order among equal deadlines is not specified and one because
   Verilator wraps the wider index (`doc/verification.rst`).
10. **Assumed interface figures.** The RGMII, LVDS and flow-control budgets
    rest on PHY, IOLOGIC and global-network figures marked assumed in
    `doc/pins.rst`; nextpnr times one corner, so the RGMII budget takes 15 %
    of the routed clock delay as its allowance for the others. Ports 0 to 2
    reach their clock buffers on the dedicated path because the global
    clock order leaves suitable DCC sites free, not because they are locked.
11. **The gate-level run checks function only.** It has no delays, runs
    neither probe nor the RTL's simulation-only checks, and is two-state.
12. **Designer benches run in the release set, not in CI.** `make benches`
    took 7 to 10 minutes in runs 09 and 10.
