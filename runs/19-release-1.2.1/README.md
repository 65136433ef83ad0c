# Run 19: release 1.2.1

Sources: commit 370d9cf, cloned afresh into an empty checkout with an empty
`build/`. In that clone we ran `make synth` and `make full`, then the two
passes of `make tb-release` (the two `tb/run.py` commands of that target,
side by side), then `make gate`, `make fourstate`, `make units`, `make model`
and `make -k benches`. `bash .ci/run` ran with HOME empty on a clean clone of
commit db55cf2, whose RTL, constraints and flow are those of 370d9cf (it
adds one scenario, a generator key and the listing of one scenario as a
miss). Static placer, router1, four seeds side by side. Seed 1 is the
committed seed. BUILD_ID 0xD16B8DF0; the identification scenario read
VERSION 0x00010201 and FEATURES 0x0000001F.

## What changed since run 18

Run 18 placed and routed commit 95887e2 and failed on seeds 1 and 4, whose
worst core path ran from the packer's P1 stage through the enable of the
flush scanner's sweep registers, which came through the pipeline stall.
Commit 370d9cf holds the sweep for the whole take cycle of a deadline close,
so the enable no longer depends on the stall.

## Place and route

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 90.0 | 94.8 | 93.1 | 94.6 | 93.5 |
| tx_clk | 150.0 | 206.8 | 181.1 | 204.5 | 209.3 |
| fc_rx_clk | 150.0 | 185.9 | 173.5 | 171.0 | 191.2 |
| host_clk | 50.0 | 137.5 | 137.2 | 135.3 | 130.1 |
| rgmii_rxc[0..7] | 125.0 | 164.9 to 206.0 | 160.1 to 205.0 | 173.1 to 209.4 | 175.7 to 216.8 |
| hold violations | | 0 | 0 | 0 | 0 |
| router1 time | | 712 s | 746 s | 532 s | 685 s |

```
timing sign-off: met (committed seed met, 3 of 3 other seeds met)
crossings checked on seed1, seed2, seed3, seed4: all within bound
RGMII budget: 4 of 4 seeds routed, 0 of them with a failing port or an unlocked route, pin-to-DCC delays and DCCs the same on every routed seed
Flow-control budget: 4 of 4 seeds routed, 0 of them failing, pin-to-DCC delay 0.250 ns and DCC X123/Y46/RDCC0 the same on every routed seed
Info: 	              DP16KD:     116/    208    55%
Info: 	          TRELLIS_FF:   27049/  83640    32%
Info: 	        TRELLIS_COMB:   51574/  83640    61%
Info: 	        TRELLIS_RAMW:    1858/  10455    17%
```

| Seed | Worst core path | Logic / routing |
|---|---|---|
| 1 | packer `p3_base` into `p4_header_b` in the placement stage | 3.60 / 6.95 ns |
| 2 | buffer free list read (`free_ram`) into `ptr_fatal` | 4.98 / 5.75 ns |
| 3 | classifier `intake_grant` into the lookup registers of input 4 | 2.02 / 8.56 ns |
| 4 | host counter snapshot index into `group_snapshot` | 1.97 / 8.73 ns |

Every seed meets every clock with hold, core_clk by 3.1 to 4.8 MHz (run 17:
5.6 to 7.9 MHz). No scanner path is among the worst, and three of the four
worst paths are mostly routing. The least crossing margin is host_clk to
core_clk, 7.88 ns against 11.1 ns (seed 4). Every RXC route is locked with
the delays of run 17, the worst RGMII slack being 0.50 ns (port 3). The
`fc_rx_clk` route is locked on X123/Y46/RDCC0 on every seed, 0.250 ns from
pin to DCC in the routed SDF, which leaves 0.92 ns of setup and hold margin
in the flow-control capture budget. Seed 1's bitstream packs (1,381,992
bytes, not kept).

## Simulation, models and size

