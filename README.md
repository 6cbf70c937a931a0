# Tilefish-CGH

Tilefish-CGH is a Gerchberg-Saxton hologram engine for a phase-only LCoS panel, in ASAP7 at
1.06 GHz. It refines a 128 x 128 hologram tile by alternating 2D FFTs, about 25 iterations in each of
4,320 sub-frames a second, and streams the panel phases out. The top level `cgh_top` holds eight
copies of one hardened partition `cgh_partition` and 64 SRAM macros.

![Routed top level](runs/cgh_top_routed.png)

The routed top level of release 1.1 (top-route-17 after its ECOs): the eight partitions around the
spine, which holds the top's logic, the centre channel of the south row with the streams' wires,
and the pocket of port registers beside the south pins.

## Release

The current release is 1.1, commit f9203da, made by `make release` from a clean checkout with the
specification's locked limits within reach (5 h 35 min, record commit 2f65a87). Both levels ended in
SIGNOFF PASS in their sign-off and `--release` runs, and every own check passed as the checks then
stood. The release history and what changed in each release are in runs/release.rst.

Release 1.2 is not made yet. The checks have grown since release 1.1, and release 1.1 fails them:
its views' output transitions and the top's clock-tree arcs, its views' input checks measured at an
ideal edge, flat timing's slew limit at two `scan_out[7]` repeaters, the port reach (9 partition
ports and 175 top ports whose cell stands beyond 10 um of the pin) and the transition at the
partitions' clock pins (46 to 149 ps at SS on top-route-18, against 5 to 30 ps). Main carries the
fixes. Its working build starts from the floorplans of partition-route-18 and top-route-18:
partition-route-19 was placed and routed with the flow of commit 4e0a182 and its views written at
commit 118ada7, top-route-19 was built at commit 118ada7, and both were signed off with the RTL of
commit 5fcf990 (runs/ports.rst, runs/handoff.rst). The flow changes after 118ada7 are not in
that build.

A `make release` run of commit 1bfcebc, the first build of both levels with the clock port buffers
of commit 7278767, did not make release 1.2 (runs/release.rst): the partition's sign-off failed
its slew limit at FF on the 104 loads of one net in `u_target` (336.6 ps against 320), and the
top's global routing stopped on 1 track of overflow in 15 gcells of the south pocket after its
repair. Commits 1ba1520 and 59eabfc add a partition ECO that splits such nets and give the top's
global routing 100 congestion iterations with the held cells free to legalise. Each was tried on
a copy of that run's databases (runs/release.rst): the partition with the ECO ended in SIGNOFF
PASS, and the top's global routing ended with no overflow and its detailed routing with no
violation; after its ECOs, sign-off's slack and electrical checks (the only ones run on it) read
setup +7.3 ps and one scan shift hop 1.6 ps short of hold at FF.

## Closed and open

Closed: the specification, the reference model, the RTL of both levels (frozen at commit 8161072,
two changes since, each for a failing test: runs/bench_mbist_test_mode.rst and, for the partition's
checks from a random start, runs/ports.rst), the top's bench and the
partition's own bench with the stated throughput, coverage and mutants, and release 1.1.

Open, in signoff/pending:

- `flat`: on the working build every partition's `core_clk` pin sees 31.9 to 32.4 ps at SS
  against the 30 ps that the partition's views allow. The pin's net runs 71 um inside to the
  tree's root. Commit 7278767 gives that port one buffer beside the pin: in the partition of the
  run of commit 1bfcebc the pin drives only a `BUFx12` 2.8 um away, but no top was routed on it,
  so flat timing has not been run on it.
- Release 1.2, by `make release` from a clean checkout, with the fixes of commits 1ba1520 and
  59eabfc.

Known weaknesses, each with its record:

- The top's setup margin is thin: +9.2 ps inside the top and +12.9 ps on `s_axi_arready`, whose
  output buffer now stands at its west pin (runs/hold_padding.rst). Sign-off
  derates both clock arrivals of a port path and credits no reconvergence pessimism, which takes
  about 93 ps of each input budget (runs/hold_padding.rst).
- The tree stage's hold repair on top-route-19 ended at -43.3 ps after 5,658 buffers, since its
  timer kept stale slews at four partition clock pins after their buffers went in, and the repair
  at global route added 1,453 more (+13.3 ps). Commit d44a437 tried to time those nets afresh with
  `sta::network_changed`, which drops the clocks; it is taken out again (commit 1bfcebc), and the
  stale slews remain (runs/release.rst). On earlier builds the same repair overshot its 15 ps
  margin by 13 to 29 ps (runs/hold_padding.rst).
- The south pocket's gcells run at their capacity: on the build of commit 1bfcebc the top's global
  routing left 1 track of overflow in 15 of them with the stock 30 congestion iterations, and
  ended with none at 100 (runs/release.rst).
- At a release the partition's mutants count by the top bench alone: 86.7% of the draw and 90.0%
  in control at release 1.1. Of the mutants that only the partition's own bench catches, some show
  only at the partition's pins (runs/bench_release.rst).
- Sign-off's IR check takes each partition's current in at its pin pieces by its own rule, while
  the partition's own run draws up to 1.25 mA at the crossings over its register files.
  `tests/ir_top` loads each crossing with that current and reads more (runs/ir_runs.rst).
