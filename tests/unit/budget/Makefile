ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit_budget
RTL_DIR ?= $(ROOT)/rtl
LANES ?= 1

RTL := $(RTL_DIR)/sfa_pkg.sv $(filter-out $(RTL_DIR)/sfa_pkg.sv,$(wildcard $(RTL_DIR)/*.sv)) \
       $(wildcard $(ROOT)/rtl/macros/*.sv)
SIM := $(BUILD)/obj_$(LANES)/Vbudget_tb
CASES := $(BUILD)/cases

.PHONY: test table case costs figures measure costs-bad

# the issue's subframe and its followers, then the cost table against every prefix search
test: table case costs

table:
	python3 $(ROOT)/model/gen_rtl_tables.py --check $(RTL_DIR)/sfa_pkg.sv

case: $(SIM)
	cd $(BUILD) && $(SIM) +case=$(ROOT)/tests/cases/budget +paced=1 | tee case.log
	grep -q "BUDGET PASS" $(BUILD)/case.log

costs: $(SIM) $(CASES)/costs/beats.hex
	cd $(BUILD) && $(SIM) +case=$(CASES)/costs | tee costs_$(LANES).log
	grep -q "BUDGET PASS" $(BUILD)/costs_$(LANES).log

figures: $(SIM) $(CASES)/figures/beats.hex
	cd $(BUILD) && $(SIM) +case=$(CASES)/figures | tee figures.log
	cd $(BUILD) && $(SIM) +case=$(ROOT)/tests/cases/workload | tee workload.log
	grep -q "BUDGET PASS" $(BUILD)/figures.log
	grep -q "BUDGET PASS" $(BUILD)/workload.log

# cycles of every search size in both modes, from which the package's cost
# table is generated
measure: $(SIM) $(CASES)/costs/beats.hex
	cd $(BUILD) && $(SIM) +case=$(CASES)/costs > measure.log
	echo "// make -C tests/unit/budget measure" > search_cycles.txt
	echo "// blocks, then the cycles of one search in normal and in joint mode at one lane" >> search_cycles.txt
	grep -h "^search" $(BUILD)/measure.log | \
	  awk '{cycles[$$6 " " $$4] = $$8; sizes[$$6] = 1} END {for (m in sizes) print m, cycles[m " 0"], cycles[m " 1"]}' | \
	  sort -n >> search_cycles.txt

# a package made from measurements with 3,000 cycles taken off the 96-block
# search must fail the cost check
costs-bad: $(CASES)/costs/beats.hex
	mkdir -p $(BUILD)/bad/rtl
	cp $(RTL_DIR)/*.sv $(BUILD)/bad/rtl/
	awk '$$1 == 96 {$$2 -= 3000; $$3 -= 3000} {print}' search_cycles.txt > $(BUILD)/bad/search_cycles.txt
	python3 $(ROOT)/model/gen_rtl_tables.py --cycles=$(BUILD)/bad/search_cycles.txt $(BUILD)/bad/rtl/sfa_pkg.sv
	$(MAKE) $(BUILD)/bad/obj_$(LANES)/Vbudget_tb BUILD=$(BUILD)/bad RTL_DIR=$(BUILD)/bad/rtl
	cd $(BUILD)/bad && ./obj_$(LANES)/Vbudget_tb +case=$(CASES)/costs | tee costs.log
	grep -q "BUDGET FAIL" $(BUILD)/bad/costs.log
	grep -q "ERROR: prefix search of 96 blocks" $(BUILD)/bad/costs.log

$(CASES)/%/beats.hex: gen_subframes.py $(ROOT)/model/gen_cases.py $(ROOT)/model/sfa_model.py $(RTL_DIR)/sfa_pkg.sv
	python3 gen_subframes.py $(CASES) $*

$(SIM): $(RTL) budget_tb.sv
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -O3 -Wno-fatal -Wno-lint -Wno-style --top-module budget_tb -GLANES=$(LANES) \
	  -Mdir $(BUILD)/obj_$(LANES) $(RTL) budget_tb.sv
