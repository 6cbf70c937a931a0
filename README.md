# Tilefish-CGH

Tilefish-CGH is a Gerchberg-Saxton hologram engine for a phase-only LCoS panel, in ASAP7 at
1.06 GHz. It refines a 128 x 128 hologram tile by alternating 2D FFTs, about 25 iterations in each of
4,320 sub-frames a second, and streams the panel phases out. The top level `cgh_top` holds eight
copies of one hardened partition `cgh_partition` and 64 SRAM macros.

![Routed top level](runs/cgh_top_routed.png)

The picture shows the routed top level (run top-route-9): the eight partitions as blocks around the
spine, which holds the top's logic, the centre channel of the south row, which carries only the
streams' wires and repeaters, and the pocket of port registers beside the south pins.

## Targets and results

Figures from RTL simulation come from the bench at the commit of this README. Layout figures come
from the runs in runs/runs.rst, all made on this commit's flow: the partition from
partition-route-15 and its whole sign-off run 18, the top from top-route-9 and its whole sign-off
run top-3 (runs/top_channel.rst). Paths through the SRAM macros are estimates, since their timing
views are typical only.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 30 ps | 0.943 ns | partition: setup +36.2 ps, hold +10.6 ps (signed off); top: setup -53.1 ps at 33 endpoints (register file to the sequencer's drop logic), hold -18.4 ps at FF at 9 endpoints from `phase_ready` | sign-off runs 18 and top-3 |
| AXI4-Lite clock | 1.886 ns, core clock divided by two | top: axi_clk tree delayed by a chain of buffers to the core register tree's mean arrival | top-route-9 |
| scan shift clock | 10 ns | partition passes in shift; top shift setup passes, shift hold as in the functional mode | sign-off runs 18 and top-3 |
| flat timing, both levels | setup and hold met | setup -53.1 ps (register file to the sequencer), hold -30.4 ps at FF on `phase_ready`; the partitions' exchange outputs now pass | tests/flat on top-route-9 with partition-route-15 |
| iteration | at most 8,800 cycles | 8,606 cycles | bench workload |
| iterations a sub-frame at 4,320 sub-frames a second | at least 25 | 28.5 (sub-frame overhead 227 cycles) | bench workload |
| partition outline | near 1.2 to 1 at 53% utilisation | 188.352 x 159.300 um (1.18), 30,004 um2 | partition-route-15 |
| top outline | from the partition | 808.704 x 376.380 um (304,382 um2) | top-route-9 |
| channels between partitions | at most 12 um | 10.368 um | top-route-9 |
| clock pin slew at TT | at most 60 ps | partition 22.1 ps; top 90.3 ps at 81 of 4,433 pins (register file) | sign-off runs 18 and top-3 |
| port register skew | at most 47.2 ps | partition 15.1 ps; top passes at SS, 48.7 ps at TT and 53.9 ps at FF at the phase port registers | sign-off runs 18 and top-3 |
| SLVT cells | at most 25% | partition 1.5%; top 3.4% | partition-route-15, top-route-9 |
| static IR drop, each rail, 1.25 x peak power | partition 0.75% (0.6% at the run's power), top 2.25% (1.8%), flat 3% | partition VDD 0.456% and VSS 0.374% at the run's power; top VDD 2.07% and VSS passing by sign-off, whose model feeds each partition on one column (a tool limitation), 0.47% and 0.50% by tests/ir_top; flat run not made: the levels' sum is 0.93% and 0.87% with tests/ir_top's figure, and 3.16% (VDD, over) and 2.57% at 1.25 times with sign-off's (scripts/ir_map.py) | sign-off runs 18 and top-3 |
| cells | about 25,000 a partition, 12,000 at the top | partition 64,703 routed (55,833 at synthesis); top 25,988 routed, taps and fill aside | partition-route-15, top-route-9 |
| memory BIST on the final netlists | passes on all 64 macros, partitions in parallel | passes on both levels' final netlists (5,167 cycles, and injected faults found) | tests/mbist on top-route-9 with partition-route-15 |
| scan shift through every chain | 8 chains a level | partition 8 chains of 934 flops; top 8 chains of 8,025 or 8,026 flops through all partitions; all pass | tests/scan on the same databases |
| no control output unknown after reset | four-state simulation | passes | own checks |
| RTL coverage | 90% of lines and branches | both levels pass | sign-off runs 18 and top-3 |
| mutants caught | 85% of 30, 70% of 20 in control | both levels pass | sign-off runs 18 and top-3 |
| sign-off, both levels | SIGNOFF PASS | partition SIGNOFF PASS; top not signed off (see Status) | sign-off runs 18 and top-3 |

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

The partition is signed off: sign-off run 18 on partition-route-15 ends in SIGNOFF PASS (setup
+36.2 ps, hold +10.6 ps, IR 0.456% and 0.374% against 0.6%). Since run 15 the partition has M6
straps every 2.16 um, holds its outputs 40 ps past the mean clock arrival, is synthesised without
memories (which fixed the RTL comparison), repairs slews to 20% inside the limit, and hangs each
macro's clock pin on a leaf of its own clock tree.

The top is routed with no router violation (top-route-9) and had a whole sign-off run (top-3).
Global routing had failed twice (top-route-5 and -6) with the stream channel full of logic; soft
placement blockages, a scan order that visits the pin pocket once a chain and crosses between the
clocks once, and a post-tree step that moves the pocket's late leaves up the tree fixed the
routing. The top's equivalence, RTL comparison, gate-level simulation, DRC, LVS, bench,
coverage and mutants pass. Open, each in signoff/pending with its figure: setup -53.1 ps into the
sequencer, hold -18.4 ps on `phase_ready`, the phase port registers' skew at TT and FF, clock pin
slew at the register file, four slew pins on the spine's scan hop to slot 4, and the IR check's
model (a tool row). RTL freeze is not declared: the top's setup miss in the sequencer's drop logic
may call for an RTL change.
