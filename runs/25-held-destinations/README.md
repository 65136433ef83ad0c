# Run 25: close thresholds without held destinations and tier-2 cells

Sources: commit 1a8b35d (BUILD_ID 0xD082FA9C), cloned afresh with an empty
`build/`, for `make full`, then `make fourstate`, `make gate`, `make units`
and `make model` in the same clone. The simulations ran on a clean clone of
commit 14d2d72, which adds scenarios, the close threshold bench and
documents to 1a8b35d and leaves the RTL, constraints and flow as they are:
`bash .ci/run` with HOME empty, the two passes of `make tb-release` side by
side, `make benches` and `make coverage`. Static placer, router1, four seeds
side by side. Seed 1 is the committed seed.

## Cause and fix

Run 24's close thresholds counted every cell in the buffer that was due
before a tail, bounded by `sendable_cells`. The cells of a held destination
and the tier-2 cells of a released backlog have early or past deadlines, so
once a round of in-step tails had queued a few dozen cells, every bucket's
count reached `sendable_cells` and the tails ran away as they did with one
threshold. With 65-byte frames over 128 contexts in strict turn and one
destination held from before the traffic, about 119 frames of the other
destinations were dropped at admission, and a backlog of 24 long frames
released 3 us before the traffic cost 125 to 128.

The buffer now reports each enqueue and take, in the cycle its running sums
take it, with a flag for a cell that is not among the sendable cells, and
the tier-1 cells that leave the sendable count in bulk. `hs_packer_ahead`
takes a cell queued blocked out of its later counts, and bounds bucket `j` by
`min(S, S + F + B - later_j)`, with `F` the cells in flight to the buffer and
`B` the bulk-moved cells of the last two blocks of 32 buckets
(`doc/packer.rst`, close threshold).

## Place and route

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 90.0 | 93.9 | 92.5 | 93.1 | 93.4 |
| tx_clk | 150.0 | 213.2 | 202.3 | 198.8 | 211.6 |
| fc_rx_clk | 150.0 | 185.5 | 162.8 | 168.3 | 178.8 |
| host_clk | 50.0 | 141.0 | 142.2 | 151.7 | 156.2 |
| rgmii_rxc[0..7] | 125.0 | 175.5 to 207.9 | 166.1 to 215.0 | 167.8 to 206.9 | 177.6 to 208.5 |
| hold violations | | 0 | 0 | 0 | 0 |
| router1 time | | 480 s | 459 s | 498 s | 442 s |

```
LUT4 33835, CCU2C 4973 (9946 LUTs), DPR16X4 1858, flops 29253, EBR 116, multipliers 0
timing sign-off: met (committed seed met, 3 of 3 other seeds met)
crossings checked on seed1, seed2, seed3, seed4: all within bound
RGMII budget: 4 of 4 seeds routed, 0 of them with a failing port or an unlocked route, pin-to-DCC delays and DCCs the same on every routed seed
Flow-control budget: 4 of 4 seeds routed, 0 of them failing, pin-to-DCC delay 0.250 ns and DCC X123/Y46/RDCC0 the same on every routed seed
Info: 	              DP16KD:     116/    208    55%
Info: 	          TRELLIS_FF:   29253/  83640    34%
Info: 	        TRELLIS_COMB:   58492/  83640    69%
```

| Seed | Worst core path | Logic / routing |
|---|---|---|
| 1 | close threshold unit, `base` into a handover's thermometer code | 2.53 / 8.13 ns |
| 2 | buffer `lookup_context` into `op_tier2` | 2.02 / 8.80 ns |
| 3 | buffer free-list RAM into `ptr_fatal` | 5.16 / 5.58 ns |
| 4 | buffer free-list RAM into `ptr_fatal` | 5.16 / 5.55 ns |

Seed 1's worst path runs from `base` at (24,32) to the thermometer flops at
(2,15), at the edge of the device, and is mostly wire. The least crossing
margin is host_clk to core_clk, 8.94 ns against 11.1 ns. The worst RGMII
slack is 0.50 ns (port 3), and `fc_rx_clk` keeps 0.92 ns of setup and hold
margin on every seed. Seed 1's bitstream packs (1,463,808 bytes, not kept).
No ECO or hand edit of the layout was used.

Out of context, at the 120 MHz aim:

| Unit | Seed 1 | Seed 2 | Seed 3 | Unit of 7116d42, seeds 1 to 3 |
|---|---|---|---|---|
| Packing engine | 109.9 | not run | not run | 107.2, not run, not run |
| Cell buffer and queue manager | 101.3 | 103.8 | 98.1 | 107.5, 103.9, 111.1 |

