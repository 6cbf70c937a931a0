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
