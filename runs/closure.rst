Cut supply pins, the fast partition view, flat timing and the top's grid
========================================================================

Partition-route-16
------------------

The partition's VDD and VSS pins were its 72 M6 straps a rail, each one pin shape across the whole
block. Sign-off's IR check takes a hardened block's current into the top's grid at its pin shapes,
so each partition's current entered the top at the middle of every strap (sign-off run top-9: 2.07%
on VDD against 1.8%). ``flow/scripts/pin_cut.py`` now runs in ``make partition`` after the slew ECO
and before the final report, GDS and views. It cuts each strap's pin halfway between neighbouring
crossings of the top's M7 straps of its rail, so that every piece holds exactly one crossing, and
leaves the metal as it is. The crossings are the partition's sign-off feed points, and the top's
floorplan generator stops when its M7 strap centres over a slot differ from them.

Partition-route-16 is partition-route-15's routed database with the slew ECO applied again and the
pins cut (6 min 41 s)::

    pin_cut: VDD 72 M6 straps into 3024 pieces at 42 crossings
    pin_cut: VSS 72 M6 straps into 3096 pieces at 43 crossings
    pin_cut: 6120 supply pin pieces written to .../6_1_fill.odb

A second pass over the cut database gives the same pieces. With a feed point at x 190.5 um, off
the straps, the stage stops::

    pin_cut: the crossing at x 190.500 misses the VDD strap at y 157.264 (1.080 to 187.272)
    PIN CUT FAIL

Sign-off run 21 on partition-route-16 ends in SIGNOFF PASS with the figures of run 20 (setup
+36.2 ps, hold +10.6 ps), so runs/signoff.csv did not change. Run 22 on the same database, after
the memory faults went into the top's bench (runs/bench_release.rst), ends in SIGNOFF PASS too
(49 min at 4 cores)::

    PASS  mutants      2 of 2 items passed, 2960 s
            note: all: 86.7% by the design's own bench alone, which is what binds at a release
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
    SIGNOFF PASS cgh_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The coverage check of the same run reads 99.8% of lines and 99.3% of branches by the top's bench
alone. The release run on the same database, ``signoff run signoff/cgh_partition.toml --release``
(51 min at 4 cores), applies the release bars and compares the record::

    PASS  mutants      2 of 2 items passed, 3057 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cgh_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its survivors are 12, 24, 27 and 28 in the whole draw and 90 and 110 in control, which the record
of the bench reads one by one.

Flat timing against the top's view
----------------------------------

Flat timing of top-route-12 missed hold at FF where the top's sign-off passed with about 9 ps. The
same two paths were timed in the top's own view (its database, the partition's fast view and the
top's FF parasitics) and in flat timing, point by point. Two causes account for the difference.

Reference register of the port budgets
  The top's SDC sets its port budgets against the register nearest the mean clock arrival. Sourced
  in flat timing, it chose that register among every partition's registers too, and took
  ``u_part4/u_fft/u_line8/stage[190]`` (434.4 ps at FF), where the top's sign-off takes a top
  register (``u_xchg/g_source[1].u_data/q[16]``, and 445.6 ps for the one that the top's own
  session chose). Every input from a port therefore arrived 11.2 ps earlier in flat timing, which
  is the whole of the ``phase_ready`` miss. Flat timing now reads the constraints that the top's
  sign-off wrote for the mode and corner (``timing/MODE/CORNER/effective.sdc``), so both count
  from the same register.

Clock-to-output delay of the partition's view
  A timing view holds one delay for each arc, taken from the late path, and the top derates it
  for hold as one of its own cells. Inside the partition the early path is shorter. For
  ``xchg_out_data[0]`` at FF without derates the late path takes 254.9 ps and the early one
  246.0 ps, so the top's view put the pin at 510.0 ps where flat timing put it at 498.2 ps. The
  fast view serves hold, and its output delays are now lowered by the difference between the
  late and the early path of each output (6.7 to 8.8 ps over the 134 outputs,
  ``flow/scripts/view_early_outputs.py``). The derates had no part in it: a view written with the
  derates removed was identical.

