# Run 06: core_clk routed for the first time, and the ninth block-RAM clock

Sources: the netlists of commits 6b63e2a, f4b11e8 and 1df84cb, with the flow
of commits 3fcd57c and c9bed48. `make full` or the same nextpnr command on
seeds 1 to 4 side by side, static placer, router1, no allow-fail option.
These runs decided the clock and receive-port changes of release 1.0; none of
them is the release run.

## What was wrong

nextpnr-ecp5 lets only global networks 0 to 7 reach block RAM clock pins, and
it hands the networks out in the order in which it stores the DCCs. A clock
that finds none left is skipped by the global router and by router1, so it
drives nothing, and the timing report still lists it as met. In runs 01 to 05
this happened to core_clk and two receive clocks on every seed:

```
Info:     routing clock net $glbnet$rgmii_rxc[1]$TRELLIS_IO_IN using global 7
Info:     routing clock net $glbnet$tx_clk using global 8
```

with no such line for core_clk. `flow/floorplan.py` now moves the clocks with
block RAM loads onto the first DCCs, and `flow/timing_summary.py` fails a seed
with a promoted clock that got no global. Nine clocks still drove block RAM
(core_clk and the write side of each receive port's frame FIFO), so
rgmii_rxc[7] stayed unrouted until the ports' FIFOs moved to core_clk
(commit 1df84cb).

Seed 4 of run 05 had not routed for a separate reason. The core reset
synchroniser sat in the top right corner, while 2,134 of its 4,261 loads were
in the left third of the device, and router1 spent its time ripping up those
arcs. Its three flops are now held near the middle; the same netlist then
routed all four seeds in 690 to 863 s.

## Results

| Netlist, flow | core_clk MHz, seeds 1 / 2 / 3 / 4 | Unrouted clock | Bitstream |
|---|---|---|---|
| 6b63e2a, clock order and reset region | 91.6 / 92.7 / 94.0 / 83.5 | rgmii_rxc[7] | not tried |
| f4b11e8 (reworked scheduler take), same | 83.4 / 83.5 / 81.7 / 78.9 | rgmii_rxc[7] | not tried |
| f4b11e8, scheduler and queue manager held in one region | 79.7 / 83.6 / - / - | rgmii_rxc[7] | not tried |
| 1df84cb (port FIFOs on core_clk), locked bottom RXC routes | 92.9 / 84.3 / 87.2 / 92.8 | none | ecppack stops |
| 1df84cb, routes through ecppack-safe entries (c9bed48) | 94.8 / - / - / 91.5 | none | packs |

The worst core paths on the failing seeds were the scheduler's tier-2 choice
(slot_context to decision_context, 12.0 ns, 10 ns of it routing between the
scheduler on the left and the queue manager near the store) and a handshake
chain from the classifier's frame output through the packer to the ports'
read pointers (12.3 ns). Holding the scheduler and queue manager in one
region did not help (79.7 and 83.6 MHz), so it was not kept.

With the receive ports on core_clk, seeds 1 and 4 met every clock with hold,
all 36 clock-crossing pairs were within their bounds, and every port had
positive RGMII slack on all four seeds. ecppack then stopped with

```
terminate called after throwing an instance of 'std::runtime_error'
  what():  sink G_BDCC7CLKI has no driver named G_JLRMPCLKCIB3
```

because the locked RXC routes of ports 4 and 5 entered the centre mux from the
mid-right side, which nextpnr accepts but ecppack cannot set for a bottom DCC.
The routes now use the DCCs and bottom-edge entries that nextpnr chose itself
in run 05; with them seeds 1 and 4 met again and both bitstreams packed. The
fixed pin-to-DCC delays are 1.067, 1.975, 2.107 and 1.889 ns for ports 4 to 7.

## Not checked

Seeds 2 and 3 were not rerun with the final routes. The picture is seed 1 of
the 1df84cb run (colours as in run 05).