The packer's worst path is in the placement stage (`p3_base` into
`p4_header_b`), and that of the unit of 7116d42 ran from the P1 beat into
`p2_state`. The buffer's worst paths run from the queue operation's compute
into the head tag and head LUT RAM writes (seeds 1 and 3) and from the
totals cursor `total_cursor` across the device and back (seed 2), and are
mostly wire. The queue events add loads to the operation flops, so we tried
selecting the event's bucket one stage later, which reached 105.0, 106.8 and
95.5 MHz on seeds 1 to 3. The spread between seeds is larger than the gain,
so the trial was not kept.

## Simulation, models and size

| Check | Result |
|---|---|
| `bash .ci/run` | passed in 1,410 s beside the release runs: 72 of 72 CI scenarios, 238 model unit tests, 19 planted faults caught and 8 equivalent |
| `make tb-release` | 46 of 46 at reset values and 46 of 46 with both features on, worst latency 14.19 us |
| `make fourstate` | smoke_short, phy_absent_short and smoke_short_features pass under Icarus |
| `make gate` | smoke and smoke_features pass on the synthesized netlist |
| `make model` | no error: link 356,249 states (11 s), packer 1,510,173 (25 s), liveness with one frame 64,059 (6 s) and with two frames 1,510,173 (197 s), hold 921,819 (14 s), same stamp 1,811,817 (30 s) |
| `make benches` | passes in 9 minutes; the close threshold bench checks 1,364,701 cycles (72,960,023 checks) and `ahead_planted` fails each of its 11 planted changes |
| `make coverage` | 99.5 % (1,316 of 1,323 line points, 72 CI and 46 release scenarios), lowest file `hs_rx_mac.sv` at 96.6 %, `hs_packer_ahead.sv` at 100 % |

| Scenario | Reset values | Both features on | Run 24 (6242d97) |
|---|---|---|---|
| full_65_128ctx_turns_held and _held_8 | 0 drops, 13.68 us | 0 drops, 13.67 us | 119 drops of other destinations each, and 119 with both features on |
| full_65_128ctx_turns_held_2 to _held_7 | 0 drops, 13.61 to 13.79 us | 0 drops, 13.66 to 13.75 us | no drop, and 118 or 119 with both features on |
| full_65_128ctx_turns_held_two | 0 drops, 13.72 us | 0 drops, 13.67 us | no drop, and 114 with both features on |
| full_65_128ctx_turns_held_late and _held_flap | 0 drops, 13.69 and 13.68 us | 0 drops, 13.67 us | no drop |
| full_65_128ctx_turns_backlog to _backlog_3 | 35, 27 and 22 drops, all of the released destination, 13.73 to 13.93 us | 34, 27 and 23, all of it, 13.78 to 13.80 us | 125 to 128 drops of other destinations, and 125 to 127 |
| full_65_128ctx_turns and _phase to _phase_3 | 0 drops, 13.69 us | 0 drops, 13.67 and 13.68 us | 0 drops, 13.67 to 13.70 us |
| full_64_128ctx_turns | 0 drops, 13.64 us | 0 drops, 13.68 us | 0 drops, 13.67 and 13.68 us |
| full_117_128ctx_turns | 1,846 drops (15.4 %), 18.47 M cells/s, 14.14 us | 1,878 (15.7 %), 18.47 M cells/s, 14.19 us | 1,841 (15.3 %), 18.47 M; 1,852 (15.4 %), 18.50 M |
| r4_long_then_short | 62 drops, 13.65 us | 64 drops, 13.69 us | 61 and 64 drops |
| recovery_drain_burst | 22 and 29 drops, last 6.69 us after a burst | 51 drops, 13.69 us | the same |

The run 24 column of the new scenarios comes from runs of the RTL of 6242d97
with this testbench. On that RTL the drops of a failing held case began 93
to 97 us after the start of the traffic. Near 80 us the queue of the other
destinations' cells climbed to 87 in a failing run, where it peaked at 41
to 53 in the passing runs. The link rate of `full_117_128ctx_turns` is counted from 20 us, and
its bounds are 18.39 M cells/s and 1,905 drops.

| Unit | LUTs | Flops | EBR | LUTs against run 24 | Flops against run 24 |
|---|---|---|---|---|---|
| Packing engine | 14,856 | 4,869 | 8 | +68 | +67 |
| Cell buffer and queue manager | 6,581 | 5,667 | 70 | +69 | +54 |
| Whole design, hierarchical | 52,647 | 29,634 | 116 | +135 | +121 |
| Whole design, flat | 51,213 | 29,253 | 116 | +281 | +121 |

The other units are as in run 24 within 2 LUTs.

## Not run or not met

`make ooc` was run for the packer and the buffer only. The window scans, the
PRESENT check and the lane stop checks need the RTL hierarchy, so they have
no gate-level run. Nothing has run on hardware.
