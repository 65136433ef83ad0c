# holt-seg

holt-seg is the ingress segmenter image of a line card's fabric interface, on
a Lattice LFE5U-85F-8 in CABGA756. It receives frames on eight RGMII gigabit
ports, checks them, maps each by VLAN and priority to one of 128 contexts
(32 destination cards, 4 classes), packs their bytes into 64-byte cells,
buffers 2,048 cells with SECDED, and sends the cells over a 9.6 Gb/s LVDS link
under per-destination flow control. A host configures it and reads its
counters over QSPI.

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
reference model's 162 unit tests, the 31 short scenarios of the top-level
testbench (short frames on all eight ports with errors, stalls, every
single-domain reset and the first access after it, register fields, a VLAN
map swap, ECC injection, flow-control clock stops, an absent PHY clock and
drifting clocks), and synthesis and packing of the whole design for the
device. `bash .ci/run` installs what is missing, runs `make test` and then
checks that each planted fault in `tests/mutants.tsv` is caught. On a clean
clone it took 8.4 minutes.

## Full-size runs

| Command | What it does |
|---|---|
| `make release` | every release check below, from committed files (`make -k release` to run on past a failure) |
| `make full` | synthesis, place and route on seeds 1 to 4 side by side, timing summary, clock-crossing bounds, RGMII budget of every seed, placement picture, bitstream |
| `make pnr SEED=n` | one seed |
| `make ooc` | every unit alone, out of context, at about a third above its clock |
| `make units` | LUTs, flops and EBR of every unit from a hierarchical synthesis of the whole design |
| `make tb-release` | the full-rate testbench runs |
| `make gate` | the smoke scenario on the synthesized netlist |
| `make fourstate` | the short four-state runs under Icarus |
| `make coverage` | line coverage of the RTL over the CI and release runs, failing below 90 % |
| `make model` | the Murphi models |
| `make bitstream` | packs the committed seed's result |

Every stage reads only committed files, and its results go under `build/`,
keyed by the content of its inputs. Each seed of place and route stops after
80 minutes (`PNR_MINUTES`) and is then reported as failed with the reason.

## Status

This is release 1.0. Its figures come from the release run, run 07 in
`runs/`, made from a clean clone of commit 792a017 with an empty `build/`.
Later commits change documents and run records and add the `make release`
target, and one replaces two Gray-code expressions of the receive port with
the package's `to_gray` and removes the package's unused `from_gray`, which
changes no logic (CI set and packing rerun). Otherwise the RTL, constraints,
testbench and flow steps are those of 792a017.

| Requirement | State | Evidence |
|---|---|---|
| Whole function at full size: 8 ports, 128 contexts, 4,096 VLANs, 2,048 cells in 16 banks, 18 lanes | built | `rtl/`, synthesised, placed and routed in run 07 |
| Every clock met on the routed device with real pins, hold too, on the committed seed and one of three others | met on seeds 1 (committed) and 4 | run 07: core_clk 94.5 and 93.3 MHz against 90, tx_clk 224.1 and 232.7 against 150, no hold violation; seeds 2 and 3 miss core_clk (known issue 1) |
| Every clock on a global network | met on all four seeds | run 07, `flow/timing_summary.py` fails a seed whose promoted clock got no global |
| Every port with its pin and I/O standard | met | `constraints/holt_seg.lpf`, checked in CI against the bank plan and the published pin table |
| Clock crossings listed, synchronised and bounded in the routed delays | met on seed 1 | `flow/cdc_bounds.txt`, 36 of 36 pairs within bound |
| Interface timing budgets, assumed figures marked | written, RGMII checked on every seed | `doc/pins.rst`; RGMII budget positive on all four seeds of run 07 (worst 0.50 ns, port 3) |
| Bitstream packs | met | run 07, seed 1 |
| Self-checking top-level testbench in CI | 31 of 31 pass | `make tb-ci`; `bash .ci/run` passed in 504 s on the release clone |
| Full-rate runs show the stated rates and the 15 us bound | 13 of 13 pass | `make tb-release`: one context at 17.10 M cells/s, 64- and 65-byte frames over 64 and 128 contexts with no drop, worst latency 13.61 us over all runs |
| Access in the first cycle after each reset, per domain | passes | `first_cycle`, `first_cycle_bridge`, `first_cycle_rx3` (which domain where: `doc/verification.rst`) |
| Smoke test on the synthesized netlist | passes | `make gate` in run 07, with the same frame, cell and latency figures as the RTL run; fails on a planted LUT |
| Short four-state run shows no unknown control output | passes | `make fourstate`: smoke_short and phy_absent_short under Icarus |
| 90 % line coverage of the RTL by the testbench | 98.8 % | `make coverage`: Verilator line points of the RTL over the CI and full-rate runs; lowest file `hs_rx_mac.sv` at 92.7 % |
| Protocol models | pass | `make model`: link 356,249 states, packer pipeline 1.5 M states, no error |
| Reference model unit tests | 162 pass | `make model-test` |
| Planted faults caught by CI | 3 of 3 | `tests/mutants.tsv` |
| Design review table with a test or run per finding | 17 of 18 rows covered and passing | `doc/design_review.rst`; L6 has no test yet |
| Per-unit resources for the field upgrade | recorded | run 07, `make units` |

