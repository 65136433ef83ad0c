# Run 05: every clock met on the committed seed and two others

Sources: commit 6b63e2a, the first with the register slice between the
receive ports and the classifier, the registered port output, the transmit
slot decided a cycle ahead and the scheduler's next-cell slots. `make full`
on seeds 1 to 4 side by side, static placer, router1, the link region of
flow/floorplan.py, real pins and clock constraints, no allow-fail or
allow-unconstrained option. Seed 1 is the committed seed.

## Result

| clock | target MHz | seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|
| core_clk | 90.0 | 92.0 | 93.2 | 92.1 |
| tx_clk | 150.0 | 225.3 | 223.2 | 213.8 |
| fc_rx_clk | 150.0 | 250.8 | 276.4 | 239.0 |
| host_clk | 50.0 | 169.0 | 163.3 | 161.3 |
| rgmii_rxc[0..7] | 125.0 | 153.8 to 183.3 | 150.0 to 183.8 | 152.7 to 185.2 |
| hold violations | | 0 | 0 | 0 |
| nextpnr exit | | 0 | 0 | 0 |

Seed 4 placed in 5.9 minutes, but router1 did not converge: after 65 minutes
it still had 152,551 overused wires at iteration 131,000, where the other
three seeds had finished routing in 12 to 17 minutes, and it was stopped. Seed 4 is
reported as not routed; why its placement routes so much worse was not
looked into.

```
Info: 	          TRELLIS_IO:      78/    365    21%
Info: 	              DP16KD:     116/    208    55%
Info: 	          MULT18X18D:       0/    156     0%
Info: 	             EHXPLLL:       2/      4    50%
Info: 	          TRELLIS_FF:   23764/  83640    28%
Info: 	        TRELLIS_COMB:   44317/  83640    52%
Info: 	        TRELLIS_RAMW:    1394/  10455    13%
```

On seed 1 all 36 clock pairs with cross-domain paths are within their bounds
(worst host_clk to core_clk), every RGMII port has positive setup and hold
slack with the committed taps (worst 0.43 ns setup on port 4, whose pin-to-DCC
delay came out at 1.07 ns against 1.6 in earlier runs), and the bitstream
packs (1,262,593 bytes, not kept). Placement took 4 to 6 minutes a seed and
routing 12 to 17 minutes.

## What it decided

The core clock went from 79.8 to 81.9 MHz (run 03) to 92.0 to 93.2 MHz. The
port-to-classifier handshake is gone from the worst paths. The worst core
path on seed 1 is now inside the buffer, 10.88 ns from the read side's valid
flop to a level-3 register of the scheduler tree, 9.0 ns of it routing on a
high-fanout enable. That leaves 2 % of margin on the committed seed, which is
the first thing a change to the buffer will eat.

router2 was tried once on run 02's netlist and had not finished after 78
minutes, where router1 took 22, so router1 stays.

Colours: buffer red, classifier green, packer lime, receive ports pink,
transmit link maroon, host cyan, flow-control receiver purple, top level
brown.
