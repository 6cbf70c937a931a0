# Tilefish-CGH

Tilefish-CGH is a Gerchberg-Saxton hologram engine for a phase-only LCoS panel, in ASAP7 at
1.06 GHz. It refines a 128 x 128 hologram tile by alternating 2D FFTs, about 25 iterations in each of
4,320 sub-frames a second, and streams the panel phases out. The top level `cgh_top` holds eight
copies of one hardened partition `cgh_partition` and 64 SRAM macros.

![Routed top level](runs/cgh_top_routed.png)

The routed top level of the working build (top-route-22 after its ECOs): the eight partitions
around the spine, which holds the top's logic, the centre channel of the south row with the
streams' wires, and the pocket of port registers beside the south pins.

## Release

The current release is 1.1, commit f9203da, made by `make release` from a clean checkout with the
specification's locked limits within reach (5 h 35 min, record commit 2f65a87). The release
history and what changed in each release are in runs/release.rst. Release 1.1 gives a flat tile
for dim or sparse targets, since its first iteration rounds their passes to zero, and it fails the
view, flat-timing and port-reach checks of main.

## Working build

Main's working build is partition-route-20 (runs/build_20.rst) and top-route-22
(runs/build_22.rst). The partition was built from an empty build folder with the flow of commit
f595c0e, whose partition inputs are those of main, and signed off again at commit 88302db (sign-off
run 29). The top was built on it from synthesis at commit 88302db and signed off at commit
88302db (top-22). The figures below come from those runs unless a row says otherwise. Both levels
end in SIGNOFF PASS, and flat timing, flat IR, the top's IR with the partitions' currents, the port
reach, the clock edge, scan, BIST and four-state checks pass. `make handoff` wrote every view of
both levels from these databases and its view check passes; the integration notes describe this
hand-off. No `make release` has run on main.

## Closed and open

Closed: the specification, the reference model, the RTL of both levels (frozen at commit 8161072,
with four changes since, each for a failing test: runs/bench_mbist_test_mode.rst, runs/ports.rst
and the two block-exponent changes of runs/bench_quality.rst), the top's bench and the partition's
own bench with the stated throughput, coverage and mutants, release 1.1, and the working build
above. signoff/pending is empty.

Known weaknesses, each with its record:

- The top's margins are thin: setup +8.0 ps at SS and hold +6.3 ps at FF.
  Sign-off derates both clock arrivals of a port path and credits no reconvergence pessimism,
  which takes about 93 ps of each input budget (runs/hold_padding.rst).
- The ECO stage's detailed route has stopped on pins without an access point (DRT-1231) that it
  had not moved. It takes off the net of the pin that the router names and routes again, four
  times at most, and first takes off the nets of the three pins listed in `ECO_REROUTE_PINS`
  (runs/build_21.rst, runs/build_22.rst).
- The tree stage's hold repair keeps stale slews at the partitions' clock pins after their buffers
  go in, and the repair at global route does the work (runs/release.rst).
- The south pocket's gcells run at their capacity. Top-route-22's global routing ended with no
  overflow after 4 congestion iterations, and earlier builds of the same floorplan needed up to 100
  (runs/build_22.rst, runs/release.rst).
- At a release the partition's mutants count by the top bench alone: 86.7% of the draw and 90.0%
  in control at release 1.1. Of the mutants that only the partition's own bench catches, some show
  only at the partition's pins (runs/bench_release.rst).
- Sign-off's IR check takes each partition's current in at its pin pieces by its own rule, while
  the partition's own run draws up to 1.45 mA at the crossings over its register files.
  `tests/ir_top` loads each crossing with that current and reads more (runs/ir_runs.rst). Its
  margin is 0.10% on VDD and 0.14% on VSS, and M8 and M9 are at the deck's widest
  straps and spacing, so a partition that draws more at its register files needs a new share of M8.
- P2 of a sub-frame's second iteration saturates some samples of concentrated far fields: 55 on
  the spots target cold at 4 and 25 iterations, 46 in the workload's warm spots sub-frame. Its shift
  keeps one bit above the last peak, and the far field can grow by more as the iterations focus it
  (runs/bench_quality.rst).
