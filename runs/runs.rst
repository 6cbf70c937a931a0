Runs
====

Every run that decided something has a record beside this table. Slack is at the SS corner
(0.63 V, 100 C) with 30 ps of setup uncertainty and 5% OCV, in ns. Placement figures use ideal
clocks and estimated parasitics, so they are estimates. Cells are as placed, taps and fill aside.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cells
     - std-cell area (um2)
     - record
   * - partition-place-1
     - cgh_partition
     - placement (CORDIC_ITERATIONS 12)
     - +0.011
     - 0
     - -0.008
     - not run
     - not run
     - 57,023
     - 8,218
     - :doc:`partition_place`
   * - partition-place-2
     - cgh_partition
     - placement (CORDIC_ITERATIONS 10, port registers beside their pins)
     - +0.111
     - 0
     - -0.008
     - not run
     - not run
     - 54,889
     - 7,934
     - :doc:`partition_place`
   * - partition-cts-1
     - cgh_partition
     - clock tree (scan_en timed at the functional period)
     - -0.308
     - -566
     - not read
     - not run
     - not run
     - not read
     - not read
     - :doc:`partition_cts`
   * - partition-cts-3
     - cgh_partition
     - clock tree and repair (SRAM clock pins on the register tree)
     - +0.028
     - 0
     - repaired
     - 0 at global route
     - not run
     - 64,244
     - 8,771
     - :doc:`partition_cts`
   * - top-place-1
     - cgh_top
     - placement on views of the placed partition
     - +0.012
     - 0
     - -0.015
     - not run
     - not run
     - 16,378
     - 2,711
     - :doc:`top_place`
