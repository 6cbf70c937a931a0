# Tilefish-CGH

Tilefish-CGH is a Gerchberg-Saxton hologram engine for a phase-only LCoS panel, in ASAP7 at
1.06 GHz. It refines a 128 x 128 hologram tile by alternating 2D FFTs, about 25 iterations in each of
4,320 sub-frames a second, and streams the panel phases out. The top level `cgh_top` holds eight
copies of one hardened partition `cgh_partition` and 64 SRAM macros.

![Layout of cgh_top](runs/cgh_top_layout.png)

The layout picture is made by the first routed run of the top and does not exist yet.

## Targets and results

| target | specification | measured | run/commit |
|---|---|---|---|
| core clock, SS 0.63 V 100 C | 1.06 GHz (0.943 ns) | not yet run | |
| AXI4-Lite clock | 530 MHz, core clock divided by two | not yet run | |
| scan shift clock | 100 MHz | not yet run | |
| iteration | at most 8,800 cycles | not yet run | |
| iterations a sub-frame at 4,320 sub-frames a second | at least 25 | not yet run | |
| stream port budgets | target in 425 ps, phase out 470 ps | not yet run | |
| AXI4-Lite port budgets | 850 ps each way | not yet run | |
| partition outline | near 1.2 to 1 at 53% utilisation | not yet run | |
| channels between partitions | at most 12 um | not yet run | |
| SLVT cells | at most 25% | not yet run | |
| static IR drop, each rail, 1.25 x peak | partition 0.75%, top 2.25%, flat 3% | not yet run | |
| cells as placed | about 25,000 a partition, 12,000 at the top | not yet run | |
| memory BIST on the final netlists | passes on all 64 macros | not yet run | |
| sign-off, both levels | SIGNOFF PASS | not yet run | |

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

Nothing is closed yet. The RTL, testbench, flow, sign-off runs and hand-off views are all open, and
the design is not signed off.
