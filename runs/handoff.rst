Hand-off views of top-route-12
==============================

``make handoff`` ran on the build of sign-off runs 20 and top-9: partition-route-15 and top-route-12
after its three ECOs. It checks its inputs, writes the LEF and the three Liberty views of each level
with ``flow/scripts/write_views.tcl``, one corner an OpenROAD session, the partition first, and then
copies the GDS, netlists, SPEF and SDC and checks and lists every file. The sessions read the
databases in place and keep their logs under ``build/handoff/work``.

.. code-block:: text

   handoff: cgh_partition database and GDS are those of its sign-off run (PASS, signoff 1.6d)
   handoff: cgh_top database and GDS are those of its sign-off run (FAIL, signoff 1.6d, not passed: ir open, record fail)
   handoff: the top's sign-off run was made on the partition's sign-off run
   HANDOFF INPUTS PASS
   write_views: .../build/handoff/cgh_top/cgh_top_slow.lib from 6_final, 154 inputs limited to 320
   write_views: VDD pins on 125 M9 straps
   write_views: VSS pins on 124 M9 straps
   handoff: cgh_partition: 16 views checked
   handoff: cgh_top: 16 views checked
   HANDOFF PASS

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
   * - first whole run
     - pass, 16 views a level
     - 3 min 02 s
   * - second whole run, after the MANIFEST gained the sign-off verdicts
     - pass, the same views
     - 3 min 37 s (135% of one core, machine load about 16)
   * - ``make handoff BUILD=...`` on a build without ``signoff/cgh_top/parasitics/FF.spef``
     - fail before any session: ``missing input .../signoff/cgh_top/parasitics/FF.spef``
     - 0.2 s
   * - the input check on a build whose top GDS is the partition's
     - fail: ``6_final.gds is not the file that the sign-off run of cgh_top judged``
     - 0.5 s
   * - the collection with the top's typical Liberty cut after 100 lines
     - fail: ``cgh_top_typical.lib holds no 'cell ("cgh_top")'``
     - 2.9 s

The two levels' folders hold 345 MB and 316 MB, most of it GDS and SPEF.

Findings
--------

