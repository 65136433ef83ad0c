# Run 17: release 1.2

Sources: commit 2503b51, cloned afresh into an empty checkout with an empty
`build/`. In that clone we ran `make synth`, then `bash .ci/run` with HOME
empty (in a second clone of the same commit) while `make full` ran, and
beside them `make units`, `make gate`, `make fourstate`, `make -k benches`,
`make coverage` and the two passes of `make tb-release`, the last as the two
`tb/run.py` commands of that target started side by side. The simulations
ran at a lower priority than place and route. Static placer, router1, four
seeds side by side. Seed 1 is the committed seed. BUILD_ID 0x997BEEFB, and
the identification scenario read VERSION 0x00010200 and FEATURES 0x0000001F.
`make model` was run in the clone of run 16 (commit efd88bb), whose model
files are those of this commit.

## What changed since run 12

Release 1.2 is complete: capture adjust (DELAYF on the five data inputs of
every port, stepped by `hs_tap_ctrl` in `host_clk`, TAP[n] at 0x0010+n), the
fabric lane test and lane check (PRBS-31 on the 16 data lanes and the frame
lane, two checkers in the flow-control receiver, LANE_INJECT, LANE_STATUS,
LANE_BITS and LANE_ERRORS), and the latency and occupancy monitor (hold
epochs, the packer's cell tag, the buffer's judgement of every take,
MIN_RESIDUAL, OCCUPANCY_MAX, LATE_CELLS). CELLS_SENT and FLUSHED moved from
64 flop accumulators into LUT RAM. FEATURES reads 0x1F. Runs 13 and 14 timed
the new link and monitor logic out of context, run 15 placed and routed the
RTL together twice and found the take judgement and the counter snapshot
select on the worst core paths, and run 16 was the first release run, whose
four-state build failed.

## Place and route

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 90.0 | 95.6 | 97.7 | 97.9 | 95.8 |
| tx_clk | 150.0 | 201.3 | 212.5 | 210.3 | 210.0 |
| fc_rx_clk | 150.0 | 167.8 | 167.6 | 169.3 | 169.3 |
| host_clk | 50.0 | 136.4 | 138.5 | 144.9 | 150.0 |
| rgmii_rxc[0..7] | 125.0 | 177.5 to 207.7 | 169.8 to 213.3 | 159.0 to 214.2 | 162.9 to 206.4 |
| hold violations | | 0 | 0 | 0 | 0 |
| router1 time | | 835 s | 1,341 s | 814 s | 845 s |

```
timing sign-off: met (committed seed met, 3 of 3 other seeds met)
crossings checked on seed1, seed2, seed3, seed4: all within bound
RGMII budget: 4 of 4 seeds routed, 0 of them with a failing port or an unlocked route, pin-to-DCC delays and DCCs the same on every routed seed
Info: 	              DP16KD:     116/    208    55%
Info: 	          TRELLIS_FF:   26818/  83640    32%
Info: 	        TRELLIS_COMB:   51146/  83640    61%
Info: 	        TRELLIS_RAMW:    1858/  10455    17%
```

| Seed | Worst core path | Logic / routing |
|---|---|---|
| 1 | packer `p3_base` into `p4_header_b` in the placement stage | 3.56 / 6.90 ns |
| 2 | buffer `out_read` into the scheduler's `take_drop` | 1.84 / 8.40 ns |
| 3 | packer `p3_base` into `p4_header_b` | 3.76 / 6.45 ns |
| 4 | packer shift register into `p4_header_b` through the same length sum | 3.78 / 6.66 ns |

Every seed meets every clock with hold, with at least 5.6 MHz over 90 on
core_clk (run 12: 92.5 MHz at least). None of the new logic is on a worst
path. The header select of the placement stage, which limited seeds 2 and
4 of run 12, is now the worst path of three seeds, and the buffer's read side
into the scheduler that of the fourth. All 44 crossing pairs are within
bound on all four seeds, the least margin being host_clk to core_clk, 8.53
against 11.1 ns (seed 2). The delay cells' control pins are the eight new
`host_clk` to `rgmii_rxc[n]` pairs, at most 5.0 ns against 8.0 ns. Every RXC
route is locked with the delays of run 12, the worst RGMII slack is 0.50 ns
(port 3), and seed 1's bitstream packs (1,375,446 bytes, not kept).

