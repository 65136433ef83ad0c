# Reference model

`hsmodel` is the bit-exact Python model of the cell, link and flow-control formats, the receive checks, the classifier and the packing rule, and the testbench compares the RTL against it. It uses the standard library only and runs with `PYTHONPATH=model`. `python3 -m hsmodel events.json` packs a JSON list of events (`["frame", ctx, port, hex or length]`, `["close", ctx]`) and prints each closed cell as its context and 128 hex digits. Beyond the walk rules of the cell format, `unpack_cell` also rejects a continuation segment that does not open the payload and an unfinished segment that does not end at byte 63, because the packing rule can produce neither.
