# Run 11: release 1.1.1

Sources: commit 1d1f028, cloned afresh into an empty checkout with an empty
`build/`. In that clone we ran `make synth`, then `bash .ci/run` with HOME
empty while `make full` ran, then `make tb-release`, `make model`,
`make units` and `make gate` side by side, then `make fourstate`,
`make -k benches` and `make coverage` side by side, and `make bitstream`.
Static placer, router1, four seeds side by side, no allow-fail or
allow-unconstrained option. Seed 1 is the committed seed.

## What changed since run 10

The cell buffer's sweep cursor reads LUT RAM copies of the queues' non-empty
flags and epoch bits a cycle ahead, and the queue operation reads its
non-empty flag from a LUT RAM copy, which removes two 128-entry flag vectors
and their lookups. The unit's outputs are cycle-exact (every output compared
over 350,909 bench cycles). The receive MAC takes a start delimiter only after
it has seen RX_DV low since its reset, so a frame tail at a reopen is one code
error whatever its first bytes; the release 1.1 MAC counted a tail starting
0xD5 as an FCS error and delivered a well-formed frame behind one. The packer
takes `p2_follow_limit` from the held `p1_limit`, the scanner derives the hold
flags once for itself and the packer, and the scheduler's release flop is a
reset stage instance. The RXC routes of ports 0 to 2 are locked like those of
ports 3 to 7. The Murphi runs explore the same states 2.4 to 5.8 times faster.

## Place and route

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 90.0 | 95.6 | 94.4 | 98.3 | 85.1 FAIL |
| tx_clk | 150.0 | 221.7 | 230.7 | 234.6 | 224.0 |
| fc_rx_clk | 150.0 | 246.3 | 235.8 | 233.2 | 246.3 |
| host_clk | 50.0 | 171.8 | 159.6 | 150.0 | 170.2 |
| rgmii_rxc[0..7] | 125.0 | 163.7 to 189.9 | 139.6 to 203.5 | 151.6 to 199.7 | 144.3 to 187.9 |
| hold violations | | 0 | 0 | 0 | 0 |
| router1 time | | 723 s | 1,001 s | 850 s | 765 s |

```
timing sign-off: met (committed seed met, 2 of 3 other seeds met)
crossings checked on seed1, seed2, seed3: all within bound
Info: 	              DP16KD:     116/    208    55%
Info: 	          TRELLIS_FF:   24748/  83640    29%
Info: 	        TRELLIS_COMB:   46796/  83640    55%
Info: 	        TRELLIS_RAMW:    1764/  10455    16%
```

| Seed | Worst core path | Logic / routing |
|---|---|---|
| 1 | classifier `cand_ctx` through the 128-way `ctx_busy` lookup into `admit_state` | 1.84 / 8.63 ns |
| 2 | packer `beat_rd` through the head beat's span into `p2_follow_limit` | 2.97 / 7.62 ns |
| 3 | buffer `hold_sample` into the scheduler's `decision_context` | 2.02 / 8.16 ns |
| 4 | packer `p1_beat` through the state memory read into the update's frame flag | 2.02 / 9.74 ns |

Seeds 1 to 3 meet every clock with hold. Seed 4 misses core_clk at 85.1 MHz
on a path that run 10 also named (seed 2 there, at 90.9 MHz): the LUT RAM
read of the packer's context state, addressed from `p1_beat`, with 9.74 ns
of routing. None of the four paths runs through logic that changed in this
release; the seed-to-seed spread of the same paths is what changed. Every
clock is on a global network, all 36 crossing pairs are within bound on
seeds 1 to 3 (least margin host_clk to core_clk, 8.72 ns against 11.1 ns on
seed 3), every port reaches its clock buffer on its locked route with the
same DCC and delay on every seed (ports 0 to 2 0.250 ns, port 3 0.946 ns,
ports 4 to 7 1.067, 1.975, 2.107 and 1.889 ns), the worst RGMII slack is
0.50 ns (port 3), and seed 1's bitstream packs (1,305,510 bytes, not kept).

## Simulation, models and size

| Check | Result |
|---|---|
| `bash .ci/run` | passed in 518 s (synthesis already done by `make synth`): lint, constraints, 192 model tests, 53 of 53 CI scenarios, packing, 10 planted faults caught and 5 listed as equivalent |
| `make tb-release` | 18 of 18 at reset values and 18 of 18 with SEQ_ENABLE all ones, FILL_THRESHOLD 64 and every HOLD 511; worst latency 13.61 and 13.59 us |
| `make gate` | smoke (142 frames, 109 delivered, 1,541 cells, worst 13.23 us) and smoke_features (1,540 numbered cells, worst 13.53 us) pass on the synthesized netlist |
| `make fourstate` | smoke_short, phy_absent_short and smoke_short_features pass under Icarus, no unknown control output |
| `make model` | no error: link 356,249 states (15 s, limit 50 s), packer 1,510,173 (49 s, limit 240 s), packer liveness with one frame 64,059 (15 s, limit 40 s) and with two frames 1,510,173 (473 s, limit 720 s), hold 921,819 (22 s, limit 130 s), hold with a shared stamp 1,811,817 (48 s, limit 290 s), under the load of this run |
| `make benches` | pass, in 453 s |
| `make coverage` | 99.1 % (1,091 of 1,101 line points) over the CI and full-rate runs; lowest file `hs_rx_mac.sv` at 94.8 % |
| `make units` | pass: every unit within a tenth of release 1.0 |

