# Run 15: release 1.2 RTL together, first place and route

Sources: commit 48ba5a3, the first commit with capture adjust, the lane
modes, the monitor, the LUT RAM cell counts and FEATURES at 0x1F together,
in a working checkout (not a clean clone). `make full`: static placer,
router1, four seeds side by side, seed 1 committed. The monitor here judges
a take from `read_context` in the commit cycle, before the kept copy of the
context (246e6a5) and the split of the judgement (51a102e).

## Place and route

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 90.0 | 92.8 | 86.0 FAIL | 97.2 | 96.1 |
| tx_clk | 150.0 | 212.5 | 204.4 | 204.6 | 211.4 |
| fc_rx_clk | 150.0 | 171.8 | 155.8 | 165.4 | 175.8 |
| host_clk | 50.0 | 128.7 | 134.8 | 141.9 | 126.4 |
| rgmii_rxc[0..7] | 125.0 | 160.7 to 201.5 | 152.1 to 225.2 | 178.6 to 212.1 | 175.2 to 204.0 |
| hold violations | | 0 | 0 | 0 | 0 |
| router1 time | | 983 s | 834 s | 1,093 s | 899 s |

```
timing sign-off: met (committed seed met, 2 of 3 other seeds met)
44 clock pairs with paths, 0 failing
RGMII budget: 4 of 4 seeds routed, 0 of them with a failing port or an unlocked route, pin-to-DCC delays and DCCs the same on every routed seed
Info: 	              DP16KD:     116/    208    55%
Info: 	          TRELLIS_FF:   26680/  83640    31%
Info: 	        TRELLIS_COMB:   51097/  83640    61%
Info: 	        TRELLIS_RAMW:    1858/  10455    17%
```

| Seed | Worst core path | Logic / routing |
|---|---|---|
| 1 | buffer `read_context` through the destination's `hold_epoch` select, the epoch compare and the late test into `take_late` | 2.20 / 8.58 ns |
| 2 | buffer `accept` through `read_count_next`, `in_flight_next` and the scheduler's `next_take` back into `accept` | 1.48 / 10.16 ns |
| 3 | host counters `a_index` through the snapshot select into `b_snapshot` | 2.02 / 8.27 ns |
| 4 | packer `p3_base` into `p4_header_b` | 3.60 / 6.81 ns |

Seed 1's worst path is new logic: the take's judgement sat in the commit
cycle, twelve LUT levels from the context register. 51a102e registers the
deadline, tag, `now_ts` and the destination's epoch at the commit and judges
the take in the next cycle. Seed 2 fails on the read side's accept loop, which
was seed 1's worst path in run 12 with its routing at 8.93 ns; here it is
10.16 ns. The crossing table gained the `host_clk` to `rgmii_rxc[n]` pairs of
the delay controls (row 22, 8.0 ns), which nextpnr times because the delay
cells sit in the capture IOLOGIC, and all 44 pairs are within bound on the
three seeds that met. The delay cells' routes leave the RXC delays of run 12
unchanged on every seed.

## Second place and route

Commit 558639e has the split judgement and registers the keyed-word flag of
the counter visit beside its index. The same `make full` in the same
checkout:

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 90.0 | 96.2 | 90.0 FAIL (89.98) | 81.0 FAIL | 89.3 FAIL |
| tx_clk | 150.0 | 212.2 | 198.3 | 210.3 | 184.8 |
| hold violations | | 0 | 0 | 0 | 0 |
| router1 time | | 1,495 s | 1,086 s | 611 s | 726 s |

| Seed | Worst core path | Logic / routing |
|---|---|---|
| 1 | buffer `lookup_context` into `op_expired` | 2.02 / 8.38 ns |
| 2 | host counters `a_index` through the select of every event accumulator into `b_snapshot` | 2.02 / 9.10 ns |
| 3 | packer `p1_beat` through the scanner's `read_open`, `p2_full` and the state memory bypass into `p2_state` | 2.02 / 10.32 ns |
| 4 | as seed 2 | 2.02 / 9.18 ns |

The take's judgement is off the list. The counter snapshot is not: the
select still gathers the 72 event accumulators, which sit beside the units
whose events they count, so its routing crosses the device. In c65626c each
group of eight event accumulators is sampled a cycle ahead of the visit, beside
the accumulators, and the visit picks one of nine group registers. The
packer's path on seed 3 is the state read-modify-write that limited run 10's
seed 2, and nothing was changed for it.

Not run here: the simulations, coverage and the benches, which the release
run covers. Run 16 is the release run of the RTL that follows.
