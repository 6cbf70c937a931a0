Releases
========

Changes after release 1.1
-------------------------

Release 1.2 is still to be made: its run at commit 1bfcebc stopped on two faults, recorded below
with their fixes. These changes are on main since release 1.1, and the working build on them is
recorded in runs/ports.rst and runs/handoff.rst.

- The view check also compares each output's transition tables and each clock's clock-tree arcs,
  and flat timing holds every pin to its slew and load limits. Both fail on release 1.1: its slow
  and typical views give every output a transition that is too fast, since the model writer leaves
  out the wire between the output cell and the pin (up to 846 ps on the partition's
  ``scan_out[7]`` at 92 fF, 4.7 ns on the top's ``s_axi_rdata[6]`` at 737 fF), its top clock-tree
  arcs stop at the partitions' clock pins (``core_clk`` 398.5 to 440.6 ps at SS for 658.4 to
  798.5 ps), and flat timing of its two netlists finds two repeaters on ``scan_out[7]`` nets over
  the 320 ps slew limit at SS (345.7 and 341.1 ps).
- The slow and typical views take their output transitions from the level's own timing, and the
  clock-tree arcs the timer's clock latency with the blocks' own trees. The hold and slew ECO splits
  the listed pin's net (it had split a partition's first output, ``bist_fail``) and puts a leaf
  buffer beside any register clock pin near the 60 ps clock slew limit.
- The views are tables over the transitions that the pins allow (5 to 30 ps at the partition's
  clock pin, 5 to 60 ps at the top's, 5 to 320 ps at data inputs), and both levels have shift-mode
  views (runs/handoff.rst).
- Every port's driver or first load stands within 10 um of its pin at both levels, the top drives
  each partition's clock pin from a buffer beside it, the floorplan check holds every port to that
  reach, in CI too, and flat timing holds each partition clock pin to the views' range
  (runs/ports.rst).

Release 1.2 run at commit 1bfcebc
---------------------------------

``make release`` ran on a clean clone of commit 1bfcebc with an empty build folder and the locked
limits within reach (``LOCK PASS``), at 8 threads, from 01:53:44 UTC. It did not make a release:
the partition's sign-off run failed one check and the top's build stopped in global routing. The
run was stopped after 2 h 16 min, with the partition's ``--release`` run still going. Its list::

    commit 1bfcebcb314e0cf211fa14870d7cc1924674db7b
    started 2026-12-27 01:53:44 UTC
    mode release
    make-partition               rc=0    85 min  (from 0 min)
    signoff-cgh_partition        rc=1    31 min  (from 85 min)
    make-top                     rc=2    44 min  (from 85 min)

Two earlier starts on this day stopped in the tree stage, each on a fault of the clock buffers'
re-timing that commit d44a437 had added and that no build had run: ``sta::network_changed``
drops the clocks, so the top's tree stage (on a copy of top-route-19's placement, commit 7278767
with d44a437) found no clock (``worst slack max INF``), skipped its repair and wrote an SDC
without ``create_clock``; reading the constraints again after it (commit 9d8cb29) is refused by
the port budgets, whose input delays hold reference pins, and the partition's tree stage stopped
on ``rst_n``. Commit 1bfcebc takes ``sta::network_changed`` out, propagates the clocks again,
invalidates the delays, estimates the parasitics and stops the stage when no clock is defined.
The top's tree stage on that copy then gave the figures of top-route-19 (3,110 endpoints short of
hold, 35 buffers from the repair, ``RSZ-0064``), so the stale slews at the partitions' clock pins
that d44a437 was to remove are still there (runs/hold_padding.rst).

Partition
~~~~~~~~~

The partition was built from synthesis in 85 min (the six view sessions of both modes are in
this time). Its clock port now drives one ``BUFx12`` 2.8 um from the pin, which drives the tree's
two first loads, where partition-route-19's pin net ran 71 um to the tree's root. Sign-off run
(31 min at 6 cores)::

    FAIL  electrical   7 of 13 items passed, 217 s
            fail slew/func/FF: 30 pins over; worst u_target/_2089_/B 0.3366 ns (at most 0.32)
    SIGNOFF FAIL cgh_partition (not signed off): 27 passed; failed: electrical; not applicable:
      frozen, antenna, rebuilt, levels, faults, record

