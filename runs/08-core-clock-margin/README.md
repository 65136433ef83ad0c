# Run 08: core clock margin and the core reset release stages

Sources: commit 69cb716 with the scheduler, classifier and reset changes of
commit 5c9042d applied, and without the field upgrade of the commits in
between. That tree was never a commit of its own. `make synth`, then
`flow/pnr.sh` on seeds 1 to 4 side by side, static placer, router1, and
`flow/timing_summary.py --committed 1`. It decided the timing changes that
go into release 1.1. Run 09 places and routes the release itself.

## Cause

A clean checkout of 69cb716, whose RTL differs from release 1.0 only by a
Gray-code rewrite, gave 84.3, 103.2, 96.9 and 88.8 MHz on core_clk, so seeds 1
and 4 failed where release 1.0 had met them. Seeds 1, 3 and 4 failed on the
scheduler's tier-2 share compare. Its `share_run` counter was placed at
X100/Y33, far from the scheduler at X19 to X37/Y64, and one route of 3.0 to
4.5 ns brought the compare back to `pick_tier2` (seed 1: 11.86 ns, 9.31 ns
of it routing). Release 1.0 seeds 1 and 3 had failed on the classifier's
`ctx_held[cand_ctx]` lookup of buffer flags placed far away.

## Fix

- `share_due` is a flop, computed a cycle ahead from the next value of
  `share_run` and a local copy of the share setting. A new TIER2_SHARE acts
  two cycles later. A simulation check compares it with the old compare
  while the setting is steady.
- The classifier keeps a registered copy of the 128 `ctx_held` flags and
  looks it up one state earlier, which gives the same value as the old
  lookup. A simulation check compares the two for every frame.
- Each core unit leaves reset through its own release stage, fed from the
  synchroniser's second flop, so every unit still leaves reset on the third
  edge. No stage drives more than 1,376 flops (buffer), where `core_rst`
  drove 4,261.

## Results

| | 69cb716 | this run |
|---|---|---|
| core_clk seed 1 (committed) | 84.3 FAIL | 94.5 |
| core_clk seed 2 | 103.2 | 102.4 |
| core_clk seed 3 | 96.9 | 90.1 |
| core_clk seed 4 | 88.8 FAIL | 100.1 |
| hold violations | 0 | 0 |

```
timing sign-off: met (committed seed met, 3 of 3 other seeds met)
Info: Max frequency for clock '$glbnet$core_clk': 94.47 MHz (PASS at 90.00 MHz)   seed 1
Info: Max frequency for clock '$glbnet$core_clk': 90.14 MHz (PASS at 90.00 MHz)   seed 3
```

The worst core path of each seed:

| Seed | Worst core path | Logic / routing |
|---|---|---|
| 1 | `packer.p2_limit` to the scanner's `test_held` enable | 2.38 / 8.21 ns |
| 2 | `packer.p3_base` to `u_place.p4_header_b` | 3.76 / 6.01 ns |
| 3 | `packer.p2_limit` to `p2_full`, one route of 3.03 ns | 2.38 / 8.72 ns |
| 4 | `packer.p2_limit` to the scanner's `test_held` enable | 2.38 / 7.61 ns |

Neither the share compare nor the `ctx_held` lookup appears on any seed.
The routes into the new flops are short: the share setting reaches its copy
in at most 1.9 ns and the `ctx_held` nets take at most 2.0 ns. Seed 3 passes
with 0.14 ns of slack, on the packer's P2 stall path, which is the next path
class to fix.

nextpnr times the release paths into the LSR pins (0.29 ns setup). Over the
four seeds the synchroniser reaches the stages in at most 3.34 ns (slack at
least 7.09 ns at 90 MHz) and the stages reach their unit flops in at most
5.23 ns (slack at least 5.20 ns).

## Not run or not met

The crossing bounds, the RGMII budget and packing were not run on this tree.
A seed 1 placed without the synchroniser's floorplan region routed at
93.8 MHz. A seed 4 without it had a placer estimate of 87.2 MHz and was
stopped before routing ended, so the region was kept. The
packer P2 path, the scheduler's root select and `after_served` chain, and the
store's take path stay within a tenth of the period on some seeds and were
not changed in this run.
