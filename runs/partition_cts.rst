Partition clock tree
====================

First try. The repair after the tree started at WNS -400 ps with 7,349 failing endpoints and
stalled at -308 ps. The worst endpoint was ``u_datapath_gate/u_icg/SE``. The flow's own mode of
the SDC leaves ``scan_en`` and ``test_mode`` free at the functional period, so that hold repair
sees the shift paths, and no buffer tree reaches 7,472 scan enables in one 943 ps cycle. Both
sign-off modes hold these inputs by case analysis, so their setup at the functional period is
never judged. The flow mode now gives them a multicycle path of 10 cycles (hold 9), with that
reason written above the constraint. Sign-off's modes do not contain it.

Second try. Hold before repair was -131.9 ps at ``u_field_b1`` (``wd_in``), and repair inserted
10,739 buffers. The script that hangs the SRAM clock pins on the register tree after the tree is
built measured the distance to a leaf from the macro's origin, 99 ps of wire away from the clock
pin. Measured from the clock pin, the worst hold before repair is -52.1 ps and repair inserts
7,962 buffers.

.. list-table::
   :header-rows: 1

   * - figure (after the tree, estimated parasitics)
     - SRAM pins by macro origin
     - by clock pin
   * - setup WNS before repair
     - +46.6 ps
     - +46.6 ps
   * - hold WNS before repair
     - -131.9 ps
     - -52.1 ps
   * - hold buffers inserted
     - 10,739
     - 7,962
   * - cells after the tree
     - not read
     - 64,244 (10,655 buffers), 8,771 um2

A change of the SDC made ORFS run synthesis again with the later stages' list of cells not to use,
so SLVT came back into synthesis and reached 29.1% of the cells after the tree. ``repair_timing
-recover_power`` brought it to 23.1% with setup WNS +27.9 ps. The Makefile now brings synthesis up
to date with its own list before every stage. Global route then had no overflow on any layer
(M2 28%, M3 24%, M4 12%, M5 4%, M6 5% used).

Still open: most remaining hold work is scan ``QN`` to ``SI`` and the port inputs, and the port
registers on the pin edge sit about 60 ps after the tree's mean arrival, against sign-off's 30 ps
port skew on ASAP7. They need a leaf group of their own.
