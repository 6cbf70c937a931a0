# Tilefish-CGH

Tilefish-CGH is a Gerchberg-Saxton hologram engine for a phase-only LCoS panel, in ASAP7 at
1.06 GHz. It refines a 128 x 128 hologram tile by alternating 2D FFTs, about 25 iterations in each of
4,320 sub-frames a second, and streams the panel phases out. The top level `cgh_top` holds eight
copies of one hardened partition `cgh_partition` and 64 SRAM macros.

![Routed top level](runs/cgh_top_routed.png)

The picture shows the routed top level (run top-route-12 after its ECOs): the eight partitions as blocks around the
spine, which holds the top's logic, the centre channel of the south row, which carries only the
streams' wires, clock and repeaters, and the pocket of port registers beside the south pins.

## Targets and results

Figures from RTL simulation come from the bench at the commit of this README. Layout figures come
from the runs in runs/runs.rst, all made on this commit's RTL and flow: the partition from
partition-route-15 and its whole sign-off run 20, the top from top-route-12 after its hold, slew and
setup ECOs and its whole sign-off run top-9 (runs/top_close.rst). Paths through the SRAM macros are
estimates, since their timing views are typical only.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 30 ps | 0.943 ns | partition: setup +36.2 ps, hold +10.6 ps (signed off); top: setup +6.0 ps, hold +22.7 ps at SS, +17.0 ps at TT and +5.9 ps at FF, both modes | sign-off runs 20 and top-9 |
| AXI4-Lite clock | 1.886 ns, core clock divided by two | top: axi_clk tree delayed by a chain of buffers to the core register tree's mean arrival (798.6 ps against 760.9 ps at SS) | top-9 |
| scan shift clock | 10 ns | both levels pass setup and hold in shift | sign-off runs 20 and top-9 |
| flat timing, both levels | setup and hold met | setup +6.0 ps; hold +8.5 ps at SS; at FF two misses, -2.1 ps in func at `phase_ready` to `u_phase_out/u_port/phase_data[34]` and -0.7 ps at `u_part4/xchg_out_data[0]` to `u_xchg/g_source[4].u_data/stage[32]` | tests/flat on top-route-12 after its ECOs, with partition-route-15 |
| iteration | at most 8,800 cycles | 8,606 cycles | bench workload |
| iterations a sub-frame at 4,320 sub-frames a second | at least 25 | 28.5 (sub-frame overhead 227 cycles) | bench workload |
| partition outline | near 1.2 to 1 at 53% utilisation | 188.352 x 159.300 um (1.18), 30,004 um2 | partition-route-15 |
| top outline | from the partition | 808.704 x 376.380 um (304,380 um2) | top-route-12 |
| channels between partitions | at most 12 um | 10.368 um | top-route-12 |
| clock pin slew at TT | at most 60 ps | partition 22.1 ps; top 25.2 ps | sign-off runs 20 and top-9 |
| port register skew | at most 47.2 ps (core_clk), 94.3 ps (axi_clk) | partition 15.1 ps; top core_clk 15.0 ps at SS, 15.4 ps at TT and 22.5 ps at FF, axi_clk 50.9 ps at SS | sign-off runs 20 and top-9 |
| SLVT cells | at most 25% | partition 1.5%; top 3.1% | partition-route-15, top-route-12 after its ECOs |
| static IR drop, each rail, 1.25 x peak power | partition 0.75% (0.6% at the run's power), top 2.25% (1.8%), flat 3% | flat VDD 1.65% and VSS 1.86%; partition VDD 0.57% and VSS 0.47% (0.456% and 0.374% at the run's power); top, with the partition's own currents at every M7 crossing, VDD 1.80% and VSS 2.31% (1.44% and 1.85% at the run's power, VSS over 1.8%); sign-off's own top figure, which feeds each partition on one column (a tool limitation), VDD 2.07% and VSS 1.68% at the run's power | sign-off runs 20 and top-9, tests/ir_flat and tests/ir_top on them (runs/ir_runs.rst) |
| cells | about 25,000 a partition, 12,000 at the top | partition 64,703 routed (55,833 at synthesis); top 25,513 routed after the ECOs (16,412 at synthesis), taps and fill aside | partition-route-15, top-route-12 |
| memory BIST on the final netlists | passes on all 64 macros, partitions in parallel | passes on both levels' final netlists (5,169 cycles, injected faults found, also with `test_mode` at 1) | tests/mbist on top-route-12 after its ECOs, with partition-route-15 |
| scan shift through every chain | 8 chains a level | partition 8 chains of 934 flops; top 8 chains of 8,025 to 8,027 flops through all partitions; all pass | tests/scan on the same databases |
| no control output unknown after reset | four-state simulation | passes | own checks |
| RTL coverage | 90% of lines and branches | partition 99.8% and 99.3%; top 99.4% and 97.9% | sign-off runs 20 and top-9 |
| mutants caught | 85% of 30, 70% of 20 in control | partition 93.3% and 95%; top 90% and 85%; partition by the top bench alone, which is what counts at a release, 86.7% and 90.0% | sign-off runs 20 and top-9; bench-release partition |
| sign-off, both levels | SIGNOFF PASS | partition SIGNOFF PASS; top not signed off: every check passes but IR (tool row), and the record check failed only on a stale pending row that this commit removes | sign-off runs 20 and top-9 |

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

