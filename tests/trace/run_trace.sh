#!/bin/bash
# The prior revision is built from the patch in a copy. BREAK may hold a sed
# expression for the restructured copy of sfa_metric.sv, to see the
# comparison fail.
set -euo pipefail

mode=${1:-metric}
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${TRACE_BUILD:-$root/build/unit_metric/trace_$mode}
seed=${SEED:-1}
cycles=${CYCLES:-400000}

case $mode in
    metric)
        top=tb_metric_trace
        arguments="+seed=$seed +cycles=$cycles"
        ;;
    sfa)
        top=tb_sfa_trace
        arguments="+case=${CASE:-$root/tests/cases/workload}"
        ;;
    *)
        echo "FAIL unknown mode $mode"
        exit 1
        ;;
esac

rm -rf "$build"
for revision in restructured prior; do
    mkdir -p "$build/$revision"
    cp -r "$root/rtl" "$root/patches" "$build/$revision/"
done
(cd "$build/prior" && patch -p1 --quiet < patches/metric_prior_revision.patch)
if [ -n "${BREAK:-}" ]; then
    sed -i "$BREAK" "$build/restructured/rtl/sfa_metric.sv"
fi

for revision in restructured prior; do
    dir=$build/$revision
    rtl=$dir/rtl
    if [ "$mode" = metric ]; then
        sources="$rtl/sfa_pkg.sv $rtl/macros/fakeregfile_128x64.sv $rtl/sfa_rf_128x64.sv $rtl/sfa_metric.sv"
    else
        sources="$rtl/sfa_pkg.sv $(ls "$rtl"/*.sv | grep -v '/sfa_pkg.sv$') $(ls "$rtl"/macros/*.sv)"
    fi
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
        --x-assign unique --x-initial unique --top-module $top --Mdir "$dir/obj" \
        $sources "$root/tests/trace/$top.sv" > "$dir/build.log" 2>&1 || { tail -20 "$dir/build.log"; exit 1; }
    (cd "$dir" && ./obj/V$top +verilator+rand+reset+2 +verilator+seed+"$seed" $arguments > run.log)
    grep '^TRACE' "$dir/run.log"
done

restructured=$build/restructured/trace.txt
prior=$build/prior/trace.txt
lines=$(wc -l < "$prior")
writes=$(awk '$2 != "0000"' "$prior" | wc -l)
if [ "$lines" -lt 1000 ] || [ "$writes" -lt 1000 ]; then
    echo "FAIL trace too short: $lines cycles, $writes write cycles"
    exit 1
fi
if cmp -s "$restructured" "$prior"; then
    echo "PASS $lines cycles compared, $writes with a metric write, 0 differences"
else
    differences=$(diff "$restructured" "$prior" | grep -c '^<' || true)
    echo "FAIL $differences of $lines cycles differ; first differences (restructured, then prior):"
    diff "$restructured" "$prior" | head -8 || true
    exit 1
fi
