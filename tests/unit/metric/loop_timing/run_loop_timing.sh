#!/bin/bash
# The prior revision is built from the patch in a copy.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../../.." && pwd)
here=$root/tests/unit/metric/loop_timing
build=${LOOP_BUILD:-$root/build/unit_metric/loop_timing}
nldm=$FLOW_HOME/platforms/asap7/lib/NLDM

rm -rf "$build"
mkdir -p "$build/lib"
for group in SIMPLE INVBUF AO OA; do
    for vt in RVT LVT; do
        zcat "$nldm"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz > "$build/lib/${group}_${vt}_SS.lib"
    done
done
cp "$nldm"/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib "$build/lib/SEQ_RVT_SS.lib"
cp "$nldm"/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib "$build/lib/SEQ_LVT_SS.lib"
cp "$nldm"/fakeregfile_128x64.lib "$build/lib/"

for revision in restructured prior; do
    dir=$build/$revision
    mkdir -p "$dir"
    cp -r "$root/rtl" "$root/patches" "$dir/"
    if [ "$revision" = prior ]; then
        (cd "$dir" && patch -p1 --quiet < patches/metric_prior_revision.patch)
    fi
    export LOOP_RTL=$dir/rtl LOOP_LIB=$build/lib LOOP_MAP=$here/loop_map.abc LOOP_NETLIST=$dir/netlist.v
    TMPDIR=/tmp timeout 1200 yosys -q -l "$dir/synth.log" -c "$here/loop_synth.tcl" > /dev/null
    timeout 1800 openroad -no_splash -exit -threads 2 "$here/loop_timing.tcl" > "$dir/timing.log" 2>&1
    loop=$(sed -n '/^metric loop$/,/slack/p' "$dir/timing.log" | grep slack | awk '{print $1}')
    forward=$(sed -n '/^metric loop, forwarded sum/,/slack/p' "$dir/timing.log" | grep slack | awk '{print $1}')
    worst=$(grep '^wns' "$dir/timing.log" | awk '{print $3}')
    if [ -z "$loop" ] || [ -z "$forward" ] || [ -z "$worst" ]; then
        echo "FAIL $revision: no timing report, see $dir/timing.log"
        exit 1
    fi
    echo "$revision: metric loop slack $loop ps to the macro, $forward ps to a register, worst negative slack $worst ps"
done
