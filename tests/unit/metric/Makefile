ROOT := $(abspath ../../..)
RTL := $(ROOT)/rtl
BUILD := $(ROOT)/build/unit_metric
VERILATOR ?= verilator
VFLAGS := --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps --x-assign unique --x-initial unique
RUN_FLAGS := +verilator+rand+reset+2

GATES := $(RTL)/sfa_clock_gate.sv $(RTL)/macros/ICGx4_ASAP7_75t_SL.sv $(RTL)/macros/ICGx8DC_ASAP7_75t_SL.sv
SOURCES := $(RTL)/sfa_pkg.sv $(RTL)/macros/fakeregfile_128x64.sv $(RTL)/sfa_rf_128x64.sv $(RTL)/sfa_metric.sv $(GATES)

.PHONY: all metric lint loop-timing

all: lint metric

lint:
	$(VERILATOR) --lint-only -Wall -I$(RTL) $(RTL)/sfa_pkg.sv $(RTL)/sfa_metric.sv $(RTL)/sfa_rf_128x64.sv \
		$(RTL)/macros/fakeregfile_128x64.sv $(GATES) --top-module sfa_metric

$(BUILD)/sim/Vtb_metric: tb_metric.sv $(SOURCES)
	mkdir -p $(BUILD)
	$(VERILATOR) $(VFLAGS) --top-module tb_metric --Mdir $(BUILD)/sim $(SOURCES) tb_metric.sv > $(BUILD)/sim_build.log 2>&1 \
		|| (tail -30 $(BUILD)/sim_build.log; exit 1)

metric: $(BUILD)/sim/Vtb_metric
	$< $(RUN_FLAGS) +seed=1 | tee $(BUILD)/seed1.log
	grep -q '^PASS' $(BUILD)/seed1.log
	$< $(RUN_FLAGS) +seed=2 | tee $(BUILD)/seed2.log
	grep -q '^PASS' $(BUILD)/seed2.log

# slow-corner timing estimate of the metric loop, restructured and prior
loop-timing:
	loop_timing/run_loop_timing.sh
