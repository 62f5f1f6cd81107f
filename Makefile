TOP := sfa
BUILD ?= build/sfa
NUM_CORES ?= 4
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
RTL_PARAMETERS ?=
export FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk

.PHONY: all synth floorplan place cts route final views signoff ci-flow ci-eq early check-flow-bad check-floorplan check-floorplan-bad check-spares-bad picture clean-flow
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
		flow/spare_cells.tcl flow/scan_stitch.tcl constraints/sfa.sdc
	$(RUN_PNR) flow/global_place.tcl > $(BUILD)/3_1_global.log 2>&1 || (tail -20 $(BUILD)/3_1_global.log; exit 1)

$(BUILD)/3_place.odb: $(BUILD)/3_1_global.odb flow/kit.tcl flow/settings.tcl flow/place.tcl flow/report.tcl \
		constraints/sfa.sdc
	$(RUN_PNR) flow/place.tcl > $(BUILD)/3_place.log 2>&1 || (tail -20 $(BUILD)/3_place.log; exit 1)

# clock tree, then timing repair with the port budgets on the built tree
cts: $(BUILD)/4_cts.odb

$(BUILD)/4_cts.odb: $(BUILD)/3_place.odb flow/kit.tcl flow/settings.tcl flow/cts.tcl flow/clock_trunk.tcl flow/clock_pads.tcl \
		flow/scan_order.tcl flow/report.tcl \
		constraints/sfa.sdc
	$(RUN_PNR_WIDE) flow/cts.tcl > $(BUILD)/4_cts.log 2>&1 || (tail -20 $(BUILD)/4_cts.log; exit 1)

# global route with repair, then detailed route and fill
route: $(BUILD)/5_route.odb

$(BUILD)/5_route.odb: $(BUILD)/4_cts.odb flow/kit.tcl flow/settings.tcl flow/route.tcl flow/trunk_balance.tcl flow/clock_pads.tcl \
		flow/vt_recovery.tcl flow/report.tcl \
		constraints/sfa.sdc
	$(RUN_PNR_WIDE) flow/route.tcl > $(BUILD)/5_route.log 2>&1 || (tail -20 $(BUILD)/5_route.log; exit 1)

# final database, DEF, netlist and parasitics, then the GDS merged from the
# DEF in its own folder
final: $(BUILD)/6_final.gds

$(BUILD)/6_final.odb: $(BUILD)/5_route.odb flow/kit.tcl flow/settings.tcl flow/final.tcl flow/report.tcl \
		constraints/sfa.sdc
	$(RUN_PNR) flow/final.tcl > $(BUILD)/6_final.log 2>&1 || (tail -20 $(BUILD)/6_final.log; exit 1)

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb flow/def_to_gds.py
	cd $(BUILD) && timeout 1800 python3 $(CURDIR)/flow/def_to_gds.py 6_final.def 6_final.gds > 6_final_gds.log 2>&1 \
		|| (tail -20 6_final_gds.log; exit 1)
	tail -1 $(BUILD)/6_final_gds.log

# functional ECO on the routed base database: the patched RTL is synthesized
# alike, its changed cones replace the base's in a copy of the database, and
# the copy is routed again where it changed, filled and extracted
include eco/eco.mk

ECO_BUILD := build/sfa_eco

ECO_CHANGE_LIMIT := 200
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: eco eco-synth eco-checks eco-eq eco-eq-run metric-loop

eco: $(ECO_BUILD)/6_final.gds

eco-synth: $(ECO_BUILD)/1_synth.v

# the inner make builds the ECO's synthesis with the generic rule
ifneq ($(BUILD),$(ECO_BUILD))
$(ECO_BUILD)/1_synth.v: $(ECO_SRC)/design.json constraints/sfa.sdc constraints/sfa_func.sdc tools/synth.tcl \
		tools/tools.mk flow/unit_counts.py
	$(MAKE) $@ BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL)"

$(ECO_BUILD)/eco_edits.tcl: $(ECO_BUILD)/1_synth.v $(BUILD)/6_final.odb flow/eco_cones.py flow/cone_bdd.py
	python3 flow/eco_cones.py --base $(BUILD)/6_final.v --eco $(ECO_BUILD)/1_synth.v --ignore-port 'scan_out*' \
		--tcl $@ > $(ECO_BUILD)/eco_cones.log || (tail -5 $(ECO_BUILD)/eco_cones.log; exit 1)
	grep -v endpoint $(ECO_BUILD)/eco_cones.log

$(ECO_BUILD)/5_route.odb: $(ECO_BUILD)/eco_edits.tcl $(BUILD)/6_final.odb flow/kit.tcl flow/settings.tcl flow/eco.tcl \
		flow/eco_common.tcl \
		constraints/sfa.sdc
	FLOW_BUILD=$(ECO_BUILD) ECO_BASE=$(BUILD) ECO_CHANGE_LIMIT=$(ECO_CHANGE_LIMIT) $(PNR_THREADS) $(WIDE_CORES) \
		-exit flow/eco.tcl > $(ECO_BUILD)/5_route.log 2>&1 || (tail -20 $(ECO_BUILD)/5_route.log; exit 1)
	grep '^figure: eco_' $(ECO_BUILD)/5_route.log

# the base revision's last stages, on the ECO's folder
$(ECO_BUILD)/6_final.odb: $(ECO_BUILD)/5_route.odb flow/kit.tcl flow/settings.tcl flow/final.tcl flow/report.tcl \
		constraints/sfa.sdc scripts/cones_left
	FLOW_BUILD=$(ECO_BUILD) $(PNR_THREADS) $(NUM_CORES) -exit flow/final.tcl > $(ECO_BUILD)/6_final.log 2>&1 \
		|| (tail -20 $(ECO_BUILD)/6_final.log; exit 1)
	scripts/cones_left $(ECO_BUILD)/6_final.v $(ECO_BUILD)/1_synth.v $(ECO_BUILD)/cones_left

