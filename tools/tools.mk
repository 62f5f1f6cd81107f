# synthesis
SYNTH_EFFORT ?= medium
SYNTH_EXTRA_DONT_USE ?=
SYNTH_ONLY_CELLS ?=
RUN_SYNTH = SYNTH_OUT=$(BUILD)/synth SYNTH_TOP=$(TOP) SYNTH_RTL="$(RTL_FILES)" \
	SYNTH_PARAMETERS="$(RTL_PARAMETERS)" SYNTH_SDC=constraints/sfa_func.sdc \
	SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_EXTRA_DONT_USE="$(SYNTH_EXTRA_DONT_USE)" SYNTH_ONLY_CELLS="$(SYNTH_ONLY_CELLS)" NUM_CORES=$(NUM_CORES) \
	timeout 3600 gatesyn tools/synth.tcl

# place and route
PNR_THREADS = timeout 5400 laypnr -no_init -no_splash -threads
RUN_PNR = FLOW_BUILD=$(BUILD) $(PNR_THREADS) $(NUM_CORES) -exit
# the clock tree and the router take more threads
WIDE_CORES ?= 8
RUN_PNR_WIDE = FLOW_BUILD=$(BUILD) $(PNR_THREADS) $(WIDE_CORES) -exit

# equivalence
RUN_EQUIV = timeout 3600 python3 tools/equivalence.py --stages $(BUILD)/synth/stages --threads $(NUM_CORES) \
	--top $(TOP) $(addprefix --parameter ,$(RTL_PARAMETERS))
