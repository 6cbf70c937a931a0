# Tilefish-CGH

Tilefish-CGH is a Gerchberg-Saxton hologram engine for a phase-only LCoS panel, in ASAP7 at
1.06 GHz. It refines a 128 x 128 hologram tile by alternating 2D FFTs, about 25 iterations in each of
4,320 sub-frames a second, and streams the panel phases out. The top level `cgh_top` holds eight
copies of one hardened partition `cgh_partition` and 64 SRAM macros.

![Routed top level](runs/cgh_top_routed.png)

The picture shows the routed top level of release 1.1 (top-route-17 after its ECOs): the eight
partitions as blocks around the spine, which holds the top's logic, the centre channel of the
south row, which carries only the streams' wires, clock and repeaters, and the pocket of port
registers beside the south pins.

## Since release 1.1

The view check now also compares each output's transition tables and each clock's clock-tree
arcs, and flat timing now holds every pin to its slew and load limits. Both fail on release 1.1
(runs/handoff.rst):

- Release 1.1's slow and typical views give every output a transition that is too fast, since the
  model writer leaves out the wire between the output cell and the pin: up to 846 ps on the
  partition's `scan_out[7]` at 92 fF, whose output buffer stands 141.7 um from its pin, and up to
  4.7 ns on the top's `s_axi_rdata[6]` at 737 fF. The top's clock-tree arcs stop at the
  partitions' clock pins and leave out the trees inside them (core_clk 398.5 to 440.6 ps at SS for
  658.4 to 798.5 ps).
- The top of release 1.1 was built and signed off on those partition transitions. Flat timing of
  its two netlists finds two repeaters on `scan_out[7]` nets over the 320 ps slew limit at SS
  (345.7 and 341.1 ps) in both modes, which sign-off, timing the partitions by their views, does
  not see.