- The quality cases run in `make quality` and in CI, not in sign-off's bench, whose list of runs
  is full (runs/bench_quality.rst).
- The partition is about 2.2 times the planned cell count. The FFT alone maps to about 23,900
  cells, so no value of CORDIC_ITERATIONS reaches the plan; the specification carries the
  corrected size.
- The `duplicates` tool reports duplicated wrapper shapes.

## Targets and results

Figures from RTL simulation come from the bench at the commit of this README. The release column
comes from the run of release 1.1 (partition-route-18 with sign-off run 25, top-route-17 with
sign-off run top-14, and the own checks on them), with the checks added since run on the same
databases, all at the whole run's power. The main column comes from the working build:
partition-route-20 with sign-off run 29 and top-route-22 with sign-off run top-22, both at commit
88302db, and the own checks on them (runs/build_22.rst), at the busy window's power. Paths through
the SRAM macros are estimates, since their timing views are typical only.

| target | specification | release 1.1 (f9203da) | main (partition-route-20, top-route-22) | run |
| --- | --- | --- | --- | --- |
| core clock, SS 0.63 V 100 C, 5% OCV, 30 ps | 0.943 ns | partition setup +36.2 ps, hold +10.6 ps; top setup +7.1 ps, hold +15.6 ps at SS, +11.9 ps at TT, +4.9 ps at FF | partition setup +37.5 ps, hold +16.1 ps at SS and +8.8 ps at FF; top setup +8.0 ps, hold +7.5 ps at SS, +15.9 ps at TT and +6.3 ps at FF | release: 25, top-14; main: 29, top-22 |
| scan shift clock | 10 ns | both levels pass in shift | both levels pass in shift with every register clocked: partition setup +3,303.5 ps (`scan_en` to the datapath gate), top +5,074.5 ps; hold as in the functional mode | as above |
| flat timing, both levels | setup and hold met, every pin within its slew and load limits | setup +7.1 ps, hold +4.9 ps at FF; 2 repeaters over 320 ps at SS (345.7 and 341.1 ps on `scan_out[7]` nets): fails | setup +8.0 ps, hold +7.5 ps at SS and +6.3 ps at FF, in both modes, every one of 64,328 clock pins clocked, no slew or load violation: passes | tests/flat |
| transition at each partition's core_clk pin | 5 to 30 ps at SS and FF | 46 to 149 ps at SS (top-route-18) | 6.2 to 12.6 ps at SS and FF: passes | tests/flat |
| each port's driver or first load | within 10 um of the pin, both levels | partition 9 ports beyond (`scan_out[7]` 145.8 um), top 175: fails | partition all 280 ports within 10 um, top all 241: passes | make check-floorplan |
| views against each level's own timing | within 1 ps at every arc and at both bounds of each transition range | output transitions up to 846 ps low, clock-tree arcs up to 358 ps off, input checks at an ideal edge (setup 62.2 ps low at a 320 ps data edge with the writer of a7ba1ce on partition-route-18): fails | all 12 views of both levels (functional and shift, three corners) within 1 ps at every arc and at both bounds, worst -0.68 ps: passes | make handoff |
| iteration | at most 8,800 cycles | 8,606 cycles | 8,606 cycles | bench workload |
| iterations a sub-frame at 4,320 sub-frames a second | at least 25 | 28.5 | 28.5 | bench workload |
| partition outline | near 1.2 to 1 at 53% utilisation | 188.352 x 159.300 um (1.18), 30,004 um2 | same | partition-route-18, -20 |
| top outline | from the partition | 808.704 x 376.380 um | same | top-route-17, -22 |
| channels between partitions | at most 12 um | 10.368 um | 10.368 um | check-floorplan |
| clock pin slew at TT | at most 60 ps | partition 22.1 ps, top 25.5 ps | partition 17.4 ps, top 31.1 ps | sign-off |
| port register skew | at most 47.2 ps (core_clk), 94.3 ps (axi_clk) | partition 15.1 ps; top core_clk 20.9 ps at FF, axi_clk 52.2 ps | partition 15.4 ps at SS; top core_clk 31.1 ps at SS, axi_clk 26.8 ps at SS | sign-off |
| SLVT cells | at most 25% | partition 1.5%, top 3.4% | partition 1.5%, top 4.6% | check-floorplan |
| static IR drop, each rail, 1.25 x peak power | partition 0.75% (0.6% at the run's power), top 2.25% (1.8%), flat 3% | partition 0.456% and 0.374%, top 0.377% and 0.402%, top with the partition's currents 1.22% and 1.67%, flat 1.21% and 1.45%, all at the run's power | partition 0.529% and 0.433%; top by sign-off 0.465% and 0.396%; top with the partition's currents 1.70% and 1.66%; flat 1.50% and 1.50% (1.88% at 1.25 times), all at the busy window's power | sign-off, tests/ir_top, tests/ir_flat |
| cells | about 25,000 a partition, 12,000 at the top | partition 64,703, top 26,718 routed | partition 64,757, top 27,787 routed | check-floorplan |
| memory BIST on the final netlists | all 64 macros | passes | passes | tests/mbist |
| scan shift through every chain | 8 chains a level | passes | passes | tests/scan |
| no control output unknown after reset | four-state simulation | passes | passes | tests/fourstate |
| RTL coverage | 90% of lines and branches | partition 99.8% and 99.3%, top 99.4% and 98.0% | partition 99.8% and 99.35%, top 99.5% and 98.1% | sign-off |
| mutants caught | 85% of 30, 70% of 20 in control | partition 86.7% and 90.0% by the top's bench alone, top 90% and 85% | partition 93.3% and 95% with both benches, top 90% and 85% | sign-off |
| sign-off, both levels | SIGNOFF PASS | both, in sign-off and `--release` runs | partition run 29 and top run top-22 SIGNOFF PASS (28 and 29 passed, with `--record`) | sign-off |
| tile quality, dim and sparse targets | within 0.05 of floating-point Gerchberg-Saxton | not met (flat field on a uniform target of amplitude 1: 0.023 against 0.991) | all 20 sub-frames of the 11 quality cases within 0.001 (the furthest 0.9983 against 0.9989) | make quality |

## Documents

doc/ holds the specification (algorithm, arithmetic, clocks and resets, floorplan, power grid and
test), the interface specification (every port and register of both levels), the integration notes
for the chip team and the design review of the plan. runs/ holds the run table (runs/runs.rst) and a
record of each run that decided something.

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
make quality
```

`make test` runs the model tests, the unit benches and the tile quality check on the bench cases'
expected tiles. `make quality` runs the bench on the quality cases and then the same check, in
about 30 s and 5 minutes more when the bench must be built again (runs/bench_quality.rst).

CI (`.ci/run`) also runs the four-state check, the bench, mutants and coverage of both levels, the
partition's flow through placement and the top's placement on the partition's placed views, the
early sign-off checks and the floorplan check of both levels.

## Build and sign-off

`make partition` and `make top` build the levels into build/ (about 1 h and 2 h at 8 threads).
`make signoff` builds both levels from an empty build folder, signs them off with `--record` and
runs the own checks of mk/checks.mk; `make release` adds the `--release` runs of both levels, the
hand-off views and the IR maps. Both fail when a sign-off run or an own check fails, and list each
step in build/release.txt. `make release` stops before it builds anything when `signoff lock` does
not pass from the checkout, so run it where the specification's locked limits are within reach.

## Hand-off

`make handoff` writes the GDS, LEF, Liberty (functional and shift views at SS, TT and FF),
netlists, SPEF and SDC of both levels into build/handoff from the databases that sign-off judged,
with a MANIFEST in each level's folder. It then times each level's netlist and SPEF as its views
are used, at both bounds of every transition range that the views allow, and fails when a view is
optimistic by more than 1 ps (`scripts/check_views.py`, runs/handoff.rst). The integration notes
say what the chip team must provide and may assume.
