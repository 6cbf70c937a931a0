#!/bin/bash
# Memory test on the final netlists

set -uo pipefail
cd "$(dirname "$0")/../.."

partition_odb=${1:-}
top_odb=${2:-}
folder=${BUILD:-build}/mbist
threads=3
period_ns=0.943
runs=("+test=mbist" "+test=mbist_fault +seed=6" "+test=mbist_fault +seed=11")
mkdir -p "$folder"

fail() {
  echo "mbist: $1"
  echo "MBIST FAIL"
  exit 1
}

[ -n "$partition_odb" ] || fail "usage: tests/mbist/run.sh PARTITION_ODB [TOP_ODB]"
[ -f "$partition_odb" ] || fail "no partition database '$partition_odb'"
if [ -n "$top_odb" ] && [ ! -f "$top_odb" ]; then
  fail "no top database '$top_odb'"
fi
start=$(date +%s.%N)

# Write the netlists
netlist() {
  local level=$1
  local odb=$2
  NETLIST_ODB=$odb NETLIST_FILE=$folder/$level.v openroad -no_splash -exit tests/scan/netlist.tcl \
    > "$folder/$level.netlist.log" 2>&1
  grep '^netlist:' "$folder/$level.netlist.log"
  grep -q "^netlist: written" "$folder/$level.netlist.log" || fail "no netlist of $level"
}
netlist cgh_partition "$partition_odb"
netlists=("$folder/cgh_partition.v")
if [ -n "$top_odb" ]; then
  netlist cgh_top "$top_odb"
  netlists+=("$folder/cgh_top.v")
  top_sources=()
  echo "mbist: both levels as netlists"
else
  top_sources=(rtl/common/*.sv rtl/top/*.sv)
  echo "mbist: the partition as its netlist inside the top RTL"
fi

# Model the cells, the RTL clock gate among them
python3 tests/scan/cell_models.py --cell ICGx1_ASAP7_75t_R "$folder/cells.v" "${netlists[@]}" || fail "no cell models"

# Build the bench with the partition built once
echo "mbist: building the bench with Verilator on $threads threads"
built=$(date +%s.%N)
tests/scan/verilate.sh "$folder/obj" cgh_tb "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Wno-INITIALDLY -Wno-ZERODLY --x-initial unique --x-assign unique tests/scan/netlist.vlt \
  "$folder/cells.v" tb/macros/*.sv rtl/cgh_pkg.sv "${top_sources[@]}" "${netlists[@]}" tb/cgh_tb_faults.sv tb/cgh_tb_clocks.sv \
  tb/cgh_tb.sv > "$folder/build.log" 2>&1 || {
  grep -m 10 '%Error\|error:' "$folder/build.log"
  fail "the bench does not build (log in $folder/build.log)"
}
simulated=$(date +%s.%N)
printf 'mbist: built in %.0f s\n' "$(echo "$simulated - $built" | bc)"

# Run the memory tests side by side from random start states
index=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  index=$((index + 1))
  # shellcheck disable=SC2086
  ( run_start=$(date +%s.%N)
    timeout 600 "$folder/obj/cgh_tb" +verilator+rand+reset+2 +verilator+seed+$index $plusargs \
      "+period_ns=$period_ns" > "$folder/$name.log" 2>&1
    echo "seconds $(echo "$(date +%s.%N) - $run_start" | bc)" > "$folder/$name.time" ) &
done
wait

# Judge each run by its last line
failed=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  verdict=$(grep -v '^- \|^$' "$folder/$name.log" | tail -n 1)
  seconds=$(awk '{print $2}' "$folder/$name.time")
  cycles=$(grep -oE 'ended at core cycle [0-9]+' "$folder/$name.log" | grep -oE '[0-9]+$')
  grep -E '^\[|^MISMATCH|^FIGURE' "$folder/$name.log" | sed "s/^/mbist: $name: /"
  printf 'mbist: %-28s %6.1f s  %7s core cycles  %6.0f cycles/s  %s\n' "$name" "$seconds" "${cycles:-?}" \
    "$(echo "${cycles:-0} / $seconds" | bc -l)" "$verdict"
  if [ "$verdict" != "BENCH PASS" ]; then
    failed=$((failed + 1))
  fi
done
printf 'mbist: %.0f s in all\n' "$(echo "$(date +%s.%N) - $start" | bc)"
[ "$failed" -eq 0 ] || fail "$failed of ${#runs[@]} runs failed"
echo "MBIST PASS"