$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/6_final.odb flow/def_to_gds.py
	cd $(ECO_BUILD) && timeout 1800 python3 $(CURDIR)/flow/def_to_gds.py 6_final.def 6_final.gds > 6_final_gds.log 2>&1 \
		|| (tail -20 6_final_gds.log; exit 1)
	tail -1 $(ECO_BUILD)/6_final_gds.log
endif

# the metal-only revision: the ECO revision's RTL and bench, each with a
# second patch, and their synthesis
include eco/metal.mk

# metal-only revision of the ECO revision: the twice-patched RTL is
# synthesized onto the spare groups' cell types, its changed cones are mapped
# onto the nearest free spares of the ECO revision's routed database, and
# only the nets whose pins changed are routed again
METAL_BUILD := build/sfa_metal
METAL_RTL = $(addprefix $(METAL_SRC)/,$(RTL_FILES))
METAL_CELLS := INVx2_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R \
	AO21x1_ASAP7_75t_R OA21x2_ASAP7_75t_R XOR2x1_ASAP7_75t_R BUFx4f_ASAP7_75t_R TIELOx1_ASAP7_75t_R TIEHIx1_ASAP7_75t_R \
	DFFHQNx1_ASAP7_75t_R

.PHONY: metal metal-synth

metal: $(METAL_BUILD)/6_final.gds

metal-synth: $(METAL_BUILD)/1_synth.v

ifneq ($(BUILD),$(METAL_BUILD))
$(METAL_BUILD)/1_synth.v: $(METAL_SRC)/design.json constraints/sfa.sdc constraints/sfa_func.sdc tools/synth.tcl \
		tools/tools.mk flow/unit_counts.py
	$(MAKE) $@ BUILD=$(METAL_BUILD) RTL_FILES="$(METAL_RTL)" SYNTH_ONLY_CELLS="$(METAL_CELLS)"

# The change lies in the APB unit, the metric unit and the top's wiring, so
# only their registers may take a new input. Synthesis onto the spare types
# builds the other units anew too, and some of their registers then show a
# different function on states outside any reachable one. A read of ID is too
# rare under random values to show the new revision field, so a quarter of
# the patterns make it. Four more draws count through every address and
# strobe of the bus. The stage adds --resubstitute: an endpoint keeps its
# base cone where one rewired pin near it gives the new function.
METAL_CONES_FLAGS := --scope 'u_apb.*' --scope 'u_metric.*' --scope 'u_saturated_sync.*' \
	--hold 'apb_paddr*=0' --hold 'apb_psel=1' --hold 'apb_penable=0' --hold 'apb_pwrite=0' \
	--enumerate 'apb_paddr*' --enumerate apb_psel --enumerate apb_penable --enumerate apb_pwrite

$(METAL_BUILD)/metal_edits.tcl: $(METAL_BUILD)/1_synth.v $(ECO_BUILD)/6_final.odb flow/eco_cones.py flow/cone_bdd.py
	python3 flow/eco_cones.py --base $(ECO_BUILD)/6_final.v --eco $(METAL_BUILD)/1_synth.v --ignore-port 'scan_out*' \
		$(METAL_CONES_FLAGS) --resubstitute --tcl $@ > $(METAL_BUILD)/eco_cones.log || (tail -5 $(METAL_BUILD)/eco_cones.log; exit 1)
	grep -v endpoint $(METAL_BUILD)/eco_cones.log

$(METAL_BUILD)/5_route.odb: $(METAL_BUILD)/metal_edits.tcl $(ECO_BUILD)/6_final.odb flow/kit.tcl flow/settings.tcl \
		flow/eco_common.tcl flow/metal.tcl constraints/sfa.sdc
	FLOW_BUILD=$(METAL_BUILD) METAL_BASE=$(ECO_BUILD) $(PNR_THREADS) $(WIDE_CORES) \
		-exit flow/metal.tcl > $(METAL_BUILD)/5_route.log 2>&1 || (tail -20 $(METAL_BUILD)/5_route.log; exit 1)
	grep '^figure: \|^metal: ' $(METAL_BUILD)/5_route.log

$(METAL_BUILD)/6_final.odb: $(METAL_BUILD)/5_route.odb flow/kit.tcl flow/settings.tcl flow/final.tcl flow/report.tcl \
		constraints/sfa.sdc scripts/cones_left
	FLOW_BUILD=$(METAL_BUILD) $(PNR_THREADS) $(NUM_CORES) -exit flow/final.tcl > $(METAL_BUILD)/6_final.log 2>&1 \
		|| (tail -20 $(METAL_BUILD)/6_final.log; exit 1)
	scripts/cones_left $(METAL_BUILD)/6_final.v $(METAL_BUILD)/1_synth.v $(METAL_BUILD)/cones_left $(METAL_CONES_FLAGS) \
		--alias $(METAL_BUILD)/metal_spares.txt

$(METAL_BUILD)/6_final.gds: $(METAL_BUILD)/6_final.odb flow/def_to_gds.py
	cd $(METAL_BUILD) && timeout 1800 python3 $(CURDIR)/flow/def_to_gds.py 6_final.def 6_final.gds > 6_final_gds.log 2>&1 \
		|| (tail -20 6_final_gds.log; exit 1)
	tail -1 $(METAL_BUILD)/6_final_gds.log
endif

# The sign-off's equivalence of the metal-only revision compares its final
# netlist with a synthesis of the twice-patched RTL on the full cell set, as
# the ECO revision's does: the synthesis onto the spare types alone builds
# the arithmetic anew, and 27 registers of the energy sums were left
# undecided against it.
METAL_EQ_BUILD := build/sfa_metal_eq

