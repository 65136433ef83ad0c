# Run 29: the packer's state memory cleared after reset

Sources: commit 69febda (BUILD_ID 0xBD3607C8), cloned afresh with an empty
`build/`, for `make full`, then `make gate`, `make fourstate`, `make units`,
`make model`, `make benches` and the out-of-context runs of the packer and
the buffer in the same clone. `make tb-release` and `make coverage` ran on a
second clean clone of the same commit. Static placer, router1, four seeds
side by side. Seed 1 is the committed seed.

## Cause and fix

In run 26 the committed seed missed core_clk at 85.1 MHz on a path from
`p1_beat` through the 128-way select of `state_written` into `p2_state`,
2.02 ns of logic and 9.73 ns of routing. P1 reads a context's state and P2
takes it in under the stall in the same cycle. The state memory is LUT RAM
without a reset, so P1 replaced the entries that no op had written since
reset by zero, looked up in 128 flops. Those flops and the 256 slot flags
have few nets to the rest of the packer, and the placer put them as a block
at the left edge of the device on every seed of run 26 (median column 7
or 8). On seeds 2 to 4 P1 and P2 happened to lie near them; on seed 1 they
lay about 20 columns and 30 rows from P2, and the lookup crossed that
distance twice in one cycle.

The packer now writes zeros into the state memory, one entry a cycle, in
the 128 cycles after reset, and keeps the beat queue shut until the clear
ends. P1 takes the memory output as it is, and the written flags are gone.
The memory's 32 data bits tie it to P2 and P3, so nothing on the P1 to P2
path is left to be placed apart from the pipeline. A simulation check fires
when an op enters P1 during the clear. It fired on a copy whose clear never
ends and whose beat queue is not shut (`smoke_short`, first beat). A copy
without the clear failed `reset_core`, `reset_pin` and `seq_resets` after
their core resets, on the classifier's check that a destination's
count of units never goes below zero, since state left from before the
reset stayed in the memory.

The same RTL with a longer comment, placed beside run 28 before the comment
was shortened, reached 93.1, 95.1, 89.9 and 93.5 MHz on seeds 1 to 4. The
comment changes BUILD_ID and with it the netlist, so those figures are not
this commit's. They show the spread that a netlist change alone brings.

## Place and route

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 | run 26 |
|---|---|---|---|---|---|---|
| core_clk | 90.0 | 93.4 | 97.0 | 99.3 | 96.7 | 85.1, 93.4, 92.3, 97.2 |
| tx_clk | 150.0 | 212.3 | 197.9 | 216.7 | 190.9 | 191.4, 171.5, 193.8, 169.4 |
| fc_rx_clk | 150.0 | 165.4 | 160.0 | 168.2 | 180.4 | 156.9, 178.3, 161.0, 172.9 |
| host_clk | 50.0 | 137.4 | 128.7 | 129.2 | 129.7 | 130.9, 136.8, 133.3, 136.2 |
| rgmii_rxc[0..7] | 125.0 | 182.7 to 208.2 | 173.4 to 209.0 | 158.2 to 209.2 | 166.1 to 211.8 | 164.6 to 219.7 |
| hold violations | | 0 | 0 | 0 | 0 | 0 |
| router1 time | | 778 s | 723 s | 690 s | 819 s | 541 to 662 s |

```
LUT4 34550, CCU2C 4798 (9596 LUTs), DPR16X4 1846, flops 29580, EBR 116, multipliers 0
timing sign-off: met (committed seed met, 3 of 3 other seeds met)
crossings checked on seed1, seed2, seed3, seed4: all within bound
RGMII budget: 4 of 4 seeds routed, 0 of them with a failing port or an unlocked route, pin-to-DCC delays and DCCs the same on every routed seed
Flow-control budget: 4 of 4 seeds routed, 0 of them failing, pin-to-DCC delay 0.250 ns and DCC X123/Y46/RDCC0 the same on every routed seed
Info:               DP16KD:     116/    208    55%
Info:           TRELLIS_FF:   29580/  83640    35%
Info:         TRELLIS_COMB:   58651/  83640    70%
```

| Seed | Worst core path | Logic / routing |
|---|---|---|
| 1 | buffer, the outbound queue's read pointer through `in_flight_next` and the take decision into `accept` | 1.84 / 8.87 ns |
| 2 | buffer, `accept` into the scheduler's `take_drop` | 1.48 / 8.83 ns |
| 3 | the drain's `out_rd` through `cw_half` and the buffer's allocation into `occupancy` | 2.20 / 7.87 ns |
| 4 | packer, `p3_state` into the held-copy update's slot flop | 2.02 / 8.33 ns |

