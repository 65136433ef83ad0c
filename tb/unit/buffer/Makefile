# Designer's checks for hs_buffer: lint, smoke bench, out-of-context build
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

ROOT  := $(abspath ../../..)
BUILD := $(ROOT)/build/buffer2
RTL   := $(addprefix $(ROOT)/rtl/buffer/, hs_secded_pkg.sv hs_sdp_ram.sv hs_edf_level.sv \
           hs_buffer_sched.sv hs_buffer_seq.sv hs_buffer_store.sv hs_buffer.sv) \
         $(ROOT)/rtl/top/hs_reset_stage.sv
BENCH := $(ROOT)/tb/unit/buffer/hs_buffer_tb.sv

.PHONY: all lint sim seq views icarus synth pnr clean

all: lint sim seq views

lint:
	mkdir -p $(BUILD)
	verilator --lint-only -Wall --top-module hs_buffer $(RTL)
	iverilog -g2012 -o $(BUILD)/lint.vvp $(RTL)
	yosys -q -p "read_slang $(RTL) --top hs_buffer"

sim:
	mkdir -p $(BUILD)/sim
	verilator --binary --timing --timescale 1ns/1ps -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module hs_buffer_tb -Mdir $(BUILD)/sim/obj $(RTL) $(BENCH)
	$(BUILD)/sim/obj/Vhs_buffer_tb | tee $(BUILD)/sim/sim.log
	grep -q '^PASS' $(BUILD)/sim/sim.log

# The stamp stage alone, with takes closer than the buffer makes them
seq:
	mkdir -p $(BUILD)/seq
	verilator --binary --timing --timescale 1ns/1ps -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_buffer_seq -Mdir $(BUILD)/seq/obj $(ROOT)/rtl/buffer/hs_buffer_seq.sv \
	  $(ROOT)/tb/unit/buffer/tb_buffer_seq.sv
	$(BUILD)/seq/obj/Vtb_buffer_seq | tee $(BUILD)/seq/sim.log
	grep -q '^PASS' $(BUILD)/seq/sim.log

# Rule (c) against the buffer's tier-2 cells while a destination changes XOFF
VIEWS_RTL := $(ROOT)/rtl/pkg/hs_pkg.sv $(addprefix $(ROOT)/rtl/ingress/, hs_ingress_pkg.sv \
               hs_vlan_map_bank.sv hs_classifier.sv)

views:
	mkdir -p $(BUILD)/views
	verilator --binary --timing --timescale 1ns/1ps -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_xoff_views -Mdir $(BUILD)/views/obj $(VIEWS_RTL) $(RTL) \
	  $(ROOT)/tb/unit/buffer/tb_xoff_views.sv
	for delay in 1600 1750; do $(BUILD)/views/obj/Vtb_xoff_views +free_delay=$$delay; \
	  done | tee $(BUILD)/views/sim.log
	test $$(grep -c '^PASS' $(BUILD)/views/sim.log) -eq 2

# Under Icarus only the short four-state run: the full bench takes hours there
icarus:
	mkdir -p $(BUILD)/sim
	iverilog -g2012 -o $(BUILD)/sim/tb.vvp $(RTL) $(BENCH)
	vvp -n $(BUILD)/sim/tb.vvp +xcheck | tee $(BUILD)/sim/xcheck.log
	grep -q '^PASS' $(BUILD)/sim/xcheck.log

synth:
	mkdir -p $(BUILD)/impl
	yosys -l $(BUILD)/impl/yosys.log -p "read_slang $(RTL) --top hs_buffer; \
	  synth_ecp5 -nowidelut -top hs_buffer -json $(BUILD)/impl/hs_buffer.json; stat" > /dev/null
	grep -E '^ +[0-9]+ +(LUT4|CCU2C|DP16KD|TRELLIS_DPR16X4|TRELLIS_FF)$$' $(BUILD)/impl/yosys.log | tail -5

# Out of context at the 120 MHz of flow/ooc_targets.txt, through the project's flow
pnr:
	cd $(ROOT) && flow/ooc.sh hs_buffer $(BUILD)/ooc
	grep -E 'TRELLIS_COMB|DP16KD|TRELLIS_FF' $(BUILD)/ooc/nextpnr.log | tail -3

clean:
	rm -rf $(BUILD)/sim $(BUILD)/seq $(BUILD)/views $(BUILD)/impl $(BUILD)/ooc $(BUILD)/lint.vvp
