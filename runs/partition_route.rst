Partition route
===============

``make partition-finish`` took the partition from the clock tree through global and detailed
routing, fill and GDS, then ``make partition-views`` wrote the LEF and the slow, typical and fast
Liberty, each corner in a session of its own, from the SDC's views mode without a driving cell.
Global route had no overflow on any layer. Detailed route converged in six iterations::

    violations by iteration: 14,083, 1,429, 846, 8, 0   (21 min 46 s on 8 threads, 21.7 GB)

.. list-table::
   :header-rows: 1

   * - figure (6_final, flow's own extraction)
     - value
   * - setup WNS / TNS, slow
     - +28.6 ps / 0
   * - hold WNS, fast
     - +7.6 ps, no violation
   * - slew, capacitance, fanout
     - no violation
   * - router DRC
     - 0
   * - cells
     - 64,681 (7,472 flops, 11,092 buffers), 8,836 um2
   * - SLVT
     - 22.9%
   * - utilisation
     - 56.3% of the core
   * - port registers
     - all 261 within 10 um of their pins, clock within 7.4 ps (slow) and 16.5 ps (fast) of the mean

The final report shows 294 ps of setup skew between the register tree, which carries delay buffers
at its root, and the gated datapath tree. About 8,000 of the buffers are hold buffers, mostly on
scan ``QN`` to ``SI`` and on port inputs.

This database was synthesised from the RTL before the packed-array change recorded in
`bench_front_end <bench_front_end.rst>`_, so its netlist carries the front end's misreading of the buffers' lane
selects. It served to find the flow's faults and is not the hand-off. The same flow on the changed
RTL was in detailed routing at the time of writing (after the tree: setup +15.4 ps estimated, 0.2%
SLVT, 7,891 hold buffers; after global route: no overflow, setup +8.3 ps estimated).
The top's placement on these views is recorded in `top_place <top_place.rst>`_.

.. image:: cgh_partition_routed.png
   :width: 60%


Run partition-route-9
---------------------

The flow ran again from synthesis of the current RTL, to GDS and views, and ``signoff run
signoff/cgh_partition.toml`` ran whole on that database. Routing had no overflow, and detailed route
ended with no violation. The flow's final report read setup +34.7 ps at slow and hold +7.4 ps at
fast, with 7,794 hold buffers inserted after the tree. Sign-off failed on four checks::

    FAIL  clocks       fail slew/func/TT: 65.19 ps (at most 60), u_fft/u_line64/write_address[2]$_SDFF_PN0_/CLK; 4 of 7472 pins over
    FAIL  electrical   fail slew/func/SS: 21 pins over; worst u_fft/u_w128/u_real/_2603_/A 0.3282 ns (at most 0.32)
    FAIL  ir           fail drop/VDD: 0.98057 % (at most 0.6), 6.86 mV at u_fft/u_delay32/u_macro (102.454, 120.096)
                       fail drop/VSS: 1.6041 % (at most 0.6), 11.2 mV at u_fft/u_delay32/u_macro (102.454, 119.328)
    FAIL  rtl          fail registers: 340 of 7351 registers' next states differ from the RTL: u_constraint.u_rotate.out_i[0], ...

Timing (36 of 36 items), equivalence, crossings, gate-level simulation (24 runs), routing, DRC,
LVS, power (83.5 mW) and the bench passed.

The causes and the fixes that went into the next run:

- Clock slew. Each macro clock pin was hung on the nearest leaf net of the register tree, and the
  leaf beside the delay-64 register file drove its flops at 65 ps. Each macro now has a BUFx4 of its
  own, fed from the net above that leaf buffer, so it keeps the tree's depth.
- Signal slew. The flow repaired slews to the Liberty limit at global route, and the detailed wires
  took 21 pins 8 ps over it. Repair now keeps a 10% margin (``SLEW_MARGIN``).
- IR drop. The worst drops sit on the two small two-port register files, whose 1.5 mW each enter
  the grid through about three M4 to M5 vias on each pin strip at the core's 2.16 um M5 pitch. Away
  from the macros the worst cell dropped 1.8 mV (VDD) and 3.2 mV (VSS), 0.25% and 0.46%. The macro
  grid now has its own M5 straps at 0.72 um, joined to M4 and M6.
- RTL comparison. Synthesis keeps the CORDIC stage arrays as registers but names them in groups of
  four elements (``x[0][0]`` to ``x[0][71]`` for elements 0 to 3), so they had no partner by name.
  They are listed under ``[[retimed]]`` in the configuration, and what they feed rests on the
  random runs.

The run also showed the floorplan check's utilisation at 56.2% on the final database, above the 56%
that it allows at placement, from the hold buffers.

Run partition-route-10
----------------------

The flow ran from the floorplan with the fixes above. After the tree, setup read +98.3 ps before
repair and 7,970 hold buffers went in. The flow's final report read setup +38.5 ps and hold +6.2 ps,
with one pin over the slew limit. Sign-off run 10 on that database passed everything but three
checks::

    FAIL  electrical   fail slew/func/SS: 1 pins over; worst u_field/_3258_/A1 0.3277 ns (at most 0.32)
    FAIL  clocks       fail slew/func/TT: 64.413 ps (at most 60), u_ctrl/u_amplitude_delay/stage[0][0]$_SDFF_PN0_/CLK; 1 of 7472 pins over
    FAIL  ir           fail drop/VDD: 0.64286 % (at most 0.6), 4.5 mV at u_fft/u_delay32/u_macro (102.454, 120.096)
                       fail drop/VSS: 1.3763 % (at most 0.6), 9.63 mV at u_fft/u_delay32/u_macro (102.454, 119.328)

The RTL comparison passed with the ``[[retimed]]`` entry. The fine macro straps lowered the drop
but left it at the register files' own pins, and it stays open.

A slew ECO (``make partition-eco``, ``flow/scripts/eco_slew.tcl``) followed on the filled database.
It moves every leaf clock buffer (710) and the driver of each pin within 3% of the slew limit (one)
to the SLVT cell of the same footprint. The flow's report after it read setup +37.3 ps, hold +9.1 ps
and no slew violation. Its first version wrote the database after ``extract_parasitics``, which
dropped the router's patches, and sign-off run 11 on it failed::

    FAIL  routing      fail rules/Corner_Spacing/M3: 3249 in .../routing/violations.txt
    FAIL  lvs          fail gds/wires: 18 wires, vias or pins of the database are missing from the GDS
    FAIL  clocks       fail slew/func/TT: 65.032 ps (at most 60), u_ctrl/u_amplitude_delay/stage[0][0]$_SDFF_PN0_/CLK

The ECO now finds the drivers in one session and swaps them in another, which reads the routed
database untouched. That database and its views were built, but no sign-off run has read them. The
SLVT leaf buffers did not bring the one clock pin under 60 ps, so the leaf that drives it needs a
stronger buffer or fewer sinks, which is open.

Run partition-route-11
----------------------

The flow ran again from synthesis on the same RTL, with the leaf clusters of the clock tree limited
to 8 sinks within 25 um (948 leaf buffers, against 710). After the tree, setup read +95.4 ps before
repair and 8,309 hold buffers went in. Global route had no overflow, detailed route ended with no
violation, and the flow's final report after the slew ECO read setup +30.9 ps, hold +9.3 ps and no
slew violation. The ECO found no driver near the slew limit and moved the 952 leaf and macro clock
buffers to SLVT.

IR feed points
~~~~~~~~~~~~~~

Sign-off's IR check on this database with the old feed points gave the same drop as run 10, so the
register files' drop did not depend on the logic around them::

    fail drop/VDD: 0.64329 % (at most 0.6), 4.5 mV at u_fft/u_delay32/u_macro (102.454, 120.096)
    fail drop/VSS: 1.3763 % (at most 0.6), 9.63 mV at u_fft/u_delay32/u_macro (102.454, 119.328)

The 32x46 register file spans x = 99.4 to 105.5 um. On the 13.248 um M7 pitch a VDD strap crosses
it at x = 101.2 um, but the nearest VSS straps lie at 94.6 and 107.8 um, so its VSS current ran up
to 6 um along the 0.288 um M6 pins. The M7 pitch is the top's, and the IR check was run again on the
same partition database with the feed points of each pitch that divides the slot pitch, and once on
a second partition built with M6 straps at 2.16 um instead of 4.32 um (flow report: setup +20.4 ps,
hold +7.7 ps, no router violation).

.. list-table::
   :header-rows: 1

   * - M7 pitch (um)
     - partition M6 pitch (um)
     - VDD drop
     - VSS drop
   * - 13.248
     - 4.32
     - 0.643%
     - 1.376%
   * - 7.36
     - 4.32
     - 0.890%
     - 0.507%
   * - 4.416
     - 4.32
     - 0.563%
     - 0.494%
   * - 4.416
     - 2.16
     - 0.438%
     - 0.358%

At 7.36 um the VDD straps moved away from the register file. The top now has M7 straps every 4.416
um, and the partition keeps its 4.32 um M6 pitch, which costs fewer M6 tracks at the spine edge and
kept 10 ps more setup slack. These feed points were taken where the plan puts the M7 straps. The top's
grid as built then had the rails of each strap pair swapped (see top_route.rst, run top-route-3),
which the flow has since corrected, so the plan's places are where the straps now are.

Sign-off run 12
~~~~~~~~~~~~~~~

The whole sign-off run on this database, with the new feed points, passed every check but one. The
routing, LVS, DRC and IR rows of the pending list had nothing left to hold and were removed::

    OPEN  clocks       fail slew/func/TT: 89.267 ps (at most 60), xchg_in_valid_q$_SDFF_PN0_/CLK; 2 of 7472 pins over
    PASS  slack        36 of 36 items passed
    PASS  ir           drop/VDD 0.56343 %, drop/VSS 0.494 % (at most 0.6)
    figures: power_mw=86.736 setup_slack_ns=0.030944 hold_slack_ns=0.011483

The own scan shift check (8 chains of 934 flops) and the MBIST check on the final netlist (all
macros, and an injected fault found) passed on this database.

Clock pins on branch nets
~~~~~~~~~~~~~~~~~~~~~~~~~

The two slow clock pins are registers that the tree builder left on branch nets of the tree, not on
a leaf. Four registers are so placed. ``xchg_in_valid_q`` sits 85 um from the BUFx8 that drives it,
which also drives five leaf buffers, and ``u_ctrl/u_amplitude_delay/stage[0][0]``, the pin of runs 9
to 11, 47 um from its. The smaller clusters did not cure this, and the worst pin is now worse than
in run 10 (64.4 ps).

A routing ECO that moved them to leaf nets on the routed database stopped in detailed route on a
scan enable pin that it had not touched::

    [ERROR DRT-1231] Pin u_field/macro_address\[2\]\[4\]$_DFF_P_/SE does not have access point

The move now happens in ``flow/scripts/post_cts.tcl`` instead, right after the tree is built and
before repair and routing: each register on a branch net goes to the nearest leaf buffer of its own
tree. The four registers moved up to 41 um (``u_ctrl/u_amplitude_delay/stage[0][0]``, whose tree has
no nearer leaf).

Run partition-route-12
----------------------

The flow ran again from the clock tree of partition-route-11 with the branch registers moved. The
tree itself came out the same. After the tree, 8,309 hold buffers went in, detailed route ended with
no violation, and the flow's final report after the slew ECO read setup +26.5 ps, hold +10.0 ps and
no slew violation. The views now give every input the cells' slew limit of 320 ps.

Sign-off run 13 on it, with the feed points of the corrected top grid, passed every check. Its only
failure was the pending row of the clock check, which had nothing left to hold::

    FAIL  clocks       fail pending/*: nothing fails under the pending row cgh_partition:clocks: remove the row
    PASS  slack        36 of 36 items passed
    figures: setup_slack_ns=0.026536 hold_slack_ns=0.011349 power_mw=86.6835

Sign-off run 14 read the same database again with the clock row removed, and signed it off::

    PASS  clocks       17.056 ps (at most 60), xchg_out_data[31]$_DFF_P_/CLK; 0 of 7472 pins over
    PASS  ir           0.58943 % (at most 0.6), 4.13 mV at u_fft/u_delay32/u_macro (102.454, 120.096)
                       0.493 % (at most 0.6), 3.45 mV at u_fft/u_delay32/u_macro (102.454, 119.328)
    PASS  slack        0.026536 ns, u_fft/power1[0]$_DFF_P_/QN to u_fft/u_w8_1/u_imaginary/operand[20]$_DFF_P_/D
    PASS  power        86.68 mW on the run test=workload, mode func, corner TT
    SIGNOFF PASS cgh_partition: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its feed points are those of the corrected top grid, the M7 strap centres 0.272 um west of the
ones in the table above, and VDD rose from 0.563% to 0.589%. At 1.25 times the run's power the
drops are 0.74% and 0.62% against 0.75% (``runs/ir_cgh_partition_VDD.png`` and
``runs/ir_cgh_partition_VSS.png``). The VDD margin is 2%, so a further current at the register
files would need more of it, for example the 2.16 um M6 pitch of the table.

Sign-off run 16
---------------

Run 16 read partition-route-13, the database built from synthesis with the assertion guard. It
failed three checks::

    FAIL  electrical   fail slew/func/SS: 18 pins over; worst u_field/_3939_/A 0.3376 ns (at most 0.32)
    FAIL  rtl          fail registers: 322 of 7595 registers' next states differ from the RTL:
                       u_fft.u_line16.stage[1][0], ...
                       note: 230 registers of the RTL have no partner: u_fft.u_line16.stage[12][44], ...
                       note: 276 registers of the final netlist have no partner: u_fft.u_line16.stage[0][46], ...
    FAIL  ir           fail drop/VDD: 0.60057 % (at most 0.6), 4.2 mV at u_fft/u_delay32/u_macro (102.454, 120.624)
    figures: setup_slack_ns=0.035901 hold_slack_ns=0.009479 power_mw=86.694
    SIGNOFF FAIL cgh_partition (not signed off): 24 passed; failed: rtl, ir, electrical

- Slew: one BUFx5, already SLVT and so beyond the slew ECO, drove 66 loads in ``u_field`` and
  ``u_ctrl``. The flow's own extraction read it under 97% of the limit.
- RTL: synthesis had turned ``u_fft.u_line16``, a ``cgh_pipe`` of 13 stages of 46 bits, into a
  memory and widened it to 7 words of 92 bits, so the netlist's register names no longer matched the
  RTL's. The top had the same fault in run top-1.
- IR: the VDD drop at the 32x46 register file rose from 0.589% (run 15) to 0.601% with the new
  synthesis.

Run partition-route-14
----------------------

The partition ran from synthesis with four changes, each from run 16 or from the top's runs:

- ``SYNTH_SLANG_ARGS = --no-implicit-memories`` at both levels (``flow/common.mk``).
- ``SLEW_MARGIN = 20`` in the partition (10 before).
- M6 straps every 2.16 um (4.32 before), the pitch of the IR table above.
- Every output holds 40 ps past the mean clock arrival (``set_output_delay -min -40``), since the
  top's sign-off missed hold by 17.5 ps on the exchange outputs (run top-2) and flat timing by 25.2
  ps.

Synthesis gave 55,833 cells and placement 54,847. After the tree 8,456 hold buffers went in (8,113
in partition-route-13). Global route had no overflow and detailed route ended with no violation.
The slew ECO found no driver within 3% of the limit and swapped 950 leaf clock buffers to SLVT, and
the flow's final report read setup +31.6 ps with no negative slack. The views were written one corner a
session, from the SDC without driving cells.

Sign-off run 17
~~~~~~~~~~~~~~~

Run 17 read partition-route-14. The IR drop, slew and slack pass; two checks failed on one cause::

    FAIL  equiv        fail macros: 2 of 956 macro inputs differ from the synthesised netlist:
                       u_fft.u_delay32.u_macro/rclk, u_fft.u_delay32.u_macro/wclk
    FAIL  rtl          error registers: 27 of 7842 registers' next states are undecided, with differences
                       elsewhere: u_constraint.u_rotate.x[160], ...
                       fail macros: 2 of 956 macro inputs differ from the RTL: u_fft.u_delay32.u_macro/rclk, ...
    PASS  ir           drop/VDD 0.53071 % (at most 0.6), 3.71 mV at u_fft/u_delay32/u_macro (102.454, 120.624)
                       drop/VSS 0.43443 % (at most 0.6), 3.04 mV at u_fft/u_delay32/u_macro (102.454, 119.856)
    PASS  electrical   slew/func/SS 0 pins over; worst u_target/_2281_/B 0.2986 ns (at most 0.32)
    figures: setup_slack_ns=0.031608 hold_slack_ns=0.00911 power_mw=87.903
    SIGNOFF FAIL cgh_partition (not signed off): 25 passed; failed: equiv, rtl

The post-tree step had hung the FFT's 32x46 register file, which the gated datapath clock drives, on
a leaf of the free-running core_clk tree that stood nearer than any datapath leaf. The undecided
registers rest on random runs only where nothing else differs. ``post_cts.tcl`` now takes only
leaves of the macro's own tree.
