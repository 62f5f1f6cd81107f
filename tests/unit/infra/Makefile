ROOT := $(abspath ../../..)
RTL := $(ROOT)/rtl
BUILD := $(ROOT)/build/unit_infra
VERILATOR ?= verilator
VFLAGS := --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTIDRIVEN --x-assign unique --x-initial unique
RUN_FLAGS := +verilator+rand+reset+2

TESTS := cdc_handshake capture report memories apb clock_gate

GATE_SOURCES := $(RTL)/sfa_clock_gate.sv $(RTL)/macros/ICGx4_ASAP7_75t_SL.sv $(RTL)/macros/ICGx8DC_ASAP7_75t_SL.sv
cdc_handshake_SOURCES := $(RTL)/sfa_sync.sv $(RTL)/sfa_reset_sync.sv $(RTL)/sfa_cdc_handshake.sv
capture_SOURCES := $(RTL)/sfa_capture.sv $(GATE_SOURCES)
report_SOURCES := $(RTL)/sfa_report.sv $(GATE_SOURCES)
memories_SOURCES := $(RTL)/macros/fakeram7_256x256.sv $(RTL)/macros/fakeram_256x128.sv \
                    $(RTL)/macros/fakeram7_256x32.sv $(RTL)/macros/fakeregfile_128x64.sv \
                    $(RTL)/sfa_sram_256x256.sv $(RTL)/sfa_sram_256x128.sv $(RTL)/sfa_sram_256x32.sv \
                    $(RTL)/sfa_rf_128x64.sv $(RTL)/sfa_subframe_buffer.sv $(RTL)/sfa_clock_gate.sv \
                    $(RTL)/macros/ICGx4_ASAP7_75t_SL.sv $(RTL)/macros/ICGx8DC_ASAP7_75t_SL.sv
apb_SOURCES := $(RTL)/sfa_apb.sv $(cdc_handshake_SOURCES)
clock_gate_SOURCES := $(RTL)/macros/ICGx4_ASAP7_75t_SL.sv $(RTL)/macros/ICGx8DC_ASAP7_75t_SL.sv $(RTL)/sfa_clock_gate.sv $(RTL)/sfa_reset_sync.sv

# runs: test name, then the plusargs of each run separated by commas
cdc_handshake_RUNS := +seed=1 +src_half_ps=5000 +dst_half_ps=472, \
                      +seed=2 +src_half_ps=472 +dst_half_ps=5000, \
                      +seed=3 +src_half_ps=1307 +dst_half_ps=1100
capture_RUNS := +seed=1, +seed=2
report_RUNS := +seed=1, +seed=2
memories_RUNS := +seed=1
apb_RUNS := +seed=1, +seed=2
clock_gate_RUNS := +seed=1

.PHONY: all $(TESTS)

all: $(TESTS)

.SECONDEXPANSION:

$(BUILD)/%/Vtb: tb_%.sv $$($$*_SOURCES)
	mkdir -p $(BUILD)/$*
	$(VERILATOR) $(VFLAGS) --top-module tb_$* --prefix Vtb --Mdir $(BUILD)/$* $($*_SOURCES) tb_$*.sv

$(TESTS): %: $(BUILD)/%/Vtb
	@echo '$($*_RUNS)' | tr ',' '\n' | while read -r run; do \
	  echo "$* $$run"; \
	  $(BUILD)/$*/Vtb $(RUN_FLAGS) $$run > $(BUILD)/$*/run.log 2>&1; \
	  grep -E '^(PASS|FAIL)' $(BUILD)/$*/run.log; \
	  grep -q '^PASS' $(BUILD)/$*/run.log || { cat $(BUILD)/$*/run.log; exit 1; }; \
	done