.PHONY: metal-eq-synth
metal-eq-synth: $(METAL_EQ_BUILD)/1_synth.v

ifneq ($(BUILD),$(METAL_EQ_BUILD))
$(METAL_EQ_BUILD)/1_synth.v: $(METAL_SRC)/design.json constraints/sfa.sdc constraints/sfa_func.sdc tools/synth.tcl \
		tools/tools.mk flow/unit_counts.py
	$(MAKE) $@ BUILD=$(METAL_EQ_BUILD) RTL_FILES="$(METAL_RTL)"
endif

# the new paths of the metal-only revision: setup at SS and hold at FF
# through the spares used, in both modes
.PHONY: metal-paths metal-paths-bad metal-layers metal-layers-bad
metal-paths:
	FLOW_BUILD=$(METAL_BUILD) $(PNR_THREADS) $(NUM_CORES) -exit flow/metal_paths.tcl > $(METAL_BUILD)/metal_paths.log 2>&1 \
		|| { tail -5 $(METAL_BUILD)/metal_paths.log; exit 1; }
	grep '^figure:' $(METAL_BUILD)/metal_paths.log
	grep -q '^metal paths: every path' $(METAL_BUILD)/metal_paths.log

# The bad case takes 1,200 ps from every setup and hold check on a clock, so
# that both figures of the func mode and the hold figure of the shift mode fall
# below zero. The shift mode's worst setup path through the spares is bounded
# by a delay limit, not by a clock, and keeps its slack.
metal-paths-bad:
	mkdir -p $(CHECKS)
	! METAL_PATHS_EXTRA_SDC=tests/cases/metal_paths_bad/uncertainty.sdc FLOW_BUILD=$(METAL_BUILD) $(PNR_THREADS) \
		$(NUM_CORES) -exit flow/metal_paths.tcl > $(CHECKS)/metal_paths_bad.log 2>&1
	grep -q "^figure: metal_func_setup_ss_ps -" $(CHECKS)/metal_paths_bad.log
	grep -q "metal paths: negative slack, setup .* in the func mode, hold .* in the func mode, hold .* in the shift mode" \
		$(CHECKS)/metal_paths_bad.log
	@echo "metal-paths-bad: the bad case fails as expected"

# layers whose shapes the metal-only revision changed against the ECO
# revision: M1 to M7 and V1 to V6 only, and every cell as it was
metal-layers:
	scripts/layer_changes $(ECO_BUILD)/6_final.def $(METAL_BUILD)/6_final.def

# The bad case moves a supply stripe on M8 with its via and a cell.
metal-layers-bad:
	mkdir -p $(CHECKS)
	sed -f tests/cases/layers_bad/move.sed tests/cases/layers_bad/before.def > $(CHECKS)/layers_bad_after.def
	! scripts/layer_changes tests/cases/layers_bad/before.def $(CHECKS)/layers_bad_after.def > $(CHECKS)/layers_bad.log
	grep -q "^miss: layer M8 changed" $(CHECKS)/layers_bad.log
	grep -q "^miss: layer V8 changed" $(CHECKS)/layers_bad.log
	grep -q "^miss: cell u_flop is not as it was" $(CHECKS)/layers_bad.log
	@echo "metal-layers-bad: the bad case fails as expected"

# hand-off views of each revision in its own folder: GDS, abstract, netlist,
# the constraints of both modes, and Liberty and SPEF for each corner. The
# models read the constraints without the board's driving cell.
VIEWS := build/views
VIEW_CORNERS := slow typical fast
REVISIONS := sfa sfa_eco sfa_metal

views: $(addprefix views-,$(REVISIONS))

views-sfa views-sfa_eco views-sfa_metal: views-%: flow/kit.tcl flow/views.tcl constraints/sfa.sdc constraints/sfa_func.sdc \
		constraints/sfa_shift.sdc
	$(MAKE) build/$*/6_final.gds
	rm -rf $(VIEWS)/$*
	mkdir -p $(VIEWS)/$*/sdc
	cp constraints/sfa_func.sdc constraints/sfa_shift.sdc $(VIEWS)/$*/sdc/
	grep -q '^set_driving_cell' constraints/sfa.sdc
	grep -v '^set_driving_cell' constraints/sfa.sdc > $(VIEWS)/$*/sdc/sfa.sdc
	cp build/$*/6_final.gds $(VIEWS)/$*/sfa.gds
	for corner in common $(VIEW_CORNERS); do \
		VIEW_CORNER=$$corner VIEWS=$(VIEWS)/$* FLOW_BUILD=build/$* $(PNR_THREADS) $(NUM_CORES) -exit flow/views.tcl \
			> $(VIEWS)/$*/views_$$corner.log 2>&1 || { tail -20 $(VIEWS)/$*/views_$$corner.log; exit 1; }; \
	done
	ls $(VIEWS)/$*

# Sign-off rebuilds the three revisions from the RTL, runs the sign-off
# command in full on each and then the project's own checks on each layout. Each of
# these must exist, and all run before the verdict, so that one report shows
# every failure.
# SIGNOFF_FLAGS=--record writes the runs' figures into runs/signoff.csv.
SIGNOFF_FLAGS ?=
OWN_SIGNOFF_CHECKS := four-state scan-shift slvt-share clock-figures power-classes hold-buffers check-floorplan
OWN_METAL_CHECKS := metal-layers metal-paths

