#!/bin/bash
# Top IR drop with the partitions' own currents at the top's M7 crossings

set -uo pipefail
cd "$(dirname "$0")/../.."

top_run=${1:-build/signoff/cgh_top}
partition_run=${2:-build/signoff/cgh_partition}
config=${IR_CONFIG:-signoff/cgh_top.toml}
partition_config=${IR_PARTITION_CONFIG:-signoff/cgh_partition.toml}
plan=${IR_PLAN:-${BUILD:-build}/cgh_top/plan/plan.json}
folder=${BUILD:-build}/ir_top
limit_pct=1.8
peak_scale=1.25
volts=0.7
mkdir -p "$folder"

fail() {
  echo "ir_top: $1"
  echo "IR TOP FAIL"
  exit 1
}

for file in "$top_run/layout/final.def" "$top_run/power/instances.tsv" "$partition_run/report.json" \
  "$partition_run/ir/VDD.current.csv" "$partition_run/ir/VSS.current.csv" \
  "${BUILD:-build}/cgh_partition/cgh_partition.lef" "$plan"; do
  [ -f "$file" ] || fail "no $file"
done
command -v openroad > /dev/null || fail "openroad is not on the path"

# Gather sources, power and the partitions' loads
python3 tests/ir_top/prepare.py --lef "${BUILD:-build}/cgh_partition/cgh_partition.lef" \
  --plan "$plan" --config "$config" --partition-config "$partition_config" \
  --instances "$top_run/power/instances.tsv" --partition-run "$partition_run" \
  --volts "$volts" --out "$folder" || fail "inputs could not be prepared"

# Solve each rail
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
lefs="$platform/asap7sc7p5t_28_R_1x_220121a.lef $platform/asap7sc7p5t_28_L_1x_220121a.lef"
lefs+=" $platform/asap7sc7p5t_28_SL_1x_220121a.lef $platform/asap7sc7p5t_DFFHQNV2X.lef"
lefs+=" $platform/asap7sc7p5t_DFFHQNH2V2X.lef $platform/asap7sc7p5t_DFFHQNV4X.lef $platform/asap7sc7p5t_DFHV2X.lef"
for name in fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46; do
  lefs+=" $platform/$name.lef"
done
lefs+=" ${BUILD:-build}/cgh_partition/cgh_partition.lef"
worst=0
for net in VDD VSS; do
  echo "ir_top: solving $net"
  IR_TECH_LEF=$platform/asap7_tech_1x_201209.lef IR_LEFS=$lefs IR_DEF=$top_run/layout/final.def IR_NET=$net \
    IR_VOLTS=$volts IR_POWER_TCL=$folder/power.tcl IR_SOURCES_TCL=$folder/sources.tcl IR_LOADS_TCL=$folder/loads.tcl IR_LOADS_LEF=$folder/ir_load.lef IR_OUT=$folder \
    timeout 3600 openroad -no_splash -threads 4 -exit tests/ir_top/drop.tcl > "$folder/$net.log" 2>&1
  status=$?
  if [ "$status" -ne 0 ] || grep -q '^\[ERROR' "$folder/$net.log"; then
    grep -E -m 3 '^\[WARNING PSM-00(38|39)' "$folder/$net.log"
    grep -E -m 3 '^\[ERROR|^Error' "$folder/$net.log"
    fail "the solver stopped with status $status on $net (log in $folder/$net.log)"
  fi
  percent=$(awk '/^Percentage drop/ {print $4}' "$folder/$net.log")
  millivolts=$(awk '/^Worstcase IR drop/ {printf "%.2f", $4 * 1000}' "$folder/$net.log")
  [ -n "$percent" ] && [ -n "$millivolts" ] || fail "no drop in $folder/$net.log"
  scaled=$(awk -v p="$percent" -v s="$peak_scale" 'BEGIN {printf "%.2f", p * s}')
  echo "ir_top: $net drops $millivolts mV, $percent% at the run's power (limit $limit_pct%), $scaled% at $peak_scale times"
  if awk -v p="$percent" -v l="$limit_pct" 'BEGIN {exit !(p > l)}'; then
    worst=1
  fi
done
[ "$worst" -eq 0 ] || fail "a rail drops more than $limit_pct%"
echo "IR TOP PASS"
