# holt-seg

holt-seg is the ingress segmenter image of a line card's fabric interface, on
a Lattice LFE5U-85F-8 in CABGA756. It receives frames on eight RGMII gigabit
ports, checks them, maps each by VLAN and priority to one of 128 contexts
(32 destination cards, 4 classes), packs their bytes into 64-byte cells,
buffers 2,048 cells with SECDED, and sends the cells over a 9.6 Gb/s LVDS link
under per-destination flow control. A host configures it and reads its
counters over QSPI.

The design is described in `doc/` (start at `doc/index.rst`). The cell, link
and flow-control formats are in `doc/formats.rst`, the registers and pins in
`doc/interface.rst`.

## Tools

Yosys 0.69 with its built-in `read_slang`, nextpnr-ecp5 0.11.1 with the
Trellis database, Verilator 5.046, Icarus Verilog 13, Python 3.11 or later
(standard library only) and, for the protocol models, Debian's `rumur`.

## Test

```
make test
```

runs what CI runs: constraint checks, Verilator lint of all RTL, the reference
model's unit tests, the top-level testbench on short traffic, and synthesis
and packing of the whole design for the device. `bash .ci/run` installs what
is missing, runs `make test` and then checks that every planted fault in
`tests/mutants.tsv` is caught.

## Full-size runs

| Command | What it does |
|---|---|
| `make full` | synthesis, place and route on seeds 1 to 4 side by side, timing summary, clock-crossing bounds, RGMII budget, placement picture |
| `make pnr SEED=n` | one seed |
| `make ooc` | every unit alone, out of context, at about a third above its clock |
| `make model` | the Murphi models (outside CI) |
| `make bitstream` | packs the committed seed's result |

Results and the record of each run are in `runs/`.

## Status

## Known issues
