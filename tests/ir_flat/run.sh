#!/bin/bash
# Flat IR drop of both rails with the eight partitions merged into the top

set -uo pipefail
cd "$(dirname "$0")/../.."

top_run=${1:-build/signoff/cgh_top}
partition_run=${2:-build/signoff/cgh_partition}
config=${IR_CONFIG:-signoff/cgh_top.toml}
folder=${BUILD:-build}/ir_flat
limit_pct=3.0
peak_scale=1.25
volts=0.7
solve_seconds=${IR_FLAT_SECONDS:-7200}
mkdir -p "$folder"

# Sum of the levels' own figures, printed when the flat run gives none
levels() {
  for net in VDD VSS; do
    partition=$(awk '/^Percentage drop/ {print $4}' "$partition_run/ir/$net.log" 2> /dev/null)
    top=$(awk '/^Percentage drop/ {print $4}' "${BUILD:-build}/ir_top/$net.log" 2> /dev/null)
    if [ -n "$partition" ] && [ -n "$top" ]; then
      awk -v p="$partition" -v t="$top" -v s="$peak_scale" -v n="$net" 'BEGIN {
        printf "ir_flat: information only, %s partition %.2f%% + top %.2f%% = %.2f%% at the run'"'"'s power, %.2f%% at %.2f times\n",
          n, p, t, p + t, (p + t) * s, s }'
    else
      echo "ir_flat: information only, no $net figure of the partition's run or of tests/ir_top"
    fi
  done
}

fail() {
  echo "ir_flat: $1"
  levels
  echo "IR FLAT FAIL"
  exit 1
}

command -v openroad > /dev/null || fail "openroad is not on the path"

# Merge the partitions into a copy of the top
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
macros=""
for name in fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46; do
  macros+=" --lef $platform/$name.lef"
done
echo "ir_flat: merging $partition_run into $top_run"
openroad -python -no_splash -exit tests/ir_flat/merge.py --top-run "$top_run" --partition-run "$partition_run" \
  --macro-mw signoff/cgh_partition.limits.toml --config "$config" $macros --out "$folder" \
  > "$folder/merge.log" 2>&1
status=$?
grep '^ir_flat:' "$folder/merge.log"
[ "$status" -eq 0 ] && [ -f "$folder/flat.odb" ] || fail "the merge stopped with status $status (log in $folder/merge.log)"

# Solve each rail
worst=0
for net in VDD VSS; do
  echo "ir_flat: solving $net (at most $solve_seconds s)"
  start=$SECONDS
  IR_TAG=ir_flat IR_DB=$folder/flat.odb IR_NET=$net IR_VOLTS=$volts IR_POWER_TCL=$folder/power.tcl \
    IR_SOURCES_TCL=$folder/sources.tcl IR_OUT=$folder \
    timeout "$solve_seconds" openroad -no_splash -threads 4 -exit tests/ir_top/drop.tcl > "$folder/$net.log" 2>&1
  status=$?
  if [ "$status" -ne 0 ] || grep -q '^\[ERROR' "$folder/$net.log"; then
    grep -E -m 3 '^\[WARNING PSM-00(38|39)' "$folder/$net.log"
    grep -E -m 3 '^\[ERROR|^Error' "$folder/$net.log"
    [ "$status" -eq 124 ] && fail "the $net solve did not finish in $solve_seconds s"
    fail "the solver stopped with status $status on $net (log in $folder/$net.log)"
  fi
  percent=$(awk '/^Percentage drop/ {print $4}' "$folder/$net.log")
  millivolts=$(awk '/^Worstcase IR drop/ {printf "%.2f", $4 * 1000}' "$folder/$net.log")
  [ -n "$percent" ] && [ -n "$millivolts" ] || fail "no drop in $folder/$net.log"
  scaled=$(awk -v p="$percent" -v s="$peak_scale" 'BEGIN {printf "%.2f", p * s}')
  echo "ir_flat: $net drops $millivolts mV, $percent% at the run's power, $scaled% at $peak_scale times" \
    "(limit $limit_pct%), solved in $((SECONDS - start)) s"
  if awk -v p="$scaled" -v l="$limit_pct" 'BEGIN {exit !(p > l)}'; then
    worst=1
  fi
done
[ "$worst" -eq 0 ] || fail "a rail drops more than $limit_pct% at $peak_scale times"
echo "IR FLAT PASS"
