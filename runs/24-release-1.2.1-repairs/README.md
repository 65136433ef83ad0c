# Run 24: release 1.2.1 with the close threshold by deadline

Sources: commit 6242d97 (BUILD_ID 0x29B28CAE), cloned afresh with an empty
`build/`, for `make full`. The simulations ran on clean clones of commits
that change only tests, benches and documents against 6242d97: `bash .ci/run`
with HOME empty and the two passes of `make tb-release` side by side on
6de201b, and `make synth`, `make fourstate`, `make gate`, `make units`,
`make model`, `make benches` and `make coverage` on 3d6959a, with
`make benches` again after commit 9ab48d2 fixed the classifier bench's drain
model. Static placer, router1, four seeds side by side. Seed 1 is the
committed seed.

## What changed since run 19

The flush scanner closes a partial cell on the queued cells that are due
before it, counted by deadline bucket in the new `hs_packer_ahead`, instead
of on every sendable cell, and a cell falls due no earlier than one with an
earlier deadline. The scanner's `due` and `eligible` flops take the reset,
its copy write and its close take are registered, and a drain ends at 30
queued cells. Runs 22 and 23 placed the earlier forms of this RTL.

## Place and route

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 90.0 | 94.9 | 89.7 FAIL | 97.0 | 97.9 |
| tx_clk | 150.0 | 214.3 | 211.1 | 191.3 | 209.8 |
| fc_rx_clk | 150.0 | 173.4 | 169.1 | 171.2 | 176.4 |
| host_clk | 50.0 | 128.1 | 149.7 | 142.3 | 146.5 |
| rgmii_rxc[0..7] | 125.0 | 188.8 to 218.3 | 178.5 to 225.1 | 165.0 to 209.8 | 169.5 to 221.4 |
| hold violations | | 0 | 0 | 0 | 0 |
| router1 time | | 491 s | 549 s | 602 s | 601 s |

```
LUT4 33740, CCU2C 4880 (9760 LUTs), DPR16X4 1858, flops 29132, EBR 116, multipliers 0
timing sign-off: met (committed seed met, 2 of 3 other seeds met)
crossings checked on seed1, seed3, seed4: all within bound
RGMII budget: 4 of 4 seeds routed, 0 of them with a failing port or an unlocked route, pin-to-DCC delays and DCCs the same on every routed seed
Flow-control budget: 4 of 4 seeds routed, 0 of them failing, pin-to-DCC delay 0.250 ns and DCC X123/Y46/RDCC0 the same on every routed seed
Info: 	              DP16KD:     116/    208    55%
Info: 	          TRELLIS_FF:   29132/  83640    34%
Info: 	        TRELLIS_COMB:   58149/  83640    69%
```

| Seed | Worst core path | Logic / routing |
|---|---|---|
| 1 | classifier `cand_ctx` into `snap_ctx_held` | 1.65 / 8.88 ns |
| 2 | buffer take `accept` through `read_count_next` into the scheduler's `next_take` | 1.48 / 9.68 ns |
| 3 | packer `p3_base` into `p4_header_b` in the placement stage | 3.65 / 6.65 ns |
| 4 | packer P1 beat into the stall | 2.02 / 8.20 ns |

No path of the new unit or of the scanner is among the worst. Seed 2 misses
core_clk by 0.33 MHz on a buffer path that runs from (31,20) to (96,45) and
back; it is mostly wire and has nothing of the new logic. The least crossing
margin is host_clk to core_clk, 9.4 ns against 11.1 ns. The worst RGMII
slack is 0.50 ns (port 3), and `fc_rx_clk` is locked on X123/Y46/RDCC0 with
0.92 ns of setup and hold margin on every seed. Seed 1's bitstream packs
(1,452,280 bytes, not kept).

## Simulation, models and size

