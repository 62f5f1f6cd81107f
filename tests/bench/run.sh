#!/bin/bash
# usage: tests/bench/run.sh [-j JOBS] [PLUSARGS ...]
# Each PLUSARGS argument is one run, such as '+test=apb +seed=3'; without any,
# the runs are the plusargs entries of design.json's bench.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
jobs=4
if [ "${1:-}" = "-j" ]; then
  jobs=$2
  shift 2
fi

build=${BENCH_BUILD:-build/bench/run}
mkdir -p "$build"

# the design, the macro and cell models, then the bench
python3 - "$build/files.f" <<'EOF'
import glob, json, sys
design = json.load(open("design.json"))
files = design["files"] + sorted(glob.glob("rtl/macros/*.sv")) + design["bench"]["files"]
open(sys.argv[1], "w").write("\n".join(files) + "\n")
EOF
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')

runs=()
if [ $# -eq 0 ]; then
  mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
else
  runs=("$@")
fi
if [ ${#runs[@]} -eq 0 ] || [ -z "${runs[0]}" ]; then
  echo "no runs: design.json lists no bench plusargs" >&2
  exit 1
fi

# BENCH_SIMULATOR, when set, is a command that compiles and runs a file list (-f) in one go
if [ -z "${BENCH_SIMULATOR:-}" ]; then
  if ! verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j "$jobs" --top-module "$top" \
      -Mdir "$build/obj" -o "$top" -f "$build/files.f" > "$build/build.log" 2>&1; then
    grep -m 20 '%Error' "$build/build.log" >&2
    exit 1
  fi
fi

# a run passes when its last verdict is BENCH PASS and nothing failed before it
run_one() {
  local plusargs=$1
  local name log start seconds verdict
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9_=,.:-]/_/g')
  log="$build/$name.log"
  start=$(date +%s.%N)
  if [ -z "${BENCH_SIMULATOR:-}" ]; then
    # shellcheck disable=SC2086
    timeout 600 "$build/obj/$top" $plusargs "+period_ns=$period" > "$log" 2>&1 || true
  else
    # shellcheck disable=SC2086
    timeout 1800 $BENCH_SIMULATOR -f "$build/files.f" $plusargs "+period_ns=$period" > "$log" 2>&1 || true
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
  if [ "$verdict" != "BENCH PASS" ] || grep -q -E 'BENCH FAIL|^ERROR|%Error|Assertion failed' "$log"; then
    printf '%-36s FAIL %6.1f s  %s\n' "$name" "$seconds" "$log"
  else
    printf '%-36s pass %6.1f s  %s\n' "$name" "$seconds" "$(grep -m 1 '^FIGURE' "$log" || true)"
  fi
}

results="$build/results.txt"
: > "$results"
for plusargs in "${runs[@]}"; do
  while [ "$(jobs -r | wc -l)" -ge "$jobs" ]; do
    sleep 0.2
  done
  run_one "$plusargs" >> "$results" &
done
wait
sort "$results"
! grep -q ' FAIL ' "$results"
