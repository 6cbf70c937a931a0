# Tilefish-CGH

Tilefish-CGH is a Gerchberg-Saxton hologram engine for a phase-only LCoS panel, in ASAP7 at
1.06 GHz. It refines a 128 x 128 hologram tile by alternating 2D FFTs, about 25 iterations in each of
4,320 sub-frames a second, and streams the panel phases out. The top level `cgh_top` holds eight
copies of one hardened partition `cgh_partition` and 64 SRAM macros.

![Placed top level](runs/cgh_top_place.png)

The picture shows the top level after placement (run top-place-1): the eight partitions around the
spine, with the top's logic in the spine and in the south centre channel.

## Targets and results

Figures from RTL simulation come from the bench at commit 20e65d2. Layout figures come from the
runs in runs/runs.rst, made from the RTL of commit a142f81 with the flow of commit 43e2ee6 and its predecessors.
Placement and clock-tree figures use estimated parasitics and are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 30 ps | 0.943 ns | partition routed +0.029 ns setup, +0.008 ns hold (flow extraction, RTL before 20e65d2); top placed: all paths met but the five scan outputs in the functional mode (-0.041 ns) | partition-route-8, top-place-2 |
| AXI4-Lite clock | 1.886 ns, core clock divided by two | timed in the top's placement, no miss | top-place-1 |
| scan shift clock | 10 ns | not yet run | |
| iteration | at most 8,800 cycles | 8,606 cycles | bench workload |
| iterations a sub-frame at 4,320 sub-frames a second | at least 25 | 28.5 (sub-frame overhead 227 cycles) | bench workload |
| stream and AXI4-Lite port budgets | 425, 470 and 850 ps | met at top placement (worst +20.0 ps on phase_ready, phase outputs +85.9 ps) | top-place-2 |
| partition outline | near 1.2 to 1 at 53% utilisation | 188.352 x 158.760 um (1.19), 53% | partition-place-2 |
| channels between partitions | at most 12 um | 10.368 um | top-place-1 |
| SLVT cells | at most 25% | partition 22.9% routed | partition-route-8 |
| static IR drop, each rail, 1.25 x peak power | partition 0.75%, top 2.25%, flat 3% | not yet run | |
| cells as placed | about 25,000 a partition, 12,000 at the top | partition 64,681 routed, top 16,392 placed | partition-route-8, top-place-2 |
| memory BIST on the final netlists | passes on all 64 macros | passes on the RTL (5,167 cycles) and on the partition's routed and the top's placed netlists | bench mbist, own checks |
| scan shift through every chain | 8 chains a level | passes: partition 8 x 934 flops, top 8 x 8,017 | own checks |
| no control output unknown after reset | four-state simulation | passes | own checks |
| RTL coverage | 90% of lines and branches | passed at the top | signoff coverage |
| mutants caught | 85% of 30, 70% of 20 in control | top passed; partition 24 of 30, six survivors listed in signoff/pending | signoff mutants |
| sign-off, both levels | SIGNOFF PASS | lock, design, bench and coverage pass; the rest not yet run | |

The partition is about 2.2 times the planned cell count. The FFT alone maps to about 23,900 cells,
so no value of CORDIC_ITERATIONS reaches the plan, and the parameter is set to 10, the value
nearest it. The specification carries the corrected size.

## Documents

The documents in doc/ are the specification (algorithm, arithmetic, clocks and resets, floorplan,
power grid and test), the interface specification (every port and register of both levels), the
integration notes for the chip team, and the design review of the plan.

## Tools

- `signoff`, the required sign-off tool
- OpenROAD-flow-scripts with the ASAP7 platform
- Yosys (with its built-in `read_slang`)
- Verilator 5
- Icarus Verilog
- Python 3 with numpy

## Test

```
make test
```

## Status

Closed: the specification, the reference model, the full RTL of both levels, and the bench, whose
twelve runs pass on the RTL through `signoff` at both levels with the stated throughput, with
coverage and mutants passing at the top.

Open: the partition's mutants (24 of 30), gate-level simulation, equivalence, clock-domain
crossings, the partition routed from the current RTL (the routed run predates commit 20e65d2), the
top's clock tree and routing, the scan outputs' functional-mode budget at the top, timing with extracted parasitics at every corner and mode, the power grid and IR drop,
DRC and LVS, scan shift and MBIST on the final databases, flat timing and the hand-off views. The design is not signed off.
