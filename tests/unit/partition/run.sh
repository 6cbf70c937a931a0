#!/bin/bash
# Build and run the partition unit testbench
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/partition}
threads=${THREADS:-2}
mkdir -p "$build"

# Generate the case from the reference model
echo "making case"
python3 "$root/tests/unit/partition/make_case.py" --iterations "${ITERATIONS:-2}" --target "${TARGET:-rings}" --out "$build/case"

# Build the bench
echo "building"
sources=(
  "$root/rtl/cgh_pkg.sv"
  "$root/rtl/common/cgh_clock_gate.sv"
  "$root/rtl/common/cgh_pipe.sv"
  "$root/rtl/common/cgh_pipe_rst.sv"
  "${ICG_MODEL:-$root/tb/models/ICGx1_ASAP7_75t_R.sv}"
  "$root/rtl/macros/fakeram_256x128.sv"
  "$root/rtl/macros/fakeram_256x64.sv"
  "$root/rtl/macros/fakeregfile_64x64.sv"
  "$root/rtl/macros/fakeregfile_32x46.sv"
)
sources+=("$root"/rtl/partition/*.sv)
sources+=(${EXTRA_SOURCES:-})
verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --assert \
  --top-module partition_tb -Mdir "$build/obj" -o partition_tb \
  "${sources[@]}" "$root/tests/unit/partition/partition_tb.sv" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  exit 1
}

# Run
echo "running"
"$build/obj/partition_tb" +case="$build/case" | tee "$build/run.log"
grep -q "PARTITION TEST PASS" "$build/run.log"
