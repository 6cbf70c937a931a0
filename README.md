# Tilefish-CGH

Tilefish-CGH is a Gerchberg-Saxton hologram engine for a phase-only LCoS panel, in ASAP7 at
1.06 GHz. It refines a 128 x 128 hologram tile by alternating 2D FFTs, about 25 iterations in each of
4,320 sub-frames a second, and streams the panel phases out. The top level `cgh_top` holds eight
copies of one hardened partition `cgh_partition` and 64 SRAM macros.

![Routed top level](runs/cgh_top_routed.png)

The picture shows the routed top level (run top-route-3): the eight partitions as blocks around the
spine, which holds the top's logic, and the stream pins and their logic in the south centre channel.

## Targets and results

Figures from RTL simulation come from the bench at the commit of this README. Layout figures come
from the runs in runs/runs.rst: the partition from partition-route-12 and its sign-off runs 14 and
15, the top from top-route-4 (before its slew ECO) with the checks of sign-off run top-2 that were
run, from top-route-3 with its whole sign-off run top-1 where top-2 did not run, and from the grid
and RTL trials in runs/top_grid.rst. Paths through
the SRAM macros are estimates, since their timing views are typical only.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 30 ps | 0.943 ns | partition: setup +26.5 ps, hold +11.3 ps (signed off); top: setup -27.8 ps at 15 `target_data` endpoints, hold -17.5 ps at FF at 34 exchange inputs from the partitions | partition-route-12, top-route-4 |
| AXI4-Lite clock | 1.886 ns, core clock divided by two | top: axi_clk tree delayed by 24 buffers to the core register tree's mean arrival, 9.8 ps past it | top-route-4 |
| scan shift clock | 10 ns | partition passes in shift; top shift setup passes, shift hold as in the functional mode | sign-off runs 15 and top-2 |
| flat timing, both levels | setup and hold met | setup -13.5 ps (top sequencer), hold -19.9 ps at SS and -25.2 ps at FF on the partitions' exchange outputs to the spine | tests/flat on top-route-4 with partition-route-12 |
| iteration | at most 8,800 cycles | 8,606 cycles | bench workload |
| iterations a sub-frame at 4,320 sub-frames a second | at least 25 | 28.5 (sub-frame overhead 227 cycles) | bench workload |
| partition outline | near 1.2 to 1 at 53% utilisation | 188.352 x 158.760 um (1.19), 53.2% placed, 56% routed | partition-route-12 |
| top outline | from the partition | 808.704 x 375.3 um (303,507 um2) | top-route-4 |
| channels between partitions | at most 12 um | 10.368 um | top-route-4 |
| clock pin slew at TT | at most 60 ps | partition 17.1 ps; top 69.6 ps at 2 of 4,430 pins | sign-off runs 15 and top-2 |
| port register skew | at most 47.2 ps | partition passes; top 62.7 ps at 24 of 210 exchange registers | sign-off runs 15 and top-2 |
| SLVT cells | at most 25% | partition 1.5%, top 0.9% | partition-route-12, top-route-4 |
| static IR drop, each rail, 1.25 x peak power | partition 0.75% (0.6% at the run's power), top 2.25% (1.8%), flat 3% | partition VDD 0.589% and VSS 0.493% at the run's power (0.74% and 0.62% at 1.25 times); top, with the partitions' current and this commit's grid rebuilt on top-route-4, 2.78% and 2.14% by sign-off, whose model feeds each partition on one column (a tool limitation), and 0.49% on both rails by tests/ir_top; flat not made | sign-off run 15, runs/top_grid.rst |
| cells | about 25,000 a partition, 12,000 at the top | partition 64,282 standard cells routed; top 26,598, taps and fill aside | partition-route-12, top-route-4 |
| memory BIST on the final netlists | passes on all 64 macros, partitions in parallel | passes on both levels' final netlists (5,167 cycles, and injected faults found); sign-off gate-level simulation of the partition passes | tests/mbist on top-route-4 with partition-route-12 |
| scan shift through every chain | 8 chains a level | partition 8 chains of 934 flops; top 8 chains of 8,025 or 8,026 flops through all partitions; all pass | tests/scan on the same databases |
| no control output unknown after reset | four-state simulation | passes | own checks |
| RTL coverage | 90% of lines and branches | partition 99.8% and 99.3%; top passes | sign-off runs 15 and top-1 |
| mutants caught | 85% of 30, 70% of 20 in control | both levels pass | sign-off runs 15 and top-1 |
| sign-off, both levels | SIGNOFF PASS | partition SIGNOFF PASS on partition-route-12, before the assertion guard; top FAIL in run top-1 (see Status) | sign-off runs 15 and top-1 |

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

Closed: the specification, the reference model, the full RTL of both levels, the top's bench and the
partition's own bench, which pass with the stated throughput, coverage at both levels, and mutants
at both levels.

The partition was signed off by sign-off runs 14 and 15 on partition-route-12 (SIGNOFF PASS). Since
then its RTL has changed only in a guard that holds its assertions until a reset has acted, which
synthesis removes. Partition-route-13 was built from that RTL (flow setup +35.9 ps) and has had no
sign-off run yet, so at this commit the partition is not signed off.

The top is not signed off. This commit changes the top in ways that no routed top has been through:
the spine's scan register is in the RTL, synthesis infers no memories (which fixes the RTL
comparison on a stitched test database), the target registers are fixed beside their pins, the
reset synchronisers' stages are kept together, and M8 and M9 carry 2 um straps of both rails every
6.4 um. With the partitions' current counted, the old grid dropped 11% and 19%; the new one, rebuilt
on top-route-4, drops 2.78% and 2.14% by sign-off and 0.49% on both rails with the partitions fed at
their crossings (see runs/top_grid.rst and the tool row in signoff/pending). The last top build
(top-route-5, with a 45 ps hold margin that is now withdrawn) failed global routing with
congestion. The port skew of the exchange registers at the spine's ends is open, and two clock
tree trials did not improve it. signoff/pending lists every open item with its figure. RTL freeze
is not declared, since no routed top has been checked with this RTL.