signoff:
	for target in $(OWN_SIGNOFF_CHECKS) $(OWN_METAL_CHECKS); do \
		$(MAKE) -n $$target > /dev/null 2>&1 || { echo "signoff: no make target $$target"; exit 1; }; \
	done
	rm -rf $(BUILD) $(ECO_BUILD) $(ECO) $(METAL_BUILD) $(METAL_EQ_BUILD) $(METAL) $(VIEWS)
	$(MAKE) views metal-eq-synth
	status=0; \
	for revision in $(REVISIONS); do \
		timeout 7200 signoff run signoff/$$revision.toml $(SIGNOFF_FLAGS) --out build/signoff/$$revision || status=1; \
	done; \
	for target in $(OWN_SIGNOFF_CHECKS); do \
		$(MAKE) $$target $(BASE_CHECK_SETTINGS) || { echo "signoff: $$target failed on sfa"; status=1; }; \
		$(MAKE) $$target $(ECO_CHECK_SETTINGS) || { echo "signoff: $$target failed on sfa_eco"; status=1; }; \
		$(MAKE) $$target $(METAL_CHECK_SETTINGS) || { echo "signoff: $$target failed on sfa_metal"; status=1; }; \
	done; \
	for target in $(OWN_METAL_CHECKS); do \
		$(MAKE) $$target || { echo "signoff: $$target failed"; status=1; }; \
	done; \
	exit $$status

# equivalence of the ECO's final netlist with the patched RTL, scan held off
eco-eq: $(ECO_BUILD)/6_final.gds
	$(MAKE) eco-eq-run BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL)"

eco-eq-run:
	$(RUN_EQUIV) --netlist $(BUILD)/6_final.v --out $(BUILD)/eq_6_final $(RTL_FILES)

# The cone finder's simulation of a patched revision's final netlist against
# its synthesis (scripts/cones_left, run when the final netlist is written).
# The bad case holds the base revision's final netlist against the ECO
# revision's synthesis.
.PHONY: cones-left-bad
cones-left-bad:
	mkdir -p $(CHECKS)
	! scripts/cones_left $(BUILD)/6_final.v $(ECO_BUILD)/1_synth.v $(CHECKS)/cones_left_bad > $(CHECKS)/cones_left_bad.log
	grep -q "^cones-left: FAIL .* differs from" $(CHECKS)/cones_left_bad.log
	@echo "cones-left-bad: the bad case fails as expected"

# equivalence of the metal-only revision's final netlist with the
# twice-patched RTL, scan held off. The registers pair with those of the
# full-cell synthesis that the sign-off compares with, and the spare flops
# that hold new registers take those registers' names from the metal
# stage's list. With the spare-type synthesis and the spare names the
# search found no relation between the registers within its budget.
.PHONY: metal-eq metal-eq-run metal-eq-bad
metal-eq: $(METAL_BUILD)/6_final.gds metal-eq-synth
	$(MAKE) metal-eq-run BUILD=$(METAL_EQ_BUILD) RTL_FILES="$(METAL_RTL)" EQ_OUT=$(METAL_BUILD)/eq_6_final

metal-eq-run:
	$(RUN_EQUIV) --netlist $(METAL_BUILD)/6_final.v --alias $(METAL_BUILD)/metal_spares.txt --out $(EQ_OUT) \
		$(RTL_FILES)

# The bad case holds the metal-only netlist against the ECO revision's RTL
# and synthesis, which lack the metal change.
metal-eq-bad: $(METAL_BUILD)/6_final.gds
	mkdir -p $(CHECKS)
	! $(MAKE) metal-eq-run BUILD=$(ECO_BUILD) RTL_FILES="$(ECO_RTL)" EQ_OUT=$(CHECKS)/metal_eq_bad \
		> $(CHECKS)/metal_eq_bad.log 2>&1
	grep -q "^equivalence: .* exit 1 (0 is equal)" $(CHECKS)/metal_eq_bad.log
	@echo "metal-eq-bad: the bad case fails as expected"

# slack of the metric loop on the final layout of each revision
metric-loop: $(BUILD)/6_final.odb $(ECO_BUILD)/6_final.odb
	for build in $(BUILD) $(ECO_BUILD); do \
		FLOW_BUILD=$$build $(PNR_THREADS) $(NUM_CORES) -exit flow/metric_loop.tcl > $$build/metric_loop.log 2>&1 \
			|| { tail -5 $$build/metric_loop.log; exit 1; }; \
		echo "$$build: `grep -m1 'slack (' $$build/metric_loop.log`"; \
	done

# the own checks on the ECO layout alone
eco-checks: $(ECO_BUILD)/6_final.gds
	status=0; \
	for target in $(OWN_SIGNOFF_CHECKS); do \
		$(MAKE) $$target $(ECO_CHECK_SETTINGS) || { echo "eco-checks: $$target failed"; status=1; }; \
	done; \
	exit $$status

# The own checks after sign-off read its parasitics, which give release 1.0's
# clock figures as the sign-off states them. The flow's own extraction puts
# the wide trunk nets about 20 ps earlier, so work before sign-off compares
# with the release 1.0 table from the flow's parasitics.
# Release 1.2's own targets on the base: at most 6% SLVT, 1,300 hold
# buffers and 16.5 mW in standard cells.
BASE_CHECK_SETTINGS := CLOCK_SPEF=build/signoff/sfa/parasitics/SS.spef FLOORPLAN_DEF=$(BUILD)/6_final.def \
	CLOCK_REFERENCE=tests/cases/clock_reference/release_1_0.tsv SLVT_MAX=6 HOLD_BUFFER_MAX=1300 STANDARD_MW_MAX=16.5

# the own checks on the ECO layout; release 1.0's ECO layout (run 010) has
# 2,750 hold buffers
ECO_CHECK_SETTINGS := CHECKS=build/checks_eco NETLIST=$(ECO_BUILD)/6_final.v CHAINS=$(ECO_BUILD)/scan_chains.tsv \
	DEF_OR_NETLIST=$(ECO_BUILD)/6_final.def CLOCK_DEF=$(ECO_BUILD)/6_final.def \
	CLOCK_SPEF=build/signoff/sfa_eco/parasitics/SS.spef \
	FOUR_STATE_PATCH=eco/rtl.patch FLOORPLAN_DEF=$(ECO_BUILD)/6_final.def FLOORPLAN_SYNTH=$(ECO_BUILD)/1_synth.v \
	SIGNOFF_OUT=build/signoff/sfa_eco HOLD_BUFFER_MAX=2749 \
	CLOCK_REFERENCE=tests/cases/clock_reference/release_1_0_eco.tsv

