Closing the top's misses
========================

Sign-off run top-3 on top-route-9 left four classes of miss at the top: setup into the sequencer,
hold and port skew at the phase port registers in the pin pocket, clock pin slew at the register
file, and slew at slot 4's scan inputs. Each was read in the routed database of top-route-9 before
anything changed.

Causes
------

Setup into the sequencer
  The 33 failing endpoints all started at ``u_regs/bist_request``, an ``axi_clk`` register, and
  went through the BIST controller's ``pending`` term into the sequencer's start and drop logic,
  22 levels deep. The sequencer's leaf arrived 159 ps before the register file's at SS, so the
  crossing had about 720 ps for a path of 770::

      u_regs/bist_request$_SDFF_PP0_/CLK   0.867 (axi_clk)
      u_seq/drop_row[4]$_DFFE_PP_/D        1.636
      u_seq/drop_row[4]$_DFFE_PP_/CLK      1.651 - 0.943 = 0.708 (core_clk)
      slack                               -0.053

  The BIST controller now takes the request into a ``core_clk`` register before it uses it.
  The next run read 305 ps short before repair on the same logic from the ``run`` bit of
  ``CTRL``, so the sequencer registers that bit too. Each costs one core cycle of latency at a
  start, which the bench, coverage and mutants accept (bench 16 of 16 items, mutants 86.7% and
  75%).

Port skew and hold in the pocket
  The pocket's registers hang on 20 leaves at the bottom of the 160 um centre channel, fed by two
  level-5 buffers. On the routed database they arrived 40 ps after the mean at SS, 52 ps at FF,
  and the placement estimate on the same database agreed (44 and 55 ps). The post-tree step had
  judged them within 20 ps, but only at the slow corner, and its last pass moved two leaves onto
  the net that also fed the rest of the pocket without measuring again. ``phase_ready`` then
  missed hold by 18.4 ps at FF.

Clock pin slew at the register file
  The tree builder drew the 111 ``axi_clk`` registers, spread along 249 um of spine, as a
  three-level H-tree without sink clusters, and the clock net repair put buffers up to 94 um from
  the registers that they drive (``wire8266`` at x 212 um for registers at x 292 to 304 um).

Slew at slot 4's scan inputs
  The eight ``scan_spine`` registers, meant to halve the 600 um hop from slot 3 to slot 4, stood
  at x 577 to 613 um beside slot 3, since either end of two two-pin nets gives the placer the
  same length. The hop to slot 4 was then the worst setup path of the flow's repair at global
  route (-57.8 ps at ``u_part4/scan_in[0]``), and the repair took out 109 buffers, among them
  the slew repair's buffers on these nets::

      150* |  48 |  44 | 1 | 0 | 0 | -0.0% | -57.843 | ... | u_part4/scan_in[0]
      [INFO RSZ-0059] Removed 109 buffers.

Changes
-------

- RTL: the request and run registers above.
- ``spine_registers.tcl`` holds each ``scan_spine`` register FIRM in the spine, midway between
  the partition pins on either side (x 348 to 352 um).
- ``post_cts.tcl`` splits every ``axi_clk`` net whose registers stand more than 30 um from its
  buffer, in runs of registers no wider than that, each with a leaf buffer of its own
  (``LEAF_SPLIT``; 8 nets and 11 buffers in top-route-11).
- ``post_cts.tcl`` judges the pocket at both corners, and tries each change on its own, keeping
  it only where the sum of the pocket registers' distances beyond 10 ps from the mean falls by
  1% or more and the worst grows by no more than 1 ps. It sizes the buffers that drive the
  pocket's leaves, and moves a leaf or either of the two nodes above it up one level.

Run top-route-10
----------------

Three starts from the same placement, each stopped early:

.. list-table::
   :header-rows: 1

   * - start
     - post-tree step
     - pocket after the step (estimate, both corners)
     - why stopped
   * - 1
     - every leaf whose branch delay was less than its lateness moved, six passes
     - 56 ps late, the 20 leaves on a level-1 net, from 23 to 34 ps before
     - each move loaded the net above, so the pocket grew later with each pass
   * - 2
     - one move at a time, kept only if the worst register improved
     - 34.2 ps, no move kept, since 20 leaves stood within a few ps of the worst
     - setup read -305 ps before repair from ``u_regs/run`` into the sequencer; stopped in
       global route
   * - 3
     - one move or size at a time, judged by the sum beyond 10 ps
     - not reached (the same step on start 2's tree, run alone, gave 22.3 ps)
     - stopped in the tree for the ``run`` register, which needs a new synthesis

Run top-route-11
----------------

The top ran from synthesis with both registers and the changes above. The post-tree step sized
the pocket's two level-5 buffers to BUFx10 and moved three nodes up a level, which took the
pocket from 65.4 ps to 21.9 ps from the mean at the estimate (3,678 to 870 ps beyond 10 ps in
all). The tree's repair ended at +0.766 ns before hold repair, with 4,062 hold buffers. Global
route had no overflow (usage 8.2%), and its repair ended at +0.068 ns.
Detailed route ended with no violation, and the slew ECO swapped 356 leaf buffers and 11 drivers
to SLVT. The flow's final report read setup +2.2 ps with nine pins still over the slew limit. The
top has 26,168 cells routed, taps and fill aside, 2.5% of them SLVT.

Sign-off run top-4
~~~~~~~~~~~~~~~~~~

The whole run read top-route-11::

    PASS  slack        setup/func/SS 0.003128 ns, g_slot_up[4].u_stat_data/q[0] to u_seq/first_sat[23]
    OPEN  slack        fail hold/func/FF: -0.01243 ns, g_down_column[0].u_data/q[25]$_DFF_P_/QN to
                       u_regs/s_axi_rdata[31]$_SDFFCE_PN0P_/SI; 13 of 9985 endpoints miss
    PASS  clocks       port_skew/func/SS/core_clk 0.031244 ns (at most 0.04715); 0 of 202 port registers over
                       slew/func/TT 24.434 ps (at most 60); 0 of 4435 pins over
    OPEN  electrical   fail slew/func/SS: 9 pins over; worst u_target_in/_0684_/A 0.366 ns (at most 0.32)
    OPEN  ir           fail drop/VDD: 2.0693 % (at most 1.8), 14.5 mV at u_part2 (503.712, 290.788)
    PASS  mutants      all 90 % (at least 85), 27 of 30 caught; control 85 % (at least 70), 17 of 20
    PASS  drc          3 of 3 items passed, 3927 s
    FAIL  record       setup_slack_ns: 0.003128, recorded as -0.053082 (within 0.0189)
    SIGNOFF FAIL cgh_top (not signed off): 25 passed; failed: clocks, record; open: ir, slack, electrical

Against top-3, the setup miss into the sequencer, the port skew at TT and FF, the clock pin slew
and the slew at slot 4's scan inputs are gone. ``clocks`` failed only on its stale pending row,
which is removed. ``record`` compares the figures with ``runs/signoff.csv``, which holds top-3's;
the next whole run is made with ``--record``.

What is left:

- Hold misses by up to 12.4 ps at FF at 13 endpoints, the worst on the scan hop where each chain
  crosses from ``core_clk`` to ``axi_clk`` into the register file. The flow's hold repair had met
  its 15 ps margin on the global-route estimate.
- Nine pins over the slew limit, all on nets of about 165 um along the centre channel that a BUFx2
  or BUFx3 drives, which the SLVT swap could not bring under the limit.
- The IR check's model of the partitions' current (a tool row, unchanged).

The six mutants that survive are those that the bench cannot see at the ports: a lost reset that
the slots' own reset covers, two FFT saturation branches that 16-bit inputs never reach (coverage
lists them as never taken), a memory enable that is high for reads whose data is never compared,
an output-stage flag that differs only in a cycle where it is not used, and a target-input flag
whose one exception the BIST busy state already covers.

Hold and slew ECO
~~~~~~~~~~~~~~~~~

``eco_fix.tcl`` lists, from extracted parasitics at both corners, the drivers of pins within 3% of
the slew limit and the pins short of 5 ps of hold. It then puts a BUFx6f halfway along each such
net and one BUFx2 for each 8 ps short in front of each such pin, where setup keeps twice the
buffers' delay, holds the routed cells in place while the new ones are legalised into the space
of the fill, and routes the changed nets. On top-route-11 it listed 7 drivers and 58 pins (75
delay buffers). The first three routes stopped about ten minutes in on the same pin, whose cell
had not moved::

    [ERROR DRT-1231] Pin u_phase_out/fifo_data\[149\]$_DFFE_PP_/SE does not have access point

They stopped so with legalisation free to move routed cells (up to 24 um), with routed cells held,
and with two sites of padding around the new cells. With that pin's net unrouted first
(``ECO_REROUTE_PINS``), the route ended with no violation after four passes (24 minutes), and the
flow's final report read setup +1.7 ps, no pin over the slew limit and no fanout or capacitance
miss. ``make top`` now runs this ECO after the slew ECO.

Sign-off run top-5 (part)
~~~~~~~~~~~~~~~~~~~~~~~~~