Every other check passed: setup +37.5 ps, hold +17.2 ps at SS and +8.9 ps at FF, IR 0.456%,
clock slew 17.4 ps, 64,756 cells, coverage 99.8% and 99.35%, mutants 93.3% and 95.0%. The 30
pins are the loads of one net in ``u_target``, ``u_target/net5317``: a ``BUFx10`` drives 104
loads within 3.7 by 15.4 um through 76 um of wire. The slew ECO had found it near the limit at SS
and swapped the driver to SLVT. An ``sta`` session on the final netlist and SPEF read the
driver's own edge at 24.5 ps and the far pins at 336.6 ps at FF, and a ``BUFx16f`` there still
left 328.0 ps: the wire, not the driver, sets the edge, and the fast corner's larger pin
capacitance makes FF the worst corner. Commit 1ba1520 adds a second step to the partition's
ECO: a buffer inside each net still within 3% of the limit at SS or FF, placed between the
driver and the loads' centre and routed (the top's ``eco_fix.tcl``, slew part only). On a copy
of this partition the step split that net and its route stopped on a flop's scan input without
an access point (``DRT-1231``), a net it had not touched; commit 59eabfc routes that net afresh,
as the top does for its own such pin. With that, on the copy (4 threads): the step split
``u_target/net5317`` by ``eco_split_0`` at (22.0, 103.3) um, the route ended with no violation,
and a whole sign-off run of the copy (31 min at 6 cores, without ``--record``, views not written
again) ended in ``SIGNOFF PASS cgh_partition: 29 passed; not applicable: frozen, antenna, rebuilt,
levels, faults``: electrical 13 of 13, setup +37.5 ps, hold +16.1 ps at SS and +8.8 ps at FF, IR
0.456%, 64,757 cells, DRC and gate-level runs pass.

Top
~~~

The top was built from synthesis on that partition's views. Its floorplan equals top-route-18's
in die, core, macros and pins. The tree stage ended as on top-route-19. Global routing ended its
first pass with no overflow, but after the repair at global route (1,319 buffers in 693 nets) the
incremental pass stopped with 1 track of overflow in 15 gcells at the south pocket
(x 398 to 412 um, y 11 to 14 um), where the port cells, the stream wires and 733 hold buffers
meet (``GRT-0232``); top-route-19 had the same cells there (1,914 against 1,883) and passed.
On a copy of this build's tree database:

- with 100 congestion iterations the incremental pass ended with no overflow, and the stage then
  stopped in legalisation: the repair had made the held port buffer ``input140`` a ``BUFx12f``,
  which overlapped three held neighbours (``DPL-0033``);
- with 100 iterations and the held cells free to legalise during the stage (held again at its
  end, commit 59eabfc), the stage ended with no overflow in any pass, setup -16.3 ps and hold
  -4.5 ps (top-route-19 at the same stage: -77.0 and -5.9 ps).

Detailed routing of that copy (8 threads) ended with no violation in 45 min. The flow's report on
the routed database, before the ECOs, read setup -28.0 ps and hold -29.7 ps. Of its ECO stages,
the slew ECO swapped 4 drivers and 362 leaf clock buffers to SLVT, and the hold and slew ECO
listed 2 nets to split, 193 delay buffers to add, 1 leaf buffer and 76 delay buffers to take out;
the setup ECO swapped 83 cells to SLVT. The ECOs ended at 07:00 UTC. A sign-off run of the final
database with ``--only slack,electrical`` (on the partition views of the release run, without the
partition's ECO)::

    PASS  electrical   13 of 13 items passed, 102 s
    FAIL  slack        28 of 30 items passed, 102 s
            fail hold/func/FF: -0.001603 ns (at least 0), u_xchg/g_source[5].u_data/stage[61]$_DFF_P_/QN
              to u_xchg/g_source[5].u_data/stage[62]$_DFF_P_/SI; 1 of 9985 endpoints miss

Setup +7.3 ps at SS, hold +17.2 ps at SS, +10.1 ps at TT and -1.6 ps at FF on one scan shift
hop inside the top, which the hold ECO's 5 ps margin had not listed. The other checks were not
run on this copy.

Release 1.1
-----------

The release run is ``make release`` on a clean clone of commit f9203da with an empty build folder
and the specification's locked limits within reach of the clone, at 8 threads (``NUM_CORES=8``, 6
for the runs beside another, ``SIDE_CORES``), with the steps of release 1.0 (below). Before it
builds anything, ``make release`` now runs ``signoff lock`` and stops unless it passes; in the
clone it printed::

    pass files: 0 of 2 locked files are missing or changed
    LOCK PASS