The first abstract of the top gave VDD and VSS pins only where the M7, M8 and M9 straps meet the die
edge, 0.04 um deep, because the top's grid has no pin layer. A chip's bumps would have had nothing to
land on. ``write_views.tcl`` now makes the M9 straps of each rail its pins in the session that writes
the abstract (``VIEW_SUPPLY_LAYER`` in the top's configuration), 125 VDD and 124 VSS straps, 2 um
wide over the full height.

The partition's LEF and its three Liberty views came out byte for byte equal to the views whose
checksums sign-off run top-9 recorded, so the chip team gets the views with which the top was timed.
The collection now fails when they differ.

Sign-off extracts once and copies the result to each corner, since ASAP7 has one set of
interconnect parameters, so the three SPEF files of each level have the same checksum. The SDC
files of one mode differ between corners only in the reference pin that stands at the mean clock
arrival.

The GDS of both levels holds the four SRAM macros as empty cells, since the kit's placeholder
memories have no layout. The check accepts exactly these four empty cells and finds the partition's
layout in the eight slots of the top.

Not checked
-----------

The top's own Liberty and abstract are new, and sign-off judges neither: its macro checks cover the
partition's views as used by the top, not the top's views. No timing of the top through its own
Liberty was compared with sign-off's figures, and no chip-level use of the views was tried.

Hand-off views of top-route-13
------------------------------

``make handoff`` ran again on the databases of sign-off runs 22 and top-11, partition-route-16 with
its cut supply pins and top-route-13 after its ECOs (3 min 31 s)::

   handoff: cgh_partition database and GDS are those of its sign-off run (PASS, signoff 1.6d)
   handoff: cgh_top database and GDS are those of its sign-off run (PASS, signoff 1.6d)
   HANDOFF INPUTS PASS
   handoff: cgh_partition: 16 views checked
   handoff: cgh_top: 16 views checked
   HANDOFF PASS

The partition's fast view is the one with the early path's output delays. The first try stopped
in the top's fast view, where ``s_axi_awready``'s early path was 198.7 ps shorter than its late one,
beyond the 100 ps that the script accepts, so only the partition's fast view is lowered, and the
top's fast view carries its late paths.

The cause was read afterwards on top-route-13 with the views' constraints, without derates, at FF
(``report_checks`` to ``s_axi_awready``, both edges, both path types). The two paths start at
different registers of the AXI4-Lite slave, both on ``axi_clk``: the late path runs from
``u_regs/slave_up`` through an inverter, two placement buffers and two wire buffers into the AND3
that drives the port (768.08 ps at the pin), and the early path runs from ``u_regs/s_axi_bvalid``
straight into the same AND3 (569.39 ps). The difference is 198.69 ps. It is a real spread between
two start points, not a fault of the view writer, so a chip that times hold on ``s_axi_awready``
with the top's fast view is optimistic by up to 198.7 ps there. The integration notes say so.

Release 1.0
-----------

``make release`` ran ``make handoff`` on partition-route-17 and top-route-15, the databases of
sign-off runs 23 and top-12, and it passed in 2 min (runs/release.rst). The views of release 1.0
are those.

Views against their own netlist
-------------------------------

``make handoff`` now ends with ``scripts/check_views.py``, which times each level's hand-off netlist
and SPEF in one ``sta`` session a corner (``scripts/view_timing.tcl``) and holds every arc of the
level's three Liberty views to that timing. The session applies the conditions under which a chip
uses a view as a cell:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - condition
     - setting
   * - constraints
     - ``constraints/LEVEL.sdc`` in the views mode: functional periods, ``scan_en`` and
       ``test_mode`` free with their multicycle paths, no driving cells
   * - derates, uncertainty
     - none, since the chip derates the view's arcs and gives its clocks their uncertainty
   * - clocks
     - propagated, source latency 0, ideal edge at the pin
   * - inputs
     - ideal edge (0 ps), as the view writer has it
   * - parasitics
     - the hand-off's ``LEVEL_CORNER.spef``, read again at each load point
   * - output load
     - each index point of the view's output tables, set on the port
   * - libraries
     - the corner's cell and macro views, and at the top the hand-off's partition view of the corner

Clock-to-output is the late path in the slow and typical views and the early path in the fast
view, from the related clock's edge at the pin. A setup or hold constraint is the data delay from
the port less the capture clock's delay from its pin, plus the register's own check, the worst
over every register of that clock. A clock-to-output value of the slow or typical view must not be
below the late path by more than 1 ps, one of the fast view must not be above the early path by
more than 1 ps, and no constraint may be below the measured requirement by more than 1 ps. The
check fails on a missing view, netlist or SPEF, an unparsed table, a port of the netlist that the
view lacks or the reverse, an arc without its path or a path without its arc, and a session that
does not end.

Release 1.0 views
~~~~~~~~~~~~~~~~~

The first run of the check on the views of release 1.0 (partition-route-17 and top-route-15)
found every input constraint exact to 0.01 ps and the output tables wrong in both directions:

.. list-table:: Worst margin, views of release 1.0
   :header-rows: 1

   * - level
     - corner
     - clock-to-output
     - setup
     - hold
   * - partition
     - slow
     - -167.24 ps (``scan_out[7]``, 92 fF)
     - -0.00 ps
     - -0.00 ps
   * - partition
     - typical
     - -187.77 ps (``scan_out[7]``, 92 fF)
     - -0.00 ps
     - -0.00 ps
   * - partition
     - fast
     - -15.91 ps (``scan_out[7]``, 1.44 fF)
     - -0.00 ps
     - -0.00 ps
   * - top
     - slow
     - -222.96 ps (``s_axi_rdata[4]``, 737 fF)
     - -0.00 ps
     - -0.00 ps
   * - top
     - typical
     - -221.95 ps (``s_axi_rdata[4]``, 737 fF)
     - -0.00 ps
     - -0.00 ps
   * - top
     - fast
     - -199.60 ps (``s_axi_awready``, 11.52 fF)
     - -0.00 ps
     - -0.00 ps

The top's fast view carried the late path, as recorded above. Two faults of
``write_timing_model`` lie behind the rest. It takes an output's load slope from the driving cell's
table alone, so the wire between the driver and the pin is missing from it, and ``scan_out[7]`` of
the partition rises 348 ps at SS from 1.44 to 92 fF where the view rises 196 ps. It also times the paths with the reduced parasitics that the constraints' 10 fF load
left behind, because OpenSTA keeps a net's reduced parasitics when the load changes (``report_net``
showed 10.865 fF on ``s_axi_awready`` after ``set_load 0``). The slow tables were therefore about
27 ps high at low loads (median of the partition's outputs at 1.44 fF), and the partition's fast
view, lowered from them by the difference of the paths, stayed up to 15.9 ps above the early path
(median 13.3 ps at 1.44 fF). The check reads the SPEF again after
each change of load for the same reason.

The derates are not in the tables: ``write_timing_model`` on top-route-15 at FF gave the same
tables with the constraints' 0.95 and 1.05, with 0.8 and 1.3, and with none.

Fix
~~~

The fast view's lowering is now keyed by port, edge and the related clock's edge, both paths must
start at a register of that clock, and the 100 ps bound is gone. Lowered this way the top's fast
view was still 14.55 ps above the early path (``s_axi_rdata[26]`` at 2.88 fF), and
``s_axi_awready`` 2.09 ps. So the top's views now take their output tables from the top's own
timing (``VIEW_MEASURED_OUTPUTS`` in ``flow/cgh_top/config.mk``): after
``write_timing_model``, ``write_views.tcl`` sets every index load on the outputs, reads the SPEF
again, and times the late path (slow, typical) or the early path (fast) without derates from each
clock edge, and ``flow/scripts/view_output_tables.py`` puts the values into the tables. It fails
when a path starts elsewhere than at a register of the arc's clock, when a value is negative, or
when an arc gets no value or a value has no arc. The top's sessions take about 1.5 minutes a corner
instead of 0.5.

The partition keeps the lowered model tables, because its views are the ones that sign-off run
top-12 timed the top with, and the collection checks that. Its measured views come with the next
top sign-off run. A trial wrote them outside the hand-off (a copy of the checkout with
``VIEW_MEASURED_OUTPUTS`` in the partition's configuration, slow and fast, about 3 minutes a corner
on one thread), and the check passed on both: worst clock-to-output margin -0.00 ps over 1876 arcs
at each corner, the constraints as before. The fast trial view is 2.9 to 15.9 ps lower than the
released one at 1.44 fF (median 13.3 ps), which the top's hold at the partitions' outputs would lose
against sign-off top-12. Flat timing, which does not use the views, passes hold at FF by 6.7 ps.

``s_axi_awready`` in the top's fast view, rising edge:

.. list-table::
   :header-rows: 1

   * - load
     - release 1.0
     - lowered by the difference
     - measured tables
     - early path
   * - 11.52 fF
     - 769.07 ps
     - 572.90 ps
     - 570.81 ps
     - 570.81 ps
   * - 92.16 fF
     - 785.93 ps
     - 589.76 ps
     - 594.00 ps
     - 594.00 ps
   * - 737.28 fF
     - 910.99 ps
     - 714.82 ps
     - 832.61 ps
     - 832.61 ps

Hand-off with the view check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff HANDOFF=...`` ran at commit 9f77282 on the release 1.0 build (11 min 4 s with
``NUM_CORES=2`` and the check's three sessions side by side, the partition's about 3 minutes a
corner and the top's 1.6). The MANIFEST says "with local changes" because the documents were being
edited. The partition's three views came out byte for byte as in release 1.0, so the collection
passed, and the check then failed on them::

   HANDOFF PASS
   check_views: comparing 6 views with their netlists in .../handoff
   check_views: cgh_partition slow: timed in 173 s
   check_views: cgh_partition slow: optimistic by 167.24 ps: scan_out[7] fall 92.16 fF: view 588.24, late path 755.48
   check_views: cgh_partition fast: optimistic by 15.91 ps: scan_out[7] fall 1.44 fF: view 276.01, early path 260.10
   check_views: cgh_top slow: timed in 98 s

   level          corner   arc kind                   arcs  worst margin  worst arc
   cgh_partition  fast     clock-to-output early      1876     -15.91 ps  scan_out[7] fall 1.44 fF: view 276.01, early path 260.10
   cgh_top        slow     clock-to-output late       1582      -0.00 ps  irq rise 2.88 fF: view 1168.73, late path 1168.73
   cgh_top        fast     clock-to-output early      1582      -0.00 ps  phase_data[14] rise 46.08 fF: view 618.19, early path 618.19
   VIEWS CHECK FAIL

.. list-table:: Worst margin, hand-off at 9f77282
   :header-rows: 1

   * - level
     - corner
     - clock-to-output (arcs)
     - setup (arcs)
     - hold (arcs)
   * - partition
     - slow
     - -167.24 ps (1876)
     - -0.00 ps (290)
     - -0.00 ps (290)
   * - partition
     - typical
     - -187.77 ps (1876)
     - -0.00 ps (290)
     - -0.00 ps (290)
   * - partition
     - fast
     - -15.91 ps (1876)
     - -0.00 ps (290)
     - -0.00 ps (290)
   * - top
     - slow
     - -0.00 ps (1582)
     - -0.00 ps (246)
     - -0.00 ps (242)
   * - top
     - typical
     - -0.00 ps (1582)
     - -0.00 ps (246)
     - -0.00 ps (242)
   * - top
     - fast
     - -0.00 ps (1582)
     - -0.00 ps (246)
     - -0.00 ps (242)

A clock-to-output arc is one output edge at one load point, 7 points an edge. The top's views pass
on every arc, so the top's fast view now gives ``s_axi_awready`` its early path (570.81 ps at
11.52 fF, table above). The check fails the hand-off on the partition's views until they are
written with measured tables and the top is signed off on them.

The check was seen to fail on a copy of the top's slow view with the ``cell_rise`` table of
``s_axi_awready`` lowered by 5 ps (1 min 49 s)::

   check_views: cgh_top slow: optimistic by 5.00 ps: s_axi_awready rise 737.28 fF: view 1771.08, late path 1776.08
   check_views: cgh_top slow: optimistic by 5.00 ps: s_axi_awready rise 11.52 fF: view 1335.84, late path 1340.84
   cgh_top        slow     clock-to-output late       1582      -5.00 ps  s_axi_awready rise 737.28 fF: view 1771.08, late path 1776.08
   VIEWS CHECK FAIL

and on the same view cut after 20,000 characters (``group pin is not closed``, not compared,
``VIEWS CHECK FAIL``). The check is not among the project's tests, since it needs a built hand-off.

Not checked
~~~~~~~~~~~

- The output transition tables still come from ``write_timing_model``, from the driving cell
  without its wire, and the check does not compare them. At large loads the slew at the pin is
  likely larger than the view gives.
- The views assume an ideal clock edge at the pin. A real clock slew delays the first buffer of
  each tree by a few ps, which no view arc holds.
- The clock tree arcs (``min_clock_tree_path``, ``max_clock_tree_path``) are not compared.
- The top's check, like the top's views, takes the partition's views as cells, so the partition's
  errors do not show there. Flat timing (``make check-flat``) covers both levels together.
- The input constraints are measured with the same path quantities that ``write_timing_model``
  uses (the capture clock's delay and the register's check). The check confirms that the view
  holds them for the hand-off netlist, SPEF and conditions, not the quantities themselves.
- Both levels' views give ``VDD`` and ``VSS`` as signal inputs with a ``max_transition`` and no
  arc. The check accepts them because the netlist with supplies declares them.

Hand-off of top-route-16
------------------------

With the partition's views written with measured tables too, the top was built again on them
(top-route-16) and signed off (runs 24 and top-13). ``make handoff`` on that build took 18 min 7 s
and passed, and its view check passed every view of both levels:

.. code-block:: text

   HANDOFF INPUTS PASS
   handoff: cgh_partition: 16 views checked
   handoff: cgh_top: 16 views checked
   HANDOFF PASS
   cgh_partition  slow     clock-to-output late       1876      -0.00 ps  phase_data[33] fall 46.08 fF: view 536.87, late path 536.87
   cgh_partition  fast     clock-to-output early      1876      -0.00 ps  bist_fail[4] fall 23.04 fF: view 268.77, early path 268.77
   cgh_partition  fast     hold                        290      -0.00 ps  load_data[30] rise to core_clk: view 103.38, required 103.38 at load_data_q[30]$_DFF_P_/D
   cgh_top        slow     clock-to-output late       1582      -0.00 ps  phase_data[11] rise 92.16 fF: view 1188.35, late path 1188.35
   cgh_top        fast     clock-to-output early      1582      -0.00 ps  phase_data[16] fall 11.52 fF: view 549.98, early path 549.98
   cgh_top        fast     hold                        242      -0.00 ps  target_data[47] rise to core_clk: view 356.44, required 356.44 at u_target_in/spare_data[47]$_DFF_P_/D
   VIEWS CHECK PASS

The partition's views of the hand-off are those with which the top was built and signed off, and
flat timing of both netlists agrees with the top's sign-off on them (setup +7.1 ps, hold +8.2 ps at
SS and +4.9 ps at FF). The same measured views, checked by themselves on the release 1.0 hand-off's
netlist and SPEF of the partition before the top was built on them, passed at all three corners
too.

