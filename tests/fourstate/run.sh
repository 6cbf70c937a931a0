#!/bin/bash
# Four-state reset simulation

set -uo pipefail
cd "$(dirname "$0")/../.."

folder=${BUILD:-build}/fourstate
mkdir -p "$folder"

fail() {
  echo "fourstate: $1"
  echo "FOURSTATE FAIL"
  exit 1
}

# Compile the whole top with Icarus, every flop starting at X
sources=(rtl/cgh_pkg.sv rtl/common/*.sv rtl/partition/*.sv rtl/top/*.sv)
models=(rtl/macros/*.sv tb/models/ICGx1_ASAP7_75t_R.sv)
bench=(tb/cgh_tb_clocks.sv tests/fourstate/fourstate_tb.sv)
echo "fourstate: compiling cgh_top with $(iverilog -V 2>&1 | head -n 1)"
start=$(date +%s.%N)
if ! iverilog -g2012 -s fourstate_tb -o "$folder/fourstate.vvp" \
  "${sources[@]}" "${models[@]}" "${bench[@]}" > "$folder/compile.log" 2>&1; then
  grep -v "sorry: constant selects\|cannot be synthesized" "$folder/compile.log" | sort | uniq | head -n 20
  fail "Icarus cannot compile the RTL (log in $folder/compile.log)"
fi
compiled=$(date +%s.%N)
printf 'fourstate: compiled in %.1f s\n' "$(echo "$compiled - $start" | bc)"

# Run and take the verdict from the last line
vvp -n "$folder/fourstate.vvp" > "$folder/run.log" 2>&1
finished=$(date +%s.%N)
grep '^fourstate:' "$folder/run.log"
verdict=$(grep -E '^FOURSTATE (PASS|FAIL)$' "$folder/run.log" | tail -n 1)
cycles=$(grep -oE '^fourstate: [0-9]+ core cycles checked' "$folder/run.log" | grep -oE '[0-9]+' | head -n 1)
seconds=$(echo "$finished - $compiled" | bc)
if [ -n "$cycles" ]; then
  printf 'fourstate: %d core cycles in %.1f s, %.0f cycles/s\n' "$cycles" "$seconds" "$(echo "$cycles / $seconds" | bc -l)"
fi
[ "$verdict" = "FOURSTATE PASS" ] || fail "no pass from the simulation (log in $folder/run.log)"
echo "FOURSTATE PASS"