| Check | Result |
|---|---|
| `bash .ci/run` | passed in 1,003 s beside the release runs: 72 of 72 CI scenarios, 238 model unit tests, 19 planted faults caught and 8 equivalent |
| `make tb-release` | 32 of 32 at reset values and 32 of 32 with both features on |
| `make fourstate` | smoke_short, phy_absent_short and smoke_short_features pass under Icarus |
| `make gate` | smoke and smoke_features pass on the synthesized netlist |
| `make model` | no error: link 356,249 states (11 s), packer 1,510,173 (23 s), liveness with one frame 64,059 (6 s) and with two frames 1,510,173 (192 s), hold 921,819 (13 s), same stamp 1,811,817 (26 s) |
| `make benches` | failed on 3d6959a in the classifier bench, whose drain model still ended at a 32nd of the limit (2 frames admitted against its rules); passes after 9ab48d2, in 4.5 minutes |
| `make coverage` | 99.5 % (1,302 of 1,309 line points), lowest file `hs_rx_mac.sv` at 96.6 % |

| Scenario | Reset values | Both features on | Run 19 |
|---|---|---|---|
| full_65_128ctx_phase | 0 drops, 13.69 us | 0 drops, 13.68 us | 138 and 137 drops |
| full_65_128ctx_turns | 0 drops, 13.70 us | 0 drops, 13.67 us | 0 and 138 drops |
| full_64_128ctx_turns | 0 drops, 13.67 us | 0 drops, 13.68 us | 0 and 139 drops |
| full_65_128ctx_phase_2 and _3 | 0 drops, 13.69 us | 0 drops, 13.68 us | not in run 19 |
| full_117_128ctx_turns | 1,841 drops (15.3 %), 18.47 M cells/s, 14.10 us | 1,852 (15.4 %), 18.50 M cells/s, 14.19 us | not in run 19 |
| r4_long_then_short | 61 drops, 13.66 us | 64 drops, 13.69 us | |
| recovery_drain_burst | 22 and 29 drops, last 6.69 us after a burst | 51 drops, 13.69 us | |

On the RTL of 370d9cf, with this testbench, `full_117_128ctx_turns` carried
17.99 M cells/s (18.02 M from 20 us) and dropped 2,128 frames (17.7 %) at
reset values, and 17.95 M and 2,139 with both features on, so it failed;
`full_65_128ctx_phase_2` and `_3` passed at reset values and dropped 137 and
138 frames with both features on.

| Unit | LUTs | Flops | EBR | LUTs against 1.1.1 | Flops against 1.1.1 |
|---|---|---|---|---|---|
| Receive port (each of eight) | 1,520 to 1,521 | 919 | 4 | 0 | 0 |
| Classifier and admission | 2,749 | 1,714 | 4 | +0.99 % | +0.12 % |
| Packing engine | 14,788 | 4,802 | 8 | +84.73 % | +100.08 % |
| Cell buffer and queue manager | 6,512 | 5,613 | 70 | +17.76 % | +3.12 % |
| Fabric scheduler | 6,857 | 3,446 | 0 | -0.01 % | 0 |
| Transmit link | 2,961 | 1,934 | 0 | +34.53 % | +101.46 % |
| Flow-control receive link | 351 | 455 | 0 | +57.40 % | +57.44 % |
| Host port | 5,259 | 2,970 | 2 | +34.78 % | +17.58 % |
| Top level | 868 | 1,227 | 0 | +58.39 % | +26.89 % |
| Whole design, hierarchical | 52,512 | 29,513 | 116 | | |
| Whole design, flat | 50,932 | 29,132 | 116 | | |

Against run 19 the packing engine grew by 5,703 LUTs and 2,098 flops, the
close-threshold unit and the scanner's per-bank threshold selects (known
issue 17).

## Not run or not met

Seed 2 misses core_clk (above). `make ooc` was not run on this RTL. The
window scans, the PRESENT check and the lane stop checks need the RTL
hierarchy, so they have no gate-level run. Nothing has run on hardware.
