# Run 26: one view of XOFF for rule (c), bulk moves off every later count

Sources: commit 00e2cc9 (BUILD_ID 0x55AB59E2), cloned afresh with an empty
`build/`, for `make full`, then `make fourstate`, `make gate`, `make units`
and `make model` in the same clone. The two passes of the full-rate runs and
`make coverage` ran on a second clean clone of the same commit. The RTL,
constraints and flow of 00e2cc9 are those of 3ad36af; 00e2cc9 adds the
release scenarios. Static placer, router1, four seeds side by side. Seed 1
is the committed seed.

## Cause and fix

Rule (c) took `sendable` from the classifier's scan of XOFF and
`tier2_cells` from the buffer's cursor, which follow a change up to 75 and
37 cycles late. While a destination with about 630 tier-2 cells changed XOFF
every microsecond, the two views disagreed at every change, the backlog
looked 600 cells too large, and 57 to 86 of 720 short frames of other
destinations were dropped. The buffer now reports each change of a
destination's tier-2 count, the classifier keeps a copy per destination, and
both sums follow the classifier's held state, taking a flip in the same
cycle. The settling window that kept such failures from starting a drain is
gone.

The close thresholds kept tier-1 cells that left the sendable count in bulk
in their later counts and added them back as `B` for 33 to 64 buckets.
While their destination was held they counted as due before every tail, and
after a release they counted twice. With 28 destinations held for 0.5 us at
the queue's peaks, `B` held about 34 cells, tails closed unmerged and a drain
dropped every frame of the four destinations never held. Now the number of
moved cells is taken off every later count, stopping at zero, and `B` is
gone (`doc/packer.rst`, close threshold).

## Place and route

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 | run 25 |
|---|---|---|---|---|---|---|
| core_clk | 90.0 | 85.1 FAIL | 93.4 | 92.3 | 97.2 | 93.9, 92.5, 93.1, 93.4 |
| tx_clk | 150.0 | 191.4 | 171.5 | 193.8 | 169.4 | 198.8 to 213.2 |
| fc_rx_clk | 150.0 | 156.9 | 178.3 | 161.0 | 172.9 | 162.8 to 185.5 |
| host_clk | 50.0 | 130.9 | 136.8 | 133.3 | 136.2 | 141.0 to 156.2 |
| rgmii_rxc[0..7] | 125.0 | 172.3 to 219.7 | 174.8 to 201.9 | 164.6 to 208.9 | 171.5 to 210.7 | |
| hold violations | | 0 | 0 | 0 | 0 | 0 |
| router1 time | | 573 s | 625 s | 541 s | 662 s | |

```
LUT4 34747, CCU2C 4728 (9456 LUTs), DPR16X4 1846, flops 29700, EBR 116, multipliers 0
timing sign-off: NOT met (committed seed not met, 3 of 3 other seeds met)
crossings checked on seed2, seed3, seed4: all within bound
RGMII budget: 4 of 4 seeds routed, 0 of them with a failing port or an unlocked route, pin-to-DCC delays and DCCs the same on every routed seed
Flow-control budget: 4 of 4 seeds routed, 0 of them failing, pin-to-DCC delay 0.250 ns and DCC X123/Y46/RDCC0 the same on every routed seed
Info:               DP16KD:     116/    208    55%
Info:           TRELLIS_FF:   29700/  83640    35%
Info:         TRELLIS_COMB:   58648/  83640    70%
```

| Seed | Worst core path | Logic / routing |
|---|---|---|
| 1 | packer, `p1_beat` through the 128-way select of `state_written` into `p2_state` | 2.02 / 9.73 ns |
| 2 | packer, `issue_last` into a write of `beat_mem` | 2.02 / 8.69 ns |
| 3 | transmit FIFO's read pointer synchroniser into the scheduler's `take_drop` | 2.02 / 8.81 ns |
| 4 | packer placement stage, `p3_base` into `p4_header_b` | 3.20 / 7.09 ns |

The committed seed misses 90 MHz by 4.9 MHz on a packer path that is
mostly wire and runs through none of the changed logic. The other three
seeds meet it, seed 4 with 7.9 % to spare. Sign-off, which asks for the
committed seed, is therefore not met, and the README lists the miss. The
crossing bounds were checked on seeds 2 to 4 (least margin host_clk to
rgmii_rxc[4], 5.67 ns against 8.0 ns). The worst RGMII setup slack is
0.50 ns, and `fc_rx_clk` keeps 0.92 ns of setup and hold margin on every
seed. Seed 1's bitstream packs (1,462,243 bytes, not kept). No ECO or hand
edit of the layout was used.

Out of context, at the 120 MHz aim:

| Unit | Seed 1 | Seed 2 | Seed 3 | Before (run 25, or 23dbde6 for the classifier) |
|---|---|---|---|---|
| Packing engine | 111.4 | 108.4 | not run | 109.9, not run, not run |
| Cell buffer and queue manager | 103.4 | 110.8 | 105.9 | 101.3, 103.8, 98.1 |
| Classifier | 128.1 | 130.3 | not run | 136.1, not run, not run |

