# Designer's smoke bench and unit checks for the packing engine
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

ROOT  := ../../..
BUILD ?= $(ROOT)/build/packer
RTL   := $(ROOT)/rtl/pkg/hs_pkg.sv $(sort $(wildcard $(ROOT)/rtl/packer/*.sv))

.PHONY: all lint icarus xcheck sim ahead ahead_icarus ahead_planted compare synth timing clean
all: lint icarus xcheck sim ahead ahead_icarus

$(BUILD):
	mkdir -p $@

# Unused package parameters are waived here only, since the unit is linted alone
lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM $(RTL) --top-module hs_packer

icarus: | $(BUILD)
	iverilog -g2012 -o $(BUILD)/hs_packer.vvp $(RTL)

xcheck: | $(BUILD)
	iverilog -g2012 -o $(BUILD)/tb_packer_xcheck.vvp $(RTL) tb_packer_xcheck.sv
	vvp -n $(BUILD)/tb_packer_xcheck.vvp | tee $(BUILD)/tb_packer_xcheck.txt
	grep -q "^PASS" $(BUILD)/tb_packer_xcheck.txt

# The bench uses queues that Icarus does not support, so it runs on Verilator
sim: | $(BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_packer \
	  -Mdir $(BUILD)/tb_obj -o tb_packer $(RTL) tb_packer.sv
	$(BUILD)/tb_obj/tb_packer | tee $(BUILD)/tb_packer.txt
	grep -q "^PASS" $(BUILD)/tb_packer.txt

# Close thresholds of hs_packer_ahead under a model buffer with held
# destinations and tier 2, eight seeds. AHEAD_RTL takes a copy of the unit
# and AHEAD_ARGS plusargs such as +seed_index=2 or +bound_only.
AHEAD_RTL  ?= $(ROOT)/rtl/packer/hs_packer_ahead.sv
AHEAD_ARGS ?=
ahead: | $(BUILD)
	verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module tb_packer_ahead \
	  -Mdir $(BUILD)/ahead_obj -o tb_packer_ahead $(AHEAD_RTL) tb_packer_ahead.sv
	$(BUILD)/ahead_obj/tb_packer_ahead $(AHEAD_ARGS) | tee $(BUILD)/tb_packer_ahead.txt
	grep -q "^PASS" $(BUILD)/tb_packer_ahead.txt

# One seed (88,249 cycles) under Icarus, about 85 s
ahead_icarus: | $(BUILD)
	iverilog -g2012 -o $(BUILD)/tb_packer_ahead.vvp $(AHEAD_RTL) tb_packer_ahead.sv
	vvp -n $(BUILD)/tb_packer_ahead.vvp +seed_index=2 $(AHEAD_ARGS) | tee $(BUILD)/tb_packer_ahead_icarus.txt
	grep -q "^PASS" $(BUILD)/tb_packer_ahead_icarus.txt

# Every planted copy of ahead_planted.tsv must fail make ahead. JOBS copies
# (4 unless set) are built and run at a time.
ahead_planted: | $(BUILD)
	BUILD=$(abspath $(BUILD)) ./ahead_planted.sh | tee $(BUILD)/ahead_planted.txt
	grep -q "^PASS" $(BUILD)/ahead_planted.txt

# The bench in lock step with the packer of commit REFERENCE, whose modules
# are renamed *_reference. Every port is compared in every cycle.
REFERENCE ?= 8c17812
compare: | $(BUILD)
	rm -rf $(BUILD)/reference $(BUILD)/compare_obj
	mkdir -p $(BUILD)/reference
	for file in $$(git ls-tree --name-only $(REFERENCE) $(ROOT)/rtl/packer/); do \
	  git show $(REFERENCE):./$$file | sed -E 's/\<hs_packer(_[a-z]+)?\>/&_reference/g' \
	    > $(BUILD)/reference/$$(basename $$file) || exit 1; \
	done
	test -s $(BUILD)/reference/hs_packer.sv
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_packer \
	  +define+PACKER_REFERENCE -Mdir $(BUILD)/compare_obj -o tb_packer $(RTL) \
	  $(BUILD)/reference/*.sv tb_packer.sv
	$(BUILD)/compare_obj/tb_packer | tee $(BUILD)/tb_packer_compare.txt
	grep -q "^reference: .* 0 mismatches" $(BUILD)/tb_packer_compare.txt
	grep -q "^PASS" $(BUILD)/tb_packer_compare.txt

synth: | $(BUILD)
	yosys -q -l $(BUILD)/synth.log -p "read_slang $(RTL) --top hs_packer; \
	  synth_ecp5 -nowidelut -top hs_packer -json $(BUILD)/hs_packer.json; tee -o $(BUILD)/utilisation.txt stat"

timing: synth
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --freq 90 \
	  --seed 1 --json $(BUILD)/hs_packer.json --log $(BUILD)/nextpnr.log
	grep "Max frequency" $(BUILD)/nextpnr.log | tail -1

clean:
	rm -rf $(BUILD)/tb_obj $(BUILD)/hs_packer.vvp $(BUILD)/tb_packer_xcheck.vvp \
	  $(BUILD)/ahead_obj $(BUILD)/tb_packer_ahead.vvp $(BUILD)/planted