## Known issues

1. **Core clock met on two of four seeds.** Seeds 1 and 4 reach 94.5 and
   93.3 MHz, seeds 2 and 3 only 84.0 and 79.5 MHz. Seed 2 fails on the
   scheduler's tier-2 share compare, whose carry chain is placed near the host
   block that holds the share setting (4.2 ns of one route). Seed 3 fails on
   the classifier's `ctx_held[cand_ctx]` lookup of buffer flags placed far
   away. The next steps are a local copy of the share setting in the scheduler
   and a lookup a cycle earlier. The attempts so far: three rounds of
   pipelining in the scheduler, a registered take with a localised drop check,
   a region holding the scheduler and queue manager together (no gain, not
   kept), and cut points in the hold view, the frame hand-over and the
   descriptor intake (run 07).
2. **The buffer alone misses its out-of-context aim.** 105.5 to 112.5 MHz
   against 120 MHz over the last two rounds, limited by the queue-operation
   lookup and the sweep's head-deadline lookup, each with about 7 ns of
   routing in 9.
3. **The buffer is larger than estimated.** 12,651 LUTs against 4,500 for the
   buffer and 3,500 for the scheduler, mostly the 127 tree multiplexers of
   23 bits. The estimates are not targets.
4. **A frame tail after a reset is counted as a code error** (review row L6).
   A frame still on the wire when a port reopens is counted once in CODE_ERR
   and not delivered. The reset tables now say so; no test shows it yet.
5. **Recovery after a smaller burst is not bounded by the arithmetic.** The
   recovery time of `doc/rates.rst` is derived for a burst that fills the
   backlog limit. A review could not build an in-envelope burst that leaves
   the queue deep enough to stop merging without starting the drain early,
   but it is not shown either way. In the reverse order of the two XOFF views,
   rule (c) is loosened by the destination's tier-2 cells for up to about
   50 cycles; this was not measured.
6. **The drain costs throughput in overload.** With 117-byte frames spread
   evenly over 128 contexts (a case not among the committed scenarios) the
   link carried 18.39 M cells/s with the drain against 18.72 M without it.
7. **Packer Murphi model is cut down.** Three frames did not finish within
   five minutes, so liveness is checked with one frame and safety with two,
   at a scaled cell and beat size (`doc/models.rst`).
8. **Assumed interface figures.** The RGMII, LVDS and flow-control budgets
   rest on PHY, IOLOGIC and global-network figures marked assumed in
   `doc/pins.rst`; nextpnr times one corner, so the RGMII budget takes 15 % of
   the routed clock delay as its allowance for the others. Port 3's RXC also
   crosses fabric to its DCC and that route is not locked (0.946 ns on every
   seed of run 07).
9. **The gate-level run checks function only.** It has no delays, runs
   neither probe nor the RTL's simulation-only checks, and is two-state.
10. **The core reset's fanout is placed, not restructured.** One synchroniser
    drives the asynchronous reset of about 4,300 flops, and a floorplan region
    keeps it near the middle. One synchroniser per unit would be the better
    structure.
11. **Designer benches are outside CI.** `tb/unit` holds them, including the
    classifier bench `tb_xoff_drain` that covers review row L5; they run by
    hand.
