# Run 03: pipelined scheduler and the link floorplan

Sources: commit d9665bc (the scheduler pipelined to 101 MHz alone, held
backlogs out of the backlog rule, oldest-first admission) with the link region
of flow/floorplan.py. `make full` on seeds 1 to 4, static placer, router1,
real pins and clock constraints, no allow-fail option. Seed 3 was still
routing after 35 minutes when this record was written and is not reported.

## Result

| clock | target MHz | seed 1 | seed 2 | seed 4 |
|---|---|---|---|---|
| core_clk | 90.0 | 81.9 FAIL | 79.8 FAIL | 79.8 FAIL |
| tx_clk | 150.0 | 166.3 | 197.3 | 190.8 |
| fc_rx_clk | 150.0 | 237.4 | 213.6 | 221.8 |
| host_clk | 50.0 | 175.5 | 175.2 | 153.1 |
| rgmii_rxc[0..7] | 125.0 | 155.3 to 183.0 | 154.2 to 179.0 | 147.0 to 184.6 |
| hold violations | | 0 | 0 | 0 |

```
Info: 	              DP16KD:     116/    208    55%
Info: 	          TRELLIS_FF:   22310/  83640    26%
Info: 	        TRELLIS_COMB:   43020/  83640    51%
Info: 	        TRELLIS_RAMW:    1394/  10455    13%
```

The clock-crossing check passes on all 36 pairs and the RGMII budget on all
eight ports (seed 1).

## What it decided

The transmit link now meets 150 MHz on every seed (166 to 197 MHz, against
131 to 168 in run 02). The region keeps it beside banks 2 and 3, as the
placement picture shows (maroon, right edge). The core clock rose from 75.8 to
79.8 to 81.9 MHz. Its worst path is still the descriptor handshake between
the receive ports and the classifier, which this commit had not yet broken:

```
clk-to-q     0.40   0.40 main.rx[6].rx_port.head_TRELLIS_FF_Q_15
routing      2.86   3.25 main.classifier.admit_state_...
...
routing      2.72  11.75 main.classifier.intake_desc_...
setup        0.00  12.54 main.classifier.in1_TRELLIS_FF_Q_20
```

The registered port output and the register slice between the ports and the
classifier, committed after this run, take that path apart.
