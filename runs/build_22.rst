Top-route-22
============

The top was built again from synthesis for the change of commit 88302db: the target input keeps the
OR of each buffer's amplitudes, and the sequencer gives P3 of a sub-frame's first iteration shift
``b - 2`` from it (runs/bench_quality.rst). The change is in the top's RTL alone, so the top was
built on partition-route-20 and its views, unchanged (runs/build_20.rst). Every stage ran at 8
threads from commit 88302db, in 2 h 53 min from synthesis to the final report. The partition's
sign-off ran again at the same commit beside the build.

Partition sign-off run 29
-------------------------

Sign-off run 29 on partition-route-20 at commit 88302db, with ``--record`` and 6 threads, gave
SIGNOFF PASS (28 passed) in 42 minutes. Its figures are those of run 28 except power, which is taken
over the busy window of the top's workload run and reads 95.18 mW where it read 95.17 mW, since the
tiles of that run changed with the shift. Setup +37.5 ps, hold +16.1 ps at SS and +8.8 ps at FF, IR
0.529% (VDD) and 0.433% (VSS), 64,757 cells, lines 99.8% and branches 99.35%, mutants 93.3% and
95.0% in control.

Top build
---------

- Synthesis: the RTL adds 28 flops to the top (the amplitude OR of the target being loaded and of
  each buffer, and the shift of P3).
- Clock tree: the stage's hold repair ended short of its margin, at -28.8 ps on the new flop
  ``u_target_in/target_or1[7]``'s scan input, with 236 hold buffers::

      [WARNING RSZ-0064] Unable to repair all hold checks within margin.

  The scan chain runs from ``u_seq/sat_count[28]`` in the spine to that flop in the south pocket,
  whose clock arrives 166 ps later with placement parasitics. The repair at global route, which
  does the work in every build since the tree stage's slews went stale (runs/release.rst), found
  926 endpoints and added 1,346 hold buffers.
- Global route: no overflow after 4 extra congestion iterations, where top-route-21 needed 100.
  ``post_global_route.tcl`` moved 75 port cells back, farthest 8.51 um from its pin.
- Detailed route: no violation, in 56 minutes.
- Hold and slew ECO: 2 nets split, 222 delay buffers added and 87 taken out, 140 cells made faster.
  The three nets of ``ECO_REROUTE_PINS`` were taken off first, the route ended with no violation,
  and no pin went without an access point, so the retry on DRT-1231 did not run.
- Setup ECO: 31 cells swapped to SLVT (3 paths short of 5 ps). The flow's final report reads setup
  +8.0 ps.

Sign-off
--------

Sign-off run top-22 at commit 88302db, with ``--record`` and 8 threads, gave SIGNOFF PASS (29 passed)
in 79 minutes::

    slack setup/func/SS 0.007978 ns (at least 0), u_seq/state[1]$_SDFFE_PN0P_/QN to u_seq/drop_row[3]$_DFFE_PP_/D
    slack hold/func/SS 0.007489 ns (at least 0), g_down_column[0].u_data/q[26]$_DFF_P_/QN to u_regs/s_axi_rdata[23]$_SDFFCE_PN0P_/SI
    slack hold/func/FF 0.006273 ns (at least 0), g_up_column[1].u_data/q[47]$_DFF_P_/QN to g_down_half[0].u_data/q[93]$_DFF_P_/SI
    power 783.6 mW on the run test=workload, mode func, corner TT
    ir drop/VDD 0.46543 % (at most 1.8), 3.26 mV at clkbuf_leaf_334_core_clk_regs (399.438, 8.37)
    ir drop/VSS 0.39629 % (at most 1.8), 2.77 mV at clkbuf_leaf_338_core_clk_regs (384.264, 8.1)
    SIGNOFF PASS cgh_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-21 (top-21)
     - top-route-22 (top-22)
   * - setup at SS
     - +6.4 ps
     - +8.0 ps
   * - hold at SS, TT, FF
     - +19.0, +14.6, +5.0 ps
     - +7.5, +15.9, +6.3 ps
   * - power
     - 783.6 mW
     - 783.6 mW
   * - sign-off IR, VDD and VSS
     - 0.473%, 0.369%
     - 0.465%, 0.396%
   * - clock slew at TT
     - 41.3 ps
     - 31.1 ps
   * - port skew, core_clk and axi_clk, worst corner
     - 18.2 ps (FF), 28.2 ps (SS)
     - 31.1 ps (SS), 26.8 ps (SS)
   * - routed cells, std-cell area
     - 26,950, 3,762 um2
     - 27,787, 3,834 um2
   * - lines and branches
     - 99.4%, 98.1%
     - 99.5%, 98.1%
   * - mutants, all and control
     - 90%, 85%
     - 90%, 85%

The top's new hold minimum at SS is a scan path into the AXI read data register. Its worst
``core_clk`` port register is clocked 31.1 ps before the mean at SS against the limit of 47.2 ps.
Sign-off's figures for the workload (8,606 cycles an iteration, 28.5 iterations a sub-frame, 227
cycles of sub-frame overhead, 5,169 BIST cycles) are those of top-21.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan (``make check-floorplan``)
     - passes: every one of the top's 241 ports and the partition's 280 has its cell within 10 um
       of the pin, SLVT 4.6% of the top's 27,787 cells and 1.5% of the partition's 64,757
   * - top IR with the partitions' currents (``tests/ir_top``)
     - passes: VDD 1.70%, VSS 1.66% against 1.8% (2.12% and 2.07% at 1.25 times), the partition's
       3,024 VDD and 3,096 VSS feed points drawing 95.19 and 95.18 mW
   * - ``tests/clocked`` on both final databases
     - passes: 4,472 top and 7,483 partition clock pins clocked in all five modes, no clock gate arc
       disabled
   * - scan shift (``tests/scan``) on the final netlists
     - passes: 8 chains of 8,028 to 8,030 flops, 4,459 top and 7,472 partition scan flops on them,
       16,076 shift cycles
   * - memory BIST (``tests/mbist``) on the final netlists
     - passes: 5,169 cycles with ``test_mode`` at 1, and the two fault runs (seeds 6 and 11) find
       each injected fault
   * - flat timing (``tests/flat``)
     - passes: setup +8.0 ps, hold +7.5 ps at SS and +6.3 ps at FF in both modes, no slew or load
       violation, 0 of 64,328 clock pins without an edge, each partition's ``core_clk`` pin 6.2 to
       12.6 ps at SS and FF
   * - flat IR (``tests/ir_flat``)
     - passes: VDD 1.50%, VSS 1.50% at the run's power, 1.88% at 1.25 times against 3%
   * - four-state simulation (``tests/fourstate``)
     - passes, on the RTL of commit 6bcecda in the CI run on it
   * - hand-off (``make -j6 handoff``)
     - passes: every view of both levels written from these databases, each in a session of its own
       corner, and all within 1 ps of each level's own timing (worst -0.68 ps, the top's slow hold at
       ``s_axi_wdata[11]`` in both modes)

The IR maps in runs/ are drawn again from sign-off run 29, ``tests/ir_top`` and ``tests/ir_flat``
(``make ir-maps``), and the pictures of both levels from their final databases (``make pictures``).

Not run or not judged
---------------------

- No ``--release`` run and no ``make release`` on main.
- The partition was not built again: no partition input changed.
- The retry on DRT-1231 has not run on a real stop. The three pins of ``ECO_REROUTE_PINS`` are
  still taken off before the ECO route.
- The tree stage's hold repair ended short of its margin; only the repair at global route and the
  ECO stage bring hold to sign-off.
