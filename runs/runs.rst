Runs
====

Every run that decided something has a record beside this table. Slack is at the SS corner
(0.63 V, 100 C) with 30 ps of setup uncertainty and 5% OCV, in ns. Placement figures use ideal
clocks and estimated parasitics, so they are estimates. Cells are as placed, taps and fill aside.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cells
     - std-cell area (um2)
     - record
   * - partition-place-1
     - cgh_partition
     - placement (CORDIC_ITERATIONS 12)
     - +0.011
     - 0
     - -0.008
     - not run
     - not run
     - 57,023
     - 8,218
     - `partition_place <partition_place.rst>`_
   * - partition-place-2
     - cgh_partition
     - placement (CORDIC_ITERATIONS 10, port registers beside their pins)
     - +0.111
     - 0
     - -0.008
     - not run
     - not run
     - 54,889
     - 7,934
     - `partition_place <partition_place.rst>`_
   * - partition-cts-1
     - cgh_partition
     - clock tree (scan_en timed at the functional period)
     - -0.308
     - -566
     - not read
     - not run
     - not run
     - not read
     - not read
     - `partition_cts <partition_cts.rst>`_
   * - partition-cts-3
     - cgh_partition
     - clock tree and repair (SRAM clock pins on the register tree)
     - +0.028
     - 0
     - repaired
     - 0 at global route
     - not run
     - 64,244
     - 8,771
     - `partition_cts <partition_cts.rst>`_
   * - top-place-1
     - cgh_top
     - placement on views of the placed partition
     - +0.012
     - 0
     - -0.015
     - not run
     - not run
     - 16,378
     - 2,711
     - `top_place <top_place.rst>`_
   * - partition-route-8
     - cgh_partition
     - GDS and views (RTL before the packed-array change)
     - +0.029
     - 0
     - +0.008
     - 0
     - 0 (router)
     - 64,681
     - 8,836
     - `partition_route <partition_route.rst>`_
   * - top-place-2
     - cgh_top
     - placement on views of the routed partition
     - -0.041 (``scan_out``)
     - -0.105
     - -0.028
     - not run
     - not run
     - 16,392
     - 2,715
     - `top_place <top_place.rst>`_
   * - partition-route-9
     - cgh_partition
     - GDS and views, whole sign-off run
     - +0.035
     - 0
     - +0.007
     - 0
     - 0 (router)
     - 64,040
     - 8,808
     - `partition_route <partition_route.rst>`_
   * - partition-route-10
     - cgh_partition
     - GDS, slew ECO and views, whole sign-off run 11
     - +0.038
     - 0
     - +0.008
     - 0
     - 0 (router, before the ECO)
     - 68,272 with taps
     - 8,940
     - `partition_route <partition_route.rst>`_
   * - partition-route-11
     - cgh_partition
     - GDS, slew ECO and views, whole sign-off run 12 (all but clocks pass)
     - +0.031
     - 0
     - +0.011
     - 0
     - 0 (sign-off)
     - 64,282
     - 8,843
     - `partition_route <partition_route.rst>`_
   * - partition-route-12
     - cgh_partition
     - GDS, slew ECO and views from the tree of run 11, branch registers moved; sign-off runs 13 to 15, SIGNOFF PASS
     - +0.027
     - 0
     - +0.011
     - 0
     - 0 (sign-off)
     - 64,282
     - 8,839
     - `partition_route <partition_route.rst>`_
   * - top-route-1
     - cgh_top
     - GDS on partition-route-9 views, no sign-off run
     - -0.072
     - -2.942
     - not judged (flow-mode artefact)
     - 0
     - 0 (router)
     - 40,532 with taps
     - 3,945
     - `top_route <top_route.rst>`_
   * - top-route-2
     - cgh_top
     - GDS on partition-route-10 views, no sign-off run
     - -0.054
     - -0.540
     - -0.015
     - 0
     - 0 (router)
     - 38,275 with taps
     - 3,831
     - `top_route <top_route.rst>`_
   * - top-route-3
     - cgh_top
     - GDS on partition-route-11 views, sign-off run top-1 (before the slew ECO)
     - -0.030
     - -0.800
     - +0.002
     - 0
     - 0 (sign-off)
     - 24,449
     - 3,532
     - `top_route <top_route.rst>`_
   * - top-route-4
     - cgh_top
     - GDS on partition-route-12 views, before the slew ECO; part of sign-off run top-2
     - -0.028
     - -0.114
     - -0.018
     - 0
     - 0 (router)
     - 26,598
     - 3,713
     - `top_route <top_route.rst>`_
   * - partition-route-13
     - cgh_partition
     - GDS and views from synthesis with the assertion guard, after the slew ECO; no sign-off run
     - +0.036 (flow)
     - not read
     - not read
     - not read
     - not run
     - not read
     - not read
     - `top_grid <top_grid.rst>`_
   * - top-route-5
     - cgh_top
     - global route failed with congestion (hold margin 45 ps, dense M8 and M9 grid, target registers at the pins)
     - not read
     - not read
     - -0.071 (after the tree)
     - GRT-0116
     - not run
     - not read
     - not read
     - `top_grid <top_grid.rst>`_
   * - top-route-6
     - cgh_top
     - global route stopped with overflow (hold margin 15 ps again; channel full of FIFO registers)
     - not read
     - not read
     - -0.071 (after the tree)
     - stopped
     - not run
     - not read
     - not read
     - `top_channel <top_channel.rst>`_
   * - sign-off 16
     - cgh_partition
     - whole sign-off run on partition-route-13: rtl, ir and electrical fail
     - +0.036
     - 0
     - +0.009
     - 0
     - passed
     - not read
     - 8,886
     - `partition_route <partition_route.rst>`_
   * - top-route-7
     - cgh_top
     - global route failed with 2,016 overflow in the pin pocket (soft blockages, one clock crossing a chain)
     - +0.000 (after the tree)
     - not read
     - -0.032 (after the tree)
     - 2,016
     - not run
     - not read
     - not read
     - `top_channel <top_channel.rst>`_
   * - top-route-8 (trial)
     - cgh_top
     - global route, no overflow (pocket registers once a chain, late leaves moved up the tree)
     - -0.011 (global route)
     - -0.013
     - +0.014 (flow margin 15)
     - 0
     - not run
     - not read
     - not read
     - `top_channel <top_channel.rst>`_
   * - partition-route-14
     - cgh_partition
     - GDS and views (no memories, M6 every 2.16 um, slew margin 20%, outputs held 40 ps)
     - +0.032 (flow)
     - 0
     - repaired
     - 0
     - 0 (router)
     - 54,847 placed
     - 7,921 placed
     - `partition_route <partition_route.rst>`_
   * - sign-off 17
     - cgh_partition
     - whole sign-off run on partition-route-14: equiv and rtl fail on one macro's clock
     - +0.032
     - 0
     - +0.009
     - 0
     - passed
     - not read
     - 8,917
     - `partition_route <partition_route.rst>`_
   * - partition-route-15
     - cgh_partition
     - GDS and views, each macro on its own clock tree
     - +0.036 (flow)
     - 0
     - repaired
     - 0
     - 0 (router)
     - not read
     - not read
     - `top_channel <top_channel.rst>`_
   * - sign-off 18
     - cgh_partition
     - whole sign-off run on partition-route-15: SIGNOFF PASS
     - +0.036
     - 0
     - +0.011
     - 0
     - passed
     - not read
     - 8,898
     - `top_channel <top_channel.rst>`_
   * - top-route-9
     - cgh_top
     - GDS on partition-route-14's views, merged with partition-route-15's layout, after the slew ECO
     - -0.053 (flow)
     - -0.594
     - -0.031 (flow)
     - 0
     - 0 (router)
     - 25,988
     - 3,677
     - `top_channel <top_channel.rst>`_
   * - sign-off top-3
     - cgh_top
     - whole sign-off run on top-route-9: slack, clocks, electrical and IR open; DRC, LVS, RTL, equivalence and gate-level pass
     - -0.053
     - -0.733
     - -0.018 (FF)
     - 0
     - passed
     - 25,988
     - 3,677
     - `top_channel <top_channel.rst>`_
   * - top-route-10
     - cgh_top
     - three starts from top-route-11's placement, stopped after the tree or in global route (post-tree step trials)
     - -0.305 (after the tree, before repair)
     - not read
     - not read
     - not run
     - not run
     - not read
     - not read
     - `top_close <top_close.rst>`_
   * - top-route-11
     - cgh_top
     - GDS after the slew ECO (BIST request and run registered, spine registers midway, axi_clk leaves split, pocket judged at both corners)
     - +0.002 (flow)
     - 0
     - repaired (flow margin 15)
     - 0
     - 0 (router)
     - 26,168
     - 3,691
     - `top_close <top_close.rst>`_
   * - sign-off 19
     - cgh_partition
     - whole sign-off run on partition-route-15 with the new benches: SIGNOFF PASS
     - +0.036
     - 0
     - +0.011
     - 0
     - passed
     - not read
     - 8,898
     - `top_close <top_close.rst>`_
   * - sign-off top-4
     - cgh_top
     - whole sign-off run on top-route-11: setup, clocks, DRC, LVS, equivalence, RTL, gate-level, bench, coverage and mutants pass; hold, slew and IR open; record stale
     - +0.003
     - 0
     - -0.012 (FF)
     - 0
     - passed
     - 26,168
     - 3,691
     - `top_close <top_close.rst>`_
   * - top-route-11 ECO
     - cgh_top
     - GDS after the hold and slew ECO on top-route-11 (75 delay buffers, 7 nets split)
     - +0.002 (flow)
     - 0
     - repaired
     - 0
     - 0 (router)
     - 26,250
     - 3,697
     - `top_close <top_close.rst>`_
   * - sign-off top-5 (part)
     - cgh_top
     - slack, electrical, clocks, routing, LVS and equivalence on top-route-11 ECO: all pass (slack and electrical fail only on their stale pending rows)
     - +0.003
     - 0
     - +0.006 (FF)
     - 0
     - not run
     - 26,250
     - 3,697
     - `top_close <top_close.rst>`_
   * - sign-off 20
     - cgh_partition
     - whole sign-off run on partition-route-15 with the test-mode BIST run and the fixed March controller: SIGNOFF PASS
     - +0.036
     - 0
     - +0.011
     - 0
     - passed
     - not read
     - 8,898
     - `bench_mbist_test_mode <bench_mbist_test_mode.rst>`_
   * - top-route-12
     - cgh_top
     - GDS from synthesis with the fixed March controller, after the hold and slew ECO with 35 ps at the partitions' port-fed pins
     - -0.008 (flow)
     - -0.026
     - repaired
     - 0
     - 0 (router)
     - not counted
     - not counted
     - `top_close <top_close.rst>`_
   * - sign-off top-7 (stopped)
     - cgh_top
     - whole run on top-route-12, stopped in DRC: setup -8.3 ps at ``u_seq/sat_total`` and slew 0.326 ns at ``s_axi_rdata[0]``; the rest it reached pass but IR (tool row)
     - -0.008
     - -0.026
     - +0.000 (FF)
     - 0
     - not finished
     - not counted
     - not counted
     - `top_close <top_close.rst>`_
   * - sign-off top-8
     - cgh_top
     - whole run on top-route-12 with the setup ECO and the port split: all pass but IR (tool row) and the record's stale pending row; hold +0.15 ps at FF, flat hold -6.3 ps
     - +0.006
     - 0
     - +0.000 (FF)
     - 0
     - passed
     - not counted
     - 3,640
     - `top_close <top_close.rst>`_
   * - top-route-12 ECO
     - cgh_top
     - GDS after all three ECOs (139 delay buffers, 4 nets split, 73 cells to SLVT)
     - +0.006 (flow)
     - 0
     - repaired
     - 0
     - 0 (router)
     - 25,513
     - 3,646
     - `top_close <top_close.rst>`_
   * - sign-off top-9
     - cgh_top
     - whole run with --record on top-route-12 ECO: every check passes but IR (tool row); the record check failed only on the stale row cgh_top:record, removed afterwards
     - +0.006
     - 0
     - +0.006 (FF)
     - 0
     - passed
     - 25,513
     - 3,646
     - `top_close <top_close.rst>`_
   * - ir-top-1
     - cgh_top
     - tests/ir_top on top-route-12 ECO (sign-off top-9) with partition run 20's currents at every M7 crossing: VDD 1.44%, VSS 1.85% at the run's power, VSS over 1.8%
     - not run
     - not run
     - not run
     - not run
     - not run
     - 25,513 and 8 partitions
     - not counted
     - `ir_runs <ir_runs.rst>`_
   * - ir-flat-1
     - cgh_top, flat
     - tests/ir_flat on top-route-12 ECO with eight copies of partition-route-15: VDD 1.65%, VSS 1.86% at 1.25 times peak, within 3%
     - not run
     - not run
     - not run
     - not run
     - not run
     - 543,201 drawing power
     - not counted
     - `ir_runs <ir_runs.rst>`_
   * - bench-release partition
     - cgh_partition
     - design, mutants and coverage with the macro faults in the top's bench: the top's bench alone catches 86.7% of the draw and 90.0% in control (80.0% and 90.0% in sign-off 20), both benches 93.3% and 95%
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - `bench_release <bench_release.rst>`_
   * - bench-release top
     - cgh_top
     - design, bench, mutants and coverage with the macro faults: all pass, mutants 90% and 85% as in top-9, branches 98.0%
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - `bench_release <bench_release.rst>`_
   * - bench17 partition
     - cgh_partition
     - bench, coverage and mutants with the dim target, the bridge at one address and the partition bench's P2 with seq_last and cold P1 after P3: seed 2 both benches 96.7% and 85.0% (93.3% and 75.0% before), top's bench alone 93.3% and 75.0% (86.7% and 75.0%); default draw 93.3% and 95.0%, alone 86.7% and 90.0%, as in run 23
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - `bench_release <bench_release.rst>`_
   * - bench17 top
     - cgh_top
     - bench, coverage and mutants with the same benches: seed 2 93.3% and 80.0%, default draw 90.0% and 85.0%, both as before; lines 99.4%, branches 98.0%
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
     - `bench_release <bench_release.rst>`_
   * - partition-route-16
     - cgh_partition
     - partition-route-15's routed database, slew ECO again, supply pins cut at the top's M7 crossings (6,120 pieces), views with the fast view's outputs on the early path
     - +0.036
     - 0
     - +0.011
     - 0
     - 0 (router)
     - 64,703
     - 8,898
     - `closure <closure.rst>`_
   * - sign-off 21
     - cgh_partition
     - whole run with --record on partition-route-16: SIGNOFF PASS, figures as run 20
     - +0.036
     - 0
     - +0.011
     - 0
     - passed
     - 64,703
     - 8,898
     - `closure <closure.rst>`_
   * - sign-off 22
     - cgh_partition
     - whole run with --record on partition-route-16 with the bench's memory faults: SIGNOFF PASS, mutants by the top's bench alone 86.7% and 90.0%
     - +0.036
     - 0
     - +0.011
     - 0
     - passed
     - 64,703
     - 8,898
     - `closure <closure.rst>`_
   * - release partition-1
     - cgh_partition
     - signoff run --release on partition-route-16: SIGNOFF PASS, record compared (19 of 19)
     - +0.036
     - 0
     - +0.011
     - 0
     - passed
     - 64,703
     - 8,898
     - `closure <closure.rst>`_
   * - grid trials
     - cgh_top
     - top-route-12 with only its grid rebuilt, solved by tests/ir_top: M8 and M9 at 6.0 um and V6 3 x 7 give VDD 1.22% and VSS 1.67% (1.44% and 1.85% before)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 25,513
     - not counted
     - `closure <closure.rst>`_
   * - top-route-14
     - cgh_top
     - top-route-13's flow with the denser grid: detailed routing killed by the kernel (signal 9, out of memory) after 58 min, no database
     - not run
     - not run
     - not run
     - not run
     - not run
     - not counted
     - not counted
     - `closure <closure.rst>`_
   * - top-route-13
     - cgh_top
     - GDS on partition-route-16's views, after the slew, hold (136 delay buffers, 7 nets split) and setup ECOs (292 SLVT swaps at a 20 ps margin)
     - +0.002
     - 0
     - +0.006 (FF)
     - 0
     - 0 (router)
     - 25,929
     - 3,679
     - `closure <closure.rst>`_
   * - sign-off top-10
     - cgh_top
     - whole run on top-route-13's first ECO (5 ps setup margin): setup -7.0 ps at target_data[2], stopped after that check
     - -0.007
     - -0.062
     - not read
     - 0
     - not run
     - not read
     - not read
     - `closure <closure.rst>`_
   * - sign-off top-11
     - cgh_top
     - whole run with --record on top-route-13 after its ECOs: SIGNOFF PASS
     - +0.002
     - 0
     - +0.006 (FF)
     - 0
     - passed
     - 25,929
     - 3,679
     - `closure <closure.rst>`_
   * - flat-13
     - both
     - tests/flat on top-route-13 and partition-route-16 with sign-off's constraints: setup +2.2 ps, hold +8.7 ps at SS and +5.5 ps at FF, both modes, 993 drivers without parasitics and none with a load
     - +0.002
     - 0
     - +0.006 (FF)
     - not run
     - not run
     - not counted
     - not counted
     - `closure <closure.rst>`_
   * - ir-top-2, ir-flat-2
     - cgh_top, flat
     - tests/ir_top and tests/ir_flat on top-route-13 and partition-route-16: top VDD 1.44%, VSS 1.85% (over 1.8%); flat 1.65% and 1.86% at 1.25 times, within 3%
     - not run
     - not run
     - not run
     - not run
     - not run
     - 543,617 drawing power
     - not counted
     - `closure <closure.rst>`_
   * - partition-route-17
     - cgh_partition
     - release 1.0: ``make partition`` from a clean checkout of 7777121 (59 min); netlist, LEF and Liberty identical to partition-route-16's
     - +0.036
     - 0
     - +0.011
     - 0
     - passed
     - 64,703
     - 8,898
     - `release <release.rst>`_
   * - sign-off 23
     - cgh_partition
     - release 1.0: whole run with --record on partition-route-17: SIGNOFF PASS, runs/signoff.csv unchanged
     - +0.036
     - 0
     - +0.011
     - 0
     - passed
     - 64,703
     - 8,898
     - `release <release.rst>`_
   * - release partition-2
     - cgh_partition
     - release 1.0: signoff run --release on partition-route-17: SIGNOFF PASS, record compared (19 of 19)
     - +0.036
     - 0
     - +0.011
     - 0
     - passed
     - 64,703
     - 8,898
     - `release <release.rst>`_
   * - top-route-15
     - cgh_top
     - release 1.0: ``make top`` with the denser grid (M8 and M9 at 6.0 um, V6 3 x 7 a crossing), 106 min; 63 delay buffers, 6 nets split, 184 SLVT swaps
     - +0.006
     - 0
     - +0.007 (FF)
     - 0
     - 0 (router)
     - 26,034
     - 3,687
     - `release <release.rst>`_
   * - sign-off top-12
     - cgh_top
     - release 1.0: whole run with --record on top-route-15 after its ECOs: SIGNOFF PASS
     - +0.006
     - 0
     - +0.007 (FF)
     - 0
     - passed
     - 26,034
     - 3,687
     - `release <release.rst>`_
   * - release top-1
     - cgh_top
     - release 1.0: signoff run --release on top-route-15: SIGNOFF PASS, record compared (21 of 21)
     - +0.006
     - 0
     - +0.007 (FF)
     - 0
     - passed
     - 26,034
     - 3,687
     - `release <release.rst>`_
   * - flat-15, ir-top-3, ir-flat-3
     - both, cgh_top, flat
     - release 1.0: tests/flat passes (setup +5.8 ps, hold +8.5 ps at SS, +6.7 ps at FF); tests/ir_top passes (VDD 1.22%, VSS 1.67%); tests/ir_flat passes (VDD 1.51%, VSS 1.81% at 1.25 times)
     - +0.006
     - 0
     - +0.007 (FF)
     - not run
     - not run
     - not counted
     - not counted
     - `release <release.rst>`_
   * - partition views 17m
     - cgh_partition
     - partition-route-17's views written again with measured output tables (``VIEW_MEASURED_OUTPUTS``); the view check passes all three corners
     - not run
     - not run
     - not run
     - not run
     - not run
     - 64,703
     - not counted
     - `handoff <handoff.rst>`_
   * - top-route-15 ECO trial
     - cgh_top
     - release 1.0's routed top, its ECOs again with the SPEF read first and the port buffers taken out (91) and swapped (140): slack and electrical checks +10.5 ps and +4.5 ps at FF; DRC seed 2 passes
     - +0.011
     - 0
     - +0.004 (FF)
     - not run
     - passed
     - not counted
     - not counted
     - `hold_padding <hold_padding.rst>`_
   * - top-route-16
     - cgh_top
     - from synthesis on the measured partition views; hold ECO takes out 32 port buffers, swaps 135 and adds 97; setup ECO swaps 81 (113 min at 8 threads)
     - +0.007
     - 0
     - +0.005 (FF)
     - 0
     - passed
     - 26,718
     - 3,732
     - `hold_padding <hold_padding.rst>`_
   * - sign-off 24
     - cgh_partition
     - whole run with --record on partition-route-17 with the measured views: SIGNOFF PASS, figures equal to run 23's
     - +0.036
     - 0
     - +0.011
     - 0
     - passed
     - 64,703
     - not counted
     - `draws <draws.rst>`_
   * - sign-off top-13
     - cgh_top
     - whole run with --record on top-route-16: SIGNOFF PASS; hold +15.6 ps SS, +11.9 ps TT, +4.9 ps FF; IR 0.377% and 0.402%; port skew core_clk 16.3 ps SS, axi_clk 52.2 ps SS; clock slew 25.5 ps; 715.1 mW; mutants 90% and 85%
     - +0.007
     - 0
     - +0.005 (FF)
     - 0
     - passed
     - 26,718
     - 3,732
     - `hold_padding <hold_padding.rst>`_
   * - checks on top-route-16
     - both
     - scan (8 chains of 8,025 to 8,027 flops), MBIST (5,169 cycles, faults found), four-state, floorplan, flat timing (setup +7.1 ps, hold +8.2 ps SS, +4.9 ps FF, both modes), tests/ir_top (VDD 1.22%, VSS 1.67%) and tests/ir_flat (VDD 1.51%, VSS 1.81% at 1.25 times) pass; hand-off and view check pass
     - +0.007
     - 0
     - +0.005 (FF)
     - not run
     - not run
     - not counted
     - not counted
     - `handoff <handoff.rst>`_
   * - draws
     - both
     - DRC seeds 2, 3 and 4 of the partition and of the top pass (the top's seed 4 on top-route-16, 1,631 of its 3,078 windows in four draws); mutant seed 2 of both levels passes
     - not run
     - not run
     - not run
     - not run
     - passed
     - not counted
     - not counted
     - `draws <draws.rst>`_
   * - partition-route-18
     - cgh_partition
     - release 1.1: ``make partition`` from a clean checkout of f9203da beside the locked limits (61 min); netlist, LEF and Liberty identical to partition-route-17's with its measured views, GDS equal but for its time stamps
     - +0.036
     - 0
     - +0.011
     - 0
     - passed
     - 64,703
     - 8,898
     - `release <release.rst>`_
   * - sign-off 25
     - cgh_partition
     - release 1.1: whole run with --record on partition-route-18: SIGNOFF PASS, lock check passes, runs/signoff.csv unchanged
     - +0.036
     - 0
     - +0.011
     - 0
     - passed
     - 64,703
     - 8,898
     - `release <release.rst>`_
   * - release partition-3
     - cgh_partition
     - release 1.1: signoff run --release on partition-route-18: SIGNOFF PASS, lock check passes, record compared (19 of 19); top's bench alone 86.7% and 90.0% of mutants
     - +0.036
     - 0
     - +0.011
     - 0
     - passed
     - 64,703
     - 8,898
     - `release <release.rst>`_
   * - top-route-17
     - cgh_top
     - release 1.1: ``make top`` (117 min); 32 port-path buffers taken out, 135 swapped, 97 added, 81 SLVT swaps; final database and netlist identical to top-route-16's
     - +0.007
     - 0
     - +0.005 (FF)
     - 0
     - 0 (router)
     - 26,718
     - 3,732
     - `release <release.rst>`_
   * - sign-off top-14
     - cgh_top
     - release 1.1: whole run with --record on top-route-17 after its ECOs: SIGNOFF PASS, lock check passes, runs/signoff.csv unchanged
     - +0.007
     - 0
     - +0.005 (FF)
     - 0
     - passed
     - 26,718
     - 3,732
     - `release <release.rst>`_
   * - release top-2
     - cgh_top
     - release 1.1: signoff run --release on top-route-17: SIGNOFF PASS, lock check passes, record compared (21 of 21)
     - +0.007
     - 0
     - +0.005 (FF)
     - 0
     - passed
     - 26,718
     - 3,732
     - `release <release.rst>`_
   * - checks on top-route-17
     - both, cgh_top, flat
     - release 1.1: tests/flat passes (setup +7.1 ps, hold +8.2 ps at SS, +4.9 ps at FF); tests/ir_top passes (VDD 1.22%, VSS 1.67%); tests/ir_flat passes (VDD 1.51%, VSS 1.81% at 1.25 times); scan, MBIST, four-state and floorplan pass
     - +0.007
     - 0
     - +0.005 (FF)
     - not run
     - not run
     - not counted
     - not counted
     - `release <release.rst>`_
   * - views of partition-route-18 again
     - cgh_partition
     - slow, typical and fast views with measured transitions and clock-tree arcs through the timer's latency report (flow of 8010c65); the view check passes all corners; the fast view later back to the model's transitions (5593e1f), byte for byte release 1.1's
     - +0.036
     - 0
     - +0.011
     - 0
     - not run
     - 64,703
     - not counted
     - `handoff <handoff.rst>`_
   * - top-route-18, sign-off top-15
     - cgh_top
     - from synthesis on those views (111 min): SIGNOFF FAIL, slew over 320 ps at 7 repeaters on scan_out[7] nets (the ECO split the partitions' bist_fail nets instead) and 63.6 ps of clock slew at TT on u_regs/write_data[8]
     - +0.010
     - 0
     - +0.006 (FF)
     - 0
     - passed
     - 26,984
     - not counted
     - `handoff <handoff.rst>`_
   * - top-route-18 ECO again, sign-off top-16
     - cgh_top
     - ECOs of 6c4d1d0 on the routed database: the scan_out[7] nets split 5 um from their pins, a leaf buffer at write_data[8]; SIGNOFF PASS (29 passed)
     - +0.010
     - 0
     - +0.006 (FF)
     - 0
     - passed
     - 26,985
     - 3,752
     - `handoff <handoff.rst>`_
   * - checks on top-route-18
     - both, cgh_top, flat
     - tests/flat: no slew or load violation, setup +10.0 ps, hold +8.7 ps at SS, hold -0.2 ps at FF in both modes (u_part7 scan_out[7] into g_up_column[3].u_data/q[61]/SI): FLAT FAIL; scan, MBIST, four-state, floorplan and tests/ir_top (1.22%, 1.67%) pass
     - +0.010
     - 0
     - -0.0002 (FF, flat)
     - not run
     - not run
     - not counted
     - not counted
     - `handoff <handoff.rst>`_
   * - flat check on release 1.1
     - flat
     - tests/flat with slew and load limits on top-route-17 and partition-route-18: 2 pins over 320 ps at SS (345.7 and 341.1 ps, scan_out[7] nets) in func and shift: FLAT FAIL
     - +0.007
     - 0
     - +0.005 (FF)
     - not run
     - not run
     - not counted
     - not counted
     - `handoff <handoff.rst>`_
   * - views of partition-route-18 as tables
     - cgh_partition, cgh_top
     - views over the allowed transitions and shift views of both levels on partition-route-18 and top-route-18: every arc within 0.56 ps at both bounds and a point inside; the top fails on its partition clock pins (31.8 to 131.8 ps against 30 ps)
     - +0.036
     - 0
     - +0.011
     - 0
     - not run
     - 64,703
     - not counted
     - `handoff <handoff.rst>`_
   * - port check on release 1.1
     - both
     - scripts/check_floorplan.py with the 10 um port reach: partition 7 ports beyond it placed and 9 routed (scan_out[7] 145.8 um), top 156 placed and 175 routed: FAIL
     - not read
     - not read
     - not read
     - not run
     - not run
     - not counted
     - not counted
     - `ports <ports.rst>`_
   * - partition-route-19
     - cgh_partition
     - from partition-route-18's floorplan with the port cells beside their pins (farthest 3.71 um routed, 280 ports) and the views as tables; sign-off run 26 (no record): SIGNOFF PASS, IR 0.456% and 0.374%
     - +0.043
     - 0
     - +0.009 (FF)
     - 0
     - passed
     - 64,777
     - not counted
     - `ports <ports.rst>`_
   * - sign-off run 27
     - cgh_partition
     - partition-route-19 again with the RTL of 5fcf990 (the checks armed after a 12-cycle reset): SIGNOFF PASS (29 passed), record compared 19 of 19
     - +0.043
     - 0
     - +0.009 (FF)
     - 0
     - passed
     - 64,777
     - not counted
     - `ports <ports.rst>`_
   * - top-route-19, sign-off top-17
     - cgh_top
     - from top-route-18's floorplan on partition-route-19's table views (106 min with the ECOs): port cells beside their pins, a clock buffer at each partition pin; top-17 stopped after its gate-level runs failed pass_count_below_limit in slot 4 at 4 ns from a random start (the partition's checks armed on a reset glitch)
     - +0.009
     - 0
     - +0.005 (FF)
     - 0
     - not run
     - 27,686
     - not counted
     - `ports <ports.rst>`_
   * - sign-off top-18
     - cgh_top
     - the RTL of 5fcf990: gate-level runs pass (24 of 24); power, IR and levels stopped because partition run 27 had emptied its folder, and the record failed on cell area (3,806.4 against 3,731.6 um2) and wire length (484,000 against 468,590 um) beyond 2%: SIGNOFF FAIL
     - +0.009
     - 0
     - +0.005
     - 0
     - passed
     - 27,686
     - 3,806
     - `ports <ports.rst>`_
   * - checks on top-route-19
     - both, flat
     - tests/flat (setup +9.2 ps, hold +15.3 ps at SS and +4.9 ps at FF, no slew or load violation; partition clock pins 20.9 to 32.4 ps at SS: FLAT FAIL, 2 misses); tests/ir_top 1.22% and 1.67%; scan, MBIST, four-state and the floorplan check with the port reach pass
     - +0.009
     - 0
     - +0.005 (FF, flat)
     - not run
     - not run
     - not counted
     - not counted
     - `ports <ports.rst>`_
   * - sign-off top-19
     - cgh_top
     - top-route-19 with the RTL of 5fcf990 and partition run 27 in place, with --record: SIGNOFF PASS (29 passed), IR 0.400% and 0.356%, clock slew 31.7 ps at TT; runs/signoff.csv now holds these figures
     - +0.009
     - 0
     - +0.005 (FF)
     - 0
     - passed
     - 27,686
     - 3,806
     - `ports <ports.rst>`_
   * - hand-off and flat IR on top-route-19
     - both, flat
     - views of both levels and modes by make handoff-views, collection (HANDOFF PASS) and the view check at the transitions' bounds (VIEWS CHECK PASS, worst -0.70 ps); tests/ir_flat 1.21% and 1.45% (1.51% and 1.81% at 1.25 times): IR FLAT PASS
     - +0.009
     - 0
     - +0.005 (FF)
     - not run
     - not run
     - not counted
     - not counted
     - `handoff <handoff.rst>`_
   * - tree-stage trial on top-route-19's placement
     - cgh_top
     - tree stage with commits 7278767 and d44a437: no clock after ``sta::network_changed`` (worst slack INF, SDC without create_clock); with 1bfcebc the figures of top-route-19 (3,110 endpoints short of hold, 35 buffers, RSZ-0064)
     - -0.058
     - not read
     - -0.115
     - not run
     - not run
     - not counted
     - not counted
     - `release <release.rst>`_
   * - release run of 1bfcebc
     - both
     - make release on a clean clone: partition built (85 min), its sign-off SIGNOFF FAIL on electrical only (30 pins over 320 ps at FF on ``u_target/net5317``; setup +37.5 ps, hold +17.2 ps at SS and +8.9 ps at FF, IR 0.456%); top stopped in global route (GRT-0232 after the repair); stopped at 2 h 16 min
     - +0.037 (partition)
     - 0
     - +0.009 (partition, FF)
     - 1 track in 15 gcells (top)
     - partition 0
     - partition 64,756
     - not counted
     - `release <release.rst>`_
   * - global-route trials on the release run's top
     - cgh_top
     - from its tree database: 100 congestion iterations passed the incremental pass and stopped in legalisation (DPL-0033, a resized held port buffer); with the held cells free during the stage it ended with no overflow
     - -0.016
     - -0.022
     - -0.004
     - 0
     - not run
     - not counted
     - not counted
     - `release <release.rst>`_
   * - slew ECO trial on the release run's partition
     - cgh_partition
     - eco_fix.tcl slew part after the SLVT swaps (commits 1ba1520, 59eabfc), 4 threads: one net split, route with no violation; whole sign-off run without --record: SIGNOFF PASS (29 passed), electrical 13 of 13
     - +0.037
     - 0
     - +0.009 (FF)
     - 0
     - 0
     - 64,757
     - 8,899
     - `release <release.rst>`_
   * - route trial on the release run's top
     - cgh_top
     - from the global-route trial's database: detailed route with no violation (45 min), the three ECOs; sign-off --only slack,electrical: electrical passes, setup +7.3 ps, hold -1.6 ps at FF on one scan hop in u_xchg (SIGNOFF FAIL on slack)
     - +0.007
     - 0
     - -0.002 (FF)
     - 0
     - 0 (router)
     - not counted
     - not counted
     - `release <release.rst>`_
   * - partition-route-20, sign-off run 28
     - cgh_partition
     - from an empty build folder (87 min at 8 threads), the slew ECO split one net; sign-off at commit 39ee1a8 with the power window and the shift constraints, with --record: SIGNOFF PASS (28 passed), power 95.17 mW, IR 0.529% and 0.433%
     - +0.037
     - 0
     - +0.009 (FF)
     - 0
     - 0
     - 64,757
     - 8,899
     - `build_20 <build_20.rst>`_
   * - top-route-20, global route
     - cgh_top
     - from an empty build folder at commit 0abcc65 on partition-route-20's views: 100 congestion iterations, no overflow
     - -0.011
     - not read
     - not read
     - 0
     - not run
     - not counted
     - not counted
     - `build_20 <build_20.rst>`_
   * - top-route-20, sign-off top-20
     - cgh_top
     - detailed route with no violation; the hold and slew ECO stopped twice on DRT-1231 and routed with three nets taken off (commit 39ee1a8); sign-off with --record: SIGNOFF PASS (29 passed), power 783.6 mW, IR 0.343% and 0.349%; own checks: flat timing passes, tests/ir_top VSS 1.88% fails, 74 port cells beyond 10 um fail
     - +0.008
     - 0
     - +0.005 (FF)
     - 0
     - 0
     - 26,918
     - 3,760
     - `build_20 <build_20.rst>`_
   * - top-route-21, global route
     - cgh_top
     - from synthesis at commit f8c2395 with the M8 grid of commit 762b794, on partition-route-20's views: the first attempt kept the port cells FIRM and dont-touch and stopped in the repair (RSZ-3006), the second stopped moving a held port cell (ODB-0360); at commit b683c13 74 port cells moved back within 8.51 um of their pins after the repair, no overflow (slack read before they moved)
     - -0.011
     - -0.026
     - not read
     - 0
     - not run
     - not counted
     - not counted
     - `build_21 <build_21.rst>`_
   * - top-route-21, sign-off top-21
     - cgh_top
     - detailed route with no violation; the ECO stage at commit 2e96b32 routed with no violation at its first attempt (the first stopped on the unsubstituted DRC report name, ODB-0269); sign-off with --record: SIGNOFF PASS (29 passed), power 783.6 mW, IR 0.473% and 0.369%; own checks: tests/ir_top VDD 1.70% and VSS 1.66%, every port cell within 10 um, flat timing and flat IR (1.88% at 1.25 times) pass
     - +0.006
     - 0
     - +0.005 (FF)
     - 0
     - 0
     - 26,950
     - 3,762
     - `build_21 <build_21.rst>`_
   * - partition-route-20, sign-off run 29
     - cgh_partition
     - the database of partition-route-20 unchanged; sign-off again at commit 88302db with --record: SIGNOFF PASS (28 passed), power 95.18 mW over the top workload's busy window, IR 0.529% and 0.433%
     - +0.037
     - 0
     - +0.009 (FF)
     - 0
     - 0
     - 64,757
     - 8,899
     - `build_22 <build_22.rst>`_
   * - top-route-22, global route
     - cgh_top
     - from synthesis at commit 88302db (the P3 shift from the target's amplitude OR) on partition-route-20's views: no overflow after 4 congestion iterations, 1,346 hold buffers, 75 port cells moved back within 8.51 um of their pins
     - -0.009
     - -0.022
     - +0.015
     - 0
     - not run
     - not counted
     - not counted
     - `build_22 <build_22.rst>`_
   * - top-route-22, sign-off top-22
     - cgh_top
     - detailed route with no violation; the hold and slew ECO routed with no violation at its first attempt; sign-off at commit 88302db with --record: SIGNOFF PASS (29 passed), power 783.6 mW, IR 0.465% and 0.396%; own checks in runs/build_22.rst
     - +0.008
     - 0
     - +0.006 (FF)
     - 0
     - 0
     - 27,787
     - 3,834
     - `build_22 <build_22.rst>`_