Its databases are partition-route-18 and top-route-17. It started at 07:47:48 UTC and ended at
13:22:51 UTC (5 h 35 min). The script's own list (build/release.txt)::

    commit f9203da5273ff9c49b41ef2aa3174617051d644a
    started 2026-12-26 07:47:48 UTC
    mode release
    make-partition               rc=0    61 min  (from 0 min)
    signoff-cgh_partition        rc=0    26 min  (from 61 min)
    release-cgh_partition        rc=0    27 min  (from 87 min)
    make-top                     rc=0   117 min  (from 61 min)
    signoff-cgh_top              rc=0    61 min  (from 178 min)
    checks                       rc=0    37 min  (from 240 min)
    release-cgh_top              rc=0    75 min  (from 240 min)
    handoff                      rc=0    18 min  (from 316 min)
    ir-maps                      rc=0     0 min  (from 334 min)
    signoff-cgh_partition: SIGNOFF PASS cgh_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff-cgh_top: SIGNOFF PASS cgh_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    release-cgh_partition: SIGNOFF PASS cgh_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    release-cgh_top: SIGNOFF PASS cgh_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    ended 2026-12-26 13:22:51 UTC, 335 min, status 0

The lock check passed in all four sign-off runs (``PASS  lock  2 of 2 items passed``), where the
partition's runs of release 1.0 had printed N/A.

Partition-route-18
~~~~~~~~~~~~~~~~~~

The partition was built again from synthesis (61 min). Its final netlist, LEF and three Liberty
views have the SHA-256 checksums of partition-route-17's with its measured views (the working build
of runs/handoff.rst), and its GDS differs from that one only in the time stamps of the BGNLIB and
BGNSTR records (the same 8,839,499 records otherwise). Sign-off run 25 (26 min at 6 cores, beside
the top's build) read the figures of run 24: runs/signoff.csv did not change::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 148 s
    PASS  ir           2 of 2 items passed, 1318 s
    PASS  drc          3 of 3 items passed, 1369 s
    PASS  mutants      2 of 2 items passed, 1556 s
    SIGNOFF PASS cgh_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +36.2 ps and hold +10.6 ps at SS, IR 0.456% on VDD and 0.374% on VSS. Its release run (27
min) compared that record (19 of 19) and ends in ``SIGNOFF PASS cgh_partition: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults``. By the top's bench alone, which is what
counts at a release, the partition's coverage is 99.8% of lines and 99.3% of branches, and 86.7%
of its mutants (26 of 30) and 90.0% of its control mutants (18 of 20) are caught.

Top-route-17
~~~~~~~~~~~~

``make top`` took 117 min, detailed routing 39 min 44 s at a peak of 18.4 GB, ending with no
violation. Its ECOs: the slew ECO swapped 12 drivers near the slew limit to SLVT; the hold ECO took
out 32 port-path delay buffers, made 135 others L or SL twins, added 97 delay buffers and split 2
nets; the setup ECO swapped 81 cells on 18 paths short of 5 ps to SLVT in one round. The final
database (``6_final.odb``) and netlist have the checksums of top-route-16's, the working build
on which the top's other DRC draws ran (runs/draws.rst), and its GDS differs from that one only in
the time stamps of its BGNLIB and BGNSTR records. Sign-off run top-14 (61 min at 8 cores) read
the figures of top-13, and runs/signoff.csv did not change::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        30 of 30 items passed, 125 s
    PASS  ir           2 of 2 items passed, 1018 s
    PASS  mutants      2 of 2 items passed, 1712 s
    PASS  drc          3 of 3 items passed, 3699 s
            note: the deck ran on 616 of the die's 3078 windows; --seed draws others
            note: 1442158 markers lie in 18 rules that stock blocks break too, and are not judged
    SIGNOFF PASS cgh_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +7.1 ps at SS (``g_slot_up[3].u_stat_data/q[0]`` to ``u_seq/first_sat[35]``), hold +15.6 ps
at SS, +11.9 ps at TT and +4.9 ps at FF, IR 0.377% on VDD and 0.402% on VSS, 26,718 cells in
3,732 um2, 715.15 mW on the workload at TT, 28.5 iterations a sub-frame.

The top's release run, ``signoff run signoff/cgh_top.toml --release`` on top-route-17 (75 min at 6
cores, beside the own checks), compared the record that top-14 had just written::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  coverage     3 of 3 items passed, 547 s
    PASS  mutants      2 of 2 items passed, 2280 s
    PASS  drc          3 of 3 items passed, 4522 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS cgh_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Coverage by the top's bench is 99.4% of lines and 98.0% of branches, and 90% of the mutants (27 of
