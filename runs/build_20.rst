Partition-route-20 and top-route-20
===================================

Both levels were built again from an empty build folder on a new machine, with the block exponent
of commit 7948924, the shift constraints of commit 8253e5d and the power window of commit fa95891.
The partition was placed and routed from a checkout of commit f595c0e. Its flow inputs are those of
the commits above, since the partition's RTL did not change and its flow reads the constraints in
the ``flow`` mode, which commit 8253e5d left as it was (``write_sdc`` gives the same file). The top
was built from commit 0abcc65, and its ECO stage ran again with the pins of commit 39ee1a8. Both
were signed off at commit 39ee1a8 with ``--record``. Every stage ran at 8 threads.

Partition-route-20
------------------

The build took 87 minutes. Detailed routing ended with no violation, and the slew ECO split one net
(``u_target/place5326``, 104 loads, 336.6 ps at FF before). The flow's final report reads setup
+37.5 ps with no slew, setup or hold violation. Sign-off run 28 gave SIGNOFF PASS (28 passed)::

    PASS  slack        36 of 36 items passed, 119 s
    PASS  electrical   13 of 13 items passed, 119 s
    figures: ... power_mw=95.172 period_ns=0.943 setup_slack_ns=0.037458 hold_slack_ns=0.008778 ...
    SIGNOFF PASS cgh_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

In shift the worst setup is now the gating check from ``scan_en`` to the datapath gate's ``SE``
(+3,303.5 ps at SS). The gated registers' scan hops are timed in shift with the same hold as in
the functional mode (+16.1 ps at SS, +8.8 ps at FF).

Power over the busy window
--------------------------

Sign-off now takes power between the bench figures ``busy_start_ns`` and ``busy_end_ns`` of the
workload run. Its power check says so::

    activity is counted from 26835 to 83556 ns of the run's 99370

The same database, signed off for power alone with a copy of the configuration that has no window,
read the whole run:

.. list-table::
   :header-rows: 1

   * - partition-route-20
     - whole run (0 to 99,370 ns)
     - busy window (26,835 to 83,556 ns)
   * - power
     - 86.86 mW
     - 95.17 mW
   * - IR drop VDD, VSS (limit 0.6%)
     - not run
     - 0.529%, 0.433%

``tests/ir_top`` and ``tests/ir_flat`` now fail unless each sign-off run's power check counted
exactly the busy window that its bench printed. On the whole-run report above the check fails::

    build/signoff/partition_whole_run/report.json gives no busy window (bench_busy_start_ns, bench_busy_end_ns)

and on a copy of run 28's report whose counted span was set to start at 0 ns::

    counts power from 0 to 83556 ns, not over the busy window 26835 to 83556 ns

Top-route-20
------------

Global routing ended with no overflow and setup -11.1 ps. The worst path was the new shift choice
in the sequencer (``u_seq/drop_row[3]``), which repair met at +15 ps before the incremental route.
Detailed routing ended with no violation.

The hold and slew ECO stopped twice on DRT-1231, on pins that it had not moved, each time after
about ten minutes of routing::

    [ERROR DRT-1231] Pin u_seq/drop_row\[3\]$_DFFE_PP_/SE does not have access point
    [ERROR DRT-1231] Pin u_xchg/g_destination\[6\].u_data/stage\[58\]$_DFF_P_/D does not have access point

The second came in the router's second optimisation pass, after the first pin's net had been taken
off. With the nets of both pins and of the earlier ``u_phase_out/fifo_data[149]`` taken off and
routed again (commit 39ee1a8), the ECO routed with no violation: 4 nets split, 135 delay buffers
added and 71 taken out. The setup ECO swapped 38 cells to SLVT. The flow's final report reads setup
+7.9 ps with no violation.

