# Designer's smoke bench and unit checks for the ingress units
ROOT  := ../../..
BUILD := $(ROOT)/build/ingress

# hs_pkg names a descriptor field "tagged", which every tool reads as the
# SystemVerilog keyword. Until the package is fixed we build against a copy
# with the field renamed. The ingress RTL never names that field.
PKG := $(BUILD)/hs_pkg.sv

RX_RTL  := $(ROOT)/rtl/ingress/hs_ingress_pkg.sv \
           $(ROOT)/rtl/ingress/hs_rx_reset_sync.sv \
           $(ROOT)/rtl/ingress/hs_rx_mac.sv \
           $(ROOT)/rtl/ingress/hs_rx_port.sv
CLS_RTL := $(ROOT)/rtl/ingress/hs_ingress_pkg.sv \
           $(ROOT)/rtl/ingress/hs_vlan_map_bank.sv \
           $(ROOT)/rtl/ingress/hs_classifier.sv

.PHONY: all lint sim icarus synth clean
all: lint icarus sim

$(PKG): $(ROOT)/rtl/pkg/hs_pkg.sv
	mkdir -p $(BUILD)
	sed -E 's/\btagged\b/is_tagged/' $< > $@

lint: $(PKG)
	verilator --lint-only -Wall waivers.vlt $(PKG) $(RX_RTL) --top-module hs_rx_port
	verilator --lint-only -Wall waivers.vlt $(PKG) $(CLS_RTL) --top-module hs_classifier

# The benches use classes and queues that Icarus does not support, so they
# run on Verilator. The RTL itself also compiles in Icarus (icarus target).
VFLAGS := --binary --timing -j 8 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY

sim: $(PKG)
	verilator $(VFLAGS) --top-module tb_rx_port -Mdir $(BUILD)/rx_obj -o tb_rx_port \
	  $(PKG) $(RX_RTL) tb_rx_port.sv
	$(BUILD)/rx_obj/tb_rx_port | tee $(BUILD)/tb_rx_port.txt
	grep -q "^PASS" $(BUILD)/tb_rx_port.txt
	verilator $(VFLAGS) --top-module tb_classifier -Mdir $(BUILD)/cls_obj -o tb_classifier \
	  $(PKG) $(CLS_RTL) tb_classifier.sv
	$(BUILD)/cls_obj/tb_classifier | tee $(BUILD)/tb_classifier.txt
	grep -q "^PASS" $(BUILD)/tb_classifier.txt

icarus: $(PKG)
	iverilog -g2012 -o $(BUILD)/hs_rx_port.vvp -s hs_rx_port $(PKG) $(RX_RTL)
	iverilog -g2012 -o $(BUILD)/hs_classifier.vvp -s hs_classifier $(PKG) $(CLS_RTL)

synth: $(PKG)
	yosys -q -l $(BUILD)/rx_port_synth.log -p "read_slang $(PKG) $(RX_RTL) --top hs_rx_port; \
	  synth_ecp5 -nowidelut -top hs_rx_port -json $(BUILD)/hs_rx_port.json; tee -o $(BUILD)/hs_rx_port.stat stat"
	yosys -q -l $(BUILD)/classifier_synth.log -p "read_slang $(PKG) $(CLS_RTL) --top hs_classifier; \
	  synth_ecp5 -nowidelut -top hs_classifier -json $(BUILD)/hs_classifier.json; tee -o $(BUILD)/hs_classifier.stat stat"

clean:
	rm -rf $(BUILD)
