# Run 04: every unit alone, out of context

Sources: commit 6b63e2a. `make ooc` synthesises each unit with
`synth_ecp5 -nowidelut` and places and routes it with
`nextpnr-ecp5 --out-of-context --placer static --seed 1` at the targets of
`flow/ooc_targets.txt`, about a third above each clock because the full device
takes that back. No allow-fail option.

| Unit | LUTs (TRELLIS_COMB) | Flops | EBR | Achieved MHz (target) |
|---|---|---|---|---|
| hs_packer | 8,479 | 2,212 | 8 | core 125.2 (120) |
| hs_buffer | 12,674 | 8,558 | 70 | core 101.4 (120) FAIL |
| hs_classifier | 2,865 | 1,539 | 4 | core 134.9 (120) |
| hs_rx_port (one of eight) | 1,659 | 857 | 4 | core 168.0 (120), rx 183.1 (165) |
| hs_tx_link | 2,368 | 960 | 0 | core 190.7 (120), tx 260.9 (200) |
| hs_fc_rx | 249 | 289 | 0 | core 333.2 (120), fc 261.6 (200), tx 269.6 (200) |
| hs_host | 4,285 | 2,427 | 2 | core 129.5 (120), host 175.7 (67), tx 398.6 (200) |

Every unit but the buffer meets its out-of-context target. The buffer's worst
path is one level-3 node of the scheduler's 128-way deadline tree (16-bit
compare, the drop check on its inputs and the output multiplexer, 9.9 ns of
which about 6 ns is routing). It went from 87.4 to 101.4 MHz in three steps
(registered eligibility, one tree level a stage, split SECDED decode and
registered queue lookups) and still leaves no third of margin. Feeding the
drop check only from registers broke the 64-single-queue rate check of its
bench (261 cycles against 260), so that step was not taken.

The buffer is also the largest unit, 12,674 LUTs against the estimate of
4,500 for the buffer and 3,500 for the scheduler. Most of it is the 127 tree
multiplexers of 23 bits each. The estimates are not targets, and the figure is
recorded as it is.

Out of context a unit's ports are not timed against registers outside it, so
these runs cannot see a combinational path between units. Run 02 found one
(the descriptor handshake between the ports and the classifier), which the
register slice in `hs_main` now breaks.