Sign-off run top-20 gave SIGNOFF PASS (29 passed)::

    slack setup/func/SS 0.007852 ns (at least 0), u_xchg/g_source[3].u_data/q[25]$_DFF_P_/QN to u_xchg/g_destination[7].u_data/stage[89]$_DFF_P_/D
    slack hold/func/FF 0.00536 ns (at least 0), g_down_column[1].u_data/q[9]$_DFF_P_/QN to g_down_column[1].u_control/q[2]$_SDFF_PN0_/SI
    slack setup/shift/SS 4.7739 ns (at least 0), scan_en to u_part3/scan_en
    power total 783.6 mW on the run test=workload, mode func, corner TT
    ir drop/VSS 0.34886 % (at most 1.8), 2.44 mV at clkbuf_leaf_342_core_clk_regs (390.852, 8.1)
    SIGNOFF PASS cgh_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``tests/clocked`` on both final databases
     - passes: 7,483 partition and 4,444 top clock pins clocked in all five modes, no clock gate arc
       disabled
   * - flat timing (``tests/flat``)
     - passes: setup +7.9 ps, hold +16.1 ps at SS and +5.4 ps at FF in both modes, 0 of 64,300
       clock pins without an edge, each partition's ``core_clk`` pin 6.2 to 12.6 ps at SS and FF
       (5 to 30 ps allowed)
   * - scan shift (``tests/scan``) and memory BIST (``tests/mbist``) on the final netlists
     - pass
   * - four-state reset simulation
     - passes (on the RTL of commit 0abcc65)
   * - floorplan (``make check-floorplan``)
     - fails on the top's 74 south-pocket port cells at 11.8 to 25.0 um from their pins
   * - top IR with the partitions' currents (``tests/ir_top``)
     - fails: VDD 1.31%, VSS 1.88% against 1.8%
   * - hand-off (``make handoff``)
     - passes: every view of both levels written from these databases, the shift views with the
       new constraints, all within 1 ps of each level's own timing (worst -0.69 ps)
   * - flat IR (``tests/ir_flat``)
     - passes: VDD 1.71%, VSS 2.05% at 1.25 times peak against 3%

The port cells were within reach after the tree stage and moved 14 to 17 um west during global
routing (``input118``, the cell of ``target_data[3]``, from x 392.7 to 378.5 um), where the repair
frees the held cells so that they can be legalised (commit 59eabfc). Its trial on a copy in the
last build was judged by slack and electrical checks alone, so this was not seen then.

``tests/ir_top`` reads::

    ir_top: the partition's run takes its power from 26835 to 83556 ns
    ir_top: the top's run takes its power from 26835 to 83556 ns
    ir_top: 3024 VDD feed points of the partition draw 95.18 mW (run 95.17 mW), at most 1012.9 uA
    ir_top: 3096 VSS feed points of the partition draw 95.17 mW (run 95.17 mW), at most 1449.0 uA
    ir_top: 26918 top instances draw 22.2 mW, 8 partitions 761.4 mW at their crossings
    ir_top: VDD drops 9.19 mV, 1.31% at the run's power (limit 1.8%), 1.64% at 1.25 times
    ir_top: VSS drops 13.20 mV, 1.88% at the run's power (limit 1.8%), 2.35% at 1.25 times
    IR TOP FAIL

The worst VSS nodes are the loads at x 115.2 um in slots 0 and 4, the crossings on the M7 column over
the 32x46 register file in the two west slots. At the whole run's power the same grid read 1.67%
(release 1.0, runs/ir_runs.rst), and the busy window raises the partition's current by 9.6%. Both
misses need the top laid out again and stand in signoff/pending.

Not run or not judged
---------------------

- No ``--release`` run and no ``make release`` on main. The partition was placed and routed from
  a checkout of commit f595c0e, not of the commit that signed it off.
- The ECO stage's list of pins to route afresh is that of this build, found by two failed ECO
  routes. A build that differs in any stage can stop on other pins.
- Sign-off's ``exceptions`` figure fell by one at each level (4 to 3, 6 to 5). The only change to
  the constraints is the shift mode's case analysis, and which item the figure no longer counts
  was not traced.
