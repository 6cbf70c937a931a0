The setup ECO against sign-off's timing
=======================================

The last ECO of the top (``eco_setup.tcl``, run by ``make top-eco`` at the slow corner) extracts the
filled database, times it in the functional mode, and swaps the data path cells of every path
short of ``ECO_SETUP_MARGIN`` to their SLVT twins. Its view has been optimistic on the port paths.
On top-route-13 it kept +6.7 ps where sign-off run top-10 read -7.0 ps at ``target_data[2]``,
which gave the 20 ps margin. On the release database (top-route-15) it read the same gap::

    worst slack max -21.13
    eco_setup: round 1, 52 paths short of 20 ps, 184 cells swapped
    worst slack max 20.08

while sign-off run top-12 ended at +5.75 ps (``target_valid`` to ``u_target_in/spare_valid``).
The gap was traced on the release database, and it does not lie in the extraction.

What was compared
-----------------

The top's results folder holds four SPEF files. ``6_0_eco.spef`` is the slew ECO's, on the
filled database. ``6_0_eco_fix.spef`` is the hold and slew ECO's, after the slew swaps.
``6_0_eco_setup.spef`` is the setup ECO's, extracted after the hold ECO and before its own swaps.
``6_final.spef`` comes from the final report. The first two hold 26,838 nets, before the hold
ECO's buffers and split nets. Sign-off extracts once and writes the same file as ``SS.spef``,
``TT.spef`` and ``FF.spef``, whose values equal those of ``6_final.spef``. The setup ECO's file
was compared with sign-off's ``SS.spef``.

Both were timed with one OpenROAD session for each set, on sign-off's twenty worst setup
endpoints of the functional mode at SS. The sessions read the partition's slow view, the four
SRAM views and the SDC of ``constraints/cgh_top.sdc`` in the functional mode with its derates, and
each SPEF with the database that it was written from. The two databases differ only in the names
of five ``u_mbist/gated_clk`` clock nets, which the tree builder escaped and sign-off's export
writes plain, so either SPEF leaves those five nets bare on the other's database.

.. list-table::
   :header-rows: 1

   * - session
     - libraries
     - order
     - SPEF
     - worst setup
   * - A (the ECO as built)
     - flow's slow libraries
     - SDC, then SPEF
     - ECO's
     - +20.08 ps
   * - D
     - flow's slow libraries
     - SDC, then SPEF
     - sign-off's
     - +20.08 ps
   * - B
     - sign-off's, with OCV set
     - SPEF, then SDC
     - ECO's
     - +5.75 ps
   * - C (sign-off)
     - sign-off's, with OCV set
     - SPEF, then SDC
     - sign-off's
     - +5.75 ps
   * - E (the ECO, fixed)
     - flow's slow libraries
     - SPEF, then SDC
     - ECO's
     - +5.75 ps

Session A gives the ECO's own figure and session C sign-off's, to 0.01 ps. The parasitic set
changes nothing (A against D, B against C), and neither do sign-off's sequential libraries, whose
clock gate arcs have no ``when`` condition, nor its explicit on-chip variation setting (E against C).
The order of the constraints and the SPEF accounts for the whole gap.

Parasitics
----------

The two SPEF files hold the same 26,907 nets, and every net has the same total resistance,
ground capacitance, coupling capacitance and number of RC nodes. The files differ only in the
header date, the hierarchy divider (``/`` and ``|``), the five clock net names above, and the
driver cells of the 184 swapped instances, which the ECO wrote before its swaps. Each coupling
capacitor is listed once in each of its two nets (434,331 of them), so a net's coupling total
counts every capacitor to a neighbour once. Both sessions read the SPEF with ``read_spef``'s
defaults, which ground the coupling capacitance.

Both extractions run OpenRCX with the platform's rules, model 0 and the 0.1 fF coupling threshold,
and both logs read 272,398 RC segments, 299,282 resistors and 434,331 coupling capacitors. The
via resistances in the top's database are those that sign-off sets (17.2 ohm on V1 to V3, 11.8 on
V4 and V5, 8.2 on V6 and V7), as sign-off's export lists them. The 213 nets of the twenty paths
range from 37 to 2,186 ohm, 0.011 to 6.7 fF and 2 to 191 nodes, with no difference in any of
them.

