TOP := sfa
BUILD ?= build/sfa
NUM_CORES ?= 4
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
RTL_PARAMETERS ?=
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

.PHONY: all synth floorplan place ci-flow ci-eq early check-flow-bad check-floorplan check-floorplan-bad picture clean-flow
.DELETE_ON_ERROR:

all: place

# synthesis
synth: $(BUILD)/1_synth.v

$(BUILD)/1_synth.v: $(RTL_FILES) constraints/sfa.sdc constraints/sfa_func.sdc tools/synth.tcl tools/tools.mk \
		flow/unit_counts.py
	mkdir -p $(BUILD)/synth
	$(RUN_SYNTH) > $(BUILD)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/synth/synth.log; exit 1)
	python3 flow/unit_counts.py $(BUILD)/synth/sfa.v > $(BUILD)/synth/unit_counts.txt
	cp $(BUILD)/synth/sfa_hier.v $(BUILD)/1_synth_hier.v
	cp $(BUILD)/synth/sfa.v $@

# floorplan, power grid and scan flops
floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_floorplan.odb: $(BUILD)/1_synth.v flow/kit.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl \
		constraints/sfa.sdc
	$(RUN_PNR) flow/floorplan.tcl > $(BUILD)/2_floorplan.log 2>&1 || (tail -20 $(BUILD)/2_floorplan.log; exit 1)

# placement: global placement and scan stitch, then repair and detailed placement
place: $(BUILD)/3_place.odb

$(BUILD)/3_1_global.odb: $(BUILD)/2_floorplan.odb flow/kit.tcl flow/settings.tcl flow/global_place.tcl \
		flow/scan_stitch.tcl constraints/sfa.sdc
	$(RUN_PNR) flow/global_place.tcl > $(BUILD)/3_1_global.log 2>&1 || (tail -20 $(BUILD)/3_1_global.log; exit 1)

$(BUILD)/3_place.odb: $(BUILD)/3_1_global.odb flow/kit.tcl flow/settings.tcl flow/place.tcl flow/report.tcl \
		constraints/sfa.sdc
	$(RUN_PNR) flow/place.tcl > $(BUILD)/3_place.log 2>&1 || (tail -20 $(BUILD)/3_place.log; exit 1)

# continuous integration: through global placement, with the constraint,
# macro and supply checks and the floorplan targets
ci-flow: $(BUILD)/3_1_global.odb check-floorplan-bad check-flow-bad
	$(RUN_PNR) flow/check_flow.tcl > $(BUILD)/check_flow.log 2>&1 || (grep FAIL $(BUILD)/check_flow.log; tail -5 $(BUILD)/check_flow.log; exit 1)
	tail -1 $(BUILD)/check_flow.log
	python3 scripts/check_floorplan.py --global-placement --def $(BUILD)/3_1_global.def \
		--synth $(BUILD)/1_synth.v --chains $(BUILD)/scan_chains.tsv

# equivalence of the placed netlist with the RTL, scan held off; CI gives
# EQ_STAGE=3_1_global, the last netlist of its flow
EQ_STAGE ?= 3_place

ci-eq: $(BUILD)/$(EQ_STAGE).odb
	$(RUN_EQUIV) --netlist $(BUILD)/$(EQ_STAGE).v --out $(BUILD)/eq_$(EQ_STAGE) $(RTL_FILES)

# the flow check must fail on constraints that name a missing port.
check-flow-bad: $(BUILD)/3_1_global.odb
	! CHECK_SDC=tests/cases/flow_bad/missing_port.sdc $(RUN_PNR) flow/check_flow.tcl > $(BUILD)/check_flow_bad.log 2>&1
	grep -q "FAIL constraints: .*re_missing" $(BUILD)/check_flow_bad.log
	@echo "check-flow-bad: the bad case fails as expected"

# sign-off's early checks (constraints, exceptions, taps) on the placed DEF
early: $(BUILD)/3_place.odb
	timeout 3600 signoff run signoff/sfa.toml --early $(BUILD)/3_place.def --out build/signoff_early

# floorplan and scan targets on the placed design
check-floorplan: $(BUILD)/3_place.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/3_place.def --synth $(BUILD)/1_synth.v \
		--chains $(BUILD)/scan_chains.tsv

# the bad case turns a macro, puts clk on the north edge and shifts chain 7
# on clk: the check must fail on each of these.
FLOORPLAN_BAD := tests/cases/floorplan_bad

check-floorplan-bad:
	mkdir -p $(BUILD)
	! python3 scripts/check_floorplan.py --def $(FLOORPLAN_BAD)/layout.def --synth $(FLOORPLAN_BAD)/synth.v \
		--chains $(FLOORPLAN_BAD)/chains.tsv > $(BUILD)/check_floorplan_bad.log
	grep -q "is turned to W" $(BUILD)/check_floorplan_bad.log
	grep -q "pin clk is on the north edge" $(BUILD)/check_floorplan_bad.log
	grep -q "chain 7 shifts on \['clk'\]" $(BUILD)/check_floorplan_bad.log
	@echo "check-floorplan-bad: the bad case fails as expected"

# layout picture from the placed DEF: drawn three times as wide, then shrunk,
# since cells under a pixel are not drawn
picture: doc/layout.png

doc/layout.png: $(BUILD)/3_place.odb flow/picture.tcl flow/shrink_picture.py
	PICTURE_DEF=$(BUILD)/3_place.def PICTURE_PNG=$(abspath $(BUILD))/layout.ppm PICTURE_WIDTH=2400 \
		QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_init -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1
	python3 flow/shrink_picture.py $(BUILD)/layout.ppm $@ 3

clean-flow:
	rm -rf $(BUILD)
