Partition placement
===================

The first trial placement of ``cgh_partition`` (``make partition-place``, CORDIC_ITERATIONS 12)
met setup with +11.2 ps. Its five worst endpoints were output ports against their 566 ps budget,
for example ``phase_valid``::

    SDFH (port register) -> INVx2 -> BUFx -> BUFx -> BUFx -> phase_valid
    data arrival 335.8 ps, required 347.0 ps, slack +11.2 ps

The specification registers every port next to its pin, but global placement had pulled the port
registers towards their logic. ``flow/scripts/port_registers.tcl`` now runs after the first global
placement. It traces each port to its register, packs the 261 registers in pin order into the rows
next to the spine edge (the farthest lies 1.64 um from its pin column) and fixes them before the
timing-driven placement. CORDIC_ITERATIONS moved to 10 at the same time (see the cell counts).

.. list-table::
   :header-rows: 1

   * - figure (SS, ideal clock)
     - run 1
     - run 2
   * - WNS
     - +11.2 ps (``phase_valid``)
     - +110.8 ps (inside ``u_fft``, W8 multiplier)
   * - worst output port slack
     - +11.2 ps
     - +137.3 ps (``scan_out[7]``), functional outputs +176 ps and above
   * - cells placed
     - 57,023
     - 54,889 (1,607 buffers), 4,047 taps
   * - std-cell area
     - 8,218 um2
     - 7,934 um2
   * - die
     - 190.08 x 160.38 um
     - 188.352 x 158.760 um
   * - utilisation
     - 53.2%
     - 53%

Cell counts: the first synthesis gave 57,784 cells (7,717 flops) and the first trial placement
56,964, both at CORDIC_ITERATIONS 12 and about 2.3 times the planned 25,000. No value from 10 to
14 reaches the plan, because the FFT alone maps to about 23,900 cells, so the parameter took 10,
the value nearest the plan (55,590 cells at synthesis). The planned size is corrected in the
specification. Hold was not judged here (ideal clocks).
