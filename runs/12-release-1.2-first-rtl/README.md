# Run 12: first RTL of release 1.2

Sources: commit 58aec38, cloned afresh into an empty checkout with an empty
`build/`, with the same steps as run 11: `make synth`, then `bash .ci/run`
with HOME empty while `make full` ran, then `make tb-release`, `make model`,
`make units` and `make gate` side by side, then `make fourstate`,
`make -k benches` and `make coverage` side by side, and `make bitstream`.
Static placer, router1, four seeds side by side. Seed 1 is the committed
seed. This is not the release 1.2 run: capture adjust, the lane test and the
latency monitor are not built.

## What changed since run 11

Core clock margin first. The packer queues each beat's byte count, last flag,
span and 64 less the span at issue, so SEL copies them from the beat queue
(cycle-exact, compared in lock step with the packer before the change). The
classifier registers its lookup of the packer's `ctx_busy` in A_FETCH and
acts on it in A_READ, with the guard sampled beside it; a candidate whose
context is busy is checked every three cycles instead of two. The MAC
registers its start delimiter test beside the data byte (cycle-exact), after
a place and route of the packer change alone missed rgmii_rxc[4] at
117.5 MHz on seed 2 with the start decision placed 30 tiles from its port.

Then the first release 1.2 registers: VERSION, BUILD_ID and FEATURES in the
host block, from a package that `flow/build_id.py` generates, and CELLS_SENT
and FLUSHED for every destination in the core block's counter memory.

## Place and route

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 90.0 | 92.9 | 98.6 | 96.1 | 92.5 |
| tx_clk | 150.0 | 214.5 | 207.4 | 224.6 | 212.3 |
| fc_rx_clk | 150.0 | 240.5 | 271.0 | 272.6 | 247.2 |
| host_clk | 50.0 | 155.8 | 137.9 | 157.0 | 152.5 |
| rgmii_rxc[0..7] | 125.0 | 163.5 to 207.1 | 166.3 to 211.5 | 159.3 to 205.0 | 166.8 to 190.4 |
| hold violations | | 0 | 0 | 0 | 0 |
| router1 time | | 944 s | 884 s | 805 s | 1,279 s |

```
timing sign-off: met (committed seed met, 3 of 3 other seeds met)
crossings checked on seed1, seed2, seed3, seed4: all within bound
RGMII budget: 4 of 4 seeds routed, 0 of them with a failing port or an unlocked route, pin-to-DCC delays and DCCs the same on every routed seed
Info: 	              DP16KD:     116/    208    55%
Info: 	          TRELLIS_FF:   25420/  83640    30%
Info: 	        TRELLIS_COMB:   48654/  83640    58%
Info: 	        TRELLIS_RAMW:    1771/  10455    16%
```

| Seed | Worst core path | Logic / routing |
|---|---|---|
| 1 | buffer `out_read` through the transmit FIFO's `word_in` and the buffer's `in_flight_next` into the scheduler's `next_take` and `accept` | 1.84 / 8.93 ns |
| 2 | packer `p3_base` into `p4_header_b` in the placement stage | 3.78 / 6.36 ns |
| 3 | buffer `out_read` through the transmit FIFO's CRC into its `crc_mem` LUT RAM | 2.20 / 8.21 ns |
| 4 | packer `p3_base` into `p4_header_b` | 3.62 / 7.19 ns |

Every seed meets every clock with hold, where run 11 missed core_clk on
seed 4. None of the four worst paths is one that runs 09 to 11 named: the
beat span into `p1_limit` or `p2_follow_limit`, the `ctx_busy` lookup, the
packer's state memory read and the scheduler's `decision_context` are gone
from the list. The new worst paths are the buffer's read side into the
transmit FIFO (seeds 1 and 3), whose FIFO gained the destination memory of
the flush count, and the placement stage's header select (seeds 2 and 4),
which limited the packer out of context before. Seeds 1 and 4 keep less
than a tenth of the period. All 36 crossing pairs are within bound on all
four seeds (least margin host_clk to core_clk, 8.71 ns against 11.1 ns on
seed 4), every RXC route is locked with the delays of run 11 (ports 0 to 2
0.250 ns, port 3 0.946 ns, ports 4 to 7 1.067, 1.975, 2.107 and 1.889 ns),
the worst RGMII slack is 0.50 ns (port 3), and seed 1's bitstream packs
(1,331,238 bytes, not kept).

## Simulation, models and size

