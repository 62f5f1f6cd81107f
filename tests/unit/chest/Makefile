ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit_chest/chest
RTL := $(ROOT)/rtl/sfa_pkg.sv $(ROOT)/rtl/sfa_seqgen.sv $(ROOT)/rtl/sfa_chest.sv \
  $(ROOT)/rtl/sfa_chest_smooth.sv $(ROOT)/rtl/sfa_chest_divider.sv $(ROOT)/rtl/sfa_chest_scale.sv \
  $(ROOT)/rtl/sfa_chest_pack.sv $(ROOT)/rtl/sfa_chest_correlate.sv $(ROOT)/rtl/sfa_chest_cordic.sv \
  $(ROOT)/rtl/sfa_sram_256x128.sv $(ROOT)/rtl/sfa_clock_gate.sv
MODELS := $(ROOT)/rtl/macros/fakeram_256x128.sv $(ROOT)/rtl/macros/ICGx4_ASAP7_75t_SL.sv \
  $(ROOT)/rtl/macros/ICGx8DC_ASAP7_75t_SL.sv
COEFFICIENT := $(ROOT)/rtl/sfa_chest_divider.sv $(ROOT)/rtl/sfa_chest_scale.sv $(ROOT)/rtl/sfa_chest_pack.sv

.PHONY: run lint clean

run: $(BUILD)/obj/Vtb_chest $(BUILD)/vectors.txt $(BUILD)/wide.txt $(BUILD)/coefficient/Vtb_coefficient $(BUILD)/coefficient.txt \
  $(BUILD)/cordic/Vtb_cordic $(BUILD)/cordic.txt
	$(BUILD)/cordic/Vtb_cordic +vectors=$(BUILD)/cordic.txt
	$(BUILD)/coefficient/Vtb_coefficient +vectors=$(BUILD)/coefficient.txt
	$(BUILD)/obj/Vtb_chest +vectors=$(BUILD)/vectors.txt
	$(BUILD)/obj/Vtb_chest +vectors=$(BUILD)/wide.txt

$(BUILD)/cordic.txt: cordic_golden.py $(ROOT)/model/sfa_model.py
	mkdir -p $(BUILD)
	python3 cordic_golden.py $@

$(BUILD)/cordic/Vtb_cordic: $(ROOT)/rtl/sfa_pkg.sv $(ROOT)/rtl/sfa_chest_cordic.sv tb_cordic.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -Wno-fatal -j 2 --top-module tb_cordic \
	  --Mdir $(BUILD)/cordic $(ROOT)/rtl/sfa_pkg.sv $(ROOT)/rtl/sfa_chest_cordic.sv tb_cordic.sv

$(BUILD)/coefficient.txt: coefficient_golden.py chest_golden.py
	mkdir -p $(BUILD)
	python3 coefficient_golden.py $@

$(BUILD)/coefficient/Vtb_coefficient: $(COEFFICIENT) tb_coefficient.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -Wno-fatal -j 2 --top-module tb_coefficient \
	  --Mdir $(BUILD)/coefficient $(COEFFICIENT) tb_coefficient.sv

$(BUILD)/vectors.txt: chest_golden.py ../seqgen/seqgen_golden.py $(ROOT)/model/gen_rtl_tables.py
	mkdir -p $(BUILD)
	python3 chest_golden.py $@ mixed

$(BUILD)/wide.txt: chest_golden.py ../seqgen/seqgen_golden.py $(ROOT)/model/gen_rtl_tables.py
	mkdir -p $(BUILD)
	python3 chest_golden.py $@ wide

$(BUILD)/obj/Vtb_chest: $(RTL) $(MODELS) tb_chest.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -Wno-fatal -j 2 -I$(ROOT)/rtl --top-module tb_chest \
	  --Mdir $(BUILD)/obj $(RTL) $(MODELS) tb_chest.sv

lint:
	verilator --lint-only -Wall -I$(ROOT)/rtl --top-module sfa_chest $(RTL) $(MODELS)

clean:
	rm -rf $(BUILD)