# the metal-only revision keeps the ECO revision's tree, so its arrivals
# are held to release 1.0's ECO layout too; its cells are the ECO
# revision's, whose synthesis gives the starting utilization (the synthesis
# onto the spare types is 40% larger)
METAL_CHECK_SETTINGS := CHECKS=build/checks_metal NETLIST=$(METAL_BUILD)/6_final.v CHAINS=$(METAL_BUILD)/scan_chains.tsv \
	DEF_OR_NETLIST=$(METAL_BUILD)/6_final.def CLOCK_DEF=$(METAL_BUILD)/6_final.def \
	CLOCK_SPEF=build/signoff/sfa_metal/parasitics/SS.spef \
	FOUR_STATE_PATCH="eco/rtl.patch eco/metal_rtl.patch" FLOORPLAN_DEF=$(METAL_BUILD)/6_final.def \
	FLOORPLAN_SYNTH=$(ECO_BUILD)/1_synth.v SIGNOFF_OUT=build/signoff/sfa_metal HOLD_BUFFER_MAX=2749 \
	CLOCK_REFERENCE=tests/cases/clock_reference/release_1_0_eco.tsv

# continuous integration: through global placement, with the constraint,
# macro and supply checks and the floorplan targets
ci-flow: $(BUILD)/3_1_global.odb check-floorplan-bad check-spares-bad check-flow-bad
	$(RUN_PNR) flow/check_flow.tcl > $(BUILD)/check_flow.log 2>&1 || (grep FAIL $(BUILD)/check_flow.log; tail -5 $(BUILD)/check_flow.log; exit 1)
	tail -1 $(BUILD)/check_flow.log
	python3 scripts/check_floorplan.py --global-placement --def $(BUILD)/3_1_global.def \
		--synth $(BUILD)/1_synth.v --chains $(BUILD)/scan_chains.tsv > $(BUILD)/check_floorplan_ci.log 2>&1; \
		status=$$?; grep -v '^  ' $(BUILD)/check_floorplan_ci.log; exit $$status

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
FLOORPLAN_DEF ?= $(BUILD)/3_place.def
FLOORPLAN_SYNTH ?= $(BUILD)/1_synth.v

check-floorplan: $(if $(filter $(BUILD)/3_place.def,$(FLOORPLAN_DEF)),$(BUILD)/3_place.odb)
	python3 scripts/check_floorplan.py --def $(FLOORPLAN_DEF) --synth $(FLOORPLAN_SYNTH) --chains $(CHAINS)

# the bad case turns a macro, puts clk on the north edge, shifts chain 7 on
# clk and has another outline: the check must fail on each of these.
FLOORPLAN_BAD := tests/cases/floorplan_bad

check-floorplan-bad:
	mkdir -p $(BUILD)
	! python3 scripts/check_floorplan.py --def $(FLOORPLAN_BAD)/layout.def --synth $(FLOORPLAN_BAD)/synth.v \
		--chains $(FLOORPLAN_BAD)/chains.tsv > $(BUILD)/check_floorplan_bad.log
	grep -q "is turned to W" $(BUILD)/check_floorplan_bad.log
	grep -q "pin clk is on the north edge" $(BUILD)/check_floorplan_bad.log
	grep -q "chain 7 shifts on \['clk'\]" $(BUILD)/check_floorplan_bad.log
	grep -q "die 309.58 x 254.88 um is not the frozen" $(BUILD)/check_floorplan_bad.log
	@echo "check-floorplan-bad: the bad case fails as expected"

# The bad case leaves out the spare group nearest the least covered site.
check-spares-bad: $(BUILD)/3_1_global.odb
	python3 tests/cases/spares_bad/remove_group.py $(BUILD)/3_1_global.def > $(BUILD)/spares_bad.def
	! python3 scripts/check_floorplan.py --global-placement --def $(BUILD)/spares_bad.def --synth $(BUILD)/1_synth.v \
		--chains $(BUILD)/scan_chains.tsv > $(BUILD)/check_spares_bad.log
	grep -q "sites farther than 30 um from a spare group" $(BUILD)/check_spares_bad.log
	@echo "check-spares-bad: the bad case fails as expected"

# layout picture from the placed DEF: drawn three times as wide, then shrunk,
# since cells under a pixel are not drawn
picture: doc/layout.png

doc/layout.png: $(BUILD)/6_final.odb flow/picture.tcl flow/shrink_picture.py
	PICTURE_DEF=$(BUILD)/6_final.def PICTURE_PNG=$(abspath $(BUILD))/layout.ppm PICTURE_WIDTH=1920 \
		QT_QPA_PLATFORM=offscreen timeout 600 openroad -no_init -exit flow/picture.tcl > $(BUILD)/picture.log 2>&1
	python3 flow/shrink_picture.py $(BUILD)/layout.ppm $@ 3

clean-flow:
	rm -rf $(BUILD)

# continuous integration: the test command of the README
CI_OUT := build/ci

.PHONY: ci ci-model ci-bench ci-early-global ci-eco-bench ci-metal-bench ci-eco-early ci-lane-checks ci-lane-base ci-lane-eco \
	ci-lane-release

