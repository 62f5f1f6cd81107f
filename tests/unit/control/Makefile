ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit_control/control

RTL := $(ROOT)/rtl/sfa_pkg.sv $(ROOT)/rtl/sfa_control.sv $(ROOT)/rtl/sfa_clock_gate.sv \
  $(ROOT)/rtl/macros/ICGx4_ASAP7_75t_SL.sv $(ROOT)/rtl/macros/ICGx8DC_ASAP7_75t_SL.sv

.PHONY: test
test: $(BUILD)/obj/Vcontrol_tb
	python3 gen_cases.py $(BUILD)
	cd $(BUILD) && ./obj/Vcontrol_tb +cases=$(BUILD) | tee run.log
	grep -q "CONTROL PASS" $(BUILD)/run.log

$(BUILD)/obj/Vcontrol_tb: $(RTL) control_tb.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal --top-module control_tb \
	  -Mdir $(BUILD)/obj $(RTL) control_tb.sv
