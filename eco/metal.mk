METAL := build/metal
METAL_SRC := $(METAL)/src
METAL_CASES := $(METAL_SRC)/tests/cases
METAL_PATCHES := eco/rtl.patch eco/metal_rtl.patch
METAL_BENCH_PATCHES := eco/bench.patch eco/metal_bench.patch

.PHONY: metal-sources metal-bench metal-bench-bad metal-synth

# The metal revision's design description follows the base one, with the
# twice-patched files. Its clear run begins with the whole saturation run,
# which begins with the register run, so it takes the place of the apb run and
# the bench keeps twelve runs. It simulates about 2.4 ms, so its watchdog is
# raised from the bench's 3 ms to 6 ms.
METAL_CLEAR_RUN = +test=clear +eco_cases=$(METAL_CASES) +watchdog_ms=6

define METAL_DESIGN
import json, sys
source, prefix, run = sys.argv[1:4]
design = json.load(open(source))
design["files"] = [prefix + "/" + name if name.startswith("rtl/") else name for name in design["files"]]
bench = design["bench"]
bench["files"] = [prefix + "/" + name if name.startswith("tb/") else name for name in bench["files"]]
bench["data"] = bench["data"] + [prefix + "/tests/cases"]
runs = bench["plusargs"]
if "+test=apb" not in runs:
    sys.exit("metal-sources: the base bench has no +test=apb run to extend")
bench["plusargs"] = [(run if entry == "+test=apb" else entry) for entry in runs]
design["model"] = prefix + "/" + design["model"]
json.dump(design, sys.stdout, indent=2)
print()
endef
export METAL_DESIGN

# patched copies of the RTL, bench and model, then the saturation and clear
# cases from the patched generator
metal-sources: $(METAL_SRC)/design.json

$(METAL_SRC)/design.json: design.json $(METAL_PATCHES) $(METAL_BENCH_PATCHES) eco/metal.mk $(RTL_FILES) \
		tests/cases/FORMAT.rst $(wildcard tb/*.sv model/*.py tests/bench/*.sh tests/bench/*.py)
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_CASES)
	cp -r rtl tb model $(METAL_SRC)/
	cp -r tests/bench $(METAL_SRC)/tests/
	cp tests/cases/FORMAT.rst $(METAL_CASES)/
	for patch in $(METAL_PATCHES) $(METAL_BENCH_PATCHES); do \
		(cd $(METAL_SRC) && patch -p1 --no-backup-if-mismatch --reject-file=- < $(CURDIR)/$$patch) || exit 1; \
	done
	python3 $(METAL_SRC)/model/gen_cases.py eco_saturate metal_clear --out $(METAL_CASES) --jobs 2
	python3 -c "$$METAL_DESIGN" design.json $(METAL_SRC) "$(METAL_CLEAR_RUN)" > $(METAL_SRC)/design.json.new
	mv $(METAL_SRC)/design.json.new $(METAL_SRC)/design.json

# every run of the patched bench, from the project's root
metal-bench: metal-sources
	BENCH_ROOT=$(CURDIR) BENCH_DESIGN=$(METAL_SRC)/design.json BENCH_BUILD=$(METAL)/bench \
		bash $(METAL_SRC)/tests/bench/run.sh -j 4

# The bad case clears the flag for as long as the synchronized request is
# high, instead of at its rising edge, so that a clamp inside the request is
# lost. The clear run must fail on the clamps placed in those cycles.
METAL_BAD := $(METAL)/level_clear

metal-bench-bad: metal-sources
	rm -rf $(METAL_BAD)
	mkdir -p $(METAL_BAD)
	cp -r $(METAL_SRC)/rtl $(METAL_BAD)/
	patch -d $(METAL_BAD) -p1 --quiet < tests/cases/metal_bench_bad/level_clear.patch
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
		design["files"] = [name.replace(sys.argv[2], sys.argv[3], 1) for name in design["files"]]; \
		json.dump(design, open(sys.argv[4], "w"), indent=2)' \
		$(METAL_SRC)/design.json $(METAL_SRC)/rtl/ $(METAL_BAD)/rtl/ $(METAL_BAD)/design.json
	! BENCH_ROOT=$(CURDIR) BENCH_DESIGN=$(METAL_BAD)/design.json BENCH_BUILD=$(METAL_BAD)/bench \
		bash $(METAL_SRC)/tests/bench/run.sh -j 1 "$(METAL_CLEAR_RUN)" > $(METAL_BAD).log
	grep -q "SC1: SATURATED reads 0 after a clamp in cycle [1-9] after the synchronized clear rose" \
		$(METAL_BAD)/bench/test=clear*.log
	@echo "metal-bench-bad: the bad case fails as expected"