Hand-off of release 1.1
-----------------------

``make handoff`` in the run of release 1.1 (runs/release.rst) wrote the views of partition-route-18
and top-route-17, whose netlists and final databases equal those of the build above, in 18 min,
and its view check passed every view of both levels with the same worst arcs as above (``-0.00
ps`` at every corner and kind; ``VIEWS CHECK PASS``).

Transitions and clock-tree arcs
-------------------------------

The view check of release 1.1 left two kinds of arc uncompared: the output transition tables and
the clock-tree arcs (``min_clock_tree_path``, ``max_clock_tree_path``). It now compares both.
``scripts/view_timing.tcl`` reads each output's transition at every load point (the port's
``slew_max`` at slow and typical, ``slew_min`` at fast) and each clock's insertion delay to every
register and macro clock pin, taken from its own edge; a partition's clock pin at the top adds the
partition view's own clock-tree arcs. ``scripts/check_views.py`` fails when a late view's
transition is more than 1 ps below the measured one or a fast view's more than 1 ps above, and
when a clock-tree arc is off by more than 1 ps either way, since a chip balances its own tree
against them.

Release 1.1's hand-off
~~~~~~~~~~~~~~~~~~~~~~

On the release 1.1 hand-off (links to its netlists, SPEF and views; 3 min a partition session,
1.7 min a top session) the check fails at both levels::

   cgh_partition  slow     transition late            1876    -845.69 ps  scan_out[7] fall 92.16 fF: view 309.97, late path 1155.66
   cgh_partition  typical  transition late            1876    -861.58 ps  scan_out[7] fall 92.16 fF: view 210.23, late path 1071.81
   cgh_partition  fast     transition early           1876      +0.59 ps  phase_data[63] fall 1.44 fF: view 7.07, early path 7.66
   cgh_top        slow     transition late            1582   -4681.58 ps  s_axi_rdata[6] fall 737.28 fF: view 553.14, late path 5234.72
   cgh_top        slow     clock tree min                4    -291.04 ps  core_clk fall: view 422.48, min insertion 713.52 at u_part3/core_clk+cgh_partition
   cgh_top        slow     clock tree max                4    -357.84 ps  core_clk rise: view 440.62, max insertion 798.47 at u_part1/core_clk+cgh_partition
   cgh_top        typical  clock tree min                4    -207.69 ps  core_clk fall: view 333.99, min insertion 541.68 at u_part2/core_clk+cgh_partition
   cgh_top        fast     clock tree min                4    -162.33 ps  core_clk fall: view 273.65, min insertion 435.98 at u_part2/core_clk+cgh_partition
   VIEWS CHECK FAIL

