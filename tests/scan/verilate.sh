#!/bin/bash
# Netlist bench build with Verilator

set -euo pipefail

# Arguments: folder, top module, threads, then those of Verilator
folder=$1
top=$2
threads=$3
shift 3

# The partition is a hierarchical block, built once for all its copies.
# Unoptimised C++ builds about three times faster, and the runs stay short.
optimisation=(OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0)

# Write the makefiles
rm -rf "$folder"
verilator --cc --exe --main --timing --hierarchical --top-module "$top" --Mdir "$folder" -o "$top" "$@"

# Verilate the partition alone first
# The generated makefile names two targets in one rule, so a parallel make
# verilates the block twice at once and the two runs clash.
make -C "$folder" -f "V${top}_hier.mk" Vcgh_partition/Vcgh_partition.mk

# Build the rest in parallel
make -C "$folder" -j "$threads" -f "V${top}_hier.mk" hier_build "${optimisation[@]}"
