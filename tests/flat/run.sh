#!/bin/bash
# Flat timing across the hierarchy

set -uo pipefail
cd "$(dirname "$0")/../.."

partition=${1:-${BUILD:-build}/signoff/cgh_partition}
top=${2:-${BUILD:-build}/signoff/cgh_top}
folder=${BUILD:-build}/flat
libraries=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$folder"
rm -f "$folder"/*.log "$folder"/*.setup "$folder"/*.hold "$folder"/*.limits

fail() {
  echo "flat: $1"
  echo "FLAT FAIL"
  exit 1
}

# Find each level's final netlist
for level in "$partition" "$top"; do
  [ -f "$level/layout/final.v" ] || fail "no final netlist in $level/layout"
done
command -v sta > /dev/null || fail "no sta on PATH"

# Time every corner and mode
misses=0
for corner in slow fast; do
  case $corner in
    slow) process=SS ;;
    fast) process=FF ;;
  esac

  # Collect the cell and macro views of the corner
  libs=()
  for group in AO INVBUF OA SIMPLE SEQ; do
    for flavour in LVT RVT SLVT; do
      found=("$libraries"/asap7sc7p5t_${group}_${flavour}_${process}_nldm_*.lib*)
      [ -f "${found[0]}" ] || fail "no $group $flavour $process Liberty in $libraries"
      libs+=("${found[0]}")
    done
  done
  for macro in fakeram_256x128 fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46; do
    [ -f "$libraries/$macro.lib" ] || fail "no Liberty of $macro"
    libs+=("$libraries/$macro.lib")
  done

  # Take the extracted parasitics of the corner
  partition_spef=$partition/parasitics/$process.spef
  top_spef=$top/parasitics/$process.spef
  [ -f "$partition_spef" ] || fail "no $process SPEF in $partition/parasitics"
  [ -f "$top_spef" ] || fail "no $process SPEF in $top/parasitics"

  for mode in func shift; do
    log=$folder/$mode.$corner.log
    sdc=$top/timing/$mode/$process/effective.sdc
    [ -f "$sdc" ] || fail "no constraints of $mode at $process in $top/timing"
    echo "flat: timing $mode at $corner"
    FLAT_LIBS="${libs[*]}" FLAT_PARTITION_V=$partition/layout/final.v FLAT_TOP_V=$top/layout/final.v \
      FLAT_PARTITION_SPEF=$partition_spef FLAT_TOP_SPEF=$top_spef FLAT_MODE=$mode \
      FLAT_SDC=$sdc FLAT_REPORT=$folder/$mode.$corner FLAT_CLOCK_PIN_LOW=5 FLAT_CLOCK_PIN_HIGH=30 \
      timeout 1800 sta -no_splash -exit tests/flat/flat.tcl > "$log" 2>&1
    status=$?
    [ $status -eq 0 ] || fail "sta stopped with status $status in $mode at $corner, see $log"
    grep -q '^Error' "$log" && fail "sta reported an error in $mode at $corner, see $log"
    line=$(grep '^flat: setup' "$log")
    [ -n "$line" ] || fail "no slack line in $log"
    annotation=$(grep -E '^flat: [0-9]+ unannotated drivers, [0-9]+ of them with loads$' "$log")
    [ -n "$annotation" ] || fail "no annotation count in $log"
    unannotated=$(echo "$annotation" | awk '{print $2}')
    loaded=$(echo "$annotation" | awk '{print $5}')
    echo "$line, $unannotated unannotated drivers, $loaded with loads ($mode, $corner)"
    if [ "$loaded" -ne 0 ]; then
      grep '^flat: unannotated driver' "$log" | head -5
      echo "flat: $loaded drivers without parasitics reach a load in $mode at $corner"
      misses=$((misses + 1))
    fi
    limits=$(grep -E '^flat: [0-9]+ slew and [0-9]+ load limit violations$' "$log")
    [ -n "$limits" ] || fail "no limit count in $log"
    slews=$(echo "$limits" | awk '{print $2}')
    caps=$(echo "$limits" | awk '{print $5}')
    echo "flat: $slews slew and $caps load limit violations ($mode, $corner)"
    if [ "$slews" -ne 0 ] || [ "$caps" -ne 0 ]; then
      grep 'VIOLATED' "$folder/$mode.$corner.limits" | head -5
      misses=$((misses + 1))
    fi
    clocked=$(grep -E '^flat: [0-9]+ of [0-9]+ clock pins without a clock edge$' "$log")
    [ -n "$clocked" ] || fail "no clock edge count in $log"
    unclocked=$(echo "$clocked" | awk '{print $2}')
    echo "$clocked ($mode, $corner)"
    if [ "$unclocked" -ne 0 ]; then
      grep '^flat: no clock edge at ' "$log"
      misses=$((misses + 1))
    fi
    edges=$(grep -E '^flat: [0-9]+ partition clock pin edges outside ' "$log")
    [ -n "$edges" ] || fail "no clock pin count in $log"
    grep -E '^flat: (clock pin|insertion) ' "$log" | sed 's/^flat: /flat:   /'
    outside=$(echo "$edges" | awk '{print $2}')
    if [ "$outside" -ne 0 ]; then
      echo "flat: $outside partition clock pin edges outside the views' range ($mode, $corner)"
      misses=$((misses + 1))
    fi
    setup=$(echo "$line" | sed -E 's/^flat: setup (-?[0-9.]+) ps.*/\1/')
    hold=$(echo "$line" | sed -E 's/.* hold (-?[0-9.]+) ps.*/\1/')
    if [[ ! $setup =~ ^-?[0-9.]+$ || ! $hold =~ ^-?[0-9.]+$ ]]; then
      fail "unparsed slack line: $line"
    fi
    if awk -v s="$setup" 'BEGIN { exit !(s < 0) }'; then
      echo "flat: setup missed by $setup ps in $mode at $corner"
      misses=$((misses + 1))
    fi
    if awk -v h="$hold" 'BEGIN { exit !(h < 0) }'; then
      echo "flat: hold missed by $hold ps in $mode at $corner"
      misses=$((misses + 1))
    fi
  done
done

[ $misses -eq 0 ] || fail "$misses misses"
echo "FLAT PASS"
