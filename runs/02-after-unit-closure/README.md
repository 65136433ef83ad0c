# Run 02: whole design after the units' own timing work

Sources: commit 51a7a96, with the classifier closed alone at 137 to 142 MHz
and the buffer at 91.7 MHz alone. Seeds 1 and 2, static placer, router1, real
pins and clock constraints, no allow-fail option. Synthesis took 4.5 minutes
and each seed about 30 minutes, 22.5 of them in the router.

## Result

| clock | target MHz | seed 1 | seed 2 |
|---|---|---|---|
| core_clk | 90.0 | 75.8 FAIL | 78.6 FAIL |
| tx_clk | 150.0 | 168.4 | 131.4 FAIL |
| fc_rx_clk | 150.0 | 213.1 | 184.3 |
| host_clk | 50.0 | 163.2 | 164.6 |
| rgmii_rxc[0..7] | 125.0 | 159.2 to 196.2 | 141.7 to 189.6 |
| hold violations | | 0 | 0 |

```
Info: 	              DP16KD:     116/    208    55%
Info: 	          TRELLIS_FF:   20674/  83640    24%
Info: 	        TRELLIS_COMB:   43192/  83640    51%
Info: 	        TRELLIS_RAMW:    1338/  10455    12%
```

All 36 clock pairs with cross-domain paths are within their listed bounds
(flow/cdc_check.py), and every RGMII port has positive setup and hold slack
with the committed taps (flow/rgmii_budget.py, worst 0.50 ns on port 3).

## Cause

The core clock went from 60.5 to 75.8 MHz. The scheduler path of run 01 is no
longer the worst. On both seeds the worst core path now crosses units without
a register: from one receive port's descriptor head through the classifier's
intake round robin back into other ports' descriptor pop logic and pointer
carry chains (12.7 to 13.2 ns, about a third of it in 1 to 3 ns routes
between ports placed far apart). Out of context each unit's ports are
unconstrained, so neither unit's own run could show it. On seed 2 the
transmit link missed 150 MHz on a 3.5 ns route from a high-fanout control flop
in its crossing FIFO to the CRC memory.

## What followed

The receive port gets a registered descriptor output, so the classifier's
ready only steers a register load. The transmit FIFO's control flop is
replicated or registered ahead of the CRC read. The buffer is being pipelined
further, because it still has no margin alone.

Colours: buffer red, classifier green, packer lime, receive ports pink,
transmit link maroon, host cyan, flow-control receiver purple, top level
brown.
