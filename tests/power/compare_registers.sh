#!/bin/bash
# Runs a case on the reference RTL (release 1.0 with the allocation mend of
# bce4184 unless REFERENCE names a folder) and on the candidate (rtl/ unless
# CANDIDATE names one), and compares every register of the reference, cycle
# for cycle, from the first cycle after the core reset. A gate that closes in
# a cycle in which its register would have loaded a new value shows here,
# even where no port sees it.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${OUT:-$root/build/power/compare}
case_folder=${CASE:-$root/tests/cases/workload}
mkdir -p "$out"
out=$(cd "$out" && pwd)

if [ -z "${REFERENCE:-}" ]; then
    rm -rf "$out/release"
    "$root/tests/trace/release_reference.sh" "$out/release"
    reference=$out/release/rtl
else
    reference=$(cd "$REFERENCE" && pwd)
fi

for side in reference candidate; do
    rtl=$(cd "${CANDIDATE:-$root/rtl}" && pwd)
    if [ "$side" = reference ]; then
        rtl=$reference
    fi
    RTL=$rtl REGISTER_RTL=$reference OUT=$out/$side CASE=$case_folder HASH=$out/$side/hash.bin \
        GROUPS_FILE=${GROUPS_FILE:-$root/tests/power/registers_all.txt} ENABLES=${ENABLES:-$root/tests/power/enables} \
        "$root/tests/power/run_activity.sh" | sed "s/^/$side: /"
done

reference_size=$(stat -c %s "$out/reference/hash.bin")
if [ "$reference_size" -lt 8000 ]; then
    echo "FAIL the reference ran for only $((reference_size / 8)) cycles"
    exit 1
fi
if cmp -s "$out/reference/hash.bin" "$out/candidate/hash.bin"; then
    echo "PASS $((reference_size / 8)) cycles, every register equal"
else
    # cmp names the first differing byte, or the end of the shorter run
    byte=$( (cmp "$out/reference/hash.bin" "$out/candidate/hash.bin" 2>&1 || true) | sed -n 's/.* differ: byte \([0-9]*\),.*/\1/p; s/.*EOF on .* after byte \([0-9]*\).*/\1/p')
    echo "FAIL registers differ from cycle $(((${byte:-1} - 1) / 8)) after the core reset"
    exit 1
fi
