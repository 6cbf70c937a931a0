# Tilefish-CGH

Tilefish-CGH is a Gerchberg-Saxton hologram engine for a phase-only LCoS panel, in ASAP7 at
1.06 GHz. It refines a 128 x 128 hologram tile by alternating 2D FFTs, about 25 iterations in each of
4,320 sub-frames a second, and streams the panel phases out. The top level `cgh_top` holds eight
copies of one hardened partition `cgh_partition` and 64 SRAM macros.

![Routed top level](runs/cgh_top_routed.png)

The picture shows the routed top level of release 1.0 (top-route-15 after its ECOs): the eight
partitions as blocks around the spine, which holds the top's logic, the centre channel of the
south row, which carries only the streams' wires, clock and repeaters, and the pocket of port
registers beside the south pins.

## Release 1.0

Release 1.0 is commit 7777121, built and signed off by `make release` from a clean checkout with
an empty build folder in one run of 4 h 46 min (runs/release.rst). Both levels end in SIGNOFF
PASS, in their sign-off runs and in their `--release` runs, and every own check passes on the same
databases. Nothing is pending. Later commits change only records, documents and comments.

## Targets and results

Figures from RTL simulation come from the bench at the commit of this README. Layout figures come
from the release run (runs/release.rst, runs/runs.rst): the partition from partition-route-17
(partition-route-16 built again, with the same netlist, LEF and Liberty) with sign-off run 23 and
its release run, the top from top-route-15 after its hold, slew and setup ECOs with sign-off run
top-12 and its release run, and flat timing, flat IR and the own checks on those two databases.
Paths through the SRAM macros are estimates, since their timing views are typical only.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 30 ps | 0.943 ns | partition: setup +36.2 ps, hold +10.6 ps; top: setup +5.8 ps, hold +13.5 ps at SS, +12.0 ps at TT and +6.7 ps at FF, both modes | sign-off runs 23 and top-12 |
| AXI4-Lite clock | 1.886 ns, core clock divided by two | top: axi_clk tree delayed by a chain of buffers to the core register tree's mean arrival (799.6 ps against 755.9 ps at SS) | top-12 |
| scan shift clock | 10 ns | both levels pass setup and hold in shift | sign-off runs 23 and top-12 |
| flat timing, both levels | setup and hold met | setup +5.8 ps; hold +8.5 ps at SS and +6.7 ps at FF; 993 drivers without parasitics, none with a load | tests/flat on top-route-15 with partition-route-17 |
| iteration | at most 8,800 cycles | 8,606 cycles | bench workload |
| iterations a sub-frame at 4,320 sub-frames a second | at least 25 | 28.5 (sub-frame overhead 227 cycles) | bench workload |
| partition outline | near 1.2 to 1 at 53% utilisation | 188.352 x 159.300 um (1.18), 30,004 um2 | partition-route-17 |
| top outline | from the partition | 808.704 x 376.380 um (304,380 um2) | top-route-15 |
| channels between partitions | at most 12 um | 10.368 um | top-route-15 |
| clock pin slew at TT | at most 60 ps | partition 22.1 ps; top 24.6 ps | sign-off runs 23 and top-12 |
| port register skew | at most 47.2 ps (core_clk), 94.3 ps (axi_clk) | partition 15.1 ps; top core_clk 11.0 ps at SS, 24.3 ps at TT and 33.0 ps at FF, axi_clk 43.1 ps at SS | sign-off runs 23 and top-12 |
| SLVT cells | at most 25% | partition 1.5%; top 3.3% | partition-route-17, top-route-15 after its ECOs |
| static IR drop, each rail, 1.25 x peak power | partition 0.75% (0.6% at the run's power), top 2.25% (1.8%), flat 3% | flat VDD 1.51% and VSS 1.81% (1.21% and 1.45% at the run's power); partition VDD 0.57% and VSS 0.47% (0.456% and 0.374% at the run's power); top by sign-off VDD 0.393% and VSS 0.491% at the run's power; top with the partition's own currents at every M7 crossing VDD 1.52% and VSS 2.09% (1.22% and 1.67% at the run's power) | sign-off runs 23 and top-12, tests/ir_flat and tests/ir_top on them |
| cells | about 25,000 a partition, 12,000 at the top | partition 64,703 routed (55,833 at synthesis); top 26,034 routed after the ECOs, taps and fill aside | partition-route-17, top-route-15 |
| memory BIST on the final netlists | passes on all 64 macros, partitions in parallel | passes on both levels' final netlists (5,169 cycles, injected faults found, also with `test_mode` at 1) | tests/mbist on top-route-15 with partition-route-17 |
| scan shift through every chain | 8 chains a level | partition 8 chains of 934 flops; top 8 chains of 8,025 to 8,027 flops through all partitions; all pass | tests/scan on the same databases |
| no control output unknown after reset | four-state simulation | passes | tests/fourstate |
| RTL coverage | 90% of lines and branches | partition 99.8% and 99.3% by the top's bench alone; top 99.4% and 98.0% | sign-off runs 23 and top-12 |
| mutants caught | 85% of 30, 70% of 20 in control | partition 93.3% and 95% with both benches, 86.7% and 90.0% by the top's bench alone, which is what counts at a release; top 90% and 85% | sign-off runs 23 and top-12, release runs |
| sign-off, both levels | SIGNOFF PASS | partition and top SIGNOFF PASS, in their sign-off runs and their release runs | release 1.0: sign-off runs 23 and top-12, release runs partition-2 and top-1 |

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

