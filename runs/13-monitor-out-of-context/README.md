# Run 13: the latency monitor, CI and its units out of context

Sources: the packer, buffer and host of commit 40d8f84 (before) against those
of the monitor's RTL (after), each with `flow/ooc.sh UNIT DIR SEED`, static
placer, at the targets of `flow/ooc_targets.txt`. The packer was run twice
after the change, once with the tag in the beat queue (commit d8a18c9) and
once with the tag queue of commit 6517cea. The buffer was run with the
monitor's head RAM read at `read_context` (the same buffer in d8a18c9 and
6517cea) and through a kept copy of it (commit 246e6a5). The host is the
same in every after run. Seed 1 is that of `make ooc`, and the buffer was run on seed 2 as
well.

| Unit | Seed | Before MHz | After MHz | LUTs before / after | Flops before / after |
|---|---|---|---|---|---|
| hs_packer, tag in the beat queue | 1 | 122.4 | 114.9 FAIL | 9,070 / | 2,379 / |
| hs_packer, tag queue | 1 | 122.4 | 120.8 | 9,070 / 9,539 | 2,379 / 2,443 |
| hs_buffer, read at read_context | 1 | 110.3 FAIL | 103.3 FAIL | 12,645 / 13,386 | 8,633 / 8,722 |
| hs_buffer, read at read_context | 2 | 104.3 FAIL | 100.3 FAIL | | |
| hs_buffer, kept copy | 1 | 110.3 FAIL | 105.5 FAIL | 12,645 / 13,362 | 8,633 / 8,722 |
| hs_buffer, kept copy | 2 | 104.3 FAIL | 113.4 FAIL | | |
| hs_host, core_clk | 1 | 127.5 | 126.5 | | |
| hs_host, host_clk and tx_clk | 1 | 166.9 and 371.7 | 168.8 and 398.1 | | |

The before figures of seed 1 equal those of run 12 to the tenth. LUTs are
TRELLIS_COMB, which counts the LUT RAM slices' LUTs as well. The buffer
gained 47 LUT RAM slices (277 to 324) for the head deadline and tag read at
`read_context`.

## Packer

With the tag in the beat queue the worst path ran from `frame_active[7]`
through the round-robin select and the issue multiplexer into a beat queue
write (8.70 ns, 0.18 ns a LUT, the rest routing), the same kind of path that
limited the packer before (8.17 ns into `beat_mem`). The eight tag bits are
one more 8-way select on `issue_port`, so its nets got longer. The tag is now
written into a queue of its own a cycle after the issue, and P1 reads it by
the popped slot. The worst path afterwards is `p3_base` into `p4_header_b` in
the placement stage (8.28 ns, 3.8 ns of it logic), the path that limited the
full design on seeds 2 and 4 of run 12. It has no tag logic. The margin over
120 MHz is 0.8 MHz.

## Buffer

The buffer stays below its aim. With the monitor's RAM read at
`read_context` it was 7.0 MHz lower on seed 1 and 4.0 MHz lower on seed 2
than before. Neither worst path contains new logic.
Seed 1 ends in the scheduler, `slot_context` through the tier-2 pick into
`proposal_group` (9.68 ns), where it ended in `t2_context` into
`next_single` before (9.06 ns). Seed 2 runs from `lookup_context` through
the 128-way lookups into `op_tier2` on both sides (9.59 ns before, 9.97 ns
after). Both are about four fifths routing. The new logic is the head
deadline and tag LUT RAM at `read_context` (24 bits of 128 entries), the
epoch select of the taken destination (7 bits of 32), the residual, the
occupancy counter and the take registers, none of which feeds the scheduler
or the queue operation, but `read_context` also feeds `lookup_context`,
where the seed 2 path starts. The monitor now reads through a copy of
`read_context` with the keep attribute, so the new RAM no longer loads it.
The buffer is then 105.5 MHz on seed 1 (`t2_context` into `take_drop`,
9.48 ns) and 113.4 MHz on seed 2 (the level-6 tree output into
`next_single`, 8.82 ns), 4.8 MHz below and 9.1 MHz above the figures
before the monitor. The spread between seeds is as large as the change, so
the two seeds show no clear loss and no clear gain.

## Host

The core block's worst path is unchanged, from the counter RAM output into
`c_delta` (7.85 ns before, 7.91 ns after). The monitor's registers add a
signed 16-bit compare per class and a 12-bit compare.

## CI set and unit benches

`python3 tb/run.py --ci --jobs 3` passed 56 of 56 on 40d8f84, on 6517cea
and on 246e6a5. Every scenario's summary line is the same in all three,
BUILD_ID aside, with 76,348 cells in all, except the counter reads of
`cell_counts_clear` after its CLEAR under traffic: CELLS_SENT adds up to
1,355 and DEQUEUED is 1,362, where they were 1,353 and 1,349. Its 1,923
cells are the same. LATE_CELLS makes the counter sweep one word longer, so
the sweep reaches the two counters in other cycles. `make lint`, `make
model-test`, `make pack` and `make constraints` pass on 6517cea and on
246e6a5.

```
TRELLIS_FF   25915 / 83640
TRELLIS_COMB 50550 / 83640
TRELLIS_RAMW  1842 / 10455
DP16KD         116 /   208
```

These are the packed counts of 6517cea (246e6a5 has 50,608 LUTs and the
rest the same), against 25,420 flops, 1,771 LUT RAM
slices and 116 EBRs after routing in run 12. The link memory keeps its four
EBRs.

| Bench | Result |
|---|---|
| packer, `make sim` | pass, 5,539 cells, 3,484 with ok and 2,055 without, 120 merges that cleared ok |
| packer, `make compare REFERENCE=40d8f84` | pass, 37,270 cycles and 20,626 beats in lock step, 0 mismatches |
| packer, `make lint icarus xcheck` | pass |
| buffer, `make sim` | pass, 67,526 takes checked, 67,299 judged, 416 late |
| buffer, `make lint seq views icarus` | pass |
| host, `run.sh` | pass under Icarus and Verilator |

Each bench failed on a fault planted by hand and then removed: a merge that
ignores the frame's ok bit (packer, two cells with the wrong tag), the tag
queue written one slot off (packer), an enqueue that ignores `tier2_count`
(buffer, two cells judged behind tier 2), a judgement that ignores the epoch
(buffer), and a CLEAR that drops the take of its own cycle (host).

## Not run

No seed beyond 2, no full place and route of the design with the monitor,
no `make ooc` for the units that did not change, no `make tb-release`,
`make gate`, `make fourstate` or `make coverage`, and no top-level scenario
of the monitor, so review row V4 has no test yet.