# four lanes side by side: the functional checks, the base revision's flow,
# the ECO revision's placement with the model's tests, and this tree's RTL
# against release 1.0's with the allocation mend, each printed when it ends.
# The patched sources are made first, since two lanes read them.
ci:
	$(MAKE) eco-sources metal-sources
	$(MAKE) -j4 --output-sync=target ci-lane-checks ci-lane-base ci-lane-eco ci-lane-release

ci-lane-checks:
	$(MAKE) ci-bench
	$(MAKE) ci-eco-bench
	$(MAKE) ci-metal-bench metal-bench-bad metal-layers-bad

ci-lane-base:
	$(MAKE) ci-flow
	$(MAKE) ci-eq EQ_STAGE=3_1_global
	$(MAKE) ci-early-global

ci-lane-eco:
	$(MAKE) ci-eco-early
	$(MAKE) ci-model
	$(MAKE) budget-test budget-test-bad

# this tree's RTL against release 1.0's with the allocation mend, and the
# clock gates over the workload
ci-lane-release:
	$(MAKE) trace-release
	$(MAKE) gate-activity gate-activity-bad
	$(MAKE) compare-registers

ci-model:
	python3 -m pytest -q tests/model

# the split budget: a full-band run that is not confirmed, at the reset budget
# and the real-time pace, and every prefix search against its listed cost
.PHONY: budget-test budget-test-bad
budget-test:
	$(MAKE) -C tests/unit/budget test

# The bad case lists the 96-block search 3,000 cycles short.
budget-test-bad:
	$(MAKE) -C tests/unit/budget costs-bad
	@echo "budget-test-bad: the bad case fails as expected"

ci-bench:
	timeout 5400 signoff run signoff/sfa.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/bench

ci-early-global: $(BUILD)/3_1_global.odb
	timeout 3600 signoff run signoff/sfa.toml --early $(BUILD)/3_1_global.def --out $(CI_OUT)/early

# the ECO revision: its lock, design and bench, and its early sign-off on a
# placement of the patched RTL of its own
ECO_CI_BUILD := build/ci_eco

ci-eco-bench: eco-sources
	timeout 1800 signoff run signoff/sfa_eco.toml --only lock,design,bench --out $(CI_OUT)/eco_bench

# the metal-only revision's lock, design and bench
ci-metal-bench: metal-sources
	timeout 1800 signoff run signoff/sfa_metal.toml --only lock,design,bench --out $(CI_OUT)/metal_bench

ci-eco-early: eco-sources
	$(MAKE) $(ECO_CI_BUILD)/3_1_global.odb BUILD=$(ECO_CI_BUILD) RTL_FILES="$(ECO_RTL)"
	timeout 3600 signoff run signoff/sfa_eco.toml --early $(ECO_CI_BUILD)/3_1_global.def --out $(CI_OUT)/eco_early

# own sign-off scripts: what the sign-off command does not measure, each with
# a bad case that must fail
include tools/four_state.mk

CHECKS := build/checks
NETLIST ?= $(BUILD)/6_final.v
CHAINS ?= $(BUILD)/scan_chains.tsv
DEF_OR_NETLIST ?= $(BUILD)/6_final.def
CLOCK_DEF ?= $(BUILD)/6_final.def
CLOCK_SPEF ?= $(BUILD)/6_final.spef
CLOCK_REFERENCE ?= tests/cases/clock_reference/release_1_0_flow.tsv

SIGNOFF_OUT ?= build/signoff/sfa
POWER_REFERENCE ?=
HOLD_BUFFER_MAX ?= 2754
SLVT_MAX ?= 32
STANDARD_MW_MAX ?= 19

.PHONY: own-checks own-checks-bad four-state four-state-bad scan-shift scan-shift-bad slvt-share slvt-share-bad \
	clock-figures clock-figures-bad clock-reference clock-reference-bad power-classes power-classes-bad hold-buffers \
	hold-buffers-bad

own-checks: four-state scan-shift slvt-share clock-figures power-classes hold-buffers

own-checks-bad: four-state-bad scan-shift-bad slvt-share-bad clock-figures-bad clock-reference-bad power-classes-bad \
	hold-buffers-bad gate-activity-bad

# no control output unknown after both resets, from an unknown start; the
# patches of FOUR_STATE_PATCH are applied in order
four-state:
	scripts/four_state --simulator "$(RUN_FOUR_STATE)" --out $(CHECKS)/four_state \
		$(foreach patch,$(FOUR_STATE_PATCH),--patch $(patch))

# The bad case drops the reset of rpt_valid.
four-state-bad:
	mkdir -p $(CHECKS)
	! scripts/four_state --simulator "$(RUN_FOUR_STATE)" --out $(CHECKS)/four_state_bad \
		--patch tests/cases/four_state_bad/report_valid_reset.patch > $(CHECKS)/four_state_bad.log
	grep -q "unknown rpt_valid" $(CHECKS)/four_state_bad.log
	@echo "four-state-bad: the bad case fails as expected"

# every chain flushed in shift mode
scan-shift:
	scripts/scan_shift --netlist $(NETLIST) --chains $(CHAINS) --out $(CHECKS)/scan_shift --threads $(NUM_CORES)

# The bad case swaps a link of chain 1 with one of chain 2 and cuts chain 3.
scan-shift-bad:
	mkdir -p $(CHECKS)
	scripts/break_scan_chain --netlist $(NETLIST) --chains $(CHAINS) --links tests/cases/scan_shift_bad/links.txt \
		--out $(CHECKS)/scan_shift_bad.v
	! scripts/scan_shift --netlist $(CHECKS)/scan_shift_bad.v --chains $(CHAINS) --out $(CHECKS)/scan_shift_bad \
		--threads $(NUM_CORES) > $(CHECKS)/scan_shift_bad.log
	grep -q "scan-shift: FAIL 5 of 8 chains" $(CHECKS)/scan_shift_bad.log
	@echo "scan-shift-bad: the bad case fails as expected"

