# Run 07: release 1.0

Sources: commit 792a017, cloned afresh into an empty checkout with an empty
`build/`. In that clone, with HOME empty for CI, we ran `bash .ci/run`, then
`make full`, `make tb-release`, `make gate`, `make fourstate`, `make model` and
`make units` side by side, then `make coverage` and `make bitstream`. Static
placer, router1, four seeds side by side, no allow-fail or allow-unconstrained
option. Seed 1 is the committed seed.

## Place and route

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 90.0 | 94.5 | 84.0 FAIL | 79.5 FAIL | 93.3 |
| tx_clk | 150.0 | 224.1 | 218.4 | 209.3 | 232.7 |
| fc_rx_clk | 150.0 | 261.9 | 267.4 | 237.5 | 246.9 |
| host_clk | 50.0 | 166.4 | 165.5 | 168.3 | 158.8 |
| rgmii_rxc[0..7] | 125.0 | 147.4 to 205.8 | 147.3 to 192.3 | 149.0 to 195.2 | 151.4 to 202.2 |
| hold violations | | 0 | 0 | 0 | 0 |
| router1 time | | 689 s | 917 s | 975 s | 890 s |

```
timing sign-off: met (committed seed met, 1 of 3 other seeds met)
Info: 	              DP16KD:     116/    208    55%
Info: 	          MULT18X18D:       0/    156     0%
Info: 	          TRELLIS_FF:   24466/  83640    29%
Info: 	        TRELLIS_COMB:   46369/  83640    55%
Info: 	        TRELLIS_RAMW:    1714/  10455    16%
Info:     routing clock net $glbnet$core_clk using global 0
```

Every one of the twelve clocks is on a global network on every seed, and only
core_clk drives block RAM. The worst core path of seed 1 is 10.58 ns (8.93 ns
routing), from the classifier's candidate context through the
`ctx_held[cand_ctx]` lookup to its admission state. Seed 2 fails on the
scheduler's tier-2 share compare (11.9 ns, 4.2 ns of it one route from the
compare's carry chain, placed near the host block, to the scheduler) and seed 3
on the same `ctx_held` lookup as seed 1 with the flags placed further away
(12.6 ns). A local copy of the share setting in the scheduler and an earlier
`ctx_held` lookup are the next steps; neither is in this release.

All 36 clock pairs with cross-domain paths are within their bounds on seed 1
(`flow/cdc_check.py`, worst tx_clk to fc_rx_clk 2.90 ns against 6.6 ns). The
RGMII budget holds on all four seeds: the locked bottom RXC routes give the
same pin-to-DCC delays on every seed (1.067, 1.975, 2.107 and 1.889 ns for
ports 4 to 7) and the worst slack is 0.50 ns (port 3). The bitstream of seed 1
packs (1,300,489 bytes, not kept).

## Simulation and models

| Check | Result |
|---|---|
| `bash .ci/run` | passed in 504 s: lint, constraints, 162 model tests, 31 of 31 CI scenarios, synthesis and packing, 3 of 3 planted faults caught |
| `make tb-release` | 13 of 13 pass in 614 s; worst latency 13.61 us (xoff_beyond_fill); one context at 17.10 M cells/s; 64- and 65-byte frames over 64 and 128 contexts with no drop; r4_long_then_short 121 admission drops, none after 148.5 us |
| `make gate` | smoke passes on the synthesized netlist with the RTL run's figures (142 frames, 109 delivered, 1,541 cells, worst 13.23 us); build 631 s, run 89 s |
| `make fourstate` | smoke_short and phy_absent_short pass under Icarus, no unknown control output |
| `make model` | link 356,249 states in 84 s, packer 1,510,173 states in 32 s, packer liveness 64,059 states in 15 s, no error |
| `make coverage` | 98.8 % of the RTL's lines (1,006 of 1,018 line points) over the CI and full-rate runs; lowest file `hs_rx_mac.sv` at 92.7 % |

## Per-unit table

From `make units`, the whole design synthesised with the unit boundaries kept.
LUTs count LUT4, two per CCU2C and four per TRELLIS_DPR16X4. The field upgrade
is held to a tenth of growth per unit against these figures.

| Unit | LUTs | Flops | EBR |
|---|---|---|---|
| Receive port (each of eight) | 1,512 | 918 | 4 |
| Classifier and admission | 2,725 | 1,584 | 4 |
| Packing engine | 7,711 | 2,235 | 8 |
| Cell buffer and scheduler | 12,651 | 9,012 | 70 |
| Transmit link | 2,201 | 960 | 0 |
| Flow-control receive link | 223 | 289 | 0 |
| Host port | 3,858 | 2,451 | 2 |
| Top level (clocks, resets, slices) | 548 | 954 | 0 |
| Whole design, hierarchical | 42,012 | 24,829 | 116 |
| Whole design, flat synthesis | 40,908 | 24,466 | 116 |

## What changed since run 06

| | Run 05 (reported) | Run 07 |
|---|---|---|
| core_clk routed on a global | no | yes, global 0 |
| Clocks driving block RAM | 9 | 1 |
| core_clk, committed seed | 92.0 (not valid) | 94.5 MHz |
| Seeds meeting every clock | 3 (not valid) | 2 of 4 |
| Seed 4 routed | no | yes, 890 s |
| Bottom RXC pin-to-DCC delay | moved with the seed | fixed |

The buffer alone (out of context) reached 111.4 / 112.5 / 109.3 MHz on seeds 1
to 3 after its take was registered and its drop check localised, and 106.9 /
105.5 MHz on seeds 1 and 2 after the hold sample that took its tier-2 path off
the device's critical paths, against an aim of 120 MHz.

## Not run or not met

Seeds 2 and 3 miss core_clk. `make ooc` was not rerun on this commit; the
out-of-context figures above come from the work before it. The gate-level run
has no delays, runs no probe and no simulation-only check, and is two-state.
Nothing has run on hardware.
