# Run 10: release 1.1

Sources: commit 070c35c, cloned afresh into an empty checkout with an empty
`build/`. In that clone we ran `make synth`, then `bash .ci/run` with HOME
empty while `make full` ran, then `make tb-release`, `make gate`,
`make fourstate`, `make model`, `make units`, `make -k benches` and
`make coverage` side by side, and `make bitstream`. Static placer, router1,
four seeds side by side, no allow-fail or allow-unconstrained option. Seed 1
is the committed seed.

## Cause and fix

Run 09, the first release run of release 1.1, missed core_clk on the
committed seed (89.0 MHz). Three of its four seeds ran through the packer's
slot stall: a 6-bit fill compare in P2 that gated the whole pipeline and the
flush scanner's sweep, whose registers the field upgrade had made more
numerous. The slots that the P2 beat needs are now registered a cycle ahead
for each bypass candidate, so the stall is two LUTs from flops. The packer is
cycle-exact: every CI and full-rate figure of run 09 repeats, and a
simulation check compares the stall with the old compare in every cycle.

## Place and route

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 90.0 | 102.1 | 90.9 | 94.2 | 97.6 |
| tx_clk | 150.0 | 213.7 | 233.6 | 224.2 | 217.1 |
| fc_rx_clk | 150.0 | 247.4 | 233.9 | 249.9 | 231.4 |
| host_clk | 50.0 | 171.7 | 169.2 | 143.8 | 153.7 |
| rgmii_rxc[0..7] | 125.0 | 147.9 to 205.6 | 153.4 to 184.1 | 156.4 to 204.2 | 149.9 to 203.0 |
| hold violations | | 0 | 0 | 0 | 0 |
| router1 time | | 844 s | 879 s | 830 s | 1,157 s |

```
timing sign-off: met (committed seed met, 3 of 3 other seeds met)
crossings checked on seed1, seed2, seed3, seed4: all within bound
RGMII budget: 4 of 4 seeds routed, 0 of them with a failing port, pin-to-DCC delays the same on every routed seed
Info: 	              DP16KD:     116/    208    55%
Info: 	          TRELLIS_FF:   24996/  83640    29%
Info: 	        TRELLIS_COMB:   47260/  83640    56%
Info: 	        TRELLIS_RAMW:    1740/  10455    16%
```

| Seed | Worst core path | Logic / routing |
|---|---|---|
| 1 | buffer `hold_sample` into the scheduler's `decision_context` | 2.02 / 7.78 ns |
| 2 | packer `p1_beat` context through the state memory read into `p2_state` | 2.02 / 8.99 ns |
| 3 | buffer `total_cursor` into the `count_visit` LUT RAM | 1.65 / 8.96 ns |
| 4 | packer `beat_rd` through the head beat's span into `p1_limit` | 2.97 / 7.27 ns |

Every seed meets 90 MHz with hold. Seeds 2, 3 and 4 still have a path within
a tenth of the period (below 100 MHz), seed 2 with 0.11 ns of slack. Every
clock is on a global network, all 36 crossing pairs are within bound on all
four seeds (worst tx_clk to fc_rx_clk 2.57 ns against 6.6 ns), every port
reaches its clock buffer with the same delay on every seed (port 3 0.946 ns,
ports 4 to 7 1.067, 1.975, 2.107 and 1.889 ns), the worst RGMII slack is
0.50 ns (port 3), and seed 1's bitstream packs (1,315,198 bytes, not kept).

## Simulation, models and size

| Check | Result |
|---|---|
| `bash .ci/run` | passed in 418 s (synthesis already done by `make synth`): lint, constraints, 192 model tests, 47 of 47 CI scenarios, packing, 6 planted faults caught and 5 listed as equivalent |
| `make tb-release` | 16 of 16 at reset values and 16 of 16 with SEQ_ENABLE all ones, FILL_THRESHOLD 64 and every HOLD 511; worst latency 13.61 and 13.59 us |
| `make gate` | smoke (142 frames, 109 delivered, 1,541 cells, worst 13.23 us) and smoke_features (1,540 numbered cells, worst 13.53 us) pass on the synthesized netlist |
| `make fourstate` | smoke_short, phy_absent_short and smoke_short_features pass under Icarus, no unknown control output |
| `make model` | no error: link 356,249 states (160 s), packer 1,510,173 (189 s), packer liveness 64,059 (26 s), hold 921,819 (200 s), hold with a shared stamp 1,811,817 (295 s, 5 s inside the limit under the load of this run) |
| `make benches` | pass |
| `make coverage` | 99.0 % (1,086 of 1,097 line points) over the CI and full-rate runs; lowest file `hs_rx_mac.sv` at 92.7 % |
| `make units` | FAIL: cell buffer and queue manager +10.15 % in LUTs; every other unit within a tenth |