# share of SLVT cells
slvt-share:
	scripts/slvt_share $(DEF_OR_NETLIST) --max $(SLVT_MAX)

# The bad case has three SLVT cells in six.
slvt-share-bad:
	mkdir -p $(CHECKS)
	! scripts/slvt_share tests/cases/slvt_share_bad/layout.def > $(CHECKS)/slvt_share_bad.log
	grep -q "slvt-share: FAIL 50.0% SLVT cells" $(CHECKS)/slvt_share_bad.log
	@echo "slvt-share-bad: the bad case fails as expected"

# insertion delay and slew of both trees, every corner and mode, and the
# arrivals against release 1.0; before routing give CLOCK_SPEF= to estimate
# the wires from placement
clock-figures:
	scripts/clock_figures --def $(CLOCK_DEF) --spef "$(CLOCK_SPEF)" --reference $(CLOCK_REFERENCE) \
		--table $(CHECKS)/clock_arrivals.tsv --out $(CHECKS)/clock_figures --threads $(NUM_CORES)

# The bad case runs the core clock through 24 buffers in series, and the APB
# clock over 163 um of wire from its port to its first buffer.
clock-figures-bad:
	mkdir -p $(CHECKS)
	! scripts/clock_figures --def tests/cases/clock_figures_bad/layout.def --out $(CHECKS)/clock_figures_bad \
		--threads $(NUM_CORES) --timeout 600 > $(CHECKS)/clock_figures_bad.log
	grep -q "^clock-figures: FAIL max latency 10[0-9][0-9]\." $(CHECKS)/clock_figures_bad.log
	for scene in ss_func ff_shift; do \
		grep -q "^miss: $$scene: pclk tree pin apb_stage_0/A on net apb_pclk at [0-9.]* ps, over the clock-path limit of 100 ps$$" \
			$(CHECKS)/clock_figures_bad.log || exit 1; \
	done
	@echo "clock-figures-bad: the bad case fails as expected"

# Release 1.0's arrival table, from its final layout: run 009's DEF and SPEF
# for the base revision, run 010's with CLOCK_REFERENCE of the ECO's table.
CLOCK_REFERENCE_RUN ?= run 009

clock-reference:
	mkdir -p $(CHECKS)
	scripts/clock_figures --def $(CLOCK_DEF) --spef $(CLOCK_SPEF) --table $(CHECKS)/clock_reference.tsv \
		--out $(CHECKS)/clock_reference --threads $(NUM_CORES)
	{ echo "# generated by make clock-reference from the final layout of $(CLOCK_REFERENCE_RUN) (release 1.0)"; \
		echo "# DEF sha256 `sha256sum < $(CLOCK_DEF) | cut -c1-64`"; \
		echo "# SPEF sha256 `sha256sum < $(CLOCK_SPEF) | cut -c1-64`"; \
		cat $(CHECKS)/clock_reference.tsv; } > $(CLOCK_REFERENCE)
	grep -c '^macro' $(CLOCK_REFERENCE)

# The bad reference has the mean of clk at TT 10 ps later than the layout
# gives, a macro pin 20 ps earlier at SS and a macro pin that the layout
# lacks.
CLOCK_REFERENCE_BAD := tests/cases/clock_reference_bad

clock-reference-bad:
	mkdir -p $(CHECKS)
	! scripts/clock_figures --def $(CLOCK_REFERENCE_BAD)/layout.def --reference $(CLOCK_REFERENCE_BAD)/reference.tsv \
		--out $(CHECKS)/clock_reference_bad --threads $(NUM_CORES) --timeout 600 > $(CHECKS)/clock_reference_bad.log
	grep -q "^miss: tt_func: mean arrival of clk at the registers 68.8 ps, -10.0 ps from release 1.0" \
		$(CHECKS)/clock_reference_bad.log
	grep -q "^miss: ss_func: macro pin u_macro/rclk at 58.9 ps, 20.0 ps later than in release 1.0" \
		$(CHECKS)/clock_reference_bad.log
	grep -q "^miss: ff_func: macro pin u_gone.u_macro/clk of release 1.0 is not reached" $(CHECKS)/clock_reference_bad.log
	grep -q "^clock-figures: FAIL .* 3 misses, 3 against release 1.0$$" $(CHECKS)/clock_reference_bad.log
	@echo "clock-reference-bad: the bad case fails as expected"

# power by class from the sign-off's table, the macros apart; give
# POWER_REFERENCE the sign-off folder of release 1.0 to see both
power-classes:
	scripts/power_classes $(SIGNOFF_OUT) $(DEF_OR_NETLIST) --max-standard-mw $(STANDARD_MW_MAX) \
		$(if $(POWER_REFERENCE),--reference $(POWER_REFERENCE))

# The bad case's four registers alone draw 19.6 mW, and its clock cells and
# hold buffers carry names that only the tracing finds.
power-classes-bad:
	mkdir -p $(CHECKS)
	! scripts/power_classes tests/cases/power_classes_bad tests/cases/power_classes_bad/layout.def \
		> $(CHECKS)/power_classes_bad.log
	grep -q "^clock network  *1.42  *2$$" $(CHECKS)/power_classes_bad.log
	grep -q "^hold buffers  *0.16  *2$$" $(CHECKS)/power_classes_bad.log
	grep -q "power-classes: FAIL standard cells 21.5 mW (at most 19)" $(CHECKS)/power_classes_bad.log
	@echo "power-classes-bad: the bad case fails as expected"

# fewer hold buffers than release 1.0
hold-buffers:
	scripts/hold_buffers $(DEF_OR_NETLIST) --max $(HOLD_BUFFER_MAX)