The checks that the ECO touches ran on the ECO's database (``--only
slack,electrical,clocks,routing,lvs,equiv``)::

    PASS  equiv        6 of 6 items passed
    FAIL  electrical   fail pending/*: nothing fails under the pending row cgh_top:electrical: remove the row
    FAIL  slack        fail pending/*: nothing fails under the pending row cgh_top:slack: remove the row
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  lvs          7 of 7 items passed

The figures: setup +3.0 ps at SS; hold +23.8 ps at SS, +12.3 ps at TT and +5.7 ps at FF; the worst
slew 0.315 ns at the ``s_axi_rdata[16]`` output against 0.32; port skew 31.1 ps at SS; clock pin
slew 24.4 ps at TT.

Slack and electrical failed only on their pending rows, so every setup, hold and slew item passed
in both modes at SS, TT and FF; the rows are removed. DRC, IR, power, the bench, gate-level
simulation, coverage and mutants did not run on this database; a whole run on it is the next step.
The scan shift check passed on it (``make check-scan``, 8 chains).

Top-route-12 after the BIST fix
-------------------------------

The March controller's fix (``bench_mbist_test_mode.rst``) changed the top's RTL, so the top was
built again from synthesis with ``make top`` (top-route-12). The partition is unchanged, and its
sign-off run 20 repeats run 19 with the new bench and controller: SIGNOFF PASS, with the same
figures. The route ended with no violation after seven passes, and global route read -4.0 ps against
-3.7 ps on top-route-11.

Sign-off run top-7, on the database after the hold and slew ECO, passed every check it reached but
two. It was stopped in DRC to free the cores for the next ECO::

    FAIL  slack        fail setup/func/SS: -0.008276 ns (at least 0), u_seq/sat_total[1]$_SDFF_PP0_/QN to u_seq/sat_total[10]$_SDFF_PP0_/D; 4 of 9987 endpoints miss, by 0.02559 ns in all
    FAIL  electrical   fail slew/func/SS: 1 pins over; worst s_axi_rdata[0] 0.3259 ns (at most 0.32)
    OPEN  ir           fail drop/VDD: 2.0687 % (at most 1.8), 14.5 mV at u_part2 (503.712, 290.788)

The setup path is the sequencer's saturating total, 16 cells of RVT logic launched from a leaf
108 ps later than the capturing one. The slew pin is an output port, which the hold and slew ECO
had skipped because it only split nets to cell pins. Flat timing on the same run found three hold
misses at FF, each 6 to 11 ps below sign-off's top view:

.. list-table::
   :header-rows: 1

   * - path
     - sign-off, FF
     - flat, FF
   * - ``u_part7/bist_fail[1]`` to ``g_slot_up[7].u_bist_fail/stage[17]``
     - +0.4 ps
     - -6.0 ps
   * - ``phase_ready`` to ``u_phase_out/u_port/phase_data[34]``
     - +5.5 ps
     - -5.2 ps
   * - ``u_part4/xchg_out_data[0]`` to ``u_xchg/g_source[4].u_data/stage[32]``
     - +9.4 ps
     - -0.4 ps

Three changes followed, all in the ECO stage of ``make top``:

- ``eco_setup.tcl`` moves the data-path cells of paths short of 5 ps at SS to their SLVT twins, which
  need no new routing, and leaves registers, clock buffers and delay buffers alone.
- ``eco_fix.tcl`` splits output-port nets near the slew limit as it splits nets to cell pins.
- ``eco_fix.tcl`` gives registers fed from the partitions' outputs or from input ports 15 ps of hold
  (``ECO_BOUNDARY_HOLD_MARGIN``), and puts in as many delay buffers as setup has room for where the
  margin asks for more. ``phase_data[34]``, with 36.7 ps of setup, had been left without any.

With the first two alone (sign-off run top-8) slack and electrical passed, with hold +0.15 ps at FF,
and flat timing still missed by 6.3 ps on the first path above. With all three the ECO put in 139
delay buffers, split four nets and swapped 73 cells, and the setup step's own timing went from
-8.6 to +6.0 ps. Sign-off run top-9 on that database is the top's record.

Sign-off run top-9
~~~~~~~~~~~~~~~~~~

The whole run on the database after all three ECOs, made with ``--record``::

    PASS  electrical   13 of 13 items passed, 73 s
    PASS  slack        30 of 30 items passed, 75 s
    PASS  clocks       16 of 16 items passed, 185 s
    OPEN  ir           1 of 2 items passed, 875 s
            fail drop/VDD: 2.0687 % (at most 1.8), 14.5 mV at u_part2 (503.712, 290.788) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 3212 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row cgh_top:record: remove the row
    SIGNOFF FAIL cgh_top (not signed off): 27 passed; failed: record; open: ir

.. list-table::
   :header-rows: 1

   * - figure
     - top-4 (top-route-11, before its ECO)
     - top-9 (top-route-12 after its ECOs)
   * - setup at SS
     - +3.1 ps
     - +6.0 ps
   * - hold at SS, TT, FF
     - -12.4 ps at FF
     - +22.7, +17.0, +5.9 ps
   * - pins over the slew limit
     - 9
     - 0
   * - core_clk port skew at SS
     - 31.2 ps
     - 15.0 ps
   * - clock pin slew at TT
     - 24.4 ps
     - 25.2 ps
   * - VDD drop by sign-off
     - 2.0693%
     - 2.0687%
   * - coverage, lines and branches
     - 99.4%, 97.8%
     - 99.4%, 97.9%
   * - mutants, all and control
     - 90%, 85%
     - 90%, 85%

The record row had been kept to force this run to write runs/signoff.csv, and the run wrote its
figures there. The check then failed on the row itself, which is removed. The IR row is the tool
row of signoff/pending.
