# Run 20: trial of a reset on the scanner's judge flops

Sources: a commit that adds an asynchronous reset to the flush scanner's
`due` and `eligible` flops (`hs_packer_scan`) on top of commit db55cf2, and
changes nothing else. It was cloned afresh with an empty `build/`; we ran
`make synth`, `make full`, `bash .ci/run` with HOME empty, `make gate`,
`make fourstate`, `make units` and the two passes of `make tb-release`
(stopped after 14 scenarios each). The change is not on main: it mends the
four-state run, but moves the sweep's phase, and three phase-sensitive runs
fail with it (known issue 20).

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 90.0 | 96.6 | 87.9 FAIL | 92.9 | 95.5 |
| tx_clk | 150.0 | 216.2 | 197.0 | 196.5 | 214.9 |
| fc_rx_clk | 150.0 | 167.9 | 186.6 | 167.6 | 178.8 |
| host_clk | 50.0 | 136.5 | 137.7 | 125.8 | 134.0 |
| hold violations | | 0 | 0 | 0 | 0 |

```
timing sign-off: met (committed seed met, 2 of 3 other seeds met)
RGMII budget: 4 of 4 seeds routed, 0 of them with a failing port or an unlocked route, pin-to-DCC delays and DCCs the same on every routed seed
Flow-control budget: 4 of 4 seeds routed, 0 of them failing, pin-to-DCC delay 0.250 ns and DCC X123/Y46/RDCC0 the same on every routed seed
```

| Check | Result |
|---|---|
| `make fourstate` | smoke_short, phy_absent_short and smoke_short_features pass under Icarus |
| `make gate` | smoke and smoke_features pass |
| `bash .ci/run` | **failed**: `hold_shared_stamp` reached its case again and so failed as a listed miss that passed, and `murphi_packer_slot_reuse` saw no beat wait for a slot ("no beat ever waited for a slot") |
| `make tb-release` | at reset values `full_64_128ctx_turns` dropped 139 of 1,792 frames at admission, where run 19 dropped none; the other finished runs passed or were their listed misses, as in run 19 |

Seed 2 misses core_clk by 2.1 MHz; the worst paths were not read, because
the change was not kept. Nothing else was run.