## Hand-off

`make handoff` writes the GDS, LEF, Liberty, netlists, SPEF and SDC of both levels into
build/handoff from the databases that sign-off judged, with a MANIFEST in each level's folder
(runs/handoff.rst). The integration notes say what the chip team must provide and may assume.

## Status

The RTL was frozen at commit 8161072 with the outline recorded above and in the specification: the
partition 188.352 x 159.300 um (30,004 um2) and the top 808.704 x 376.380 um (304,380 um2). One
RTL change followed, for a failing test: the bench's ``mbist`` run, extended to run the BIST with
``test_mode`` held at 1, found that the March controller started an unrequested second run after
each run, which cleared the fail flags (commit 08f5a81, runs/bench_mbist_test_mode.rst). From here
an RTL change needs a reason from a report, a review finding or a failing test.

Closed: the specification, the reference model, the RTL of both levels, the top's bench and the
partition's own bench, which pass with the stated throughput, coverage and mutants at both levels.

The partition is signed off: sign-off run 20 on partition-route-15, with this commit's benches and
RTL, ends in SIGNOFF PASS (setup +36.2 ps, hold +10.6 ps, IR 0.456% and 0.374% against 0.6%).

The top was built again from synthesis on the fixed RTL (top-route-12), and three scripted ECOs on
its filled database, all part of `make top`, closed its timing and slew: delay buffers before pins
short of hold (15 ps at registers fed from ports or partition outputs, 35 ps at the partitions'
pins fed from ports), a buffer halfway along nets near the slew limit, output ports included, and
SLVT twins on paths short of 5 ps of setup. The whole sign-off run top-9 on that database passes
every check but IR, which stays open on its tool row, so the top is not signed off. The flat IR run
of both rails passes (1.65% and 1.86% at 1.25 times peak against 3%). Open, each in
signoff/pending: the IR check's model of the partitions' current (a tool row), the top's own IR
share on VSS (1.85% against 1.8% at the run's power, over the partition's 32x46 register file),
and two flat hold misses of 2.1 and 0.7 ps at FF that sign-off's top view times with 9 ps to spare.

Known weaknesses:

- At a release the partition's mutants count by the top bench alone. With memory faults planted
  in the bench's macro models it catches 86.7% of the draw and 90.0% in control (run
  bench-release partition, 80.0% and 90.0% before). Of the mutants that only the partition's own
  bench catches, two in the whole draw and one in control show only at the partition's pins:
  a clock gate's test enable, extra BIST reads, and a lost reset of a port register
  (runs/bench_release.rst).
- Six of the top's mutants and three of the partition's survive. Each changes only outputs that
  the interface leaves undefined or branches that 16-bit data never reach (runs/top_close.rst).
- Sign-off's IR model puts each partition's current on one column of the top's grid, so its top
  figure (2.07% on VDD) is not the drop that the top sees. tests/ir_top stands in, with every
  M7 crossing loaded by the partition's own run. An earlier form of that check joined all of a
  partition's crossings in one solver node and read 0.45% and 0.53%, which understated the top's
  drop by more than three times (runs/ir_runs.rst).
- The ECO's own timing view and sign-off's differ by up to 17 ps on paths from the ports and the
  partitions' outputs, so its margins are set from flat timing runs rather than derived.