Drivers without parasitics
  Flat timing counted 993 drivers without parasitics at every corner and mode. The check now reads
  the list and looks at each driver's net. All 993 reach no load: 907 clock tree dummy loads (584 in
  the partitions), 64 unused tie cells (8 a partition) and 22 AXI4-Lite inputs that the logic leaves
  unused (``s_axi_wdata[16]`` to ``[31]``, ``s_axi_wstrb[2]`` and ``[3]``, and address bits 0 and 1).
  Any driver that reaches a load fails the check. With the partition's FF parasitics cut short it
  failed::

      flat: setup 237.4 ps, tns 0.0 ps, hold -88.0 ps, hold tns -20947.5 ps, 287106 unannotated drivers, 285041 with loads (func, fast)
      flat: unannotated driver u_part0/clkbuf_0_core_clk/Y drives 1 load
      FLAT FAIL

On top-route-12 with the new constraints, before the view changed:

.. list-table::
   :header-rows: 1

   * - flat timing, top-route-12
     - func SS
     - shift SS
     - func FF
     - shift FF
   * - top's SDC sourced (runs/own_checks.rst)
     - +6.0 / +8.5
     - not recorded
     - +247.6 / -2.1
     - hold -0.7
   * - sign-off's constraints
     - +6.0 / +8.5
     - +7050.2 / +19.0
     - +237.4 / -0.7
     - +7266.3 / -0.7

Figures are setup and hold slack in ps. The -0.7 ps path is the exchange output above, which the
lowered fast view puts before the top's hold repair.

Top supply grid
---------------

With every M7 crossing loaded by the current that the partition's own run draws there
(runs/ir_runs.rst), the top read 1.85% on VSS against 1.8% at the run's power. The worst crossings
stand over the partitions' 32x46 register files, where the crossings within 10 um carry 9.3 mA,
and at the die's west edge, 69 um from the nearest VSS bump column. The grid of top-route-12 was
rebuilt in a copy of its routed database with one change at a time, and tests/ir_top solved each:

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
   * - top-route-12: M8 and M9 2 um every 6.4 um, V6 3 x 2 cuts a crossing
     - 1.44%
     - 1.85%
   * - M8 and M9 1 um apart (6.0 um pitch)
     - 1.29%
     - 1.80%
   * - and M7 0.744 um wide (beyond the deck's 0.64 um)
     - 1.24%
     - 1.73%
   * - M7 0.64 um wide and M8, M9 at 6.0 um
     - 1.41%
     - 1.95%
   * - M8 and M9 at 6.0 um, V6 3 x 7 cuts a crossing (48 nm spacing)
     - 1.22%
     - 1.67%

The M7 trials are left out: 0.744 um breaks the deck's width rule, and 0.64 um read worse, which
was not explained. The last row was taken into the flow, and the top was built again with it, but
that build's detailed routing was killed by the kernel (signal 9) after 58 minutes, out of memory
beside three other runs, before it wrote its database. The grid went back to the old one, so the
top that sign-off judges has it, and ``ir_top`` stays open at 1.85%. The denser grid is the first
change to try: the rebuilt grids' DRC was not run, and V6 at 48 nm spacing must pass sign-off's
DRC before it is kept. The release run later built the top with the denser grid (top-route-15),
and sign-off's DRC passed on it (runs/release.rst).

Top-route-13
------------

The top was built again from synthesis on partition-route-16's views (``make top``, 1 h 25 min to
the end of detailed routing, which ended with no violation). Its first ECO stopped in the slew
step on a name inside a generate block (``u_xchg/g_destination[7].u_data/_147_``), which the
database stores with escaped brackets. The slew and hold ECOs now look the name up in both forms.

Sign-off run top-10 on the ECO's database failed setup and was stopped after that check::

    FAIL  slack        29 of 30 items passed, 214 s
            fail setup/func/SS: -0.006985 ns (at least 0), target_data[2] to u_target_in/load_data[2]$_DFFE_PP_/D; 20 of 9987 endpoints miss, by 0.06157 ns in all