The buffer no longer sums tier-2 cells, and it gained on every seed. The
classifier's first version read a flipped destination's tier-2 copy, negated
it and added it in one cycle and reached 106.6 MHz. The flips now pass
through two registers before both sums, which gave 128.1 MHz.

## Simulation, models and size

| Check | Result |
|---|---|
| `bash .ci/run` | passed in 1,114 s on a clean clone of 749932f (this commit's RTL, with the benches and documents) with an empty HOME, beside coverage: 73 of 73 CI scenarios, 238 model unit tests, 19 planted faults caught and 10 equivalent |
| `make tb-release` | 56 of 57 at reset values with `full_65_128ctx_turns_held_peaks_idle` as a listed miss, and 57 of 57 with both features on; worst latency 14.14 and 14.19 us |
| `make fourstate` | smoke_short, phy_absent_short and smoke_short_features pass under Icarus |
| `make gate` | smoke and smoke_features pass on the synthesized netlist |
| `make model` | no error: link 356,249 states (13 s), packer 1,510,173 (25 s), liveness with one frame 64,059 (14 s) and with two frames 1,510,173 (276 s), hold 921,819 (21 s), same stamp 1,811,817 (45 s) |
| `make benches` | passes in 493 s on a clean clone of 749932f; the close threshold bench checks 1,364,701 cycles (72,960,023 checks), `tb_xoff_views` 32,002 decisions per run with no mismatch, and `ahead_planted` (run by hand) fails each of its 13 planted changes |
| `make coverage` | 99.5 % (1,321 of 1,328 line points, 73 CI and 57 release scenarios), lowest file `hs_rx_mac.sv` at 96.6 %, `hs_packer_ahead.sv` and `hs_buffer.sv` at 100 %, `hs_classifier.sv` at 99.3 % |

| Scenario | Reset values | Both features on | Run 25 RTL (1a8b35d) |
|---|---|---|---|
| full_65_128ctx_turns_held_peaks, _5 and _6 | 15, 19 and 19 drops, none of a destination never held, 13.66 to 13.75 us | 33, 42 and 39, none never held, 13.64 to 13.78 us | all 16 frames of the destinations never held dropped, 158 to 162 in all; with both features on 160 to 179 |
| full_65_128ctx_turns_held_peaks_2 to _4 | 14, 14 and 11 drops, none never held, 13.67 to 13.69 us | 24, 29 and 32, none never held, 13.66 to 13.74 us | passed; with both features on 16 or 17 never held dropped, 151 to 195 in all |
| full_65_128ctx_turns_held_peaks_idle | hold checker (listed miss), 20 drops, none never held | passes, 25 drops, 13.67 us | the same hold checker failure; 185 drops with both features on |
| full_64_xoff_backlog_flap to _3 | 0 drops, 13.47 to 13.55 us | 0 drops, 13.61 to 13.67 us | 72, 76 and 84 drops; 70, 75 and 70 |
| full_65_128ctx_turns_flap_8 | 16 drops, all of the held destinations, 13.40 us | 26, all of them, 13.43 us | 2 frames of destination 11 dropped; 1 of destination 21 |
| full_65_128ctx_turns_held to _held_8, _held_two, _held_late, _held_flap | 0 drops, 13.61 to 13.79 us | 0 drops, 13.66 to 13.75 us | the same |
| full_65_128ctx_turns_backlog to _backlog_3 | 35, 27 and 22 drops, all of the released destination | 34, 27 and 23 | the same |
| full_117_128ctx_turns | 1,846 drops (15.4 %), 18.47 M cells/s from 20 us, 14.14 us | 1,878 (15.7 %), 18.47 M cells/s, 14.19 us | the same |

The run 25 column of the new scenarios comes from runs of the RTL of
1a8b35d with these scenarios. The hold checker's failure in
`full_65_128ctx_turns_held_peaks_idle` is in the checker's count of sweep
steps (README known issue 4), and it fails the same way on both RTLs.

| Unit | LUTs | Flops | EBR | LUTs against run 25 | Flops against run 25 |
|---|---|---|---|---|---|
| Classifier and admission | 3,374 | 2,210 | 4 | about +625 | about +496 |
| Packing engine | 14,903 | 4,862 | 8 | +47 | -7 |
| Cell buffer and queue manager | 6,432 | 5,625 | 70 | -149 | -42 |
| Whole design, hierarchical | 53,197 | 30,081 | 116 | +550 | +447 |
| Whole design, flat | 51,587 | 29,700 | 116 | +374 | +447 |

The classifier's figure of run 25 is taken from run 24 (2,749 LUTs and 1,714
flops), which run 25 reported unchanged within 2 LUTs. The classifier grew
by the 32 tier-2 copies of 12 bits and their sum. The buffer lost its tier-2
total and the tier-2 half of its count RAMs.

## Not run or not met

Sign-off is not met: the committed seed misses core_clk by 4.9 MHz. Run 27
records the one attempt to restore it, which was not kept. The crossing bounds were checked
on seeds 2 to 4 only. `make ooc` was run for the packer, the buffer and the
classifier only. The window scans, the PRESENT check and the lane stop checks
need the RTL hierarchy, so they have no gate-level run. Nothing has run on
hardware.
