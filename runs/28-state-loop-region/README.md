# Run 28: the packer's state loop held in one region (not kept)

Sources: commit ea38b39 on a side branch, which changes only
`flow/floorplan.py` against f6bb98b (RTL and constraints of 3ad36af) and
was not merged. `make full` in that checkout with an empty `build/`, static
placer, four seeds side by side, beside run 29.

## Cause and fix tried

In run 26 the committed seed missed core_clk at 85.1 MHz on a path from
`p1_beat` through the 128-way select of `state_written` into `p2_state`,
with 9.73 ns of routing. Run 26 placed the 384 flops of the written flags
and the slot flags at the left edge of the device on all four seeds (median
column 7 or 8), because they have few nets to the rest of the packer. On
seeds 2 to 4 P1 and P2 happened to lie near them. On seed 1 they lay 25
columns and 30 rows away.

The pre-place script walked back from the flops of `p2_state` and `p2_full`
through logic LUTs to the first flops (clock enables included, resets,
carry chains and LUT RAM left out) and held what it found, 485 flops and
829 LUTs, in columns 8 to 31 and rows 36 to 59. The script stopped the run
if it found other counts than it expected.

## Result

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 | run 26 |
|---|---|---|---|---|---|---|
| core_clk | 90.0 | 88.5 FAIL | 86.6 FAIL | 85.3 FAIL | 87.3 FAIL | 85.1, 93.4, 92.3, 97.2 |
| tx_clk | 150.0 | 204.0 | 220.2 | 196.1 | 206.1 | 169.4 to 193.8 |
| fc_rx_clk | 150.0 | 161.0 | 175.1 | 167.8 | 189.3 | 156.9 to 178.3 |
| hold violations | | 0 | 0 | 0 | 0 | 0 |

```
timing sign-off: NOT met (committed seed not met, 0 of 3 other seeds met)
RGMII budget: 4 of 4 seeds routed, 0 of them with a failing port or an unlocked route
Flow-control budget: 4 of 4 seeds routed, 0 of them failing, pin-to-DCC delay 0.250 ns
```

The region held its cells: on seed 1 the flag flops lie in columns 8 to 31
of rows 36 to 59, beside the state memory (columns 14 to 24). The worst
path of every seed is now `p3_base` into `p4_header_b`, from P3 into the
placement stage, with 4.4 to 4.7 ns on its first net alone (seed 1, from
(31,57) to (89,90)). P3's registers feed P2's bypass, so the walk took them
into the region, while the placement stage they also feed stayed on the
right of the device. The region therefore moved the long wire from the
P1-to-P2 loop to the P3-to-P4 path, and every seed became worse. The change
was not kept, and no other release check was run on it.