Every seed meets every clock, and the committed seed meets core_clk with
3.8 % to spare. No worst path runs through the P1 state read. The slot
flags are still placed near an edge (median between columns 5 and 33 and
rows 49 and 90), but their select ends in the `p2_full` flop and lies on
no worst path. The crossing bounds hold on all four seeds, the committed
one among them; the least margin is host_clk to core_clk on seed 4, 8.93 ns
against 11.1 ns. The worst RGMII slack is 0.50 ns (port 3, on every seed),
and `fc_rx_clk` keeps 0.92 ns of setup and hold margin on every seed.
Seed 1's bitstream packs (1,467,625 bytes, not kept). No ECO or hand edit
of the layout was used.

Against run 26, core_clk is 0.5 MHz lower on seed 4, fc_rx_clk 18.3 MHz
lower on seed 2, host_clk 4.1 to 8.1 MHz lower on seeds 2 to 4, and the
lowest receive clock of seeds 2, 3 and 4 lower by 1.4, 6.4 and 5.4 MHz. The
logic of those clocks did not change (the BUILD_ID constant aside); the new
netlist placed differently. The README lists each of these figures.

Out of context, at the 120 MHz aim:

| Unit | Seed 1 | Seed 2 | Seed 3 | Run 26 |
|---|---|---|---|---|
| Packing engine | 116.2 | 112.1 | not run | 111.4, 108.4, not run |
| Cell buffer and queue manager | 103.4 | 110.8 | 105.9 | 103.4, 110.8, 105.9 |

The packer alone is limited by the scanner's `sweep_index` into a bank's
`test_later_due` (2.12 / 6.48 ns on seed 1). The buffer's RTL did not
change, and it places as in run 26.

## Simulation, models and size

| Check | Result |
|---|---|
| `bash .ci/run` | passed in 1,540 s on a clean clone of b5a3f6e (this commit's RTL, with the packer page and run 28's record) with an empty HOME, beside the release runs and coverage: 73 of 73 CI scenarios, 238 model unit tests, 19 planted faults caught and 10 equivalent |
| `make tb-release` | 56 of 57 at reset values with `full_65_128ctx_turns_held_peaks_idle` as a listed miss, and 57 of 57 with both features on; worst latency 14.14 and 14.19 us |
| `make fourstate` | smoke_short, phy_absent_short and smoke_short_features pass under Icarus |
| `make gate` | smoke and smoke_features pass on the synthesized netlist |
| `make model` | no error: link 356,249 states (14 s), packer 1,510,173 (33 s), liveness with one frame 64,059 (10 s) and with two frames 1,510,173 (263 s), hold 921,819 (29 s), same stamp 1,811,817 (60 s) |
| `make benches` | passes in 819 s beside the release runs, with the clear check of the RTL in the packer's benches; the close threshold bench checks 1,364,701 cycles (72,960,023 checks) and `tb_xoff_views` 32,002 decisions per run with no mismatch |
| `make coverage` | 99.5 % (1,322 of 1,329 line points, 73 CI and 57 release scenarios), lowest file `hs_rx_mac.sv` at 96.6 %, `hs_packer.sv` at 100 % |

The full-rate runs give the figures of run 26 wherever the README quotes
them: the same drops in the held, backlog, flap and XOFF scenarios, and
`full_117_128ctx_turns` carries 18.47 M cells/s with 1,846 drops (15.4 %)
at reset values and 1,878 (15.7 %) with both features on. The hold
checker's failure in `full_65_128ctx_turns_held_peaks_idle` is the same as
in run 26 (README known issue 4).

| Unit | LUTs | Flops | EBR | LUTs against run 26 | Flops against run 26 |
|---|---|---|---|---|---|
| Packing engine | 14,740 | 4,742 | 8 | -163 | -120 |
| Whole design, hierarchical | 53,032 | 29,961 | 116 | -165 | -120 |
| Whole design, flat | 51,530 | 29,580 | 116 | -57 | -120 |

The packer lost the 128 written flags and their select and gained the
clear's counter and flag. The other units are as in run 26.

## Not run or not met

Against run 26, core_clk on seed 4, fc_rx_clk on seed 2, host_clk on seeds
2 to 4 and the slowest receive clock on seeds 2 to 4 fell (above); they
were not restored. `make ooc` was run for the packer and the buffer only.
The release set was not run under Icarus. Nothing has run on hardware.
