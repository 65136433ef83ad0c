# Run 27: the written flag of the P1 context registered (not kept)

Sources: commit 920f82d on a side branch, which changes only `hs_packer.sv`
against 2febee0 and was not merged. Clean clone, `make full`, static placer,
four seeds side by side.

## Cause and fix tried

In run 26 the committed seed missed core_clk at 85.1 MHz on a path from the
packer's `p1_beat` through the 128-way select of `state_written` into the
P2 state (2.02 ns of logic, 9.73 ns of routing). We registered that flag as
the op enters P1, looked up by the next op's context and set by a P3 write
of its context while the op waits, so the select no longer lay between
`p1_beat` and the P2 state. A simulation check compared the register with a
direct lookup in every cycle, and it fired on a copy without the P3 forward
in `smoke_short` and `smoke`. The CI set passed 73 of 73 and the packer's
designer benches passed.

## Result

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 | run 26 |
|---|---|---|---|---|---|---|
| core_clk | 90.0 | 80.1 FAIL | 90.3 | 89.8 FAIL | 88.7 FAIL | 85.1, 93.4, 92.3, 97.2 |
| hold violations | | 0 | 0 | 0 | 0 | 0 |

```
LUT4 34728, CCU2C 4734 (9468 LUTs), DPR16X4 1846, flops 29701, EBR 116, multipliers 0
timing sign-off: NOT met (committed seed not met, 1 of 3 other seeds met)
```

| Seed | Worst core path | Logic / routing |
|---|---|---|
| 1 | packer, `beat_rd` through the beat queue read and the select into the new flag | 2.02 / 10.48 ns |
| 2 | the same | 1.84 / 9.24 ns |
| 3 | packer, `select_beat` into the new flag | 2.38 / 8.77 ns |
| 4 | packer placement stage, `p3_base` into `p4_header_b` | 3.73 / 7.54 ns |

The select moved in front of P1, where it now follows the beat queue's LUT
RAM read and the choice between a beat and a close, and three seeds became
worse. Out of context the packer reached 106.8 and 108.2 MHz on seeds 1 and
2, against 111.4 and 108.4 without the change, with its worst paths into
and out of the beat queue. The change was not kept. The full-rate runs,
coverage and the other release checks were not run on it.
