# Tilefish-CGH

Tilefish-CGH is a Gerchberg-Saxton hologram engine for a phase-only LCoS panel, in ASAP7 at
1.06 GHz. It refines a 128 x 128 hologram tile by alternating 2D FFTs, about 25 iterations in each of
4,320 sub-frames a second, and streams the panel phases out. The top level `cgh_top` holds eight
copies of one hardened partition `cgh_partition` and 64 SRAM macros.

![Placed top level](runs/cgh_top_place.png)

The picture shows the top level after placement (run top-place-1): the eight partitions around the
spine, with the top's logic in the spine and in the south centre channel.

## Targets and results

Figures from RTL simulation come from the bench at the commit of this README. Layout figures come
from the runs in runs/runs.rst, all made from the RTL as committed here (the last RTL change before
them was commit 20e65d2, and later commits changed comments only). Placement and clock-tree figures
use estimated parasitics and are estimates. Paths through the SRAM macros are estimates, since
their timing views are typical only.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 30 ps | 0.943 ns | partition: sign-off slack passes (36 of 36 items), setup +38.4 ps, hold +8.0 ps; top: flow's final report -54.4 ps setup (phase_ready path), -15.0 ps hold, no sign-off run | partition-route-10 (sign-off run 11), top-route-2 |
| AXI4-Lite clock | 1.886 ns, core clock divided by two | top: axi_clk tree delayed by 26 buffers to the core register tree's mean arrival (1.0 ps apart in the trial) | top-route-2 |
| scan shift clock | 10 ns | partition: sign-off slack passes in shift; top not signed off | partition-route-10 |
| iteration | at most 8,800 cycles | 8,606 cycles | bench workload |
| iterations a sub-frame at 4,320 sub-frames a second | at least 25 | 28.5 (sub-frame overhead 227 cycles) | bench workload |
| stream and AXI4-Lite port budgets | 425, 470 and 850 ps | top: phase_ready path misses in the flow (see slack) | top-route-2 |
| partition outline | near 1.2 to 1 at 53% utilisation | 188.352 x 158.760 um (1.19), 53.2% placed, 56.3% routed | partition-route-10 |
| channels between partitions | at most 12 um | 10.368 um | top-route-2 |
| SLVT cells | at most 25% | partition 0.2% before the slew ECO, which adds 711 SLVT cells (about 1.2%) | partition-route-10 |
| static IR drop, each rail, 1.25 x peak power | partition 0.75% (0.6% at the run's power), top 2.25%, flat 3% | partition VDD 0.643%, VSS 1.376% at the run's power (fails); top not run | sign-off run 11 |
| cells | about 25,000 a partition, 12,000 at the top | partition 68,272 standard cells routed, taps included; top 38,275 routed, taps and hold buffers included | partition-route-10, top-route-2 |
| memory BIST on the final netlists | passes on all 64 macros | passes on the RTL (5,167 cycles) and in sign-off gate-level simulation of the partition; the own netlist check was not rerun on these databases | bench mbist, gatesim |
| scan shift through every chain | 8 chains a level | not rerun on these databases (passed on partition-route-8 and top-place-2) | own checks |
| no control output unknown after reset | four-state simulation | passes | own checks |
| RTL coverage | 90% of lines and branches | partition 99.8% and 99.3%; top passed | signoff coverage |
| mutants caught | 85% of 30, 70% of 20 in control | partition 28 of 30 and 19 of 20 with its own bench (24 of 30 by the top's bench alone, which binds at a release); top passed | signoff mutants |
| sign-off, both levels | SIGNOFF PASS | partition FAIL (ir, clocks, and routing, lvs and drc on a faulty ECO database); top not run | sign-off run 11 |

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

Closed: the specification, the reference model, the full RTL of both levels, the top's bench (twelve
runs) and the partition's own bench (three runs), which pass with the stated throughput, coverage
at both levels, and mutants at both levels by the benches together.

The partition ran from synthesis to GDS and views (partition-route-10) and through a whole sign-off
run. Timing, equivalence, the RTL comparison, crossings, gate-level simulation, power and the bench
pass there. Open at the partition: static IR drop (1.38% on VSS against 0.6%, at the two-port
register files), one clock pin at 65 ps against 60 at TT, and a whole sign-off run on the corrected
slew ECO, whose first version lost the router's patches and failed routing, LVS and DRC.

The top was routed to GDS on the partition's views (top-route-2) with no overflow and no router
violation, but it has had no sign-off run, and its flow report shows the phase_ready path 54 ps
short and 172 slew violations. Flat timing, the flat IR figure, the top's IR maps and the own scan
and MBIST netlist checks on these databases have not run. signoff/pending lists every open item.
RTL freeze is not declared. The design is not signed off.
