# Run 01: first place and route of the whole design

This run placed and routed every unit together for the first time, to find
where the core clock stands before the units were finished. The sources were
a working tree that held the packer, buffer and host units before they were
committed (synthesis key 326a834871769783), so the figures are not tied to a
commit and are kept only for what they decided. Seed 1, static placer, real
pins and clock constraints, no allow-fail option.

## Result

nextpnr stopped with a core-clock failure. Every other clock met.

| clock | target MHz | achieved MHz |
|---|---|---|
| core_clk | 90.0 | 60.5 FAIL |
| tx_clk | 150.0 | 153.3 |
| fc_rx_clk | 150.0 | 231.6 |
| host_clk | 50.0 | 169.9 |
| rgmii_rxc[0..7] | 125.0 | 160.8 to 192.6 |

No hold violation was reported. All 36 clock pairs with paths were within
their bounds once the two reset-status crossings into host_clk, which the
check flagged as unlisted, were added to the table.

```
Info: 	              DP16KD:     118/    208    56%
Info: 	          TRELLIS_FF:   20313/  83640    24%
Info: 	        TRELLIS_COMB:   42548/  83640    50%
Info: 	        TRELLIS_RAMW:    1242/  10455    11%
```

## Cause

The worst core path starts at an unregistered EBR output of the buffer's
queue memory (4.26 ns clock to output) and runs through 13 LUT levels of the
scheduler's tier and expiry logic to 16.5 ns. The buffer also took 21,505 of
the design's cells, against an estimate of about 9,000 for a 4,500-LUT unit,
so its per-queue state sits in flops and wide multiplexers. The placement
picture shows the buffer (red) spread over the middle of the device, pulling
the packer (lime) and the classifier (green) apart.

## What followed

The buffer's scheduler path and its size are the first thing to fix: register
the queue memory output, and pipeline the tier and expiry decision. The
packer (123 to 128 MHz alone) and the classifier (137 to 142 MHz alone after
its own fix) are not the limit here.

Colours of the picture: buffer red, classifier green, packer lime, receive
ports pink, transmit link maroon, host cyan, flow-control receiver purple,
I/O and top level brown.