## Simulation, models and size

| Check | Result |
|---|---|
| `bash .ci/run` | passed in 2,941 s beside every other stage: 68 of 68 CI scenarios, 19 planted faults caught and 8 equivalent |
| `make tb-release` | 21 of 21 at reset values and 21 of 21 with both features on (51 minutes each, side by side): one context at 17.10 M cells/s, 64- and 65-byte frames over 64 and 128 contexts with no drop, the sequence number wrap, drains whose last drop came 8.70 us after the burst against 21.9 us, worst latency 13.62 us in each pass, every MIN_RESIDUAL equal to the least judged residual of its class (17 ticks in `full_mixed`, a bound of 13.99 us against a worst judged latency of 13.58 us), and the three window scans: port 0 clean 54 to 110 and centred at 82, port 3 cut off at 0 and set to 17 (window -10 to 45), port 4 clean 15 to 110, set to 62 and kept over the core, port and host resets |
| `make gate` | smoke and smoke_features pass on the synthesized netlist |
| `make fourstate` | smoke_short, phy_absent_short and smoke_short_features pass under Icarus, no unknown control output |
| `make model` | no error: link 356,249 states (17 s), packer 1,510,173 (42 s), liveness with one frame 64,059 (11 s) and with two frames 1,510,173 (338 s, limit 720 s), hold 921,819 (22 s), same stamp 1,811,817 (44 s) |
| `make benches` | pass, in 27 min beside the other stages |
| `make coverage` | 99.4 % (1,235 of 1,243 line points) over the 68 CI runs and the 13 full-rate runs that ended before the release pass with coverage was stopped for time; lowest file `hs_rx_mac.sv` at 96.6 % |
| `make units` | table below |

| Unit | LUTs | Flops | EBR | LUTs against 1.1.1 | Flops against 1.1.1 |
|---|---|---|---|---|---|
| Receive port (each of eight) | 1,516 to 1,519 | 920 | 4 | -0.26 to -0.13 % | +0.11 % |
| Classifier and admission | 2,744 | 1,713 | 4 | +0.81 % | +0.06 % |
| Packing engine | 8,665 | 2,466 | 8 | +8.24 % | +2.75 % |
| Cell buffer and queue manager | 6,153 | 5,601 | 70 | +11.27 % | +2.90 % |
| Fabric scheduler | 6,851 | 3,446 | 0 | -0.10 % | 0 |
| Transmit link | 2,957 | 1,935 | 0 | +34.35 % | +101.56 % |
| Flow-control receive link | 361 | 457 | 0 | +61.88 % | +58.13 % |
| Host port | 5,207 | 2,970 | 2 | +33.44 % | +17.58 % |
| Top level | 868 | 1,224 | 0 | +58.39 % | +26.58 % |
| Whole design, hierarchical | 45,955 | 27,172 | 116 | | |
| Whole design, flat | 44,955 | 26,818 | 116 | | |

The growth is the new function. The transmit link carries the 17 PRBS-31
generators, the inject logic and four 64-bit lane counters, and the
flow-control receiver the two checkers. The host port has the tap
controller, TAP[n] and the monitor's registers. Out of context, moving the
cell counts into LUT RAM took it from 5,838 to 4,729 LUTs before the tap
controller and the monitor came in. The packer's context state grew from 24
to 32 bits for the tag, the buffer keeps the tags and judges the takes, and
the top level gained the 32 hold epoch counters of `hs_main`. Release 1.2
has no growth limit.

## Not run or not met

The release pass of `make coverage` was stopped for time after 13 of its 21
full-rate runs had ended, so the coverage figure leaves out the other eight
(the window scans, the longest runs and the sequence wrap). `make ooc` was not
run on this RTL; runs 13 and 14 give the link units and the monitor's units
out of context. The CI time is not that of an idle machine, because every
other stage ran beside it. `make model` ran in the clone of run 16, with the
same model files. The window scans, the PRESENT check and the lane stop
checks need the RTL hierarchy, so they have no gate-level run. Nothing has
run on hardware.
