# Run 21: two CI scenarios made independent of the sweep's phase

Sources: the RTL of commit f1db7f1, whose flush scanner resets its `due` and
`eligible` flops and takes its close thresholds by deadline bucket, with the
testbench and scenarios of commits 7037c1b to cd9f3d9. We ran `tb/run.py`
under Verilator on the scenarios below, on copies of them with other seeds
or a different start, and on two copies of the RTL with a check removed. The
copies were kept outside the repository. At the end the whole CI set ran once
with `tb/run.py --ci --jobs 4`.

## Cause

A beat waits for a slot only when the drain still holds the slot it needs.
In `murphi_packer_slot_reuse` that happened when some other cell entered the
drain queue in the cycle before a close of the long context, and the long
context then had three beats in a row. Holding and releasing the long
context's destination did not bunch the closes, so the case hung on one
cycle of timing. With the scanner's reset in, seed 36 still waited once, but
five of eight seeds never did.

`hold_shared_stamp` sent its pairs every 1,200 byte times, 864 core cycles,
which is exactly 27 sweeps. Every pair met the sweep at the same step, so the
scenario counted its case 25 times or not at all, depending on where the
traffic started.

## Fix

`murphi_packer_slot_reuse` now leaves a tail open in 96 contexts and raises
CLOSE_MARGIN to 200 ticks, above the budget, every 10 us (14 times), so all
open tails fall due together and the drain falls behind the long context's
beats. Port 1 runs half a frame time behind port 0, so a long frame is in
the packer for more of the bursts. The slot probe now counts waits (runs of
slot-stall cycles), and the scenario needs 4.

`hold_shared_stamp` gives each pair its own fixed period (1,201, 1,199, 1,203
and 1,197 byte times), so the pairs drift over the sweep, and it is off the
known-miss list.

## Results

An offset `k` means every port first sends one 64-byte frame followed by a
gap of `12 + k` byte times. Seeds change the clock offsets and frame lengths
of `murphi_packer_slot_reuse`, but they do not change the timing of the
`hold_shared_stamp` scenarios, which read 25 and 10 at seeds 49 to 52.

| Scenario | Form | Runs | Count |
|---|---|---|---|
| murphi_packer_slot_reuse | held and released (f1db7f1) | seeds 36 to 43 | waits 1, 0, 1, 0, 0, 0, 0, 1 |
| murphi_packer_slot_reuse | margin bursts (45abed7) | seeds 36, 37, 38 | waits 9, 16, 11 (35, 51, 36 stall cycles) |
| murphi_packer_slot_reuse | margin bursts (45abed7) | seed 36, offsets 7, 19, 31, 43 | waits 18, 15, 16, 20 |
| hold_shared_stamp | one period (f1db7f1) | as committed, offsets 0, 7, 15, 23, 31, 39 | shared 25, then 0, 23, 0, 29, 0, 0 |
| hold_shared_stamp | four periods (cd9f3d9) | as committed, offsets 0, 7, 15, 19, 23, 31, 43 | shared 7, then 5, 5, 6, 5, 8, 6, 4 |
| hold_shared_stamp_walk | unchanged | as committed, offsets 0, 7, 15, 19, 23, 31, 39, 43 | shared 10, then 8, 3, 5, 4, 4, 3, 3, 5 |

```
PASS murphi_packer_slot_reuse ... 280 of 2147 reuses within 4 cycles of the drain (shortest 2), 35 slot-stall cycles in 9 waits, 0 violations
PASS hold_shared_stamp    ... hold check: takes 217, closes 116, aged 116, dropped 101, races 26, compared 58, watched 0, held 2810, settings 5, errors 0, shared 7
PASS hold_shared_stamp_walk ... hold check: takes 204, closes 104, aged 104, dropped 100, races 45, compared 44, watched 0, held 2357, settings 5, errors 0, shared 10
```

The checks were seen to fail on bad input:

| Input | Result |
|---|---|
| `murphi_packer_slot_reuse` needing 100 waits | `9 beats waited for a slot, fewer than the 100 the scenario needs` |
| the check with 0, or with no number | refused before the run (`needs at least one wait`, `needs one int argument`) |
| packer without the slot stall | the packer's own check stops the run at 179,721.1 ns (slot 30, context 15); with the packer's and the drain's own checks silenced, the probe reports 93 writes into closed slots and no wait, and three frames of context 15 arrive corrupted |
| `hs_packer_update` without the fill comparison | the packer's assertion stops `hold_shared_stamp` at 117.5 us: idle close of context 67 with fill 34 before its hold of 60 |

The CI set (`tb/run.py --ci --jobs 4`, 72 scenarios, on commit cd9f3d9)
passed all 72, with no listed miss, in 9 min 7 s on a machine shared with
other work.

## Not run

`bash .ci/run` (lint, the model unit tests, synthesis and the planted
faults), the release set, `make fourstate`, `make gate` and place and route
were not run on this RTL.