30) and 85% of the control mutants (17 of 20) are caught.

The own checks
~~~~~~~~~~~~~~

``make -k checks`` on partition-route-18 and top-route-17 (37 min, beside the top's release run):

.. list-table::
   :header-rows: 1

   * - check
     - outcome
   * - four-state reset simulation
     - FOURSTATE PASS: 4,001 core cycles after the reset, none with an unknown control output
   * - scan shift through every chain, both levels
     - SCAN PASS: the partition's 8 chains of 934 flops; the top's chains 0 and 1 of 8,027 flops,
       2 to 4 of 8,026 (inverted) and 5 to 7 of 8,025
   * - MBIST on the final netlists, also with ``test_mode`` at 1 and with faults
     - MBIST PASS (5,169 core cycles)
   * - flat timing
     - FLAT PASS: setup +7.1 ps, hold +8.2 ps at SS and +4.9 ps at FF in func; setup 7,055.2 ps
       and hold +15.6 ps at SS, hold +4.9 ps at FF in shift; 987 drivers without parasitics, none
       with a load
   * - the top's IR with the partition's own current at every M7 crossing
     - IR TOP PASS: VDD 1.22% (8.52 mV) and VSS 1.67% (11.70 mV) at the run's power against 1.8%,
       1.52% and 2.09% at 1.25 times
   * - flat IR
     - IR FLAT PASS: VDD 1.21% (8.46 mV) and VSS 1.45% (10.10 mV) at the run's power, 1.51% and
       1.81% at 1.25 times against 3%, each solve in about 8 min
   * - floorplan
     - passes at both levels (13 and 7 checks on the placed databases)

Every figure equals the working build's on top-route-16 (runs/runs.rst).

Hand-off and maps
~~~~~~~~~~~~~~~~~

``make handoff`` (18 min) wrote every view of both levels from the release run's databases, each
MANIFEST naming commit f9203da, and its view check passed every view of both levels. The worst
arc of each kind, in ps (the full table is in build/release_logs/handoff.log)::

    HANDOFF INPUTS PASS
    handoff: cgh_partition: 16 views checked
    handoff: cgh_top: 16 views checked
    HANDOFF PASS
    check_views: comparing 6 views with their netlists in build/handoff
    cgh_partition  slow     clock-to-output late       1876      -0.00 ps  phase_data[33] fall 46.08 fF: view 536.87, late path 536.87
    cgh_partition  fast     clock-to-output early      1876      -0.00 ps  bist_fail[4] fall 23.04 fF: view 268.77, early path 268.77
    cgh_partition  fast     hold                        290      -0.00 ps  load_data[30] rise to core_clk: view 103.38, required 103.38 at load_data_q[30]$_DFF_P_/D
    cgh_top        slow     clock-to-output late       1582      -0.00 ps  phase_data[11] rise 92.16 fF: view 1188.35, late path 1188.35
    cgh_top        fast     clock-to-output early      1582      -0.00 ps  phase_data[16] fall 11.52 fF: view 549.98, early path 549.98
    cgh_top        fast     hold                        242      -0.00 ps  target_data[47] rise to core_clk: view 356.44, required 356.44 at u_target_in/spare_data[47]$_DFF_P_/D
    VIEWS CHECK PASS

``make ir-maps`` drew the six maps in runs/ from sign-off run 25, ``tests/ir_top`` and
``tests/ir_flat`` of this run (IR MAP PASS), and ``make pictures``, run afterwards from the project
checkout on the release's build folder, drew the layouts (the partition's picture is unchanged).
Every figure of this release equals the working build's (sign-off runs 24 and top-13, runs/runs.rst).