The setup ECO had closed its own view at +6.7 ps. The path runs from the port through seven of
the flow's hold buffers and three gates. Timed by the ECO at the slow corner alone it read the
same +6.7 ps, so the reference register of the port budget was not the cause, and the 13.7 ps
lie between the ECO's extraction and sign-off's. The setup ECO now keeps 20 ps in its own view,
and it leaves the flow's hold buffers as they are, as it already did the ECO's own, so that its
swaps cannot take hold margin at FF. The release database later showed that the two extractions
are identical and that the gap came from the order in which the ECO read its constraints and its
parasitics (runs/eco_extraction.rst).

The ECO chain ran again from the routed database with the 20 ps margin (36 min): 136 delay
buffers and 7 split nets as before, then 292 SLVT swaps in one round, after which the ECO's own
view read +15.9 ps with one path left that has no cell it may swap. Sign-off run top-11 on that
database ends in SIGNOFF PASS (60 min at 8 cores)::

    PASS  slack        30 of 30 items passed, 87 s
    PASS  ir           2 of 2 items passed, 861 s
            note: nothing fails under the pending row cgh_top:ir in signoff 1.6d: remove the row if its fault is mended
    PASS  drc          3 of 3 items passed, 3615 s
    SIGNOFF PASS cgh_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - top-9 (top-route-12, whole pins)
     - top-11 (top-route-13, cut pins)
   * - setup, func SS
     - +6.0 ps
     - +2.2 ps
   * - hold at SS, TT, FF
     - +22.7, +17.0, +5.9 ps
     - +15.8, +14.9, +5.5 ps
   * - IR drop, VDD and VSS
     - 2.07% and 1.68% (fail)
     - 0.445% and 0.55%
   * - port skew, core_clk at SS and axi_clk at SS
     - 15.0 and 50.9 ps
     - 8.7 and 42.9 ps
   * - clock pin slew at TT
     - 25.2 ps
     - 24.5 ps
   * - cells, SLVT
     - 25,513, 3.1%
     - 25,929, 3.8%

The cut pins closed sign-off's IR check, and the pending row ``cgh_top:ir`` is gone. Flat timing
on the same two databases passes in both modes and agrees with the top's sign-off where both find
their worst path (make check-flat)::

    flat: setup 2.2 ps, tns 0.0 ps, hold 8.7 ps, hold tns 0.0 ps, 993 unannotated drivers, 0 with loads (func, slow)
    flat: setup 7025.2 ps, tns 0.0 ps, hold 15.8 ps, hold tns 0.0 ps, 993 unannotated drivers, 0 with loads (shift, slow)
    flat: setup 221.8 ps, tns 0.0 ps, hold 5.5 ps, hold tns 0.0 ps, 993 unannotated drivers, 0 with loads (func, fast)
    flat: setup 7255.7 ps, tns 0.0 ps, hold 5.5 ps, hold tns 0.0 ps, 993 unannotated drivers, 0 with loads (shift, fast)
    FLAT PASS

The pending row ``flat`` is gone. The setup figure of both, +2.2 ps, is the one-period bound on
``core_rst_n`` into its synchroniser's first stage (``set_max_delay``), and it is thin.

The own checks passed on the same databases: scan (8 chains of 8,025 to 8,027 flops through the
partitions), MBIST (5,169 cycles, faults found, also with ``test_mode`` at 1), four-state and the
floorplan check. ``tests/ir_top`` reads what it read on top-route-12, VDD 1.44% and VSS 1.85%,
since the grid and the partition's currents did not change, and the row ``ir_top`` stays open.

The IR checks on the same databases read what they read on top-route-12, since the grids and the
partition's currents did not change (``make check-ir-top`` and ``make check-ir-flat``)::

    ir_top: VDD drops 10.10 mV, 1.44% at the run's power (limit 1.8%), 1.80% at 1.25 times
    ir_top: VSS drops 12.90 mV, 1.85% at the run's power (limit 1.8%), 2.31% at 1.25 times
    IR TOP FAIL
    ir_flat: VDD drops 9.25 mV, 1.32% at the run's power, 1.65% at 1.25 times (limit 3.0%), solved in 622 s
    ir_flat: VSS drops 10.40 mV, 1.49% at the run's power, 1.86% at 1.25 times (limit 3.0%), solved in 568 s
    IR FLAT PASS

The maps in runs/ were drawn again from these runs (``make ir-maps``).
