# holt-seg build, test and implementation flow

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

BUILD   ?= build
TOP     := holt_seg_top
PYTHON  ?= python3

# Packages first, the shared one ahead of the units' own
PACKAGES    := rtl/pkg/hs_pkg.sv $(filter-out rtl/pkg/hs_pkg.sv,$(sort $(wildcard rtl/*/*_pkg.sv)))
RTL         := $(PACKAGES) $(filter-out $(PACKAGES),$(sort $(wildcard rtl/*/*.sv)))
PRIMITIVES  := sim/primitives/ecp5_models.v
LPF         := constraints/holt_seg.lpf

DEVICE      := --85k --package CABGA756 --speed 8
SEED        ?= 1
SEEDS       ?= 1 2 3 4
PLACER      ?= static
PNR_MINUTES ?= 80
export PNR_MINUTES

# Identification package, generated and never committed. BUILD_ID hashes
# the files that flow/build_id.py lists, the RTL first in the order above.
BUILD_PKG    := $(BUILD)/gen/hs_build_pkg.sv
BUILD_INPUTS := $(shell $(PYTHON) flow/build_id.py --list)

# Stages are keyed by the content of their inputs, so a fresh checkout reuses
# a cached result whose sources did not change. Synthesis is keyed by every
# input of BUILD_ID and its generator, which covers the package.
content_key = $(shell cat $(1) | sha256sum | cut -c1-16)
SYNTH_KEY   := $(call content_key,$(BUILD_INPUTS) flow/build_id.py)
SYNTH_DIR   := $(BUILD)/synth/$(SYNTH_KEY)
NETLIST     := $(SYNTH_DIR)/$(TOP).json
PNR_KEY      = $(call content_key,$(NETLIST) $(LPF))

.PHONY: release gate units coverage tb-release fourstate benches bench-ingress bench-packer bench-buffer bench-host bench-link mutants all test constraints lint model-test tb-ci synth pack pnr seeds full ooc model bitstream clean

all: test

# CI set
test: lint constraints model-test tb-ci pack

constraints:
	$(PYTHON) flow/check_constraints.py $(LPF)

$(BUILD_PKG): flow/build_id.py $(BUILD_INPUTS)
	$(PYTHON) flow/build_id.py --rtl "$(RTL)" --out $@

lint: $(BUILD_PKG)
	verilator --lint-only -Wall --timing --top-module $(TOP) flow/lint.vlt $(BUILD_PKG) $(RTL) $(PRIMITIVES)
	mkdir -p $(BUILD)/lint
	iverilog -g2012 -s $(TOP) -o $(BUILD)/lint/icarus.vvp $(BUILD_PKG) $(RTL) $(PRIMITIVES) 2> $(BUILD)/lint/icarus.log || { grep -v 'sorry:' $(BUILD)/lint/icarus.log; exit 1; }

# A run that finds no test fails
model-test:
	mkdir -p $(BUILD)
	PYTHONPATH=model $(PYTHON) -m unittest discover -s tests/unit -v 2>&1 | tee $(BUILD)/model-test.log
	grep -q "^Ran [1-9]" $(BUILD)/model-test.log

tb-ci:
	$(PYTHON) tb/run.py --ci --jobs 8

# Full-rate runs at reset values, then again with numbering for every
# destination and the largest hold
tb-release:
	$(PYTHON) tb/run.py --release --jobs 8
	$(PYTHON) tb/run.py --release --features --jobs 8 --build $(BUILD)/tb-features

