#!/bin/bash
# Top-level bench build and runs
#
# Usage: scripts/run_bench.sh [test ...]   (no test: every run of design.json's bench)
# Builds under build/bench/ with Verilator and runs each test from the project's root.

set -euo pipefail
cd "$(dirname "$0")/.."

folder=build/bench
threads=3
period_ns=0.943
mkdir -p "$folder"

# collect the design's sources
sources=(rtl/cgh_pkg.sv rtl/common/*.sv rtl/partition/*.sv rtl/top/*.sv)
models=(tb/macros/*.sv tb/models/*.sv)
bench=(tb/cgh_tb_faults.sv tb/cgh_tb_clocks.sv tb/cgh_tb.sv)

# build the bench
echo "building the bench in $folder"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-INITIALDLY -Wno-ZERODLY --x-initial unique --x-assign unique \
  -O1 --top-module cgh_tb --Mdir "$folder/obj" -j "$threads" -o bench \
  "${models[@]}" "${sources[@]}" "${bench[@]}" > "$folder/build.log" 2>&1 || {
  grep -m 20 "^%Error" "$folder/build.log"
  exit 1
}

# pick the runs
if [ $# -gt 0 ]; then
  runs=()
  for test in "$@"; do
    runs+=("+test=$test")
  done
else
  mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
fi

# run each from the project's root
failed=0
total_start=$(date +%s.%N)
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  log="$folder/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 600 "$folder/obj/bench" +verilator+seed+1 $plusargs "+period_ns=$period_ns" > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -v '^- \|^$' "$log" | tail -n 1)
  printf '%-28s %6.1f s  %s\n' "$name" "$seconds" "$verdict"
  grep -m 1 '^MISMATCH' "$log" || true
  grep '^FIGURE' "$log" || true
  if [ "$verdict" != "BENCH PASS" ]; then
    failed=$((failed + 1))
  fi
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'all runs: %.1f s, %d failed\n' "$total" "$failed"
[ "$failed" -eq 0 ]
