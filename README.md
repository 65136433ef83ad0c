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
reference model's 162 unit tests, the 22 short scenarios of the top-level
testbench (short frames on all eight ports with errors, stalls, every
single-domain reset, flow-control clock stops and drifting clocks), and
synthesis and packing of the whole design for the device. `bash .ci/run`
installs what is missing, runs `make test` and then checks that each planted
fault in `tests/mutants.tsv` is caught. On a clean clone it took 7 minutes.

## Full-size runs

| Command | What it does |
|---|---|
| `make full` | synthesis, place and route on seeds 1 to 4 side by side, timing summary, clock-crossing bounds, RGMII budget, placement picture |
| `make pnr SEED=n` | one seed |
| `make ooc` | every unit alone, out of context, at about a third above its clock |
| `make tb-release` | the full-rate testbench runs |
| `make fourstate` | the short four-state run under Icarus |
| `make coverage` | line coverage of the RTL over the CI and release runs, failing below 90 % |
| `make model` | the Murphi models |
| `make bitstream` | packs the committed seed's result |

Every stage reads only committed files, and its results go under `build/`,
keyed by the content of its inputs.

## Status

The figures below come from commit 6b63e2a. The commits after it change
documents, run records and the order of reports in `make full`, not the RTL,
the constraints or the flow settings.

| Requirement | State | Evidence |
|---|---|---|
| Whole function at full size: 8 ports, 128 contexts, 4,096 VLANs, 2,048 cells in 16 banks, 18 lanes | built | `rtl/`, synthesised and placed in runs 01 to 05 |
| Every clock met on the routed device with real pins, hold too | met on seeds 1 (committed), 2 and 3 | runs/05-timing-met: core_clk 92.0 to 93.2 MHz against 90, tx_clk 213.8 to 225.3 against 150, no hold violation |
| Every port with its pin and I/O standard | met | `constraints/holt_seg.lpf`, checked in CI against the bank plan and the published pin table |
| Clock crossings listed, synchronised and bounded in the routed delays | met on seed 1 | `flow/cdc_bounds.txt`, 36 of 36 pairs within bound |
| Interface timing budgets, assumed figures marked | written | `doc/pins.rst`, RGMII budget checked on the routed delays (worst 0.43 ns) |
| Bitstream packs | met | runs/05-timing-met |
| Self-checking top-level testbench in CI | 22 of 22 pass | `make tb-ci` |
| Full-rate runs show the stated rates and the 15 us bound | 12 of 12 pass | `make tb-release`: one context at 17.10 M cells/s from eight ports of 1,522-byte frames, 64- and 65-byte frames over 64 and 128 contexts with no drop, worst latency 13.62 us over all runs |
| Short four-state run shows no unknown control output | passes | `make fourstate` (Icarus, smoke_short) |
| Protocol models | pass | `make model`: link 356,249 states, packer pipeline 1.5 M states, no error; `make -C model/murphi mutants` catches five planted model faults |
| Reference model unit tests | 162 pass | `make model-test` |
| Planted faults caught by CI | 3 of 3 | `tests/mutants.tsv` |
| 90 % line coverage of the RTL by the testbench | 95.7 % | `make coverage`: Verilator line points of the RTL, per source line, over the 22 CI and 12 release runs; lowest file `hs_host_core_regs.sv` at 65.8 % |
| Smoke test on the synthesised netlist | not run | see known issues |

## Known issues

1. **No smoke test on the synthesised netlist.** The testbench has only run on
   the RTL. A gate-level run of `smoke` on the Yosys netlist with the ECP5 cell
   models is not set up.
2. **Core clock margin is 2 % on the committed seed.** The worst path (10.88 ns
   at 90 MHz) is inside the cell buffer, from the read side's valid flop to a
   register of the scheduler's deadline tree, 9.0 ns of it routing. The buffer
   reaches 101.4 MHz alone against the aim of 120 MHz (run 04), after three
   rounds of pipelining; the remaining path is one tree node with its drop
   check.
3. **The buffer is larger than estimated.** 12,674 LUTs against 4,500 for the
   buffer and 3,500 for the scheduler, mostly the 127 tree multiplexers of
   23 bits. The estimates are not targets.
4. **Tests named in the verification plan but not written:** `reset_host`,
   `first_cycle` (a register access in the very first cycle after a domain's
   reset, at the bridge), `registers`, `map_swap`, `ecc_inject` and
   `admission_edge` (R5's free count against reservations at the buffer's
   edge; the classifier's own assertions on it held in every run). The review
   table marks R5 and R6 as partly covered for this reason.
5. **`reset_rx3` does not check that its reset lands while the packer is
   reading a frame of that port**, so the case of review row L4 is covered by
   design and by the port's designer bench, not by a top-level run.
6. **Overload after bursts.** `r4_long_then_short` meets the bound but drops
   394 of its 2,416 frames (16 %) at admission. A trace of this scenario on an
   earlier version showed the 64-byte traffic staying unmerged after the burst
   of long frames, with the queue near its backlog limit, although that
   traffic alone is inside the envelope of `doc/rates.rst`. Whether closes
   should hold cells open longer once the backlog falls is a design decision
   not yet taken, and the trace was not repeated on the final RTL.
7. **Packer Murphi model is cut down.** Three frames did not finish within
   five minutes, so liveness is checked with one frame and safety with two,
   at a scaled cell and beat size (`doc/models.rst`).
8. **Assumed interface figures.** The RGMII, LVDS and flow-control budgets
   rest on PHY, IOLOGIC and global-network figures marked assumed in
   `doc/pins.rst`; nextpnr times one corner, so the RGMII budget takes 15 % of
   the routed clock delay as its allowance for the others.
9. **Testbench runs are not bit-for-bit repeatable.** Repeat runs of one
    scenario can differ by one slot (53.3 ns) in event times, probably from
    Verilator's random initial values; no result changed between repeats.
10. **`hs_rx_reset_sync` starts unknown in a four-state run** when a PHY
    clock is absent from power-up; every current scenario starts the PHY
    clocks at time zero, so no run shows it.
11. **Counter high-word capture is not checked.** The host port's bench
    cannot tell a captured upper half from a live one, because both are zero
    in its runs.
12. **Seed 4 of run 05 did not route.** router1 still had 152,551 overused
    wires after 65 minutes and was stopped; seeds 1 to 3 routed in 12 to 17
    minutes. All four seeds are reported, three met. Sign-off needs the
    committed seed and one other, which seeds 2 and 3 both give.
