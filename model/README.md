# Reference model

`hsmodel` is the bit-exact Python model of the cell, link and flow-control formats, the receive checks, the classifier and the packing rule, and the testbench compares the RTL against it. It uses the standard library only and runs with `PYTHONPATH=model`. `python3 -m hsmodel events.json` packs a JSON list of events (`["frame", ctx, port, hex or length]`, `["close", ctx]`) and prints each closed cell as its context and 128 hex digits. Beyond the walk rules of the cell format, `unpack_cell` also rejects a continuation segment that does not open the payload and an unfinished segment that does not end at byte 63, because the packing rule can produce neither.

`hsmodel.seq` is the per-destination sequence number of the cell header. `Stamper` holds the 32 counters and restart flags of the buffer's read side together with SEQ_ENABLE, and `take(dest)` gives bits 22:0 of the next cell to a destination. These are zero while its enable bit is clear, and otherwise the number in bits 15:0 with the restart flag in bit 16 until the number first wraps. `core_reset`, `board_reset` (which also clears SEQ_ENABLE) and `set_enable` restart destinations as the buffer does, and `stamp_events` runs a timed list of resets, enable writes and cells through one stamper. `Receiver` is what a destination card knows of one sender. `arrive(low)` tells whether a cell reads as a restart and how many cells it counts lost before it, and `unnumbered()` notes a cell with bits 22:0 zero. The scoreboard stamps every cell of the buffer tap with a `Stamper` and reads the received cells of each destination with a `Receiver`.

`hsmodel.hold` is the eligibility rule of the programmable hold. `eligible(fill, slack, threshold, hold, budget)` is true when an idle close may take an open cell, that is when its fill (header included) is at least the threshold, when the hold of its class is 0, or when its slack to the deadline, taken as a signed 16-bit value, is at most `budget - hold`. The age is therefore taken against the budget in force, and a budget write moves the hold of cells already open. The testbench's hold checker applies the same rule in SystemVerilog. Both modules are tested in `tests/unit/test_model_seq.py`.

`hsmodel.prbs` is the PRBS-31 of the lane test. `lane_bits(lane, count)` gives the bits that a lane sends from its seed (`0x7FFFFFFF` xor the lane number), each bit `s[30] xor s[27]` shifted into the state, as the link formats state. `Checker` is the lane checker of both ends, fed one bit at a time in wire order. It seeds from 32 bits (the state keeps the last 31), locks after 64 correct predictions and then runs free, and counts bits and mismatches in windows of 32 bits, only for windows that started locked, losing its lock after a window with 8 or more mismatches. The testbench checks its own pattern generator and far-end checker against it in `bench_lanes`, and `tests/unit/test_model_prbs.py` tests the module.

`hsmodel.tap_scan` is the window scan of the bring-up guide. `clean(good, errors, elapsed_ns, frame_ns)` judges one tap from the rise of GOOD_FRAMES and of the error counters over a dwell, `widest(flags, committed)` finds the widest run of clean taps, and `choose(flags, committed, half_width)` gives the tap, the run and the rule: the middle of a run with edges on both sides, half the predicted width from the visible edge of a run cut off at tap 0 or 127, and the committed tap when the scan saw no edge. Run as a script on a scan file, it prints the choice, which is how the testbench's host model takes its decision. It is tested in `tests/unit/test_model_tap_scan.py`.