## Build and sign-off

`make partition` and `make top` build the levels into build/ (about 1 h and 1 h 50 min at 8
threads). `make signoff` builds both levels from an empty build folder, signs them off with
`--record` and runs the own checks of mk/checks.mk; `make release` adds the `--release` runs of
both levels, the hand-off views and the IR maps (4 h 46 min for release 1.0). Both fail when a
sign-off run or an own check fails, and list each step in build/release.txt.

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

The partition is signed off: sign-off run 23 on partition-route-17 ends in SIGNOFF PASS (setup
+36.2 ps, hold +10.6 ps, IR 0.456% and 0.374% against 0.6%), and its release run, which counts the
top's bench alone and compares the record, ends in SIGNOFF PASS too. Its supply pins are cut at the
top's M7 crossings (`flow/scripts/pin_cut.py`), so the top's IR check feeds each partition where
the silicon does.

The top is signed off: sign-off run top-12 on top-route-15 after its ECOs ends in SIGNOFF PASS
(setup +5.8 ps, hold +6.7 ps at FF, IR 0.393% and 0.491% against 1.8%), and so does its release
run. Its grid has M8 and M9 straps every 6.0 um and 21 V6 cuts at each crossing with a partition's
pin pieces, which brought the top's own IR share with the partition's currents at every crossing
from 1.85% to 1.67% on VSS (`tests/ir_top`). Three scripted ECOs on its filled database, all part
of `make top`, closed its timing and slew: delay buffers before pins short of hold, a buffer
halfway along nets near the slew limit, and SLVT twins on paths within 20 ps of setup. Flat timing
of both levels agrees with it (setup +5.8 ps, hold +6.7 ps at FF) and passes in both modes, and
the scan, MBIST, four-state, flat IR and floorplan checks pass on the same databases.

Open: nothing is pending; there is no signoff/pending. CI (`.ci/run`) passed on a clean clone of
commit 7777121 in 1,668 s.

Known weaknesses:

- At a release the partition's mutants count by the top bench alone. With memory faults planted
  in the bench's macro models it catches 86.7% of the draw and 90.0% in control (run
  bench-release partition, 80.0% and 90.0% before). Of the mutants that only the partition's own
  bench catches, two in the whole draw and one in control show only at the partition's pins:
  a clock gate's test enable, extra BIST reads, and a lost reset of a port register
  (runs/bench_release.rst).
- Six of the top's mutants and three of the partition's survive. Each changes only outputs that
  the interface leaves undefined or branches that 16-bit data never reach (runs/top_close.rst).
- Sign-off's IR check takes each partition's current in at its pin pieces by its own rule, while the partition's own
  run draws up to 1.25 mA at the crossings over its register files. `tests/ir_top` loads each
  crossing with that current and reads more than sign-off does (runs/ir_runs.rst).
- The setup ECO's own extraction and sign-off's differ by up to 13.7 ps on the worst port path of
  top-route-13, so the ECO keeps a 20 ps margin that was set from that one comparison, not derived.
  The cause is not known. The cut resistances seem not to be it: the flow's partition database,
  read as the ECO reads a database, holds sign-off's values (17.2 ohm for V1 to V3, 11.8 for V4 and
  V5, 8.2 for V6 and V7) before and after the platform's RC script; the top's was not read.
- The top's own fast view keeps the late path's delay on every output, and the early path of
  `s_axi_awready` starts at another register and is 198.7 ps shorter, so a chip that times hold
  on the top's outputs with that view is optimistic there (runs/handoff.rst). The integration
  notes tell the chip team to time hold on them with the netlist and the SPEF.
- The fast partition view carries the early path's output delays (runs/closure.rst), so the top's
  setup figures at FF through partition outputs are a few ps optimistic. Flat timing checks them.
- The IR maps (runs/ir_*.png, from sign-off run 23, tests/ir_top and tests/ir_flat on top-route-15)
  show only instance-pin nodes of the solver's output: each macro is one node, and the
  top's map shows the partitions' areas by their crossing nodes (runs/ir_runs.rst).
