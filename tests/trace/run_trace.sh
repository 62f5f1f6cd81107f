#!/bin/bash
# The older revision is built from a patch in a copy: the prior metric loop
# for the modes metric and sfa, and for the mode release, release 1.0 with the
# allocation mend of bce4184 (tests/trace/release_reference.sh). BREAK may
# hold a sed expression for the newer copy of sfa_metric.sv (or of
# BREAK_FILE in rtl/), to see the comparison fail.
set -euo pipefail

mode=${1:-metric}
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${TRACE_BUILD:-$root/build/unit_metric/trace_$mode}
seed=${SEED:-1}
cycles=${CYCLES:-400000}
new=restructured
old=prior
patch_file=$root/patches/metric_prior_revision.patch
parameters=

case $mode in
    metric)
        top=tb_metric_trace
        arguments="+seed=$seed +cycles=$cycles"
        ;;
    sfa)
        top=tb_sfa_trace
        arguments="+case=${CASE:-$root/tests/cases/workload}"
        ;;
    release)
        top=tb_sfa_trace
        arguments="+case=${CASE:-$root/tests/cases/workload}"
        new=current
        old=release_1_0_allocation
        parameters=-GLANES=1
        ;;
    *)
        echo "FAIL unknown mode $mode"
        exit 1
        ;;
esac

rm -rf "$build"
for revision in $new $old; do
    mkdir -p "$build/$revision"
    cp -r "$root/rtl" "$root/patches" "$build/$revision/"
done
if [ "$mode" = release ]; then
    "$root/tests/trace/release_reference.sh" "$build/$old"
else
    if [ ! -f "$patch_file" ]; then
        echo "FAIL missing $patch_file"
        exit 1
    fi
    if grep -q '^--- ' "$patch_file"; then
        (cd "$build/$old" && patch -p1 --quiet) < "$patch_file"
    fi
fi
if [ -n "${BREAK:-}" ]; then
    sed -i "$BREAK" "$build/$new/rtl/${BREAK_FILE:-sfa_metric.sv}"
fi

for revision in $new $old; do
    dir=$build/$revision
    rtl=$dir/rtl
    if [ "$mode" = metric ]; then
        sources="$rtl/sfa_pkg.sv $rtl/macros/fakeregfile_128x64.sv $rtl/sfa_rf_128x64.sv $rtl/sfa_metric.sv"
    else
        sources="$rtl/sfa_pkg.sv $(ls "$rtl"/*.sv | grep -v '/sfa_pkg.sv$') $(ls "$rtl"/macros/*.sv)"
    fi
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
        --x-assign unique --x-initial unique --top-module $top $parameters --Mdir "$dir/obj" \
        $sources "$root/tests/trace/$top.sv" > "$dir/build.log" 2>&1 || { tail -20 "$dir/build.log"; exit 1; }
    (cd "$dir" && ./obj/V$top +verilator+rand+reset+2 +verilator+seed+"$seed" $arguments > run.log)
    grep '^TRACE' "$dir/run.log"
done

newer=$build/$new/trace.txt
older=$build/$old/trace.txt
lines=$(wc -l < "$older")
writes=$(awk '$2 != "0000"' "$older" | wc -l)
if [ "$lines" -lt 1000 ] || [ "$writes" -lt 1000 ]; then
    echo "FAIL trace too short: $lines cycles, $writes write cycles"
    exit 1
fi
if cmp -s "$newer" "$older"; then
    echo "PASS $lines cycles compared, $writes with a metric write, 0 differences"
else
    differences=$(diff "$newer" "$older" | grep -c '^<' || true)
    echo "FAIL $differences of $lines cycles differ; first differences ($new, then $old):"
    diff "$newer" "$older" | head -8 || true
    exit 1
fi
