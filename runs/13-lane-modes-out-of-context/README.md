# Run 13: the link units with the lane modes, out of context

Sources: commits 0f3754b and 05184a1 against 40d8f84 before the lane modes.
`flow/ooc.sh hs_tx_link` and `flow/ooc.sh hs_fc_rx` at the targets of
`flow/ooc_targets.txt` (core 120 MHz, tx and fc 200 MHz), seeds 1 and 2,
`--placer static`, no allow-fail option.

The first checker in `hs_fc_rx` (0f3754b) missed the fc_clk aim on seed 1:

```
Info: Max frequency for clock 'core_clk': 361.79 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock   'tx_clk': 230.47 MHz (PASS at 200.00 MHz)
ERROR: Max frequency for clock   'fc_clk': 146.16 MHz (FAIL at 200.00 MHz)
```

The worst path ran from the checker state through the 31-input zero test of
the new seed and the mismatch adder into the next state, and from there into
the run and error counts, 6.84 ns of which 5.37 ns was routing. In 05184a1
VERIFY takes the zero test from a flop one cycle behind the state, and the
lock-loss threshold is decoded from the error count and the two mismatch bits
without the adder:

```
Info: Max frequency for clock 'core_clk': 343.29 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock   'tx_clk': 250.94 MHz (PASS at 200.00 MHz)
Info: Max frequency for clock   'fc_clk': 212.77 MHz (PASS at 200.00 MHz)
```

| Unit | Clock (aim) | Before, seeds 1 and 2 | After, seeds 1 and 2 |
|---|---|---|---|
| hs_tx_link | core_clk (120) | 192.5, 196.5 | 187.7, 195.3 |
| hs_tx_link | tx_clk (200) | 247.9, 240.8 | 222.1, 227.4 |
| hs_fc_rx | core_clk (120) | 329.2, 353.0 | 343.3, 323.6 |
| hs_fc_rx | tx_clk (200) | 267.8, 274.5 | 250.9, 232.7 |
| hs_fc_rx | fc_clk (200) | 262.0, 271.2 | 212.8, 228.7 |

| Unit | LUT4 | CCU2C | FF | DPR16X4 |
|---|---|---|---|---|
| hs_tx_link before | 1,539 | 288 | 1,029 | 39 |
| hs_tx_link after | 1,963 | 414 | 1,927 | 39 |
| hs_fc_rx before | 190 | 18 | 289 | 0 |
| hs_fc_rx after | 296 | 30 | 457 | 0 |

The tx_link figures after are from 0f3754b, whose `hs_tx_link` is the same as
in 05184a1. The worst `tx_clk` path of `hs_tx_link` is now the read
multiplexer of the 13 counters into `counter_pick`, 4.50 ns on seed 1, of
which 3.57 ns is routing. Both units meet every aim with hold met and no
cross-domain path above 1.8 ns. Out of context the units' ports are not timed
against the rest of the design, so these runs say nothing about the full
build's `tx_clk` at 150 MHz.

A full build of 05184a1 (`make synth`, then `make pnr SEED=1`) met every
clock on seed 1 with no hold violation: core_clk 90.4 MHz (90), tx_clk
201.5 MHz (150), fc_rx_clk 163.6 MHz (150). The worst tx_clk path (4.97 ns)
is the counter read multiplexer, and the worst fc_rx_clk path (6.12 ns, of
which 4.28 ns routing) runs through a lane checker. `flow/cdc_check.py
flow/cdc_bounds.txt` on that seed found 36 clock pairs with paths, none over
its bound (fc_rx_clk to tx_clk 1.36 ns, tx_clk to fc_rx_clk 1.92 ns). Seeds
2 to 4 were not run, so this is not a sign-off.