Every clock-to-output, setup and hold arc still passes at -0.00 ps, as do the partition's
clock-tree arcs and the top's ``axi_clk`` arcs.

.. list-table:: Late views' transitions against the measured ones, release 1.1
   :header-rows: 1

   * - level, corner
     - load
     - points more than 1 ps low
     - median
     - worst
   * - partition, slow
     - 1.44 fF
     - 268 of 268
     - -2.8 ps
     - -131.1 ps (``scan_out[7]`` rise)
   * - partition, slow
     - 92.16 fF
     - 268 of 268
     - -59.5 ps
     - -845.7 ps (``scan_out[7]`` fall)
   * - partition, typical
     - 1.44 fF
     - 262 of 268
     - -1.9 ps
     - -115.4 ps (``scan_out[7]`` rise)
   * - top, slow
     - 1.44 fF
     - 226 of 226
     - -5.6 ps
     - -205.4 ps (``s_axi_rdata[22]`` rise)
   * - top, slow
     - 737.28 fF
     - 226 of 226
     - -74.0 ps
     - -4681.6 ps (``s_axi_rdata[6]`` fall)

Causes
~~~~~~

- ``write_timing_model`` gives each output the transition of its driving cell at the load, without
  the wire from that cell to the pin. The wire slows every edge, most where the cell is far from
  its pin: the partition's ``scan_out[7]`` is driven by a ``BUFx3`` at x = 184.5 um, 141.7 um from
  its pin at x = 42.8 um, and has 145 ps at 1.44 fF where the view gave 14 ps.
