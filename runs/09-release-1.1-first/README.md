# Run 09: first release run of release 1.1

Sources: commit 5c9042d (field upgrade and the timing changes of run 08),
cloned afresh with an empty `build/`. In that clone we ran `make synth`, then
`bash .ci/run` with HOME empty while `make full` ran, then `make tb-release`,
`make gate`, `make fourstate`, `make model`, `make units` and `make -k
benches` side by side, then `make coverage`. Static placer, router1, four
seeds side by side, no allow-fail or allow-unconstrained option.

## Place and route

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 90.0 | 89.0 FAIL | 99.0 | 93.7 | 100.5 |
| tx_clk | 150.0 | 225.7 | 225.8 | 225.1 | 225.8 |
| fc_rx_clk | 150.0 | 228.4 | 240.8 | 223.2 | 251.8 |
| host_clk | 50.0 | 166.9 | 155.2 | 158.5 | 162.3 |
| rgmii_rxc[0..7] | 125.0 | 135.9 to 184.4 | 125.6 to 193.3 | 151.2 to 187.6 | 151.5 to 190.1 |
| hold violations | | 0 | 0 | 0 | 0 |
| router1 time | | 1,008 s | 845 s | 694 s | 895 s |

```
timing sign-off: NOT met (committed seed not met, 3 of 3 other seeds met)
crossings checked on seed2, seed3, seed4: all within bound
RGMII budget: 4 of 4 seeds routed, 0 of them with a failing port, pin-to-DCC delays the same on every routed seed
Info: 	          TRELLIS_FF:   24970/  83640    29%
Info: 	        TRELLIS_COMB:   47132/  83640    56%
```

The committed seed misses core_clk by 0.12 ns, so the release sign-off is
not met by this run. The worst core path of each seed:

| Seed | Worst core path | Logic / routing |
|---|---|---|
| 1 | packer P3 state through the held op's slot check and the stall into `p2_full`, one route of 2.83 ns from X80 to X27 | 2.19 / 9.04 ns |
| 2 | packer `p2_last` through the stall into the scanner's hold and the enable of its sweep registers | 2.02 / 8.09 ns |
| 3 | classifier `cand_ctx` through the 128-way `ctx_busy` lookup (placed at X5 to X7) back to `admit_state` at X79 | 1.84 / 8.84 ns |
| 4 | packer `p2_state` through the stall into the scanner's hold and `test_free` | 2.02 / 7.94 ns |

Three of the four run through the packer's stall decision, whose fanout the
field upgrade enlarged with the scanner's new sweep registers. All four
seeds routed, every clock is on a global network, the port pin-to-DCC delays
are the same on every seed (port 3 now locked at 0.946 ns), the worst RGMII
slack is 0.50 ns (port 3), and seed 1's bitstream packs (1,318,922 bytes).

## Simulation, models and size

| Check | Result |
|---|---|
| `bash .ci/run` | passed in 422 s (synthesis already cached by `make synth`): lint, constraints, 192 model tests, 47 of 47 CI scenarios, packing, 6 planted faults caught and 5 listed as equivalent |
| `make tb-release` | 16 of 16 at reset values and 16 of 16 with numbering on for every destination, threshold 64 and hold 511; worst latency 13.61 us; one context at 17.10 and 17.09 M cells/s; no drop at 64 and 65 bytes over 64 and 128 contexts in either pass; r4_long_then_short 121 drops and 3,476 cells at reset values, the figures of release 1.0 |
| `make gate` | smoke and smoke_features pass on the synthesized netlist (142 frames, 109 delivered, 1,541 and 1,540 cells, worst 13.23 and 13.53 us) |
| `make fourstate` | smoke_short, phy_absent_short and smoke_short_features pass under Icarus |
| `make model` | no error: link 356,249 states, packer 1,510,173, packer liveness 64,059, hold 921,819 (200 s), hold with a shared stamp 1,811,817 (219 s) |
| `make benches` | pass |
| `make units` | FAIL: the cell buffer and queue manager grew by 10.15 % in LUTs (5,825 to 6,416); every other unit within a tenth |
| `make coverage` | 99.0 % of the RTL's lines (1,069 of 1,080 line points) over the CI and full-rate runs at reset values; lowest file `hs_rx_mac.sv` at 92.7 %, every new file of release 1.1 at 100 % |

The units table against release 1.0 (`flow/units_baseline.txt`):

| Unit | LUTs | Flops | EBR | LUT change | Flop change |
|---|---|---|---|---|---|
| Receive port (each of eight) | 1,514 | 918 | 4 | +0.13 % | 0 |
| Classifier and admission | 2,722 | 1,712 | 4 | -0.11 % | +8.08 % |
| Packing engine | 8,030 | 2,377 | 8 | +4.14 % | +6.35 % |
| Cell buffer and queue manager | 6,416 | 5,696 | 70 | +10.15 % | +2.15 % |
| Fabric scheduler | 6,860 | 3,446 | 0 | +0.50 % | +0.29 % |
| Transmit link | 2,201 | 960 | 0 | 0 | 0 |
| Flow-control receive link | 223 | 289 | 0 | 0 | 0 |
| Host port | 3,902 | 2,526 | 2 | +1.14 % | +3.06 % |
| Top level | 548 | 967 | 0 | 0 | +1.36 % |

The stamp stage itself is 206 LUTs. Synthesised alone with its hierarchy,
the buffer's own logic grew from 3,269 to 3,655 LUT4 with the same flops and
carries, although its RTL only gained two port connections, and tying the
new destination input to zero leaves it at 3,655.

## Not run or not met

The committed seed misses core_clk, and the buffer unit is over its growth
limit. `make ooc` was not run. A first `make coverage` was started while the
driver script's own coverage run wrote the same folders, and its
`full_mixed` log was cut; the figure above comes from a second run alone.
Nothing has run on hardware.
