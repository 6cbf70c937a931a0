#!/bin/bash
# Clock edges at every register in every mode

set -uo pipefail
cd "$(dirname "$0")/../.."

level=${1:-}
netlist=${2:-}
folder=${BUILD:-build}/clocked/$level
sdc=${CLOCKED_SDC:-constraints/$level.sdc}
modes=${CLOCKED_MODES:-flow func shift views shift_views}
libraries=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
threads=3

fail() {
  echo "clocked: $1"
  echo "CLOCKED FAIL"
  exit 1
}

[ -n "$level" ] && [ -n "$netlist" ] || fail "usage: tests/clocked/run.sh LEVEL DATABASE_OR_NETLIST [LIBERTY...]"
[ -f "$netlist" ] || fail "no database or netlist '$netlist'"
[ -f "$sdc" ] || fail "no constraints '$sdc'"
shift 2
mkdir -p "$folder"
rm -f "$folder"/*.log

# Read an ODB database with openroad, a Verilog netlist with sta
case $netlist in
  *.odb) tool=(openroad -no_splash -exit) ;;
  *) tool=(sta -no_splash -exit) ;;
esac
command -v "${tool[0]}" > /dev/null || fail "no ${tool[0]} on PATH"

# Collect the slow corner's cells and macros
libs=()
for group in AO INVBUF OA SIMPLE SEQ; do
  for flavour in LVT RVT SLVT; do
    found=("$libraries"/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*)
    [ -f "${found[0]}" ] || fail "no $group $flavour SS Liberty in $libraries"
    libs+=("${found[0]}")
  done
done
for macro in fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46; do
  [ -f "$libraries/$macro.lib" ] || fail "no Liberty of $macro"
  libs+=("$libraries/$macro.lib")
done

# Take the partition's view at the top
# Without it the partitions have no clock pins to count.
extra=("$@")
if [ "$level" = cgh_top ] && [ ${#extra[@]} -eq 0 ]; then
  extra=("${BUILD:-build}/cgh_partition/cgh_partition_slow.lib")
fi
for lib in "${extra[@]}"; do
  [ -f "$lib" ] || fail "no Liberty '$lib'"
  libs+=("$lib")
done

# Read the constraints in each mode, a session a mode
echo "clocked: $level from $netlist with $sdc"
running=0
for mode in $modes; do
  echo "clocked: reading $mode"
  CLOCKED_LIBS="${libs[*]}" CLOCKED_NETLIST=$netlist CLOCKED_DESIGN=$level CLOCKED_SDC=$sdc CLOCKED_MODE=$mode \
    timeout 1800 "${tool[@]}" tests/clocked/clocked.tcl > "$folder/$mode.log" 2>&1 &
  running=$((running + 1))
  if [ $running -ge $threads ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# Judge each mode by its count
misses=0
for mode in $modes; do
  log=$folder/$mode.log
  grep -q '^\[ERROR\|^Error' "$log" && fail "the $mode session stopped with an error, see $log"
  line=$(grep -E "^clocked: $mode: [0-9]+ clock pins, " "$log")
  [ -n "$line" ] || fail "no count in $log"
  grep -E "^clocked: $mode: (no clock edge|disabled|[0-9]+ .* without a clock edge$)" "$log" | sed 's/^clocked: /clocked:   /'
  echo "$line"
  pins=$(echo "$line" | awk '{print $3}')
  without=$(echo "$line" | sed -E 's/.* ([0-9]+) without, .*/\1/')
  [ "$pins" -gt 0 ] || fail "no clock pin in $mode"
  if [ "$without" -ne 0 ]; then
    echo "clocked: $without of $pins clock pins have no clock edge in $mode"
    misses=$((misses + 1))
  fi
done

[ $misses -eq 0 ] || fail "clock pins without a clock edge in $misses modes"
echo "CLOCKED PASS"
