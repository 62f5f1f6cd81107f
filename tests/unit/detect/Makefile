ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit_control/detect

RTL := $(ROOT)/rtl/sfa_pkg.sv $(ROOT)/rtl/sfa_alloc_detect.sv

.PHONY: test
test: $(BUILD)/obj/Vdetect_tb
	python3 gen_cases.py $(BUILD)
	cd $(BUILD) && ./obj/Vdetect_tb +cases=$(BUILD) | tee run.log
	grep -q "DETECT PASS" $(BUILD)/run.log

$(BUILD)/obj/Vdetect_tb: $(RTL) detect_tb.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal --top-module detect_tb \
	  -Mdir $(BUILD)/obj $(RTL) detect_tb.sv