Stages
------

Every cell and wire stage of the twenty paths has the same delay in both views, to 0.0001 ps, and
so do the capture clock and the required time. Only the arrival at the input port differs, by
14.56 ps on every path. The worst path:

=============================  ====================  =======  ========  ==========
pin                            stage                 ECO      sign-off  difference
=============================  ====================  =======  ========  ==========
``target_valid``               port arrival          1213.56  1228.12   -14.56
``hold8604/A``                 port drive and wire   16.30    16.30     0.00
``hold8604/Y``                 cell                  34.42    34.42     0.00
``hold8587/A``                 wire                  0.06     0.06      0.00
``hold8587/Y``                 cell                  25.68    25.68     0.00
``hold8605/A``                 wire                  0.07     0.07      0.00
``hold8605/Y``                 cell                  27.59    27.59     0.00
``input150/A``                 wire                  0.23     0.23      0.00
``input150/Y``                 cell                  26.58    26.58     0.00
``u_target_in/hold8606/A``     wire                  0.06     0.06      0.00
``u_target_in/hold8606/Y``     cell                  25.82    25.82     0.00
``u_target_in/hold8588/A``     wire                  0.14     0.14      0.00
``u_target_in/hold8588/Y``     cell                  32.05    32.05     0.00
``u_target_in/_1265_/A2``      wire                  0.49     0.49      0.00
``u_target_in/_1265_/Y``       cell                  40.30    40.30     0.00
``u_target_in/hold8589/A``     wire                  0.41     0.41      0.00
``u_target_in/hold8589/Y``     cell                  40.75    40.75     0.00
``u_target_in/_1267_/C``       wire                  0.63     0.63      0.00
``u_target_in/_1267_/Y``       cell                  50.18    50.18     0.00
``hold8590/A``                 wire                  0.47     0.47      0.00
``hold8590/Y``                 cell                  45.06    45.06     0.00
``u_target_in/spare_valid/D``  wire                  1.06     1.06      0.00
=============================  ====================  =======  ========  ==========

Figures are in ps. The twenty paths, with the slacks of sessions A, C and E in ps:

=====================================  ===================  ======  ========  ==========  ==========
endpoint register                      start                ECO     sign-off  difference  ECO, fixed
=====================================  ===================  ======  ========  ==========  ==========
``u_target_in/spare_valid``            ``target_valid``     +20.31  +5.75     +14.56      +5.75
``u_target_in/load_data[32]``          ``target_data[32]``  +22.07  +7.51     +14.56      +7.51
``u_target_in/load_data[23]``          ``target_data[23]``  +22.65  +8.09     +14.56      +8.09
``u_target_in/load_data[55]``          ``target_data[55]``  +22.96  +8.40     +14.56      +8.40
``u_target_in/load_data[12]``          ``target_data[12]``  +25.01  +10.46    +14.56      +10.46
``u_target_in/load_data[2]``           ``target_data[2]``   +25.03  +10.48    +14.56      +10.48
``u_target_in/load_data[53]``          ``target_data[53]``  +25.14  +10.58    +14.56      +10.58
``u_target_in/load_data[40]``          ``target_data[40]``  +25.68  +11.12    +14.56      +11.12
``u_phase_out/u_port/phase_data[44]``  ``phase_ready``      +26.08  +11.53    +14.56      +11.53
``u_target_in/load_data[0]``           ``target_data[0]``   +26.77  +12.21    +14.56      +12.21
``u_target_in/load_data[19]``          ``target_data[19]``  +27.21  +12.66    +14.56      +12.66
``u_target_in/spare_data[5]``          ``target_data[5]``   +27.80  +13.25    +14.56      +13.25
``u_target_in/last_pending``           ``target_last``      +27.88  +13.32    +14.56      +13.32
``u_target_in/spare_data[6]``          ``target_data[6]``   +29.10  +14.54    +14.56      +14.54
``u_target_in/load_data[14]``          ``target_data[14]``  +29.80  +15.25    +14.56      +15.25
``u_target_in/head_last``              ``target_last``      +30.02  +15.46    +14.56      +15.46
``u_target_in/load_data[28]``          ``target_data[28]``  +30.30  +15.75    +14.56      +15.75
``u_target_in/load_data[8]``           ``target_data[8]``   +30.50  +15.94    +14.56      +15.94
``u_target_in/load_data[33]``          ``target_data[33]``  +30.53  +15.97    +14.56      +15.97
``u_target_in/spare_data[1]``          ``target_data[1]``   +31.51  +16.95    +14.56      +16.95
=====================================  ===================  ======  ========  ==========  ==========