- ``write_timing_model`` ends a clock-tree arc at a block's clock pin and leaves out the tree inside
  the block. The timer's own ``report_clock_latency -include_internal_latency`` gives the top's
  core_clk 658.44 to 798.47 ps at slow (rise) where the view said 398.51 to 440.62 ps: the
  shortest is a partition's pin plus the partition's shortest internal delay of 259.93 ps, the
  longest another partition's pin plus 357.84 ps.

The top had been built and signed off on the partition's low transitions. Flat timing reads both
netlists, so it sees the real edges: on release 1.1 it finds two pins over the 320 ps limit at SS,
both in func and shift, which sign-off, timing the partitions by their views, did not see::

   place7172/A                           320.0  345.7  -25.7 (VIOLATED)
   place7077/A                           320.0  341.1  -21.1 (VIOLATED)

Both buffers are fed from the partitions' ``scan_out[7]`` (``scan_chain[47]`` and
``scan_chain[31]``). Flat timing now reports slew and load limits with ``report_check_types`` and
fails on any violation; this is its run on release 1.1 (``tests/flat/run.sh`` with the release's
sign-off folders)::

   flat: 2 slew and 0 load limit violations (func, slow)
   flat: 2 slew and 0 load limit violations (shift, slow)
   flat: 0 slew and 0 load limit violations (func, fast)
   flat: 0 slew and 0 load limit violations (shift, fast)
   flat: 2 misses
   FLAT FAIL

Fix
~~~

- ``write_views.tcl`` measures the slow and typical views' transition tables with the
  clock-to-output tables: at each load point it reads the port's transition on the late path, and
  ``view_output_tables.py`` writes both. A measured line without a transition fails (seen on a
  line of the old form), as does a file that gives transitions on some lines and not on others.
  The fast view keeps the model writer's transitions, which are the faster and so the hold-safe
  side (below).
- After ``write_timing_model`` it replaces both clock-tree arcs of each clock with the timer's
  clock latency report with internal latency, without derates (``view_clock_tree.py``). With the
  constraints' derates the partition's shortest came out 246.93 ps instead of the model's 259.93
  ps, so the derates are taken out first. The script fails on any line that it does not parse, on
  a clock that reaches registers inverted, and on a clock without its two arcs; it was seen to
  fail on a report with an extra line.
- The partition's views were written again from partition-route-18 with the script measuring all
  three corners' transitions (7 min for three corners). Only the 268 transition lines of each view
  changed; the partition's own clock-tree arcs came out as before (259.93 to 357.84 ps at slow).
  The check passed all three corners on them with every kind at -0.00 ps. With the fast view
  keeping the model's transitions, the script now writes a fast view byte for byte release 1.1's
  (checked with ``cmp``), which the check passes at +0.59 ps.
- The top's views written by the new script on release 1.1's top database, with the partition's
  new views, pass all three corners (clock-tree arcs: core_clk 658.44 to 798.47 ps rise and 713.52
  to 888.95 ps fall at slow).

The top on the partition's new views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the partition's outputs now as slow as they are, the top was built again from synthesis on
partition-route-18 with its new views (top-route-18, ``make top``, 111 min at 8 threads). Its
synthesis netlist is byte for byte release 1.1's; its placement and everything after differ. Sign-off run top-15 on it
failed two checks that the old views had hidden or that the new placement brought:

.. code-block:: text

   FAIL  electrical   9 of 13 items passed
         fail slew/func/SS: 7 pins over; worst wire8540/A 0.3657 ns (at most 0.32), wire8533/A 0.3562 ns (at most 0.32)
         fail slew/func/TT: 1 pins over; worst wire8540/A 0.3256 ns (at most 0.32)
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 63.599 ps (at most 60), u_regs/write_data[8]$_DFFE_PP_/CLK; 1 of 4435 pins over
   SIGNOFF FAIL cgh_top (not signed off): 27 passed; failed: clocks, electrical

Setup was +10.0 ps and hold +5.7 ps at FF, every other check passing.

- The seven pins are the top's repeaters on the eight ``scan_out[7]`` nets (``scan_chain[15]`` to
  ``scan_chain[63]`` and ``scan_north_out[7]``). The hold and slew ECO listed them, but split the
  wrong nets: for a driver it took the instance's first output, and a partition's first output is
  ``bist_fail``, so it split eight ``part_bist_fail`` nets instead. The ECO now lists the driver's
  pin with its instance and splits that pin's net, and for a partition's pin it puts the buffer
  5 um from the pin, since the top can only shorten the wire behind it.
