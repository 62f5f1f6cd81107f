#!/bin/bash
# Register activity over a case: the share of cycles in which each group of
# registers changes, the duty of its enable, and the cycles in which a group
# changed while its enable was low. RTL names the sources to simulate,
# REGISTER_RTL the sources whose registers are listed (both default to rtl/).
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${RTL:-$root/rtl}" && pwd)
register_rtl=$(cd "${REGISTER_RTL:-$rtl}" && pwd)
groups=${GROUPS_FILE:-$root/tests/power/groups.txt}
enables=${ENABLES:-$root/tests/power/enables}
case_folder=$(cd "${CASE:-$root/tests/cases/workload}" && pwd)
out=${OUT:-$root/build/power/activity}
mkdir -p "$out"
out=$(cd "$out" && pwd)

python3 "$root/tests/power/registers.py" "$register_rtl" "$out/registers.txt"

# REUSE=1 keeps a model that an earlier run of the same sources built
if [ "${REUSE:-0}" != 1 ] || [ ! -x "$out/obj/Vtb_sfa_activity" ]; then
sources="$rtl/sfa_pkg.sv $(ls "$rtl"/*.sv | grep -v '/sfa_pkg.sv$') $(ls "$rtl"/macros/*.sv)"
verilator --binary --timing -j "${JOBS:-4}" --public-flat-rw -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps \
    --x-assign unique --x-initial unique --top-module tb_sfa_activity --Mdir "$out/obj" -I"$enables" \
    $sources "$root/tests/power/tb_sfa_activity.sv" "$root/tests/power/activity.cpp" > "$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log"; exit 1; }
fi

(cd "$out" && ACTIVITY_REGISTERS="$out/registers.txt" ACTIVITY_GROUPS="$groups" ACTIVITY_OUT="$out/groups.txt" \
    ACTIVITY_REGISTER_OUT="$out/registers_activity.txt" ACTIVITY_HASH="${HASH:-}" \
    ACTIVITY_DUMP_CYCLE="${DUMP_CYCLE:-}" ACTIVITY_DUMP="$out/dump.txt" \
    timeout 3600 ./obj/Vtb_sfa_activity +verilator+rand+reset+0 +case="$case_folder" +ready="${READY:-100}" \
    +seed="${SEED:-1}" +limit="${LIMIT:-3000000}" ${APB_RESET:+"+apb_reset=$APB_RESET"} > run.log 2>&1) \
    || { tail -20 "$out/run.log"; exit 1; }
if ! grep -E '^(ACTIVITY|RECORDS)' "$out/run.log"; then
    echo "FAIL the run ended without a report"
    tail -5 "$out/run.log"
    exit 1
fi
# a case of more subframes than two buffers hold loses some to overruns, which
# both sides of a comparison lose alike
records=$(awk '/^RECORDS/ {print $2}' "$out/run.log")
if [ "${records:-0}" -eq 0 ]; then
    echo "FAIL no record was reported"
    exit 1
fi
