# Run 18: release 1.2.1, first place and route

Sources: commit 95887e2, cloned afresh into an empty checkout with an empty
`build/`. In that clone we ran `make synth` and `make full`, with
`bash .ci/run` (HOME empty, in a second clone of the same commit), `make
units` and the two passes of `make tb-release` beside them. Static placer,
router1, four seeds side by side. Seed 1 is the committed seed. The run
failed timing sign-off on two seeds and was stopped once the cause was
known, so it is kept as the record of that cause.

## What changed since run 17

Release 1.2.1 repairs release 1.2: a receive-port soft reset closes the
port's descriptor output on entry to its drain, the transmit link is reset
at once on a board reset or an unlock of PLL A, the classifier holds a frame
of a busy context in its output register and hands it over in the cycle the
context is released, the flush scanner sweeps four contexts a cycle and the
drain ends on the buffer's sendable cells, the flow-control receiver keeps
one toggle per event kind, a priority tag (VID 0) takes the port's VLAN, and
`fc_rx_clk` has a fixed route to its DCC (`flow/floorplan.py`) with its own
budget check (`flow/fc_budget.py`, `fc.txt`). VERSION reads 0x00010201.

## Place and route

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 90.0 | 81.1 FAIL | 100.3 | 97.4 | 74.5 FAIL |
| tx_clk | 150.0 | 189.8 | 199.3 | 201.7 | 200.1 |
| fc_rx_clk | 150.0 | 174.7 | 169.2 | 173.6 | 151.5 |
| host_clk | 50.0 | 131.3 | 143.8 | 133.2 | 148.6 |
| rgmii_rxc[0..7] | 125.0 | 180.2 to 216.3 | 169.6 to 203.0 | 177.5 to 226.4 | 175.1 to 211.5 |
| hold violations | | 0 | 0 | 0 | 0 |

```
seed1: Max frequency for clock '$glbnet$core_clk': 81.07 MHz (FAIL at 90.00 MHz)
seed4: Max frequency for clock '$glbnet$core_clk': 74.52 MHz (FAIL at 90.00 MHz)
crossings to be checked on the seeds that met: seed2, seed3
```

| Seed | Worst core path | Logic / routing |
|---|---|---|
| 1 | packer `p1_beat` through the scanner's bank read and clock-enable LUTs into `p2_state` | 10.3 ns of routing |
| 2 | packer `p3_base` into `p4_header_b` in the placement stage | 3.71 / 6.26 ns |
| 3 | packer issue port into the beat memory's write data | 2.02 / 8.25 ns |
| 4 | as seed 1 | 11.4 ns of routing |

The sweep registers of the four scanner banks were enabled by `hold =
deadline_valid && !close_take`. `close_take` comes from the packer's
pipeline stall, so the enable of every sweep register hung on the path
from P1 to P2, and on seeds 1 and 4 the placer spread those registers and
their read LUTs away from the pipeline. Commit 370d9cf holds the sweep
through the whole take cycle of a deadline close (`hold = deadline_valid`),
one cycle more per deadline close, so the enable no longer depends on the
stall. Run 19 places and routes that commit.

The flow-control clock route was locked on every seed: DCC X123/Y46/RDCC0
over the dedicated route of five pips, 0.250 ns from pin to DCC, setup and
hold margins of 0.92 ns in `fc.txt`. The RGMII budget held on every seed.

## Simulation and size

| Check | Result |
|---|---|
| `bash .ci/run` | passed in 1,870 s beside the other stages: 71 of 71 CI scenarios, 27 planted faults caught |
| `make units` | packing engine 9,087 LUTs and 2,704 flops (+422 LUTs against run 17, the four scanner banks), classifier 2,733 LUTs; whole design 46,815 LUTs hierarchical, 116 EBR |
| `make tb-release` | stopped with the run: at reset values 15 ended passing and `full_65_128ctx_phase` a listed miss; with both features on 9 passing and three listed misses (`full_64_128ctx_turns`, `full_65_128ctx_turns`, `full_65_128ctx_phase`). The runs that were cut off report "did not run" and are not results |

## Not run or not met

Timing sign-off is not met on seeds 1 and 4, and with them not on the
committed seed. `make gate`, `make fourstate`, `make model`, `make benches`,
`make coverage` and `make ooc` were stopped or not started, and nothing of
them is quoted from this run.