- ``u_regs/write_data[8]`` stands 19.9 um from the repair's ``max_length8587`` (BUFx12f), and the
  router took that wire on thin metal (about 2.5 kOhm, 14.5 fF on the net): 66.7 ps at SS and
  63.6 ps at TT. The next register is at 45.4 ps at SS. The axi_clk leaf split of the flow
  (``LEAF_SPLIT``, 30 um) did not reach it, as the net's register is within 30 um of its driver.
  The hold and slew ECO now lists each register clock pin over 0.9 of the 60 ps limit at its SS
  and FF timing (SS is the slower) and puts a ``BUFx4`` SLVT leaf buffer beside it. The register's
  hold at FF had 31.7 ps before the buffer.

The ECOs were run again on top-route-18's routed database with the flow of commit 6c4d1d0
(``make -o top-route top-eco``, 47 min at 6 threads). The hold and slew ECO split the eight
``scan_out[7]`` nets 5 um from their pins and gave ``write_data[8]`` its leaf buffer::

   eco_fix: scan_chain\[55\] split by eco_split_0 at (258.6, 209.7) um for wire8540/A
   eco_fix: a leaf buffer before u_regs/write_data[8]$_DFFE_PP_/CLK, 66.7 ps of clock slew
   eco_fix: 10 nets split, 98 delay buffers, 1 leaf buffers, 63 delay buffers taken out

Sign-off run top-16 on that database ends in ``SIGNOFF PASS cgh_top: 29 passed`` (56 min at 8
threads; the partition's run 25 stands, as its database is unchanged). It ran with ``--record``,
and its figures were left out of runs/signoff.csv, which keeps release 1.1's record, since the top
is to be built again on the current views:

.. list-table:: Top-route-18 (sign-off top-16) against release 1.1's top-route-17 (top-14)
   :header-rows: 1

   * - figure
     - top-14
     - top-16
   * - setup at SS
     - +7.1 ps (``g_slot_up[3].u_stat_data/q[0]`` to ``u_seq/first_sat[35]``)
     - +10.0 ps (``u_target_in/head_valid`` to ``u_target_in/load_data[63]``)
   * - hold at SS, TT, FF
     - +15.6, +11.9, +4.9 ps
     - +15.7, +14.9, +5.7 ps
   * - IR by sign-off, VDD and VSS
     - 0.377%, 0.402%
     - 0.395%, 0.462%
   * - port skew, core_clk at SS, TT, FF; axi_clk at SS
     - 16.3, 19.0, 20.9; 52.2 ps
     - 13.6, 17.0, 23.9; 50.6 ps
   * - clock slew at TT
     - 25.5 ps
     - 37.9 ps (``u_regs/event_acknowledge[1]``)
   * - cells (taps and fill aside), std-cell area
     - 26,718, 3,732 um2
     - 26,985, 3,752 um2
   * - coverage, mutants, BIST cycles
     - 99.4% and 98.0%; 90% and 85%; 5,169
     - the same

The own checks on top-route-18 with partition-route-18: scan, MBIST, four-state, floorplan and
``tests/ir_top`` (VDD 1.22%, VSS 1.67%) pass. Flat timing has no slew or load violation at either
corner, setup +10.0 ps and hold +8.7 ps at SS, and misses hold at FF by 0.2 ps in both modes::

   flat: setup 214.7 ps, tns 0.0 ps, hold -0.2 ps, hold tns -0.2 ps, 980 unannotated drivers, 0 with loads (func, fast)
   flat: 0 slew and 0 load limit violations (func, fast)
   flat: hold missed by -0.2 ps in func at fast

The path runs from ``u_part7/phase_data[60]`` through the partition's ``scan_out[7]`` buffer
(``place4798``, 141.7 um from the pin) and the top's ``hold10448`` into
``g_up_column[3].u_data/q[61]/SI``. The top's own timing of it, on the partition's views:

.. list-table:: Hold at FF into ``g_up_column[3].u_data/q[61]/SI`` on top-route-18
   :header-rows: 1

   * - timing
     - transition at ``u_part7/scan_out[7]``
     - ``hold10448`` delay
     - slack
   * - top on the fast view with measured transitions (built and signed off on it)
     - 243.6 ps
     - 42.6 ps
     - +42.2 ps
   * - top on the fast view with the model's transitions (release 1.1's)
     - 27.8 ps
     - 18.5 ps
     - +18.1 ps
   * - flat, both netlists and SPEF
     - (inside the net)
     - 62.3 ps from ``place4798``
     - -0.2 ps