The full-rate runs, at reset values and with both features on:

| Scenario | Cells | Drops | Worst latency | Rate | Cells, features | Drops, features | Worst, features | Rate, features |
|---|---|---|---|---|---|---|---|---|
| full_1522_one_context | 42,200 | 0 | 12.15 us | 17.10 M/s | 42,166 | 0 | 12.92 us | 17.09 M/s |
| full_64_64ctx | 29,047 | 0 | 13.47 us | 14.38 M/s | 28,781 | 0 | 13.51 us | 14.25 M/s |
| full_64_128ctx | 32,806 | 0 | 13.56 us | 16.23 M/s | 32,699 | 0 | 13.49 us | 16.17 M/s |
| full_65_64ctx | 29,418 | 0 | 13.51 us | 14.39 M/s | 29,180 | 0 | 13.48 us | 14.28 M/s |
| full_65_128ctx | 33,091 | 0 | 13.52 us | 16.18 M/s | 32,987 | 0 | 13.55 us | 16.13 M/s |
| full_117_128ctx | 40,413 | 0 | 13.56 us | 18.40 M/s | 40,378 | 0 | 13.57 us | 18.39 M/s |
| r4_long_then_short | 3,476 | 121 | 13.47 us | 15.81 M/s | 3,456 | 123 | 13.44 us | 15.72 M/s |

At reset values r4_long_then_short gives the cells and drops of release 1.0
(run 07). With numbering on, every received cell of every scenario was
numbered, no gap was found without a known loss, and every restart was read
(32 of 32 in the 128-context runs). In the CI set the light-load pattern gave
1.444, 1.286 and 1.261 cells per frame at holds of 0, 60 and 511 ticks, and
the restart after a lost first cell was read at number 1 (ECC) and 4
(transmit reset).

The units table against release 1.0 (`flow/units_baseline.txt`):

| Unit | LUTs | Flops | EBR | LUTs | Flops |
|---|---|---|---|---|---|
| Receive port (each of eight) | 1,514 | 918 | 4 | +0.13 % | 0 |
| Classifier and admission | 2,722 | 1,712 | 4 | -0.11 % | +8.08 % |
| Packing engine | 7,992 | 2,403 | 8 | +3.64 % | +7.52 % |
| Cell buffer and queue manager | 6,416 | 5,696 | 70 | **+10.15 %** | +2.15 % |
| Fabric scheduler | 6,860 | 3,446 | 0 | +0.50 % | +0.29 % |
| Transmit link | 2,201 | 960 | 0 | 0 | 0 |
| Flow-control receive link | 223 | 289 | 0 | 0 | 0 |
| Host port | 3,902 | 2,526 | 2 | +1.14 % | +3.06 % |
| Top level | 548 | 967 | 0 | 0 | +1.36 % |
| Whole design, hierarchical | 42,975 | 25,343 | 116 | | |
| Whole design, flat | 41,673 | 24,996 | 116 | | |

No EBR count changed. The buffer's excess is ABC mapping its unchanged
logic to 386 more LUT4 once a 32-bit port passes through it; the stamp
stage itself is 206 LUTs (`doc/buffer.rst`).

## What changed since run 09

| | Run 09 | Run 10 |
|---|---|---|
| core_clk, seeds 1 to 4 | 89.0 FAIL, 99.0, 93.7, 100.5 | 102.1, 90.9, 94.2, 97.6 |
| Seeds meeting every clock | 3, not the committed one | 4 |
| Packer LUTs / flops | 8,030 / 2,377 | 7,992 / 2,403 |

## Not run or not met

The cell buffer unit is over its growth limit by 9 LUTs. `make ooc` was not
run. The gate-level run has no delays, runs no probe and no simulation-only
check, and is two-state. Nothing has run on hardware.