Cause
-----

The port budgets count from the register nearest the clock tree's mean arrival, which
``at_mean_arrival`` picks while the SDC is read. The ECO read its SDC before it extracted, so the
pick was made on arrivals without wire parasitics. With the SPEF read afterwards, that register
arrives 13.2 ps before the routed tree's mean (755.95 ps), while sign-off, which reads the SPEF
first, picks a register at the mean:

.. list-table::
   :header-rows: 1

   * - clock
     - the ECO's reference register
     - early, late
     - sign-off's reference register
     - early, late
   * - ``core_clk``
     - ``g_slot_up[0].u_stat_data/q[14]``
     - 696.88, 788.56 ps
     - ``u_xchg/g_destination[3].u_data/stage[82]``
     - 708.78, 803.12 ps
   * - ``axi_clk``
     - ``u_regs/event_acknowledge[1]``
     - 748.69, 842.55 ps
     - ``u_regs/s_axi_rdata[1]``
     - 750.04, 843.80 ps

Every ``core_clk`` input path therefore looked 14.56 ps better in the ECO than in sign-off, and
every ``core_clk`` output path 14.56 ps worse (``axi_clk`` ports 1.25 ps). Over all 10,100 setup
endpoints, session A differed from sign-off's own slacks at 363 endpoints, 244 of them starting at
a port and 113 ending at one, by -14.56 to +14.56 ps. Session E matched sign-off at every endpoint
to 0.01 ps. The trial on top-route-13 that timed the ECO at the slow corner alone still read the
SDC first, which is why it saw the same +6.7 ps.

Fix
---

``eco_setup.tcl`` now reads the SDC after ``read_spef``, and ``ECO_SETUP_MARGIN`` is back at
5 ps, a guard with no measured difference left to cover. The top will be rebuilt with both.
To check them without a rebuild, the 184 swaps were undone in a copy of the release database,
using the driver cells that the ECO's SPEF recorded, and the ECO steps ran on that copy in the
flow's own way (``run RUN_SCRIPT=eco_setup.tcl`` with the copy as the results folder). The old
script on the copy gave the release's log line for line, which checks the copy:

.. list-table::
   :header-rows: 1

   * - script and margin
     - ECO's view before
     - swaps
     - ECO's view after
     - sign-off's conditions after
   * - old order, 20 ps (release)
     - -21.13 ps
     - 184
     - +20.08 ps
     - +5.75 ps (run top-12)
   * - SPEF first, 20 ps
     - -35.69 ps
     - 299, then 5 paths with no cell to swap
     - +9.72 ps
     - not timed
   * - SPEF first, 5 ps
     - -35.69 ps
     - 100
     - +5.38 ps
     - +5.38 ps (session G)

With the fix the ECO sees the database as sign-off does, -35.69 ps before its swaps, and it
needs 100 swaps, all among the release's 184, to reach about the same sign-off slack. Session G
timed the swapped copy with sign-off's libraries and order and read +5.38 ps. A session of the
same kind at FF read worst hold +6.71 ps on the swapped copy, as on the release database and in
sign-off run top-12. Keeping 20 ps would now mean 20 ps of real slack, 299 swaps, and five paths
left short with no cell that the ECO may swap.

Not run
-------

The top was not rebuilt, and sign-off was not run on the swapped copy. Its figures come from
the sessions above with sign-off's conditions. The hold and slew ECO (``eco_fix.tcl``) and the
post-tree step (``post_cts.tcl``) also read the SDC before their parasitics, so their port
budgets count from a register picked without wires. That was not measured here, and those
scripts were not changed.

On top-route-16
---------------

The top was built again from synthesis with this order in both ECOs and the 5 ps margin. The setup
ECO started at -32.81 ps, swapped 81 cells to SLVT in one round and ended at +7.07 ps by its own
timing. Sign-off run top-13 read +7.07 ps of setup and +15.55 ps of hold at SS, the ECO's figures
to the hundredth of a ps.