CI
~~

CI (``.ci/run``) ran on a clean clone of commit 53415cb, which differs from f9203da only in
runs/ and the README, with an empty home folder beside the release run's top build, and passed in
1,611 s.

Changes in release 1.1
~~~~~~~~~~~~~~~~~~~~~~

- Both levels' Liberty views hold output tables measured on the level's own netlist and SPEF,
  the early path in the fast view. The model writer's tables were up to 223 ps low on the top's
  outputs and 188 ps on the partition's, and the top's fast view kept ``s_axi_awready``'s late
  path, 198.7 ps longer than its early one. ``make handoff`` ends with a check of every view of
  both levels against its own netlist and SPEF, which fails at 1 ps of optimism
  (runs/handoff.rst).
- The hold and setup ECOs read their SPEF, at each corner, before the constraints, so the ports'
  reference register is the one that sign-off picks. Read first, the constraints picked it on a
  tree without wires, 14.6 ps early at SS, which was the setup ECO's unexplained gap. The setup
  ECO's margin is back at 5 ps (runs/eco_extraction.rst).
- The hold ECO takes out the delay buffers on port paths whose endpoints keep their margin
  without them and speeds up others. The tree's repair had padded ``target_valid`` to 45.5 ps of
  hold at FF, and it was the top's worst setup path at +5.8 ps; it has +26.7 ps
  (runs/hold_padding.rst).
- Three other DRC draws of each level and one other mutant draw of each level, all clean, and four
  tests for mutants of the seed-2 draw (runs/draws.rst, runs/bench_release.rst).
- ``make release`` stops before any build when the lock check does not pass from the checkout.

Release 1.0
-----------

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition's two runs in the clean clone printed ``N/A lock``: the specification's locked
limits were not within reach of the clone, so nothing was compared. They were put within reach
before the top's runs, whose lock check passed (2 of 2 items), and a run of the partition's lock
check alone in the same clone passed too::

    PASS  lock         2 of 2 items passed, 0 s

Partition-route-17
~~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~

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
~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/cgh_top.toml --release`` on top-route-15 (66 min at 6 cores, beside the own
checks) compared the record that top-12 had just written and ends in SIGNOFF PASS::

    PASS  mutants      2 of 2 items passed, 2175 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS cgh_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Coverage by the top's bench is 99.4% of lines and 98.0% of branches, and 90% of the mutants and
85% of the control mutants are caught, as in top-12.

Hand-off and maps
~~~~~~~~~~~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The partition's figures are those of sign-off run 22 and its release run, to the digit.
- The top's figures differ, since top-route-15 has the denser grid and was routed again (table
  above). runs/signoff.csv carries top-12's figures, written by the run with ``--record``.
- ``tests/ir_top`` now passes (1.67% on VSS against 1.85% on top-route-13), and the flat run and
  the maps come from the new grid.

CI
~~

CI (``.ci/run``) ran on a clean clone of commit 7777121 with an empty home folder beside the
release run's partition build, and passed in 1,668 s.
