ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit_chest/seqgen
RTL := $(ROOT)/rtl/sfa_pkg.sv $(ROOT)/rtl/sfa_seqgen.sv $(ROOT)/rtl/sfa_clock_gate.sv \
  $(ROOT)/rtl/macros/ICGx4_ASAP7_75t_SL.sv $(ROOT)/rtl/macros/ICGx8DC_ASAP7_75t_SL.sv

.PHONY: run lint clean

run: $(BUILD)/obj/Vtb_seqgen $(BUILD)/vectors.txt
	$(BUILD)/obj/Vtb_seqgen +vectors=$(BUILD)/vectors.txt

$(BUILD)/vectors.txt: seqgen_golden.py $(ROOT)/model/gen_rtl_tables.py $(ROOT)/model/ts36211_tables.py
	mkdir -p $(BUILD)
	python3 seqgen_golden.py $@

$(BUILD)/obj/Vtb_seqgen: $(RTL) tb_seqgen.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -Wno-fatal -j 2 -I$(ROOT)/rtl --top-module tb_seqgen \
	  --Mdir $(BUILD)/obj $(RTL) tb_seqgen.sv

lint:
	verilator --lint-only -Wall -I$(ROOT)/rtl $(RTL)

clean:
	rm -rf $(BUILD)
