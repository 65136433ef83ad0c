# Run 16: first release run of release 1.2

Sources: commit efd88bb, cloned afresh into an empty checkout with an empty
`build/`: `make synth`, then `bash .ci/run` with HOME empty while `make full`
ran, then `make tb-release`, `make units` and `make gate`. `make model`
failed at once because this machine had no `rumur`. After installing the
Debian package we ran it again in the same clone. Static placer, router1,
four seeds side by side, seed 1 committed. BUILD_ID 0xC79C0A5A.

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 90.0 | 98.1 | 95.4 | 97.4 | 99.9 |
| tx_clk | 150.0 | 199.6 | 208.5 | 214.5 | 201.0 |
| fc_rx_clk | 150.0 | 179.5 | 168.5 | 169.8 | 181.3 |
| host_clk | 50.0 | 132.5 | 138.5 | 137.6 | 146.7 |
| hold violations | | 0 | 0 | 0 | 0 |
| router1 time | | 819 s | 836 s | 915 s | 877 s |

```
timing sign-off: met (committed seed met, 3 of 3 other seeds met)
crossings checked on seed1, seed2, seed3, seed4: all within bound
RGMII budget: 4 of 4 seeds routed, 0 of them with a failing port or an unlocked route, pin-to-DCC delays and DCCs the same on every routed seed
27 planted faults, 0 not caught
CI passed in 1726 s
```

The netlist was the one of c65626c, and a `make full` of that commit in a
working checkout gave the same four figures. Worst core paths: the buffer's
`lookup_context` into `op_tier2` (seed 1) and `op_expired` (seed 4), and the
classifier's intake grant (seeds 2 and 3), all with 8.0 to 8.7 ns of
routing. The counter snapshot of run 15 is off the list. CI passed 68 of 68
scenarios with every planted fault caught, the gate-level runs passed, and
the models found no error (link 356,249 states, packer 1,510,173, liveness
with two frames 1,510,173 in 338 s against its limit of 720 s).

`make fourstate` did not build: Icarus refused the MAC's IDLE move, an enum
ternary without a cast, which 0fde3e1 had brought in and which neither
Verilator nor Yosys objects to. CI runs no Icarus build of the top level, so
nothing had shown it. 2503b51 writes the move as two branches, proved equal
by Yosys, and the release run was started again from that commit (run 17).
The full-rate, bench and coverage stages of this run were stopped unfinished.
