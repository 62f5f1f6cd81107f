ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit_control/top

RTL := $(ROOT)/rtl/sfa_pkg.sv $(filter-out $(ROOT)/rtl/sfa_pkg.sv,$(wildcard $(ROOT)/rtl/*.sv)) \
       $(wildcard $(ROOT)/rtl/macros/*.sv)

.PHONY: test
test: $(BUILD)/obj/Vtop_tb
	python3 gen_smoke.py $(BUILD)
	cd $(BUILD) && ./obj/Vtop_tb +case=$(BUILD) | tee run.log
	grep -q "TOP PASS" $(BUILD)/run.log

$(BUILD)/obj/Vtop_tb: $(RTL) top_tb.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -O3 -Wno-fatal -Wno-lint -Wno-style --top-module top_tb \
	  -Mdir $(BUILD)/obj $(RTL) top_tb.sv