- The partition is about 2.2 times the planned cell count. The FFT alone maps to about 23,900
  cells, so no value of CORDIC_ITERATIONS reaches the plan; the specification carries the
  corrected size.
- The `duplicates` tool reports duplicated wrapper shapes.

## Targets and results

Figures from RTL simulation come from the bench at the commit of this README. The release column
comes from the run of release 1.1 (partition-route-18 with sign-off run 25, top-route-17 with
sign-off run top-14, and the own checks on them), with the checks added since run on the same
databases. The main column comes from the working build: partition-route-19 with sign-off run 27
and top-route-19 with sign-off run top-19, and the own checks on them. Paths through the SRAM
macros are estimates, since their timing views are typical only.

| target | specification | release 1.1 (f9203da) | main, working build | run |
|---|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 30 ps | 0.943 ns | partition setup +36.2 ps, hold +10.6 ps; top setup +7.1 ps, hold +15.6 ps at SS, +11.9 ps at TT, +4.9 ps at FF | partition setup +43.0 ps, hold +10.5 ps at SS and +8.8 ps at FF; top setup +9.2 ps, hold +15.7 ps at SS, +8.6 ps at TT and +4.9 ps at FF | release: 25, top-14; main: 27, top-19 |
| scan shift clock | 10 ns | both levels pass in shift | both levels pass in shift | as above |
| flat timing, both levels | setup and hold met, every pin within its slew and load limits | setup +7.1 ps, hold +4.9 ps at FF; 2 repeaters over 320 ps at SS (345.7 and 341.1 ps on `scan_out[7]` nets): fails | setup +9.2 ps, hold +15.3 ps at SS and +4.9 ps at FF, no slew or load violation: passes | tests/flat |
| transition at each partition's core_clk pin | 5 to 30 ps at SS and FF | 46 to 149 ps at SS (top-route-18) | 12.1 to 26.4 ps at FF; 20.9 to 32.4 ps at SS: fails (pending `flat`) | tests/flat |
| each port's driver or first load | within 10 um of the pin, both levels | partition 9 ports beyond (`scan_out[7]` 145.8 um), top 175: fails | partition at most 3.71 um, top 8.33 um: passes | make check-floorplan |
| views against each level's own timing | within 1 ps at every arc and at both bounds of each transition range | output transitions up to 846 ps low, clock-tree arcs up to 358 ps off, input checks at an ideal edge (setup 62.2 ps low at a 320 ps data edge with the writer of a7ba1ce on partition-route-18): fails | all 12 views of both levels (functional and shift, three corners) within 1 ps at every arc and at both bounds, worst -0.70 ps: passes | make handoff |
| iteration | at most 8,800 cycles | 8,606 cycles | 8,606 cycles | bench workload |
| iterations a sub-frame at 4,320 sub-frames a second | at least 25 | 28.5 | 28.5 | bench workload |
| partition outline | near 1.2 to 1 at 53% utilisation | 188.352 x 159.300 um (1.18), 30,004 um2 | same | partition-route-18, -19 |
| top outline | from the partition | 808.704 x 376.380 um | same | top-route-17, -19 |
| channels between partitions | at most 12 um | 10.368 um | 10.368 um | check-floorplan |
| clock pin slew at TT | at most 60 ps | partition 22.1 ps, top 25.5 ps | partition 23.5 ps, top 31.7 ps | sign-off |
| port register skew | at most 47.2 ps (core_clk), 94.3 ps (axi_clk) | partition 15.1 ps; top core_clk 20.9 ps at FF, axi_clk 52.2 ps | partition 15.5 ps at FF; top core_clk 25.9 ps at SS, axi_clk 65.0 ps at SS | sign-off |
| SLVT cells | at most 25% | partition 1.5%, top 3.4% | partition 1.5%, top 3.6% | check-floorplan |
| static IR drop, each rail, 1.25 x peak power | partition 0.75% (0.6% at the run's power), top 2.25% (1.8%), flat 3% | partition 0.456% and 0.374%, top 0.377% and 0.402%, top with the partition's currents 1.22% and 1.67%, flat 1.21% and 1.45%, all at the run's power | partition 0.456% and 0.374%; top by sign-off 0.400% and 0.356%; top with the partition's currents 1.22% and 1.67%; flat 1.21% and 1.45% | sign-off, tests/ir_top, tests/ir_flat |
| cells | about 25,000 a partition, 12,000 at the top | partition 64,703, top 26,718 routed | partition 64,777, top 27,686 routed | check-floorplan |
| memory BIST on the final netlists | all 64 macros | passes | passes | tests/mbist |
| scan shift through every chain | 8 chains a level | passes | passes | tests/scan |
| no control output unknown after reset | four-state simulation | passes | passes | tests/fourstate |
| RTL coverage | 90% of lines and branches | partition 99.8% and 99.3%, top 99.4% and 98.0% | partition 99.8% and 99.35%, top 99.4% and 98.1% | sign-off |
| mutants caught | 85% of 30, 70% of 20 in control | partition 86.7% and 90.0% by the top's bench alone, top 90% and 85% | partition 93.3% and 95% with both benches, top 90% and 85% | sign-off |
| sign-off, both levels | SIGNOFF PASS | both, in sign-off and `--release` runs | partition run 27 and top run top-19 SIGNOFF PASS (top-19 with `--record`) | sign-off |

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
