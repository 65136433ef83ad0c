# Run 22: first layout of the close threshold by deadline

Sources: commit f1db7f1 (BUILD_ID 0xD973910E), cloned afresh with an empty
`build/`. It adds `hs_packer_ahead`, which gives the flush scanner a close
threshold for each deadline bucket, resets the scanner's `due` and
`eligible` flops, and ends a drain at an eighth of the backlog limit. We ran
`make -k full` and nothing else.

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 90.0 | 82.7 FAIL | 83.1 FAIL | 82.0 FAIL | 83.0 FAIL |
| tx_clk | 150.0 | 201.5 | 197.6 | 204.5 | 203.1 |
| fc_rx_clk | 150.0 | 174.0 | 149.6 FAIL | 159.7 | 164.1 |
| host_clk | 50.0 | 142.1 | 134.2 | 140.8 | 140.6 |
| hold violations | | 0 | 0 | 0 | 0 |

```
LUT4 33615, CCU2C 4889 (9778 LUTs), DPR16X4 1858, flops 28491, EBR 116, multipliers 0
timing sign-off: NOT met (committed seed not met, 0 of 3 other seeds met)
```

## Cause

On every seed the worst core_clk path is the last stage of the new unit:
the bucket start (`s5_base + j`), less `now_ts`, compared with the bucket's
threshold, and then the OR over all later buckets, in one cycle. On seed 3:

```
Source main.packer.u_ahead.s5_base_TRELLIS_FF_Q_1.Q
... 13 carry and LUT steps in main.packer.u_ahead.start_due ...
ERROR: Max frequency for clock '$glbnet$core_clk': 81.97 MHz (FAIL at 90.00 MHz)
```

## Fix

Commit 80f989c registers the bucket's last tick before it (stage 5), takes
the slack in stage 6 and the compare and the OR in stage 7, and counts a
cell from its first half so that the thresholds still reach the scanner as
early as `sendable_cells` did. Run 23 is its layout. The crossings, budgets
and bitstream of this run were not looked at, because no seed met.