| Check | Result |
|---|---|
| `bash .ci/run` | passed in 534 s (synthesis done by `make synth`): 56 of 56 CI scenarios, 10 planted faults caught and 5 equivalent |
| `make tb-release` | 18 of 18 at reset values and 18 of 18 with both features on; worst latency 13.61 and 13.59 us |
| `make gate` | smoke and smoke_features pass on the synthesized netlist |
| `make fourstate` | smoke_short, phy_absent_short and smoke_short_features pass under Icarus, no unknown control output |
| `make model` | no error: link 356,249 states (18 s), packer 1,510,173 (39 s), liveness with one frame 64,059 (13 s) and with two frames 1,510,173 (522 s, limit 720 s), hold 921,819 (25 s), same stamp 1,811,817 (60 s) |
| `make benches` | pass, in 560 s |
| `make coverage` | 99.1 % (1,130 of 1,140 line points); lowest file `hs_rx_mac.sv` at 95.0 % |
| `make units` | table below, growth reported against release 1.1.1 |

The identification scenario read VERSION 0x00010200, BUILD_ID 0x5C962CB6 and
FEATURES 0x00000003 eight times each, at start and first after every
domain's reset; BUILD_ID is that of commit 58aec38 and equals the value that
`flow/build_id.py` gives for the same files. In `flushed_tx_reset` two tx
resets in mid-traffic flushed 2 and 4 taken cells, and CELLS_SENT less
FLUSHED equalled the cells the fabric model received for every destination
(CELLS_SENT 2,442 = DEQUEUED 2,442).

With the new settings at reset values every earlier scenario passes. The
classifier's change moves the admission of a frame that waited on a busy
context by up to two cycles, so 14 of the 53 earlier CI scenarios and 9 of
the 36 full-rate runs give other cell or drop counts than run 11: at most 8
cells in the full-rate runs, and 27 in the CI set (seq_burst_after_idle, 984
against 1,011, with 11 admission drops against 10). r4_long_then_short at reset values keeps the 3,476 cells and
121 drops of release 1.0, and the worst latency of each pass is unchanged.

| Unit | LUTs | Flops | EBR | LUTs against 1.1.1 | Flops against 1.1.1 |
|---|---|---|---|---|---|
| Receive port (each of eight) | 1,519 | 920 | 4 | -0.13 % | +0.11 % |
| Classifier and admission | 2,737 | 1,713 | 4 | +0.55 % | +0.06 % |
| Packing engine | 8,265 | 2,402 | 8 | +3.25 % | +0.08 % |
| Cell buffer and queue manager | 5,920 | 5,452 | 70 | +7.05 % | +0.17 % |
| Fabric scheduler | 6,844 | 3,446 | 0 | -0.20 % | 0 |
| Transmit link | 2,272 | 1,029 | 0 | +3.23 % | +7.19 % |
| Flow-control receive link | 223 | 289 | 0 | 0 | 0 |
| Host port | 5,136 | 3,109 | 2 | +31.62 % | +23.08 % |
| Top level | 548 | 967 | 0 | 0 | 0 |
| Whole design, hierarchical | 44,098 | 25,767 | 116 | | |
| Whole design, flat | 42,725 | 25,420 | 116 | | |

The host port carries 64 new 8-bit event accumulators for CELLS_SENT and
FLUSHED, most of its growth. The buffer's RTL gained only the take outputs;
its 390 more LUTs are of the size of ABC's variation seen in run 11.
Release 1.2 has no growth limit.

## Units out of context

`make ooc` was run after the record, on commit 8297d7a, whose RTL is that of
58aec38 (seed 1, each unit at about a third above its clock):

| Unit | core_clk (aim 120 MHz) | Other clocks |
|---|---|---|
| hs_packer | 122.4 | |
| hs_buffer | 110.3, missed | |
| hs_classifier | 136.2 | |
| hs_rx_port | 177.8 | rx_clk 197.9 (aim 165) |
| hs_tx_link | 192.5 | tx_clk 247.9 (aim 200) |
| hs_fc_rx | 329.2 | tx_clk 267.8, fc_clk 262.0 |
| hs_host | 127.5 | host_clk 166.9 (aim 67), tx_clk 371.7 |

The buffer's worst path runs in the scheduler, from `t2_context` into
`next_single` (2.02 ns logic, 7.05 ns routing).

## Not run or not met

Capture adjust, the lane test and the latency monitor are not built, and
review rows V1 to V4 have no test yet. The buffer misses its
out-of-context aim. Planted
faults 16 and 17 were added after this commit. Nothing has run on hardware.