# Line coverage of the RTL over the CI and release runs, goal 90 %
coverage:
	$(PYTHON) tb/run.py --ci --coverage --jobs 8 --build $(BUILD)/cov
	$(PYTHON) tb/run.py --release --coverage --jobs 8 --build $(BUILD)/cov
	$(PYTHON) flow/coverage.py --min 90 $(BUILD)/cov/*/coverage.dat | tee $(BUILD)/cov/summary.txt

# Smoke test on the synthesized netlist, with the ECP5 cell models
gate: $(NETLIST)
	$(PYTHON) tb/gate.py --netlist $(NETLIST)
	$(PYTHON) tb/gate.py --netlist $(NETLIST) --scenario smoke_features

fourstate:
	$(PYTHON) tb/run.py --icarus smoke_short phy_absent_short --jobs 2 --build $(BUILD)/tb-icarus
	$(PYTHON) tb/run.py --icarus smoke_short_features --jobs 1 --build $(BUILD)/tb-icarus-features

# The designers' unit benches, about five minutes in all, so outside CI. Each
# fails on a failed check, a crash or a missing tool, and make -k benches runs
# the others past a failure.
BENCH_DIR = $(abspath $(BUILD))/benches
benches: bench-ingress bench-packer bench-buffer bench-host bench-link

bench-ingress:
	$(MAKE) -C tb/unit/ingress all BUILD=$(BENCH_DIR)/ingress

bench-packer:
	$(MAKE) -C tb/unit/packer all BUILD=$(BENCH_DIR)/packer

bench-buffer:
	$(MAKE) -C tb/unit/buffer all icarus BUILD=$(BENCH_DIR)/buffer

bench-host:
	tb/unit/host/run.sh

bench-link:
	LINK_BUILD=$(BENCH_DIR)/link tb/unit/link/run.sh

# Synthesis and packing
synth: $(NETLIST)

$(NETLIST): | $(BUILD_PKG)
	mkdir -p $(SYNTH_DIR)
	TOP=$(TOP) OUT_DIR=$(SYNTH_DIR) SOURCES="$(BUILD_PKG) $(RTL)" yosys -q -l $(SYNTH_DIR)/yosys.log -c flow/synth.tcl
	$(PYTHON) flow/check_synth.py $(SYNTH_DIR)

pack: $(NETLIST)
	mkdir -p $(BUILD)/pack
	nextpnr-ecp5 $(DEVICE) --json $(NETLIST) --lpf $(LPF) --pack-only \
	  --log $(BUILD)/pack/nextpnr.log
	$(PYTHON) flow/check_pack.py $(BUILD)/pack/nextpnr.log

# Place and route on one seed, then on the four release seeds side by side
pnr: $(NETLIST)
	flow/pnr.sh $(NETLIST) $(BUILD)/pnr/$(PNR_KEY)/seed$(SEED) $(SEED) $(PLACER)

seeds: $(NETLIST)
	for seed in $(SEEDS); do \
	  flow/pnr.sh $(NETLIST) $(BUILD)/pnr/$(PNR_KEY)/seed$$seed $$seed $(PLACER) & \
	done; wait

# Full-size run from committed files: synthesis, four seeds, then every report
# even when timing fails; the target fails at the end unless sign-off is met.
# The crossings are checked on every seed that meets timing.
RUN_DIR = $(BUILD)/pnr/$(PNR_KEY)
full: seeds
	rm -f $(RUN_DIR)/signoff.failed $(RUN_DIR)/met_seeds.txt $(RUN_DIR)/cdc.txt
	$(PYTHON) flow/timing_summary.py --committed $(SEED) --met-list $(RUN_DIR)/met_seeds.txt \
	  $(foreach s,$(SEEDS),$(RUN_DIR)/seed$(s)) > $(RUN_DIR)/summary.txt || echo $$? > $(RUN_DIR)/signoff.failed
	cat $(RUN_DIR)/summary.txt
	$(PYTHON) flow/cdc_check.py flow/cdc_bounds.txt $$(cat $(RUN_DIR)/met_seeds.txt) \
	  > $(RUN_DIR)/cdc.txt || echo cdc >> $(RUN_DIR)/signoff.failed
	cat $(RUN_DIR)/cdc.txt
	$(PYTHON) flow/rgmii_budget.py rtl/top/holt_seg_top.sv flow/io_budget.txt \
	  $(foreach s,$(SEEDS),$(RUN_DIR)/seed$(s)) > $(RUN_DIR)/rgmii.txt || echo rgmii >> $(RUN_DIR)/signoff.failed
	cat $(RUN_DIR)/rgmii.txt
	$(PYTHON) flow/fc_budget.py rtl/top/holt_seg_top.sv flow/io_budget.txt \
	  $(foreach s,$(SEEDS),$(RUN_DIR)/seed$(s)) > $(RUN_DIR)/fc.txt || echo fc >> $(RUN_DIR)/signoff.failed
	cat $(RUN_DIR)/fc.txt
	$(PYTHON) flow/placement_png.py $(RUN_DIR)/seed$(SEED)/routed.json $(RUN_DIR)/placement.png
	ecppack --compress $(RUN_DIR)/seed$(SEED)/routed.config $(RUN_DIR)/$(TOP).bit
	test ! -e $(RUN_DIR)/signoff.failed

bitstream: $(NETLIST)
	test -f $(RUN_DIR)/seed$(SEED)/routed.config
	ecppack --compress $(RUN_DIR)/seed$(SEED)/routed.config $(RUN_DIR)/$(TOP).bit

# Per-unit table from a synthesis of the whole design with the unit boundaries
# kept, and its growth against release 1.1.1 and release 1.0. Release 1.2 has
# no growth limit, so a unit over a tenth is marked and does not fail.
UNITS_DIR  := $(BUILD)/units/$(call content_key,$(BUILD_INPUTS) flow/build_id.py flow/unit_synth.tcl)
UNITS_JSON := $(UNITS_DIR)/hierarchy.json
$(UNITS_JSON): | $(BUILD_PKG)
	mkdir -p $(UNITS_DIR)
	TOP=$(TOP) OUT_DIR=$(UNITS_DIR) SOURCES="$(BUILD_PKG) $(RTL)" yosys -q -l $(UNITS_DIR)/yosys.log -c flow/unit_synth.tcl

units: $(NETLIST) $(UNITS_JSON)
	$(PYTHON) flow/unit_table.py $(UNITS_JSON) --flat $(SYNTH_DIR)/utilisation.txt | tee $(UNITS_DIR)/units.txt
	$(PYTHON) flow/unit_growth.py --report flow/units_release_1.1.1.txt $(UNITS_DIR)/units.txt | tee $(UNITS_DIR)/growth.txt
	$(PYTHON) flow/unit_growth.py --report flow/units_baseline.txt $(UNITS_DIR)/units.txt | tee $(UNITS_DIR)/growth_1.0.txt

# Every release result from committed files; make -k release runs them all
# even when one fails
release: test full tb-release gate fourstate coverage model units benches

# Units alone, out of context
OOC_UNITS := hs_packer hs_buffer hs_tx_link hs_fc_rx hs_classifier hs_rx_port hs_host
ooc: $(BUILD_PKG)
	for unit in $(OOC_UNITS); do flow/ooc.sh $$unit $(BUILD)/ooc/$$unit & done; wait

# Protocol models, outside CI
model:
	$(MAKE) -C model/murphi all

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pack $(BUILD)/pnr $(BUILD)/ooc $(BUILD)/tb

# Planted faults, each of which CI must catch
mutants:
	$(PYTHON) flow/mutants.py run
