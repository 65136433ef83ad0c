# Run 05: timing reported met on three seeds, with three clocks unrouted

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
it still had 152,551 arcs in its queue at iteration 131,000, where the other
three seeds had finished routing in 12 to 17 minutes, and it was stopped. Seed 4 is
reported as not routed.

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

## Correction

A later reading of these runs found that the result above does not hold.
nextpnr-ecp5 routes block RAM clock pins only from global networks 0 to 7,
and nine clocks here drive block RAM (core_clk and the eight RXC). On every
seed the clocks that found no such network (core_clk, rgmii_rxc[0] and
rgmii_rxc[5]) were skipped by the global router and by router1 and drive
nothing in the bitstream, while the timing report still lists them as met.
In seed 1's configuration only 32 of the 5,155 tiles whose flops are all on
core_clk have a clock connection. The core_clk figures of this run are
therefore not valid, and the bitstream would not work. The log lines that
show it:

```
Info:     routing clock net $glbnet$tx_clk using global 8
```

with no `routing clock net` line for core_clk at all. Seed 4 was slow for a
separate reason: the core reset synchroniser sat in the top right corner with
half of its 4,261 loads in the left third of the device, and router1 spent
most of its time on those arcs. Both causes and their fixes are in the record
of the run that follows.
