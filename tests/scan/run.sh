#!/bin/bash
# Scan shift simulation through every chain

set -uo pipefail
cd "$(dirname "$0")/../.."

partition_odb=${1:-}
top_odb=${2:-}
folder=${BUILD:-build}/scan
threads=3
chains=8
mkdir -p "$folder"

fail() {
  echo "scan: $1"
  echo "SCAN FAIL"
  exit 1
}

[ -n "$partition_odb" ] || fail "usage: tests/scan/run.sh PARTITION_ODB [TOP_ODB]"
[ -f "$partition_odb" ] || fail "no partition database '$partition_odb'"
if [ -n "$top_odb" ] && [ ! -f "$top_odb" ]; then
  fail "no top database '$top_odb'"
fi
start=$(date +%s.%N)

# Write each level's netlist and trace its chains
trace() {
  local level=$1
  local odb=$2
  echo "scan: tracing the chains of $level in $odb"
  NETLIST_ODB=$odb NETLIST_FILE=$folder/$level.v SCAN_REPORT=$folder/$level.chains SCAN_CHAINS=$chains \
    openroad -no_splash -exit tests/scan/chains.tcl > "$folder/$level.trace.log" 2>&1
  grep -E '^(chains|netlist):' "$folder/$level.trace.log"
  if grep -q '^\[ERROR\|^Error' "$folder/$level.trace.log" || [ "$(wc -l < "$folder/$level.chains")" -ne "$chains" ]; then
    grep -m 3 'ERROR\|Error' "$folder/$level.trace.log"
    fail "the chains of $level could not be traced"
  fi
}
rm -f "$folder"/*.chains
trace cgh_partition "$partition_odb"
netlists=("$folder/cgh_partition.v")
defines=()
if [ -n "$top_odb" ]; then
  trace cgh_top "$top_odb"
  netlists+=("$folder/cgh_top.v")
  defines=(-DSCAN_TOP)
fi

# Add the partitions' chains to the top's segments
plusargs=()
while read -r chain flops inversions blocks; do
  if [ -n "$top_odb" ]; then
    read -r top_chain top_flops top_inversions top_blocks < <(awk -v chain="$chain" '$1 == chain' "$folder/cgh_top.chains")
    count=$(echo "$top_blocks" | wc -w)
    [ "$count" -eq 8 ] || fail "top chain $chain passes $count partitions, not 8"
    flops=$((top_flops + count * flops))
    inversions=$((top_inversions + count * inversions))
  fi
  echo "scan: chain $chain expects $flops flops and $inversions inversions"
  plusargs+=("+length$chain=$flops" "+inversions$chain=$inversions")
done < "$folder/cgh_partition.chains"

# Model the cells from the kit's Liberty
python3 tests/scan/cell_models.py "$folder/cells.v" "${netlists[@]}" || fail "no cell models"

# Build the partition once and the rest around it
echo "scan: building the bench with Verilator on $threads threads"
built=$(date +%s.%N)
tests/scan/verilate.sh "$folder/obj" scan_tb "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-PINMISSING "${defines[@]}" tests/scan/netlist.vlt "$folder/cells.v" rtl/macros/*.sv "${netlists[@]}" \
  tests/scan/scan_tb.sv > "$folder/build.log" 2>&1 || {
  grep -m 10 '%Error\|error:' "$folder/build.log"
  fail "the bench does not build (log in $folder/build.log)"
}
simulated=$(date +%s.%N)
printf 'scan: built in %.0f s\n' "$(echo "$simulated - $built" | bc)"

# Shift and compare
"$folder/obj/scan_tb" "${plusargs[@]}" > "$folder/run.log" 2>&1
finished=$(date +%s.%N)
grep '^scan:' "$folder/run.log"
cycles=$(grep -oE '^scan: shifting [0-9]+' "$folder/run.log" | grep -oE '[0-9]+')
seconds=$(echo "$finished - $simulated" | bc)
if [ -n "$cycles" ]; then
  printf 'scan: %d shift cycles in %.1f s, %.0f cycles/s\n' "$cycles" "$seconds" "$(echo "$cycles / $seconds" | bc -l)"
fi
printf 'scan: %.0f s in all\n' "$(echo "$finished - $start" | bc)"
verdict=$(grep -E '^SCAN (PASS|FAIL)$' "$folder/run.log" | tail -n 1)
[ "$verdict" = "SCAN PASS" ] || fail "no pass from the simulation (log in $folder/run.log)"
echo "SCAN PASS"
