Top-route-21
============

The top was built again from synthesis to cover the two misses of top-route-20 (runs/build_20.rst):
the top's VSS drop with the partitions' currents and the reach of 74 south-pocket port cells. It
uses partition-route-20 and its sign-off run 28 unchanged, since no partition input changed. The
top was built from commit f8c2395, its global route from commit b683c13, and its ECO stage from
commit 2e96b32, every stage at 8 threads. It was signed off at commit 2e96b32 with ``--record``.

Top grid
--------

M8 now repeats VSS, VDD, VSS, VDD, VSS every 15 um, where it alternated every 6 um. The trials that
chose the pattern and its offset are in runs/ir_runs.rst. The grid changes M8 and its V7 and V8
cuts alone, and placement ended with the same legalized wirelength as top-route-20 (438,085.5 um).

Port cells at global route
--------------------------

The first attempt kept the port cells FIRM and dont-touch through global route (commit 762b794).
The repair then stopped on the first net that loads one::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'wire424/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net net7466

The held cells are free to legalise through the stage again, and ``post_global_route.tcl`` now
holds them again and moves each port cell beyond 10 um of its pin to the nearest free site within
reach, then legalises and routes the moved nets incrementally (commit f8c2395). The second attempt
stopped in ``port_cells.tcl``, which changed the orientation of a held cell::

    [ERROR ODB-0360] Attempt to change the orientation of FIRM instance output153

The script now frees a held cell before it moves it (commit b683c13). Tried on top-route-20's
global-routed database first, the hook moved the 74 cells back, farthest 8.51 um from its pin, and
``check_floorplan.py --ports-only`` passed on all 241 ports. Top-route-21 printed the same::

    pre_global_route: 457 held cells free to legalise in this stage
    post_global_route: 457 cells held again
    port_cells: 74 port cells moved beside their pins, farthest 8.51 um, 0 port nets held from repair
    max displacement           14.3 u

Detailed routing ended with no violation in 42 minutes.

ECO route
---------

The hold and slew ECO now routes again, up to four times, after taking off the net of any pin that
the router reports without an access point (DRT-1231). The first run routed with no violation and
then stopped on the report's name, which ``tee`` had passed on unsubstituted::

    [ERROR ODB-0269] Unable to open $::env(REPORTS_DIR)/6_eco_drc.rpt to write markers

With the command built as a list (commit 2e96b32) the ECO stage ran again from the hold and slew
ECO's apply step. It routed with no violation at the first attempt: 3 nets split, 144 delay buffers
added and 47 taken out, 173 port-path delay buffers made faster. No pin went without access, with
the three nets of ``ECO_REROUTE_PINS`` taken off first, so the retry did not run in this build. The
setup ECO swapped 45 cells to SLVT. The flow's final report reads setup +6.4 ps with no violation.

Sign-off
--------

Sign-off run top-21 gave SIGNOFF PASS (29 passed)::

    slack setup/func/SS 0.006383 ns (at least 0), g_slot_up[4].u_stat_data/q[0]$_DFF_P_/QN to u_seq/first_sat[24]$_DFF_P_/D
    slack hold/func/FF 0.005025 ns (at least 0), g_down_column[1].u_data/q[10]$_DFF_P_/QN to g_slot_up[0].u_stat_data/stage[30]$_DFF_P_/SI
    power 783.6 mW on the run test=workload, mode func, corner TT
    ir drop/VDD 0.47257 % (at most 1.8), 3.31 mV at clkbuf_leaf_339_core_clk_regs (401.49, 8.37)
    ir drop/VSS 0.36914 % (at most 1.8), 2.58 mV at clkbuf_leaf_345_core_clk_regs (384.264, 7.02)
    SIGNOFF PASS cgh_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-20 (top-20)
     - top-route-21 (top-21)
   * - setup at SS
     - +7.9 ps
     - +6.4 ps
   * - hold at SS, TT, FF
     - +19.6, +14.3, +5.4 ps
     - +19.0, +14.6, +5.0 ps
   * - power
     - 783.6 mW
     - 783.6 mW
   * - sign-off IR, VDD and VSS
     - 0.343%, 0.349%
     - 0.473%, 0.369%
   * - clock slew at TT
     - 40.5 ps
     - 41.3 ps
   * - routed cells
     - 26,918
     - 26,950

Sign-off's own IR check reads the top's cells alone, and VDD rises with two M8 straps in five.


Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - floorplan (``make check-floorplan``)
     - passes: every one of the top's 241 ports has its cell within 10 um of the pin, SLVT 4.6% of
       26,950 cells
   * - top IR with the partitions' currents (``tests/ir_top``)
     - passes: VDD 1.70%, VSS 1.66% against 1.8% (runs/ir_runs.rst)
   * - ``tests/clocked`` on both final databases
     - passes: 4,444 top clock pins clocked in all five modes, no clock gate arc disabled
   * - scan shift (``tests/scan``) and memory BIST (``tests/mbist``) on the final netlists
     - pass
   * - flat timing (``tests/flat``)
     - passes: setup +6.4 ps, hold +16.1 ps at SS and +5.0 ps at FF in both modes, 0 of 64,300
       clock pins without an edge, each partition's ``core_clk`` pin 6.2 to 12.6 ps at SS and FF
   * - flat IR (``tests/ir_flat``)
     - passes: VDD 1.50%, VSS 1.50% at the run's power, 1.88% at 1.25 times against 3%
   * - hand-off (``make handoff``)
     - passes: every view of both levels written from these databases (``make -j6 handoff``), all
       within 1 ps of each level's own timing (worst -0.67 ps, the top's slow functional hold at
       ``s_axi_araddr[8]``)


Not run or not judged
---------------------

- No ``--release`` run and no ``make release`` on main.
- The partition was not built again. Its ECO script now has the retry on DRT-1231, which its build
  never reached.
- The retry on DRT-1231 has not run on a real stop. The three pins of ``ECO_REROUTE_PINS`` are
  still taken off before the ECO route, and no other pin went without access.
- Sign-off's ``exceptions`` figure is 5 at the top, as in top-20. Its fall by one at each level in
  build 20 matches the shift mode's two case analyses on ``scan_en`` and ``test_mode`` becoming one
  on the scan flops' ``SE`` pins (commit 8253e5d). The figure's counting rule was not read.
