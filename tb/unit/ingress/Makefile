# Designer's smoke bench and unit checks for the ingress units
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

ROOT  := ../../..
BUILD ?= $(ROOT)/build/ingress
PKG   := $(ROOT)/rtl/pkg/hs_pkg.sv

RX_RTL  := $(ROOT)/rtl/ingress/hs_ingress_pkg.sv \
           $(ROOT)/rtl/top/hs_reset_sync.sv \
           $(ROOT)/rtl/top/hs_sync.sv \
           $(ROOT)/rtl/ingress/hs_rx_mac.sv \
           $(ROOT)/rtl/ingress/hs_rx_port.sv
CLS_RTL := $(ROOT)/rtl/ingress/hs_ingress_pkg.sv \
           $(ROOT)/rtl/ingress/hs_vlan_map_bank.sv \
           $(ROOT)/rtl/ingress/hs_classifier.sv

.PHONY: all lint sim sim-rx sim-reopen sim-classifier sim-xoff icarus synth timing clean
all: lint icarus sim

$(BUILD):
	mkdir -p $@

lint:
	verilator --lint-only -Wall waivers.vlt $(PKG) $(RX_RTL) --top-module hs_rx_port
	verilator --lint-only -Wall waivers.vlt $(PKG) $(CLS_RTL) --top-module hs_classifier

# The benches use classes and queues that Icarus does not support, so they
# run on Verilator. The RTL itself also compiles in Icarus (icarus target).
VFLAGS := --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY -Wno-ZERODLY

sim: sim-rx sim-reopen sim-classifier sim-xoff

sim-rx: | $(BUILD)
	verilator $(VFLAGS) --top-module tb_rx_port -Mdir $(BUILD)/rx_obj -o tb_rx_port \
	  $(PKG) $(RX_RTL) tb_rx_port.sv
	$(BUILD)/rx_obj/tb_rx_port | tee $(BUILD)/tb_rx_port.txt
	grep -q "^PASS" $(BUILD)/tb_rx_port.txt

# Frames on the wire when the port leaves a core, port or pin reset
sim-reopen: | $(BUILD)
	verilator $(VFLAGS) --top-module tb_rx_reopen -Mdir $(BUILD)/reopen_obj -o tb_rx_reopen \
	  $(PKG) $(RX_RTL) tb_rx_reopen.sv
	$(BUILD)/reopen_obj/tb_rx_reopen | tee $(BUILD)/tb_rx_reopen.txt
	grep -q "^PASS" $(BUILD)/tb_rx_reopen.txt

sim-classifier: | $(BUILD)
	verilator $(VFLAGS) --top-module tb_classifier -Mdir $(BUILD)/cls_obj -o tb_classifier \
	  $(PKG) $(CLS_RTL) tb_classifier.sv
	$(BUILD)/cls_obj/tb_classifier $(SIM_ARGS) | tee $(BUILD)/tb_classifier.txt
	grep -q "^PASS" $(BUILD)/tb_classifier.txt

# XOFF and XON of a destination with tier-2 cells, in traffic below the
# limit and above it
sim-xoff: | $(BUILD)
	verilator $(VFLAGS) --top-module tb_xoff_drain -Mdir $(BUILD)/xoff_obj -o tb_xoff_drain \
	  $(PKG) $(CLS_RTL) tb_xoff_drain.sv
	$(BUILD)/xoff_obj/tb_xoff_drain | tee $(BUILD)/tb_xoff_drain.txt
	grep -q "^PASS" $(BUILD)/tb_xoff_drain.txt

icarus: | $(BUILD)
	iverilog -g2012 -o $(BUILD)/hs_rx_port.vvp -s hs_rx_port $(PKG) $(RX_RTL)
	iverilog -g2012 -o $(BUILD)/hs_classifier.vvp -s hs_classifier $(PKG) $(CLS_RTL)

synth: | $(BUILD)
	yosys -q -l $(BUILD)/rx_port_synth.log -p "read_slang $(PKG) $(RX_RTL) --top hs_rx_port; \
	  synth_ecp5 -nowidelut -top hs_rx_port -json $(BUILD)/hs_rx_port.json; tee -o $(BUILD)/hs_rx_port.stat stat"
	yosys -q -l $(BUILD)/classifier_synth.log -p "read_slang $(PKG) $(CLS_RTL) --top hs_classifier; \
	  synth_ecp5 -nowidelut -top hs_classifier -json $(BUILD)/hs_classifier.json; tee -o $(BUILD)/hs_classifier.stat stat"

# Each unit alone, out of context, at the core target of 120 MHz and the
# receive target of 165 MHz
OOC   := --85k --package CABGA756 --speed 8 --out-of-context --placer static
SEEDS := 1 2

timing: synth
	printf 'ctx.addClock("core_clk", 120)\nctx.addClock("rx_clk", 165)\n' > $(BUILD)/rx_port_clocks.py
	for seed in $(SEEDS); do \
	  mkdir -p $(BUILD)/timing/classifier_seed$$seed $(BUILD)/timing/rx_port_seed$$seed; \
	  (nextpnr-ecp5 $(OOC) --freq 120 --seed $$seed --json $(BUILD)/hs_classifier.json \
	     --report $(BUILD)/timing/classifier_seed$$seed/report.json \
	     --log $(BUILD)/timing/classifier_seed$$seed/nextpnr.log > /dev/null 2>&1; \
	   echo $$? > $(BUILD)/timing/classifier_seed$$seed/status) & \
	  (nextpnr-ecp5 $(OOC) --pre-pack $(BUILD)/rx_port_clocks.py --seed $$seed --json $(BUILD)/hs_rx_port.json \
	     --report $(BUILD)/timing/rx_port_seed$$seed/report.json \
	     --log $(BUILD)/timing/rx_port_seed$$seed/nextpnr.log > /dev/null 2>&1; \
	   echo $$? > $(BUILD)/timing/rx_port_seed$$seed/status) & \
	done; wait
	python3 $(ROOT)/flow/timing_summary.py --ooc $(foreach s,$(SEEDS),$(BUILD)/timing/classifier_seed$(s)) \
	  $(foreach s,$(SEEDS),$(BUILD)/timing/rx_port_seed$(s))

clean:
	rm -rf $(BUILD)