Both views put the pin's early clock-to-output at 288.15 ps with the top's 15.08 fF lumped at the
pin. Behind a weak cell and 141.7 um of wire the pin sees that load shielded by the wire, so the
early path is shorter than the table: the view is optimistic for hold on this output, by 18.1 ps
with the model's transitions and by 42.2 ps with the measured ones, whose slow edge also slows the
top's hold buffer. The check cannot see this, since it measures with the same lumped load. The
fast view therefore keeps the model's transitions (commit 5593e1f; the partition's fast view is
then byte for byte release 1.1's), and the remaining 18 ps stays open: the partition's scan
outputs need their output buffers beside their pins, which the port registers' placement gives
the functional ports but not ``scan_out`` (``scan_out[5]``'s stands 45.3 um along the edge from its pin).
Top-route-18 was built on the measured fast transitions, so HEAD's flow would build another top.

Views over the allowed transitions
----------------------------------

Until commit a7ba1ce every view was timed at ideal edges. Each data input had a scalar setup and
hold check and a ``max_transition`` of 320 ps, and each clock pin had an ideal edge behind its
clock-to-output and clock-tree arcs. A slower data edge needs more setup and less hold, and a
slower clock edge delays the whole tree, so the views were right only at 0 ps. The view check now
times each level at both bounds of the transitions that its pins allow and at a point inside
(clock 5, 20 and 30 ps on the partition and 5, 40 and 60 ps on the top; data 5, 240 and 320 ps),
and it requires each pin's ``max_transition`` to be the bound of its range. The partition's slow
view as a7ba1ce writes it (partition-route-18) fails::

   check_views: cgh_partition func slow: input core_clk has a max_transition of 320.0 ps, not the 30 ps that it allows
   check_views: cgh_partition func slow: optimistic by 9.13 ps: bist_fail[4] fall 46.08 fF, clock 30 ps: view 540.58, late path 549.71
   check_views: cgh_partition func slow: 290 of 1450 hold comparisons miss
   check_views: cgh_partition func slow: off by 9.50 ps: core_clk fall, clock 30 ps: view 291.04, min insertion 300.54 at u_field/own_word[41]$_DFFE_PP_/CLK
   cgh_partition  func   slow     setup                      1450     -62.17 ps  xchg_in_data[8] fall to core_clk, clock 5 ps, data 320 ps: view -54.24, required 7.93 at xchg_in_data_q[8]$_DFF_P_/D
   cgh_partition  func   slow     hold                       1450      -7.49 ps  xchg_in_data[8] fall to core_clk, clock 30 ps, data 5 ps: view 89.02, required 96.51 at xchg_in_data_q[8]$_DFF_P_/D
   VIEWS CHECK FAIL

Fix
~~~

``write_views.tcl`` still writes the model with ``write_timing_model`` for its pins, arcs and load
points, and then replaces every value with the level's own timing over a grid of transitions, with
a point at each bound. The clock grid is 5, 15 and 30 ps on the partition and 5, 30 and 60 ps on
the top, and the data grid 5, 20, 80, 160 and 320 ps at both levels (``VIEW_CLOCK_TRANSITIONS`` and
``VIEW_DATA_TRANSITIONS`` in each level's configuration). ``flow/scripts/view_tables.py`` writes:

- setup and hold checks as tables over ``related_pin_transition`` and
  ``constrained_pin_transition``;
- clock-to-output tables over the clock pin's ``input_net_transition`` and the load, the late
  path at slow and typical and the early path at fast, and the slow and typical views' output
  transitions on the same points (the fast view keeps the model's transitions over the load);
- both clock-tree arcs of each clock pin over its transition, from ``report_clock_latency
  -include_internal_latency`` without derates at each grid point;
- ``max_transition`` of 30 ps on the partition's ``core_clk``, 60 ps on the top's two clock pins
  and 320 ps on every data input.

The input checks are timed with one path group for each input, so one search covers every input.
On partition-route-18 at SS this gave the same 580 requirements as asking input by input with
``-from`` (largest difference 0) in 2.7 s a grid point instead of 38.1 s. The check keeps asking
input by input, so the two methods are compared on every run. The script fails on a measured arc
without its arc in the view and the reverse (seen on a file with a check line removed and on one
with an extra line).

The shift views (``LEVEL_shift_CORNER.lib``) are written the same way from the constraints' new
``shift_views`` mode, the shift mode without driving cells, and the top's through the partition's
shift views (``PARTITION_VIEW`` in the top's configuration). ``make handoff`` writes the twelve
views in their own sessions, so ``make -j3`` runs three side by side.

Run on partition-route-18 and top-route-18
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -j3 handoff-views NUM_CORES=1`` on the build of top-route-18 after its ECOs wrote all twelve
views in two runs of 5.5 and 6.6 minutes. A partition session took 5.5 minutes with three side by
side (3.8 minutes alone, against about 2.5 minutes before), a top session 2 minutes. In the first
run the three partition shift sessions stopped with ``[ERROR STA-0341] incomplete command at end of
file``, because ``write_views.tcl`` was edited while they were reading it. Their views had already
been written by the model writer and looked made to the next run, so a failed session now removes
its view. ``check_views.py --jobs 3`` then took 14 min 29 s for both levels and modes, a partition
session about 5.5 minutes in the functional mode and 2.8 minutes in shift, a top session about 3.5
minutes.

.. list-table:: Worst margin of the partition's functional views, a7ba1ce's against the tables
   :header-rows: 1

   * - corner, view
     - clock-to-output
     - setup
     - hold
     - clock tree, off by
   * - slow, a7ba1ce
     - -9.13 ps
     - -62.17 ps
     - -7.49 ps
     - 9.50 ps
   * - slow, tables
     - -0.00 ps
     - -0.06 ps
     - -0.26 ps
     - 0.26 ps
   * - typical, a7ba1ce
     - -7.59 ps
     - -54.24 ps
     - -5.92 ps
     - 9.19 ps
   * - typical, tables
     - -0.00 ps
     - -0.04 ps
     - -0.23 ps
     - 0.25 ps
   * - fast, a7ba1ce
     - +1.04 ps
     - -42.30 ps
     - -4.53 ps
     - 7.91 ps
   * - fast, tables
     - -0.00 ps
     - -0.01 ps
     - -0.21 ps
     - 0.18 ps

a7ba1ce's views miss setup at the slow data edge with the fast clock edge (``xchg_in_data[8]`` at
every corner), hold and clock-to-output at the slow clock edge, and every clock-tree arc, and
their ``core_clk`` allows 320 ps. The a7ba1ce figures are from ``check_views.py --handoff`` on a
folder with a7ba1ce's three partition views and the netlist and SPEF of the same sign-off run.

All six partition views, functional and shift, pass at every corner. The largest misses are at
the inside point, where the timer interpolates between grid points: 0.26 ps at slow, 0.25 ps at
typical, 0.21 ps at fast. The fast views' transitions are 0.59 ps slower than the early path at
1.44 fF, as before.

The top's views hold every arc as well: the worst margins over all six are -0.56 ps (hold of
``s_axi_wdata[15]`` at slow, inside point), -0.51 ps on the clock-tree arcs of ``axi_clk`` and
-0.00 ps on clock-to-output, setup and the late transitions. The check of the top still fails,
because the top's tree reaches the partitions' clock pins with slower edges than the partition's
views allow::

   check_views: cgh_top func slow: u_part2/core_clk sees up to 46.1 ps (at 5 ps on the clock pin), beyond the 30 ps that the view of cgh_partition allows
   check_views: cgh_top func slow: u_part3/core_clk sees up to 131.5 ps (at 5 ps on the clock pin), beyond the 30 ps that the view of cgh_partition allows
   check_views: cgh_top func slow: u_part7/core_clk sees up to 131.8 ps (at 5 ps on the clock pin), beyond the 30 ps that the view of cgh_partition allows
   VIEWS CHECK FAIL

Every partition pin is beyond 30 ps at every corner and in both modes, from 31.8 ps (``u_part6``
at fast) to 131.8 ps (``u_part7`` at slow), whatever the edge at the top's own clock pin. The
check then carries the partition's clock-tree table on from its last two points, as the timer
that wrote the top's views does, and compares the rest (9 min 0 s with two sessions side by side).

The top feeds each pair of partitions on one column (``u_part0`` and ``u_part4``, and so on) from
one buffer through a long wire. Timed with ``sta`` on the top's sign-off netlist and SPEF and the
new slow partition view, ``wire8578`` (``BUFx16f``) drives its net at 17.1 ps, and ``u_part3`` and
``u_part7`` at its ends see 131.5 and 131.8 ps, also in the functional mode with the constraints'
driving cell. The partition's views allowed 320 ps at ``core_clk`` until now, so no slew limit at
these pins was below what they see. With the new views the top's flow and sign-off will hold each
partition clock pin to 30 ps, and the top's clock tree must be built to it.

The hand-off collection fails, as it must: the partition's functional views are no longer those
with which top-route-18 was built and signed off::

   handoff: .../handoff/cgh_partition/cgh_partition_slow.lib differs from the view that the top's sign-off run timed the top with
   HANDOFF FAIL

Not checked
~~~~~~~~~~~

- The top was not built again on the new partition views, and sign-off did not run on them.
- Beyond its grid a table is extrapolated by the chip's timer. The check compares at the bounds
  and one inside point only, not at every point between grid points.
- The check measures the input checks with the same formula as the writer (data delay, capture
  clock delay, the register's check), so it confirms the tables, not the formula.
- The shift views carry arcs on the functional data inputs too (278 of the partition's 290 input
  checks), because a scan multiplexer in the ASAP7 cells has no condition on its arcs, so case
  analysis on ``scan_en`` does not remove the data path. Sign-off's shift timing has the same
  paths.

Hand-off of the working build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off steps ran on partition-route-19 and top-route-19 after sign-off runs 27 and top-19:
``make -j3 handoff-views`` (14 min, one thread a session), then ``handoff.py check`` and
``handoff.py collect`` and ``make handoff-check-views`` with three jobs (17 min). The partition's
three functional views came out byte for byte those that the top was built and signed off on, so
the collection passed::

    HANDOFF INPUTS PASS
    handoff: cgh_partition: 19 views checked
    handoff: cgh_top: 19 views checked
    HANDOFF PASS
    check_views: comparing 12 views with their netlists in .../handoff
    cgh_top        shift  slow     hold                       1140      -0.70 ps  s_axi_rready fall to axi_clk, clock 40 ps, data 240 ps: view 355.98, required 356.68 at u_regs/s_axi_rvalid$_SDFFE_PP0P_/D
    cgh_top        shift  fast     transition early           3164      +0.86 ps  s_axi_arready fall 2.88 fF, clock 5 ps: view 11.04, early path 11.90
    VIEWS CHECK PASS

Every arc of the twelve views (both levels, functional and shift, three corners) holds within
1 ps at both bounds of each transition range and at a point inside; the worst is -0.70 ps, at a
point inside the top's shift view. The top's clock buffers at the partitions' pins keep those pins
within the partition views' 30 ps in the top's own timing, which the check of top-route-18 had
failed (31.8 to 131.8 ps). Flat timing, which sees the wire inside the partition behind the pin,
still reads 32.4 ps at SS (runs/ports.rst).