# The bad case has three hold buffers against a limit of two, and two
# registers whose names hold the word.
hold-buffers-bad:
	mkdir -p $(CHECKS)
	! scripts/hold_buffers tests/cases/hold_buffers_bad/layout.def --max 2 > $(CHECKS)/hold_buffers_bad.log
	grep -q "hold-buffers: FAIL 3 hold buffers (at most 2)" $(CHECKS)/hold_buffers_bad.log
	@echo "hold-buffers-bad: the bad case fails as expected"

# clock edges behind every gate over the workload: each macro port sees
# edges exactly in its access cycles, and each gate stays within its bound
.PHONY: gate-activity gate-activity-bad

gate-activity:
	mkdir -p $(CHECKS)
	python3 tests/gates/run_gates.py --out $(CHECKS)/gate_activity --bounds tests/gates/bounds.tsv \
		--table $(CHECKS)/gate_activity.tsv --threads $(NUM_CORES)

# The bad case holds a register file's read gate open, as a mutant on its
# enable pin would.
gate-activity-bad:
	mkdir -p $(CHECKS)
	! python3 tests/gates/run_gates.py --out $(CHECKS)/gate_activity_bad --bounds tests/gates/bounds.tsv \
		--patch tests/cases/gate_activity_bad/read_gate_open.patch --threads $(NUM_CORES) \
		> $(CHECKS)/gate_activity_bad.log
	grep -q "^miss: u_idft.g_bank\[0\].u_bank.u_read_monitor: [0-9]* clock edges for [0-9]* accesses" \
		$(CHECKS)/gate_activity_bad.log
	@echo "gate-activity-bad: the bad case fails as expected"

# register activity over the workload: the share of cycles in which each
# group of registers changes and the duty of its gate (tests/power)
.PHONY: activity compare-registers compare-registers-bad
activity:
	tests/power/run_activity.sh

# every register of rtl/ against release 1.0's with the allocation mend,
# cycle for cycle, over the workload, then over the workload with an APB reset
# alone during processing
COMPARE_LIMIT := 1200000

compare-registers:
	tests/power/compare_registers.sh
	APB_RESET=300000 LIMIT=$(COMPARE_LIMIT) OUT=build/power/compare_apb_reset tests/power/compare_registers.sh

# The bad cases are a stale allocation patch, refused before any run, and a
# candidate that gates the core's copy of the settings with the core reset
# alone, so that the copy outlives an APB reset.
COMPARE_BAD := build/power/compare_bad

compare-registers-bad:
	rm -rf $(COMPARE_BAD)
	mkdir -p $(COMPARE_BAD)
	! ALLOCATION_PATCH=tests/cases/trace_release_bad/allocation_stale.patch OUT=$(COMPARE_BAD)/stale \
		tests/power/compare_registers.sh > $(COMPARE_BAD)_stale.log 2>&1
	grep -q "^FAIL the mended copy is not" $(COMPARE_BAD)_stale.log
	cp -r rtl $(COMPARE_BAD)/
	patch -d $(COMPARE_BAD) -p1 --quiet < tests/cases/compare_registers_bad/settings_reset.patch
	! CANDIDATE=$(COMPARE_BAD)/rtl APB_RESET=300000 LIMIT=$(COMPARE_LIMIT) OUT=$(COMPARE_BAD)/run \
		tests/power/compare_registers.sh > $(COMPARE_BAD).log 2>&1
	grep -q "^FAIL registers differ" $(COMPARE_BAD).log
	@echo "compare-registers-bad: the bad case fails as expected"

# the prior metric loop against the restructured one over the workload,
# port and metric-write traces compared cycle for cycle
.PHONY: trace release-patch trace-release trace-release-bad
trace:
	tests/trace/run_trace.sh sfa

# release 1.0's rtl/ as a patch on this tree's, the hashes of its files, and
# their hashes with patches/release_1_0_allocation.patch applied
release-patch:
	scripts/release_patch

# this tree's RTL against release 1.0's with the allocation mend of bce4184,
# the same traces over the workload
trace-release:
	tests/trace/run_trace.sh release

# The bad cases are a stale release patch, a stale allocation patch and a
# missing one, each refused before any run, and RTL whose metric loop ignores
# the forward match.
trace-release-bad:
	mkdir -p $(CHECKS)
	! RELEASE_PATCH=tests/cases/trace_release_bad/stale.patch TRACE_BUILD=$(CURDIR)/build/unit_metric/trace_release_bad \
		tests/trace/run_trace.sh release > $(CHECKS)/trace_release_stale.log 2>&1
	grep -q "^FAIL the patched copy is not release 1.0's rtl/" $(CHECKS)/trace_release_stale.log
	! ALLOCATION_PATCH=tests/cases/trace_release_bad/allocation_stale.patch \
		TRACE_BUILD=$(CURDIR)/build/unit_metric/trace_release_bad tests/trace/run_trace.sh release \
		> $(CHECKS)/trace_release_allocation_stale.log 2>&1
	grep -q "^FAIL the mended copy is not" $(CHECKS)/trace_release_allocation_stale.log
	! ALLOCATION_PATCH=tests/cases/trace_release_bad/missing.patch \
		TRACE_BUILD=$(CURDIR)/build/unit_metric/trace_release_bad tests/trace/run_trace.sh release \
		> $(CHECKS)/trace_release_missing.log 2>&1
	grep -q "^FAIL missing tests/cases/trace_release_bad/missing.patch" $(CHECKS)/trace_release_missing.log
	! BREAK='s/assign other_select = update_first || update_match;/assign other_select = update_first;/' \
		TRACE_BUILD=$(CURDIR)/build/unit_metric/trace_release_bad tests/trace/run_trace.sh release \
		> $(CHECKS)/trace_release_bad.log 2>&1
	grep -q "^FAIL [0-9]* of [0-9]* cycles differ" $(CHECKS)/trace_release_bad.log
	@echo "trace-release-bad: the bad case fails as expected"
