Release 1.0
===========

The release run is ``make release`` on a clean clone of commit 7777121 with an empty build folder,
at 8 threads (``NUM_CORES=8``, 6 for the runs beside another, ``SIDE_CORES``). ``make release``
(``scripts/signoff_all.sh --release``) does what ``make signoff`` does and then the ``--release``
runs of both levels, ``make handoff`` and ``make ir-maps``:

1. ``make partition``: the partition from synthesis to its GDS and its views.
2. Sign-off of the partition with ``--record``, then its ``--release`` run into a folder of its
   own, both beside the top's build.
3. ``make top``: the top from synthesis to its GDS on those views, with its three ECOs.
4. Sign-off of the top with ``--record``.
5. ``make -k checks`` (four-state, scan, MBIST, flat timing, the top's IR, flat IR, floorplan),
   beside the top's ``--release`` run.
6. ``make handoff`` and ``make ir-maps``.

Its databases are partition-route-17 and top-route-15. It started at 15:48:42 UTC and ended at
20:35:26 UTC (4 h 46 min). The script's own list (build/release.txt)::

    commit 7777121f63070bc4882029825ea6d7184de52466
    started 2026-12-25 15:48:42 UTC
    mode release
    make-partition               rc=0    59 min  (from 0 min)
    signoff-cgh_partition        rc=0    25 min  (from 59 min)
    release-cgh_partition        rc=0    24 min  (from 84 min)
    make-top                     rc=0   106 min  (from 59 min)
    signoff-cgh_top              rc=0    51 min  (from 166 min)
    checks                       rc=0    33 min  (from 217 min)
    release-cgh_top              rc=0    66 min  (from 217 min)
    handoff                      rc=0     2 min  (from 283 min)
    ir-maps                      rc=0     0 min  (from 286 min)
    signoff-cgh_partition: SIGNOFF PASS cgh_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    signoff-cgh_top: SIGNOFF PASS cgh_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    release-cgh_partition: SIGNOFF PASS cgh_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    release-cgh_top: SIGNOFF PASS cgh_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    ended 2026-12-25 20:35:26 UTC, 286 min, status 0

The lock check in the clean clone
---------------------------------

The partition's two runs in the clean clone printed ``N/A lock``: the specification's locked
limits were not within reach of the clone, so nothing was compared. They were put within reach
before the top's runs, whose lock check passed (2 of 2 items), and a run of the partition's lock
check alone in the same clone passed too::

    PASS  lock         2 of 2 items passed, 0 s

Partition-route-17
------------------

The partition was built again from synthesis (59 min). Its final netlist, its LEF and its
Liberty views have the checksums of partition-route-16's, so it is the same design, and sign-off
run 23 read the figures of run 22: runs/signoff.csv did not change. Sign-off run 23 (25 min at 6
cores, beside the top's build)::

    PASS  drc          3 of 3 items passed, 1243 s
    PASS  ir           2 of 2 items passed, 1320 s
    PASS  mutants      2 of 2 items passed, 1514 s
    SIGNOFF PASS cgh_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Setup +36.2 ps and hold +10.6 ps at SS, IR 0.456% on VDD and 0.374% on VSS. The release run of
the same database (24 min)::

    PASS  coverage     3 of 3 items passed, 720 s
    PASS  mutants      2 of 2 items passed, 1472 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS cgh_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

By the top's bench alone, which is what counts at a release, the partition's coverage is 99.8% of
lines and 99.3% of branches, and 86.7% of its mutants and 90.0% of its control mutants are caught.

Top-route-15
------------

Top-route-15 is the first full build of the denser top grid: M8 and M9 straps 2 um wide and 1 um
apart (6.0 um pitch), and 3 x 7 V6 cuts at each crossing of a top M7 strap with a partition's M6
pin piece, 48 nm apart both ways against the deck's 45 nm (runs/closure.rst, grid trials). Its
bump feed points in signoff/cgh_top.toml were written by ``make sources`` from that grid, and a
second run of ``scripts/power_sources.py`` on top-route-15's floorplan gave the same file.

``make top`` took 106 min: detailed routing 36 min 41 s at a peak of 18.9 GB, ending with no
violation, then the slew ECO, the hold ECO (63 delay buffers, 6 nets split) and the setup ECO,
whose own view went from -21.1 ps to +20.1 ps with 184 SLVT swaps in one round. Sign-off run
top-12 (51 min at 8 cores)::

    PASS  slack        30 of 30 items passed, 112 s
    PASS  ir           2 of 2 items passed, 775 s
    PASS  drc          3 of 3 items passed, 3076 s
            note: the deck ran on 616 of the die's 3078 windows; --seed draws others
            note: 1440946 markers lie in 17 rules that stock blocks break too, and are not judged
    SIGNOFF PASS cgh_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Top-route-15 against top-route-13 (sign-off runs top-12 and top-11)
   :header-rows: 1

   * - figure
     - top-11
     - top-12
   * - setup at SS
     - +2.2 ps (``core_rst_n`` into its synchroniser)
     - +5.8 ps (``target_valid`` to ``u_target_in/spare_valid``)
   * - hold at SS, TT, FF
     - +15.8, +14.9, +5.5 ps
     - +13.5, +12.0, +6.7 ps
   * - IR by sign-off, VDD and VSS
     - 0.445%, 0.55%
     - 0.393%, 0.491%
   * - port skew, core_clk at SS, TT, FF; axi_clk at SS
     - 8.7, 15.3, 22.5; 42.9 ps
     - 11.0, 24.3, 33.0; 43.1 ps
   * - clock slew at TT
     - 24.5 ps
     - 24.6 ps
   * - cells (taps and fill aside), std-cell area
     - 25,929, 3,679 um2
     - 26,034, 3,687 um2
   * - power on the workload at TT
     - 715.0 mW
     - 715.1 mW
   * - coverage, mutants
     - 99.4% and 98.0%; 90% and 85%
     - the same

The figures moved because the top was routed again on the new grid, and its ECOs then chose other
cells: the worst setup path is now a port path, and the ``core_rst_n`` bound is no longer the
worst. The DRC check passed on the new V6 arrays in the windows that it drew.

The own checks
--------------

``make -k checks`` on partition-route-17 and top-route-15:

.. list-table::
   :header-rows: 1

   * - check
     - outcome
   * - four-state reset simulation
     - FOURSTATE PASS
   * - scan shift through every chain, both levels
     - SCAN PASS
   * - MBIST on the final netlists, also with ``test_mode`` at 1 and with faults
     - MBIST PASS (5,169 core cycles)
   * - flat timing
     - FLAT PASS: setup +5.8 ps, hold +8.5 ps at SS and +6.7 ps at FF in func; setup 7,024.6 ps
       and hold +13.5 ps at SS, hold +6.7 ps at FF in shift; 993 drivers without parasitics, none
       with a load
   * - the top's IR with the partition's own current at every M7 crossing
     - IR TOP PASS: VDD 1.22% (8.52 mV) and VSS 1.67% (11.70 mV) at the run's power against 1.8%,
       1.52% and 2.09% at 1.25 times
   * - flat IR
     - IR FLAT PASS: VDD 1.21% (8.46 mV) and VSS 1.45% (10.10 mV) at the run's power, 1.51% and
       1.81% at 1.25 times against 3%, each solve in 7 min
   * - floorplan
     - passes at both levels (13 and 7 checks on the placed databases); on the final databases the
       top has 3.3% SLVT cells of 26,034 and the partition 1.5% of 64,703

``tests/ir_top`` read what the grid trial on top-route-12 had read (1.22% and 1.67%), so the
row ``ir_top`` leaves the pending list, which is now empty.

The top's release run
---------------------

``signoff run signoff/cgh_top.toml --release`` on top-route-15 (66 min at 6 cores, beside the own
checks) compared the record that top-12 had just written and ends in SIGNOFF PASS::

    PASS  mutants      2 of 2 items passed, 2175 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS cgh_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Coverage by the top's bench is 99.4% of lines and 98.0% of branches, and 90% of the mutants and
85% of the control mutants are caught, as in top-12.

Hand-off and maps
-----------------

``make handoff`` (2 min) wrote every view of both levels from the release run's databases::

    handoff: cgh_partition database and GDS are those of its sign-off run (PASS, signoff 1.6d)
    handoff: cgh_top database and GDS are those of its sign-off run (PASS, signoff 1.6d)
    HANDOFF INPUTS PASS
    handoff: cgh_partition: 16 views checked
    handoff: cgh_top: 16 views checked
    HANDOFF PASS

Each MANIFEST names commit 7777121 "with local changes": the only change in the clone at that
point was runs/signoff.csv, which the sign-off runs had rewritten with ``--record``. The top's
abstract has the same 263 signal pins at the same places as top-route-13's. ``make ir-maps``
drew the six maps in runs/ from sign-off run 23, ``tests/ir_top`` and ``tests/ir_flat`` of this
run (IR MAP PASS), and ``make pictures``, run afterwards in the same clone, drew the layouts.

Against the figures recorded before
-----------------------------------

- The partition's figures are those of sign-off run 22 and its release run, to the digit.
- The top's figures differ, since top-route-15 has the denser grid and was routed again (table
  above). runs/signoff.csv carries top-12's figures, written by the run with ``--record``.
- ``tests/ir_top`` now passes (1.67% on VSS against 1.85% on top-route-13), and the flat run and
  the maps come from the new grid.

CI
--

CI (``.ci/run``) ran on a clean clone of commit 7777121 with an empty home folder beside the
release run's partition build, and passed in 1,668 s.
