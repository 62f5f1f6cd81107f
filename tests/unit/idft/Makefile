ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit_idft
RTL := $(ROOT)/rtl/sfa_pkg.sv $(ROOT)/rtl/sfa_idft.sv $(wildcard $(ROOT)/rtl/sfa_idft_*.sv) \
  $(ROOT)/rtl/sfa_rf_128x64.sv $(ROOT)/rtl/sfa_sram_256x32.sv $(ROOT)/rtl/sfa_clock_gate.sv
MODELS := $(ROOT)/rtl/macros/fakeregfile_128x64.sv $(ROOT)/rtl/macros/fakeram7_256x32.sv \
  $(ROOT)/rtl/macros/ICGx4_ASAP7_75t_SL.sv $(ROOT)/rtl/macros/ICGx8DC_ASAP7_75t_SL.sv
LANES_LIST := 1 2 3

.PHONY: test golden rate lint clean

# every lane count on the mixed pass list, then LANES=2 with input gaps and
# with a twiddle table of random words
test: golden $(foreach l,$(LANES_LIST),$(BUILD)/obj_$(l)/Vtb_idft) $(BUILD)/check/count.txt \
      $(BUILD)/table/count.txt
	$(foreach l,$(LANES_LIST),$(BUILD)/obj_$(l)/Vtb_idft +vectors=$(BUILD)/check &&) true
	$(BUILD)/obj_2/Vtb_idft +vectors=$(BUILD)/check +gap=30
	$(BUILD)/obj_2/Vtb_idft +vectors=$(BUILD)/table

# interval between back-to-back passes of each size, and the phases of a pass alone
rate: $(foreach l,$(LANES_LIST),$(BUILD)/obj_$(l)/Vtb_idft) $(BUILD)/rate/count.txt
	$(foreach l,$(LANES_LIST),$(BUILD)/obj_$(l)/Vtb_idft +vectors=$(BUILD)/rate +rate=1 > $(BUILD)/rate_$(l).log &&) true
	$(foreach l,$(LANES_LIST),$(BUILD)/obj_$(l)/Vtb_idft +vectors=$(BUILD)/rate +spaced=1 > $(BUILD)/alone_$(l).log &&) true
	python3 rate_table.py $(foreach l,$(LANES_LIST),$(BUILD)/rate_$(l).log $(BUILD)/alone_$(l).log)

# golden model against numpy, and the bank schedule against the golden model
golden:
	python3 check_golden.py

$(BUILD)/check/count.txt: gen_vectors.py idft_golden.py
	python3 gen_vectors.py $(BUILD)/check --mode check

$(BUILD)/table/count.txt: gen_vectors.py idft_golden.py
	python3 gen_vectors.py $(BUILD)/table --mode check --seed 2 --random-table

$(BUILD)/rate/count.txt: gen_vectors.py idft_golden.py
	python3 gen_vectors.py $(BUILD)/rate --mode rate

$(BUILD)/obj_%/Vtb_idft: $(RTL) $(MODELS) tb_idft.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -Wno-fatal -j 2 -I$(ROOT)/rtl -GLANES=$* --top-module tb_idft \
	  --Mdir $(BUILD)/obj_$* $(RTL) $(MODELS) tb_idft.sv

lint:
	verilator --lint-only -Wall -I$(ROOT)/rtl --top-module sfa_idft $(RTL) $(MODELS)

clean:
	rm -rf $(BUILD)
