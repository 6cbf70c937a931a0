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