| Check | Result |
|---|---|
| `bash .ci/run` | passed in 1,684 s on the clone of db55cf2 beside the coverage runs: 71 of 72 CI scenarios pass and `hold_shared_stamp` is reported as its listed miss, 238 model unit tests, 19 planted faults caught and 8 equivalent |
| `make tb-release` | 28 of 29 at reset values and 26 of 29 with both features on, 41 and 43 minutes side by side. The misses are listed: `full_65_128ctx_phase` drops 138 of 1,416 frames at reset values and 137 with both features on, and with both features on `full_64_128ctx_turns` drops 139 of 1,792 and `full_65_128ctx_turns` 138 of 1,416. `full_64_one_context` and `full_65_one_context` deliver 720 and 712 frames with no drop (worst 1.73 and 1.74 us at reset values), the strict turns of 64- and 65-byte frames over 128 contexts pass at reset values with no drop, one context of 1,522-byte frames runs at 17.10 M cells/s, drains end 0.61 to 8.71 us after their burst against 21.9 us, `pin_reset_training` sends training first after each of its five board resets, and the worst latency is 13.79 us |
| `make gate` | smoke and smoke_features pass on the synthesized netlist |
| `make fourstate` | **failed**: smoke_short and phy_absent_short under Icarus, with frames never closed, cells that differ from the model and no idle close after an idle request. The scanner's `due` and `eligible` flops have no reset and feed `advance`, their own enable, so from power-up they stay unknown and the sweep never starts in a four-state simulation. Verilator and the hardware start them at a known value, so every other run is unaffected. Run 20 tried the reset (known issue 20) |
| `make model` | no error: link 356,249 states (16 s), packer 1,510,173 (34 s), liveness with one frame 64,059 (15 s) and with two frames 1,510,173 (428 s, limit 720 s), hold 921,819 (21 s), same stamp 1,811,817 (37 s) |
| `make benches` | pass, in 10 minutes beside the other stages |
| `make units` | table below |

| Unit | LUTs | Flops | EBR | LUTs against 1.1.1 | Flops against 1.1.1 |
|---|---|---|---|---|---|
| Receive port (each of eight) | 1,520 to 1,521 | 919 | 4 | 0 | 0 |
| Classifier and admission | 2,733 | 1,714 | 4 | +0.40 % | +0.12 % |
| Packing engine | 9,085 | 2,704 | 8 | +13.49 % | +12.67 % |
| Cell buffer and queue manager | 6,531 | 5,601 | 70 | +18.10 % | +2.90 % |
| Fabric scheduler | 6,857 | 3,446 | 0 | -0.01 % | 0 |
| Transmit link | 2,961 | 1,934 | 0 | +34.53 % | +101.46 % |
| Flow-control receive link | 351 | 455 | 0 | +57.40 % | +57.44 % |
| Host port | 5,245 | 2,970 | 2 | +34.42 % | +17.58 % |
| Top level | 868 | 1,227 | 0 | +58.39 % | +26.89 % |
| Whole design, hierarchical | 46,798 | 27,403 | 116 | | |
| Whole design, flat | 45,309 | 27,049 | 116 | | |

Against run 17 the packing engine grew by 420 LUTs and 238 flops, the four
scanner banks and their judge stage; the classifier's hand-over left its
size within 11 LUTs and one flop of run 17. The buffer's figure moves between syntheses
whose buffer RTL is the same (known issue 3).

## Not run or not met

`make fourstate` failed (above). `make coverage` ran as its three commands,
the CI and release sets side by side and each going on past a failing
scenario: 99.4 % (1,261 of 1,268 line points), lowest file `hs_rx_mac.sv` at
96.6 %; in that run `hold_shared_stamp` failed, since this commit does not
list it as a miss. `make ooc` was not run on this RTL. The strict-turn misses
above stand as a known issue. The CI time is that of a machine on which the
benches ran beside it. The window scans, the PRESENT check and the lane stop
checks need the RTL hierarchy, so they have no gate-level run. Nothing has
run on hardware.