What changed since: the slow and typical views take their transitions from the level's own timing
(the fast view keeps the model's, the hold-safe side), and the clock-tree arcs the timer's clock
latency with the blocks' own trees. The hold and slew ECO split the wrong net when a partition pin
drove it (the partition's first output, `bist_fail`), which only these transitions brought out; it
now splits the listed pin's net, 5 um from a partition's pin, and puts a leaf buffer beside any
register clock pin near the 60 ps clock slew limit.

A working build on these changes, top-route-18 on partition-route-18's new views, was made with
the flow of commit 6c4d1d0, before the fast view went back to the model's transitions at commit
5593e1f; the Status section says what it shows and what is open. Release 1.1 below remains the
last release; its figures stand in the table with the two flat slew violations added.

## Release 1.1

Release 1.1 is commit f9203da, built and signed off by `make release` from a clean checkout with
an empty build folder and the specification's locked limits within reach, in one run of 5 h 35 min
(runs/release.rst). Both levels end in SIGNOFF PASS in their sign-off runs (25 and top-14) and
in their `--release` runs, the lock check passes in all four, and every own check passes on the
same databases, as does `make handoff` with its view check as it then stood. Nothing was pending
then. The release's
databases are partition-route-18 and top-route-17. Top-route-17's final database and netlist have
the checksums of top-route-16's, the working build on which the other draws ran, and
partition-route-18's netlist, LEF and Liberty views those of partition-route-17 with its measured
views; the GDS files differ from those only in the time stamps of their records.

What changed since release 1.0:

- Both levels' Liberty views hold output tables measured on the level's own netlist and SPEF,
  the early path in the fast view. The model writer's tables were up to 223 ps low on the top's
  outputs and 188 ps on the partition's, and the top's fast view kept `s_axi_awready`'s late path,
  198.7 ps longer than its early one. `make handoff` now ends with a check of every view of both
  levels against its own netlist and SPEF, which fails at 1 ps of optimism (runs/handoff.rst).
- The hold and setup ECOs read their SPEF, at each corner, before the constraints, so the ports'
  reference register is the one that sign-off picks. Read first, the constraints picked it on a
  tree without wires, 14.6 ps early at SS, which was the setup ECO's unexplained gap. The setup
  ECO's margin is back at 5 ps (runs/eco_extraction.rst).
- The hold ECO takes out the delay buffers on port paths whose endpoints keep their margin
  without them and speeds up others. The tree's repair had padded `target_valid` to 45.5 ps of hold
  at FF, and it was the top's worst setup path at +5.8 ps; it now has +26.7 ps
  (runs/hold_padding.rst).
- Three other DRC draws of each level and one other mutant draw of each level, all clean, and four
  tests for mutants of the seed-2 draw (runs/draws.rst, runs/bench_release.rst).
- `make release` stops before any build when the lock check does not pass from the checkout.

## Release 1.0

Release 1.0 is commit 7777121, built and signed off by `make release` from a clean checkout in one
run of 4 h 46 min (runs/release.rst). Both levels ended in SIGNOFF PASS; the partition's two runs
there printed N/A for the lock check, since the locked limits were not within reach of that clone.
Later commits do not rebuild release 1.0.

## Targets and results

Figures from RTL simulation come from the bench at the commit of this README. Layout figures come
from the run of release 1.1 (runs/release.rst): the partition from partition-route-18 with sign-off
run 25, the top from top-route-17 after its hold, slew and setup ECOs with sign-off run top-14, and
flat timing, the IR checks and the own checks on those two databases. Paths through the SRAM
macros are estimates, since their timing views are typical only.

| target | specification | measured | run |
|---|---|---|---|
| core clock, SS 0.63 V 100 C, 5% OCV, 30 ps | 0.943 ns | partition: setup +36.2 ps, hold +10.6 ps; top: setup +7.1 ps, hold +15.6 ps at SS, +11.9 ps at TT and +4.9 ps at FF, both modes | sign-off runs 25 and top-14 |
| AXI4-Lite clock | 1.886 ns, core clock divided by two | top: axi_clk tree delayed by a chain of buffers to the core register tree's mean arrival (799.9 ps against 749.8 ps at SS) | top-14 |
| scan shift clock | 10 ns | both levels pass setup and hold in shift | sign-off runs 25 and top-14 |
| flat timing, both levels | setup and hold met | setup +7.1 ps; hold +8.2 ps at SS and +4.9 ps at FF; 987 drivers without parasitics, none with a load; with the check's slew limits added since, 2 pins over 320 ps at SS (345.7 and 341.1 ps, on `scan_out[7]` nets): not met (pending `flat`) | tests/flat on top-route-17 with partition-route-18 |
| iteration | at most 8,800 cycles | 8,606 cycles | bench workload |
| iterations a sub-frame at 4,320 sub-frames a second | at least 25 | 28.5 (sub-frame overhead 227 cycles) | bench workload |
| partition outline | near 1.2 to 1 at 53% utilisation | 188.352 x 159.300 um (1.18), 30,004 um2 | partition-route-18 |
| top outline | from the partition | 808.704 x 376.380 um (304,380 um2) | top-route-17 |
| channels between partitions | at most 12 um | 10.368 um | top-route-17 |
| clock pin slew at TT | at most 60 ps | partition 22.1 ps; top 25.5 ps | sign-off runs 25 and top-14 |
| port register skew | at most 47.2 ps (core_clk), 94.3 ps (axi_clk) | partition 15.1 ps; top core_clk 16.3 ps at SS, 19.0 ps at TT and 20.9 ps at FF, axi_clk 52.2 ps at SS | sign-off runs 25 and top-14 |
| SLVT cells | at most 25% | partition 1.5%; top 3.4% | partition-route-18, top-route-17 after its ECOs |
| static IR drop, each rail, 1.25 x peak power | partition 0.75% (0.6% at the run's power), top 2.25% (1.8%), flat 3% | flat VDD 1.51% and VSS 1.81% (1.21% and 1.45% at the run's power); partition VDD 0.57% and VSS 0.47% (0.456% and 0.374% at the run's power); top by sign-off VDD 0.377% and VSS 0.402% at the run's power; top with the partition's own currents at every M7 crossing VDD 1.52% and VSS 2.09% (1.22% and 1.67% at the run's power) | sign-off runs 25 and top-14, tests/ir_flat and tests/ir_top on them |
| cells | about 25,000 a partition, 12,000 at the top | partition 64,703 routed (55,833 at synthesis); top 26,718 routed after the ECOs, taps and fill aside | partition-route-18, top-route-17 |
| memory BIST on the final netlists | passes on all 64 macros, partitions in parallel | passes on both levels' final netlists (5,169 cycles, injected faults found, also with `test_mode` at 1) | tests/mbist on top-route-17 with partition-route-18 |
| scan shift through every chain | 8 chains a level | partition 8 chains of 934 flops; top 8 chains of 8,025 to 8,027 flops through all partitions; all pass | tests/scan on the same databases |
| no control output unknown after reset | four-state simulation | passes | tests/fourstate |
| RTL coverage | 90% of lines and branches | partition 99.8% and 99.3% by the top's bench alone; top 99.4% and 98.0% | sign-off runs 25 and top-14, the partition's release run |
| mutants caught | 85% of 30, 70% of 20 in control | partition 93.3% and 95% with both benches, 86.7% and 90.0% by the top's bench alone, which is what counts at a release; top 90% and 85%; the seed-2 draws and three other DRC draws of each level pass too (runs/draws.rst) | sign-off runs 25 and top-14 and their release runs |
| sign-off, both levels | SIGNOFF PASS | partition and top SIGNOFF PASS in their sign-off and `--release` runs, the lock check passing in all four | sign-off runs 25 and top-14 and their release runs |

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

`make partition` and `make top` build the levels into build/ (about 1 h and 2 h at 8
threads). `make signoff` builds both levels from an empty build folder, signs them off with
`--record` and runs the own checks of mk/checks.mk; `make release` adds the `--release` runs of
both levels, the hand-off views and the IR maps (5 h 35 min for release 1.1). Both fail when a
sign-off run or an own check fails, and list each step in build/release.txt. `make release`
stops before it builds anything when `signoff lock` does not pass from the checkout, so run it
where the specification's locked limits are within reach.

## Hand-off

`make handoff` writes the GDS, LEF, Liberty, netlists, SPEF and SDC of both levels into
build/handoff from the databases that sign-off judged, with a MANIFEST in each level's folder,
and then times each level's netlist and SPEF as its Liberty views are used and fails when a view
is optimistic by more than 1 ps (`scripts/check_views.py`, runs/handoff.rst). The integration
notes say what the chip team must provide and may assume.

## Status

The RTL was frozen at commit 8161072 with the outline recorded above and in the specification: the
partition 188.352 x 159.300 um (30,004 um2) and the top 808.704 x 376.380 um (304,380 um2). One
RTL change followed, for a failing test: the bench's `mbist` run, extended to run the BIST with
`test_mode` held at 1, found that the March controller started an unrequested second run after
each run, which cleared the fail flags (commit 08f5a81, runs/bench_mbist_test_mode.rst). From here
an RTL change needs a reason from a report, a review finding or a failing test.

Closed: the specification, the reference model, the RTL of both levels, the top's bench and the
partition's own bench, which pass with the stated throughput, coverage and mutants at both levels.

The partition is signed off in release 1.1: sign-off run 25 on partition-route-18 and its release
run end in SIGNOFF PASS (setup +36.2 ps, hold +10.6 ps, IR 0.456% and 0.374% against 0.6%). Its supply pins are cut at the top's M7 crossings (`flow/scripts/pin_cut.py`), so
the top's IR check feeds each partition where the silicon does.

The top is signed off in release 1.1: sign-off run top-14 on top-route-17 after its ECOs and its
release run end in SIGNOFF PASS (setup +7.1 ps, hold +4.9 ps at FF, IR 0.377% and 0.402% against 1.8%). Its grid
has M8 and M9 straps every 6.0 um and 21 V6 cuts at each crossing with a partition's pin pieces
(`tests/ir_top` 1.67% on VSS). Three scripted ECOs on its filled database, all part of `make top`,
close its timing and slew: the hold ECO takes out port-path delay buffers that the ports do not
need and adds them before pins short of hold, a buffer goes halfway along nets near the slew limit,
and SLVT twins go on paths within 5 ps of setup. Flat timing of both levels agrees with it (setup
+7.1 ps, hold +4.9 ps at FF) and passes in both modes, the scan, MBIST, four-state, flat IR and
floorplan checks pass on the same databases, and `make handoff` with its view check passed then.
The checks as they stand now fail on release 1.1: its views' transitions and the top's clock-tree
arcs, and flat timing's slew limit at two repeaters (Since release 1.1, above).

The working build of the changed views (runs/handoff.rst): top-route-18, built from synthesis on
partition-route-18's new views with the flow of commit 6c4d1d0, ends in SIGNOFF PASS in sign-off
run top-16 (setup +10.0 ps, hold +15.7, +14.9 and +5.7 ps at SS, TT and FF, IR 0.395% and
0.462%, clock slew 37.9 ps at TT), its first sign-off run top-15 having failed on the slew of the
`scan_out[7]` nets and one register's clock slew, which the corrected hold and slew ECO closes.
Scan, MBIST, four-state, floorplan and `tests/ir_top` (1.22% and 1.67%) pass on it, and flat
timing finds no slew or load violation; flat IR was running when these figures were written and
is not claimed. Flat timing misses hold at FF by 0.2 ps in both modes, from `u_part7/scan_out[7]`
into `g_up_column[3].u_data/q[61]/SI`, where the top's timing on the partition's fast view gives
+42.2 ps: the view lumps the top's load at a pin that a weak cell drives through 141.7 um of wire,
so its early path is too long. The fast view now keeps the model's transitions (+18.1 ps on that
path), and the rest needs the partition's scan outputs driven from beside their pins. Top-route-18
was built before that change, so the top has not been built on HEAD's views, and release 1.2 is
still to be made.

Open, in signoff/pending: `flat` (release 1.1's two slew violations, top-route-18's 0.2 ps hold
miss at FF) and `handoff` (release 1.1's views fail the view check as it stands). CI (`.ci/run`)
passed on a clean clone of commit 5593e1f with an empty home folder in 1,570 s; the later commits
change documents and records only.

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
- The top's setup margin is thin: +7.1 ps inside the top (`g_slot_up[3].u_stat_data` to
  `u_seq/first_sat[35]`) and +7.6 ps on the worst port path, `phase_ready`. The setup ECO keeps
  5 ps by its own timing, which now equals sign-off's. Sign-off derates both clock arrivals of a
  port path and credits no reconvergence pessimism, which takes about 93 ps of each input budget
  (runs/hold_padding.rst).
- The flow's hold repair after the clock tree overshoots its 15 ps margin by 13 to 29 ps on the
  port registers, and the hold ECO takes the idle buffers out again on the routed database rather
  than the repair stopping at its margin (runs/hold_padding.rst).
- The views assume an ideal clock edge at each pin. On top-route-18 (timed on sign-off top-15's
  netlist and SPEF) the partitions' `core_clk` pins see 46 to 132 ps of slew at SS, which slows
  each partition's first clock buffer (its stage reads 65.4 ps in flat timing at FF on
  `u_part7`); flat timing covers it, the views do not.
- A view's table lumps the load at the pin. Where a weak cell drives the pin through a long wire
  inside the level (the partition's `scan_out[7]`; `scan_out[5]`'s buffer stands 45 um from its
  pin too, not measured), the early clock-to-output
  is longer than the pin gives with the top's load behind its wire, and the fast view is
  optimistic for hold there (18.1 ps on top-route-18, runs/handoff.rst). The view check measures
  with the same lumped load and cannot see it.
- The fast partition view carries the early path's output delays, so the top's setup figures at
  FF through partition outputs are optimistic. They are far from binding (+238.6 ps at FF), and
  flat timing checks them.
- The IR maps (runs/ir_*.png, from sign-off run 25, tests/ir_top and tests/ir_flat on top-route-17)
  show only instance-pin nodes of the solver's output: each macro is one node, and the
  top's map shows the partitions' areas by their crossing nodes (runs/ir_runs.rst).
