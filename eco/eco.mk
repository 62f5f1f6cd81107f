ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_CASES := $(ECO_SRC)/tests/cases

.PHONY: eco-sources eco-bench

# The ECO revision's design description follows the base one, with the patched
# files. The bench allows twelve runs, so the saturation run, which begins with
# the whole register run, takes the place of the apb run.
define ECO_DESIGN
import json, sys
source, prefix, cases = sys.argv[1:4]
design = json.load(open(source))
design["files"] = [prefix + "/" + name if name.startswith("rtl/") else name for name in design["files"]]
bench = design["bench"]
bench["files"] = [prefix + "/" + name if name.startswith("tb/") else name for name in bench["files"]]
bench["data"] = bench["data"] + [cases]
runs = bench["plusargs"]
if "+test=apb" not in runs:
    sys.exit("eco-sources: the base bench has no +test=apb run to extend")
bench["plusargs"] = [("+test=saturate +eco_cases=" + cases if run == "+test=apb" else run) for run in runs]
design["model"] = prefix + "/" + design["model"]
json.dump(design, sys.stdout, indent=2)
print()
endef
export ECO_DESIGN

# patched copies of the RTL, bench and model, then the ECO case from the
# patched generator
eco-sources: $(ECO_SRC)/design.json

$(ECO_SRC)/design.json: design.json eco/rtl.patch eco/bench.patch eco/eco.mk $(RTL_FILES) tests/cases/FORMAT.rst \
		$(wildcard tb/*.sv model/*.py tests/bench/*.sh tests/bench/*.py)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_CASES)
	cp -r rtl tb model $(ECO_SRC)/
	cp -r tests/bench $(ECO_SRC)/tests/
	cp tests/cases/FORMAT.rst $(ECO_CASES)/
	cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch --reject-file=- < $(CURDIR)/eco/rtl.patch
	cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch --reject-file=- < $(CURDIR)/eco/bench.patch
	python3 $(ECO_SRC)/model/gen_cases.py eco_saturate --out $(ECO_CASES) --jobs 1
	python3 -c "$$ECO_DESIGN" design.json $(ECO_SRC) $(ECO_CASES) > $(ECO_SRC)/design.json.new
	mv $(ECO_SRC)/design.json.new $(ECO_SRC)/design.json

# every run of the patched bench, from the project's root
eco-bench: eco-sources
	BENCH_ROOT=$(CURDIR) BENCH_DESIGN=$(ECO_SRC)/design.json BENCH_BUILD=$(ECO)/bench \
		bash $(ECO_SRC)/tests/bench/run.sh -j 4