The full-rate runs, at reset values and with both features on:

| Scenario | Cells | Drops | Worst latency | Rate | Cells, features | Drops, features | Worst, features | Rate, features |
|---|---|---|---|---|---|---|---|---|
| full_1522_one_context | 42,200 | 0 | 12.15 us | 17.10 M/s | 42,166 | 0 | 12.92 us | 17.09 M/s |
| full_64_64ctx | 29,047 | 0 | 13.47 us | 14.38 M/s | 28,781 | 0 | 13.51 us | 14.25 M/s |
| full_64_128ctx | 32,806 | 0 | 13.56 us | 16.23 M/s | 32,699 | 0 | 13.49 us | 16.17 M/s |
| full_65_64ctx | 29,418 | 0 | 13.51 us | 14.39 M/s | 29,180 | 0 | 13.48 us | 14.28 M/s |
| full_65_128ctx | 33,091 | 0 | 13.52 us | 16.18 M/s | 32,987 | 0 | 13.55 us | 16.13 M/s |
| full_117_128ctx | 40,413 | 0 | 13.56 us | 18.40 M/s | 40,378 | 0 | 13.57 us | 18.39 M/s |
| r4_long_then_short | 3,476 | 121 | 13.47 us | 15.81 M/s | 3,456 | 123 | 13.44 us | 15.72 M/s |
| seq_wrap | 67,520 | 0 | 12.22 us | 17.10 M/s | 67,435 | 0 | 12.88 us | 17.08 M/s |
| recovery_drain_burst | 3,435 | 105 | 13.49 us | 15.60 M/s | 3,423 | 105 | 13.45 us | 15.55 M/s |

Every figure of the sixteen release 1.1 scenarios repeats run 10 exactly,
at reset values and with both features on. In `seq_wrap` destination 5
wrapped 3,843.6 us after traffic started, after exactly 65,536 flagged
cells, and the flag was clear from number 0 on. In `recovery_drain_burst`
each of the two seven-frame bursts started a drain (49 and 56 frames
dropped by rule (c)), and the last drop came 8.00 and 8.70 us after its
burst, against the derived 21.9 us. In the CI set the four reopened-tail
scenarios count the tail once as a code error and deliver nothing of it, and
`reset_core` now counts the frame whose preamble was on the wire at port 0's
release as a code error (82 frames delivered instead of 83).

The units table against release 1.0 (`flow/units_baseline.txt`):

| Unit | LUTs | Flops | EBR | LUTs | Flops |
|---|---|---|---|---|---|
| Receive port (each of eight) | 1,521 | 919 | 4 | +0.60 % | +0.11 % |
| Classifier and admission | 2,722 | 1,712 | 4 | -0.11 % | +8.08 % |
| Packing engine | 8,005 | 2,400 | 8 | +3.81 % | +7.38 % |
| Cell buffer and queue manager | 5,530 | 5,443 | 70 | -5.06 % | -2.39 % |
| Fabric scheduler | 6,858 | 3,446 | 0 | +0.47 % | +0.29 % |
| Transmit link | 2,201 | 960 | 0 | 0 | 0 |
| Flow-control receive link | 223 | 289 | 0 | 0 | 0 |
| Host port | 3,902 | 2,526 | 2 | +1.14 % | +3.06 % |
| Top level | 548 | 967 | 0 | 0 | +1.36 % |
| Whole design, hierarchical | 42,156 | 25,095 | 116 | | |
| Whole design, flat | 41,165 | 24,748 | 116 | | |

No EBR count changed. The buffer's own change is a cut of about 490 LUTs in
its synthesis alone; in the whole design the same RTL gave 5,916 LUTs with
the other units of release 1.1 and 5,530 with those of this release, which
is ABC's mapping varying (`doc/buffer.rst`).

## Before and after

| | Run 10 | Run 11 |
|---|---|---|
| core_clk, seeds 1 to 4 | 102.1, 90.9, 94.2, 97.6 | 95.6, 94.4, 98.3, 85.1 FAIL |
| Seeds meeting every clock | 4 | 3, the committed one among them |
| Cell buffer LUTs / growth | 6,416 / +10.15 % | 5,530 / -5.06 % |
| CI scenarios / release scenarios | 47 / 16 | 53 / 18 |
| Planted faults caught / equivalent | 6 / 5 | 10 / 5 |
| Same-stamp Murphi run | 295 s of 300 s | 48 s of 290 s |

## Not run or not met

Seed 4 misses core_clk (85.1 MHz). `make ooc` was not run; the buffer alone
was placed out of context on seed 1 only (111.4 MHz against 120 MHz). The
gate-level run has no delays, runs no probe and no simulation-only check, and
is two-state. Nothing has run on hardware.
