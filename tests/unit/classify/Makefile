ROOT := $(abspath ../../..)
RTL := $(ROOT)/rtl
BUILD := $(ROOT)/build/unit_metric/classify
VERILATOR ?= verilator
VFLAGS := --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps --x-assign unique --x-initial unique
RUN_FLAGS := +verilator+rand+reset+2

SOURCES := $(RTL)/sfa_pkg.sv $(RTL)/sfa_classify_accumulator.sv $(RTL)/sfa_classify.sv

.PHONY: all lint classify

all: lint classify

lint:
	$(VERILATOR) --lint-only -Wall -I$(RTL) $(SOURCES) --top-module sfa_classify

$(BUILD)/sim/Vtb_classify: tb_classify.sv $(SOURCES)
	mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module tb_classify --Mdir $(BUILD)/sim $(SOURCES) tb_classify.sv > $(BUILD)/sim_build.log 2>&1 \
		|| (tail -30 $(BUILD)/sim_build.log; exit 1)

classify: $(BUILD)/sim/Vtb_classify classify_golden.py $(ROOT)/model/sfa_model.py
	python3 classify_golden.py 1 > $(BUILD)/cases1.txt
	$< $(RUN_FLAGS) +cases=$(BUILD)/cases1.txt | tee $(BUILD)/seed1.log
	grep -q '^PASS' $(BUILD)/seed1.log
	python3 classify_golden.py 2 > $(BUILD)/cases2.txt
	$< $(RUN_FLAGS) +cases=$(BUILD)/cases2.txt | tee $(BUILD)/seed2.log
	grep -q '^PASS' $(BUILD)/seed2.log
