IR drop with the partition's own currents, and the flat run
===========================================================

These runs read the databases of top-route-12 after its three ECOs and of partition-route-15: the
layout and instance power of the top's sign-off run top-9, and the layout, instance power and IR
output of the partition's sign-off run 20. Every figure is the static drop at the run's power
(714.9 mW, of which 86.81 mW a partition), and 1.25 times that figure is the drop at 1.25 times peak.

Top with the partition's currents at the crossings
--------------------------------------------------

tests/ir_top used to set each partition's whole power on its instance, on a copy of the abstract
whose pins were cut at the M7 crossings. The solver gives an instance's supply pin one node and joins
every pin shape to it through 1 milliohm, so the 3,000 crossings of a partition were tied together, a
near-ideal plate over each slot that carried the top's current past its own straps. That is why the
check read 0.45% and 0.53%.

The check now takes the partitions off the supply nets and loads every crossing on its own. Each
feed point of the partition's sign-off configuration gets the current that the partition's run
draws there, read from ``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` as the sum over the strap
edges that leave the nodes within 0.35 um of the point. The sum over all feed points must match the
run's power within 1% (86.82 mW on VDD, 86.81 mW on VSS). Each current is placed at its slot's
origin and orientation, mirrored in y for slots 4 to 7, on a load cell of one 0.288 um M6 square,
which reaches the top's grid only through the V6 via at that crossing. The partition's abstract is
only read, so a cut and an uncut abstract give the same loads (checked on a cut copy). The run of
tests/ir_top/run.sh on the two sign-off runs, as ``make check-ir-top`` calls it (4 min 16 s, 3.6 GB
at its peak), reads::

    ir_top: 3024 VDD feed points of the partition draw 86.82 mW (run 86.81 mW), at most 873.9 uA
    ir_top: 3096 VSS feed points of the partition draw 86.81 mW (run 86.81 mW), at most 1250.0 uA
    ir_top: 8 partitions carry 24192 loads of 992.18 mA on VDD
    [INFO PSM-0040] All shapes on net VDD are connected.
    ir_top: VDD drops 10.10 mV, 1.44% at the run's power (limit 1.8%), 1.80% at 1.25 times
    ir_top: VSS drops 12.90 mV, 1.85% at the run's power (limit 1.8%), 2.31% at 1.25 times
    IR TOP FAIL

VSS misses its share by 0.05%. The worst node is the crossing at (711.40, 334.68) um in slot 3,
on the M7 column over the 32x46 register file, where the crossings within 10 um carry 9.3 mA. The
same column is worst in slots 1 to 3 and 5 to 7, all within 0.11 mV. Slots 0 and 4 are worst near
the die's west edge, 69 um from the nearest VSS bump column (12.89 and 12.44 mV), and so are the
top's own cells (12.39 mV). VDD's worst is the register file's column in slot 2. The miss stands
in signoff/pending as ``ir_top``.

The check was seen to fail on both bad inputs that it must refuse. With the partition's
``ir/VSS.current.csv`` missing::

    ir_top: no .../bad_partition_run/ir/VSS.current.csv
    IR TOP FAIL

With slot 5 moved 2.208 um east in a copy of ``plan.json`` (half the M7 pitch), its loads land
between the VDD straps::

    [WARNING PSM-0038] Unconnected shape on net VDD at (216.664um, 12.548um) - (216.952um, 12.836um), layer: M6.
    [ERROR PSM-0069] Check connectivity failed on VDD.
    ir_top: the solver stopped with status 1 on VDD (log in .../ir_top/VDD.log)
    IR TOP FAIL

The log holds a PSM-0039 line for each unconnected load (``ir_load_u_part5_18102/VDD`` first).

Flat run
--------

tests/ir_flat (``make check-ir-flat``) merges the eight partitions into a copy of the top's
database with odb. Each slot gets the partition's VDD and VSS special wires and vias, moved by the
slot instance's transform, and a copy of each of the 64,711 partition instances that draw power, in
the orientation that the slot gives them. Fill, taps and decaps draw nothing and lie on the rails, so
they stay out. Every via of the partition is symmetric about its x axis, so the mirrored slots use
them as they are. The slots' own supply pins come off the nets. Instance power is that of the two
sign-off runs, each macro with its IR power added as sign-off adds it, and the merge fails unless
a partition sums to its run's power within 0.5%. The solve then runs the top's check script on the
merged database from the same bump feed points. The run::

    ir_flat: partition has 64711 powered cells, 93267 VDD and 92329 VSS grid shapes
    ir_flat: 543201 instances draw 714.9 mW
    [INFO PSM-0040] All shapes on net VDD are connected.
    ir_flat: VDD drops 9.25 mV, 1.32% at the run's power, 1.65% at 1.25 times (limit 3.0%), solved in 548 s
    ir_flat: VSS drops 10.40 mV, 1.49% at the run's power, 1.86% at 1.25 times (limit 3.0%), solved in 554 s
    IR FLAT PASS

The whole check took 18 min 49 s with 12.0 GB at its peak, the merge 25 s of it, so the solve is
far inside the two-hour bound at 4 threads. Both worst nodes are the 32x46 register file, in
slot 6 for VDD (511.99, 49.48 um) and slot 1 for VSS (313.27, 329.92 um). The flat drop is below
the levels' sum (1.90% and 2.22% at the run's power), since the partition's own grid spreads the
register file's current over the neighbouring crossings, which both level runs feed as ideal
sources or ideal loads.

If a solve does not finish within ``IR_FLAT_SECONDS`` (7,200 s by default), or fails, the check
fails and prints the levels' sum as information only. With a limit of 60 s::

    ir_flat: the VDD solve did not finish in 60 s
    ir_flat: information only, VDD partition 0.46% + top 1.44% = 1.90% at the run's power, 2.38% at 1.25 times
    ir_flat: information only, VSS partition 0.37% + top 1.85% = 2.22% at the run's power, 2.78% at 1.25 times
    IR FLAT FAIL

With the partition's ``power/instances.tsv`` cut to its first 50,000 rows it failed in the merge::

    ir_flat: the partition's instances draw 43.76 mW, its run 86.81 mW
    IR FLAT FAIL

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - top VDD at the run's power (limit 1.8%)
     - 0.45% (tests/ir_top, one node a partition)
     - 1.44%
   * - top VSS at the run's power (limit 1.8%)
     - 0.53%
     - 1.85%, over
   * - flat VDD at 1.25 times peak (limit 3%)
     - not run; sum of the levels 3.16% by sign-off's figures, 1.13% by tests/ir_top's
     - 1.65%
   * - flat VSS at 1.25 times peak (limit 3%)
     - not run; sum 2.57% and 1.13%
     - 1.86%

Maps
----

``make ir-maps`` draws the maps with scripts/ir_map.py from the voltage files of the three runs.
A map shows the worst node of each pixel at 1.25 times the run's power, coloured by the square
root of the drop, with a scale in mV and in % of 0.7 V, and a ring at the worst node. The voltage
files hold the nodes of instance pins only, so a macro shows as one node in a grey box, and in the
top's map a slot shows its loads, one a crossing, spread over the pixels between them.

.. figure:: ir_cgh_partition_VDD.png

   Partition VDD, sign-off run 20 on partition-route-15: 3.99 mV (0.57%) at 1.25 times, at the
   32x46 register file. The VSS map (ir_cgh_partition_VSS.png) reads 3.27 mV (0.47%).

.. figure:: ir_cgh_top_VSS.png

   Top VSS, tests/ir_top on top-route-12 after its ECOs: 16.18 mV (2.31%) at 1.25 times. The VDD
   map (ir_cgh_top_VDD.png) reads 12.63 mV (1.80%).

.. figure:: ir_flat_VSS.png

   Flat VSS, tests/ir_flat on the same databases: 13.01 mV (1.86%) at 1.25 times. The VDD map
   (ir_flat_VDD.png) reads 11.57 mV (1.65%).

Not checked
-----------

- The top's own sign-off IR check still places each partition's current on its pin shapes (row
  ``cgh_top:ir``); these runs stand beside it and do not change it.
- The solve was not run on a database whose partition pins are already cut, since the loads take
  the partitions off the nets and the abstract is only read for the feed points' check.
- Every slot draws the partition run's currents, at the activity of that one run.

Release 1.0
-----------

The release run (runs/release.rst) built the top with the denser grid, M8 and M9 at 6.0 um and 3 x 7
V6 cuts at each partition crossing, and ran both checks on top-route-15 and partition-route-17 as
``make checks`` calls them::

    ir_top: 3024 VDD feed points of the partition draw 86.82 mW (run 86.81 mW), at most 873.9 uA
    ir_top: 3096 VSS feed points of the partition draw 86.81 mW (run 86.81 mW), at most 1250.0 uA
    ir_top: 26034 top instances draw 20.6 mW, 8 partitions 694.5 mW at their crossings
    ir_top: VDD drops 8.52 mV, 1.22% at the run's power (limit 1.8%), 1.52% at 1.25 times
    ir_top: VSS drops 11.70 mV, 1.67% at the run's power (limit 1.8%), 2.09% at 1.25 times
    IR TOP PASS
    ir_flat: 543722 instances draw 715.1 mW
    ir_flat: VDD drops 8.46 mV, 1.21% at the run's power, 1.51% at 1.25 times (limit 3.0%), solved in 415 s
    ir_flat: VSS drops 10.10 mV, 1.45% at the run's power, 1.81% at 1.25 times (limit 3.0%), solved in 421 s
    IR FLAT PASS

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-13
     - top-route-15 (release 1.0)
   * - top VDD at the run's power (limit 1.8%)
     - 1.44%
     - 1.22%
   * - top VSS at the run's power (limit 1.8%)
     - 1.85%, over
     - 1.67%
   * - flat VDD at 1.25 times peak (limit 3%)
     - 1.65%
     - 1.51%
   * - flat VSS at 1.25 times peak (limit 3%)
     - 1.86%
     - 1.81%

The maps in runs/ (``make ir-maps``, part of ``make release``) are drawn from these runs and the
partition's sign-off run 23.

Busy window (partition-route-20 and top-route-20)
-------------------------------------------------

Sign-off now takes power over the workload run's busy window, 26,835 to 83,556 ns, at both
levels (runs/build_20.rst). Both checks refuse a run whose power check counted anything else, and
read on sign-off runs 28 and top-20 as ``make checks`` calls them::

    ir_top: the partition's run takes its power from 26835 to 83556 ns
    ir_top: the top's run takes its power from 26835 to 83556 ns
    ir_top: 26918 top instances draw 22.2 mW, 8 partitions 761.4 mW at their crossings
    ir_top: VDD drops 9.19 mV, 1.31% at the run's power (limit 1.8%), 1.64% at 1.25 times
    ir_top: VSS drops 13.20 mV, 1.88% at the run's power (limit 1.8%), 2.35% at 1.25 times
    IR TOP FAIL
    ir_flat: 545038 instances draw 783.6 mW
    ir_flat: VDD drops 9.58 mV, 1.37% at the run's power, 1.71% at 1.25 times (limit 3.0%), solved in 509 s
    ir_flat: VSS drops 11.50 mV, 1.64% at the run's power, 2.05% at 1.25 times (limit 3.0%), solved in 472 s
    IR FLAT PASS

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-15 (release 1.0), whole run
     - top-route-20, busy window
   * - partition power
     - 86.81 mW
     - 95.17 mW
   * - top power
     - 714.9 mW
     - 783.6 mW
   * - partition VDD, VSS at peak (limit 0.6%)
     - 0.456%, 0.374% (partition-route-17)
     - 0.529%, 0.433%
   * - top VDD at peak (limit 1.8%)
     - 1.22%
     - 1.31%
   * - top VSS at peak (limit 1.8%)
     - 1.67%
     - 1.88%, over
   * - flat VDD at 1.25 times peak (limit 3%)
     - 1.51%
     - 1.71%
   * - flat VSS at 1.25 times peak (limit 3%)
     - 1.81%
     - 2.05%

The top's VSS misses its share by 0.08%. The worst loads stand at x 115.2 um in slots 0 and 4, on
the M7 column over the 32x46 register file of the two west slots, where the partition's run draws
up to 1.45 mA a crossing. The miss stands in signoff/pending as ``ir_top``. The maps in runs/ are
drawn from these runs.

M8 shared towards VSS (top-route-21)
------------------------------------

To find where the top's VSS drop of 1.88% arises, the solve of ``tests/ir_top`` was run again on
top-route-20's routed grid with the partition currents of run 28, each time with one group of
layers given 1% of its resistance in a copy of ``tests/ir_top/drop.tcl``:

.. list-table::
   :header-rows: 1

   * - layers at 1% of their resistance
     - VSS drop
   * - none
     - 1.88%
   * - V6 and V7
     - 1.66%
   * - M7
     - 1.15%
   * - V7 and M8
     - 0.40%
   * - M8, V8 and M9
     - 0.28%

M8 carries most of the drop. It is the only layer that carries current across the die, from the
bump columns, which stand 100 um apart for each rail, to the partitions' crossings. M8 and M9 are
already at the deck's widest straps (2 um) at its spacing of wide metal (1 um for any edge longer
than 1 um, M8.S.8), and M7 at its widest width (0.544 um) on the pitch of the partitions' pins, so
no layer can take more metal. VDD, at 1.31%, has room, so the trials below move M8 straps from VDD
to VSS. Each grid was built by pdngen on top-route-20's ``2_3_floorplan_tapcell.odb`` and solved
with the same currents. The top's own cells were left out of these solves (22 mW, 3% of the
load): the grid of top-route-20 gave 1.31% and 1.88% this way, as with them.

.. list-table::
   :header-rows: 1

   * - top grid
     - VDD
     - VSS
   * - M8 alternating, 6.0 um pitch (top-route-20)
     - 1.31%
     - 1.88%
   * - the same, bump columns 10 um east
     - 1.71%
     - 1.99%
   * - the same, bump columns VSS first from the west
     - 1.81%
     - 1.34%
   * - M8 VSS, VSS, VDD every 9 um
     - 1.99%
     - 1.54%
   * - M8 VSS, VDD, VSS, VDD, VSS every 15 um, offset 2 um
     - 1.79%
     - 1.62%
   * - the same, offset 5 um
     - 1.60%
     - 1.73%
   * - the same, offset 8 um
     - 1.70%
     - 1.66%
   * - the same, offset 11 um
     - 1.75%
     - 1.74%

Moving the bumps only moves the miss: with the columns 10 um east the west edge of slot 0 lies
70 um from the first VSS column, and with VSS first from the west VDD misses. The bump rows of the
specification were kept. With three VSS straps in five, VDD has a 9 um gap wherever two VSS straps
meet, and both rails' worst crossings are over the register files' rows (y 326 to 337 um in the
north slots and 43 to 56 um in the south ones). At an offset of 2 um those rows fell in a VDD
gap. At 8 um a VSS strap lies between two VDD straps there, and both rails stay under 1.8% with
0.10% to spare. That grid is the one in flow/scripts/pdn_top.tcl (commit 762b794). It changes M8
and its V7 and V8 cuts alone.

Top-route-21 was built with it (runs/build_21.rst), and ``tests/ir_top`` on sign-off runs 28 and
top-21 reads the figures of the trial::

    ir_top: 26950 top instances draw 22.2 mW, 8 partitions 761.4 mW at their crossings
    ir_top: VDD drops 11.90 mV, 1.70% at the run's power (limit 1.8%), 2.12% at 1.25 times
    ir_top: VSS drops 11.60 mV, 1.66% at the run's power (limit 1.8%), 2.07% at 1.25 times
    IR TOP PASS

Flat IR on the same runs reads::

    ir_flat: VDD drops 10.50 mV, 1.50% at the run's power, 1.88% at 1.25 times (limit 3.0%), solved in 527 s
    ir_flat: VSS drops 10.50 mV, 1.50% at the run's power, 1.88% at 1.25 times (limit 3.0%), solved in 621 s
    IR FLAT PASS

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-20
     - top-route-21
   * - top VDD at peak (limit 1.8%)
     - 1.31%
     - 1.70%
   * - top VSS at peak (limit 1.8%)
     - 1.88%, over
     - 1.66%
   * - flat VDD at 1.25 times peak (limit 3%)
     - 1.71%
     - 1.88%
   * - flat VSS at 1.25 times peak (limit 3%)
     - 2.05%
     - 1.88%

On top-route-22, the same grid with the P3 shift's 28 more flops in the top, ``tests/ir_top`` reads
VDD 1.70% and VSS 1.66% at peak (2.12% and 2.07% at 1.25 times), and ``tests/ir_flat`` 1.50% on
both rails (1.88% at 1.25 times), as on top-route-21 (runs/build_22.rst). The maps in runs/ are drawn
from those two runs and the partition's sign-off run 29.
