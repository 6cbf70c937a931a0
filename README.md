# Tilefish-CGH

Tilefish-CGH is a Gerchberg-Saxton hologram engine for a phase-only LCoS panel, in ASAP7 at
1.06 GHz. It refines a 128 x 128 hologram tile by alternating 2D FFTs, about 25 iterations in each of
4,320 sub-frames a second, and streams the panel phases out. The top level `cgh_top` holds eight
copies of one hardened partition `cgh_partition` and 64 SRAM macros.

![Routed top level](runs/cgh_top_routed.png)

The picture shows the routed top level (run top-route-11): the eight partitions as blocks around the
spine, which holds the top's logic, the centre channel of the south row, which carries only the
streams' wires, clock and repeaters, and the pocket of port registers beside the south pins.

## Targets and results

Figures from RTL simulation come from the bench at the commit of this README. Layout figures come
from the runs in runs/runs.rst, all made on this commit's RTL and flow: the partition from
partition-route-15 and its whole sign-off run 19, the top from top-route-11 with its hold and slew
ECO. The top's timing, slew, clock, LVS and equivalence figures come from sign-off run top-5, which
ran those checks on the ECO's database; the rest come from the whole run top-4 on the database
before the ECO (runs/top_close.rst). Paths through the SRAM macros are estimates, since their timing
views are typical only.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 30 ps | 0.943 ns | partition: setup +36.2 ps, hold +10.6 ps (signed off); top: setup +3.0 ps, hold +23.8 ps at SS, +12.3 ps at TT and +5.7 ps at FF, both modes (before the ECO: hold -12.4 ps at FF at 13 endpoints) | sign-off runs 19, top-5 and top-4 |
| AXI4-Lite clock | 1.886 ns, core clock divided by two | top: axi_clk tree delayed by a chain of buffers to the core register tree's mean arrival (810.6 ps against 779.2 ps at SS) | top-4 |
| scan shift clock | 10 ns | partition passes in shift; top shift setup passes, shift hold as in the functional mode | sign-off runs 19 and top-4 |
| flat timing, both levels | setup and hold met | setup +3.0 ps; hold +8.8 ps at SS, -3.3 ps in func at FF at one endpoint inside slot 0 (`u_part0/slot_q[0]`), +3.0 ps in shift at FF | tests/flat on top-route-11 after the ECO, with partition-route-15 |
| iteration | at most 8,800 cycles | 8,606 cycles | bench workload |
| iterations a sub-frame at 4,320 sub-frames a second | at least 25 | 28.5 (sub-frame overhead 227 cycles) | bench workload |
| partition outline | near 1.2 to 1 at 53% utilisation | 188.352 x 159.300 um (1.18), 30,004 um2 | partition-route-15 |
| top outline | from the partition | 808.704 x 376.380 um (304,380 um2) | top-route-11 |
| channels between partitions | at most 12 um | 10.368 um | top-route-11 |
| clock pin slew at TT | at most 60 ps | partition 22.1 ps; top 24.4 ps | sign-off runs 19 and top-5 |
| port register skew | at most 47.2 ps | partition 15.1 ps; top 31.1 ps at SS, 22.7 ps at TT, 17.6 ps at FF | sign-off runs 19 and top-5 |
| SLVT cells | at most 25% | partition 1.5%; top 2.6% | partition-route-15, top-route-11 after the ECO |
| static IR drop, each rail, 1.25 x peak power | partition 0.75% (0.6% at the run's power), top 2.25% (1.8%), flat 3% | partition VDD 0.456% and VSS 0.374% at the run's power; top VDD 2.07% and VSS 1.69% by sign-off, whose model feeds each partition on one column (a tool limitation), 0.42% and 0.50% at the run's power by tests/ir_top; flat run not made: the levels' sum at 1.25 times is 3.16% (VDD, over) and 2.57% with sign-off's figures (scripts/ir_map.py) | sign-off runs 19 and top-4 |
| cells | about 25,000 a partition, 12,000 at the top | partition 64,703 routed (55,833 at synthesis); top 26,250 routed after the ECO (16,410 at synthesis), taps and fill aside | partition-route-15, top-route-11 |
| memory BIST on the final netlists | passes on all 64 macros, partitions in parallel | passes on both levels' final netlists (5,167 cycles, and injected faults found) | tests/mbist on top-route-11 before the ECO, with partition-route-15 |
| scan shift through every chain | 8 chains a level | partition 8 chains of 934 flops; top 8 chains of 8,026 or 8,027 flops through all partitions; all pass | tests/scan on the same databases |
| no control output unknown after reset | four-state simulation | passes | own checks |
| RTL coverage | 90% of lines and branches | partition 99.8% and 99.3%; top 99.4% and 97.8% | sign-off runs 19 and top-4 |
| mutants caught | 85% of 30, 70% of 20 in control | partition 93.3% and 95%; top 90% and 85% | sign-off runs 19 and top-4 |
| sign-off, both levels | SIGNOFF PASS | partition SIGNOFF PASS; top not signed off (see Status) | sign-off runs 19 and top-4 |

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

The RTL is frozen at commit 8161072: the bench, coverage and mutants pass at both levels, and no run
calls for an RTL change. The last two RTL changes, from sign-off run top-3 and the tree of
top-route-10, register the BIST request and the run bit of `CTRL` in `core_clk` before the
sequencer's start logic. From here an RTL change needs a reason from a report, a review finding or
a failing test. The outline is recorded above and in the specification: the partition 188.352 x
159.300 um (30,004 um2) and the top 808.704 x 376.380 um (304,380 um2).

Closed: the specification, the reference model, the RTL of both levels, the top's bench and the
partition's own bench, which pass with the stated throughput, coverage and mutants at both levels.

The partition is signed off: sign-off run 19 on partition-route-15, with this commit's benches,
ends in SIGNOFF PASS (setup +36.2 ps, hold +10.6 ps, IR 0.456% and 0.374% against 0.6%).

The top is routed with no router violation (top-route-11), and a scripted hold and slew ECO on its
filled database (flow/scripts/eco_fix.tcl, part of `make top`) added 75 delay buffers and split 7
long nets. Before the ECO, the whole sign-off run top-4 passed setup, port skew, clock slew, DRC,
LVS, equivalence, the RTL comparison, gate-level simulation, bench, coverage and mutants, and left
hold (-12.4 ps at FF) and nine slew pins open. On the ECO's database, sign-off run top-5 passed
slack, electrical, clocks, routing, LVS and equivalence; it ran only those checks, so the top is
not signed off until a whole run on that database. Open, each in signoff/pending: the IR check's
model of the partitions' current (a tool row), the flat IR run, one flat hold miss of 3.3 ps at FF
inside slot 0, and the stale figures of runs/signoff.csv.

Known weaknesses:

- At a release the partition's mutants count by the top bench alone, which catches 80% of the
  draw against 85%. The partition's own bench catches 93.3%, but sign-off counts it as an extra
  bench.
- Six of the top's mutants and three of the partition's survive. Each changes only outputs that
  the interface leaves undefined or branches that 16-bit data never reach (runs/top_close.rst).
- Sign-off's IR model puts each partition's current on one column of the top's grid, so the top's
  own figure (2.07%) and the flat sum built on it (3.16% at 1.25 times) overstate the drop that
  tests/ir_top finds with the partitions fed at the M7 crossings.
