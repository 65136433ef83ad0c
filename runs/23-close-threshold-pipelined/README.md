# Run 23: close threshold with the due compare over two stages

Sources: commit 80f989c (BUILD_ID 0x9BC7A920), cloned afresh with an empty
`build/`. We ran `make -k full` and nothing else.

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| core_clk | 90.0 | 90.2 | 88.2 FAIL | 92.3 | 95.5 |
| tx_clk | 150.0 | 195.5 | 174.8 | 207.8 | 208.0 |
| fc_rx_clk | 150.0 | 180.1 | 135.8 FAIL | 175.9 | 165.0 |
| host_clk | 50.0 | 146.8 | 140.0 | 142.5 | 145.8 |
| hold violations | | 0 | 0 | 0 | 0 |

```
LUT4 33567, CCU2C 4934 (9868 LUTs), DPR16X4 1858, flops 29051, EBR 116, multipliers 0
timing sign-off: met (committed seed met, 2 of 3 other seeds met)
crossings checked on seed1, seed3, seed4: all within bound
RGMII budget: 4 of 4 seeds routed, 0 of them with a failing port or an unlocked route
Flow-control budget: 4 of 4 seeds routed, 0 of them failing, pin-to-DCC delay 0.250 ns and DCC X123/Y46/RDCC0 the same on every routed seed
```

The unit of run 22 is off the worst paths. Sign-off is met, but seed 1 has
0.3 % to spare, and the worst paths of seeds 1 and 2 are the packer's own
P3 to stall and P1 to P2 paths with a detour across the device:

```
seed 1: main.packer.p2_last (57,73) -> main.packer.u_scan.copy_open LUT (25,85) -> main.packer.p2_check (55,67) ... stall
        2.19 ns logic, 8.89 ns routing, 90.24 MHz
seed 2: main.packer.p1_beat[52] (49,67) -> (2,78), LUTs named after a scanner clock enable ... stall -> p2_state
        1.84 ns logic, 9.50 ns routing, 88.24 MHz
```

The scanner sits at the left edge, and logic that the pipeline shares with
it is placed beside it: on seed 1 the open flag of the scanner's copy write,
formed from the P3 state that P2 also reads, and on seed 2 the take of a
close, which comes through the pipeline stall and enabled the scanner's
request flops. Seed 2's fc_rx_clk miss is the lane checker's PRBS state
into `locked` (1.65 ns logic, 5.71 ns routing), a placement of that seed.

## Fix

Commit 6242d97 writes the scanner's copy a cycle after P3 from registers of
its own, and registers the take before it clears the request, masking the
request in the cycle after the take. Neither the copy's open flag nor the
take then has logic in common with the pipeline. Run 24 is its layout. This
run's bitstream was not kept.
